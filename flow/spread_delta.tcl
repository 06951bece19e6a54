# Mask-spread logic difference, synthesis

yosys -import

set liberty $::env(DELTA_LIBERTY)
set banned {}
foreach name [concat $::env(DONT_USE_CELLS) [split [string trim [read [open $::env(DELTA_DONT_USE)]]] \n]] {
  lappend banned -dont_use $name
}

# Map to the kit's cells without the banned ones
read_liberty -lib $liberty
read_verilog -sv $::env(DELTA_VERILOG)
synth -top mask_spread_delta -flatten -run begin:fine
techmap
opt -fast
abc -liberty $liberty {*}$banned
opt_clean
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
stat -liberty $liberty
check -assert
write_json $::env(DELTA_JSON)
write_verilog -noattr $::env(DELTA_JSON).v
