# Core-reset handshake ECO

source $::env(SCRIPTS_DIR)/load.tcl

set project [file normalize [file join [file dirname [info script]] ..]]
set kit_update $::env(ECO_KIT_DIR)
set spef_dir $::env(HANDSHAKE_SPEF_DIR)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set budget_percent $::env(HANDSHAKE_BUDGET_PERCENT)
set eco_name 6_handshake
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
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "handshake: read [$block getName] with [llength [$block getInsts]] instances"

# Keep the kit update's banned cells out
set file [open $kit_update/dont_use.txt]
set banned [split [string trim [read $file]] \n]
close $file
foreach name [concat $::env(DONT_USE_CELLS) $banned] {
  set_dont_use [get_lib_cells -quiet */$name]
}
puts "handshake: [llength $banned] banned cells set dont_use"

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

# Take the start snapshot
set start_cells [cell_snapshot $block]
set frozen_nets {}
foreach net [signal_nets $block] {
  dict set frozen_nets [$net getName] [net_signature $net]
}
set budget [expr {int([dict size $start_cells] * $budget_percent / 100.0)}]
puts "handshake: [dict size $start_cells] standard cells, budget $budget changes ($budget_percent%) beyond the new logic"

# Set the route stage's layers and start tracking changes for incremental routing
source $::env(PLATFORM_DIR)/fastroute.tcl
source $project/flow/route_setup.tcl
global_route -start_incremental

# Index the registers by their RTL name, the instance name up to the cell suffix ($_DFF_P_
# and the like) with the database's escapes removed
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cut [string first {$_} $name]
  if {$cut > 0 && [[$inst getMaster] isSequential]} {
    dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}
puts "handshake: [dict size $registers] registers indexed"

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "handshake: no register $name"
  }
  dict get $::registers $name
}

