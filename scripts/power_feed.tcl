# Power feed points
#
# Writes the [power] sources of signoff/shaoxing_bft.toml for the feed plan in
# doc/physical.rst (Power feed): the east end of every met5 strap, and the
# north or south end of every met4 strap that reaches the die edge.
#   FEED_ODB=DB FEED_TOML=OUT openroad -no_init -exit scripts/power_feed.tcl

read_db $::env(FEED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set reach [expr {5 * $dbu}]
set output [open $::env(FEED_TOML) w]

proc micron {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

foreach net_name {VDD VSS} {
  set points {}
  set straps {0 0}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "power_feed: no net $net_name in $::env(FEED_ODB)"
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]

      # Take each met5 strap at its east end
      if {$layer eq "met5" && [$box getDX] > [$box getDY] && [$box xMax] >= [$die xMax] - $reach} {
        lappend points [list met5 [micron [expr {[$box xMax] - $dbu}]] [micron $middle_y]]
        lset straps 0 [expr {[lindex $straps 0] + 1}]
      }

      # Take each met4 strap at the die edge that it reaches
      if {$layer eq "met4" && [$box getDY] > [$box getDX]} {
        if {[$box yMin] <= [$die yMin] + $reach} {
          lappend points [list met4 [micron $middle_x] [micron [expr {[$box yMin] + $dbu}]]]
          lset straps 1 [expr {[lindex $straps 1] + 1}]
        }
        if {[$box yMax] >= [$die yMax] - $reach} {
          lappend points [list met4 [micron $middle_x] [micron [expr {[$box yMax] - $dbu}]]]
          lset straps 1 [expr {[lindex $straps 1] + 1}]
        }
      }
    }
  }
  puts "power_feed: $net_name, [lindex $straps 0] met5 strap ends and [lindex $straps 1] met4 strap ends"
  if {![llength $points]} {
    error "power_feed: no feed point found on $net_name"
  }
  set entries [lmap point [lsort -unique $points] {format {["%s", %s, %s]} {*}$point}]
  puts $output "sources.$net_name = \[[join $entries {, }]\]"
}
close $output
