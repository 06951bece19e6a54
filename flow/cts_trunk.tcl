# Clock tree

source [file join [file dirname [info script]] padding.tcl]

global env block dbu macro_boxes buffer_master south_top north_bottom level_buffers tree_buffers latest_cache
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# Find the band between the macro rows and the clock pin
set south_top 0
set north_bottom [$core yMax]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box yMin] < [$core yCenter]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set pin_box [[$block findBTerm clk] getBBox]
set trunk_x [$pin_box xCenter]
set band_y [expr {($south_top + $north_bottom) / 2}]

# Move a point that falls on a macro to the nearest macro edge, 5 um out
proc free_spot {x y} {
  global macro_boxes dbu
  set margin [expr {5 * $dbu}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $margin}]
    set y0 [expr {$y0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set y1 [expr {$y1 + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    return [lrange [lindex [lsort -integer -index 0 $moves] 0] 1 2]
  }
  return [list $x $y]
}

# Place a clock buffer, feed it from a net if given, and give it a new output net
proc clock_buffer {name x y input {master ""}} {
  global block buffer_master
  if {$master eq ""} {
    set master $buffer_master
  }
  set inst [odb::dbInst_create $block $master $name]
  lassign [free_spot $x $y] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Split a list of {iterm x y} into parts of at most size loads, each no wider plus higher than span.
# The cut runs across the longer side, in proportion to the parts on each side, so parts come out even.
proc split_loads {loads size span} {
  set count [llength $loads]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set parts [expr {($count + $size - 1) / $size}]
  if {$parts == 1 && $count > 1 && $width + $height > $span} {
    set parts 2
  }
  if {$parts <= 1} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set cut [expr {($count * ($parts / 2) + $parts / 2) / $parts}]
  return [concat [split_loads [lrange $sorted 0 $cut-1] $size $span] \
    [split_loads [lrange $sorted $cut end] $size $span]]
}

# Return the centre of a list of {iterm x y}
proc centre {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Name the region of a height: south channel, band or north channel.
# The SRAM clock pins on the band edges count as band, so that no group spans a macro row.
proc region {y} {
  global south_top north_bottom dbu
  if {$y < $south_top - 5 * $dbu} {
    return south
  } elseif {$y > $north_bottom + 5 * $dbu} {
    return north
  }
  return band
}

# Give each group of loads a buffer at its centre, region by region, and return the buffers' inputs
proc buffer_level {loads size span prefix} {
  global block level_buffers
  set regions [dict create south {} band {} north {}]
  foreach load $loads {
    dict lappend regions [region [lindex $load 2]] $load
  }
  set inputs {}
  set level_buffers {}
  set index 0
  dict for {name part} $regions {
    if {![llength $part]} continue
    foreach group [split_loads $part $size $span] {
      lassign [centre $group] x y
      set output [clock_buffer ${prefix}_$index $x $y ""]
      foreach load $group {
        [lindex $load 0] connect $output
      }
      set buffer [$block findInst ${prefix}_$index]
      lappend level_buffers $buffer
      lassign [$buffer getLocation] x y
      lappend inputs [list [$buffer findITerm A] $x $y]
      incr index
    }
  }
  return $inputs
}

# Collect the loads of a net as {iterm x y}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set box [$iterm getBBox]
    lappend loads [list $iterm [$box xCenter] [$box yCenter]]
  }
  return $loads
}

# Copy every clk gate so that each copy sits beside the flops it serves, and give each copy a
# buffer that drives its flops. Every copy takes the gate's CLK, GATE and SCE nets, so the logic
# is unchanged. A gate that drove 12 flops itself gave them more than 150 ps of slew at typical.
# Keep each copy's flops within 130 um. Gate leaves of 24 scan flops over 150 to 200 um
# read up to 149 ps at typical on the placement estimate.
set gate_fanout $env(CLOCK_GATE_FANOUT)
set gate_span [expr {130 * $dbu}]
set gate_stage [[ord::get_db] findMaster $env(CLOCK_GATE_STAGE)]
set gates {}
foreach iterm [$clock_net getITerms] {
  if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  }
}
set gate_copies {}
set gate_leaves {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set index 0
  foreach group [split_loads [net_loads $gated_net] $gate_fanout $gate_span] {
    if {$index == 0} {
      set copy $gate
      set output $gated_net
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block "[$gated_net getName]_$index"]
      $output setSigType CLOCK
      [$copy findITerm GCLK] connect $output
    }
    lassign [free_spot {*}[centre $group]] x y
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    set leaf_net [clock_buffer [$copy getName]_leaf $x $y $output $gate_stage]
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $leaf_net
    }
    lappend gate_copies $copy
    lappend gate_leaves [$block findInst [$copy getName]_leaf]
    incr index
  }
}
puts "clock tree: [llength $gates] gates become [llength $gate_copies], at most $gate_fanout flops a gate"

