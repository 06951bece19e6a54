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
