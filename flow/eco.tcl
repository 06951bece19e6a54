# ECO on the routed database
#
# Reads the route stage's 5_route.odb with the parasitics that sign-off's parasitics check
# extracted from it (ECO_SPEF_DIR), repairs what the routed layout misses, and routes again
# only the nets whose pins were changed or moved. Writes 5_eco.odb for the final stage.
#
# The repairs, in order:
#   1. slew and capacitance on signal nets at the slow corner, with a 20% margin
#   2. clock pin slew at the typical corner: a clock buffer that drives a pin slower than
#      ECO_CLOCK_SLEW is made one size larger, or split by a new buffer if it is the
#      largest, for up to three rounds
#   3. setup with ECO_SETUP_MARGIN, then hold at the fast corner in func mode and with
#      scan_en free, as flow/cts_repair.tcl does
# Cells that existed before are LOCKED around detailed_placement, so that only new and
# resized cells move.

source $::env(SCRIPTS_DIR)/load.tcl

set project [file normalize [file join [file dirname [info script]] ..]]
set spef_dir $::env(ECO_SPEF_DIR)
set clock_slew_target $::env(ECO_CLOCK_SLEW)
set setup_margin $::env(ECO_SETUP_MARGIN)

# Three corners, each with the SRAM's typical view, and sign-off's extraction at each
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
define_corners {*}[dict keys $corners]
dict for {corner suffix} $corners {
  read_liberty -corner $corner $kit/sky130_fd_sc_hd__$suffix.lib
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
# Estimate from placement first, so that the repairs estimate the nets that they change,
# and then give every net its extracted parasitics
estimate_parasitics -placement
dict for {corner suffix} $corners {
  set spef $spef_dir/$suffix.spef
  if {![file exists $spef]} {
    error "eco: no parasitics at $spef"
  }
  read_spef -corner $corner $spef
}

# Routing layers and adjustments as in the route stage
source $::env(PLATFORM_DIR)/fastroute.tcl
source $project/flow/route_setup.tcl

proc eco_report {title} {
  puts "eco: $title"
  foreach corner {slow fast} {
    puts [format "eco:   %s setup %.3f ns, hold %.3f ns" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow -max_count 5
  puts "eco:   [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Typical rise and fall slew at each register clock pin; returns {pin slew ...} over the target
proc slow_clock_pins {target} {
  set over {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match *dlclkp* [[[$pin instance] cell] name]]} continue
    set vertex [lindex [$pin vertices] 0]
    set worst 0.0
    foreach edge {rise fall} {
      set value [string trim [$vertex slew_scenes_string $edge [get_scenes typical] max 0 4]]
      if {$value > $worst} {
        set worst $value
      }
    }
    if {$worst > $target} {
      lappend over [sta::get_full_name $pin] $worst
    }
  }
  return $over
}

# The signature of a net: its pins with their cells' masters, places and orientations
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

# Legalize new and resized cells only: cells that are unchanged since the snapshot are
# LOCKED around detailed_placement. Reports the cells that legalization moved far.
proc legalize {block before_cells} {
  global project
  set locked {}
  set wanted {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      dict set wanted $name [$inst getLocation]
    }
  }
  source $project/flow/padding.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set dbu [$block getDbUnitsPerMicron]
  set shifts {}
  dict for {name location} $wanted {
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set shift [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$shift > 20} {
      lappend shifts [list $name $shift]
    }
  }
  foreach item [lrange [lsort -real -decreasing -index 1 $shifts] 0 9] {
    puts [format "eco:   legalization moved %s by %.1f um" {*}$item]
  }
  puts "eco: legalization moved [llength $shifts] of [dict size $wanted] new or resized cells by over 20 um"
}

eco_report "before repair (sign-off parasitics)"

# Snapshot of cells and nets before any change
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_nets {}
foreach net [signal_nets $block] {
  dict set before_nets [$net getName] [net_signature $net]
}

remove_fillers
global_route -start_incremental

# 1. Slew and capacitance. Buffers on long wires over the macros land far from their
# place once legalized, so the repair runs again on the legal placement.
repair_design -slew_margin 20 -cap_margin 20
legalize $block $before_cells
repair_design -slew_margin 20 -cap_margin 20

# 2. Clock pin slew at typical. A clock buffer that drives a pin over the target is made
# one size larger. One that is already the largest and whose slow loads lie over 100 um
# away, which is a long wire and not a heavy load, gets a clkbuf_8 at the centre of those
# loads, which then drives them. A leaf of the clk tree is not split, as that would move
# its sinks' arrival by a buffer's delay.
set clock_buffers {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set split_buffer sky130_fd_sc_hd__clkbuf_8
set split_distance 100
set splits 0
for {set round 1} {$round <= 3} {incr round} {
  set over [slow_clock_pins $clock_slew_target]
  puts "eco: clock round $round, [expr {[llength $over] / 2}] register clock pins over $clock_slew_target ns at typical"
  set loads {}
  foreach {name slew} $over {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      puts "eco:   $name ($slew ns) has no cell driver"
      continue
    }
    dict lappend loads [[$driver getInst] getName] $name $slew
  }
  set changed 0
  dict for {name pins} $loads {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $clock_buffers $master]
    set worst [tcl::mathfunc::max {*}[lmap {pin slew} $pins {set slew}]]
    if {$index < 0} {
      puts "eco:   $name ($master) drives a clock pin at $worst ns and is not a clock buffer"
    } elseif {$index < [llength $clock_buffers] - 1} {
      set larger [lindex $clock_buffers [expr {$index + 1}]]
      puts "eco:   $name $master -> $larger ($worst ns)"
      replace_cell $name $larger
      incr changed
    } else {
      set sx 0
      set sy 0
      set load_pins {}
      foreach {pin slew} $pins {
        set load [sta::find_pin $pin]
        lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend load_pins $load
      }
      set count [expr {[llength $pins] / 2}]
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {$sx / $count / double($dbu)}] [expr {$sy / $count / double($dbu)}]]
      lassign [$inst getLocation] dx dy
      set distance [expr {hypot($sx / $count - $dx, $sy / $count - $dy) / $dbu}]
      if {$distance < $split_distance} {
        puts [format "eco:   %s (%s) drives %d pins up to %s ns within %.0f um: left as it is" \
          $name $master $count $worst $distance]
        continue
      }
      incr splits
      set net [get_nets -of_objects [lindex $load_pins 0]]
      puts "eco:   $name ($master) drives $count pins up to $worst ns: clkbuf_8 eco_clock_split_$splits at $location"
      insert_buffer -buffer_cell $split_buffer -net $net -load_pins $load_pins -location $location \
        -buffer_name eco_clock_split_$splits -net_name eco_clock_split_net_$splits
      incr changed
    }
  }
  if {!$changed} break
}

# 3. Setup, then hold in func mode and with scan_en free at its shift budget
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 -add_delay [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]

# Legalize new and resized cells
legalize $block $before_cells

# Count the changes and drop the wires of every net whose pins changed or moved
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    incr added
  } else {
    lassign [dict get $before_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location ne [$inst getLocation]} {
      incr moved
    }
  }
}
set rerouted 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_signature $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $added cells added, $resized resized, $moved moved; $rerouted nets to route again"

global_route -end_incremental

# Detailed route with the route stage's settings, then antenna repair where needed
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "eco: antenna round $round"
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
