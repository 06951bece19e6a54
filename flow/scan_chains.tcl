# Scan chain stitching

# Return the clock port behind a clock pin, through buffers and clock gates
proc scan_clock_port {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match *dlclkp* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match *buf* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Return 1 for the first stage of a synchronizer
proc scan_first_stage {flop} {
  return [string match *first_stage* [$flop getName]]
}

# Order flops in a U, north through the west half and back south through the east half
proc scan_order {flops} {
  set points {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend points [list $flop $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach side {west east} part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    if {![llength $part]} continue
    set xs [lmap point $part {lindex $point 1}]
    set ys [lmap point $part {lindex $point 2}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]

    # Cut bands about one flop pitch high and snake through them
    set band_height [expr {max(1, int(sqrt(double($width) * $height / [llength $part])))}]
    set keyed {}
    foreach point $part {
      lassign $point flop x y
      set band [expr {($y - $y_low) / $band_height}]
      if {$side eq "east"} {
        set band [expr {-$band}]
      }
      set across [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $flop $band $across]
    }
    foreach point [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $point 0]
    }
  }

  # Keep synchronizer first stages off the chain's end
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0 && [scan_first_stage [lindex $order $index]]} {incr index -1} {}
  if {$index != $last} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }
  return $order
}

set block [ord::get_db_block]
set scan_chains $::env(SCAN_CHAINS)

# Sort the scan flops by clock port
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm SCD] eq "NULL"} continue
  if {[$master findMTerm CLK] eq "NULL"} {
    utl::error FLW 901 "[$inst getName] ([$master getName]) has no rising-edge clock pin for a chain"
  }
  switch [scan_clock_port [$inst findITerm CLK]] {
    clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { utl::error FLW 902 "[$inst getName] is clocked by neither clk nor ring_clk" }
  }
}
puts "scan_chains: [llength $core_flops] clk flops, [llength $ring_flops] ring_clk flops"

# Split the clk flops into vertical strips of equal count, one per chain
set core_count [expr {$scan_chains - 1}]
set points [lsort -integer -index 1 [lmap flop $core_flops {list $flop [lindex [$flop getLocation] 0]}]]
set chains {}
set start 0
for {set chain 0} {$chain < $core_count} {incr chain} {
  set end [expr {($chain + 1) * [llength $points] / $core_count}]
  lappend chains [scan_order [lmap point [lrange $points $start [expr {$end - 1}]] {lindex $point 0}]]
  set start $end
}

# Put every ring_clk flop on the last chain
lappend chains [scan_order $ring_flops]

# Return 1 for a net with an SRAM input pin
proc drives_macro {net} {
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[[$pin getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Stitch each chain from scan_in to scan_out
set dbu [$block getDbUnitsPerMicron]
set isolated 0
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain clock    length first last"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $port_net
  }

  # Buffer the port, so that no chain's first flop hangs on the pin directly
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  lassign [[lindex $flops 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set link 0
  set previous ""
  foreach flop $flops {
    [$flop findITerm SCE] connect $scan_enable

    # Keep a distant successor off a net that ends at an SRAM pin, so the
    # pin's wire stays short (run r09: din0 registers whose successor sat
    # across the macro gave 1.17 ns at the pin)
    if {$previous ne "" && [drives_macro $net] && [distance $previous $flop] > 50 * $dbu} {
      set buffer [odb::dbInst_create $block $buffer_master "scan_isolation_buffer_$isolated"]
      set isolation_net [odb::dbNet_create $block "scan_isolation_$isolated"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $isolation_net
      lassign [$previous getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $isolation_net
      incr isolated
    }
    [$flop findITerm SCD] connect $net
    set previous $flop
    set output [$flop findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_${chain}_[incr link]"]
      $output connect $net
    }
  }

  # Replace the tie cell on scan_out with a buffer from the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port connect $port_net
  }
  foreach pin [$port_net getITerms] {
    if {[$pin isOutputSignal]} {
      set tie [$pin getInst]
      $pin disconnect
      if {[string match *conb* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  lassign [[lindex $flops end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set clock [expr {$chain < $core_count ? "clk" : "ring_clk"}]
  puts $report [format "%-5d %-8s %6d %s %s" $chain $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts [format "scan_chains: chain %d on %s, %d flops" $chain $clock [llength $flops]]
}
close $report
puts "scan_chains: $isolated isolation buffers between SRAM input nets and distant successors"

# Join the new buffers to the supplies
global_connect

# Release scan_en for the repair that follows this hook. func.sdc holds it at
# 0, and repair_design would then leave all 6,568 loads on one unbuffered net.
unset_case_analysis [get_ports scan_en]
