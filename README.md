# Shaoxing-BFT

Shaoxing-BFT is the frequency-domain beamforming self-trigger of an air-shower
radio station chip. It takes 64-bin spectra of eight antennas on a 256-bit
stream, turns them in eight 256x32 SRAMs so that every bin of all antennas is
read in one cycle, forms BEAMS = 3 beams per bin with 4-bit samples and 5-bit
phase-ramp weights, masks bins whose running median stands above a multiple
of the band mean, and sends a 64-bit trigger word when a beam's block power
rises above its tracked noise level. It is configured over a byte-wide
register ring. It is one block on sky130hd at 82.5 MHz.

![Placed layout](runs/img/layout.png)

## Status

The design is not signed off. The RTL, its specification, the reference model
and the testbench are complete at full size, and the flow reaches detailed
placement on the designed floorplan. Clock tree, routing, GDS, the full
`signoff` run and the kit-update ECO are still open. RTL freeze has not been
declared. Bench figures come from commit 6ff8369, placement figures from run
r02 at commit 7b448c9 (runs/r02_placement_beams3.rst).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | one block per 64 cycles | 64 cycles per block | bench, workload run | met on RTL |
| Trigger latency, port ready | 80 cycles | 75 cycles, every block of every run | bench | met on RTL |
| Size | 39,000 cells planned, BEAMS 3 to 5 | 56,811 logic cells at BEAMS = 3 (nearest) | signoff size, first synthesis | recorded in doc/plan.rst |
| Setup, ss 1.60 V 100C, 5% OCV, 0.35 ns | 0 ns | WNS 0, worst +0.151 ns, ideal clocks | r02, placement | open until routed |
| Hold, ff, 0.05 ns | 0 ns | worst +0.05 ns, ideal clocks | r02, placement | open until routed |
| Ring clock 10 MHz | 0 ns | worst +51.2 ns | r02, placement | open until routed |
| Outline | 3:2 at 44% | 2586.72 x 1724.48 um, 44.0% | check_floorplan, r02 | met |
| Pins | spectrum west, trigger east, ring and scan south | as required | check_floorplan, r02 | met |
| Layers | signals met1 to met4, met5 power only | flow settings and power grid | check_floorplan, r02 | open until routed |
| Clock tree | 3.5 ns insertion, 0.6 ns skew | not built | | open |
| Hold buffers | 8% of cell area | not built | | open |
| Static IR drop | 3% per rail | not run | | open |
| Port budgets | 5.5, 6.7, 40 ns | constrained from the mean clock arrival | signoff --early, both modes | open until routed |
| Bench, coverage, mutants | signoff function checks | pass; two mutant survivors | signoff --only bench,coverage,mutants | met on RTL |
| Kit-update ECO | no banned cell, 5% changes | not started | | open |
| Sign-off | SIGNOFF PASS | not run in full | | open |

The two mutant survivors are lost resets on registers (noise_update in
beam_power and event_beat_repeated in spectrum_input) whose inputs are
cleared by the same reset while the clock runs, so no port can show them. No
test catches them.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | Specification: rates, pipeline, units, clocking, size, budgets |
| [doc/interface.rst](doc/interface.rst) | Ports, register map, arithmetic, collisions |
| [doc/physical.rst](doc/physical.rst) | Floorplan, pins, power grid, clock tree plan |
| [doc/design_review.rst](doc/design_review.rst) | Review of the plan: failing cases and fixes |
| [runs/runs.rst](runs/runs.rst) | Table of flow runs and their records |

## Test

    make ci

This is the command that `.ci/run` calls. It runs the model's self-test, the
sign-off groups `lock,design,bench` (and mutants), the four-state simulation,
synthesis, floorplan and global placement, `signoff run --early` on the
placed database in both modes, and the floorplan check.

## Tools

The project needs the tools of this machine kind on PATH: `signoff` (the
sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, and the sky130A kit in `$PDK_ROOT` with
sky130_fd_sc_hd and sky130_sram_macros. Python 3.11 with NumPy runs the model,
and pytest its self-test (`.ci/run` installs it).
