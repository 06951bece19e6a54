# Spare-cell groups

source $::env(SCRIPTS_DIR)/load.tcl

set project [file normalize [file join [file dirname [info script]] ..]]
set kit_update $::env(ECO_KIT_DIR)
set spef_dir [expr {[info exists ::env(SPARES_SPEF_DIR)] ? $::env(SPARES_SPEF_DIR) : ""}]
set group_limit [expr {[info exists ::env(SPARES_GROUP_LIMIT)] ? $::env(SPARES_GROUP_LIMIT) : 0}]
set route [expr {[info exists ::env(SPARES_ROUTE)] ? $::env(SPARES_ROUTE) : 1}]
set eco_name 6_spares
set lib sky130_fd_sc_hd__

# Read three corners and the start database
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
puts "spares: read [$block getName] with [llength [$block getInsts]] instances"

# Keep the kit update's banned cells out
set file [open $kit_update/dont_use.txt]
set banned [split [string trim [read $file]] \n]
close $file
foreach name [concat $::env(DONT_USE_CELLS) $banned] {
  set_dont_use [get_lib_cells -quiet */$name]
}
puts "spares: [llength $banned] banned cells set dont_use"

# Cells of a group, each with its name in the group. Every input is tied to the conb_1's
# LO, so the flop has its clock and reset held low and its output is a known 0.
set group_cells {
  sdfrtp sdfrtp_1
  mux2 mux2_2
  nand2_a nand2_2
  nand2_b nand2_2
  nor2_a nor2_2
  nor2_b nor2_2
  a21oi a21oi_2
  o21ai o21ai_2
  xnor2 xnor2_2
  inv_a inv_2
  inv_b inv_2
  buf buf_4
  clkdlybuf clkdlybuf4s50_1
  conb conb_1
}
dict for {name master} $group_cells {
  if {[$db findMaster $lib$master] eq "NULL"} {
    error "spares: no master $lib$master"
  }
  if {"$lib$master" in $banned} {
    error "spares: $lib$master is banned by the kit update"
  }
}

# Spread rule, in um: staggered rows, halved over the control units
set row_pitch 141.4
set group_pitch 282.8
set box_limit 20.0
set leaf_distance 30.0
set slew_limit 0.150
set slew_headroom 0.040
set cell_target 200.0
set unit_target 100.0
set control_units {ring settings interference trigger}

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

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Take the start snapshot
set start_cells [cell_snapshot $block]
set frozen_nets {}
foreach net [signal_nets $block] {
  dict set frozen_nets [$net getName] [net_signature $net]
}
puts "spares: [dict size $start_cells] standard cells in the start database"

