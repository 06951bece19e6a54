r31: trial of the all-beam veto ECO
===================================

The all-beam veto ECO (doc/physical.rst, All-beam veto ECO) was run on a
scratch copy of the spare-cell database of r29 (616744f), with the extraction
that sign-off wrote for that database in r29, at 4 threads, in a build folder
of its own. flow/veto_eco.tcl, flow/veto_route.py, flow/veto_splice.py and
flow/veto_final.tcl are those of the commit that last changes this record. Detailed
routing does not finish clean, so the stage stops. For the trial, the last
round's routes were kept as they were (VETO_TRIAL_KEEP_LAST=1, which the stage
never sets), and the result was finished to a database and GDS and read by the
sign-off groups that judge a metal-only change. That database holds routing
violations, so it is no candidate for release, and its figures are a trial's.

The change
----------

flow/veto_eco.tcl took five of the 206 complete groups by query and made 52
connection changes in 40 nets (build/veto/results/veto_changes.tsv of the
trial). No instance was added, removed, resized or moved; the script compares
all 415,110 instances, fill included, with the start.

+-----------+-------------------------------------------+----------------------------------------------------+
| Group     | Cells used                                | Distance                                           |
+===========+===========================================+====================================================+
| spare_g070| sdfrtp (ring.prog_all_beam_veto), nand2_a | 29.9 um from the control_gate leaf                 |
|           | and mux2 (CONTROL bit 13 read-back)       |                                                    |
+-----------+-------------------------------------------+----------------------------------------------------+
| spare_g071| sdfrtp (settings.staged_all_beam_veto)    | 6.1 um from the staging_gate leaf                  |
+-----------+-------------------------------------------+----------------------------------------------------+
| spare_g055| sdfrtp (settings.cfg_all_beam_veto)       | 78.1 um from the active_gate leaf                  |
+-----------+-------------------------------------------+----------------------------------------------------+
| spare_g056| sdfrtp (block_power.all_beam_veto), buf   | 55.1 um from the context_gate leaf                 |
+-----------+-------------------------------------------+----------------------------------------------------+
| spare_g075| nand2_a, nand2_b, o21ai, inv_a (veto      | 33.8 um from block_power.trigger_valid             |
|           | gates)                                    |                                                    |
+-----------+-------------------------------------------+----------------------------------------------------+

Scan splices: spare_g070's flop into chain 7 (14.0 um to the next flop),
spare_g071's into chain 0 (45.1 um), spare_g055's into chain 2 (356.2 um) and
spare_g056's into chain 6 (303.1 um). The chain lengths go from 794 794 794 795
795 795 794 987 to 795 794 795 795 795 795 795 988. Chains 1, 2 and 6 come no
nearer than 244 um to any group within 150 um of the active and context
leaves, so two splices are long whichever groups are taken.

