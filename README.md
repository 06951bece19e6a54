# Shaoxing-BFT

Shaoxing-BFT is the frequency-domain beamforming self-trigger of an air-shower
radio station chip. It takes 64-bin spectra of eight antennas on a 256-bit
stream, turns them in eight 256x32 SRAMs so that every bin of all antennas is
read in one cycle, forms BEAMS = 3 beams per bin with 4-bit samples and 5-bit
phase-ramp weights, masks bins whose running median stands above a multiple
of the band mean, and sends a 64-bit trigger word when a beam's block power
rises above its tracked noise level. It is configured over a byte-wide
register ring. It is one block on sky130hd at 82.5 MHz.

![Routed layout of the release 1.2.1 database, runs r35 and r36 (byte-identical), new cells in green](runs/img/r35_handshake.png)

## Releases

Each release is a database that `make signoff` builds from the one before it,
named by its commit and the run that signed it off. The repository holds no
release tag.

| Release | Database | Register map | Commit | Run | State |
|---|---|---|---|---|---|
| 1.0 | frozen (build/final) and kit-update ECO (build/eco) | version 1 | 501dfc7 | r19 (runs/r19_closure.rst) | signed off |
| 1.1 | mask-spread ECO (build/spread) | version 2 (CONTROL.mask_spread) | f12e113 | r26 (runs/r26_release.rst) | signed off |
| 1.2 | spare-cell ECO (build/spares) | version 2 | 616744f | r29 (runs/r29_release.rst) | signed off; three design targets of the stage missed |
| 1.2.1 | core-reset handshake ECO (build/handshake) | version 2 | 6d4395e | r36 (runs/r36_release.rst) | signed off |
| 1.3 | all-beam veto ECO (build/veto) | version 3 (CONTROL.all_beam_veto) | none | trials r31, r32 | not built |

Releases 1.0 to 1.2 carry a defect of the commit and snapshot handshakes: a
core reset that comes after the clk side has answered a request can let the
ring side close the request on that old answer. A commit is then lost, or a
snapshot returns counters from before the reset, and the holding copy can be
torn. doc/integration.rst gives the workaround for those releases. Release
1.2.1 mends it (doc/interface.rst, Core reset during a request) with fourteen
new registers, placed and routed by a functional ECO on the spare-cell
database (doc/physical.rst, Core-reset handshake ECO), so every mask layer
changes.

Release 1.3 adds CONTROL.all_beam_veto in the metal and via layers alone. It
is outside the build since the handshake mend was begun, and its patch does
not carry the mend. Its stage scripts (flow/veto_*), sign-off configuration
(signoff/shaoxing_bft-veto.toml) and own checks (scripts/veto_checks.sh and
the scripts that it calls) stay in the tree and run at 6909ef2, where `make
veto` and `make veto-function` build them. At that commit the stage finished
in trial r32, whose sign-off failed electrical (worst new-net slew 1.652 ns
against 1 ns at ss) and routing and drc (m3.2 at two met3 anchor vias).

## Status

Releases 1.0 to 1.2.1 are signed off. Run r36 (runs/r36_release.rst) built
every database from an empty build folder at 6d4395e, the stages up to final
in a first make invocation at f0abbec with the same stage inputs, and `make
signoff THREADS=8` gave SIGNOFF PASS on all five levels (shaoxing_bft,
shaoxing_bft-eco, shaoxing_bft-spread, shaoxing_bft-spares and
shaoxing_bft-handshake), with the lock and the record of runs/signoff.csv
compared, and 0 unlisted failures of the project's own checks on every
level. `signoff run --release` passed on shaoxing_bft-handshake, and the
five commands of `make handoff`, each run once its level was signed off,
wrote the views of all five databases. The databases are
byte-identical to those of the base build of r35, so r35's picture above
shows the release 1.2.1 database (new cells in green).

Open:

- The clk skew design target of 0.4 ns (doc/physical.rst, Clock tree) is
  missed at ss on the frozen database (0.511 ns) and on the handshake
  database (0.401 ns). The 0.6 ns limit is met on every database.