# Time the start database on the placement estimate, with the SDC read as the mask-spread
# stage read it and then with the built tree's port budgets, and last on sign-off's
# extraction where it is given
read_sdc $::env(SDC_FILE)
source $kit_update/layer_rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc timing_report {title} {
  puts "spares: $title"
  foreach corner {slow typical fast} {
    puts [format "spares:   %s setup %.3f ns, hold %.3f ns" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
}

# Trace the hold figure that the placement estimate gives at the slow corner: the worst
# endpoints, and the worst path with its clock arrivals
proc hold_trace {title} {
  timing_report $title
  report_checks -path_delay min -corner slow -group_path_count 8 -endpoint_path_count 1 -format end
  report_checks -path_delay min -corner slow -fields {slew cap fanout} -digits 3
}
hold_trace "start database, placement estimate, port delays from the ideal clock edge"

# Port delays count from the mean clock arrival only with the tree flag set. Without it,
# as in flow/spread_eco.tcl, an input's hold path starts at 0 ns while the propagated tree
# delays its capture flop by about 3 ns.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
hold_trace "start database, placement estimate, port delays from the mean clock arrival"
if {$spef_dir ne ""} {
  dict for {corner suffix} $corners {
    set spef $spef_dir/$suffix.spef
    if {![file exists $spef]} {
      error "spares: no parasitics at $spef"
    }
    read_spef -corner $corner $spef
  }
  hold_trace "start database, sign-off extraction"
} else {
  puts "spares: no extraction given, clock slews are the placement estimate's"
}

# Clock leaves: kit clock buffers that drive register clock pins, with the count of those
# pins and the worst clock pin slew at the typical corner, SRAM clock pins included
set sinks [lmap pin [sta::all_registers -clock_pins] {
  expr {[string match *dlclkp* [[[$pin instance] cell] name]] ? [continue] : $pin}
}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {clk0 clk1} {
    if {[$inst findITerm $name] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/$name"]
    if {$pin ne "NULL" && $pin ni $sinks} {
      lappend sinks $pin
    }
  }
}
set leaves {}
foreach pin $sinks {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  set inst [[$net getFirstOutput] getInst]
  if {![string match ${lib}clkbuf_* [[$inst getMaster] getName]]} continue
  set worst 0.0
  foreach edge {rise fall} {
    set slew [string trim [[lindex [$pin vertices] 0] slew_scenes_string $edge [get_scenes typical] max 0 4]]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  set register [expr {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]}]
  lassign [expr {[dict exists $leaves $inst] ? [dict get $leaves $inst] : {0 0.0}}] count slew
  dict set leaves $inst [list [expr {$count + $register}] [expr {max($slew, $worst)}]]
}
set eligible [lmap inst [dict keys $leaves] {
  lassign [dict get $leaves $inst] count slew
  expr {$count && $slew <= $slew_limit - $slew_headroom ? $inst : [continue]}
}]
puts "spares: [dict size $leaves] clock leaves, [llength $eligible] with at least [expr {int($slew_headroom * 1000)}] ps of clock pin slew headroom at typical"
if {![llength $eligible]} {
  error "spares: no clock leaf with slew headroom"
}

# Cells of the control units: their registers, found by name, and the combinational
# cells of their registers' input cones
proc is_stop {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock] || [string match *conb* [$master getName]]}
}
set unit_cells {}
foreach inst [$block getInsts] {
  if {![is_counted $inst] || ![[$inst getMaster] isSequential]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[lindex [split $name .] 0] ni $control_units} continue
  dict set unit_cells $inst 1
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {D DE}} {
      lappend queue $iterm
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {[dict exists $unit_cells $cell] || [is_stop $cell]} continue
    dict set unit_cells $cell 1
    foreach input [$cell getITerms] {
      if {[$input isInputSignal]} {
        lappend queue $input
      }
    }
  }
}
puts "spares: [dict size $unit_cells] cells in the ring, settings, mask and trigger units"

