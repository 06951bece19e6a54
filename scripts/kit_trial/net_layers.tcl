#!/bin/sh
# Kit update trial: routed wire length of every net by layer \
KIT_TRIAL_ARGS="$*" exec openroad -no_init -no_splash -threads 1 -exit "$0"

# Usage: scripts/kit_trial/net_layers.tcl INPUT.odb OUT.tsv
# One line a signal net: its name and the length in um of its wire segments
# on li1 and met1 to met5 (each segment counted end to end, vias left out).

set arguments $::env(KIT_TRIAL_ARGS)
if {[llength $arguments] != 2} {
  puts "usage: net_layers.tcl INPUT.odb OUT.tsv"
  exit 2
}
lassign $arguments odb out
if {![file exists $odb]} {
  puts "net_layers: no file $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set layers {li1 met1 met2 met3 met4 met5}
set table [open $out w]
puts $table "net\t[join $layers \t]"
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} continue
  set length [dict create {*}[join [lmap layer $layers { list $layer 0 }]]]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} continue
      set layer [[$shape cget -layer] getName]
      if {![dict exists $length $layer]} continue
      dict set length $layer [expr {[dict get $length $layer] + max([$box getDX], [$box getDY]) / $unit}]
    }
  }
  puts $table "[$net getName]\t[join [lmap layer $layers { format %.2f [dict get $length $layer] }] \t]"
  incr count
}
close $table
puts "net_layers: $count nets in $out"
