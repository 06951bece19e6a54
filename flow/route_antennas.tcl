# Antenna repair

# Repair with a 30% margin on every ratio
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Join the diodes to the supplies
global_connect