# Take every load off clk
set loads {}
set gate_loads {}
set sram_loads {}
foreach load [net_loads $clock_net] {
  set master [[[lindex $load 0] getInst] getMaster]
  if {[string match *sdlclkp* [$master getName]]} {
    lappend gate_loads $load
  } elseif {[$master isBlock]} {
    lappend sram_loads $load
  } else {
    lappend loads $load
  }
  [lindex $load 0] disconnect
}
puts "clock tree: [llength $loads] flops, [llength $sram_loads] SRAM clock pins, [llength $gate_loads] gates"

# Build the levels from the leaves up, each with at most so many loads within a span
# (width plus height, um). A gate and its buffer take about as long as a level-1 buffer
# and a leaf, so the gates join at level 2. Leaves over 200 um reached 129 ps at typical,
# which leaves no room for the wire capacitance of the kit update.
set tree_levels_spec {20 200 8 400 4 800}
set gate_level 2
set level 0
foreach {size span} $tree_levels_spec {
  if {$level == $gate_level} {
    lappend loads {*}$gate_loads
  }
  set prefix [expr {$level == 0 ? "clk_leaf" : "clk_level_$level"}]
  set loads [buffer_level $loads $size [expr {$span * $dbu}] $prefix]
  set tree_levels($level) $level_buffers

  # Give each SRAM clock pin a leaf of its own. The SRAM's liberty measures slew from 10% to 90%,
  # against 20% to 80% for the cells, so a pin on a shared leaf read over 150 ps at typical.
  if {$level == 0} {
    lappend loads {*}[buffer_level $sram_loads 1 0 clk_sram_leaf]
    lappend tree_levels(0) {*}$level_buffers
  }
  puts "clock tree: level $level, [llength $loads] buffers of at most $size loads within $span um"
  incr level
}

# Place the root at the pin, the band stages at the middle of the band and a south stage
# beside the root. The south channel is fed from the pin, not back down from the band.
set root_net [clock_buffer clk_trunk_root $trunk_x [expr {[$core yMin] + 2 * $dbu}] $clock_net]
set south_loads {}
set band_loads {}
foreach load $loads {
  if {[region [lindex $load 2]] eq "south"} {
    lappend south_loads $load
  } else {
    lappend band_loads $load
  }
}
set trunk_stages {}
if {[llength $south_loads]} {
  set south_net [clock_buffer clk_trunk_south $trunk_x [expr {[$core yMin] + 8 * $dbu}] $root_net]
  lappend trunk_stages [$block findInst clk_trunk_south]
  foreach load $south_loads {
    [lindex $load 0] connect $south_net
  }
}
set index 0
set band_fanout 3
foreach group [split_loads $band_loads $band_fanout [expr {[$core dx] + [$core dy]}]] {
  set band_net [clock_buffer clk_trunk_band_$index $trunk_x $band_y $root_net]
  lappend trunk_stages [$block findInst clk_trunk_band_$index]
  foreach load $group {
    [lindex $load 0] connect $band_net
  }
  incr index
}
puts [format "clock tree: root at %.1f um, %d band stages at %.1f um, %d loads on the south stage" \
  [expr {double($trunk_x) / $dbu}] $index [expr {double($band_y) / $dbu}] [llength $south_loads]]

# Order the stages from the trunk down to the leaves for balancing
set stages [list $trunk_stages]
foreach level [lsort -integer -decreasing [array names tree_levels]] {
  lappend stages $tree_levels($level)
}
lset stages end-1 [concat [lindex $stages end-1] $gate_copies]
lset stages end [concat [lindex $stages end] $gate_leaves]
set tree_buffers {}
foreach inst [concat {*}$stages] {
  dict set tree_buffers [$inst getName] 1
}