proc pin_net {name pin} {
  set iterm [[register $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "handshake: $name/$pin is not connected"
  }
  $iterm getNet
}

proc find_master {name} {
  set master [$::db findMaster $::lib$name]
  if {$master eq "NULL"} {
    error "handshake: no master $::lib$name"
  }
  return $master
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

# Find the free spot nearest (x, y) within six rows, with a free site on each side of the
# cell, and mark it as taken
proc free_spot {x y width} {
  lassign $::site_map rows taken
  set best {}
  dict for {row_y segments} $rows {
    if {abs($row_y - $y) > 6 * $::row_height} continue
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
    error "handshake: no free site near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
  lassign $best distance spot row_y orient
  dict lappend taken $row_y [list $spot [expr {$spot + $width}]]
  set ::site_map [list $rows $taken]
  return [list $spot $row_y $orient]
}

proc place_at {inst x y} {
  lassign [free_spot $x $y [[$inst getMaster] getWidth]] spot row_y orient
  $inst setOrient $orient
  $inst setLocation $spot $row_y
  $inst setPlacementStatus PLACED
}

proc create_inst {name master} {
  if {[$::block findNet $name] ne "NULL"} {
    error "handshake: a net is named $name already"
  }
  set inst [odb::dbInst_create $::block [find_master $master] $name]
  if {$inst eq "NULL"} {
    error "handshake: cannot create $name"
  }
  lappend ::new_cells $name
  return $inst
}

proc create_net {name} {
  if {[$::block findInst $name] ne "NULL"} {
    error "handshake: an instance is named $name already"
  }
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "handshake: net $name exists already"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set site_map [occupancy $block]
set new_cells {}

# Check the new registers' names against the patched synthesis, which the equivalence check
# reads, and add each beside a register of the same clock leaf, reset and scan enable
set file [open $::env(HANDSHAKE_SYNTH)]
set synthesized [read $file]
close $file

# Escape the brackets of a synthesized name as the database does. With bare brackets a name
# reads as a bus bit after a round trip through SPEF, and in r35 sign-off found the pins of
# the six bracketed registers without parasitics.
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc add_register {name neighbour {master sdfrtp_1}} {
  if {[string first "\\$name " $::synthesized] < 0} {
    error "handshake: the patched synthesis has no register $name"
  }
  set inst [create_inst [database_name $name] $master]
  foreach pin {CLK SCE RESET_B} {
    [$inst findITerm $pin] connect [pin_net $neighbour $pin]
  }
  set q [create_net [database_name [string range $name 0 [expr {[string first {$_} $name] - 1}]]]]
  [$inst findITerm Q] connect $q
  place_at $inst {*}[centre [register $neighbour]]
  lappend ::new_registers $name
  puts "handshake: $name beside $neighbour on clock net [[pin_net $neighbour CLK] getName]"
  return $inst
}

proc q_net {inst} {
  [$inst findITerm Q] getNet
}

# Add a gate beside a register, with its pins given as name and net pairs. Its name ends in
# _cell, because a Verilog netlist cannot hold a cell and a net of one name.
set gate_count 0
proc add_gate {name master beside pins} {
  set inst [create_inst handshake_${name}_cell $master]
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "handshake: $master has no pin $pin"
    }
    $iterm connect $net
  }
  place_at $inst {*}[centre $beside]
  incr ::gate_count
  return $inst
}

proc output_net {inst pin name} {
  set net [create_net handshake_$name]
  [$inst findITerm $pin] connect $net
  return $net
}

# The loads of a net, followed through buffers and delay cells
proc leaf_loads {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {__(buf|clkbuf|clkdlybuf4s|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend leaves {*}[leaf_loads $out]
      }
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

# Move every load of a net, through its buffers, to another net, but those given and scan
# inputs. A repair or hold buffer can carry both a functional load and the next chain
# member's scan input, so each end load moves on its own and the buffers stay.
proc move_loads {from to keep} {
  set moved {}
  foreach iterm [leaf_loads $from] {
    if {[$iterm getInst] in $keep || [[$iterm getMTerm] getName] eq "SCD"} continue
    $iterm disconnect
    $iterm connect $to
    lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts "handshake: [llength $moved] loads of [$from getName] now on [$to getName]: [join $moved { }]"
  if {![llength $moved]} {
    error "handshake: no load of [$from getName] was moved"
  }
  remove_idle_buffers $from
}

# Remove the buffers behind a net that the moves left without a load
proc remove_idle_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {__(buf|clkbuf|clkdlybuf4s|dlygate|dlymetal)} [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm X] getNet]
    if {$out ne "NULL"} {
      remove_idle_buffers $out
      if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]]} continue
    }
    puts "handshake: [$inst getName] drives nothing after the moves and is removed"
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
  }
}

# The first cell behind a net that is not a buffer or a delay cell
proc logic_driver {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "handshake: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {__(buf|clkbuf|clkdlybuf4s|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  error "handshake: no logic cell behind [$net getName]"
}

# The cells in the combinational fan-in of a pin, up to registers and ports
proc fanin_cone {iterm} {
  set cone {}
  set pending [list [$iterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {$inst in $cone || [[$inst getMaster] isSequential]} continue
    lappend cone $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
        lappend pending [$input getNet]
      }
    }
  }
  return $cone
}

set new_registers {}

# Take a request on the clk side only once it has been seen low since the core reset. Every
# load of the synchronized request moves to the armed request. The armed flag sets while the
# synchronized request is low, but only once two edges after the reset have refilled the
# synchronizer, which the same reset clears.
set anchor [register settings.commit_request_sync.q]
set filled0 [add_register "settings.request_sync_filled\[0\]\$_DFF_PN0_" settings.commit_request_sync.q]
set filled1 [add_register "settings.request_sync_filled\[1\]\$_DFF_PN0_" settings.commit_request_sync.q]
set tie [add_gate request_sync_tie conb_1 $anchor {}]
[$filled0 findITerm D] connect [output_net $tie HI request_sync_tie]
[$filled1 findITerm D] connect [q_net $filled0]
foreach request {commit snapshot} {
  set sync [register settings.${request}_request_sync.q]
  set seen [q_net $sync]
  set armed [add_register "settings.${request}_armed\$_DFF_PN0_" settings.${request}_request_sync.q]
  set valid [create_net settings.${request}_request_valid]
  move_loads $seen $valid {}
  set gate [add_gate ${request}_seen_low and2b_1 $sync [dict create A_N $seen B [q_net $filled1]]]
  set low [output_net $gate X ${request}_seen_low]
  set gate [add_gate ${request}_armed_next or2_1 $sync [dict create A [q_net $armed] B $low]]
  [$armed findITerm D] connect [output_net $gate X ${request}_armed_next]
  add_gate ${request}_request_valid and2_1 $sync [dict create A $seen B [q_net $armed] X $valid]
}

