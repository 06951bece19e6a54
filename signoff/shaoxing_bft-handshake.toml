# Shaoxing-BFT sign-off after the core-reset handshake ECO (release 1.2.1)
include = "signoff/shaoxing_bft.limits.toml"
name = "shaoxing_bft-handshake"
design = "$build/handshake_source/design.json"
patience = 4

# The build folder and the handshake stage by default. -D stage=spares selects the
# spare-cell database, whose extraction the handshake stage reads. The RTL, bench and
# synthesis are the patched copy's (eco/mask_spread.patch, then
# eco/core_reset_handshake.patch), written by make handshake_source and make handshake_synth.
[vars]
build = "build"
stage = "handshake"

[files]
synth = "$build/handshake_synth/shaoxing_bft.v"
odb = "$build/$stage/shaoxing_bft.odb"
gds = "$build/handshake/shaoxing_bft.gds"

# Corners with the kit update's extraction rules
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"
rcx = "$build/kit_update/rules.openrcx.sky130A.max.kit_update"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"
rcx = "$build/kit_update/rules.openrcx.sky130A.nom.kit_update"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"
rcx = "$build/kit_update/rules.openrcx.sky130A.min.kit_update"

# The ECO starts from the spare-cell database and adds the new logic in free sites beside
# the registers that it serves, with every start cell locked. The except list holds the
# fourteen new registers, every register whose next state or clock enable reads one of them,
# and the scan successors of the spliced registers.
[frozen]
start = "$build/spares/shaoxing_bft.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
except = ["settings.request_sync_filled[0]", "settings.request_sync_filled[1]", "settings.commit_armed", "settings.snapshot_armed", "core_reset_ring.first_stage", "core_reset_ring.second_stage", "ring.core_running_sync.first_stage", "ring.core_running_sync.q", "ring.commit_closing[0]", "ring.commit_closing[1]", "ring.commit_retry", "ring.snapshot_closing[0]", "ring.snapshot_closing[1]", "ring.snapshot_retry", "ring.commit_request", "ring.snapshot_request", "ring.prog_*", "ring.phase_register[*].*", "ring.threshold_register[*].threshold", "ring.delay_line[2][*]", "ring.delay_line[3][*]", "ring.delay_line[4][*]", "ring.delay_line[5][*]", "ring.delay_line[8][6]", "ring.held_*", "settings.staged_*", "settings.cfg_*", "settings.hold_*", "settings.commit_state[0]", "settings.commit_state[1]", "settings.commit_state[3]", "settings.commit_state[4]", "settings.commit_acknowledge", "settings.snapshot_acknowledge", "settings.core_reset_flag", "block_power.bounds[0].stored[30]", "ring.commit_acknowledge_sync.first_stage", "ring.core_reset_flag_sync.first_stage", "ring.discarded_runs[9]", "ring.discarded_runs[12]"]
reason = "new registers of the core-reset handshake mend; registers whose next state or clock enable the mend rewrites, proved by equiv against the patched synthesis: on the ring side the requests, the programmed copy, phase and threshold registers and the read-back delay line, which the extended open request holds or reads, and the held copy, which waits for core_running; on the clk side the commit state machine, the acknowledges and the core-reset flag, and the staging, active and holding copies, which follow the armed request; and scan successors whose scan input moves to a spliced register, tested by the scan shift simulation"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power feed at the die edge: the east end of every met5 strap and both ends of
# every met4 strap (doc/physical.rst, Power feed). The points below were written
# by scripts/power_feed.tcl from the floorplan database; run it again whenever
# flow/pdn.tcl changes.
[power]
sources.VDD = [["met4", 1027.87, 1.00], ["met4", 1027.87, 1723.48], ["met4", 105.11, 1.00], ["met4", 105.11, 1723.48], ["met4", 1082.15, 1.00], ["met4", 1082.15, 1723.48], ["met4", 1136.43, 1.00], ["met4", 1136.43, 1723.48], ["met4", 1190.71, 1.00], ["met4", 1190.71, 1723.48], ["met4", 1244.99, 1.00], ["met4", 1244.99, 1723.48], ["met4", 1299.27, 1.00], ["met4", 1299.27, 1723.48], ["met4", 1353.55, 1.00], ["met4", 1353.55, 1723.48], ["met4", 1407.83, 1.00], ["met4", 1407.83, 1723.48], ["met4", 1462.11, 1.00], ["met4", 1462.11, 1723.48], ["met4", 1516.39, 1.00], ["met4", 1516.39, 1723.48], ["met4", 1570.67, 1.00], ["met4", 1570.67, 1723.48], ["met4", 159.39, 1.00], ["met4", 159.39, 1723.48], ["met4", 1624.95, 1.00], ["met4", 1624.95, 1723.48], ["met4", 1679.23, 1.00], ["met4", 1679.23, 1723.48], ["met4", 1733.51, 1.00], ["met4", 1733.51, 1723.48], ["met4", 1787.79, 1.00], ["met4", 1787.79, 1723.48], ["met4", 1842.07, 1.00], ["met4", 1842.07, 1723.48], ["met4", 1896.35, 1.00], ["met4", 1896.35, 1723.48], ["met4", 1950.63, 1.00], ["met4", 1950.63, 1723.48], ["met4", 2004.91, 1.00], ["met4", 2004.91, 1723.48], ["met4", 2059.19, 1.00], ["met4", 2059.19, 1723.48], ["met4", 2113.47, 1.00], ["met4", 2113.47, 1723.48], ["met4", 213.67, 1.00], ["met4", 213.67, 1723.48], ["met4", 2167.75, 1.00], ["met4", 2167.75, 1723.48], ["met4", 2222.03, 1.00], ["met4", 2222.03, 1723.48], ["met4", 2276.31, 1.00], ["met4", 2276.31, 1723.48], ["met4", 2330.59, 1.00], ["met4", 2330.59, 1723.48], ["met4", 2384.87, 1.00], ["met4", 2384.87, 1723.48], ["met4", 2439.15, 1.00], ["met4", 2439.15, 1723.48], ["met4", 2493.43, 1.00], ["met4", 2493.43, 1723.48], ["met4", 2547.71, 1.00], ["met4", 2547.71, 1723.48], ["met4", 267.95, 1.00], ["met4", 267.95, 1723.48], ["met4", 322.23, 1.00], ["met4", 322.23, 1723.48], ["met4", 376.51, 1.00], ["met4", 376.51, 1723.48], ["met4", 430.79, 1.00], ["met4", 430.79, 1723.48], ["met4", 485.07, 1.00], ["met4", 485.07, 1723.48], ["met4", 50.83, 1.00], ["met4", 50.83, 1723.48], ["met4", 539.35, 1.00], ["met4", 539.35, 1723.48], ["met4", 593.63, 1.00], ["met4", 593.63, 1723.48], ["met4", 647.91, 1.00], ["met4", 647.91, 1723.48], ["met4", 702.19, 1.00], ["met4", 702.19, 1723.48], ["met4", 756.47, 1.00], ["met4", 756.47, 1723.48], ["met4", 810.75, 1.00], ["met4", 810.75, 1723.48], ["met4", 865.03, 1.00], ["met4", 865.03, 1723.48], ["met4", 919.31, 1.00], ["met4", 919.31, 1723.48], ["met4", 973.59, 1.00], ["met4", 973.59, 1723.48], ["met5", 2585.72, 1017.28], ["met5", 2585.72, 1044.48], ["met5", 2585.72, 1071.68], ["met5", 2585.72, 1098.88], ["met5", 2585.72, 1126.08], ["met5", 2585.72, 1153.28], ["met5", 2585.72, 1180.48], ["met5", 2585.72, 119.68], ["met5", 2585.72, 1207.68], ["met5", 2585.72, 1234.88], ["met5", 2585.72, 1262.08], ["met5", 2585.72, 1289.28], ["met5", 2585.72, 1316.48], ["met5", 2585.72, 1343.68], ["met5", 2585.72, 1370.88], ["met5", 2585.72, 1398.08], ["met5", 2585.72, 1425.28], ["met5", 2585.72, 1452.48], ["met5", 2585.72, 146.88], ["met5", 2585.72, 1479.68], ["met5", 2585.72, 1506.88], ["met5", 2585.72, 1534.08], ["met5", 2585.72, 1561.28], ["met5", 2585.72, 1588.48], ["met5", 2585.72, 1615.68], ["met5", 2585.72, 1642.88], ["met5", 2585.72, 1670.08], ["met5", 2585.72, 1697.28], ["met5", 2585.72, 174.08], ["met5", 2585.72, 201.28], ["met5", 2585.72, 228.48], ["met5", 2585.72, 255.68], ["met5", 2585.72, 282.88], ["met5", 2585.72, 310.08], ["met5", 2585.72, 337.28], ["met5", 2585.72, 364.48], ["met5", 2585.72, 38.08], ["met5", 2585.72, 391.68], ["met5", 2585.72, 418.88], ["met5", 2585.72, 446.08], ["met5", 2585.72, 473.28], ["met5", 2585.72, 500.48], ["met5", 2585.72, 527.68], ["met5", 2585.72, 554.88], ["met5", 2585.72, 582.08], ["met5", 2585.72, 609.28], ["met5", 2585.72, 636.48], ["met5", 2585.72, 65.28], ["met5", 2585.72, 663.68], ["met5", 2585.72, 690.88], ["met5", 2585.72, 718.08], ["met5", 2585.72, 745.28], ["met5", 2585.72, 772.48], ["met5", 2585.72, 799.68], ["met5", 2585.72, 826.88], ["met5", 2585.72, 854.08], ["met5", 2585.72, 881.28], ["met5", 2585.72, 908.48], ["met5", 2585.72, 92.48], ["met5", 2585.72, 935.68], ["met5", 2585.72, 962.88], ["met5", 2585.72, 990.08]]
sources.VSS = [["met4", 1000.73, 1.00], ["met4", 1000.73, 1723.48], ["met4", 1055.01, 1.00], ["met4", 1055.01, 1723.48], ["met4", 1109.29, 1.00], ["met4", 1109.29, 1723.48], ["met4", 1163.57, 1.00], ["met4", 1163.57, 1723.48], ["met4", 1217.85, 1.00], ["met4", 1217.85, 1723.48], ["met4", 1272.13, 1.00], ["met4", 1272.13, 1723.48], ["met4", 132.25, 1.00], ["met4", 132.25, 1723.48], ["met4", 1326.41, 1.00], ["met4", 1326.41, 1723.48], ["met4", 1380.69, 1.00], ["met4", 1380.69, 1723.48], ["met4", 1434.97, 1.00], ["met4", 1434.97, 1723.48], ["met4", 1489.25, 1.00], ["met4", 1489.25, 1723.48], ["met4", 1543.53, 1.00], ["met4", 1543.53, 1723.48], ["met4", 1597.81, 1.00], ["met4", 1597.81, 1723.48], ["met4", 1652.09, 1.00], ["met4", 1652.09, 1723.48], ["met4", 1706.37, 1.00], ["met4", 1706.37, 1723.48], ["met4", 1760.65, 1.00], ["met4", 1760.65, 1723.48], ["met4", 1814.93, 1.00], ["met4", 1814.93, 1723.48], ["met4", 186.53, 1.00], ["met4", 186.53, 1723.48], ["met4", 1869.21, 1.00], ["met4", 1869.21, 1723.48], ["met4", 1923.49, 1.00], ["met4", 1923.49, 1723.48], ["met4", 1977.77, 1.00], ["met4", 1977.77, 1723.48], ["met4", 2032.05, 1.00], ["met4", 2032.05, 1723.48], ["met4", 2086.33, 1.00], ["met4", 2086.33, 1723.48], ["met4", 2140.61, 1.00], ["met4", 2140.61, 1723.48], ["met4", 2194.89, 1.00], ["met4", 2194.89, 1723.48], ["met4", 2249.17, 1.00], ["met4", 2249.17, 1723.48], ["met4", 23.69, 1.00], ["met4", 23.69, 1723.48], ["met4", 2303.45, 1.00], ["met4", 2303.45, 1723.48], ["met4", 2357.73, 1.00], ["met4", 2357.73, 1723.48], ["met4", 240.81, 1.00], ["met4", 240.81, 1723.48], ["met4", 2412.01, 1.00], ["met4", 2412.01, 1723.48], ["met4", 2466.29, 1.00], ["met4", 2466.29, 1723.48], ["met4", 2520.57, 1.00], ["met4", 2520.57, 1723.48], ["met4", 2574.85, 1.00], ["met4", 2574.85, 1723.48], ["met4", 295.09, 1.00], ["met4", 295.09, 1723.48], ["met4", 349.37, 1.00], ["met4", 349.37, 1723.48], ["met4", 403.65, 1.00], ["met4", 403.65, 1723.48], ["met4", 457.93, 1.00], ["met4", 457.93, 1723.48], ["met4", 512.21, 1.00], ["met4", 512.21, 1723.48], ["met4", 566.49, 1.00], ["met4", 566.49, 1723.48], ["met4", 620.77, 1.00], ["met4", 620.77, 1723.48], ["met4", 675.05, 1.00], ["met4", 675.05, 1723.48], ["met4", 729.33, 1.00], ["met4", 729.33, 1723.48], ["met4", 77.97, 1.00], ["met4", 77.97, 1723.48], ["met4", 783.61, 1.00], ["met4", 783.61, 1723.48], ["met4", 837.89, 1.00], ["met4", 837.89, 1723.48], ["met4", 892.17, 1.00], ["met4", 892.17, 1723.48], ["met4", 946.45, 1.00], ["met4", 946.45, 1723.48], ["met5", 2585.72, 1003.68], ["met5", 2585.72, 1030.88], ["met5", 2585.72, 1058.08], ["met5", 2585.72, 106.08], ["met5", 2585.72, 1085.28], ["met5", 2585.72, 1112.48], ["met5", 2585.72, 1139.68], ["met5", 2585.72, 1166.88], ["met5", 2585.72, 1194.08], ["met5", 2585.72, 1221.28], ["met5", 2585.72, 1248.48], ["met5", 2585.72, 1275.68], ["met5", 2585.72, 1302.88], ["met5", 2585.72, 133.28], ["met5", 2585.72, 1330.08], ["met5", 2585.72, 1357.28], ["met5", 2585.72, 1384.48], ["met5", 2585.72, 1411.68], ["met5", 2585.72, 1438.88], ["met5", 2585.72, 1466.08], ["met5", 2585.72, 1493.28], ["met5", 2585.72, 1520.48], ["met5", 2585.72, 1547.68], ["met5", 2585.72, 1574.88], ["met5", 2585.72, 160.48], ["met5", 2585.72, 1602.08], ["met5", 2585.72, 1629.28], ["met5", 2585.72, 1656.48], ["met5", 2585.72, 1683.68], ["met5", 2585.72, 1710.88], ["met5", 2585.72, 187.68], ["met5", 2585.72, 214.88], ["met5", 2585.72, 24.48], ["met5", 2585.72, 242.08], ["met5", 2585.72, 269.28], ["met5", 2585.72, 296.48], ["met5", 2585.72, 323.68], ["met5", 2585.72, 350.88], ["met5", 2585.72, 378.08], ["met5", 2585.72, 405.28], ["met5", 2585.72, 432.48], ["met5", 2585.72, 459.68], ["met5", 2585.72, 486.88], ["met5", 2585.72, 51.68], ["met5", 2585.72, 514.08], ["met5", 2585.72, 541.28], ["met5", 2585.72, 568.48], ["met5", 2585.72, 595.68], ["met5", 2585.72, 622.88], ["met5", 2585.72, 650.08], ["met5", 2585.72, 677.28], ["met5", 2585.72, 704.48], ["met5", 2585.72, 731.68], ["met5", 2585.72, 758.88], ["met5", 2585.72, 78.88], ["met5", 2585.72, 786.08], ["met5", 2585.72, 813.28], ["met5", 2585.72, 840.48], ["met5", 2585.72, 867.68], ["met5", 2585.72, 894.88], ["met5", 2585.72, 922.08], ["met5", 2585.72, 949.28], ["met5", 2585.72, 976.48]]

