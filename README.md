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

## Releases

| Release | Databases | Register map | Commit | Run | State |
|---|---|---|---|---|---|
| 1.0 | frozen (build/final), kit-update ECO (build/eco) | version 1 | 501dfc7 | r19, one `make signoff` from an empty build folder | signed off: SIGNOFF PASS on shaoxing_bft and shaoxing_bft-eco, every own check passed, `--release` passed on both; carries the core-reset handshake defect (Status) |
| 1.1 | mask-spread ECO (build/spread), built from the kit-update ECO database | version 2 (CONTROL.mask_spread) | f12e113 | r26, one `make signoff` from an empty build folder (runs/r26_release.rst) | signed off: SIGNOFF PASS on shaoxing_bft, shaoxing_bft-eco and shaoxing_bft-spread, every own check passed, `--release` passed on shaoxing_bft-spread; carries the core-reset handshake defect (Status) |
| 1.2 | spare-cell ECO (build/spares), built from the mask-spread database | version 2 | 616744f | r29, one `make signoff` from an empty build folder (runs/r29_release.rst) | signed off: SIGNOFF PASS on shaoxing_bft, shaoxing_bft-eco, shaoxing_bft-spread and shaoxing_bft-spares, every own check passed, `--release` passed on shaoxing_bft-spares; three design targets of the stage missed (signoff/pending); carries the core-reset handshake defect (Status) |
| 1.2.1 | core-reset handshake ECO (build/handshake), built from the spare-cell database | version 2 | none yet | trials r33 to r35 (runs/r35_handshake.rst) | open: SIGNOFF PASS on shaoxing_bft-handshake and every own check passed on a trial database (r35) whose earlier stages come from a build of 6909ef2; the release run (`make signoff` from an empty build folder) has not run |
| 1.3 | all-beam veto ECO (build/veto), built from the spare-cell database in metal and via layers alone | version 3 (CONTROL.all_beam_veto) | none | trials r31 and r32 (runs/r31_veto_trial.rst, runs/r32_veto_route.rst), stage scripts of 6909ef2 | not built: outside the build since release 1.2.1 was begun; at 6909ef2 the ECO stage finished in trial r32, whose sign-off failed electrical and routing |

The repository holds no release tag; a release is named by its commit and run.

## Status

Release 1.0 is signed off. Run r19, one `make signoff THREADS=8` from an
empty build folder at 501dfc7, gave SIGNOFF PASS on both levels: the frozen
design (shaoxing_bft, 30 checks passed) and its kit-update ECO database
(shaoxing_bft-eco, 31 checks passed, the frozen check among them), with the
locked limits compared, the goals check reading the latency, throughput and
die-area goals, and the record check matching runs/signoff.csv. Every own
check passed in the same run, `signoff run --release` passed on both levels,
and `make handoff` wrote the views of both databases (runs/r19_closure.rst).
Runs r20 and r26 rebuilt both databases from empty build folders and signed
them off again with the same figures.