Of the 40 nets, 17 start nets only gain pins and keep their wires, joined to
19 new pins by branches (5.9 to 356.2 um; the longest join scan-enable nets).
11 start nets lose pins (five tie nets, trigger_valid's old D net, CONTROL bit
13's old next state, the scan nets of the splices) and are routed again. 12
nets are new. One of them, the output of release 1.1's ID bit 4 nor2b, has a
single pin.

Timing at the insertion point
-----------------------------

The stage reads the SDC after setting the tree flag. On sign-off's extraction
of the start database it prints, at ss for setup and ff for hold::

    block_power.trigger_valid$_DFF_PN0_/D        slow setup slack 3.0599799116240245 ns
    block_power.trigger_valid$_DFF_PN0_/D        fast hold slack 0.6705404199463119 ns
    block_power.trigger_crossing\[0\]$_DFF_P_/D  slow setup slack 3.936349135841231 ns
    block_power.trigger_crossing\[1\]$_DFF_P_/D  slow setup slack 4.092270638186188 ns
    block_power.trigger_crossing\[2\]$_DFF_P_/D  slow setup slack 4.29273695407418 ns

After the change, on the placement estimate of every net, trigger_valid/D has
+2.560 ns of setup (worst path from block_power.shift[0]) and +0.587 ns of hold,
and the crossing D inputs +4.046, +4.230 and +3.992 ns. The new flops' hold on
the same estimate is +0.239 to +0.616 ns at ff, so no group delay cell was
wired in. The routed figure on sign-off's extraction, which VT-3 asks for, is
not measured (Open).

The hold figure of -2.638 ns that the mask-spread and spare-cell stages print
on the placement estimate does not appear here. In the mask-spread stage of
r29 (build/spread/logs/6_spread.log) that figure is printed only; hold repair
ran after the start extraction was read, found 3 endpoints with a worst of
-0.081 ns at ff (ring.held_counters[31]/SCD, a ring_clk scan path), and
inserted 2 hold buffers. It did not act on the -2.638 ns figure.

Routing
-------

Each row is a change to flow/veto_route.py, judged on the same patched
design. Violation counts are the detailed router's.

+---+-----------------------------------------------+--------------------------------------------------------+
| # | Routing                                       | Result                                                 |
+===+===============================================+========================================================+
| 1 | All 40 nets routed again; every other start   | met2 shorts 401, 338 and 327 in the first three        |
|   | net held as special wiring of its shapes;     | iterations. Global routing derated met2 by 14.35%,     |
|   | global routing on met2 to met4                | exactly as in the full route, so it does not count     |
|   |                                               | held special signal wiring                             |
+---+-----------------------------------------------+--------------------------------------------------------+
| 2 | As 1, with the held metal also given to       | met2 shorts 354 at the first iteration, 202 after      |
|   | global routing as blockages                   | three, mostly on tie nets and scan-enable nets         |
+---+-----------------------------------------------+--------------------------------------------------------+
| 3 | As 2, with branches for the nets that only    | met2 shorts 194 at the first iteration, 99 after six.  |
|   | gain pins                                     | The tie nets of spare_g071 and spare_g055 lead         |
+---+-----------------------------------------------+--------------------------------------------------------+
| 4 | As 3, with the 11 start nets routed first on  | First round: 2 met1 spacing violations, the same in    |
|   | met1 to met4 and the new nets and branches    | every run and seed: spare_g070_tie beside held net11120|
|   | after on met2 to met4, in one session         | at (1787.40, 659.23). Taking net11120 up and routing   |
|   |                                               | it again stops the router (DRT-0218, its guides miss   |
|   |                                               | its pins), and so does the second global route of the  |
|   |                                               | session, with met2 to met4, on all 31 nets             |
+---+-----------------------------------------------+--------------------------------------------------------+
| 5 | As 4, with the two parts in sessions of their | First session as in 4. Second session, on 31 nets: 95  |
|   | own and held metal near the routed pins left  | violations after the first round and one branch over   |
|   | out of the blockages                          | the antenna ratio, 192 after the second                |
+---+-----------------------------------------------+--------------------------------------------------------+

Antennas: with the scan splices of row 4's first form (each flop ahead of the
nearest flop of its chain), the first session left spread_scan_net_0, which
now ends on spare_g071_sdfrtp/SCD, at a met3 side-area ratio of 9939 against
3313, and in another splice choice block_power.noise_level[4] at 3017 against
400. Global routing's jumper-only repair found these and inserted nothing::

    [INFO GRT-0012] Found 1 antenna violations.
    [INFO GRT-0302] Inserted 0 jumpers for 0 nets.

With the splice choice of the commit (the next flop nearest, the wire into the
new flop counted where it has no other load), the first session has no net
over the ratio.

Sign-off groups on the trial database
-------------------------------------

``signoff run signoff/shaoxing_bft-veto.toml --only
frozen,equiv,structure,crossings,parasitics,slack,clocks,antenna`` with the
trial's build folder and its own --out::

    PASS  structure    7 of 7 items passed, 30 s
    PASS  crossings    9 of 9 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 65 s
    FAIL  antenna      0 of 1 items passed, 92 s
            fail nets: 1 nets break an antenna rule: ring.delay_line[2][5] on met3 at spare_g070_sdfrtp/D (ratio 490.72, at most 400.00)
    PASS  parasitics   3 of 3 items passed, 105 s
    PASS  slack        45 of 45 items passed, 106 s
    PASS  frozen       7 of 7 items passed, 108 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  clocks       16 of 16 items passed, 235 s
    figures: period_ns=12.121 setup_slack_ns=0.29402 hold_slack_ns=0.052583

What the trial asked:

* equiv matches the four spare flops (spare_g070_sdfrtp and so on) with the
  patched synthesis's registers ring.prog_all_beam_veto,
  settings.staged_all_beam_veto, settings.cfg_all_beam_veto and
  block_power.all_beam_veto without any setting, and proves the design equal
  (compared with scan_en = 0, as for every level).
* [frozen] base_layers passes with reconnected spares: it reads only masters,
  places and fill, and the stage changes none of them. clock_tree passes with
  the four spare flops as its only exception (spare_g*_sdfrtp).