# Follow the core reset on the ring side: a reset synchronizer on rst_n, bypassed in
# scan_mode as the others are, and a synchronizer of its output. All of it stands beside the
# ring's own synchronizers, so that rst_n carries the long wire and no new gate does: a
# bypass placed beside ring_reset drove 0.22 pF at 3.0 ns of slew on the placement estimate.
set anchor [register ring.core_reset_flag_sync.first_stage]

# Take rst_n and scan_mode to it through a buf_8 beside their nearest start load, so that
# neither port net carries the long wire (3.7 and 1.3 ns of slew on the placement estimate
# without them)
proc port_tap {net beside name} {
  set buffer [add_gate ${name}_tap buf_8 $beside [dict create A $net]]
  return [output_net $buffer X ${name}_tap]
}
set core_reset_port [port_tap [pin_net core_reset.first_stage RESET_B] [register core_reset.first_stage] core_reset]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set scan_mode [port_tap $scan_mode_net [register ring_reset.first_stage] scan_mode]
set first [add_register "core_reset_ring.first_stage\$_DFF_PN0_" ring.core_reset_flag_sync.first_stage]
set second [add_register "core_reset_ring.second_stage\$_DFF_PN0_" ring.core_reset_flag_sync.first_stage]
foreach inst [list $first $second] {
  [$inst findITerm RESET_B] disconnect
  [$inst findITerm RESET_B] connect $core_reset_port
}
set tie [add_gate core_reset_ring_tie conb_1 $anchor {}]
[$first findITerm D] connect [output_net $tie HI core_reset_ring_tie]
[$second findITerm D] connect [q_net $first]
set bypass [add_gate core_reset_ring_bypass mux2_1 $second [dict create A0 [q_net $second] A1 $core_reset_port S $scan_mode]]
set ring_view [output_net $bypass X core_reset_ring_rst_n_sync]
set running_first [add_register "ring.core_running_sync.first_stage\$_DFF_PN0_" ring.core_reset_flag_sync.first_stage]
# core_running loads both requests' gates and the holding copy's enable
set running [add_register "ring.core_running_sync.q\$_DFF_PN0_" ring.core_reset_flag_sync.q sdfrtp_4]
[$running_first findITerm D] connect $ring_view
[$running findITerm D] connect [q_net $running_first]
set core_running [q_net $running]

