# Shaoxing-BFT pin placement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$corner / double($dbu)}}]
lassign $die_box die_left die_bottom die_right die_top

# Return a port, or the ports of a bus in bit order
proc bus_ports {block name} {
  set found {}
  foreach term [$block getBTerms] {
    set port [$term getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $port -> base bit] && $base eq $name} {
      lappend found [list $bit $port]
    }
  }
  if {![llength $found]} {
    utl::error FLW 901 "pins.tcl: no port $name"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Place ports in a row along one die edge, centred on a point
proc place_row {die_box ports layer edge centre pitch} {
  lassign $die_box left bottom right top
  set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / 1000.0}]
  set start [expr {$centre - $pitch * ([llength $ports] - 1) / 2.0}]
  set index 0
  foreach port $ports {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      west { set location [list $left $along]; set size [list 2.0 $width] }
      east { set location [list $right $along]; set size [list 2.0 $width] }
      south { set location [list $along $bottom]; set size [list $width 2.0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set horizontal met3
set vertical met2
set track_pitch [expr {[[$tech findLayer $horizontal] getPitchY] / double($dbu)}]
set middle [expr {($die_bottom + $die_top) / 2.0}]
set centre [expr {($die_left + $die_right) / 2.0}]

# Spectrum stream in the middle of the west edge, sideband between the data halves
set spectrum_data [bus_ports $block spec_data]
set spectrum [concat [lrange $spectrum_data 0 127] \
  [bus_ports $block spec_valid] [bus_ports $block spec_antenna] \
  [bus_ports $block spec_group] [bus_ports $block spec_block] \
  [lrange $spectrum_data 128 end]]
place_row $die_box $spectrum $horizontal west $middle [expr {3 * $track_pitch}]

# Trigger port in the middle of the east edge
set trigger [concat [bus_ports $block trig_data] [bus_ports $block trig_valid] [bus_ports $block trig_ready]]
place_row $die_box $trigger $horizontal east $middle [expr {3 * $track_pitch}]

# Clock in the middle of the south edge, scan and core reset west of it, ring east of it
set south_pitch 10.0
place_row $die_box [bus_ports $block clk] $vertical south $centre $south_pitch
set scan [concat [bus_ports $block scan_mode] [bus_ports $block scan_en] \
  [bus_ports $block scan_in] [bus_ports $block scan_out] [bus_ports $block rst_n]]
place_row $die_box $scan $vertical south [expr {$centre - $south_pitch * ([llength $scan] + 1) / 2.0}] $south_pitch
set ring [concat [bus_ports $block ring_clk] [bus_ports $block ring_rst_n] \
  [bus_ports $block ring_rx_valid] [bus_ports $block ring_rx_data] \
  [bus_ports $block ring_tx_valid] [bus_ports $block ring_tx_data]]
place_row $die_box $ring $vertical south [expr {$centre + $south_pitch * ([llength $ring] + 1) / 2.0}] $south_pitch

# Check that every port has a place
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 902 "pins.tcl: port [$term getName] has no place"
  }
}
