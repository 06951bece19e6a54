# Shaoxing-BFT

Shaoxing-BFT is the frequency-domain beamforming self-trigger of an air-shower
radio station chip. It takes 64-bin spectra of eight antennas on a 256-bit
stream, turns them in eight 256x32 SRAMs so that every bin of all antennas is
read in one cycle, forms BEAMS = 3 beams per bin with 4-bit samples and 5-bit
phase-ramp weights, masks bins whose running median stands above a multiple
of the band mean, and sends a 64-bit trigger word when a beam's block power
rises above its tracked noise level. It is configured over a byte-wide
register ring. It is one block on sky130hd at 82.5 MHz.

![Routed layout, run r09](runs/img/layout.png)

## Status

The design is not signed off. The RTL, its specification, the reference model
and the testbench are complete at full size, and RTL freeze is declared (see
below). `make final` takes the design from RTL to a routed GDS with eight scan
chains, a scripted clock tree, no global-routing overflow, two ECO rounds on
the routed database with sign-off's own extraction, and no DRC or LVS fault.
The last full `signoff` run (r09) meets setup and hold in both modes at every
corner, and every check but one passes on the design. The one miss stands in
`signoff/pending` with its figures: slew at ss on 41 SRAM input pins, worst
1.168 ns against the SDC's 1.0 ns. The kit-update ECO has not started.

Figures come from run r09, listed in runs/runs.rst with the earlier runs:
the flow of commit 5acdb02 up to routing, the first ECO round of aa7d350
(r08), and the second ECO round and final stage of 94ba32c, with a full
sign-off run. `make signoff` from a clean checkout of 94ba32c runs both ECO
rounds with the shared code of that commit; it has not been run end to end,
and by reasoning it reaches the same second-round input (runs/r09_eco_finish.rst).
Bench figures are the same on every run.

| Target | Limit | Measured (r09) | Source | State |
|---|---|---|---|---|
| Throughput | one block per 64 cycles | 64 cycles per block | signoff bench, workload run | met |
| Trigger latency, port ready | 80 cycles | 75 cycles, every block of every run | signoff bench | met |
| Size | 39,000 cells planned, BEAMS 3 to 5 | 56,614 logic cells at BEAMS = 3 (nearest; 56,811 at the first synthesis) | signoff size | recorded in doc/plan.rst |
| Setup, ss 1.60 V 100C, 5% OCV, 0.35 ns | 0 ns | +0.038 ns func, +1.084 ns shift (r07: -0.205 func) | signoff slack, extracted | met |
| Hold, ff, 0.05 ns | 0 ns | +0.053 ns, both modes, every corner | signoff slack | met |
| Outline | 3:2 at 44% | 2586.72 x 1724.48 um, 43.98% at the floorplan | check_floorplan | met, fixed at RTL freeze |
| Pins | spectrum west, trigger east, ring and scan south | as required | check_floorplan | met |
| Scan | full scan, 8 chains, none across domains | 7 x 790-791 clk flops, 986 ring_clk flops; shift simulation passes on the final netlist | scan_shift, crossings | met |
| Layers | signals met1 to met4, met5 power only | met | signoff routing, check_floorplan | met |
| Clock insertion, both modes | 3.5 ns | 2.819 ns ss, 1.542 tt, 1.017 ff | clock_tree_report, extracted | met |
| Clock skew, both modes | 0.6 ns | 0.572 ns ss, 0.282 tt, 0.189 ff | clock_tree_report, extracted | met, over the 0.4 ns target |
| Clock pin slew at tt | 150 ps | 139 ps (r08: 193 ps on 4 ring_clk pins) | signoff clocks, clock_tree_report | met |
| Slew, capacitance, fanout | Liberty and SDC | 41 SRAM input pins over 1.0 ns at ss, worst 1.168 ns (r07: 1,898 pins, r08: 266); every port buffered | signoff electrical | open |
| Hold buffers | 8% of cell area | 0.42% | hold_buffer_area | met |
| Global route | no overflow | 0 | flow | met |
| Antennas | none | none (r08: 1 net) | signoff antenna | met |
| DRC, LVS | none | 0 markers; LVS clean | signoff drc, lvs | met |
| Static IR drop | 3% per rail | 0.055% (1.0 mV) with ideal feeds over every met5 pin, at 122 mW | signoff ir, power | met, estimate |
| Port budgets | 5.5, 6.7, 40 ns | constrained from the mean clock arrival; port register skew within limits | signoff sdc, clocks | met |
| Bench, coverage, mutants, gate-level | signoff function checks | pass; 100% lines, 99.5% branches; two mutant survivors | signoff | met |
| RTL against netlist | equivalence | equiv and rtl pass | signoff equiv, rtl | met |
| Kit-update ECO | no banned cell, 5% changes | not started | | open |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL as run: 26 checks pass; antenna, clocks and electrical failed on pending rows that r09 closed, and electrical also on the listed slew miss. With signoff/pending as committed since, the three checks read OPEN and PASS (see runs/r09_eco_finish.rst) | signoff run | open |

The IR figure feeds each rail over all its met5 pin shapes, with no bump or
pad plan, so it is only a floor. SRAM timing rests on the macros' typical-only
views and is an estimate. The two mutant survivors are lost resets on pulse
registers (noise_update in beam_power and event_beat_repeated in
spectrum_input) whose inputs are cleared by the same reset while the clock
runs. By that reasoning no port can show them, and no test catches them
(tb/README.rst).

RTL freeze is declared at commit 6ff8369, where the RTL was last changed. The
outline is fixed with it: die 2586.72 x 1724.48 um (4,460,732 um2), core
2566.34 x 1702.72 um (4,369,758 um2), 43.98% starting utilization. Any later
RTL change names, in its commit message, the report, review row or failing
test that calls for it.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | Specification: rates, pipeline, units, clocking, size, budgets |
| [doc/interface.rst](doc/interface.rst) | Ports, register map, arithmetic, collisions |
| [doc/physical.rst](doc/physical.rst) | Floorplan, pins, power grid, clock tree, scan, constraints, routing, sign-off |
| [doc/design_review.rst](doc/design_review.rst) | Review of the plan: failing cases and fixes |
| [runs/runs.rst](runs/runs.rst) | Table of flow runs and their records |

## Test

    make ci

This is the command that `.ci/run` calls. It runs the model's self-test, the
sign-off groups `lock,design,bench,mutants,coverage`, the four-state
simulation, synthesis, floorplan and placement with scan stitching, the
floorplan check, the scan shift simulation, and `signoff run --early` on the
placed database in both modes. It takes about 25 minutes at 8 threads.

`make signoff` builds every stage to the GDS (about 3 hours at 8 threads),
runs `signoff run signoff/shaoxing_bft.toml` and then the project's own checks
(scripts/own_checks.sh: scan shift, four-state, clock tree, hold buffers,
floorplan), each judged against `signoff/pending`.

## Tools

The project needs the tools of this machine kind on PATH: `signoff` (the
sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Magic and Netgen (for sign-off's LVS), ImageMagick's
`convert` (for `make image`), and the sky130A kit in `$PDK_ROOT` with
sky130_fd_sc_hd and sky130_sram_macros. Python 3.11 with NumPy runs the model,
and pytest its self-test (`.ci/run` installs it).
