#!/bin/sh
# Kit update trial: estimated parasitics with the kit update's layer RC \
KIT_TRIAL_ARGS="$*" exec openroad -no_init -no_splash -threads 1 -exit "$0"

# Usage: scripts/kit_trial/estimate.tcl INPUT.odb LAYER_RC.tcl OUT.spef
# Estimates every net from placement (Steiner trees with the layer RC that
# LAYER_RC.tcl sets) and writes them all; merge_spef.py takes the nets it needs.

set arguments $::env(KIT_TRIAL_ARGS)
if {[llength $arguments] != 3} {
  puts "usage: estimate.tcl INPUT.odb LAYER_RC.tcl OUT.spef"
  exit 2
}
lassign $arguments odb layer_rc spef
foreach file [list $odb $layer_rc] {
  if {![file exists $file]} {
    puts "estimate: no file $file"
    exit 1
  }
}
set pdk [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
read_liberty $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $odb
source $layer_rc
estimate_parasitics -placement -spef_file $spef
puts "estimate: wrote $spef"