# Per request on the ring side: the answer is held two edges after it falls, an open request
# is withdrawn and marked for a retry while the core is in reset, and raised again once the
# core runs and the old answer has fallen. The start design reads the answer in three places:
# the gate that forms the request's next state, which drops the request on it, the holding
# copy's enable, and the open request, which STATUS and the busy answer read and which also
# reaches the next state through the served write. Only the open request takes the answer
# held. With write the served write of the request and
# next the start design's next state (write or the request without an answer):
#   request <= running & (next | retry & !answer)
#   retry   <= running ? retry & answer : request | answer_held | next
# The request, the answer held and next cover the RTL's open request or write.
foreach request {commit snapshot} {
  set sync [register ring.${request}_acknowledge_sync.q]
  set answer [q_net $sync]
  set request_inst [register ring.${request}_request]
  set request_q [q_net $request_inst]
  set request_d [$request_inst findITerm D]
  set next [$request_d getNet]
  set keep [list [logic_driver $next]]
  if {$request eq "snapshot"} {
    set held_gate [$block findInst ring.held_gate.gate]
    set enable [[$held_gate findITerm GATE] getNet]
    set keep [concat $keep [fanin_cone [$held_gate findITerm GATE]]]
  }

  set closing0 [add_register "ring.${request}_closing\[0\]\$_DFF_PN0_" ring.${request}_acknowledge_sync.q]
  set closing1 [add_register "ring.${request}_closing\[1\]\$_DFF_PN0_" ring.${request}_acknowledge_sync.q]
  set retry [add_register "ring.${request}_retry\$_DFFE_PN0P_" ring.${request}_request]

  # Extend the open request of STATUS and the busy answer by the retry and the two edges
  set held [create_net handshake_${request}_answer_held]
  move_loads $answer $held $keep
  [$closing0 findITerm D] connect $answer
  [$closing1 findITerm D] connect [q_net $closing0]
  add_gate ${request}_answer_held or4_1 $sync [dict create A $answer B [q_net $retry] C [q_net $closing0] D [q_net $closing1] X $held]

  # Next state of the request
  set gate [add_gate ${request}_retry_unanswered and2b_1 $request_inst [dict create A_N $answer B [q_net $retry]]]
  set unanswered [output_net $gate X ${request}_retry_unanswered]
  $request_d disconnect
  set gate [add_gate ${request}_request_next o21a_1 $request_inst [dict create A1 $next A2 $unanswered B1 $core_running]]
  $request_d connect [output_net $gate X ${request}_request_next]

  # Next state of the retry
  set gate [add_gate ${request}_open_or_write or3_1 $request_inst [dict create A $request_q B $held C $next]]
  set open_or_write [output_net $gate X ${request}_open_or_write]
  set gate [add_gate ${request}_retry_kept and2_1 $request_inst [dict create A [q_net $retry] B $answer]]
  set kept [output_net $gate X ${request}_retry_kept]
  set gate [add_gate ${request}_retry_next mux2_1 $request_inst [dict create A0 $open_or_write A1 $kept S $core_running]]
  [$retry findITerm D] connect [output_net $gate X ${request}_retry_next]

  # Copy the holding registers only while the core runs
  if {$request eq "snapshot"} {
    [$held_gate findITerm GATE] disconnect
    set gate [add_gate held_enable and2_1 $held_gate [dict create A $enable B $core_running]]
    [$held_gate findITerm GATE] connect [output_net $gate X held_enable]
  }
}
global_connect
puts "handshake: [llength $new_registers] registers and $gate_count gates added"
foreach name $new_registers {
  dict set full_name [string range $name 0 [expr {[string first {$_} $name] - 1}]] [database_name $name]
}

