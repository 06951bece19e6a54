# Kit-update ECO

source $::env(SCRIPTS_DIR)/load.tcl

set project [file normalize [file join [file dirname [info script]] ..]]
set kit_update $::env(ECO_KIT_DIR)
set spef_dir $::env(ECO_SPEF_DIR)
set clock_slew_target $::env(ECO_CLOCK_SLEW)
set ring_clock_slew_target $::env(ECO_RING_CLOCK_SLEW)
set slew_target $::env(ECO_SLEW)
set setup_margin $::env(ECO_SETUP_MARGIN)
set budget_percent $::env(ECO_BUDGET_PERCENT)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set eco_name 6_eco
set lib sky130_fd_sc_hd__

# Read three corners and the frozen database
set corners {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
define_corners {*}[dict keys $corners]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
dict for {corner suffix} $corners {
  read_liberty -corner $corner $kit/sky130_fd_sc_hd__$suffix.lib
  foreach liberty $::env(ADDITIONAL_LIBS) {
    read_liberty -corner $corner $liberty
  }
}
read_db $::env(RESULTS_DIR)/6_frozen.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco: read [$block getName] with [llength [$block getInsts]] instances"

# Apply the banned cells as dont_use
set file [open $kit_update/dont_use.txt]
set banned [split [string trim [read $file]] \n]
close $file
foreach name [concat $::env(DONT_USE_CELLS) $banned] {
  set_dont_use [get_lib_cells -quiet */$name]
}
puts "eco: [llength $banned] banned cells set dont_use"

remove_fillers

# Count standard cells without fill, tap and macros. The kit's decap_12 is a BLOCK in its
# LEF, so it is told from the macros by name.
proc is_counted {inst} {
  set master [$inst getMaster]
  expr {(![$master isBlock] || [string match *__decap_* [$master getName]]) && ![$master isFiller]
    && [$master getType] ne "CORE_WELLTAP"}
}

proc cell_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![is_counted $inst]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {block} {
  lmap net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set net
  }
}

# Take the frozen snapshot
set frozen_cells [cell_snapshot $block]
set frozen_nets {}
foreach net [signal_nets $block] {
  dict set frozen_nets [$net getName] [net_signature $net]
}
set budget [expr {int([dict size $frozen_cells] * $budget_percent / 100.0)}]
puts "eco: [dict size $frozen_cells] standard cells, budget $budget changes ($budget_percent%) beyond the banned cells"

# Set the route stage's layers and start tracking changes for incremental routing
source $::env(PLATFORM_DIR)/fastroute.tcl
source $project/flow/route_setup.tcl
global_route -start_incremental

# Replace the banned cells. Each delay cell changes master in place to the clkdlybuf4s
# nearest in delay at tt (0.12 ns input slew, 3.4 fF load).
set delay_map {
  dlygate4sd1_1 clkdlybuf4s18_1
  dlygate4sd2_1 clkdlybuf4s25_1
  dlygate4sd3_1 clkdlybuf4s50_1
  dlymetal6s2s_1 clkdlybuf4s15_1
  dlymetal6s4s_1 clkdlybuf4s18_1
  dlymetal6s6s_1 clkdlybuf4s25_1
}

proc find_master {name} {
  set master [$::db findMaster $::lib$name]
  if {$master eq "NULL"} {
    error "eco: no master $::lib$name"
  }
  return $master
}

proc signal_pins {master} {
  lsort [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
  }]
}

