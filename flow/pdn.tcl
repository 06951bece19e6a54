# Shaoxing-BFT power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid with met5 straps across the whole core. The met4 and met5
# straps run out to the die edge, where the chip top feeds them (doc/physical.rst,
# Power feed): met5 is the kit's top layer, so the top cannot reach them from above.
define_pdn_grid -name core -voltage_domains CORE -pins {met4 met5}
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.28 -offset 13.57 -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Land the met5 straps on each SRAM's met4 vccd1 and vssd1 pins
define_pdn_grid -name sram -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