# Splice each new register into a scan chain of its clock after its nearest chain member.
# The clk chains take at most one new register each, the shortest chains first, so that
# they stay within one flop of each other.
proc driver_through_buffers {net} {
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

set chain_count $::env(SCAN_CHAINS)
set previous {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {[[$inst findITerm SCD] getNet] eq "NULL"} continue
  set driver [driver_through_buffers [[$inst findITerm SCD] getNet]]
  if {$driver ne "" && ![string match *dbBTerm $driver]} {
    dict set previous $inst [$driver getInst]
  }
}
set members {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set driver [driver_through_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$driver eq "" || [string match *dbBTerm $driver]} {
    error "handshake: scan_out\[$chain\] is not driven by a flop"
  }
  set flop [$driver getInst]
  set list {}
  while {1} {
    lappend list $flop
    if {![dict exists $previous $flop] || [llength $list] > 100000} break
    set flop [dict get $previous $flop]
  }
  dict set members $chain $list
}
puts "handshake: chain lengths [lmap chain [dict keys $members] {llength [dict get $members $chain]}]"

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Choose chains for the clk registers: every assignment of distinct chains that keeps the
# lengths within one flop, at the least total distance
proc new_register {name} {
  $::block findInst [dict get $::full_name $name]
}

set following {}
dict for {flop before} $previous {
  dict set following $before $flop
}

proc nearest_member {inst chain} {
  set best {}
  foreach member [dict get $::members $chain] {
    if {![dict exists $::following $member]} continue
    set d [distance $inst $member]
    if {![llength $best] || $d < [lindex $best 0]} {
      set best [list $d $member]
    }
  }
  return $best
}

proc assignments {registers chains} {
  if {![llength $registers]} {
    return [list {}]
  }
  set result {}
  foreach chain $chains {
    set rest [lsearch -all -inline -not -exact $chains $chain]
    foreach tail [assignments [lrange $registers 1 end] $rest] {
      lappend result [concat [list $chain] $tail]
    }
  }
  return $result
}

set clk_new {settings.commit_armed settings.snapshot_armed settings.request_sync_filled[0] settings.request_sync_filled[1]}
set clk_chains [lrange [dict keys $members] 0 end-1]
set best {}
foreach choice [assignments $clk_new $clk_chains] {
  set lengths {}
  foreach chain $clk_chains {
    dict set lengths $chain [llength [dict get $members $chain]]
  }
  foreach chain $choice {
    dict incr lengths $chain
  }
  set values [dict values $lengths]
  if {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] > 1} continue
  set cost 0
  foreach name $clk_new chain $choice {
    set cost [expr {$cost + [lindex [nearest_member [new_register $name] $chain] 0]}]
  }
  if {![llength $best] || $cost < [lindex $best 0]} {
    set best [list $cost $choice]
  }
}
if {![llength $best]} {
  error "handshake: no chain assignment keeps the clk chains within one flop"
}
set chosen {}
foreach name $clk_new chain [lindex $best 1] {
  dict set chosen $name $chain
}
foreach name [dict keys $full_name] {
  if {$name ni $clk_new} {
    dict set chosen $name [lindex [dict keys $members] end]
  }
}

# Put each register between its nearest chain member and that member's successor, whose
# scan input moves to the new register's Q. The ring_clk registers share the ring chain, so
# each splice joins the chain before the next is chosen.
set spliced {}
dict for {name chain} $chosen {
  set inst [new_register $name]
  set member [lindex [nearest_member $inst $chain] 1]
  set successor [dict get $following $member]
  set scd [$successor findITerm SCD]
  set scan_net [$scd getNet]

  # Drive a far register from a buffer beside the member. In run r20 an unbuffered splice
  # over about 1 mm loaded an sdfxtp_1 with 269 fF, and its antenna diodes saw 3.9 ns.
  if {[distance $inst $member] > 100 * $dbu} {
    set buffer [create_inst handshake_scan_buffer_[llength $spliced] buf_8]
    [$buffer findITerm A] connect $scan_net
    set scan_net [create_net handshake_scan_net_[llength $spliced]]
    [$buffer findITerm X] connect $scan_net
    place_at $buffer {*}[centre $member]
    puts "handshake: [$buffer getName] beside [$member getName] drives the splice over [expr {[distance $inst $member] / $dbu}] um"
  }
  [$inst findITerm SCD] connect $scan_net
  $scd disconnect

  # Drive a far successor from a buffer beside the new register. The clk registers go to
  # whichever chains keep the lengths within one flop, which can be 900 um away.
  if {[distance $inst $successor] > 100 * $dbu} {
    set buffer [create_inst handshake_scan_out_buffer_[llength $spliced] buf_8]
    [$buffer findITerm A] connect [[$inst findITerm Q] getNet]
    set out_net [create_net handshake_scan_out_net_[llength $spliced]]
    [$buffer findITerm X] connect $out_net
    $scd connect $out_net
    place_at $buffer {*}[centre $inst]
    puts "handshake: [$buffer getName] beside [$inst getName] drives the splice over [expr {[distance $inst $successor] / $dbu}] um"
  } else {
    $scd connect [[$inst findITerm Q] getNet]
  }
  dict set following $member $inst
  dict set following $inst $successor
  dict set members $chain [concat [dict get $members $chain] [list $inst]]
  lappend spliced [$successor getName]
  puts "handshake: $name on chain $chain after [$member getName], before [$successor getName]"
}
puts "handshake: spliced successors [join $spliced { }]"
puts "handshake: chain lengths [lmap chain [dict keys $members] {llength [dict get $members $chain]}]"
global_connect

