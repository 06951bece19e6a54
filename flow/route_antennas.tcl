# Antenna repair

# Repair by layer jumpers alone, with a 30% margin on every ratio. Diodes at this
# point (4,571 of them) overflowed the routing cells along bank 4's port 0 edge, so
# the flow's repair after detailed routing places diodes where jumpers were not enough.
repair_antennas -iterations 5 -ratio_margin 30 -jumper_only
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Join any new cells to the supplies
global_connect
