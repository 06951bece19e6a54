# Hand-off timing model

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set liberty $::env(HANDOFF_LIBERTY)
set library shaoxing_bft_${mode}_$corner

# Load this corner alone
# With several corners loaded, write_timing_model takes the clock-to-output
# times of the slowest, even with -scene, and the fast model would hide hold
# misses at the chip top.
read_liberty $kit/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(HANDOFF_SRAM_LIB)
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

write_timing_model -library_name $library -cell_name shaoxing_bft $liberty

# Note the SRAM's single view in the library's comment
set file [open $liberty]
set text [read $file]
close $file
set note "$mode mode at $corner. The SRAMs are timed with their typical view (TT 1.8 V 25 C) at every corner."
if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
  error "handoff_model: no comment attribute in $liberty"
}
set file [open $liberty w]
puts -nonewline $file $text
close $file
puts "handoff: wrote $library"
