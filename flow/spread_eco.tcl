# Mask-spread ECO

source $::env(SCRIPTS_DIR)/load.tcl
package require json

set project [file normalize [file join [file dirname [info script]] ..]]
set kit_update $::env(ECO_KIT_DIR)
set spef_dir $::env(SPREAD_SPEF_DIR)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set budget_percent $::env(SPREAD_BUDGET_PERCENT)
set eco_name 6_spread
set lib sky130_fd_sc_hd__

# Read three corners and the kit-update ECO database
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
puts "spread: read [$block getName] with [llength [$block getInsts]] instances"

# Keep the kit update's banned cells out
set file [open $kit_update/dont_use.txt]
set banned [split [string trim [read $file]] \n]
close $file
foreach name [concat $::env(DONT_USE_CELLS) $banned] {
  set_dont_use [get_lib_cells -quiet */$name]
}
puts "spread: [llength $banned] banned cells set dont_use"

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
puts "spread: [dict size $start_cells] standard cells, budget $budget changes ($budget_percent%) beyond the new logic"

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
puts "spread: [dict size $registers] registers indexed"

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "spread: no register $name"
  }
  dict get $::registers $name
}

proc pin_net {name pin} {
  set iterm [[register $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "spread: $name/$pin is not connected"
  }
  $iterm getNet
}

proc find_master {name} {
  set master [$::db findMaster $::lib$name]
  if {$master eq "NULL"} {
    error "spread: no master $::lib$name"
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
    error "spread: no free site near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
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
  set inst [odb::dbInst_create $::block [find_master $master] $name]
  if {$inst eq "NULL"} {
    error "spread: cannot create $name"
  }
  lappend ::new_cells $name
  return $inst
}

proc create_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "spread: net $name exists already"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set site_map [occupancy $block]
set new_cells {}

# Add the five registers, each beside a register of the same clock leaf, reset and scan
# enable. The names are the ones that synthesis gives the patched RTL's registers.
set new_registers {
  ring.prog_mask_spread$_DFF_PN0_ {sdfrtp_1 ring.prog_noise_shift[0]}
  settings.staged_mask_spread$_DFF_PN0_ {sdfrtp_1 settings.staged_mask_multiple[0]}
  settings.cfg_mask_spread$_DFF_PN0_ {sdfrtp_1 settings.cfg_mask_multiple[0]}
  interference.spread$_DFF_P_ {sdfxtp_1 interference.sum_scaled[0]}
  interference.previous_mask$_DFF_P_ {sdfxtp_1 interference.mask}
}
# Check the names against the patched RTL's synthesis, which the equivalence check reads
set file [open $::env(SPREAD_SYNTH)]
set synthesized [read $file]
close $file
dict for {name spec} $new_registers {
  if {[string first "\\$name " $synthesized] < 0} {
    error "spread: the patched synthesis has no register $name"
  }
}

set register_q {}
dict for {name spec} $new_registers {
  lassign $spec master neighbour
  set inst [create_inst $name $master]
  set pins {CLK SCE}
  if {[string match *rtp* $master]} {
    lappend pins RESET_B
  }
  foreach pin $pins {
    [$inst findITerm $pin] connect [pin_net $neighbour $pin]
  }
  set q [create_net [string range $name 0 [expr {[string first {$_} $name] - 1}]]]
  [$inst findITerm Q] connect $q
  dict set register_q [string range $name 0 [expr {[string first {$_} $name] - 1}]] $q
  place_at $inst {*}[centre [register $neighbour]]
  puts "spread: $name ($master) beside $neighbour on clock net [[pin_net $neighbour CLK] getName]"
}

# Connect the new registers' inputs. previous_mask takes the mask register's own compare,
# which stays on that register's D net until the logic difference replaces it.
set ring_data [pin_net ring.delay_line\[2\]\[4\] Q]
[[$block findInst ring.prog_mask_spread\$_DFF_PN0_] findITerm D] connect $ring_data
[[$block findInst settings.staged_mask_spread\$_DFF_PN0_] findITerm D] connect [dict get $register_q ring.prog_mask_spread]
[[$block findInst settings.cfg_mask_spread\$_DFF_PN0_] findITerm D] connect [dict get $register_q settings.staged_mask_spread]
[[$block findInst interference.spread\$_DFF_P_] findITerm D] connect [dict get $register_q settings.cfg_mask_spread]
[[$block findInst interference.previous_mask\$_DFF_P_] findITerm D] connect [pin_net interference.mask D]

# Synthesize the logic difference with the kit update's banned cells left out
set delta_json $::env(RESULTS_DIR)/mask_spread_delta.json
set ::env(DELTA_LIBERTY) $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
set ::env(DELTA_DONT_USE) $kit_update/dont_use.txt
set ::env(DELTA_VERILOG) $project/eco/mask_spread_delta.v
set ::env(DELTA_JSON) $delta_json
exec yosys -q -c $project/flow/spread_delta.tcl -l $::env(LOG_DIR)/6_spread_delta.log
puts "spread: logic difference synthesized, log $::env(LOG_DIR)/6_spread_delta.log"
set file [open $delta_json]
set netlist [json::json2dict [read $file]]
close $file
set module [dict get $netlist modules mask_spread_delta]

# Bind each input bit to a net of the database and each output bit to the register pin
# whose next state it becomes
proc bus {name width pin} {
  set nets {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend nets [pin_net "$name\[$bit\]" $pin]
  }
  return $nets
}

set inputs [dict create \
  forward_count [bus ring.forward_count 4 Q] \
  hop_count [bus ring.delay_line\[8\] 8 Q] \
  command [bus ring.delay_line\[7\] 8 Q] \
  address [concat [bus ring.delay_line\[5\] 8 Q] [bus ring.delay_line\[6\] 8 Q]] \
  prog_mask_spread [list [dict get $register_q ring.prog_mask_spread]] \
  identity_low_next [list [pin_net ring.delay_line\[2\]\[4\] D]] \
  identity_high_next [list [pin_net ring.delay_line\[2\]\[5\] D]] \
  control_spread_next [list [pin_net ring.delay_line\[3\]\[4\] D]] \
  active_load [list [[[$block findInst settings.active_gate.gate] findITerm GATE] getNet]] \
  staged_mask_spread [list [dict get $register_q settings.staged_mask_spread]] \
  cfg_mask_spread [list [dict get $register_q settings.cfg_mask_spread]] \
  restart_next [list [pin_net settings.cfg_restart D]] \
  median_old [bus interference.median_compare 14 D] \
  sum_scaled [bus interference.sum_scaled 28 Q] \
  last_scaled [bus interference.last_scaled 22 Q] \
  compare_first [list [pin_net interference.compare_first Q]] \
  compare_last [list [pin_net interference.compare_last Q]] \
  spread [list [dict get $register_q interference.spread]] \
  previous_mask [list [dict get $register_q interference.previous_mask]] \
  own_mask [list [pin_net interference.mask D]]]
set outputs [dict create \
  identity_low ring.delay_line\[2\]\[4\] \
  identity_high ring.delay_line\[2\]\[5\] \
  control_spread ring.delay_line\[3\]\[4\] \
  restart settings.cfg_restart \
  mask interference.mask]

set bit_nets {}
set anchors {}
dict for {port info} [dict get $module ports] {
  set bits [dict get $info bits]
  if {[dict get $info direction] eq "input"} {
    set nets [dict get $inputs $port]
    if {[llength $nets] != [llength $bits]} {
      error "spread: input $port has [llength $bits] bits, [llength $nets] nets bound"
    }
    foreach bit $bits net $nets {
      dict set bit_nets $bit $net
    }
  } else {
    if {[llength $bits] != 1} {
      error "spread: output $port is not one bit"
    }
    set target [dict get $outputs $port]
    set net [create_net spread_$port]
    dict set bit_nets [lindex $bits 0] $net
    set d [[register $target] findITerm D]
    $d disconnect
    $d connect $net
    puts "spread: $target/D now on $port"
  }
}

# Create the cells and their inner nets
set delta_cells {}
dict for {cell info} [dict get $module cells] {
  set type [dict get $info type]
  if {![string match $lib* $type]} {
    error "spread: cell $cell of the logic difference is $type, not a kit cell"
  }
  set name spread_[string map {$ _ \\ _ . _ : _ / _} [string trimleft $cell \\$]]
  set inst [create_inst $name [string range $type [string length $lib] end]]
  lappend delta_cells $inst
  dict for {pin bits} [dict get $info connections] {
    set bit [lindex $bits 0]
    if {$bit in {0 1 x z}} {
      error "spread: $cell/$pin is tied to the constant $bit"
    }
    if {![dict exists $bit_nets $bit]} {
      dict set bit_nets $bit [create_net spread_net_$bit]
    }
    [$inst findITerm $pin] connect [dict get $bit_nets $bit]
  }
}
global_connect
puts "spread: [llength $delta_cells] cells of the logic difference, [dict size $new_registers] registers"

# Place the logic difference beside the pins that it serves. A cell that drives a changed
# register stays beside that register. Each other cell starts at the centre of the placed
# pins on its nets and moves to the mean of its neighbours for 20 rounds; then each takes
# the nearest free site, the most connected first. In run r20 the restart logic, placed
# without the first rule, lay along the new staging registers, and the wires to
# settings.cfg_restart needed two buffers and missed setup by 0.081 ns.
proc net_points {net skip} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip} continue
    if {[dict exists $::position $inst]} {
      lappend points [dict get $::position $inst]
    } elseif {[$inst getPlacementStatus] ne "NONE"} {
      lappend points [centre $inst]
    }
  }
  return $points
}

