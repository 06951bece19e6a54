#!/bin/sh
# Kit update trial: extract a routed database with one rule file \
KIT_TRIAL_ARGS="$*" exec openroad -no_init -no_splash -threads 1 -exit "$0"

# Usage: scripts/kit_trial/extract.tcl INPUT.odb RULES OUT.spef
# The method of sign-off's parasitics check: its via cut resistances in ohms,
# one process corner, the rule file's first model.

set arguments $::env(KIT_TRIAL_ARGS)
if {[llength $arguments] != 3} {
  puts "usage: extract.tcl INPUT.odb RULES OUT.spef"
  exit 2
}
lassign $arguments odb rules spef
foreach file [list $odb $rules] {
  if {![file exists $file]} {
    puts "extract: no file $file"
    exit 1
  }
}
puts "extract: $odb with $rules"
read_db $odb
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "extract: wrote $spef"