Release 1.1 adds CONTROL.mask_spread, which excludes the neighbours of masked
bins from the beam power (doc/interface.rst, Bin mask), by a functional ECO on
the kit-update ECO database (doc/physical.rst, Mask-spread ECO). The change is
specified, its patch (eco/mask_spread.patch) carries the RTL, model, bench and
cases, and `make spread` builds the database. On the patched copy the bench
passes (12 runs, latency 75, 64 cycles per block), the model self-test passes
(112 tests), mutants leave only release 1.0's two survivors, coverage is 100%
of lines and 99.5% of branches, and the four-state simulation passes.
Release 1.1 is signed off. The mask-spread database of run r26 (`make
signoff` from an empty build folder; its spread stages ran the scripts of
f12e113) is byte-identical to that of trial run r25 (runs/r22_spread.rst).
r26 gave SIGNOFF PASS on shaoxing_bft-spread (31 checks passed, with the
locked limits, the goals and the record of r25), and `signoff run
--release` passed on it. The level passes
equivalence with the patched synthesis, the frozen check (ports, pins, pin
order, outline and logic kept), rtl, gate-level simulation, DRC, LVS and IR
(0.738% on VDD, 0.689% on VSS at 125.3 mW), with setup +0.299 ns at func ss
(the kit-update database's own SRAM read path; the new endpoints have
+0.693 ns and more) and hold +0.052 ns at ff. scripts/spread_checks.sh
passes: 0 banned cells, 83 changed cells beyond the 210 cells of the new
logic (0.11% against the 1% target), clk insertion 2.958 ns and skew
0.393 ns at ss in both modes, scan shift of all eight chains (794, 794, 794,
795, 795, 795, 794 clk flops and 987 ring_clk flops), hold buffers 0.91% by
cell function, and the four-state simulation. Placement is not kept: the
repair of the new nets resized 17 start cells that drive them, and
legalization shifted some of them.

Release 1.2 adds 206 groups of 14 tied spare cells to the mask-spread
database by a scripted ECO stage (`make spares`, flow/spares_eco.tcl;
doc/physical.rst, Spare-cell groups), so that later changes can be made in
metal alone. Its level, shaoxing_bft-spares, keeps the ports, pins, pin
order, outline, logic, placement and clock tree of the mask-spread database,
with spare_* as the only exception. Release 1.2 is signed off. Run r29, one
`make signoff THREADS=8` from an empty build folder at 616744f, gave SIGNOFF
PASS on all four levels (30, 31, 31 and 31 checks passed, lock and record
compared), every own check passed, and `signoff run --release` passed on
shaoxing_bft-spares (runs/r29_release.rst). Its databases are byte-identical
to r28's. scripts/spares_report passes and reports three misses of the
stage's own design targets, which stand in signoff/pending after three
attempts at the diode target (runs/r30_spares_targets.rst): antenna repair
added six diodes on start nets that routing took up again, 86 of 206 groups
have no clock leaf with 40 ps of headroom within 30 um (SP-2), and one
control-unit repeater in a blocked SRAM gap is 178.5 um from a group against
100 um. Every standard cell is within 200 um of a group, no start cell was
added, removed, resized or moved, setup is +0.297 ns, hold +0.052 ns and clk
skew 0.395 ns at ss.

`make signoff` builds the design from RTL to a routed GDS with eight scan
chains, a scripted clock tree, two repair rounds after routing with
sign-off's own extraction, then the kit-update ECO, the mask-spread ECO and
the spare-cell ECO, and signs off all four databases. Runs repeat exactly at 8 threads, given on
the command line (`make signoff THREADS=8`), because the stage stamps include
make's command-line variables. The frozen and kit-update figures below are
r19's, at 501dfc7; r20, r26 and r29 repeat them. The mask-spread figures are
r26's, and r29 repeats them. The spare-cell figures are r29's, at 616744f.

Open for release 1.2: the three missed design targets of the spare-cell
stage above (signoff/pending). Each now has a key of its own
(spares_target_diodes, spares_target_leaf, spares_target_unit_spread), so a
failure of scripts/spares_report itself is never excused by them;
scripts/spares_checks.sh counted a failing limit item of spares_report as an
unlisted failure on a bad scratch database with the three rows present.

Releases 1.0 to 1.2 share a defect of the commit and snapshot handshakes: a
core reset that comes after the clk side has answered a request can let the
ring side close the request on that old answer, so a commit is lost
(STATUS.core_reset reads 1 and the active setting is at its defaults) or a
snapshot returns counters from before the reset, and the holding copy can be
torn. doc/integration.rst gives the workaround for those releases.

