r32: routing of the all-beam veto ECO
======================================

The routing part of the all-beam veto stage was worked on a scratch copy of the
spare-cell database of r29 (616744f), with the extraction that sign-off wrote
for that database in r29, at 4 threads. Every row below reads the same patched
design; flow/veto_eco.tcl, flow/veto_trim.py, flow/veto_route.py and
flow/veto_splice.py are those of the commit that last changes this record
unless a row says otherwise. Violation counts are the detailed router's.

What r31 left
-------------

In r31 the start nets that lost pins were routed again in a first session and
the new nets and branches in a second one on met2 to met4. The second session
left 95 violations after its first round. Of those, 28 were shorts between a
branch and the start net that it joins (the branch ran to a start pin that
the start net's held wire covers), and most of the other 67 were met1 and met2
shorts at pins of the new nets, under held met2.

Changes, each judged on the router's result
-------------------------------------------

+---+-----------------------------------------------+--------------------------------------------------------+
| # | Change                                        | Result                                                 |
+===+===============================================+========================================================+
| 1 | r31's second session with global routing on   | 46 violations after 20 iterations, against 80 with     |
|   | met1 to met4                                  | met2 to met4 at the same iteration                     |
+---+-----------------------------------------------+--------------------------------------------------------+
| 2 | Each branch net takes over its start net's    | The router routes no net that has special wiring: 17   |
|   | held wire as its own special wiring           | of 19 branches were left without a wire. Dropped       |
+---+-----------------------------------------------+--------------------------------------------------------+
| 3 | Start nets that lose pins keep their wires,   | 2 of 12 nets cut clean. The five tie nets,             |
|   | cut at the lost pins (flow/veto_trim.py)      | prog_threshold[10] and spread_scan_net_0 had a route   |
|   |                                               | through a lost pin's li1 (two contacts on one pin), so |
|   |                                               | their kept pins fall apart; three nets keep one pin.   |
|   |                                               | These ten are routed whole                             |
+---+-----------------------------------------------+--------------------------------------------------------+
| 4 | Branches end on a gap cut into the start      | The router took the port from its side along the       |
|   | net's wire, the gap a port of the branch net  | wire's own track and ran into the wire's ends: about   |
|   |                                               | 33 shorts and several spacing violations between a     |
|   |                                               | branch and its own start net in every round. The first |
|   |                                               | form also stopped the router: a port off the 5 nm grid |
|   |                                               | (DRT-0416)                                             |
+---+-----------------------------------------------+--------------------------------------------------------+
| 5 | Branches end on a pad above a via from the    | No short between a branch and its own start net. 12    |
|   | start net's met1 or met2 wire, with the via's | violations after the first round: one branch within    |
|   | enclosure and the pad clear of every other    | spacing of its start net's met3, and pin access of     |
|   | start shape                                   | routed nets beside held nets (the spare_g070 tie net   |
|   |                                               | beside net11120 at (1787.40, 659.23), the context bit  |
|   |                                               | beside net15496, the ring_clk leaf, routed whole for   |
|   |                                               | want of an anchor, beside two held nets)               |
+---+-----------------------------------------------+--------------------------------------------------------+
| 6 | As 5, with the held nets in the way taken up  | net11120 (17 pins), taken up in the second session,    |
|   | in a second session                           | met six other held nets there; a third would have      |
|   |                                               | taken those up in turn                                 |
+---+-----------------------------------------------+--------------------------------------------------------+
| 7 | spare_g070 left out (the stage then takes     | First session: 10 violations, the ring_clk leaf routed |
|   | spare_g069, 48.7 um from the ring registers); | whole again                                            |
|   | parts of cut nets joined by bridges           |                                                        |
+---+-----------------------------------------------+--------------------------------------------------------+
| 8 | As 7, with anchors on met3 wires as well      | Clean in the third session (the commit's form, below)  |
|   | (M3M4_PR to a met4 pad)                       |                                                        |
+---+-----------------------------------------------+--------------------------------------------------------+

The stage's result (row 8)
--------------------------

flow/veto_eco.tcl took spare_g069 (ring.prog_all_beam_veto and the CONTROL bit
13 read-back, 48.7 um from the ring registers), spare_g071 (staged copy, 6.1
um), spare_g055 (active copy, 78.1 um), spare_g056 (block context, 55.1 um)
and spare_g075 (veto gates, 33.8 um from trigger_valid), and made 52
connection changes in 40 nets. Scan splices: spare_g069 into chain 7 (11.2
um), spare_g071 into chain 0 (45.1 um), spare_g055 into chain 2 (356.2 um),
spare_g056 into chain 6 (303.1 um); chains 795 794 795 795 795 795 795 988.

flow/veto_trim.py cut 7 start nets: 2 whole at their lost pins, 5 left in
parts (the tie nets of spare_g056, spare_g071 and spare_g075,
prog_requant_shift[6], spread_scan_net_0), and 5 nets with one pin left or a
kept pin without wire were routed whole. flow/veto_route.py then joined
spare_g075's tie net by one bridge and routed the other four split nets whole,
for want of room for an anchor on one of their parts; 19 pins joined start
nets by branches (anchors on met1 to met3), and _001931_ and
settings.staged_phase_start[279] were routed whole, having no wire with room
for an anchor.

+---------+--------------------------------------------------------------------------+
| Session | Result                                                                   |
+=========+==========================================================================+
| 1       | 43 nets. Round 1: 3 violations, _001940_ over the antenna ratio. Round 2:|
|         | the same violations, beside net9242, net9336 and prog_requant_shift[6]   |
+---------+--------------------------------------------------------------------------+
| 2       | 44 nets, those three routed whole as well. Round 2: one violation beside |
|         | net11353, prog_requant_shift[6] over the antenna ratio                   |
+---------+--------------------------------------------------------------------------+
| 3       | 45 nets, net11353 as well. Round 1: 0 violations, 0 nets over the ratio  |
+---------+--------------------------------------------------------------------------+

Three branches were over the ratio alone (veto_branch_5, 11 and 19);
flow/veto_final.tcl found 0 nets over the ratio on the spliced design, every
instance as in the spare-cell database (36,536 fixed statuses restored after
the DEF round trip), and the design routed. The splice took 24 routed nets, 9
of them start nets routed again (_001931_, net11353, net9242, net9336,
prog_requant_shift[6], settings.staged_phase_start[279], the tie nets of
spare_g056 and spare_g071, spread_scan_net_0), 19 branches and 1 bridge.
The splice, the final read-back, finish and GDS took 3 min 43 s. Longest met1
piece of a routed net (veto_metal.tsv): 64.5 um (spread_scan_net_0, routed
whole), 51.2 um (net9336), 49.1 um (veto_branch_5), 43.8 um
(settings.cfg_all_beam_veto), so the new nets are not held to met1 pin stubs
(VT-4 asks for that; open).

The picture (runs/img/r32_veto.png, written by scripts/spread_image.tcl with
IMAGE_HIGHLIGHT naming the five used groups, reduced with convert) marks them
in green.

Further findings:

* Router iterations: with 6 and with 10 iterations the first round left the
  same 39 violations. Each stubborn-tile iteration after the sixth ran 7
  minutes on one thread and 7.9 GB. The stage runs 6.
* Rounds: the violations beside held nets came back at the same places with
  every new seed (rounds 2 to 4), so a round that leaves the same violations as
  the one before now ends the session.
* Taking up held nets in a next session: in a run with the gap anchors of row
  4, taking up net11120 (17 pins) moved its conflicts to four other held nets
  and the VSS rail in the second session. Supply nets are never taken up.
* Global routing's met1 reservation: 0.9 in place of the stock 0.2 left the
  same violations and did not shorten the new nets' met1 pieces (up to 44 um),
  so the stage keeps route_setup.tcl's figure.
* Antennas of branches alone: a branch net has no driver, so check_antennas
  read the 301 um scan branch to spare_g056_sdfrtp/SCD at a met3 side-area ratio
  of 1809 against 400. The branch joins its start net, whose driver is joined
  below met3, so the stage judges branches on the spliced design in
  flow/veto_final.tcl.
* flow/veto_route.py ran Tcl through evalTclString, which returns an error's
  message and raises nothing: in one trial run with a wrong path, route_setup.tcl
  was never read and the run went on. Every command now runs under catch and a
  failure stops the stage.
* flow/veto_trim.py stops on a bad input: a trims file with an unknown pin state
  (unparsed line 1) and one that names a pin where the net has no contact
  ("no contact found on the lost pin") both ended it with status 1.

Sign-off of the trial database
------------------------------

``signoff run signoff/shaoxing_bft-veto.toml`` with the trial's build folder
(r29's stages and this trial's veto stage) and its own --out, all groups:

::

    PASS  lock, design, size, structure, bench, antenna, equiv, grid, parasitics
    FAIL  electrical   15 of 19 items passed, 205 s
            fail slew/func/ss_100C_1v60: 23 pins over; worst settings.staged_phase_start[268]$_DFF_PN0_/SCD 1.652 ns (at most 1), spare_g056_sdfrtp/D 1.651 ns (at most 1)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_g055_sdfrtp/Q 128.4 fF (at most 115.4)
            (the same two in shift mode)
    PASS  corners, slack, macros, placement, crossings, coverage, frozen, clocks, constrained, exceptions, sdc, gatesim, power
    FAIL  routing      5 of 6 items passed, 524 s
            fail rules/Metal_Spacing/met3: 2 in .../routing/violations.txt: clknet_1_0__leaf_ring.control_clk at 1723.142 631.380 um, net11566 at 1832.197 706.180 um
    PASS  mutants, ir, rtl, lvs
    FAIL  drc          3 of 4 items passed, 1612 s
            fail rule/m3.2: 4 of 'm3.2 : min. m3 spacing : 0.3um' at (1832.20, 706.34) in shaoxing_bft, (1832.20, 706.02) in shaoxing_bft, (1723.14, 631.22) in shaoxing_bft and 1 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for shaoxing_bft-veto: run once with --record, and commit it
    figures: ... setup_slack_ns=0.29671 hold_slack_ns=0.052533 cell_area_um2=5.9879e+05 ...
    SIGNOFF FAIL shaoxing_bft-veto (not signed off): 27 passed; failed: routing, drc, electrical, record; not applicable: rebuilt, levels, faults

The run took 27 minutes at the group's own thread counts. record fails as it
must on a run without --record, which only a release run makes.

* electrical fails on five nets that run far from a weak driver, at ss in
  both modes: spare_g055_sdfrtp/Q (settings.cfg_all_beam_veto, to
  spare_g056_sdfrtp/D and its scan splice 356 um away), 1.652 ns against 1 ns
  and 128.4 fF against 115.4 fF; settings.staged_phase_start[279] into
  spare_g055_sdfrtp/SCD, 1.267 ns; block_power.noise_level[4] into
  spare_g056_sdfrtp/SCD, 1.256 ns; _001940_ into spare_g069_mux2/A1, 1.210 ns;
  block_power.crossing[2] into spare_g075_nand2_b/A, 1.164 ns. In r31 this
  group was not run. A spare buffer of the used groups on each net (the groups
  keep buf, inv and clkdlybuf cells unused), or scan splices nearer the new
  flops, is the fix; not yet made.
* routing, and the kit's DRC deck (m3.2, four markers at the same two places),
  fail on two met3 spacings of one net with itself, beside the anchor
  vias of veto_branch_6 (ring_clk leaf, at (1723.38, 631.38)) and
  veto_branch_10 (net11566, at (1831.96, 706.18)): the M3M4_PR enclosure on a
  met3 wire comes within 0.095 um of another shape of the same net. The anchor
  check keeps the enclosure clear of other nets only; keeping it clear of the
  net's own shapes that it does not overlap is the fix; not yet made.
* antenna, equiv, frozen (base_layers, and clock_tree with the four spare
  flops as its only exception), lvs, slack and clocks pass.

scripts/veto_checks.sh on the trial database (12 minutes): veto_report (415,110
start instances kept, 0 added, 52 changes listed and complete, 11 spare cells
in 5 groups, the 59 unused cells of those groups still tied, 32 start signal
nets rewired, of which net9242, net9336 and net11353 were taken up by the
second and third sessions and are not named by the change list), mask_diff
(masks to make again: li1, mcon, met1, via, met2, via2, met3, via3, met4),
clock_tree_report with the new sinks (clk insertion 2.956 ns and skew 0.393 ns
at ss; worst clock pin slew 0.141 ns at spare_g055_sdfrtp/CLK at tt),
veto_timing (insertion point +2.252 ns setup at ss and +0.609 ns hold at ff,
worst setup +0.751 ns on the tapped nets' other loads), spares_report, scan
shift, hold buffer area, floorplan and four-state pass. spares_report misses
two targets on the groups left (115 of 201 groups beside a leaf; 12,201 of
12,594 control-unit cells within 100 um), which now have rows of their own in
signoff/pending (veto_spares_target_leaf, veto_spares_target_unit_spread); on
the run they were 2 unlisted failures.

Open
----

* Electrical and routing faults above; the stage needs a new run after the
  two fixes, then a full sign-off of the level.
* New nets use met1 beyond pin stubs (VT-4).
* A held start net that a session takes up is routed whole, which in this
  trial rewired three start nets (net9242, net9336, net11353) that the change
  list does not name.
