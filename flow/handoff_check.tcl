# Hand-off timing model check

set liberty $::env(HANDOFF_LIBERTY)
set work $::env(HANDOFF_WORK)
set library [file rootname [file tail $liberty]]
read_liberty $liberty

# Count the model's signal ports bit by bit
# write_timing_model gives VDD and VSS as plain inputs, so they are left out by name.
set signals 0
foreach port [get_lib_pins $library/shaoxing_bft/*] {
  if {![$port is_bus] && [$port name] ni {VDD VSS} && [sta::liberty_port_direction $port] in {input output}} {
    incr signals
  }
}

# Instance the model with its clocks propagated, as the chip top will
set check_netlist $work/check_$library.v
set file [open $check_netlist w]
puts $file "module handoff_check (clk, ring_clk, spec_data, trig_data, ring_tx_data);
  input clk;
  input ring_clk;
  input \[255:0\] spec_data;
  output \[63:0\] trig_data;
  output \[7:0\] ring_tx_data;
  shaoxing_bft block (.clk(clk), .ring_clk(ring_clk), .spec_data(spec_data),
    .trig_data(trig_data), .ring_tx_data(ring_tx_data));
endmodule"
close $file
read_verilog $check_netlist
link_design handoff_check

set period 12.121
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports spec_data*]
set_output_delay 0 -clock clk [get_ports trig_data*]
set_output_delay 0 -clock ring_clk [get_ports ring_tx_data*]
set_load 0.010 [get_ports {trig_data* ring_tx_data*}]

# Report the arrival or required time of one path in ns
proc path_time {side what args} {
  set ends [find_timing_paths -path_delay $side {*}$args]
  if {![llength $ends]} {
    return nan
  }
  return [expr {[[lindex $ends 0] $what] * 1e9}]
}

set clock_to_output [path_time max data_arrival_time -to [get_ports {trig_data[5]}]]
set setup [expr {$period - [path_time max data_required_time -from [get_ports {spec_data[5]}]]}]
set hold [path_time min data_required_time -from [get_ports {spec_data[5]}]]
set ring_output [path_time max data_arrival_time -to [get_ports {ring_tx_data[0]}]]
puts [format "handoff_check: %s ports %d clk_to_trig_data5 %.3f spec_data5_setup %.3f spec_data5_hold %.3f ring_clk_to_ring_tx_data0 %.3f" \
  $library $signals $clock_to_output $setup $hold $ring_output]