# Estimate the wires and update arrivals. A swapped cell drops the estimate of its nets.
proc update_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Return the latest clk arrival at a pin at the slow corner
proc slow_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set latest 0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ clk \^ \(clock prop} [$path tag]]} {
      set latest [expr {max($latest, [sta::time_sta_ui [$path arrival]])}]
    }
  }
  $paths finish
  return $latest
}

# Return the latest sink arrival below a buffer or gate
proc latest_below {inst} {
  global latest_cache tree_buffers
  set name [$inst getName]
  if {[info exists latest_cache($name)]} {
    return $latest_cache($name)
  }
  set latest 0
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[dict exists $tree_buffers [[$iterm getInst] getName]]} {
      set latest [expr {max($latest, [latest_below [$iterm getInst]])}]
    } else {
      set latest [expr {max($latest, [slow_arrival $iterm])}]
    }
  }
  set latest_cache($name) $latest
  return $latest
}

# Return the clock input of a buffer or gate
proc clock_input {inst} {
  expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}
}

# Return the slew at a pin at the slow corner
proc slew_at {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  string trim [[lindex [$pin vertices] 0] slew_scenes_string rise [sta::scenes] max 0 4]
}

# Return the worst slew on the clock pins that a cell drives
proc sink_slew {inst} {
  global tree_buffers
  set worst 0
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [dict exists $tree_buffers [[$iterm getInst] getName]]} continue
    set worst [expr {max($worst, [slew_at $iterm])}]
  }
  return $worst
}

# Return the earliest sink arrival in the tree at the slow corner
proc earliest_sink {} {
  global block tree_buffers
  set earliest 1e9
  foreach name [dict keys $tree_buffers] {
    foreach iterm [[[[$block findInst $name] getFirstOutput] getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [dict exists $tree_buffers [[$iterm getInst] getName]]} continue
      set earliest [expr {min($earliest, [slow_arrival $iterm])}]
    }
  }
  return $earliest
}

# Take a pad out from in front of a cell and feed the cell from the pad's input net again
proc remove_pad {inst pad_name feed} {
  global block tree_buffers
  set input [clock_input $inst]
  set pad_net [$input getNet]
  $input disconnect
  $input connect $feed
  dict unset tree_buffers $pad_name
  odb::dbInst_destroy [$block findInst $pad_name]
  odb::dbNet_destroy $pad_net
}

# Balance the tree at the slow corner, stage by stage from the trunk down, for up to ten
# rounds. A buffer or gate whose latest sink is more than 0.1 ns ahead of the tree's latest
# sink gets the next smaller cell. One that can get no smaller gets a pad in front, first
# clkbuf_1, and after a pad that overshot the next stronger one, which is quicker. A change
# is taken back if it would clock a sink after the latest. A smaller cell is also taken back
# if its output slew at the slow corner would pass 0.18 ns, or the slew on a clock pin it
# drives would pass 0.16 ns (about 115 ps at typical, so that the kit update stays under
# 130 ps). The pin slew is read at the pin, because the SRAM's liberty measures it from
# 10% to 90%.
set_propagated_clock [get_clocks clk]
set window 0.10
set slew_limit 0.18
set sink_slew_limit 0.16
set balance_rounds 10

# Estimate the clock wires at 0.18 fF/um rather than met3's 0.215 while balancing. With met3,
# the r09 branches below band nets longer than 1.1 mm came out about 0.05 ns earlier after
# extraction than the short branches did, because their drivers see less of the far wire.
set_wire_rc -clock -resistance 1.567e-04 -capacitance 1.8e-04

