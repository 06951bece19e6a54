# Hand-off abstract and netlists

set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Count the signal ports for the checks
set signals 0
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
puts "handoff: $signals signal ports"

# Write the abstract with every used layer covered
write_abstract_lef -bloat_occupied_layers $out/shaoxing_bft.lef

# Take met5 out of the obstructions. The bloated cover lies over the VDD and
# VSS straps, which are the block's only met5 shapes and its supply pins.
set file [open $out/shaoxing_bft.lef]
set lines [split [read $file] \n]
close $file
set kept {}
set section ""
set skipping 0
foreach line $lines {
  set words [regexp -inline -all {\S+} $line]
  set first [lindex $words 0]
  if {$first eq "OBS"} {
    set section obstruction
  } elseif {$section eq "obstruction" && $first eq "END"} {
    set section ""
    set skipping 0
  } elseif {$section eq "obstruction" && $first eq "LAYER"} {
    set skipping [expr {[lindex $words 1] eq "met5"}]
  }
  if {!$skipping} {
    lappend kept $line
  }
}
set file [open $out/shaoxing_bft.lef w]
puts -nonewline $file [join $kept \n]
close $file

# Write the netlists
write_verilog $out/shaoxing_bft.v
write_verilog -include_pwr_gnd $out/shaoxing_bft.pg.v