- Three design targets of the spare-cell stage stand in signoff/pending after
  three attempts (runs/r30_spares_targets.rst): six antenna diodes on start
  nets that routing took up again, 86 of 206 groups without a clock leaf with
  40 ps of headroom within 30 um, and one control-unit repeater 178.5 um from
  a group against 100 um.
- The handshake ECO adds 191 antenna diodes, most of them on the scan splices
  of its four clk registers, which run up to 992 um. A repeater in each
  splice would need fewer.
- Setup at func ss is +0.290 ns on the handshake database against
  +0.297 ns on the spare-cell database, on a start path with no new cell:
  the ECO's detailed route changed the clock root's wire (192.0 to
  199.6 fF), which delays the path's launch clock more than its capture
  clock (runs/r36_release.rst).
- The patched copies' design.json names their files under build/, so the
  function groups of the ECO levels run only in a checkout whose build/
  holds the patched copy.
- The SRAM timing rests on the macros' typical-only views, so every figure on
  a macro path is an estimate.
- Two mutant survivors stand as listed misses: lost resets on the pulse
  registers noise_update (beam_power) and event_beat_repeated
  (spectrum_input), whose inputs are cleared by the same reset while the
  clock runs, so no port can show them (tb/README.rst).

## Targets

Measured by r19 at 501dfc7 on release 1.0 (the frozen database, and the
kit-update ECO database in the ECO rows) and by r36 at 6d4395e on the release
1.2.1 handshake database. r36 repeats r19's figures on the frozen and
kit-update databases.

| Target | Limit | Release 1.0 (r19) | Release 1.2.1 (r36) | Source |
|---|---|---|---|---|
| Throughput | one block per 64 cycles | 64 cycles per block | 64 | signoff bench, workload run |
| Trigger latency, port ready | 80 cycles | 75 cycles | 75 | signoff bench, goals |
| Size | 39,000 cells planned, BEAMS 3 to 5 | 58,250 logic cells at BEAMS = 3 | 58,079 logic cells | signoff size (doc/plan.rst) |
| Setup, ss 1.60 V 100C, 5% OCV, 0.35 ns | 0 ns | +0.833 ns func, +1.155 ns shift | +0.290 ns func, +0.795 ns shift | signoff slack, extracted |
| Hold, ff, 0.05 ns | 0 ns | +0.037 ns | +0.052 ns | signoff slack |
| Outline | 3:2 at 44% | 2586.72 x 1724.48 um, 44.2% at the floorplan | kept | check_floorplan, signoff frozen |
| Pins | spectrum west, trigger east, ring and scan south | as required | kept | check_floorplan, signoff frozen |
| Scan | full scan, none across domains | 8 chains, 793 to 794 clk flops, 986 ring_clk | 8 chains, 795 clk flops each, 997 ring_clk | scan_shift, crossings |
| Layers | signals met1 to met4 | met | met | signoff routing |
| Clock insertion, both modes | 3.5 ns | 2.957 ns ss | 2.973 ns ss | clock_tree_report, extracted |
| Clock skew, both modes | 0.6 ns | 0.511 ns ss | 0.401 ns ss | clock_tree_report, extracted |
| Clock pin slew at tt | 150 ps | 136 ps | 147 ps | signoff clocks, clock_tree_report |
| Slew, capacitance, fanout | Liberty and SDC | none over | none over | signoff electrical |
| Hold buffers | 8% of cell area | 0.79% | 0.90% | hold_buffer_area |
| Antennas, DRC, LVS | none | none; 0 markers; clean | none; 0 markers; clean | signoff antenna, drc, lvs |
| Static IR drop | 3% per rail | 0.71% VDD, 0.66% VSS at 122.5 mW | 0.74% VDD, 0.69% VSS at 125.4 mW | signoff ir, power |
| Port budgets | 5.5, 6.7, 40 ns | met | met | signoff sdc, clocks |
| Function | bench, coverage, mutants, gate level, equivalence | pass; 100% lines, 99.5% branches | pass; 100% lines, 99.5% branches | signoff |
| Kit-update ECO (release 1.0) | no banned cell, 5% changes | 283 banned cells replaced, 0 left; 392 changed cells (0.52%) | 0 banned cells | eco_report |
| ECO change budgets | 1% beyond new logic (1.1, 1.2.1), no start cell changed (1.2) | 1.1: 83 cells (0.11%); 1.2: 0 start cells, six diodes | 1.2.1: 45 new-logic cells and 193 other added cells (0.25%: 191 antenna diodes, 2 hold buffers), no start cell moved, removed or resized | eco_report, spares_report |

