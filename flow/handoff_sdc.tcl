# Hand-off constraints

set project [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set mode $::env(HANDOFF_MODE)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# Load the sign-off corners, the SRAM's typical view at each
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $::env(HANDOFF_SRAM_LIB)
}
read_db $::env(HANDOFF_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_PARASITICS)/$corner.spef
}

# Read the mode with the clocks propagated
# at_mean_arrival propagates the clocks only with this flag set. With all
# three corners loaded it picks the register nearest the mean at every corner.
set ::clock_tree_built 1
source $project/constraints/$mode.sdc

# Record the mean clock arrivals
foreach clock {clk ring_clk} {
  foreach corner $corners {
    puts [format "handoff: arrival %s %s %s %.3f" $mode $clock $corner [mean_clock_arrival $clock $corner]]
  }
}

write_sdc -no_timestamp $::env(HANDOFF_SDC)

# Drop the repeated SRAM derates. Each corner holds its own copy of the SRAM
# view, and write_sdc gives the derate once for every copy.
set file [open $::env(HANDOFF_SDC)]
set lines [split [read $file] \n]
close $file
set kept {}
foreach line $lines {
  if {![string match set_timing_derate* $line] || $line ni $kept} {
    lappend kept $line
  }
}
set file [open $::env(HANDOFF_SDC) w]
puts -nonewline $file [join $kept \n]
close $file