# Count changes against the start snapshot, with the new logic apart
proc count_changes {} {
  global block start_cells new_cells
  set added 0
  set resized 0
  set moved 0
  set now {}
  foreach inst [$block getInsts] {
    if {![is_counted $inst]} continue
    set name [$inst getName]
    dict set now $name 1
    if {![dict exists $start_cells $name]} {
      if {$name ni $new_cells} {
        incr added
      }
      continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    }
  }
  set removed 0
  foreach name [dict keys $start_cells] {
    if {![dict exists $now $name]} {
      incr removed
    }
  }
  return [list $added $removed $resized $moved]
}

proc report_budget {step} {
  global budget start_cells new_cells
  lassign [count_changes] added removed resized moved
  set total [expr {$added + $removed + $resized + $moved}]
  puts [format "handshake: budget after %s: %d new-logic cells; beyond them %d added, %d removed, %d resized, %d moved, %d of %d (%.2f%% of %d cells)" \
    $step [llength $new_cells] $added $removed $resized $moved $total $budget [expr {100.0 * $total / [dict size $start_cells]}] \
    [dict size $start_cells]]
  return [expr {$budget - $total}]
}
report_budget "new logic"

# Legalize new and changed cells only, with a free site each side. Cells as they stood in
# the start database are LOCKED, tie cells too: a new cell keeps a free site on each side,
# which is the padding that flow/padding.tcl gives a tie cell.
set padded {}
proc legalize {} {
  global block project start_cells padded
  set locked {}
  set wanted {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq $master
        && [lindex [dict get $start_cells $name] 1] eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      dict set wanted $name [$inst getLocation]
    }
  }
  source $project/flow/padding.tcl
  dict for {name location} $wanted {
    set inst [$block findInst $name]
    dpl::set_padding_inst $inst 1 1
    lappend padded $inst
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
  puts "handshake: legalized [dict size $wanted] new or changed cells, $far moved over 20 um"
}
legalize
report_budget "legalization"

