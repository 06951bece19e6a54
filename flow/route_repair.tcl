# Repair after routing
#
# Reads the route stage's 5_route.odb with the parasitics that sign-off's parasitics check
# extracted from it (REPAIR_SPEF_DIR), repairs what the routed layout misses, and routes again
# only the nets whose pins were changed or moved. Writes 5_route_repair.odb for the final stage.
#
# The repairs, in order:
#   1. slew and capacitance on signal nets at the slow corner, with a 20% margin
#   2. clock pin slew at the typical corner: a clock buffer that drives a pin slower than
#      REPAIR_CLOCK_SLEW is made one size larger, or split by a new buffer if it is the
#      largest, for up to three rounds
#   3. setup with REPAIR_SETUP_MARGIN, then hold at the fast corner in func mode and with
#      scan_en free, as flow/cts_repair.tcl does
# Cells that existed before are LOCKED around detailed_placement, so that only new and
# resized cells move.

set project [file normalize [file join [file dirname [info script]] ..]]
set clock_slew_target $::env(REPAIR_CLOCK_SLEW)
set setup_margin $::env(REPAIR_SETUP_MARGIN)
set repair_input 5_route.odb
set repair_name 5_route_repair
source $project/flow/route_repair_begin.tcl

# 1. Slew and capacitance. Buffers on long wires over the macros land far from their
# place once legalized, so the repair runs again on the legal placement.
repair_design -slew_margin 20 -cap_margin 20
legalize $block $before_cells
repair_design -slew_margin 20 -cap_margin 20

# 2. Clock pin slew at typical (repair_clock_slew in flow/route_repair_begin.tcl)
repair_clock_slew $clock_slew_target route_repair_clock

# 3. Setup, then hold in func mode and with scan_en free at its shift budget
repair_timing -setup -setup_margin $setup_margin -verbose
repair_hold_both_modes

source $project/flow/route_repair_end.tcl