# Behavioural model without per-access messages; run-time LEF with antenna gate area
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sram_model.v"]

# Chains are stitched during placement and replace the RTL's tied scan_out
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement, so only the placed netlist has them"

# Shift mode keeps the functional budgets, so that capture cycles see the same outside
[[timing.port]]
name = "spec_*"
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "trig_*"
modes = ["shift"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = "ring_rx_*"
modes = ["shift"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "ring_tx_*"
modes = ["shift"]
output_ns = [0.0, 40.0]

# Scan ports leave 40% of their clock's period outside for the chip top's routing to its test pins
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.8]

# The kit's SRAM Liberty sets 0.04 ns on these inputs, which no cell meets at ss; the SDC's 1.0 ns limit holds them
[[timing.macro_pin]]
name = ["banks*.bank_memory.sram/addr0*", "banks*.bank_memory.sram/addr1*", "banks*.bank_memory.sram/wmask0*"]
reason = "the SRAM view's 0.04 ns input transition limit is met by no kit cell; the SDC's 1.0 ns limit applies"

# Clock-domain crossings, see the Configuration crossing section of doc/plan.rst
[[crossing]]
scheme = "synchroniser"
from = ["ring.commit_request", "ring.snapshot_request", "settings.commit_acknowledge", "settings.snapshot_acknowledge", "settings.core_reset_flag"]
reason = "four-phase commit and snapshot handshakes, and the core-reset status level, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["ring.prog_enable", "ring.prog_median_step", "ring.threshold_register[*].threshold", "ring.prog_requant_shift", "ring.phase_register[*].start", "ring.phase_register[*].increment", "ring.prog_noise_shift", "ring.prog_mask_multiple", "ring.prog_mask_spread"]
to = ["settings.staged_enable", "settings.staged_median_step", "settings.staged_threshold", "settings.staged_requant_shift", "settings.staged_phase_start", "settings.staged_phase_increment", "settings.staged_noise_shift", "settings.staged_mask_multiple", "settings.staged_mask_spread"]
reason = "the programmed copy is held while a commit request is open, and the staging copy loads only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["settings.hold_noise_level", "settings.hold_counters"]
to = ["ring.held_noise_level", "ring.held_counters"]
reason = "the holding registers change only when the clk side takes a snapshot request, which after a core reset it does only once it has seen the request withdrawn, and always before the acknowledge rises; the ring side loads them on the synchronized acknowledge with the request high and the core running, and withdraws the request without a copy once it sees a core reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a reset_sync in each domain that it reaches; rst_n also reaches the ring_clk domain, where the synchronized level is synchronized again before the ring logic reads it"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan_mode the flops' asynchronous resets follow the reset ports directly, so the tester holds both resets inactive while it shifts"

# Trigger word bits that are 0 by definition at BEAMS = 3 (doc/interface.rst, Trigger word)
[[allow]]
what = "constant_output"
names = ["trig_data[19]", "trig_data[20]", "trig_data[23]", "trig_data[60]", "trig_data[61]", "trig_data[62]"]
reason = "crossing bits of beams 3 and 4 and the top bit of the strongest-beam index are 0 with three beams, and bits 62:60 are reserved as 0"