# Map the rows and the spans taken in them: placed cells and blockages, which keep the
# groups out of the gaps between the SRAM columns (all but their mouths) and the strips
# along the macro pin edges. A tie cell takes a site more on each side, the padding that
# flow/padding.tcl gives it.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site [[$row getSite] getWidth]
}
set row_bottom [tcl::mathfunc::min {*}[dict keys $rows]]
set taken {}
proc take {y0 y1 x0 x1} {
  global rows taken row_height row_bottom
  set first [expr {max(0, ($y0 - $row_bottom) / $row_height)}]
  for {set y [expr {$row_bottom + $first * $row_height}]} {$y < $y1} {incr y $row_height} {
    if {$y + $row_height > $y0 && [dict exists $rows $y]} {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set margin [expr {[string match *__conb_* [[$inst getMaster] getName]] ? $site : 0}]
  take [$box yMin] [$box yMax] [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
# Turn the spans into free intervals of each row, sorted by their start. An interval keeps
# a free site next to each start cell: spare cells that abutted start flops took the
# access points of their RESET_B pins, and routing then moved the flops (trial r27).
set free {}
set free_sites 0
dict for {row_y segments} $rows {
  set spans [lsort -integer -index 0 [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]]
  set intervals {}
  foreach segment [lsort -integer -index 0 $segments] {
    lassign $segment x0 x1 orient
    set start $x0
    foreach span [concat $spans [list [list $x1 $x1]]] {
      lassign $span a b
      if {$b <= $start} continue
      set end [expr {min($a, $x1)}]
      set low [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
      set high [expr {$x0 + (($end - $x0) / $site) * $site}]
      if {$start > $x0} {
        set low [expr {$low + $site}]
      }
      if {$end < $x1} {
        set high [expr {$high - $site}]
      }
      if {$high > $low} {
        lappend intervals [list $low $high $orient]
        incr free_sites [expr {($high - $low) / $site}]
      }
      set start [expr {max($start, $b)}]
      if {$start >= $x1} break
    }
  }
  dict set free $row_y $intervals
}
unset taken
puts "spares: [dict size $rows] rows of [expr {$row_height / double($dbu)}] um, $free_sites free sites outside blockages"

# Collect the free intervals of the rows inside a window, clipped to it on the site grid
proc local_free {x0 y0 x1 y1} {
  global free row_height row_bottom site
  set result {}
  set first [expr {max(0, ($y0 - $row_bottom + $row_height - 1) / $row_height)}]
  for {set y [expr {$row_bottom + $first * $row_height}]} {$y + $row_height <= $y1} {incr y $row_height} {
    if {![dict exists $free $y]} continue
    set intervals [dict get $free $y]
    set index [expr {max(0, [lsearch -bisect -integer -index 0 $intervals $x0])}]
    for {} {$index < [llength $intervals]} {incr index} {
      lassign [lindex $intervals $index] low high orient
      if {$low >= $x1} break
      if {$x0 > $low} {
        set low [expr {$low + (($x0 - $low + $site - 1) / $site) * $site}]
      }
      if {$x1 < $high} {
        set high [expr {$low + (($x1 - $low) / $site) * $site}]
      }
      if {$high > $low} {
        lappend result [list $y $low $high $orient]
      }
    }
  }
  return $result
}

# Cut a cell's span, with its margin, out of the interval of a list that holds it
proc cut {intervals y x width margin} {
  set index 0
  foreach interval $intervals {
    lassign $interval row_y low high orient
    if {$row_y == $y && $x - $margin >= $low && $x + $width + $margin <= $high} {
      set pieces {}
      if {$x - $margin > $low} {
        lappend pieces [list $row_y $low [expr {$x - $margin}] $orient]
      }
      if {$x + $width + $margin < $high} {
        lappend pieces [list $row_y [expr {$x + $width + $margin}] $high $orient]
      }
      return [lreplace $intervals $index $index {*}$pieces]
    }
    incr index
  }
  error "spares: no free interval holds [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# Find the spot nearest (x, y) in a list of intervals for a cell of the given width, with
# a free margin on each side
proc nearest_spot {intervals x y width margin} {
  global row_height site
  set best {}
  foreach interval $intervals {
    lassign $interval row_y low high orient
    set first [expr {$low + $margin}]
    set last [expr {$high - $margin - $width}]
    if {$last < $first} continue
    set spot [expr {max($first, min($last, $x - $width / 2))}]
    set spot [expr {$low + (($spot - $low) / $site) * $site}]
    set distance [expr {abs($spot + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $spot $row_y $orient]
    }
  }
  lrange $best 1 end
}

# Lay out one group: the flop on a free spot within reach of an anchor (a leaf, or the
# point itself) and within a limit of the point that the group serves, then the other cells,
# widest first, nearest the flop inside the group's box around it. The rows are cut into
# short gaps by the placement, so flop spots are tried in order of the free row length
# around them. Returns the cells' spots, or nothing when none gives room.
proc group_layout {ax ay reach gx gy limit} {
  global group_cells db lib box_limit dbu row_height site
  set half_box [expr {round($box_limit * $dbu / 2)}]
  set flop_width [[$db findMaster ${lib}sdfrtp_1] getWidth]
  set tried {}
  foreach interval [local_free [expr {$ax - $reach}] [expr {$ay - $reach}] [expr {$ax + $reach}] [expr {$ay + $reach}]] {
    set spot [nearest_spot [list $interval] $ax $ay $flop_width 0]
    if {![llength $spot]} continue
    lassign $spot fx fy orient
    set cx [expr {$fx + $flop_width / 2}]
    set cy [expr {$fy + $row_height / 2}]
    if {abs($cx - $ax) + abs($cy - $ay) > $reach || abs($cx - $gx) + abs($cy - $gy) > $limit} continue
    set box [local_free [expr {$cx - $half_box}] [expr {$cy - $half_box}] [expr {$cx + $half_box}] [expr {$cy + $half_box}]]
    set room [tcl::mathop::+ 0 {*}[lmap item $box {expr {[lindex $item 2] - [lindex $item 1]}}]]
    lappend tried [list $room $spot $box]
  }
  set order [lsort -integer -decreasing -index 0 [lmap {name master} $group_cells {
    if {$name eq "sdfrtp"} continue
    list [[$db findMaster $lib$master] getWidth] $name
  }]]
  foreach attempt [lrange [lsort -integer -decreasing -index 0 $tried] 0 11] {
    lassign $attempt room spot box
    lassign $spot fx fy orient
    set cx [expr {$fx + $flop_width / 2}]
    set cy [expr {$fy + $row_height / 2}]
    set box [cut $box $fy $fx $flop_width 0]
    set spots [dict create sdfrtp $spot]
    foreach item $order {
      lassign $item width name
      set margin [expr {$name eq "conb" ? $site : 0}]
      set spot [nearest_spot $box $cx $cy $width $margin]
      if {![llength $spot]} {
        set spots {}
        break
      }
      set box [cut $box [lindex $spot 1] [lindex $spot 0] $width $margin]
      dict set spots $name $spot
    }
    if {[dict size $spots]} {
      return $spots
    }
  }
  return {}
}

# Remove a group's spots from the free intervals
proc mark_taken {spots} {
  global free group_cells db lib site
  dict for {name spot} $spots {
    lassign $spot x y orient
    set width [[$db findMaster $lib[dict get $group_cells $name]] getWidth]
    set margin [expr {$name eq "conb" ? $site : 0}]
    set intervals [lmap interval [dict get $free $y] {linsert $interval 0 $y}]
    dict set free $y [lmap interval [cut $intervals $y $x $width $margin] {lrange $interval 1 end}]
  }
}

# Grid points over the core: the halved grid, of which the full grid keeps every other
# row and every other point, and the rest only where a control unit cell lies within the
# halved grid's reach. Points with no standard cell within the full grid's reach are dropped.
set core [$block getCoreArea]
set cell_points {}
set unit_points {}
foreach inst [$block getInsts] {
  if {![is_counted $inst]} continue
  set point [centre $inst]
  lappend cell_points $point
  if {[dict exists $unit_cells $inst]} {
    lappend unit_points $point
  }
}

# Bin points into 50 um squares for distance queries
set bin [expr {50 * $dbu}]
proc bin_points {points} {
  global bin
  set bins {}
  foreach point $points {
    lassign $point x y
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $point
  }
  return $bins
}
proc any_within {bins x y reach} {
  global bin
  set span [expr {int(ceil(double($reach) / $bin))}]
  set bx [expr {$x / $bin}]
  set by [expr {$y / $bin}]
  for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
    for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
      if {![dict exists $bins [list $i $j]]} continue
      foreach point [dict get $bins [list $i $j]] {
        lassign $point px py
        if {abs($px - $x) + abs($py - $y) <= $reach} {
          return 1
        }
      }
    }
  }
  return 0
}
set cell_bins [bin_points $cell_points]
set unit_bins [bin_points $unit_points]

set half_row [expr {round($row_pitch / 2 * $dbu)}]
set half_pitch [expr {round($group_pitch / 2 * $dbu)}]
set grid {}
set full_points 0
set unit_extra 0
for {set row 0} {[$core yMin] + $row * $half_row <= [$core yMax]} {incr row} {
  set y [expr {[$core yMin] + $row * $half_row}]
  set offset [expr {$row % 2 ? $half_pitch / 2 : 0}]
  for {set column 0} {[$core xMin] + $offset + $column * $half_pitch <= [$core xMax]} {incr column} {
    set x [expr {[$core xMin] + $offset + $column * $half_pitch}]
    set full [expr {$row % 2 == 0 && ($column + $row / 2) % 2 == 0}]
    if {![any_within $cell_bins $x $y [expr {round($row_pitch * $dbu)}]]} continue
    if {$full} {
      incr full_points
    } elseif {[any_within $unit_bins $x $y $half_row]} {
      incr unit_extra
    } else {
      continue
    }
    lappend grid [list $x $y $row $full]
  }
}
puts "spares: [llength $grid] grid points, $full_points on the full grid and $unit_extra over the control units"

# Centre of each group's box
proc group_points {} {
  global groups group_cells db lib row_height
  lmap group $groups {
    set xs {}
    set ys {}
    dict for {name spot} [lindex $group 4] {
      lassign $spot x y
      lappend xs $x [expr {$x + [[$db findMaster $lib[dict get $group_cells $name]] getWidth]}]
      lappend ys $y [expr {$y + $row_height}]
    }
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  }
}
# Give each point the nearest unused eligible leaf at which a group fits
set leaf_points [lmap inst $eligible {concat [centre $inst] [list $inst]}]
set leaf_reach [expr {round($leaf_distance * $dbu)}]
set groups {}
proc leaves_near {x y limit} {
  global leaf_points used
  set order [lsort -integer -index 0 [lmap entry $leaf_points {
    lassign $entry lx ly inst
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {[dict get $used $inst] <= 0 || $distance > $limit} continue
    list $distance $inst
  }]]
  lmap entry [lrange $order 0 19] {lindex $entry 1}
}

# A leaf serves as many groups as its headroom holds 40 ps steps, one spare flop each
foreach inst $eligible {
  dict set used $inst [expr {int(($slew_limit - [lindex [dict get $leaves $inst] 1]) / $slew_headroom + 1e-9)}]
}
proc add_group {row x y leaf spots} {
  global used groups
  mark_taken $spots
  if {$leaf ne ""} {
    dict incr used $leaf -1
  }
  lappend groups [list $row $x $y $leaf $spots]
}

# Put a group within a limit of a point: beside the nearest leaf that leaves room for it,
# else on free sites near the point with no leaf
set half_box [expr {round($box_limit * $dbu / 2)}]
set leafless 0
proc place_group {x y row limit} {
  global leaf_reach leafless
  foreach leaf [leaves_near $x $y [expr {$limit + $leaf_reach}]] {
    set spots [group_layout {*}[centre $leaf] $leaf_reach $x $y $limit]
    if {[llength $spots]} {
      add_group $row $x $y $leaf $spots
      return "beside a leaf"
    }
  }
  set spots [group_layout $x $y $limit $x $y $limit]
  if {[llength $spots]} {
    add_group $row $x $y "" $spots
    incr leafless
    return "with no leaf within reach"
  }
  return ""
}

# Place the grid's groups. A group may stand off its point by the margin that the grid
# leaves to the target: 58.6 um on the full grid, 29.3 um on the halved one.
foreach point $grid {
  if {$group_limit && [llength $groups] >= $group_limit} break
  lassign $point x y row full
  set margin [expr {$full ? $cell_target - $row_pitch : $unit_target - $row_pitch / 2}]
  if {[place_group $x $y $row [expr {round($margin * $dbu) - $half_box}]] eq ""} {
    puts "spares: no room for a group near the grid point [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
}
puts "spares: [llength $groups] groups laid out on the grid, $leafless of them with no leaf within reach"

proc uncovered {points reach} {
  set bins [bin_points [group_points]]
  lmap point $points {
    lassign $point x y
    if {[any_within $bins $x $y $reach]} continue
    list $x $y $reach
  }
}

# Add a group where a cell is still beyond its target, within that target of the cell. A
# cell that no free site within its target can serve (a repeater deep in an SRAM gap) is
# reported and left.
set unreachable {}
for {set round 0} {!$group_limit && $round < 100} {incr round} {
  set missing [lmap item [concat [uncovered $unit_points [expr {round($unit_target * $dbu)}]] \
    [uncovered $cell_points [expr {round($cell_target * $dbu)}]]] {
    expr {[dict exists $unreachable [lrange $item 0 1]] ? [continue] : $item}
  }]
  if {![llength $missing]} break
  lassign [lindex $missing 0] x y target
  set how [place_group $x $y -1 [expr {$target - $half_box}]]
  if {$how eq ""} {
    dict set unreachable [list $x $y] $target
    puts "spares: no room for a group within [expr {$target / 1000}] um of the cell at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    continue
  }
  puts "spares: [llength $missing] cells beyond their target, first at [expr {$x / 1000.0}] [expr {$y / 1000.0}]; a group is added $how"
}
if {!$group_limit && $round == 100} {
  error "spares: cells still beyond their target after 100 rounds"
}
puts "spares: [dict size $unreachable] cells beyond their target that no free site within it can serve"

# Number the groups west to east, then south to north, by the band of the halved grid
set numbered [lsort -integer -index 1 [lmap group $groups {
  lassign [dict get [lindex $group 4] sdfrtp] x y
  list [expr {($y - [$core yMin]) / $half_row}] $x $group
}]]
set numbered [lsort -integer -index 0 $numbered]

# Start tracking changes for incremental routing
if {$route} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  source $project/flow/route_setup.tcl
  global_route -start_incremental
}

# Create the cells, tie every input to the group's LO net and leave every output open
set spare_cells {}
set spare_nets {}
set index 0
foreach entry $numbered {
  set group [lindex $entry 2]
  lassign $group row x y leaf spots
  incr index
  set prefix [format "spare_g%03d" $index]
  set tie [odb::dbNet_create $block ${prefix}_tie]
  if {$tie eq "NULL"} {
    error "spares: net ${prefix}_tie exists already"
  }
  lappend spare_nets $tie
  dict for {name master} $group_cells {
    set inst [odb::dbInst_create $block [$db findMaster $lib$master] ${prefix}_$name]
    if {$inst eq "NULL"} {
      error "spares: cannot create ${prefix}_$name"
    }
    lappend spare_cells $inst
    lassign [dict get $spots $name] sx sy orient
    $inst setOrient $orient
    $inst setLocation $sx $sy
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$name eq "conb" && [$mterm getName] eq "LO" || $name ne "conb" && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie
      }
    }
  }
  lassign [centre [$block findInst ${prefix}_sdfrtp]] fx fy
  set added [expr {$row < 0 ? ", added for the spread target" : ""}]
  if {$leaf eq ""} {
    puts [format "spares: %s at (%.1f, %.1f), no leaf within reach%s" $prefix [expr {$fx / double($dbu)}] [expr {$fy / double($dbu)}] $added]
    continue
  }
  lassign [dict get $leaves $leaf] sinks slew
  lassign [centre $leaf] lx ly
  puts [format "spares: %s at (%.1f, %.1f), leaf %s with %d sinks at %.3f ns, %.1f um from the flop%s" \
    $prefix [expr {$fx / double($dbu)}] [expr {$fy / double($dbu)}] [$leaf getName] $sinks $slew \
    [expr {(abs($fx - $lx) + abs($fy - $ly)) / double($dbu)}] $added]
}
global_connect
puts "spares: [llength $numbered] groups, [llength $spare_cells] cells, [llength $spare_nets] tie nets; $leafless groups with no leaf within reach"
set new_cells [lmap inst $spare_cells {$inst getName}]

# Count changes against the start snapshot, with the spare cells apart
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

# No start cell may change, so the budget is 0
proc report_budget {step} {
  global new_cells
  lassign [count_changes] added removed resized moved
  set total [expr {$added + $removed + $resized + $moved}]
  puts [format "spares: after %s: %d spare cells; start cells %d added, %d removed, %d resized, %d moved" \
    $step [llength $new_cells] $added $removed $resized $moved]
  return [expr {-$total}]
}
report_budget "placement"

# Legalize the spare cells alone, with every start cell LOCKED. The spare cells need no
# padding of their own, since each was put on free sites that leave a site free beside
# start cells and tie cells.
set padded {}
proc legalize {} {
  global block project start_cells padded spare_cells
  set spare {}
  foreach inst $spare_cells {
    dict set spare $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $spare $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  source $project/flow/padding.tcl
  set wanted {}
  foreach inst $spare_cells {
    dict set wanted $inst [$inst getLocation]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved {}
  dict for {inst location} $wanted {
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    if {$x1 != $x0 || $y1 != $y0} {
      lappend moved [format "%s by (%.2f, %.2f)" [$inst getName] [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}]]
    }
  }
  puts "spares: legalized [dict size $wanted] spare cells, [llength $moved] of them moved[expr {[llength $moved] ? ": [join $moved {, }]" : ""}]"
}

# Keep later repairs off the spare cells and their tie nets
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

# Report slew and capacitance misses on the tie nets, on the placement estimate. Each tie
# net stays inside its group's box, so none is expected.
estimate_parasitics -placement
sta::with_output_to_variable misses {
  report_check_types -max_slew -max_capacitance -violators -format end -max_count 100000
}
set tie_misses [llength [regexp -all -inline -line {^\S*spare_g\d+_\S+} $misses]]
puts "spares: $tie_misses slew or capacitance misses on spare pins"
if {$tie_misses} {
  puts $misses
  error "spares: a tie net misses its slew or capacitance limit"
}

if {!$route} {
  legalize
  report_budget "legalization"
  orfs_write_db $::env(RESULTS_DIR)/$eco_name.odb
  puts "spares: wrote $::env(RESULTS_DIR)/$eco_name.odb without routing"
  exit
}

# Route with a guard for the start cells. Where detailed routing stops on a pin without an
# access point (DRT-1231), flow/eco_route.tcl moves the pin's cell, which a start cell must
# not do here, so the groups beside a start cell's pin are removed instead and routing
# runs again. The kit-update and mask-spread stages met such pins on start flops' RESET_B.
rename detailed_route route_detailed
proc access_failures {} {
  set log [open $::env(LOG_DIR)/$::eco_name.log]
  set text [read $log]
  close $log
  regexp -all -inline {Pin (\S+) does not have access point} $text
}
proc remove_group {prefix} {
  global block spare_cells spare_nets
  set tie [$block findNet ${prefix}_tie]
  $tie setDoNotTouch 0
  if {[$tie getWire] ne "NULL"} {
    odb::dbWire_destroy [$tie getWire]
  }
  foreach inst [lsearch -all -inline -glob [lmap inst $spare_cells {$inst getName}] ${prefix}_*] {
    set cell [$block findInst $inst]
    set spare_cells [lsearch -all -inline -not -exact $spare_cells $cell]
    $cell setDoNotTouch 0
    odb::dbInst_destroy $cell
  }
  set spare_nets [lsearch -all -inline -not -exact $spare_nets $tie]
  odb::dbNet_destroy $tie
}
proc detailed_route {args} {
  global block spare_cells
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set before [llength [access_failures]]
    if {![catch {route_detailed {*}$args} message]} {
      return
    }
    set failures [lrange [access_failures] $before end]
    if {![llength $failures]} {
      error $message
    }
    set pin [lindex $failures end]
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL" || [string match spare_* [$inst getName]]} {
      error $message
    }
    set box [$inst getBBox]
    set near 5000
    set prefixes {}
    foreach spare $spare_cells {
      set other [$spare getBBox]
      if {[$other xMax] > [$box xMin] - $near && [$other xMin] < [$box xMax] + $near
          && [$other yMax] > [$box yMin] - $near && [$other yMin] < [$box yMax] + $near} {
        dict set prefixes [join [lrange [split [$spare getName] _] 0 1] _] 1
      }
    }
    if {![dict size $prefixes]} {
      error "spares: $pin has no access point and no spare group stands beside it"
    }
    foreach prefix [dict keys $prefixes] {
      remove_group $prefix
      puts "spares: $prefix removed, since routing found no access point on $pin beside it"
    }
    pin_access
  }
  error "spares: detailed routing stops on start cells' pins after four rounds"
}

source $project/flow/eco_route.tcl
rename detailed_route {}
rename route_detailed detailed_route
puts "spares: [llength $spare_nets] groups routed, [llength $spare_cells] spare cells"

# Stop where routing moved, resized or removed a start cell. Antenna repair may add diodes
# on the start nets that the router took up again (run r28: six, one of them on a clock
# leaf net); they are listed and allowed.
set diodes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] || [string match spare_* $name] || ![string match *__diode_* [[$inst getMaster] getName]]} continue
  lappend diodes "$name on [join [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [continue]}}]]"
}
puts "spares: [llength $diodes] antenna diodes added on start nets: [join $diodes {, }]"
lassign [count_changes] added removed resized moved
if {$added > [llength $diodes] || $removed || $resized || $moved} {
  error "spares: start cells changed"
}
