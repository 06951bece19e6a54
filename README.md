# Shaoxing-BFT

Shaoxing-BFT is the frequency-domain beamforming self-trigger of an air-shower
radio station chip. It takes 64-bin spectra of eight antennas on a 256-bit
stream, turns them in eight 256x32 SRAMs so that every bin of all antennas is
read in one cycle, forms BEAMS = 3 beams per bin with 4-bit samples and 5-bit
phase-ramp weights, masks bins whose running median stands above a multiple
of the band mean, and sends a 64-bit trigger word when a beam's block power
rises above its tracked noise level. It is configured over a byte-wide
register ring. It is one block on sky130hd at 82.5 MHz.

![Routed layout, run r11](runs/img/layout.png)

## Status

The design is not signed off. The RTL, its specification, the reference model
and the testbench are complete at full size. `make signoff` builds the design
from RTL to a routed GDS with eight scan chains, a scripted clock tree, two
repair rounds after routing with sign-off's own extraction, then the
kit-update ECO, and signs off both databases.

Figures come from run r11 (runs/r11_closure.rst), built with `make signoff`
from an empty build folder at commit 6a0d9d6; it stopped in route_repair on a
placement check and continued in the same folder at 22af25c, which fixes that
check, so it is not one clean run at one commit. Its sign-off verdict as run
was SIGNOFF FAIL, on two stale pending rows (the SRAM input slew class, which
r11 closed) and on runs/signoff.csv, which still held r09's figures. With the
pending rows as committed since, `signoff run --record` on the same build
folder gave SIGNOFF PASS and wrote runs/signoff.csv. The design is still not
signed off, because the own clock tree check fails: clk skew
at ss is 0.722 ns against the 0.6 ns limit, because repair after routing
copied gate leaves to meet a 0.13 ns clock pin slew target. That target is
back at 0.14 ns, and the balanced tree of trial r12 (0.247 ns skew on the
placement estimate) has not yet been through a full run. Later commits
(ca7b170 the tree, 9c7e990, 2cad4e8 and 30fa91e the kit-update ECO stage)
are not in r11's figures. The ECO figures come from run r16
(runs/r16_eco_relief.rst), the ECO stage's commands of 30fa91e run by hand on
a copy of r11's final database, then the whole ECO sign-off on it; it failed
only on record, since runs/signoff.csv has no row for shaoxing_bft-eco. No
`make signoff` has yet run end to end at one commit since r11.

Closed since r09: slew at ss on SRAM inputs (no pin over 1.0 ns), the power
feed plan (met4 and met5 straps to the die edge, fed at the east, north and
south edges; 0.70% drop), the locked die-area goal, the renamed repair stages
(route_repair, route_repair_final). Open: clk skew at ss (limit), the 0.6 ns
kit-update setup margin (r11 has +0.310 ns, and the update costs it 0.69 ns),
the 0.4 ns skew and 3.3 ns insertion targets, the ECO database's sign-off,
the hand-off views of both databases from one run, and release 1.0.