Release 1.2.1 mends it (doc/interface.rst, Core reset during a request;
doc/plan.rst, Configuration crossing) by a functional ECO on the spare-cell
database (doc/physical.rst, Core-reset handshake ECO). The ring side follows
the core reset through a reset synchronizer of its own and one more
synchronizer, withdraws an open request while the core is in reset and raises
it again once the core runs, and keeps a request open two ring_clk cycles
after its answer falls, so that a reset seen an edge late still finds it
open. The clk side takes a request after a core reset only once it has seen
it low from a refilled synchronizer. The change is
eco/core_reset_handshake.patch on top of the mask-spread patch, with fourteen
new registers. Closed: the specification, the patch, and the review of the
mend (doc/design_review.rst, HS-1 to HS-3; the serious row was mended before
the bench was final). `signoff run signoff/shaoxing_bft-handshake.toml --only
lock,design,bench,mutants,coverage` on the patched copy at 1eadd74 passes:
design 14 of 14, bench 16 of 16 (latency 75, 64 cycles per block), coverage
100% of lines and 99.50% of branches, and mutants with release 1.0's two
survivors alone. The bench's core_reset run sweeps the core reset across 243
commits and snapshots (5 and 300 clk cycles) and fails on the mask-spread
copy. The model self-test (112 tests) and the four-state simulation pass on
the copy. The ECO stage (`make handshake`, flow/handshake_eco.tcl) and its
sign-off configuration (signoff/shaoxing_bft-handshake.toml, with
scripts/handshake_checks.sh) are written. In run r33 (runs/r33_handshake_trial.rst) the
stage's netlist edits and scan splices ran on a placed database of 6909ef2's
flow, and the stage ran up to its detailed route on that build's
route-stage database, before the frozen flow's repair rounds, which found and
mended three faults of the stage (a hold buffer shared with a scan input,
long new nets, port nets carrying the long wire).