# Constrain, and estimate every net from its placement with the kit update's layer RC
read_sdc $::env(SDC_FILE)
source $kit_update/layer_rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc timing_report {title} {
  puts "handshake: $title"
  foreach corner {slow typical fast} {
    puts [format "handshake:   %s setup %.3f ns, hold %.3f ns" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
  puts "handshake:   [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# The nets that the ECO made or whose pins it changed. The start database's extraction
# holds none of their new wire, and read_spef leaves a net that it does not hold without
# parasitics: run r22 read 0 slew misses after it where the placement estimate read 22,
# and sign-off found 53. So slew, capacitance and setup of the new logic are repaired here
# on the placement estimate, and every other net is dont_touch. Start cells cannot be
# dont_touch, since the resizer then buffers no net that one of them loads (ODB-1211); a
# start cell that a repair resizes is counted in the budget. Nets on a clock, reset or
# scan enable pin are never repaired here, so that no tree is buffered again.
proc repairable_nets {} {
  global block frozen_nets
  set nets {}
  foreach net [signal_nets $block] {
    set name [$net getName]
    if {[dict exists $frozen_nets $name] && [dict get $frozen_nets $name] eq [net_signature $net]} continue
    set control 0
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK" || [[$mterm getMaster] isSequential] && [$mterm getName] in {CLK GATE SCE RESET_B SET_B}
          || [string match *clkbuf* [[$mterm getMaster] getName]] || [string match *dlclkp* [[$mterm getMaster] getName]]} {
        set control 1
        break
      }
    }
    if {!$control} {
      lappend nets $net
    }
  }
  return $nets
}
set repairable [repairable_nets]
set repairable_names [lmap net $repairable { $net getName }]
set touched {}
foreach net [signal_nets $block] {
  if {[$net getName] ni $repairable_names && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend touched $net
  }
}
puts "handshake: [llength $repairable] new or changed nets may be repaired; [llength $touched] other nets are dont_touch"

# Worst setup slack into the new registers and the registers whose next state changed
set outputs [dict create commit ring.commit_request snapshot ring.snapshot_request]
proc endpoint_slack {} {
  global full_name outputs
  set worst 1e9
  set pins [lmap name [dict values $full_name] { get_pins "$name/D" }]
  foreach name [dict values $outputs] {
    lappend pins [get_pins "[[register $name] getName]/D"]
  }
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc estimate_report {title} {
  timing_report "$title, placement estimate"
  puts [format "handshake:   worst setup into the new and changed registers %.3f ns" [endpoint_slack]]
}
estimate_report "with the new logic"
report_check_types -max_slew -max_capacitance -violators -format end

# Report the paths through the new registers and the changed next states
foreach name [dict values $full_name] {
  report_checks -through [get_pins "$name/D"] -path_delay max -format end -corner slow
  report_checks -through [get_pins "$name/D"] -path_delay min -format end -corner fast
}
foreach name [dict values $outputs] {
  set inst [register $name]
  report_checks -to [get_pins "[$inst getName]/D"] -path_delay max -format end -corner slow
  report_checks -to [get_pins "[$inst getName]/D"] -path_delay min -format end -corner fast
}

# Repair slew and capacitance, then setup into the new and changed registers. The
# estimate reads the new long nets low: in run r23 a net repaired to 20% below the slew
# limit routed 6% over it, and setup into settings.cfg_restart fell from +0.578 ns to
# -0.057 ns. So the margins here are 40% and 0.5 ns.
set new_logic_margin 40
set new_logic_setup_margin 0.5
repair_design -slew_margin $new_logic_margin -cap_margin $new_logic_margin
report_budget "design repair"
if {[endpoint_slack] < $new_logic_setup_margin} {
  repair_timing -setup -setup_margin $new_logic_setup_margin -verbose
  report_budget "setup repair"
}
estimate_report "after design and setup repair"
report_check_types -max_slew -max_capacitance -violators -format end
foreach object $touched {
  $object setDoNotTouch 0
}

# Hold, with the start database's extraction of every net that it holds. A net that it
# does not hold has no wire, which makes its data arrive early, so hold is judged on the
# safe side there. Repair only what is short, in both modes, while the budget lasts.
dict for {corner suffix} $corners {
  set spef $spef_dir/$suffix.spef
  if {![file exists $spef]} {
    error "handshake: no parasitics at $spef"
  }
  read_spef -corner $corner $spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
timing_report "before hold repair, start extraction"

proc hold_round {percent} {
  if {[catch {repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $percent -verbose} message]} {
    puts "handshake: hold repair stopped: $message"
  }
}
set remaining [report_budget "before hold repair"]
set percent [expr {max(0.0, 100.0 * $remaining / [llength [$block getInsts]])}]
hold_round $percent
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 -add_delay [get_ports scan_en]
hold_round $percent
set_case_analysis 0 [get_ports scan_en]
report_budget "hold repair"
timing_report "after repair"

# Lock every placed cell while antenna repair places its diodes. Unlocked, the diodes'
# legalization moved routed cells, among them new registers beside the spliced scan nets,
# off their wires, and sign-off's extraction found 35 nets open.
rename repair_antennas repair_antennas_unlocked
proc repair_antennas {args} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_antennas_unlocked {*}$args

  # Lock again the sinks that the repair frees, and legalize the new diodes with a free
  # site each side, as legalize does for every new cell. The repair places a diode FIRM
  # against its sink and frees the sink: a diode stood against spare_g066_conb, breaking
  # the tie's padding, and three scan successors moved.
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  foreach inst [$::block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      $inst setPlacementStatus PLACED
      dpl::set_padding_inst $inst 1 1
      lappend ::padded $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Save the database when a placement check fails, so that the failure can be read
rename check_placement check_placement_strict
proc check_placement {args} {
  if {[catch {check_placement_strict {*}$args} message]} {
    orfs_write_db $::env(RESULTS_DIR)/6_handshake_unchecked.odb
    error $message
  }
}

source $project/flow/eco_route.tcl
