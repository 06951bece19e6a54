# Shaoxing-BFT

Shaoxing-BFT is the frequency-domain beamforming self-trigger of an air-shower
radio station chip. It takes 64-bin spectra of eight antennas on a 256-bit
stream, turns them in eight 256x32 SRAMs so that every bin of all antennas is
read in one cycle, forms BEAMS = 3 beams per bin with 4-bit samples and 5-bit
phase-ramp weights, masks bins whose running median stands above a multiple
of the band mean, and sends a 64-bit trigger word when a beam's block power
rises above its tracked noise level. It is configured over a byte-wide
register ring. It is one block on sky130hd at 82.5 MHz.

![Routed layout, final database of r18 and r19 (byte-identical)](runs/img/layout.png)

## Status

Signed off, release 1.0 (tag v1.0 on commit 501dfc7). Run r19, one
`make signoff THREADS=8` from an empty build folder at 501dfc7, gave SIGNOFF
PASS on both levels: the frozen design (shaoxing_bft, 30 checks passed) and
its kit-update ECO database (shaoxing_bft-eco, 31 checks passed, the frozen
check among them), with the locked limits compared, the goals check reading
the latency, throughput and die-area goals, and the record check matching
runs/signoff.csv. Every own check passed in the same run: scan shift,
four-state, clock tree, hold buffers and floorplan on the frozen database,
and the clock tree report, scan shift simulation and eco_report on the ECO
database. `signoff run --release` then passed on both levels on r19's build,
and `make handoff` wrote the hand-off views of both databases
(runs/r19_closure.rst). The RTL, its specification, the reference model and
the testbench are complete at full size.

`make signoff` builds the design from RTL to a routed GDS with eight scan
chains, a scripted clock tree, two repair rounds after routing with
sign-off's own extraction, then the kit-update ECO, and signs off both
databases. Runs repeat exactly at 8 threads: the output database of every
stage of r19 compares equal byte by byte with that of r18, and the GDS files
differ only in time stamps, so the worst paths, congestion map and layout
picture recorded for r18 at 6eaa9f3 (runs/r18_closure.rst) are r19's too.
The figures below are r19's, at 501dfc7.

Open: the 0.4 ns clk skew target of doc/physical.rst is missed at ss on the
frozen database (0.511 ns; the 0.6 ns limit is met, and the ECO database
meets the target at 0.390 ns). The SRAM timing rests on typical-only views.
Two mutant survivors stand as listed misses.

| Target | Limit | Measured (r19 at 501dfc7, frozen) | Source | State |
|---|---|---|---|---|
| Throughput | one block per 64 cycles | 64 cycles per block | signoff bench, workload run | met |
| Trigger latency, port ready | 80 cycles | 75 cycles, worst of every run | signoff bench, goals | met |
| Size | 39,000 cells planned, BEAMS 3 to 5 | 58,250 logic cells at BEAMS = 3 (nearest) | signoff size | recorded in doc/plan.rst |
| Setup, ss 1.60 V 100C, 5% OCV, 0.35 ns | 0 ns | +0.833 ns func, +1.155 ns shift | signoff slack, extracted | met, with the 0.6 ns kit-update margin |
| Hold, ff, 0.05 ns | 0 ns | +0.037 ns, both modes | signoff slack | met |
| Outline | 3:2 at 44%, die area goal | 2586.72 x 1724.48 um, 4,460,747 um2, 44.2% at the floorplan | check_floorplan, signoff goals | met, fixed at RTL freeze |
| Pins | spectrum west, trigger east, ring and scan south | as required | check_floorplan | met |
| Scan | full scan, 8 chains, none across domains | 793 and 6 x 794 clk flops, 986 ring_clk flops; shift simulation passes on both final netlists | scan_shift, crossings | met |
| Layers | signals met1 to met4, met5 power only | met | signoff routing, check_floorplan | met |
| Clock insertion, both modes | 3.5 ns | 2.957 ns ss, 1.691 tt, 1.113 ff | clock_tree_report, extracted | met, within the 3.3 ns target |
| Clock skew, both modes | 0.6 ns | 0.511 ns ss, 0.318 tt, 0.216 ff | clock_tree_report, extracted | met; 0.4 ns target missed at ss |
| Clock pin slew at tt | 150 ps | 136 ps | signoff clocks, clock_tree_report | met |
| Slew, capacitance, fanout | Liberty and SDC | no pin over its limit | signoff electrical | met |
| Hold buffers | 8% of cell area | 0.46% | hold_buffer_area | met |
| Global route | no overflow | 0 | flow | met |
| Antennas | none | none | signoff antenna | met |
| DRC, LVS | none | 0 markers; LVS clean | signoff drc, lvs | met |
| Static IR drop | 3% per rail | 0.71% (12.8 mV) on VDD, 0.66% on VSS, fed only at the die edge (doc/physical.rst, Power feed), at 122.5 mW | signoff ir, power | met |
| Port budgets | 5.5, 6.7, 40 ns | constrained from the mean clock arrival; port register skew within limits | signoff sdc, clocks | met |
| Bench, coverage, mutants, gate-level | signoff function checks | pass; 100% lines, 99.5% branches; two mutant survivors | signoff | met |
| RTL against netlist | equivalence | equiv and rtl pass | signoff equiv, rtl | met |
| Kit-update ECO | no banned cell, 5% changes, every target | 283 banned cells in the frozen database (281 dlygate4sd3_1, 2 xnor3_1), 0 left; 285 replacement cells shown apart; 392 changed cells (0.52%): 125 added, 1 removed, 230 resized, 36 moved; setup +0.294 ns func, +0.779 ns shift, hold +0.049 ns with the update; clk insertion 2.955 ns and skew 0.390 ns at ss; clock pin slew 135 ps; hold cells 0.90%; IR 0.74%; DRC 0, LVS clean; scan shift passes | eco_report, clock_tree_report, scan_shift, signoff shaoxing_bft-eco | met |
| Sign-off | SIGNOFF PASS and own checks, one clean run | r19: `make signoff` from an empty build folder at 501dfc7 gives SIGNOFF PASS on both levels, own checks and eco_report pass, exit 0; `--release` passes on both levels | signoff run, own_checks.sh, eco_report | met |

