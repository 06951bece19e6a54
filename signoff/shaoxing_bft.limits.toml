# Shaoxing-BFT sign-off limits
kind = "block"
kit = "sky130hd"

# ceiling: twice the planned 39,000 cells
cells = 78000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each SRAM taken as 5 mW for IR drop
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# core clock, 82.5 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.35]

# ring clock, 10 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.35]

# scan shift, 20 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

# spectrum stream, channelizer abuts the west edge
[[timing.port]]
name = "spec_*"
modes = ["func"]
input_ns = [0.0, 5.5]

# trigger port, controller across the die
[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

# register ring
[[timing.port]]
name = "ring_rx_*"
modes = ["func"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "ring_tx_*"
modes = ["func"]
output_ns = [0.0, 40.0]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# throughput: one block every 64 cycles
[[goal]]
figure = "bench_cycles_per_block"
max = 64

# trigger latency with the port ready, worst over every bench run
[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 80

# outline fixed at RTL freeze: 3:2 die at 44% starting utilization, 2586.72 x 1724.48 um
[[goal]]
figure = "die_area_um2"
min = 4460000
max = 4461500