| Target | Limit | Measured (r11) | Source | State |
|---|---|---|---|---|
| Throughput | one block per 64 cycles | 64 cycles per block | signoff bench, workload run | met |
| Trigger latency, port ready | 80 cycles | 75 cycles, worst of every run | signoff bench, goals | met |
| Size | 39,000 cells planned, BEAMS 3 to 5 | 58,250 logic cells at BEAMS = 3 (nearest) | signoff size | recorded in doc/plan.rst |
| Setup, ss 1.60 V 100C, 5% OCV, 0.35 ns | 0 ns | +0.310 ns func, +1.138 ns shift (r09: +0.038 func) | signoff slack, extracted | met; kit-update margin of 0.6 ns not reached |
| Hold, ff, 0.05 ns | 0 ns | +0.048 ns, both modes | signoff slack | met |
| Outline | 3:2 at 44%, die area goal | 2586.72 x 1724.48 um, 4,460,747 um2, 44.2% at the floorplan | check_floorplan, signoff goals | met, fixed at RTL freeze |
| Pins | spectrum west, trigger east, ring and scan south | as required | check_floorplan | met |
| Scan | full scan, 8 chains, none across domains | 7 x 793-794 clk flops, 986 ring_clk flops; shift simulation passes on the final netlist | scan_shift, crossings | met |
| Layers | signals met1 to met4, met5 power only | met | signoff routing, check_floorplan | met |
| Clock insertion, both modes | 3.5 ns | 3.126 ns ss, 1.705 tt, 1.110 ff | clock_tree_report, extracted | met, target 3.3 ns |
| Clock skew, both modes | 0.6 ns | 0.722 ns ss, 0.356 tt, 0.223 ff | clock_tree_report, extracted | open (signoff/pending) |
| Clock pin slew at tt | 150 ps | 131 ps | signoff clocks, clock_tree_report | met |
| Slew, capacitance, fanout | Liberty and SDC | no pin over its limit (r09: 41 SRAM inputs at ss) | signoff electrical | met |
| Hold buffers | 8% of cell area | 0.51% | hold_buffer_area | met |
| Global route | no overflow | 0 | flow | met |
| Antennas | none | none | signoff antenna | met |
| DRC, LVS | none | 0 markers; LVS clean | signoff drc, lvs | met |
| Static IR drop | 3% per rail | 0.70% (12.6 mV) on VDD, fed only at the die edge (doc/physical.rst, Power feed), at 120.5 mW | signoff ir, power | met |
| Port budgets | 5.5, 6.7, 40 ns | constrained from the mean clock arrival; port register skew within limits | signoff sdc, clocks | met |
| Bench, coverage, mutants, gate-level | signoff function checks | pass; 100% lines, 99.5% branches; two mutant survivors | signoff | met |
| RTL against netlist | equivalence | equiv and rtl pass | signoff equiv, rtl | met |
| Kit-update ECO | no banned cell, 5% changes, every target | on r11 (r16, stage commands of 30fa91e by hand): 0 of 311 banned cells left; 313 replacement cells shown apart; 539 changed cells (0.72%): 239 added, 0 removed, 207 resized, 93 moved; setup +0.054 ns func, +0.741 ns shift, hold +0.051 ns with the update; no slew pin over 1.0 ns; clock pin slew 137.9 ps; DRC 0, LVS clean, IR 0.73%; skew at ss 0.799 ns (own clock tree check) | eco_report, signoff shaoxing_bft-eco (30 passed, record failed: no csv row) | open: skew, record, not from `make signoff` |
| Sign-off | SIGNOFF PASS and own checks | SIGNOFF PASS with the committed pending file (record run on r11); own clock tree check fails on skew at ss | signoff run, own_checks.sh | open |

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

`make signoff` builds every stage to the GDS and the kit-update ECO (about 4
hours at 8 threads), runs `signoff run signoff/shaoxing_bft.toml` and the
project's own checks (scripts/own_checks.sh: scan shift, four-state, clock
tree, hold buffers, floorplan), each judged against `signoff/pending`, then
`signoff run signoff/shaoxing_bft-eco.toml`, the clock tree report on the ECO
database with the update's extraction, and scripts/eco_report on both
databases (banned cells, changed cells against the 5% budget, macros, pins,
hold buffers). `make handoff` writes the hand-off views of both the frozen
and the ECO database after sign-off (doc/integration.rst).

## Tools

The project needs the tools of this machine kind on PATH: `signoff` (the
sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Magic and Netgen (for sign-off's LVS), ImageMagick's
`convert` (for `make image`), and the sky130A kit in `$PDK_ROOT` with
sky130_fd_sc_hd and sky130_sram_macros. Python 3.11 with NumPy runs the model,
and pytest its self-test (`.ci/run` installs it).
