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
# LOCKED around detailed_placement. Tie cells stay free, so that the placer can keep the
# padding of flow/padding.tcl beside them when a new cell lands next to one (a locked
# conb_1 failed the padding check). Reports the cells that legalization moved far.
proc legalize {block before_cells} {
  global project
  set locked {}
  set wanted {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq $master
        && ![string match *conb_1 $master]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      dict set wanted $name [$inst getLocation]
    }
  }
  source $project/flow/padding.tcl
  # A free site on each side of every new or resized cell, so that the pins of the routed
  # cells beside it keep the access that they were routed with
  dict for {name location} $wanted {
    set inst [$block findInst $name]
    if {![string match *conb_1 [[$inst getMaster] getName]]} {
      dpl::set_padding_inst $inst 1 1
    }
  }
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
# loads, which then drives them. One that is the largest with its slow loads close by
# carries a heavy load: a copy of it on the same input net takes half of its loads, so
# that the arrival of its sinks stays about where it was.
set clock_buffers {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set split_buffer sky130_fd_sc_hd__clkbuf_8
set split_distance 100
set splits 0
set clones 0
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
        # A heavy load close by: a copy of the buffer on the same input takes the half
        # of its loads that lies east (or north, for a column), so that both halves keep
        # about the arrival that they had
        set clone_loads {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
          if {[$iterm isOutputSignal]} continue
          lassign [[$iterm getInst] getLocation] x y
          lappend clone_loads [list $iterm $x $y]
        }
        set xs [lmap item $clone_loads {lindex $item 1}]
        set ys [lmap item $clone_loads {lindex $item 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -integer -index $axis $clone_loads]
        set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
        incr clones
        set clone [odb::dbInst_create $block [$inst getMaster] eco_clock_clone_$clones]
        set clone_net [odb::dbNet_create $block eco_clock_clone_net_$clones]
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
        $clone setLocation [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]
        $clone setPlacementStatus PLACED
        puts [format "eco:   %s (%s) drives %d pins up to %s ns within %.0f um: copy eco_clock_clone_%d takes %d of its %d loads" \
          $name $master $count $worst $distance $clones [llength $moved] [llength $sorted]]
        incr changed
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

# Access points for every pin in the new placement. A routed block's pin access does not
# know the new neighbours, and detailed routing stopped with DRT-1231 on a flop's
# RESET_B beside a new cell without this.
pin_access
set blind {}
foreach net [signal_nets $block] {
  if {[$net getWire] ne "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[catch {llength [$iterm getPrefAccessPoints]} points]} {
      puts "eco: access points not readable: $points"
      break
    }
    if {!$points} {
      lappend blind "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "eco: [llength $blind] pins to route have no preferred access point: [lrange $blind 0 9]"

# Detailed route with the route stage's settings, then antenna repair where needed
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
orfs_write_db $::env(RESULTS_DIR)/5_eco_placed.odb

# Detailed routing. Where it stops on a pin without an access point (DRT-1231), the
# pin's cell gets a free site on each side and is legalized again, its nets lose their
# wires, and routing starts again, up to four times.
proc route_with_retries {block route_args before_cells} {
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    set log [open $::env(LOG_DIR)/5_eco.log]
    set text [read $log]
    close $log
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt == 5 || ![llength $pins]} {
      error "eco: detailed routing failed: $message"
    }
    set pin [lindex $pins end]
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: detailed routing failed on $pin, whose cell is not found"
    }
    puts "eco: routing attempt $attempt stopped on $pin; moving [$inst getName] by legalization with a free site each side"
    dpl::set_padding_inst $inst 1 1
    set locked {}
    foreach other [$block getInsts] {
      if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
        $other setPlacementStatus LOCKED
        lappend locked $other
      }
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 460}] $y
    detailed_placement
    foreach other $locked {
      $other setPlacementStatus PLACED
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    pin_access
  }
}
route_with_retries $block $route_args $before_cells
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "eco: antenna round $round"
  repair_antennas -iterations 5 -ratio_margin 30
  route_with_retries $block $route_args $before_cells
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