set pad_sizes {}
foreach size {1 2 4 8} {
  lappend pad_sizes [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
}
set sizes {}
foreach size {16 8 4 2 1} {
  lappend sizes sky130_fd_sc_hd__clkbuf_$size
}
foreach size {4 2 1} {
  lappend sizes sky130_fd_sc_hd__sdlclkp_$size
}

# Legalize the tree first. A clkbuf_1 pad that legalization moved 30 um from the buffer it
# feeds took 0.1 ns longer, so every round is timed on legal positions.
detailed_placement

set root [$block findInst clk_trunk_root]
set stuck {}
set pad_step {}
set pads 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set swaps 0
  set padded 0
  set overshot 0
  foreach stage $stages {
    update_arrivals
    array unset latest_cache
    set latest [latest_below $root]

    # Shrink or pad the early cells of the stage
    set tried {}
    set added {}
    foreach inst $stage {
      set early [expr {$latest - [latest_below $inst]}]
      if {$early <= $window} continue
      set name [[$inst getMaster] getName]
      set next [lindex $sizes [expr {[lsearch $sizes $name] + 1}]]
      set step [expr {[dict exists $pad_step [$inst getName]] ? [dict get $pad_step [$inst getName]] : 0}]
      if {[regsub {\d+$} $next ""] eq [regsub {\d+$} $name ""] && ![dict exists $stuck [$inst getName]]} {
        lappend tried [list $inst [$inst getMaster]]
        $inst swapMaster [[ord::get_db] findMaster $next]
      } elseif {$step < [llength $pad_sizes]} {
        set input [clock_input $inst]
        set feed [$input getNet]
        set pad_name clk_pad_$pads
        incr pads
        set pad_net [clock_buffer $pad_name {*}[$inst getLocation] $feed [lindex $pad_sizes $step]]
        $input disconnect
        $input connect $pad_net
        dict set tree_buffers $pad_name 1
        lappend added [list $inst $pad_name $feed]
      }
    }

    # Take back the changes that clock a sink late or break the slew limit
    detailed_placement
    update_arrivals
    array unset latest_cache
    set kept_swaps {}
    foreach entry $tried {
      lassign $entry inst master
      set slew [slew_at [$inst getFirstOutput]]
      if {$slew > $slew_limit || [sink_slew $inst] > $sink_slew_limit || [latest_below $inst] > $latest} {
        $inst swapMaster $master
        dict set stuck [$inst getName] 1
      } else {
        lappend kept_swaps $entry
      }
    }
    set kept_pads {}
    foreach entry $added {
      lassign $entry inst pad_name feed
      if {[latest_below $inst] > $latest} {
        remove_pad {*}$entry
        dict incr pad_step [$inst getName]
        incr overshot
      } else {
        lappend kept_pads $entry
      }
    }

    # Check the kept changes again. A change taken back puts a larger input on the net above,
    # which makes the kept changes beside it later. Without this check the latest sink crept
    # up by 0.2 ns over the rounds.
    update_arrivals
    array unset latest_cache
    foreach entry $kept_swaps {
      lassign $entry inst master
      if {[latest_below $inst] > $latest} {
        $inst swapMaster $master
        dict set stuck [$inst getName] 1
      } else {
        incr swaps
      }
    }
    foreach entry $kept_pads {
      lassign $entry inst pad_name feed
      if {[latest_below $inst] > $latest} {
        remove_pad {*}$entry
        dict incr pad_step [$inst getName]
        incr overshot
      } else {
        dict set pad_step [$inst getName] 0
        incr padded
      }
    }
  }
  update_arrivals
  array unset latest_cache
  set latest [latest_below $root]
  puts [format "clock tree: balance round %d, %d cells made smaller, %d pads, %d pads taken back, sinks %.3f to %.3f ns" \
    $round $swaps $padded $overshot [earliest_sink] $latest]
  if {!$swaps && !$padded && !$overshot} break
}

# Return to the platform's clock wire estimate
unset_propagated_clock [get_clocks clk]
set_wire_rc -clock -layer met3

# List ring_clk and its gated nets for the tree builder
set ring_net [[$block findBTerm ring_clk] getNet]
set clock_nets [list [$ring_net getName]]
foreach iterm [$ring_net getITerms] {
  set inst [$iterm getInst]
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "clock tree: [llength $clock_nets] ring_clk nets for the tree builder"

# Hand the nets to the tree builder through CTS_ARGS, which the flow reads after this hook.
# Without -clk_nets it would build a second tree on clk.
set env(CTS_ARGS) [list -clk_nets [join $clock_nets] {*}$env(CLOCK_TREE_ARGS)]
