# Repair after routing, second round
#
# Reads the first round's 5_route_repair.odb with sign-off's extraction of it (REPAIR_SPEF_DIR) and
# repairs what the first round leaves, then routes again only the nets that changed.
# Writes 5_route_repair_final.odb for the final stage.
#
# The repairs, in order:
#   1. slew and capacitance with scan_en free: func.sdc holds scan_en at 0, so no repair
#      after placement sees the slew of its tree, and the clock gates' SCE pins hang on it
#   2. nets that still break an antenna rule after the first round's repair (the diode
#      repair gives up on a net that has diodes) get buffers along the straight line from
#      driver to the failing pin, enough that each piece is at 70% of the limit at most
#   3. a buffer between the scan_en port and its loads
#   4. clock pin slew at the typical corner, as in the first round
#   5. hold at the fast corner in func mode and with scan_en free

set project [file normalize [file join [file dirname [info script]] ..]]
set clock_slew_target $::env(REPAIR_CLOCK_SLEW)
set repair_input 5_route_repair.odb
set repair_name 5_route_repair_final
source $project/flow/route_repair_begin.tcl

# On the first round's database, repair_design stopped with EST-0104 (inconsistent
# parasitics state) unless the estimate and the SPEF files are loaded again once the
# incremental global route has started
estimate_parasitics -placement
dict for {corner suffix} $corners {
  read_spef -corner $corner $spef_dir/$suffix.spef
}

# Antenna leftovers of the first round, read on its wires before any change. Each Net
# block of the report gives its pins with pairs of partial and required ratios; the
# worst share over the limit sets the number of pieces.
set report $::env(REPORTS_DIR)/${repair_name}_antennas_before.log
check_antennas -report_file $report
set file [open $report]
set net_name ""
set pin_name ""
set partial 0
set worst {}
foreach line [split [read $file] \n] {
  if {[regexp {^Net: (\S+)} $line -> net_name]} continue
  if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
  if {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> partial]} continue
  if {[regexp {Required ratio:\s+([0-9.]+) \((Gate|Side) area\)} $line -> required]} {
    if {$required > 0 && $partial > $required} {
      set key [list $net_name $pin_name]
      set share [expr {$partial / $required}]
      if {![dict exists $worst $key] || [dict get $worst $key] < $share} {
        dict set worst $key $share
      }
    }
  }
}
close $file

# 1. Slew and capacitance with scan_en free
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20

# 2. Buffers along the antenna leftovers
set antenna_buffers 0
dict for {key share} $worst {
  lassign $key net_name pin_name
  set pieces [expr {int(ceil($share / 0.7))}]
  set target [sta::find_pin $pin_name]
  set driver NULL
  if {$target ne "NULL"} {
    set driver [[[sta::sta_to_db_pin $target] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || $target eq "NULL"} {
    puts "route_repair: antenna net $net_name at $pin_name: driver or pin not found, left as it is"
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  lassign [[sta::sta_to_db_pin $target] getAvgXY] found x1 y1
  set dbu [$block getDbUnitsPerMicron]
  puts [format "route_repair: antenna net %s at %s is %.2f times its limit: %d buffers along it" \
    $net_name $pin_name $share [expr {$pieces - 1}]]
  set sta_net [get_nets -of_objects $target]
  for {set k 1} {$k < $pieces} {incr k} {
    # The buffer nearest the failing pin first, each next one nearer the driver
    set f [expr {double($k) / $pieces}]
    set location [list [expr {($x1 + ($x0 - $x1) * $f) / $dbu}] [expr {($y1 + ($y0 - $y1) * $f) / $dbu}]]
    incr antenna_buffers
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $sta_net -load_pins [list $target] \
      -location $location -buffer_name route_repair_antenna_buffer_$antenna_buffers \
      -net_name route_repair_antenna_net_$antenna_buffers
    # The buffer now drives the target; its input is the next target
    set buffer [[[[sta::sta_to_db_pin $target] getNet] getFirstOutput] getInst]
    set target [sta::find_pin "[$buffer getName]/A"]
  }
}
puts "route_repair: $antenna_buffers antenna buffers"

# 3. The scan_en port's own buffer, ahead of every load but antenna diodes
set port [$block findBTerm scan_en]
set port_net [get_nets [[$port getNet] getName]]
set loads {}
foreach pin [get_pins -of_objects $port_net] {
  if {[string match *diode* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend loads $pin
}
set box [$port getBBox]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$core yMin] + 2 * $dbu) / double($dbu)}]]
puts "route_repair: scan_en port buffer for [llength $loads] loads at $location"
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $port_net \
  -load_pins $loads -location $location -buffer_name scan_en_port_buffer -net_name scan_en_buffered
set_case_analysis 0 [get_ports scan_en]
legalize $block $before_cells

# 4. Clock pin slew at typical
repair_clock_slew $clock_slew_target route_repair_final_clock

# 5. Hold
repair_hold_both_modes

source $project/flow/route_repair_end.tcl