proc signal_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set iterm
  }
}

set fixed {}
foreach inst $delta_cells {
  foreach iterm [signal_iterms $inst] {
    if {![$iterm isOutputSignal]} continue
    dict for {port target} $outputs {
      if {[[$iterm getNet] getName] eq "spread_$port"} {
        dict set fixed $inst [centre [register $target]]
      }
    }
  }
}
# A small cone behind such a gate stands beside the register too. In run r24 the restart's
# two gates that take the active load enable, whose cone ends 11.6 ns after the edge at
# ss, relaxed towards the new mask_spread registers, and the wires back to
# settings.cfg_restart cost 1.6 ns and setup by 0.169 ns. The large mask compare still
# relaxes.
proc delta_cone {inst} {
  global delta_cells
  set cone [list $inst]
  for {set i 0} {$i < [llength $cone]} {incr i} {
    foreach iterm [signal_iterms [lindex $cone $i]] {
      if {[$iterm isOutputSignal]} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      if {$cell in $delta_cells && $cell ni $cone} {
        lappend cone $cell
      }
    }
  }
  return $cone
}
set small_cone 4
dict for {inst location} $fixed {
  set cone [delta_cone $inst]
  if {[llength $cone] <= $small_cone} {
    foreach cell $cone {
      dict set fixed $cell $location
    }
    puts "spread: [llength $cone] cells of the cone of [$inst getName] stand beside its register"
  }
}
puts "spread: [dict size $fixed] cells drive changed registers or their small cones and stand beside them"
set position $fixed
for {set round 0} {$round <= 20} {incr round} {
  set next $fixed
  foreach inst $delta_cells {
    if {[dict exists $fixed $inst]} continue
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [signal_iterms $inst] {
      foreach point [net_points [$iterm getNet] $inst] {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
      }
    }
    if {$count} {
      dict set next $inst [list [expr {int($sx / $count)}] [expr {int($sy / $count)}]]
    }
  }
  set position $next
}
set order [lsort -integer -decreasing -index 1 [lmap inst $delta_cells {list $inst [llength [signal_iterms $inst]]}]]
foreach item $order {
  set inst [lindex $item 0]
  if {![dict exists $position $inst]} {
    error "spread: [$inst getName] has no placed neighbour"
  }
  place_at $inst {*}[dict get $position $inst]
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
    error "spread: scan_out\[$chain\] is not driven by a flop"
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
puts "spread: chain lengths [lmap chain [dict keys $members] {llength [dict get $members $chain]}]"

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Choose chains for the clk registers: every assignment of distinct chains that keeps the
# lengths within one flop, at the least total distance
set full_name {}
dict for {name spec} $new_registers {
  dict set full_name [string range $name 0 [expr {[string first {$_} $name] - 1}]] $name
}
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

set clk_new {settings.staged_mask_spread settings.cfg_mask_spread interference.spread interference.previous_mask}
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
  error "spread: no chain assignment keeps the clk chains within one flop"
}
set chosen [dict create ring.prog_mask_spread [lindex [dict keys $members] end]]
foreach name $clk_new chain [lindex $best 1] {
  dict set chosen $name $chain
}

