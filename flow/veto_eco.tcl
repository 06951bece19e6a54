# All-beam veto by spare cells

source $::env(SCRIPTS_DIR)/load.tcl

set kit_update $::env(ECO_KIT_DIR)
set spef_dir [expr {[info exists ::env(VETO_SPEF_DIR)] ? $::env(VETO_SPEF_DIR) : ""}]
set hold_buffers [expr {[info exists ::env(VETO_HOLD_BUFFERS)] ? $::env(VETO_HOLD_BUFFERS) : ""}]
set lib sky130_fd_sc_hd__

# Read three corners and the spare-cell database
set corners {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
define_corners {*}[dict keys $corners]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
dict for {corner suffix} $corners {
  read_liberty -corner $corner $kit/sky130_fd_sc_hd__$suffix.lib
  foreach liberty $::env(ADDITIONAL_LIBS) {
    read_liberty -corner $corner $liberty
  }
}
read_db $::env(RESULTS_DIR)/6_start.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "veto: read [$block getName] with [llength [$block getInsts]] instances"

# Read the SDC with the tree flag already set, so that port delays count from the mean
# clock arrival and hold is not read against an ideal clock edge
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $kit_update/layer_rc.tcl
set_propagated_clock [all_clocks]
if {$spef_dir ne ""} {
  dict for {corner suffix} $corners {
    set spef $spef_dir/$suffix.spef
    if {![file exists $spef]} {
      error "veto: no parasitics at $spef"
    }
    read_spef -corner $corner $spef
  }
} else {
  puts "veto: no extraction given, timing below is the placement estimate"
  estimate_parasitics -placement
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "veto: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "veto: [$inst getName]/$pin is not connected"
  }
  $iterm getNet
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign $a xa ya
  lassign $b xb yb
  expr {(abs($xa - $xb) + abs($ya - $yb)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc location {inst} {
  lassign [centre $inst] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  format "(%.1f, %.1f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Slack at the insertion point and on the nets that the change taps, before the change
set valid [find_inst {block_power.trigger_valid$_DFF_PN0_}]
set crossing_flops [lmap beam {0 1 2} {find_inst "block_power.trigger_crossing\[$beam\]\$_DFF_P_"}]
proc endpoint_slacks {title} {
  global valid crossing_flops
  puts "veto: $title"
  foreach flop [concat [list $valid] $crossing_flops] {
    set pin [get_pins [$flop getName]/D]
    foreach corner {slow fast} kind {max min} {
      set paths [find_timing_paths -to $pin -path_delay $kind -corner $corner]
      set slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
      puts [format "veto:   %-44s %s %s slack %s ns" [$flop getName]/D $corner [expr {$kind eq "max" ? "setup" : "hold"}] $slack]
    }
  }
}
endpoint_slacks "start database, endpoints of the change"

# Snapshot every instance, fill included, and every connection
set start_cells {}
set start_pins {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    dict set start_pins [$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
}
puts "veto: [dict size $start_cells] instances and [dict size $start_pins] pins in the snapshot"

# Find the unused spare groups: every input of every cell still on the group's tie net
set group_cells {sdfrtp mux2 nand2_a nand2_b nor2_a nor2_b a21oi o21ai xnor2 inv_a inv_b buf clkdlybuf conb}
set unused {}
set groups 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_conb$} [$inst getName] -> prefix]} continue
  incr groups
  set tie [$block findNet ${prefix}_tie]
  set complete [expr {$tie ne "NULL"}]
  set members {}
  foreach cell $group_cells {
    set member [$block findInst ${prefix}_$cell]
    if {$member eq "NULL"} {
      set complete 0
      break
    }
    foreach iterm [$member getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
        set complete 0
      }
    }
    lappend members $member
  }
  if {$complete} {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [centre $member] x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set unused $prefix [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
}
puts "veto: $groups spare groups, [dict size $unused] complete and unused"

# Groups not taken. spare_g070, nearest the control_gate leaf: with its cells in use, its tie
# net must be routed again to the cells left on it, and the router could not reach
# spare_g070_buf/A beside the held net11120 in any seed or session; taking net11120 up moved
# the conflict to six other start nets (runs/r32_veto_route.rst).
set skipped_groups {spare_g070}
foreach prefix $skipped_groups {
  if {![dict exists $unused $prefix]} {
    error "veto: $prefix, to be left out, is not a complete unused group"
  }
  dict unset unused $prefix
  puts "veto: $prefix left out"
}

# Take the unused group nearest to any of the given cells
set used_groups {}
proc take_group {cells purpose} {
  global unused used_groups
  set best ""
  set best_distance 1e9
  set points [lmap inst $cells {centre $inst}]
  dict for {prefix group_centre} $unused {
    foreach point $points inst $cells {
      set d [distance $point $group_centre]
      if {$d < $best_distance} {
        set best $prefix
        set best_distance $d
        set near $inst
      }
    }
  }
  if {$best eq ""} {
    error "veto: no unused spare group left for $purpose"
  }
  dict unset unused $best
  lappend used_groups $best

  # Spare cells and tie nets are dont_touch until a change takes their group
  foreach cell $::group_cells {
    [spare $best $cell] setDoNotTouch 0
  }
  [[ord::get_db_block] findNet ${best}_tie] setDoNotTouch 0
  puts [format "veto: %s for %s, %.1f um from %s at %s" $best $purpose $best_distance [$near getName] [location $near]]
  return $best
}

proc spare {prefix cell} {
  [ord::get_db_block] findInst ${prefix}_$cell
}

# Record each connection change for the change list
set changes {}
set touched_nets {}
proc connect {inst pin net} {
  global changes touched_nets
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched_nets [$old getName] 1
  }
  $iterm connect $net
  dict set touched_nets [$net getName] 1
  lappend changes [list [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

set created_nets {}
proc new_net {name} {
  lappend ::created_nets $name
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "veto: net $name exists already"
  }
  $net setSigType SIGNAL
  return $net
}

# The cells on a clock leaf net, for a flop's group
proc leaf_cells {inst} {
  lmap iterm [[pin_net $inst CLK] getITerms] {$iterm getInst}
}

# Wire a spare flop beside a register of the same copy: its gated clock leaf, its reset
# net and the given D, with the output on a new net of the RTL register's name
proc wire_flop {prefix neighbour d_net q_name reset_from} {
  set flop [spare $prefix sdfrtp]
  set q [new_net $q_name]
  connect $flop CLK [pin_net $neighbour CLK]
  connect $flop RESET_B [pin_net $reset_from RESET_B]
  # Every scan enable net carries scan_en, so the flop takes its neighbour's, which is near,
  # rather than that of the chain position that the splice finds, which can be far away
  connect $flop SCE [pin_net $neighbour SCE]
  connect $flop D $d_net
  connect $flop Q $q
  puts "veto: [$flop getName] is $q_name, clocked by [[pin_net $neighbour CLK] getName] like [$neighbour getName], reset by [[pin_net $reset_from RESET_B] getName]"
  return $flop
}

# Programmed copy on ring_clk beside CONTROL's programmed mask_spread, from write data bit 13
set prog_neighbour [find_inst {ring.prog_mask_spread$_DFF_PN0_}]
set ring_group [take_group [leaf_cells $prog_neighbour] "ring.prog_all_beam_veto and the CONTROL read-back"]
set write_bit [pin_net [find_inst {ring.delay_line[2][5]$_DFF_P_}] Q]
set prog_flop [wire_flop $ring_group $prog_neighbour $write_bit ring.prog_all_beam_veto $prog_neighbour]
set prog_q [pin_net $prog_flop Q]

# Staging and active copies beside mask_spread's, on their gated leaves
set staged_neighbour [find_inst {settings.staged_mask_spread$_DFF_PN0_}]
set staged_group [take_group [leaf_cells $staged_neighbour] settings.staged_all_beam_veto]
set staged_flop [wire_flop $staged_group $staged_neighbour $prog_q settings.staged_all_beam_veto $staged_neighbour]
set active_neighbour [find_inst {settings.cfg_mask_spread$_DFF_PN0_}]
set active_group [take_group [leaf_cells $active_neighbour] settings.cfg_all_beam_veto]
set active_flop [wire_flop $active_group $active_neighbour [pin_net $staged_flop Q] settings.cfg_all_beam_veto $active_neighbour]

# Block context beside the restart context, on the context gate's leaf. The context fields
# have no reset, so the flop takes the core reset net of the active copy that feeds it.
set context_neighbour [find_inst {block_power.restart$_DFF_P_}]
set context_group [take_group [leaf_cells $context_neighbour] block_power.all_beam_veto]
set context_flop [wire_flop $context_group $context_neighbour [pin_net $active_flop Q] block_power.all_beam_veto $active_neighbour]

# Drive the context bit to the veto gates near trigger_valid with the group's buffer
set context_buffer [spare $context_group buf]
set context_far [new_net veto_context]
connect $context_buffer A [pin_net $context_flop Q]
connect $context_buffer X $context_far

# Veto gates on trigger_valid's D: D = old_D & !(veto & crossing[0] & crossing[1] & crossing[2])
set gate_group [take_group [list $valid] "the veto gates on block_power.trigger_valid/D"]
set old_d [pin_net $valid D]
set crossing_nets [lmap flop $crossing_flops {pin_net $flop D}]
set low_pair [new_net veto_crossing_low]
set high_pair [new_net veto_crossing_high]
set gated [new_net veto_gated_n]
set new_d [new_net veto_trigger_valid_d]
set nand_a [spare $gate_group nand2_a]
connect $nand_a A [lindex $crossing_nets 0]
connect $nand_a B [lindex $crossing_nets 1]
connect $nand_a Y $low_pair
set nand_b [spare $gate_group nand2_b]
connect $nand_b A [lindex $crossing_nets 2]
connect $nand_b B $context_far
connect $nand_b Y $high_pair
set gate [spare $gate_group o21ai]
connect $gate A1 $low_pair
connect $gate A2 $high_pair
connect $gate B1 $old_d
connect $gate Y $gated
set inverter [spare $gate_group inv_a]
connect $inverter A $gated
connect $inverter Y $new_d
connect $valid D $new_d
puts "veto: trigger_valid/D moved from [$old_d getName] to [$new_d getName]; crossing nets [join [lmap net $crossing_nets {$net getName}] {, }]"

# CONTROL bit 13 read-back: the response byte takes the programmed copy in a served read
# of CONTROL. The a31o that release 1.1 put on bit 12 gives the condition: its A3 is the
# served-read decode of ID and CONTROL, its A1 address bit 4.
set bit12 [find_inst {ring.delay_line[3][4]$_DFF_P_}]
set bit12_gate [[[pin_net $bit12 D] getFirstOutput] getInst]
if {![string match *__a31o_* [[$bit12_gate getMaster] getName]] || [pin_net $bit12_gate A2] ne [pin_net $prog_neighbour Q]} {
  error "veto: [$bit12_gate getName] is not the mask_spread read-back gate"
}
set served_read [pin_net $bit12_gate A3]
set address_bit [pin_net $bit12_gate A1]
set bit13 [find_inst {ring.delay_line[3][5]$_DFF_P_}]
set bit13_old [pin_net $bit13 D]
set not_control [new_net veto_not_control_read]
set bit13_new [new_net veto_control_bit13]
set nand_read [spare $ring_group nand2_a]
connect $nand_read A $address_bit
connect $nand_read B $served_read
connect $nand_read Y $not_control
set read_mux [spare $ring_group mux2]
connect $read_mux A0 $prog_q
connect $read_mux A1 $bit13_old
connect $read_mux S $not_control
connect $read_mux X $bit13_new
connect $bit13 D $bit13_new
puts "veto: CONTROL bit 13 read-back at [$bit13 getName]/D from [$served_read getName] and [$address_bit getName]"

# ID bit 4: release 1.1 cleared it in an ID read with a nor2b on the release 1.0 next state.
# Map version 3 sets it again, so the flop takes the release 1.0 next state back.
set id_bit [find_inst {ring.delay_line[2][4]$_DFF_P_}]
set id_gate [[[pin_net $id_bit D] getFirstOutput] getInst]
if {![string match *__nor2b_* [[$id_gate getMaster] getName]]} {
  error "veto: [$id_gate getName] is not the ID bit 4 gate of release 1.1"
}
connect $id_bit D [pin_net $id_gate B_N]
puts "veto: ID bit 4 at [$id_bit getName]/D back on [[pin_net $id_gate B_N] getName]; [$id_gate getName] drives nothing now"

# Scan chains: walk each chain back from its scan_out through buffers
proc source_pin {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return $port
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {![regexp {__(buf|clkbuf|clkdlybuf4s|dlygate|dlymetal)} [[$cell getMaster] getName]]} {
      return $driver
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}
set chain_of {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set driver [source_pin [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set length 0
  while {$driver ne "" && ![string match *dbBTerm $driver] && [$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
    set flop [$driver getInst]
    dict set chain_of $flop $chain
    incr length
    set driver [source_pin [[$flop findITerm SCD] getNet]]
  }
  if {$driver eq "" || ![string match *dbBTerm $driver]} {
    error "veto: chain $chain does not reach back to a scan input"
  }
  lappend lengths $length
}
puts "veto: chain lengths before the change: [join $lengths { }]"

# Splice each new flop ahead of a flop of a chain of its clock. The wire from the new flop
# to the next one ends on a single small SCD gate, which is the antenna risk, so the next
# flop is the nearest one. The wire into the new flop counts as well where it has no other
# load. The clk flops go to the shortest clk chains, one each, in the assignment with the
# least total.
proc previous_on_chain {flop} {
  set net [[$flop findITerm SCD] getNet]
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" ? [$driver getInst] : [lindex [$net getBTerms] 0]}
}

proc place_of {object} {
  if {[string match *dbBTerm $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  centre $object
}

proc nearest_on_chain {flop chain} {
  global chain_of
  set best ""
  set best_cost 1e9
  set here [centre $flop]
  dict for {other other_chain} $chain_of {
    if {$other_chain != $chain} continue
    set there [place_of [previous_on_chain $other]]
    set cost [distance $here [centre $other]]
    if {[llength [[[$other findITerm SCD] getNet] getITerms]] <= 2} {
      set cost [expr {$cost + [distance $there $here]}]
    }
    if {$cost < $best_cost} {
      set best $other
      set best_cost $cost
    }
  }
  list $best $best_cost
}

proc splice {flop chain} {
  global chain_of lengths
  lassign [nearest_on_chain $flop $chain] next cost
  set previous [previous_on_chain $next]
  connect $flop SCD [pin_net $next SCD]
  connect $next SCD [pin_net $flop Q]
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  dict set chain_of $flop $chain
  puts [format "veto: %s spliced into chain %d between %s and %s, %.1f um" [$flop getName] $chain \
    [$previous getName] [$next getName] $cost]
}
splice $prog_flop 7

set clk_flops [list $staged_flop $active_flop $context_flop]
set shortest {}
foreach chain {0 1 2 3 4 5 6} {
  if {[lindex $lengths $chain] == [tcl::mathfunc::min {*}[lrange $lengths 0 6]]} {
    lappend shortest $chain
  }
}
set best_total 1e9
foreach first $shortest {
  foreach second $shortest {
    foreach third $shortest {
      if {[llength [lsort -unique [list $first $second $third]]] < 3} continue
      set total 0
      foreach flop $clk_flops chain [list $first $second $third] {
        set total [expr {$total + [lindex [nearest_on_chain $flop $chain] 1]}]
      }
      if {$total < $best_total} {
        set best_total $total
        set assignment [list $first $second $third]
      }
    }
  }
}
if {$best_total >= 1e9} {
  error "veto: fewer than three shortest clk chains ([join $lengths { }])"
}
foreach flop $clk_flops chain $assignment {
  splice $flop $chain
}
puts "veto: chain lengths after the change: [join $lengths { }]"

# Hold on the new short paths: route a named pin through its group's delay buffer
foreach entry $hold_buffers {
  lassign [split $entry :] inst_name pin
  set inst [find_inst $inst_name]
  if {![regexp {^(spare_g[0-9]+)_} $inst_name -> prefix] || $prefix ni $used_groups} {
    error "veto: $inst_name is not a cell of a group that the change uses"
  }
  set delay [spare $prefix clkdlybuf]
  set delayed [new_net veto_hold_[string map {spare_ "" / _} $inst_name]_$pin]
  connect $delay A [pin_net $inst $pin]
  connect $delay X $delayed
  connect $inst $pin $delayed
  puts "veto: $inst_name/$pin delayed by [$delay getName]"
}

# Keep the unused cells of the groups and their tie nets dont_touch
foreach prefix $used_groups {
  set tie [$block findNet ${prefix}_tie]
  $tie setDoNotTouch 1
  foreach cell $group_cells {
    set inst [spare $prefix $cell]
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
    if {[lsort -unique $inputs] eq [list $tie] || $cell eq "conb"} {
      $inst setDoNotTouch 1
    }
  }
}

# Write the change list
set file [open $::env(RESULTS_DIR)/veto_changes.tsv w]
puts $file "instance\tpin\told_net\tnew_net"
foreach change $changes {
  puts $file [join $change \t]
}
close $file
puts "veto: [llength $changes] connection changes in [dict size $touched_nets] nets, groups [join $used_groups {, }]"

# No instance may be added, removed, resized or moved
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    incr faults
  }
}
if {$faults || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "veto: instances changed"
}

# Time the change on the placement estimate of the new nets
set ::veto_touched [dict keys $touched_nets]
estimate_parasitics -placement
endpoint_slacks "after the change, placement estimate for every net"
report_checks -path_delay max -corner slow -through [get_pins [$gate getName]/Y] -format full_clock_expanded -fields {slew cap fanout} -digits 3
foreach flop [list $prog_flop $staged_flop $active_flop $context_flop] {
  report_checks -path_delay min -corner fast -to [get_pins [$flop getName]/D] -digits 3
  report_checks -path_delay min -corner fast -to [get_pins [$flop getName]/SCD] -digits 3
}
foreach flop [list $prog_flop $staged_flop $active_flop $context_flop] {
  foreach load [[pin_net $flop Q] getITerms] {
    if {[$load getInst] eq $flop} continue
    report_checks -path_delay min -corner fast -from [get_pins [$flop getName]/CLK] -to [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] -digits 3 -format end
  }
}

# A routed start net keeps its wires. A pin that it loses is cut off: veto_trim.py removes
# the wires that lead only to that pin, from the geometry of the net's pins written here.
# A pin that it gains is joined by a branch, which veto_route.py routes to the nearest
# nearest wire of the net. New nets, and start nets without wires, are routed whole.
set start_net_pins {}
dict for {pin name} $start_pins {
  dict lappend start_net_pins $name $pin
}
proc pin_geometry {file name state pin} {
  set iterm [[ord::get_db_block] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "veto: no pin $pin"
  }
  foreach shape [$iterm getGeometries] {
    lassign $shape layer rect
    puts $file [join [list $name $pin $state [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \t]
  }
}
set routes [open $::env(RESULTS_DIR)/veto_nets.txt w]
set branches [open $::env(RESULTS_DIR)/veto_branches.tsv w]
set trims [open $::env(RESULTS_DIR)/veto_trims.tsv w]
set kept 0
set trimmed 0
set branched 0
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  set now [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  set before [expr {[dict exists $start_net_pins $name] ? [dict get $start_net_pins $name] : {}}]
  set gained [lmap pin $now {expr {$pin in $before ? [continue] : $pin}}]
  set lost [lmap pin $before {expr {$pin in $now ? [continue] : $pin}}]
  if {[llength $before] && [$net getWire] ne "NULL"} {
    if {[llength $lost]} {
      foreach pin $before {
        pin_geometry $trims $name [expr {$pin in $lost ? "lost" : "kept"}] $pin
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            puts $trims [join [list $name [$bterm getName] kept [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
          }
        }
      }
      puts "veto: $name keeps its wires and loses [join $lost {, }]"
      incr trimmed
    }
    foreach pin $gained {
      puts $branches "$name\t$pin"
      puts "veto: $name keeps its wires and gains $pin by a branch"
      incr branched
    }
    incr kept
    continue
  }
  if {[$net getWire] ne "NULL"} {
    error "veto: $name is routed but not a start net"
  }
  puts $routes $name
}
close $routes
close $branches
close $trims
set file [open $::env(RESULTS_DIR)/veto_new_nets.txt w]
puts $file [join $created_nets \n]
close $file
puts "veto: $kept start nets keep their wires, $trimmed of them cut at lost pins, $branched branches; [expr {[dict size $touched_nets] - $kept}] nets routed whole"

# Keep the start instances and the dont_touch marks, which the DEF does not carry
set file [open $::env(RESULTS_DIR)/veto_cells.tsv w]
dict for {name cell} $start_cells {
  lassign $cell master location orient status
  puts $file [join [list $name $master {*}$location $orient $status] \t]
}
close $file
set file [open $::env(RESULTS_DIR)/veto_dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $file "inst\t[$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $file "net\t[$net getName]"
  }
}
close $file

orfs_write_db $::env(RESULTS_DIR)/6_veto_patched.odb
write_def $::env(RESULTS_DIR)/6_veto_patched.def
puts "veto: wrote $::env(RESULTS_DIR)/6_veto_patched.odb and .def"
