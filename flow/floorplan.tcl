# Shaoxing-BFT macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the SRAMs and their bank numbers
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set numbers [regexp -all -inline {\d+} [$inst getName]]
  if {![llength $numbers]} {
    utl::error FLW 910 "floorplan.tcl: no bank number in [$inst getName]"
  }
  lappend banks [list [lindex $numbers end] $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[lmap bank $banks {lindex $bank 0}] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 911 "floorplan.tcl: expected banks 0 to 7, found [lmap bank $banks {lindex $bank 0}]"
}
set master [[lindex $banks 0 1] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Snap a top edge to 0.8 um above a multiple of 6.9 um. Macros at that
# height routed cleanly where 2.5 and 3.6 um above it overflowed.
proc snap_top {top rounding} {
  return [expr {6.9 * [tcl::mathfunc::$rounding [expr {($top - 0.8) / 6.9}]] + 0.8}]
}

# Centre four columns with 60 um routing gaps between them
set gap 60.0
set site_width 0.46
set row_width [expr {4 * $macro_width + 3 * $gap}]
set first_left [expr {$core_left + ($core_right - $core_left - $row_width) / 2.0}]

# Place banks 0-3 R0 and banks 4-7 MX, so that port 1 faces the central band and port 0 an outer channel
set outer_channel 100.0
set south_top [snap_top [expr {$core_bottom + $outer_channel + $macro_height}] ceil]
set north_top [snap_top [expr {$core_top - $outer_channel}] floor]
set placed {}
foreach bank $banks {
  lassign $bank number inst
  set column [expr {$number % 4}]
  set left [expr {$site_width * round(($first_left + $column * ($macro_width + $gap)) / $site_width)}]
  if {$number < 4} {
    set bottom [expr {$south_top - $macro_height}]
    set orientation R0
  } else {
    set bottom [expr {$north_top - $macro_height}]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed [list $number $inst]
  utl::info FLW 912 [format "bank %d %s at (%.2f, %.2f) %s" $number [$inst getName] $left $bottom $orientation]
}

# Block the gaps between columns to logic, except 100 um at the outer mouth and 20 um at the inner one
set outer_mouth 100.0
set inner_mouth 20.0
foreach entry $placed {
  lassign $entry number inst
  if {$number % 4 == 3} continue
  set west [$inst getBBox]
  set east [[lindex $placed [expr {$number + 1}] 1] getBBox]
  if {$number < 4} {
    set low [expr {[$west yMin] + round($outer_mouth * $dbu)}]
    set high [expr {[$west yMax] - round($inner_mouth * $dbu)}]
  } else {
    set low [expr {[$west yMin] + round($inner_mouth * $dbu)}]
    set high [expr {[$west yMax] - round($outer_mouth * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block [$west xMax] $low [$east xMin] $high]
  $blockage setSoft
}

