# Clock trunk

source [file join [file dirname [info script]] padding.tcl]

global env
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Find the band between the macro rows and the clock pin
set south_top 0
set north_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < [[$block getCoreArea] yCenter]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set pin_box [[$block findBTerm clk] getBBox]
set trunk_x [$pin_box xCenter]
set band_y [expr {($south_top + $north_bottom) / 2}]

# Take the SRAM clock pins off the net. They are hung on the nearest leaves once the tree is built,
# because the tree builder would give them a macro tree of their own that arrives far from the flops.
global clock_macro_pins
set clock_macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend clock_macro_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "clock trunk: [llength $clock_macro_pins] SRAM clock pins held back"

# Place a trunk buffer, feed it from one net and give it a new output net
proc trunk_stage {name master x y input} {
  upvar block block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Root at the pin, then one stage north through the gap to the middle of the band
set root_net [trunk_stage clk_trunk_root sky130_fd_sc_hd__clkbuf_16 $trunk_x [expr {[[$block getCoreArea] yMin] + 2 * $dbu}] $clock_net]
set tap_net [trunk_stage clk_trunk_band sky130_fd_sc_hd__clkbuf_16 $trunk_x $band_y $root_net]

# Move the sinks to the band stage
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] ne "clk_trunk_root"} {
    $iterm disconnect
    $iterm connect $tap_net
  }
}
puts [format "clock trunk: root at %.1f um, band stage at %.1f, %.1f um, %d sinks on %s" \
  [expr {double($trunk_x) / $dbu}] [expr {double($trunk_x) / $dbu}] [expr {double($band_y) / $dbu}] \
  [llength [$tap_net getITerms]] [$tap_net getName]]

# Split a list of {iterm x y} in halves across its longer side until no part has more than size
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $size] [split_loads [lrange $sorted $half end] $size]]
}

# Copy every clk gate so that each copy sits beside the flops it serves and needs only a
# small tree below it. Every copy takes the gate's CLK, GATE and SCE nets, so the logic is unchanged.
set gate_fanout $env(CLOCK_GATE_FANOUT)
set clones 0
foreach iterm [$tap_net getITerms] {
  set gate [$iterm getInst]
  if {![string match *sdlclkp* [[$gate getMaster] getName]]} continue
  set loads {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    lassign [[$load getInst] getLocation] x y
    lappend loads [list $load $x $y]
  }
  if {![llength $loads]} continue
  set groups [split_loads $loads $gate_fanout]
  set index 0
  foreach group $groups {
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_$index"]
      $output setSigType CLOCK
      [$copy findITerm GCLK] connect $output
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $output
      }
      incr clones
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "clock trunk: $clones gate copies added, at most $gate_fanout flops a gate"

# Feed the gates from a band stage of their own. On one net with the flops, the tree builder
# would give them a separate macro tree and add a buffer and delay cells to balance the two.
set gate_net [trunk_stage clk_trunk_gates $env(CLOCK_GATE_STAGE) $trunk_x [expr {$band_y + 10 * $dbu}] $root_net]
foreach iterm [$tap_net getITerms] {
  if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
    $iterm disconnect
    $iterm connect $gate_net
  }
}

# List the nets to build: the band stages, every gate copy, ring_clk and the gated ring clocks
set clock_nets [list [$tap_net getName] [$gate_net getName] [[[$block findBTerm ring_clk] getNet] getName]]
foreach iterm [$gate_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  lappend clock_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
foreach iterm [[[$block findBTerm ring_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "clock trunk: [llength $clock_nets] nets for the tree builder"

# Hand the nets to the tree builder through CTS_ARGS, which the flow reads after this hook.
# Without -clk_nets the trunk would be buffered again, and a gated net gets a tree only when listed.
set env(CTS_ARGS) [list -clk_nets [join $clock_nets] {*}$env(CLOCK_TREE_ARGS)]

# Keep the trunk nets for the finishing step
global clock_trunk_nets
set clock_trunk_nets [list [$tap_net getName] [$gate_net getName]]
