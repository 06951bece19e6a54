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
placement on the designed floorplan with eight stitched scan chains. The clock
tree is built from the plan but misses the insertion limit at ss, and global
routing after the tree still overflows, so there is no routed database, GDS
or full `signoff` run yet. The kit-update ECO has not started. RTL freeze has
not been declared. Bench figures come from commit 6ff8369, placement figures
from run r02 at commit 7b448c9, scan, clock-tree and routing figures from
runs r03 to r05 (runs/runs.rst).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | one block per 64 cycles | 64 cycles per block | bench, workload run | met on RTL |
| Trigger latency, port ready | 80 cycles | 75 cycles, every block of every run | bench | met on RTL |
| Size | 39,000 cells planned, BEAMS 3 to 5 | 56,811 logic cells at BEAMS = 3 (nearest) | signoff size, first synthesis | recorded in doc/plan.rst |
| Setup, ss 1.60 V 100C, 5% OCV, 0.35 ns | 0 ns | worst +0.198 ns placed (ideal clocks), +0.032 ns after the tree (placement parasitics) | r03, r04 | open until routed |
| Hold, ff, 0.05 ns | 0 ns | worst +0.054 ns after the tree | r04 | open until routed |
| Ring clock 10 MHz | 0 ns | worst +51.2 ns | r02, placement | open until routed |
| Outline | 3:2 at 44% | 2586.72 x 1724.48 um, 44.0% | check_floorplan, r02 | met |
| Pins | spectrum west, trigger east, ring and scan south | as required | check_floorplan, r02 | met |
| Scan | full scan, 8 chains, none across domains | 7 x 790-791 clk flops, 986 ring_clk flops; shift simulation passes | r03, scripts/scan_shift.sh | met at placement |
| Layers | signals met1 to met4, met5 power only | flow settings and power grid | check_floorplan | open until routed |
| Clock tree insertion | 3.5 ns | 3.70 ns ss, 2.18 tt, 1.51 ff | r04, scripts/clock_tree_report | missed at ss |
| Clock skew | 0.6 ns | 0.44 ns ss, 0.29 tt, 0.21 ff | r04 | met on r02's placement |
| Hold buffers | 8% of cell area | 0.49% | r04, scripts/hold_buffer_area | met on r02's placement |
| Global route | no overflow | 31 overflows at bank 1's band edge | r05 | open |
| Static IR drop | 3% per rail | not run | | open |
| Port budgets | 5.5, 6.7, 40 ns | constrained from the mean clock arrival | signoff --early, both modes | open until routed |
| Bench, coverage, mutants | signoff function checks | pass; two mutant survivors | signoff --only bench,coverage,mutants | met on RTL |
| Kit-update ECO | no banned cell, 5% changes | not started | | open |
| Sign-off | SIGNOFF PASS | not run in full | | open |

The two mutant survivors are lost resets on pulse registers (noise_update in
beam_power and event_beat_repeated in spectrum_input) whose inputs are
cleared by the same reset while the clock runs. By that reasoning no port can
show them, and no test catches them (tb/README.rst).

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
sign-off groups `lock,design,bench,mutants`, the four-state simulation,
synthesis, floorplan and placement with scan stitching, the floorplan check,
the scan shift simulation, and `signoff run --early` on the placed database
in both modes. It takes about 25 minutes at 8 threads. Later stages run with
`make cts route final signoff`.

## Tools

The project needs the tools of this machine kind on PATH: `signoff` (the
sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, and the sky130A kit in `$PDK_ROOT` with
sky130_fd_sc_hd and sky130_sram_macros. Python 3.11 with NumPy runs the model,
and pytest its self-test (`.ci/run` installs it).
