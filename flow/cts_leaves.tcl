# Tree finish

global clock_macro_pins clock_trunk_nets
set block [ord::get_db_block]

# Drop the root buffer that the tree builder puts beside each band stage, and let the band stage
# drive its loads. Both sit at the middle of the band, so the second one only adds a stage.
foreach name $clock_trunk_nets {
  set net [$block findNet $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match *clkbuf* [[$buffer getMaster] getName]]} continue
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "tree finish: [$buffer getName] removed, $name drives [llength [$net getITerms]] pins"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Collect the nets below the trunk that drive flops, following buffers but never a clock gate.
# A buffer with no output is a dummy load, and a net that feeds a real buffer is a branch.
set leaves {}
set strays {}
set pending [list [$block findNet [lindex $clock_trunk_nets 0]]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set flops {}
  set branch 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[$iterm getInst] getMaster]
    if {[string match *clkbuf* [$master getName]]} {
      set output [[[$iterm getInst] findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
        set branch 1
      }
    } elseif {[$master isSequential] && ![string match *dlclkp* [$master getName]]} {
      lappend flops $iterm
    }
  }
  if {$branch} {
    lappend strays {*}$flops
  } elseif {[llength $flops]} {
    lappend leaves [list $net [[[$net getFirstOutput] getInst] getLocation]]
  }
}
puts "tree finish: [llength $leaves] leaf nets, [llength $strays] flops on branch nets"
if {![llength $leaves]} {
  error "tree finish: no leaf net below [lindex $clock_trunk_nets 0]"
}

# Move the flops on branch nets and the SRAM clock pins to the leaf whose buffer is nearest.
# A flop on a branch net is clocked a stage early.
set pins $strays
foreach entry $clock_macro_pins {
  lassign $entry inst_name pin_name
  lappend pins [[$block findInst $inst_name] findITerm $pin_name]
}
foreach iterm $pins {
  set box [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net location
    lassign $location x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $best
  puts [format "tree finish: %s/%s on %s, %.0f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
