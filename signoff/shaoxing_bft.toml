# Shaoxing-BFT sign-off, flat
include = "signoff/shaoxing_bft.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/shaoxing_bft.v"
odb = "build/final/shaoxing_bft.odb"
gds = "build/final/shaoxing_bft.gds"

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
