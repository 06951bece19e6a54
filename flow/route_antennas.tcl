# Antenna repair

# Repair with a 30% margin on every ratio, by jumpers first and then diodes. The diodes
# at the SRAM pins crowd the rows along the macro edges, and in one run they overflowed
# two routing cells there, which the detailed router clears. Repair after detailed
# routing reroutes the whole block, so it is kept for what is left.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Join the diodes to the supplies
global_connect