SRAM timing rests on the macros' typical-only views and is an estimate. The
two mutant survivors are lost resets on pulse registers (noise_update in
beam_power and event_beat_repeated in spectrum_input) whose inputs are
cleared by the same reset while the clock runs. By that reasoning no port can
show them, and no test catches them (tb/README.rst).

RTL freeze was declared at commit 6ff8369. One RTL change followed, in
5cdb0c6: a registered bank index per antenna in the read rotator, for the
kit-update timing report of run r10 (runs/r10_kit_update_trial.rst), where
the shared rotator select failed setup by 0.5 ns. The outline is fixed with
the freeze: die 2586.72 x 1724.48 um (4,460,747 um2), core 2566.34 x
1702.72 um (4,369,758 um2). Any later RTL change names, in its commit
message, the report, review row or failing test that calls for it.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | Specification: rates, pipeline, units, clocking, size, budgets |
| [doc/interface.rst](doc/interface.rst) | Ports, register map, arithmetic, collisions |
| [doc/physical.rst](doc/physical.rst) | Floorplan, pins, power grid, clock tree, scan, constraints, routing, sign-off |
| [doc/design_review.rst](doc/design_review.rst) | Review of the plan: failing cases and fixes |
| [doc/integration.rst](doc/integration.rst) | For the chip top: views (`make handoff`), clock latency, pins, power feed, resets, scan, register map |
| [runs/runs.rst](runs/runs.rst) | Table of flow runs and their records |

## Test

    make ci

This is the command that `.ci/run` calls. It runs the model's self-test, the
sign-off groups `lock,design,bench,mutants,coverage`, the four-state
simulation, synthesis, floorplan and placement with scan stitching, the
floorplan check, the scan shift simulation, and `signoff run --early` on the
placed database in both modes. It takes about 21 minutes at 8 threads.

`make signoff` builds every stage to the GDS and the kit-update ECO (3 hours
19 minutes at 8 threads in r19), runs `signoff run signoff/shaoxing_bft.toml`
and the project's own checks (scripts/own_checks.sh: scan shift, four-state,
clock tree, hold buffers, floorplan), each judged against `signoff/pending`,
then `signoff run signoff/shaoxing_bft-eco.toml`, the clock tree report on
the ECO database with the update's extraction, the scan shift simulation of
the ECO database, and scripts/eco_report on both databases (banned cells,
changed cells against the 5% budget, macros, pins, hold buffers). `make handoff` writes the hand-off views of both the frozen
and the ECO database after sign-off (doc/integration.rst).

## Tools

The project needs the tools of this machine kind on PATH: `signoff` (the
sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Magic and Netgen (for sign-off's LVS), ImageMagick's
`convert` (for `make image`), and the sky130A kit in `$PDK_ROOT` with
sky130_fd_sc_hd and sky130_sram_macros. Python 3.11 with NumPy runs the model,
and pytest its self-test (`.ci/run` installs it).
