# Shaoxing-BFT sign-off, flat
include = "signoff/shaoxing_bft.limits.toml"
design = "design.json"
patience = 4

# The build folder and the final stage by default. -D stage=place judges an earlier
# database while working, and -D build=FOLDER another build folder.
[vars]
build = "build"
stage = "final"

[files]
synth = "$build/synth/shaoxing_bft.v"
odb = "$build/$stage/shaoxing_bft.odb"
gds = "$build/final/shaoxing_bft.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
from = ["ring.prog_enable", "ring.prog_median_step", "ring.threshold_register[*].threshold", "ring.prog_requant_shift", "ring.phase_register[*].start", "ring.phase_register[*].increment", "ring.prog_noise_shift", "ring.prog_mask_multiple"]
to = ["settings.staged_enable", "settings.staged_median_step", "settings.staged_threshold", "settings.staged_requant_shift", "settings.staged_phase_start", "settings.staged_phase_increment", "settings.staged_noise_shift", "settings.staged_mask_multiple"]
reason = "the programmed copy is held while a commit request is open, and the staging copy loads only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["settings.hold_noise_level", "settings.hold_counters"]
to = ["ring.held_noise_level", "ring.held_counters"]
reason = "the holding registers change only before the snapshot acknowledge rises, and the ring side loads them on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own reset_sync"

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