* structure and crossings pass. The release 1.1 nor2b that no longer drives
  anything is not reported, and the new staging copy's crossing is taken by
  the entry that names settings.staged_all_beam_veto.
* Antenna: the branch that joins write data bit 13 (ring.delay_line[2][5]) to
  the new programmed flop, 84 um from its anchor, breaks the met3 rule at
  490.72 against 400. The other branches and nets pass.

scripts/veto_timing on the sign-off extraction of the trial database::

    PASS  insertion point block_power.trigger_valid$_DFF_PN0_/D setup at ss: 2.2971971641794524 ns (margin 0.3 ns)
    PASS  insertion point block_power.trigger_valid$_DFF_PN0_/D hold at ff: 0.6093102861388985 ns
    PASS  loads of the 29 start nets that the change taps or joins: worst setup at ss 0.752 ns at _055583_/A
    PASS  scan splice of spare_g070_sdfrtp in shift mode: worst hold 0.23300395605781554 ns at ff
    PASS  scan splice of spare_g055_sdfrtp in shift mode: worst hold 0.5442126903158241 ns at ff

The routed insertion point keeps +2.297 ns at ss, against +3.060 ns before the
change and the 0.3 ns margin, so VT-3 holds and the fallback flop is not
needed. Its first run failed spare_g071_sdfrtp/D for having no hold path; that
input comes from the ring_clk programmed copy, and the script now reports
such an input as a crossing with no hold check.

scripts/clock_tree_report with the four new sinks (--sinks) on the same
extraction: clk insertion 2.956 ns and skew 0.393 ns at ss (2.958 and 0.395 ns
on the spare-cell database in r29), worst clock pin slew 0.144 ns at tt, and at
the new sinks' CLK pins 0.093 ns (spare_g070), 0.083 ns (spare_g071), 0.144 ns
(spare_g055, the active_gate leaf, 78 um away) and 0.124 ns (spare_g056), all
under the 0.15 ns limit.

scripts/veto_checks.sh on the trial database (11 minutes) gave 3 unlisted
failures:

* veto_report passes: 415,110 start instances kept with fill, tap and decap,
  0 added (0 antenna diodes), the change list matches both databases and is
  complete (52 rows), 5 groups and 11 spare cells used, the 59 unused cells of
  the used groups still tied, and 29 start signal nets rerouted, all of them
  named by the change list (the held wiring kept every other start wire).
* mask_diff failed on its first run, because it counted li1 as a base layer:
  12 li1 shapes (0.090 um2) differ, the pads of new mcon contacts on cell pins.
  li1 is the kit's local interconnect and a routing layer in its technology
  LEF, so the script now counts it with the metals. Its second run passes, with
  the masks to make again: li1, mcon, met1, via, met2, via2, met3, via3, met4.
* clock_tree_report, veto_timing, scan shift (chains of 795 794 795 795 795
  795 795 988 flops, 256 bits each, 0 wrong), hold buffer area, the floorplan
  check and the four-state simulation pass.
* spares_report on the 201 groups left passes its limit items (every group
  complete and tied, every standard cell within 200 um, start cells
  unchanged, 0 diodes) and misses two targets, which have no rows in
  signoff/pending yet (keys veto_spares_target_leaf and
  veto_spares_target_unit_spread): 115 of 201 groups beside a leaf, and 12,057 of 12,594
  control-unit cells within 100 um of a complete group (537 beyond, since
  four of the five used groups stood over the control units).

veto_timing was also seen to fail (exit 1) on a bad input: the spare-cell
database with the trial's change list, where the new nets do not exist.

The picture (runs/img/r31_veto.png, written by scripts/spread_image.tcl with
IMAGE_HIGHLIGHT naming the five used groups, reduced with convert) marks the
used groups in green: four around the settings and ring registers above the
south SRAM row and one beside trigger_valid near the east edge.

Open
----

* The stage does not finish: the met1 spacing conflict of spare_g070_tie (4
  violations after two rounds) and the shorts of the second session (192 after
  two rounds of 20 iterations, on the new nets and branches) remain, and one
  branch breaks the antenna rule. ``make veto`` stops at the first session.
* The routing, drc and lvs groups were not run on the trial database, since
  its routing holds known violations.
* Causes still to be tried: a group for the ring flop whose tie net keeps its
  start wires except for the vias on the used pins, instead of routing the tie
  net again; more router iterations in the second session; and, for long scan
  splices, a repeater from a group on the way.