In run r35 (runs/r35_handshake.rst) the stage as committed at 2a82b2c ran on
a spare-cell database rebuilt by `make spares` at 6909ef2, whose stage
scripts up to the spare-cell stage are those of this commit, and `signoff
run signoff/shaoxing_bft-handshake.toml --record` on the result gave SIGNOFF
PASS (30 checks passed, DRC and LVS among them), and `--release` on the same
database passed 31 with the record compared. scripts/handshake_checks.sh
gave 0 unlisted failures. The figures: setup +0.290 ns at func ss (a start
path from bank 2's read register, +0.297 ns on the spare-cell level), hold
+0.052 ns at ff, clk insertion 2.973 ns and skew 0.401 ns at ss (the
0.4 ns design target missed by 1 ps, the 0.6 ns limit met), clock pin slew
147 ps at tt, IR drop 0.74% on VDD at 125.4 mW, 45 new-logic cells and 193
other added cells (2 hold buffers and 191 antenna diodes; 0.25% against
1%), no start cell moved, removed or resized, and scan shift of eight chains
(795 x 7 clk, 997 ring_clk). Most of the diodes sit on the scan splices of
the four new clk registers, which run up to 992 um. Open: the release run,
one `make signoff` from an empty build folder that builds every level at one
commit, then `signoff run --release` on the handshake level and `make
handoff`. Until then release 1.2.1 is not signed off.

Release 1.3 (CONTROL.all_beam_veto in the metal and via layers alone; map
version 3) is outside the build since the mend was begun. Its patch,
eco/all_beam_veto.patch, applies on top of the mask-spread patch alone and
does not carry the mend. Its stage scripts (flow/veto_*), sign-off
configuration (signoff/shaoxing_bft-veto.toml) and own checks
(scripts/veto_checks.sh, scripts/veto_report, scripts/veto_timing,
scripts/mask_diff) stay in the tree and run at 6909ef2, where `make veto` and
`make veto-function` build them; since then only the veto configuration's
holding-register reason has changed. At that commit the specification, the
patch and its bench passed, the stage finished in trial r32
(runs/r32_veto_route.rst), and sign-off of the trial database failed
electrical (five long new nets, worst slew 1.652 ns against 1 ns at ss) and
routing and drc (m3.2 at two met3 anchor vias); the new nets also used met1
beyond pin stubs, which VT-4 does not allow.

Open: the 0.4 ns clk skew target of doc/physical.rst is missed at ss on the
frozen database (0.511 ns; the 0.6 ns limit is met, and both ECO databases
meet the target). The SRAM timing rests on typical-only views. Two mutant
survivors stand as listed misses.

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
| Hold buffers | 8% of cell area | 0.79%, buffer and delay cells on data nets added after the tree (an upper bound) | hold_buffer_area, eco_report | met |
| Global route | no overflow | 0 | flow | met |
| Antennas | none | none | signoff antenna | met |
| DRC, LVS | none | 0 markers; LVS clean | signoff drc, lvs | met |
| Static IR drop | 3% per rail | 0.71% (12.8 mV) on VDD, 0.66% on VSS, fed only at the die edge (doc/physical.rst, Power feed), at 122.5 mW | signoff ir, power | met |
| Port budgets | 5.5, 6.7, 40 ns | constrained from the mean clock arrival; port register skew within limits | signoff sdc, clocks | met |
| Bench, coverage, mutants, gate-level | signoff function checks | pass; 100% lines, 99.5% branches; two mutant survivors | signoff | met |
| RTL against netlist | equivalence | equiv and rtl pass | signoff equiv, rtl | met |
| Kit-update ECO | no banned cell, 5% changes, every target | 283 banned cells in the frozen database (281 dlygate4sd3_1, 2 xnor3_1), 0 left; 285 replacement cells shown apart; 392 changed cells (0.52%): 125 added, 1 removed, 230 resized, 36 moved; setup +0.294 ns func, +0.779 ns shift, hold +0.049 ns with the update; clk insertion 2.955 ns and skew 0.390 ns at ss; clock pin slew 135 ps; hold cells 0.90%; IR 0.74%; DRC 0, LVS clean; scan shift passes | eco_report, clock_tree_report, scan_shift, signoff shaoxing_bft-eco | met |
| Mask-spread ECO | no banned cell, 1% changes beyond the new logic, every target | r26 (byte-identical to r25): 0 banned cells; 210 new-logic cells; 83 changed cells (0.11%): 66 added, 17 resized, 0 removed, 0 moved; setup +0.299 ns func, hold +0.052 ns; clk insertion 2.958 ns and skew 0.393 ns at ss; clock pin slew 135 ps; hold cells 0.91%; IR 0.74%; DRC 0, LVS clean; scan shift passes; latency 75 cycles | eco_report, clock_tree_report, scan_shift, signoff shaoxing_bft-spread | met |
| Spare-cell ECO (release 1.2) | groups complete and tied, spread 200 um (100 um over the control units), leaf within 30 um, no start cell changed, every target | r29 at 616744f (byte-identical to r28): 206 groups of 14 cells, all complete, tied and inside 20 um boxes; every standard cell within 200 um (worst 199.5 um); 12,594 of 12,595 control-unit cells within 100 um (one repeater in a blocked SRAM gap at 178.5 um); 120 of 206 groups within 30 um of a leaf with 40 ps headroom; 0 start cells added, removed, resized or moved, 6 antenna diodes added on rerouted nets; setup +0.297 ns, hold +0.052 ns; clk skew 0.395 ns at ss; IR 0.738%; DRC 0, LVS clean; scan shift passes | spares_report, eco_report, clock_tree_report, scan_shift, signoff shaoxing_bft-spares | all limits met; three design targets of the stage missed (SP-2 leaf, one cell's spread, diodes), listed in signoff/pending |
| Sign-off | SIGNOFF PASS and own checks, one clean run | r19: `make signoff` from an empty build folder at 501dfc7 gives SIGNOFF PASS on both levels, own checks and eco_report pass, exit 0; `--release` passes on both levels. r26: `make signoff` from an empty build folder with the stage inputs of f12e113 gives SIGNOFF PASS on all three levels, every own check passes, exit 0; `--release` passes on shaoxing_bft-spread. r29: `make signoff` from an empty build folder at 616744f gives SIGNOFF PASS on all four levels, every own check passes, exit 0; `--release` passes on shaoxing_bft-spares | signoff run, own_checks.sh, spread_checks.sh, spares_checks.sh | met |

SRAM timing rests on the macros' typical-only views and is an estimate. The
two mutant survivors are lost resets on pulse registers (noise_update in
beam_power and event_beat_repeated in spectrum_input) whose inputs are
cleared by the same reset while the clock runs. By that reasoning no port can
show them, and no test catches them (tb/README.rst).

RTL freeze was declared at commit 6ff8369. One change to rtl/ followed, in
5cdb0c6: a registered bank index per antenna in the read rotator, for the
kit-update timing report of run r10 (runs/r10_kit_update_trial.rst), where
the shared rotator select failed setup by 0.5 ns. Later function changes are
patches applied to a copy (eco/), and rtl/ still builds release 1.0. The
handshake mend of eco/core_reset_handshake.patch answers a failing bench
case, the core reset swept across a commit and a snapshot, which fails on the
mask-spread copy. The outline is fixed with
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
simulation, the release 1.2.1 patched copy's model self-test and bench (`make
handshake-function`, whose bench runs include those of release 1.1),
synthesis, floorplan and placement with scan stitching, the floorplan check,
the scan shift simulation, and `signoff run --early` on the placed database in
both modes. At 8d9c366 it took 40 minutes (exit 0) in a clean clone at 6
threads (THREADS=6 in the environment), with an 8-thread build of the frozen
stages sharing the machine;
with the machine to itself it took about 22 minutes at earlier commits.

`make signoff THREADS=8` builds every stage to the GDS and the four ECO
stages (kit update, mask spread, spare cells, core-reset handshake). It runs
`signoff run signoff/shaoxing_bft.toml` and the project's own checks
(scripts/own_checks.sh: scan shift, four-state, clock tree, hold buffers,
floorplan), then `signoff run signoff/shaoxing_bft-eco.toml` with the clock
tree report, scan shift simulation and scripts/eco_report on the ECO
database, then `signoff run signoff/shaoxing_bft-spread.toml` with
scripts/spread_checks.sh on the mask-spread database, then `signoff run
signoff/shaoxing_bft-spares.toml` with scripts/spares_checks.sh (clock tree,
scripts/spares_report, scan shift, eco_report, floorplan, four-state) on the
spare-cell database, and last `signoff run
signoff/shaoxing_bft-handshake.toml` with scripts/handshake_checks.sh (clock
tree, scan shift, eco_report against the spare-cell database, floorplan,
four-state) on the handshake database, each judged against `signoff/pending`.
Each level is signed off while the next ECO stage builds. The handshake
stage at this commit passed sign-off on a trial build (r35), and the four
levels of release 1.2 are built by the same scripts as in r29. r29 took 5
hours 4 minutes for four levels at 8 threads. On the machine of r34 and r35
the stages up to the spare-cell database took about 8.3 hours at 8 threads,
so a release run there spans more than one working window; the stage stamps
let a second `make signoff` at the same commit take up the stages already
built. `make handoff` writes the
hand-off views of all five databases after sign-off (doc/integration.rst); it
took 17 minutes in r29 at 4 threads for four.

## Tools

The project needs the tools of this machine kind on PATH: `signoff` (the
sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Magic and Netgen (for sign-off's LVS), ImageMagick's
`convert` (for `make image`), and the sky130A kit in `$PDK_ROOT` with
sky130_fd_sc_hd and sky130_sram_macros. Python 3.11 with NumPy runs the model,
and pytest its self-test (`.ci/run` installs it).
