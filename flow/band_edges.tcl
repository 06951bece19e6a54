# Band edge strips

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

# Keep cells out of the rows within 6 um of each band-facing macro edge. The routing
# cells along the dout1 pins then carry only the pins' own nets, which overflowed
# there once the clock tree added its wires. The strips are made after the tap
# cells, so that cut_rows leaves those rows and their taps alone, and each strip
# ends on a row boundary.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set edge_strip [expr {round(6.0 * $dbu)}]
set strips 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set rows [expr {int(ceil(double([$box yMax] + $edge_strip - [$core yMin]) / $row_height))}]
    odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$core yMin] + $rows * $row_height}]
  } else {
    set rows [expr {int(floor(double([$box yMin] - $edge_strip - [$core yMin]) / $row_height))}]
    odb::dbBlockage_create $block [$box xMin] [expr {[$core yMin] + $rows * $row_height}] [$box xMax] [$box yMin]
  }
  incr strips
}

# Remove the tap cells inside the strips. Their rows hold no other cell, and the
# detailed placer counts a cell under a hard blockage as placed outside every row.
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    if {[$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax] && [$box xMax] > [$area xMin] && [$box xMin] < [$area xMax]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
utl::info FLW 913 "$strips band edge strips blocked to cells, $removed tap cells removed from them"
