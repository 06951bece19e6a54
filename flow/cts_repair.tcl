# Repair on the built tree

global env

# Read the constraints again, so that port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Keep the database before repair, which the hold buffer count compares against
orfs_write_db $env(RESULTS_DIR)/4_1_pre_repair.odb

# Repair setup and hold at both corners in func mode
repair_timing_helper

# Repair hold with scan_en free and given its shift budget. The other shift settings
# either match func for hold or only cut hold checks, and reading the shift SDC on top
# of func would keep func's exceptions.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 -add_delay [get_ports scan_en]
repair_timing -hold -hold_margin $env(HOLD_SLACK_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]

# Legalize the new cells and join them to the supplies
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
