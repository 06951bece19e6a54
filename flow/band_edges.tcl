# Macro edge strips

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Keep cells out of the rows within 6 um of each macro pin edge: the band-facing edge
# with dout1 and the outer edge with addr0, din0 and the controls. The routing cells
# along the pins then carry only the pins' own nets. At the band edges these overflowed
# once the clock tree added its wires; at the outer edges of banks 4 and 5 the routing
# cell that holds the last 0.8 um of the macro has no vertical track left, and global
# routing overflowed by one track in four of them where cells stood in the rows above.
# The strips are made after the tap cells, so that cut_rows leaves those rows and their
# taps alone, and each strip ends on a row boundary.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set edge_strip [expr {round(6.0 * $dbu)}]
set strips 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set above [expr {int(ceil(double([$box yMax] + $edge_strip - [$core yMin]) / $row_height))}]
  set below [expr {int(floor(double([$box yMin] - $edge_strip - [$core yMin]) / $row_height))}]
  odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$core yMin] + $above * $row_height}]
  odb::dbBlockage_create $block [$box xMin] [expr {[$core yMin] + $below * $row_height}] [$box xMax] [$box yMin]
  incr strips 2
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
utl::info FLW 913 "$strips macro edge strips blocked to cells, $removed tap cells removed from them"