# Put each register between its nearest chain member and that member's successor, whose
# scan input moves to the new register's Q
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
    set buffer [create_inst spread_scan_buffer_$chain buf_8]
    [$buffer findITerm A] connect $scan_net
    set scan_net [create_net spread_scan_net_$chain]
    [$buffer findITerm X] connect $scan_net
    place_at $buffer {*}[centre $member]
    puts "spread: [$buffer getName] beside [$member getName] drives the splice over [expr {[distance $inst $member] / $dbu}] um"
  }
  [$inst findITerm SCD] connect $scan_net
  $scd disconnect
  $scd connect [[$inst findITerm Q] getNet]
  lappend spliced [$successor getName]
  puts "spread: $name on chain $chain after [$member getName], before [$successor getName]"
}
puts "spread: spliced successors [join $spliced { }]"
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
  puts [format "spread: budget after %s: %d new-logic cells; beyond them %d added, %d removed, %d resized, %d moved, %d of %d (%.2f%% of %d cells)" \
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
  puts "spread: legalized [dict size $wanted] new or changed cells, $far moved over 20 um"
}
legalize
report_budget "legalization"

# Constrain, and estimate every net from its placement with the kit update's layer RC
read_sdc $::env(SDC_FILE)
source $kit_update/layer_rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc timing_report {title} {
  puts "spread: $title"
  foreach corner {slow typical fast} {
    puts [format "spread:   %s setup %.3f ns, hold %.3f ns" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
  puts "spread:   [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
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
puts "spread: [llength $repairable] new or changed nets may be repaired; [llength $touched] other nets are dont_touch"

# Worst setup slack into the new registers and the registers whose next state changed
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
  puts [format "spread:   worst setup into the new and changed registers %.3f ns" [endpoint_slack]]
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
    error "spread: no parasitics at $spef"
  }
  read_spef -corner $corner $spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
timing_report "before hold repair, start extraction"

proc hold_round {percent} {
  if {[catch {repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $percent -verbose} message]} {
    puts "spread: hold repair stopped: $message"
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

source $project/flow/eco_route.tcl