## RTL freeze

RTL freeze was declared at commit 6ff8369. One change to rtl/ followed, in
5cdb0c6: a registered bank index per antenna in the read rotator, for the
kit-update timing report of run r10 (runs/r10_kit_update_trial.rst), where
the shared rotator select failed setup by 0.5 ns. Later function changes are
patches in eco/ that make applies to a copy, and rtl/ still builds release
1.0. The handshake mend (eco/core_reset_handshake.patch) answers a failing
bench case, the core reset swept across a commit and a snapshot, which fails
on the mask-spread copy. The outline is fixed with the freeze: die 2586.72 x
1724.48 um, core 2566.34 x 1702.72 um. Any later RTL change names, in its
commit message, the report, review row or failing test that calls for it.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | Specification: rates, pipeline, units, clocking, size, budgets |
| [doc/interface.rst](doc/interface.rst) | Ports, register map, arithmetic, collisions |
| [doc/physical.rst](doc/physical.rst) | Floorplan, pins, power grid, clock tree, scan, constraints, routing, ECO stages, sign-off |
| [doc/design_review.rst](doc/design_review.rst) | Review of the plan and of each release: failing cases and fixes |
| [doc/integration.rst](doc/integration.rst) | For the chip top: views (`make handoff`), clock latency, pins, power feed, resets, scan, register map |
| [runs/runs.rst](runs/runs.rst) | Table of flow runs and their records |

## Test

    make ci

This is the command that `.ci/run` calls. It runs the model's self-test, the
sign-off groups `lock,design,bench,mutants,coverage`, the four-state
simulation, the release 1.2.1 patched copy's model self-test and bench (`make
handshake-function`), synthesis, floorplan and placement with scan stitching,
the floorplan check, the scan shift simulation, and `signoff run --early` on
the placed database in both modes. At 153f22a it took about 40 minutes
(exit 0) in a clean clone with an empty HOME at 8 threads (THREADS=8 in the
environment), with the machine to itself.

`make signoff THREADS=8` builds every stage to the GDS and the four ECO
stages (kit update, mask spread, spare cells, core-reset handshake) and signs
off all five databases, each with the project's own checks (scan shift,
four-state, clock tree, hold buffers, floorplan, and each ECO's change
report), judged against signoff/pending. Each level is signed off while the
next ECO stage builds. Runs repeat exactly at 8 threads, given on the command
line, because the stage stamps include make's command-line variables. A
stage runs again only when the content of its inputs changes, so a second
`make signoff` at the same commit takes up the stages already built.
In r36 the stages up to final took 5.6 hours and the second invocation
(the four ECO stages and the five sign-offs) 4.5 hours, at 8 threads on a
machine about 1.8 times slower than that of r29 (5 hours 4 minutes for four
levels). `make handoff` then writes the hand-off views of all five databases
(doc/integration.rst).

## Tools

The project needs the tools of this machine kind on PATH: `signoff` (the
sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Magic and Netgen (for sign-off's LVS), ImageMagick's
`convert` (for `make image`), and the sky130A kit in `$PDK_ROOT` with
sky130_fd_sc_hd and sky130_sram_macros. Python 3.11 with NumPy runs the model,
and pytest its self-test (`.ci/run` installs it).
