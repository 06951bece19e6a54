# Repair rounds after routing, first part: shared by flow/route_repair.tcl and flow/route_repair_final.tcl
#
# Expects project, repair_input (the database in RESULTS_DIR) and repair_name (the stem of the
# output) to be set. Reads the database with three corners and sign-off's SPEF files from
# REPAIR_SPEF_DIR, defines the procedures of the rounds, reports the start, takes the
# snapshot of cells and nets, removes the fillers and starts an incremental global route.

source $::env(SCRIPTS_DIR)/load.tcl

set spef_dir $::env(REPAIR_SPEF_DIR)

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
read_db $::env(RESULTS_DIR)/$repair_input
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
    error "route_repair: no parasitics at $spef"
  }
  read_spef -corner $corner $spef
}

# Routing layers and adjustments as in the route stage
source $::env(PLATFORM_DIR)/fastroute.tcl
source $project/flow/route_setup.tcl

proc repair_report {title} {
  puts "route_repair: $title"
  foreach corner {slow fast} {
    puts [format "route_repair:   %s setup %.3f ns, hold %.3f ns" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow -max_count 5
  puts "route_repair:   [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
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
set ::repair_padded {}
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
      lappend ::repair_padded $inst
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
    puts [format "route_repair:   legalization moved %s by %.1f um" {*}$item]
  }
  puts "route_repair: legalization moved [llength $shifts] of [dict size $wanted] new or resized cells by over 20 um"
}

# 2. Clock pin slew at typical. A clock buffer that drives a pin over the target is made
# one size larger. One that is already the largest and whose slow loads lie over 100 um
# away, which is a long wire and not a heavy load, gets a clkbuf_8 at the centre of those
# loads, which then drives them. One that is the largest with its slow loads close by
# carries a heavy load: a copy of it on the same input net takes half of its loads, so
# that the arrival of its sinks stays about where it was.
# The new cells are named PREFIX_split_N and PREFIX_clone_N.
proc repair_clock_slew {target prefix} {
  global block
  set clock_buffers {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  set split_buffer sky130_fd_sc_hd__clkbuf_8
  set split_distance 100
  set splits 0
  set clones 0
  for {set round 1} {$round <= 3} {incr round} {
    set over [slow_clock_pins $target]
    puts "route_repair: clock round $round, [expr {[llength $over] / 2}] register clock pins over $target ns at typical"
    set loads {}
    foreach {name slew} $over {
      set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        puts "route_repair:   $name ($slew ns) has no cell driver"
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
        puts "route_repair:   $name ($master) drives a clock pin at $worst ns and is not a clock buffer"
      } elseif {$index < [llength $clock_buffers] - 1} {
        set larger [lindex $clock_buffers [expr {$index + 1}]]
        puts "route_repair:   $name $master -> $larger ($worst ns)"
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
          set clone [odb::dbInst_create $block [$inst getMaster] ${prefix}_clone_$clones]
          set clone_net [odb::dbNet_create $block ${prefix}_clone_net_$clones]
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
          puts [format "route_repair:   %s (%s) drives %d pins up to %s ns within %.0f um: copy %s_clone_%d takes %d of its %d loads" \
            $name $master $count $worst $distance $prefix $clones [llength $moved] [llength $sorted]]
          incr changed
          continue
        }
        incr splits
        set net [get_nets -of_objects [lindex $load_pins 0]]
        puts "route_repair:   $name ($master) drives $count pins up to $worst ns: clkbuf_8 ${prefix}_split_$splits at $location"
        insert_buffer -buffer_cell $split_buffer -net $net -load_pins $load_pins -location $location \
          -buffer_name ${prefix}_split_$splits -net_name ${prefix}_split_net_$splits
        incr changed
      }
    }
    if {!$changed} break
  }
}

# Hold at the fast corner in func mode, then with scan_en free at its shift budget
proc repair_hold_both_modes {} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 -add_delay [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  set_case_analysis 0 [get_ports scan_en]
}

repair_report "before repair (sign-off parasitics)"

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