# Map the rows and the spans that cells take in them, by row origin y
proc occupancy {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    set ::row_height [expr {[$box yMax] - [$box yMin]}]
  }
  set bottom [tcl::mathfunc::min {*}[dict keys $rows]]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set y [expr {$bottom + (([$box yMin] - $bottom) / $::row_height) * $::row_height}]
    for {} {$y < [$box yMax]} {incr y $::row_height} {
      if {[dict exists $rows $y]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [list $rows $taken]
}

# Find the free spot nearest (x, y) within three rows, with a free site on each side of
# the cell, and mark it as taken
proc free_spot {x y width} {
  lassign $::site_map rows taken
  set best {}
  dict for {row_y segments} $rows {
    if {abs($row_y - $y) > 3 * $::row_height} continue
    set spans [lsort -integer -index 0 [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]]
    foreach segment $segments {
      lassign $segment x0 x1 orient site
      set start $x0
      foreach span [concat $spans [list [list $x1 $x1]]] {
        lassign $span a b
        if {$b <= $start} continue
        set low [expr {$start + $site}]
        set high [expr {min($a, $x1) - $site - $width}]
        if {$high >= $low} {
          set want [expr {max($low, min($high, $x))}]
          set spot [expr {$x0 + (($want - $x0 + $site - 1) / $site) * $site}]
          if {$spot > $high} {
            set spot [expr {$x0 + (($want - $x0) / $site) * $site}]
          }
          if {$spot >= $low} {
            set distance [expr {abs($spot - $x) + abs($row_y - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
              set best [list $distance $spot $row_y $orient]
            }
          }
        }
        set start [expr {max($start, $b)}]
        if {$start >= $x1} break
      }
    }
  }
  if {![llength $best]} {
    error "eco: no free site near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
  lassign $best distance spot row_y orient
  dict lappend taken $row_y [list $spot [expr {$spot + $width}]]
  set ::site_map [list $rows $taken]
  return [list $spot $row_y $orient]
}

proc place_new {name master x y} {
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  lassign [free_spot $x $y [$master getWidth]] spot row_y orient
  $inst setOrient $orient
  $inst setLocation $spot $row_y
  $inst setPlacementStatus PLACED
  return $inst
}

proc attach {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    lappend found $inst
  }
}
set counts {}
foreach inst $found {
  dict incr counts [string range [[$inst getMaster] getName] [string length $lib] end]
}
puts "eco: [llength $found] banned cells: $counts"

set site_map [occupancy $block]
set swapped {}
set replacements {}
set removed_banned {}
foreach inst $found {
  set name [$inst getName]
  set type [string range [[$inst getMaster] getName] [string length $lib] end]
  regexp {_(\d+)$} $type -> drive
  if {[dict exists $delay_map $type]} {
    set new [find_master [dict get $delay_map $type]]
    if {[signal_pins [$inst getMaster]] ne [signal_pins $new]} {
      error "eco: pins of $type and [$new getName] differ"
    }
    if {[$new getWidth] > [[$inst getMaster] getWidth]} {
      error "eco: [$new getName] is wider than $type at $name"
    }
    if {![$inst swapMaster $new]} {
      error "eco: cannot swap $name to [$new getName]"
    }
    dict set swapped $name [$new getName]
    continue
  }

  # Logic cells become trees of two-input cells in free sites beside the old one
  if {[string match mux4_* $type]} {
    set pins {A0 A1 A2 A3 S0 S1 X}
  } elseif {[string match xor3_* $type] || [string match xnor3_* $type]} {
    set pins {A B C X}
  } else {
    error "eco: no replacement for $type ($name)"
  }
  set nets {}
  foreach pin $pins {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  lappend removed_banned $name
  if {[string match mux4_* $type]} {
    set first [find_master mux2_1]
    set low [place_new ${name}_kit0 $first $x $y]
    set high [place_new ${name}_kit1 $first $x $y]
    set last [place_new ${name}_kit2 [find_master mux2_$drive] $x $y]
    set low_net [odb::dbNet_create $block ${name}_kit_low]
    set high_net [odb::dbNet_create $block ${name}_kit_high]
    foreach {cell pin net} [list \
        $low A0 [dict get $nets A0] $low A1 [dict get $nets A1] $low S [dict get $nets S0] $low X $low_net \
        $high A0 [dict get $nets A2] $high A1 [dict get $nets A3] $high S [dict get $nets S0] $high X $high_net \
        $last A0 $low_net $last A1 $high_net $last S [dict get $nets S1] $last X [dict get $nets X]] {
      attach $cell $pin $net
    }
    lappend replacements ${name}_kit0 ${name}_kit1 ${name}_kit2
  } else {
    set xor [string match xor3_* $type]
    set first [place_new ${name}_kit0 [find_master xor2_1] $x $y]
    set last [place_new ${name}_kit1 [find_master [expr {$xor ? "xor2_$drive" : "xnor2_$drive"}]] $x $y]
    set middle [odb::dbNet_create $block ${name}_kit_ab]
    foreach {cell pin net} [list \
        $first A [dict get $nets A] $first B [dict get $nets B] $first X $middle \
        $last A $middle $last B [dict get $nets C] $last [expr {$xor ? "X" : "Y"}] [dict get $nets X]] {
      attach $cell $pin $net
    }
    lappend replacements ${name}_kit0 ${name}_kit1
  }
}
global_connect
set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    incr left
  }
}
puts "eco: [dict size $swapped] delay cells swapped in place, [llength $removed_banned] logic cells replaced by [llength $replacements]; $left banned cells left"
if {$left} {
  error "eco: $left banned cells left"
}

# Count changes against the frozen snapshot, with the replacements apart
proc count_changes {} {
  global block frozen_cells swapped replacements removed_banned
  set added 0
  set resized 0
  set moved 0
  set now {}
  foreach inst [$block getInsts] {
    if {![is_counted $inst]} continue
    set name [$inst getName]
    dict set now $name 1
    if {![dict exists $frozen_cells $name]} {
      if {$name ni $replacements} {
        incr added
      }
      continue
    }
    lassign [dict get $frozen_cells $name] master location orient
    set current [[$inst getMaster] getName]
    if {$current ne $master && !([dict exists $swapped $name] && [dict get $swapped $name] eq $current)} {
      incr resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    }
  }
  set removed 0
  foreach name [dict keys $frozen_cells] {
    if {![dict exists $now $name] && $name ni $removed_banned} {
      incr removed
    }
  }
  return [list $added $removed $resized $moved]
}

proc report_budget {step} {
  global budget frozen_cells
  lassign [count_changes] added removed resized moved
  set total [expr {$added + $removed + $resized + $moved}]
  puts [format "eco: budget after %s: %d added, %d removed, %d resized, %d moved, %d of %d (%.2f%% of %d cells)" \
    $step $added $removed $resized $moved $total $budget [expr {100.0 * $total / [dict size $frozen_cells]}] \
    [dict size $frozen_cells]]
  return [expr {$budget - $total}]
}

# Constrain, then give every net the kit update's extraction. Nets of the new cells keep
# their placement estimate with the kit update's layer RC.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $kit_update/layer_rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
dict for {corner suffix} $corners {
  set spef $spef_dir/$suffix.spef
  if {![file exists $spef]} {
    error "eco: no parasitics at $spef"
  }
  read_spef -corner $corner $spef
}

# Read the SDC again so that port budgets start from the extracted clock arrivals
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc timing_report {title} {
  puts "eco: $title"
  foreach corner {slow typical fast} {
    puts [format "eco:   %s setup %.3f ns, hold %.3f ns" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
  puts "eco:   [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
timing_report "after the replacements, kit update parasitics"

# Re-check hold through each swapped delay cell. A swapped cell whose paths fall short of
# the hold margin gets a clkdlybuf4s15_1 after it, where setup has over 1 ns to spare.
set hold_added 0
set worst_hold ""
dict for {name master} $swapped {
  set pin [get_pins $name/X]
  set hold [get_property $pin slack_min]
  if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
    set worst_hold $hold
  }
  if {$hold eq "" || $hold >= $hold_margin} continue
  set setup [get_property $pin slack_max]
  if {$setup ne "" && $setup < 1.0} {
    puts [format "eco:   %s hold %.3f ns short, setup %.3f ns: left to hold repair" $name $hold $setup]
    continue
  }
  incr hold_added
  lassign [[$block findInst $name] getLocation] x y
  insert_buffer -buffer_cell ${lib}clkdlybuf4s15_1 -net [get_nets -of_objects $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name kit_hold_$hold_added -net_name kit_hold_net_$hold_added
  puts [format "eco:   %s hold %.3f ns: kit_hold_%d after it" $name $hold $hold_added]
}
puts "eco: worst hold through the swapped delay cells $worst_hold ns, $hold_added hold buffers added after them"
report_budget "hold re-check"

# Legalize new and resized cells only, with a free site each side. Cells unchanged since
# the replacements are LOCKED, and tie cells stay free so that the padding of
# flow/padding.tcl holds beside a new neighbour.
set padded {}
proc legalize {} {
  global block project after_replacement padded
  set locked {}
  set wanted {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $after_replacement $name] && [lindex [dict get $after_replacement $name] 0] eq $master
        && ![string match *conb_1 $master]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      dict set wanted $name [$inst getLocation]
    }
  }
  source $project/flow/padding.tcl
  dict for {name location} $wanted {
    set inst [$block findInst $name]
    if {![string match *conb_1 [[$inst getMaster] getName]]} {
      dpl::set_padding_inst $inst 1 1
      lappend padded $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set far 0
  dict for {name location} $wanted {
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > 20 * [$block getDbUnitsPerMicron]} {
      incr far
    }
  }
  puts "eco: legalized [dict size $wanted] new or resized cells, $far moved over 20 um"
}

# Take the cells as replaced. The new logic cells and the hold cells after swapped delay
# cells stay free for legalization: on r11 the hold cells, LOCKED where insert_buffer put
# them, overlapped their delay cells.
set after_replacement {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $replacements && ![string match kit_hold_* [$inst getName]]} {
    dict set after_replacement [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Move the half of a clock buffer's loads that lies east (or north, for a column) to a
# copy of it on the same input net. The copy stands at the centre of its loads, or beside
# the buffer when the input net must not grow.
proc clone_clock_driver {inst at_loads} {
  global block
  set all_loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend all_loads [list $iterm $x $y]
  }
  set xs [lmap item $all_loads {lindex $item 1}]
  set ys [lmap item $all_loads {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $all_loads]
  set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
  incr ::clones
  set clone [odb::dbInst_create $block [$inst getMaster] kit_clock_clone_$::clones]
  set clone_net [odb::dbNet_create $block kit_clock_clone_net_$::clones]
  if {$clone eq "NULL" || $clone_net eq "NULL"} {
    error "eco: kit_clock_clone_$::clones or its net exists already"
  }
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  [$clone findITerm X] connect $clone_net
  set sx 0
  set sy 0
  foreach item $moved {
    lassign $item iterm x y
    $iterm disconnect
    $iterm connect $clone_net
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  if {$at_loads} {
    $clone setLocation [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]
  } else {
    $clone setLocation {*}[$inst getLocation]
  }
  $clone setPlacementStatus PLACED
  return "kit_clock_clone_$::clones takes [llength $moved] of its [llength $sorted] loads"
}

# Clock pin slew at typical. A clock buffer that drives a register clock pin slower than the
# target is made one size larger. One that is already clkbuf_16 and whose slow loads lie
# over 100 um away gets a clkbuf_8 at their centre, which then drives them. One with its
# slow loads close by carries a heavy load, so a copy of it takes half of its loads, and
# both halves keep about the arrival that they had.
# ring_clk pins get the lower ECO_RING_CLOCK_SLEW. Routing after the ECO moves wires by a
# few ps of slew (r14: 147.6 to 150.8 ps on one ring_clk pin), and ring_clk has no skew
# limit that a copied leaf could break, unlike clk.
set clones 0
proc slow_clock_pins {target ring_target} {
  set ring_pins {}
  foreach pin [sta::all_registers -clock [get_clocks ring_clk] -clock_pins] {
    dict set ring_pins [sta::get_full_name $pin] 1
  }
  set over {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match *dlclkp* [[[$pin instance] cell] name]]} continue
    set limit [expr {[dict exists $ring_pins [sta::get_full_name $pin]] ? $ring_target : $target}]
    set vertex [lindex [$pin vertices] 0]
    set worst 0.0
    foreach edge {rise fall} {
      set value [string trim [$vertex slew_scenes_string $edge [get_scenes typical] max 0 4]]
      set worst [expr {max($worst, $value)}]
    }
    if {$worst > $limit} {
      lappend over $pin $worst
    }
  }
  return $over
}

proc repair_clock_slew {target ring_target} {
  global block dbu
  set sizes {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
  set splits 0
  for {set round 1} {$round <= 3} {incr round} {
    set over [slow_clock_pins $target $ring_target]
    puts "eco: clock round $round, [expr {[llength $over] / 2}] register clock pins over $target ns (ring_clk $ring_target ns) at typical"
    set loads {}
    foreach {pin slew} $over {
      set iterm [sta::sta_to_db_pin $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL"} {
        puts "eco:   [sta::get_full_name $pin] ($slew ns) has no cell driver"
        continue
      }
      dict lappend loads [[$driver getInst] getName] $pin
    }
    set changed 0
    dict for {name pins} $loads {
      set inst [$block findInst $name]
      set master [string range [[$inst getMaster] getName] [string length $::lib] end]
      set index [lsearch -exact $sizes $master]
      if {$index < 0} {
        puts "eco:   $name ($master) drives a slow clock pin and is not a clock buffer"
        continue
      }
      if {$index < [llength $sizes] - 1} {
        set larger $::lib[lindex $sizes [expr {$index + 1}]]
        puts "eco:   $name $master -> $larger"
        replace_cell $name $larger
        incr changed
        continue
      }
      set sx 0
      set sy 0
      foreach pin $pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set count [llength $pins]
      lassign [$inst getLocation] dx dy
      set distance [expr {hypot($sx / $count - $dx, $sy / $count - $dy) / $dbu}]
      incr changed
      if {$distance > 100} {
        incr splits
        set location [list [expr {$sx / $count / double($dbu)}] [expr {$sy / $count / double($dbu)}]]
        puts [format "eco:   %s drives %d slow pins %.0f um away: clkbuf_8 kit_clock_split_%d" $name $count $distance $splits]
        insert_buffer -buffer_cell ${::lib}clkbuf_8 -net [get_nets -of_objects [lindex $pins 0]] \
          -load_pins $pins -location $location \
          -buffer_name kit_clock_split_$splits -net_name kit_clock_split_net_$splits
        continue
      }
      puts "eco:   $name drives $count slow pins close by: [clone_clock_driver $inst 1]"
    }
    if {!$changed} break
  }
}

# Size up the drivers of slow pins at ss, for up to three rounds. repair_design buffers a
# net by its own estimate, which misses the long extracted nets to the SRAM inputs.
proc slow_pins {target} {
  set report [file join $::env(REPORTS_DIR) eco_slow_pins.rpt]
  set_max_transition $target [current_design]
  report_check_types -max_slew -violators -scenes slow -max_count 100000 -no_line_splits -digits 4 > $report
  set_max_transition 1.0 [current_design]
  set file [open $report]
  set pins {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+} $line -> pin slew] && $slew > $target} {
      dict set pins $pin $slew
    }
  }
  close $file
  return $pins
}

proc find_iterm {pin} {
  global block
  set split [string last / $pin]
  set names [list [string range $pin 0 [expr {$split - 1}]]]
  lappend names [string map {[ \\[ ] \\]} [lindex $names 0]]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      return [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    }
  }
  return NULL
}

proc larger_master {master} {
  if {![regexp {^(.+)_([0-9]+)$} [$master getName] -> base drive]} {
    return ""
  }
  set best ""
  foreach lib [$::db getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp {^(.+)_([0-9]+)$} [$other getName] -> other_base other_drive]} continue
      if {$other_base ne $base || $other_drive <= $drive} continue
      set cell [get_lib_cells -quiet */[$other getName]]
      if {![llength $cell] || [get_property [lindex $cell 0] dont_use]} continue
      if {$best eq "" || $other_drive < [lindex $best 1]} {
        set best [list [$other getName] $other_drive]
      }
    }
  }
  return [lindex $best 0]
}

# Move a point out of the SRAMs and their 10 um halo, to the nearest side. A buffer placed
# over a macro would be legalized far from the wire that it splits.
proc off_macros {x y} {
  set halo 10.0
  foreach inst [$::block getInsts] {
    if {![string match *sram* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($::dbu) - $halo}]
    set y0 [expr {[$box yMin] / double($::dbu) - $halo}]
    set x1 [expr {[$box xMax] / double($::dbu) + $halo}]
    set y1 [expr {[$box yMax] / double($::dbu) + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set sides [lsort -real -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
    lassign [lindex $sides 0] distance x y
  }
  return [list $x $y]
}

# Relieve a slow net whose driver has no larger drive. The first time, a clock buffer gets a
# copy beside it that takes half of its loads, so the trunk that feeds it keeps its length.
# Any other driver, or a clock buffer still slow after its copy, gets a buffer halfway to
# the centre of its loads, which splits the long wire.
set slew_buffers 0
proc relieve_net {net slew attempt} {
  global block dbu
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set clock [string match *clkbuf_* $master]
  if {$clock && $attempt == 1} {
    puts "eco:   [$inst getName] ($master) drives $slew ns: [clone_clock_driver $inst 0]"
    return
  }
  set sx 0
  set sy 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr count
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  lassign [$inst getLocation] dx dy
  lassign [off_macros [expr {($dx + $sx / double($count)) / 2 / $dbu}] [expr {($dy + $sy / double($count)) / 2 / $dbu}]] x y
  set buffer [expr {$clock ? "clkbuf_16" : "buf_8"}]
  incr ::slew_buffers
  set pin [sta::find_pin [$inst getName]/[[$driver getMTerm] getName]]
  insert_buffer -buffer_cell ${::lib}$buffer -net [get_nets -of_objects $pin] -location [list $x $y] \
    -buffer_name kit_slew_buffer_$::slew_buffers -net_name kit_slew_net_$::slew_buffers
  puts [format "eco:   %s (%s) drives %s ns: %s kit_slew_buffer_%d at (%.0f, %.0f)" \
    [$inst getName] $master $slew $buffer $::slew_buffers $x $y]
}

proc size_slow_drivers {target} {
  global block
  set relieved {}
  for {set round 1} {$round <= 3} {incr round} {
    set pins [slow_pins $target]
    set drivers {}
    foreach {pin slew} $pins {
      if {[string first / $pin] < 0} {
        set bterm [$block findBTerm $pin]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
      } else {
        set iterm [find_iterm $pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      }
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL"} {
        puts "eco:   $pin ($slew ns) has no cell driver"
        continue
      }
      set name [[$driver getInst] getName]
      if {![dict exists $drivers $name] || [lindex [dict get $drivers $name] 0] < $slew} {
        dict set drivers $name [list $slew $net]
      }
    }
    puts "eco: slew round $round, [dict size $pins] pins over $target ns at ss, [dict size $drivers] drivers"
    set changed 0
    dict for {name item} $drivers {
      lassign $item slew net
      set inst [$block findInst $name]
      set larger [larger_master [$inst getMaster]]
      if {$larger ne ""} {
        puts "eco:   $name [[$inst getMaster] getName] -> $larger ($slew ns)"
        replace_cell $name $larger
        incr changed
      } else {
        set attempt [expr {[dict exists $relieved [$net getName]] ? [dict get $relieved [$net getName]] + 1 : 1}]
        if {$attempt > 2} continue
        dict set relieved [$net getName] $attempt
        relieve_net $net $slew $attempt
        incr changed
      }
    }
    if {!$changed} break
  }
}

# The buffer limit stops repair_timing with an error (RSZ-0060), which must not end the ECO
proc hold_round {percent} {
  if {[catch {repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $percent -verbose} message]} {
    puts "eco: hold repair stopped: $message"
  }
}

proc repair_hold {remaining} {
  global block hold_margin
  set percent [expr {max(0.0, 100.0 * $remaining / [llength [$block getInsts]])}]
  puts [format "eco: hold repair within %d changes (%.3f%% of instances)" $remaining $percent]
  hold_round $percent
  set remaining [report_budget "hold repair, func"]
  set percent [expr {max(0.0, 100.0 * $remaining / [llength [$block getInsts]])}]
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 -add_delay [get_ports scan_en]
  hold_round $percent
  set_case_analysis 0 [get_ports scan_en]
  report_budget "hold repair, shift"
}

# Repair in order, each step only while the budget lasts
set remaining [report_budget "replacements"]
set steps {
  design {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    legalize
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  }
  design_shift {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    set_case_analysis 0 [get_ports scan_en]
  }
  slow_drivers {
    size_slow_drivers $slew_target
  }
  clock_slew {
    repair_clock_slew $clock_slew_target $ring_clock_slew_target
  }
  setup {
    repair_timing -setup -setup_margin $setup_margin -verbose
  }
  hold {
    repair_hold $remaining
  }
}
foreach {step commands} $steps {
  if {$remaining <= 0} {
    puts "eco: budget spent, $step repair skipped"
    continue
  }
  puts "eco: $step repair"
  if {[catch $commands message]} {
    puts "eco: FAIL $step repair stopped: $::errorInfo"
  }
  set remaining [report_budget $step]
  if {$remaining < 0} {
    puts "eco: FAIL budget exceeded by [expr {-$remaining}] after $step repair"
  }
}
timing_report "after repair"

source $project/flow/eco_route.tcl
