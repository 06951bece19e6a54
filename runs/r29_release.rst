r29: clean run, release 1.2
===========================

`make signoff THREADS=8` from an empty build folder, in a fresh clone of
616744f beside the specification's lock, whose build folder was a link to an
empty folder under /var/cache. The clone stayed at 616744f from the start of
the run to the end of the hand-off views. It is the run of release 1.2.

How it ran
----------

The run started at 03:28:05 and the target ended at 08:32:29 with exit
status 0, 18,264 s (5 hours 4 minutes) after the start. Stage times:
synthesis 72 s, floorplan 40 s, placement 885 s, tree 1195 s, route 3222 s,
route_repair 3677 s, route_repair_final 2005 s, final 219 s, eco 2092 s,
spread_synth 76 s, spread 1527 s, spares 1228 s. The trials of r30 and a CI
run shared the machine during the frozen stages. The databases do not depend
on it (below). Nothing was continued, copied in or run by hand inside the
build folder.

``signoff run signoff/shaoxing_bft-spares.toml --release --out
build/signoff/release_spares`` started at 08:20, once the spare-cell database
was written, beside the target's own sign-off of it, and passed after
1,389 s. ``make handoff THREADS=4`` followed the target and wrote the views
of all four databases in 1,027 s. A separate ``--record`` run was not made:
the target's record check compared the new level's 17 figures with the row
that r28's ``--record`` run wrote from a byte-identical database, and all
passed.

Compared byte by byte (``cmp``) with r28's build folder: the synthesized
netlist and the databases of placement, the tree, route, route_repair,
route_repair_final, final, eco, spread and spares are identical. The GDS
files differ in their header dates. So r28's picture
(runs/img/r28_spares.png, groups in green) shows this run's database.

Verdicts
--------

As printed by the target, and by the two runs after it::

    SIGNOFF PASS shaoxing_bft: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks: 0 unlisted failures
    SIGNOFF PASS shaoxing_bft-eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  changed cells 392, 0.52%  limit 5%
    eco_report: 0 failed
    SIGNOFF PASS shaoxing_bft-spread: 31 passed; not applicable: rebuilt, levels, faults
    own checks of the mask-spread database: 0 unlisted failures
    SIGNOFF PASS shaoxing_bft-spares: 31 passed; not applicable: rebuilt, levels, faults
    PASS  clk slow insertion          2.958 ns  limit 3.50  target 3.30
    PASS  clk slow skew               0.395 ns  limit 0.60  target 0.40
    PASS  typical clock pin slew      0.135 ns  limit 0.15  target 0.15
    PASS  groups complete: 206 of 206, 0 spare cells outside a group
    PASS  tie nets: 206 groups, faults 0
    PASS  group boxes within 20 x 20 um: worst 19.78 x 13.60 um at g083, 0 over
    MISS  flops beside a clock leaf: 120 of 206 within 30 um of a leaf at most 110 ps at typical
    PASS  standard cells within 200 um of a complete group: 75846 of 75846, worst 199.5 um at sram_input_buffer_48, 0 beyond, 206 complete groups
    MISS  control unit cells within 100 um of a complete group: 12594 of 12595, worst 178.5 um at place9187, 1 beyond, 206 complete groups
    PASS  banned cells: 0, 15 masters banned
    PASS  start cells unchanged: 75840; 0 added, 0 removed, 0 resized, 0 moved, antenna diodes apart
    MISS  no cell added beyond the spare cells: 6 antenna diodes
    SCAN SHIFT PASS 8 chains
    PASS  changed cells 0, 0.00%  limit 0%
    PASS  hold buffer share 0.88%  limit 8%
    FOUR-STATE PASS
    own checks of the spare-cell database: 0 unlisted failures
    --release: SIGNOFF PASS shaoxing_bft-spares: 31 passed; not applicable: rebuilt, levels, faults

lock passed on every level (the clone stood beside the specification's lock).
The record check of each level passed 17 of 17 items against
runs/signoff.csv. The make log also holds four "SIGNOFF PARTIAL" lines:
those are the ``--only parasitics`` extractions that the ECO stages run for
their own use, not verdicts. The frozen, kit-update and mask-spread figures
equal r19's and r26's.

The spare-cell stage
--------------------

The stage printed the same lines as in r28: 652 clock leaves, 603 with
40 ps of headroom; 12,595 control-unit cells; 1,517,652 free sites; 226
grid points, 166 of them with a group (76 without a leaf within reach); 40
groups added for the spread targets; one cell (place9187) that no free site
within 100 um can serve; 206 groups and 2,884 cells, 86 groups without a
leaf; routing took up 668 start nets again, and antenna repair added six
diodes::

    spares: 6 antenna diodes added on start nets: ANTENNA_8544 on clk_leaf_142_clk, ANTENNA_8543 on net14481, ANTENNA_8542 on net14499, ANTENNA_8541 on net13681, ANTENNA_8540 on net9510, ANTENNA_8539 on net12823

The guard listed them and passed, so unlike r28 the stage ran to its end
under make. The line "eco: FAIL the result breaks the ECO's rules" in its log
comes from the shared routing script's budget count, which counts the diodes
against a budget of 0; it stops nothing, and the spare-cell guard and
scripts/spares_report judge them instead.

The groups take 0.96% of the row sites (21,424 sites) and fill 77.53%; 25,032
sites (1.12%) stay empty.

Hold on the placement estimate
------------------------------

The stage's own log traces the -2.638 ns that the mask-spread stage also
prints. Its worst path, with port delays read before the clocks are
propagated::

    Startpoint: ring_rx_data[2] (input port clocked by ring_clk)
    Endpoint: ring.delay_line[0][2]$_DFF_P_
      0.000    0.000   clock network delay (propagated)
      0.000    0.000 v input external delay
                1.011   data arrival time
      3.805    3.805   clock network delay (propagated)
                3.649   data required time
               -2.638   slack (VIOLATED)

The launch counts from the ideal edge while the capture flop sees 3.805 ns
of tree. With the tree flag set before the SDC is read, the input delay
counts from the mean arrival (2.969 ns on ring_clk), the same path has
+0.331 ns, and the whole design +0.242 ns at slow on the same placement
estimate (+0.194 ns on sign-off's extraction). The figure is an artefact of
reading the SDC before the tree is known, not a real miss, as found in r28.

Before and after
----------------

+--------------------------------------+------------------------+------------------------+
| Figure                               | Mask-spread (r29)      | Spare cells (r29)      |
+======================================+========================+========================+
| Setup, func ss / shift ss            | +0.299 / +0.797 ns     | +0.297 / +0.797 ns     |
+--------------------------------------+------------------------+------------------------+
| Hold, ff                             | +0.052 ns              | +0.052 ns              |
+--------------------------------------+------------------------+------------------------+
| clk insertion / skew at ss           | 2.958 / 0.393 ns       | 2.958 / 0.395 ns       |
+--------------------------------------+------------------------+------------------------+
| Clock pin slew at tt                 | 135 ps                 | 135 ps                 |
+--------------------------------------+------------------------+------------------------+
| Standard cells, spare cells          | 75,840, none           | 75,840 and 6 diodes,   |
|                                      |                        | 2,884 in 206 groups    |
+--------------------------------------+------------------------+------------------------+
| Cell area (sign-off)                 | 571,965 um2            | 598,786 um2            |
+--------------------------------------+------------------------+------------------------+
| Wire length                          | 3,220,389 um           | 3,231,530 um           |
+--------------------------------------+------------------------+------------------------+
| Power, workload                      | 125.32 mW              | 125.33 mW              |
+--------------------------------------+------------------------+------------------------+
| Hold buffer share (by function)      | 0.91%                  | 0.88%                  |
+--------------------------------------+------------------------+------------------------+
| IR drop, VDD                         | 0.738%                 | 0.738%                 |
+--------------------------------------+------------------------+------------------------+
| Views: clk to trig_data[5], ss / ff  | 3.952 / 1.381 ns       | 3.952 / 1.381 ns       |
+--------------------------------------+------------------------+------------------------+

The hold buffer share falls because the spare cells add to the cell area.

Worst paths of the spare-cell level
-----------------------------------

From the target's sign-off reports (build/signoff/shaoxing_bft-spares/timing),
the worst path of each report:

+-------+--------+-------+------------+--------------------------------------------------------------+
| Mode  | Corner | Check | Slack (ns) | Path                                                         |
+=======+========+=======+============+==============================================================+
| func  | ss     | setup | +0.297     | banks[2].bank_memory.read_data[27] to                        |
|       |        |       |            | requantize.sample_imag[2]                                    |
+-------+--------+-------+------------+--------------------------------------------------------------+
| func  | ss     | hold  | +0.192     | sequencer.read_address[26] to banks[3] SRAM                  |
+-------+--------+-------+------------+--------------------------------------------------------------+
| func  | tt     | setup | +2.743     | trig_ready to trigger.entry[2].entry_gate.gate_2             |
+-------+--------+-------+------------+--------------------------------------------------------------+
| func  | tt     | hold  | +0.094     | sequencer.read_address[26] to banks[3] SRAM                  |
+-------+--------+-------+------------+--------------------------------------------------------------+
| func  | ff     | setup | +3.600     | trig_ready to trigger.entry[2].entry_gate.gate_2             |
+-------+--------+-------+------------+--------------------------------------------------------------+
| func  | ff     | hold  | +0.052     | spec_data[75] to spectrum.beat_data[75]                      |
+-------+--------+-------+------------+--------------------------------------------------------------+
| shift | ss     | setup | +0.797     | ring_rx_valid to ring.discarded_runs[15]                     |
+-------+--------+-------+------------+--------------------------------------------------------------+
| shift | ss     | hold  | +0.192     | sequencer.read_address[26] to banks[3] SRAM                  |
+-------+--------+-------+------------+--------------------------------------------------------------+
| shift | tt     | setup | +5.222     | ring_rx_valid to ring.discarded_runs[15]                     |
+-------+--------+-------+------------+--------------------------------------------------------------+
| shift | tt     | hold  | +0.094     | sequencer.read_address[26] to banks[3] SRAM                  |
+-------+--------+-------+------------+--------------------------------------------------------------+
| shift | ff     | setup | +6.977     | ring_rx_valid to ring.discarded_runs[15]                     |
+-------+--------+-------+------------+--------------------------------------------------------------+
| shift | ff     | hold  | +0.052     | spec_data[75] to spectrum.beat_data[75]                      |
+-------+--------+-------+------------+--------------------------------------------------------------+

The SRAM paths rest on the macros' typical-only views and are estimates.

Views
-----

``make handoff`` wrote 15 views of each database into build/handoff/frozen,
eco, spread and spares. The spare-cell views give clk to trig_data[5] 3.952,
2.127 and 1.381 ns at ss, tt and ff, and a mean clk arrival of 2.795, 1.546
and 1.014 ns, within 2 ps of release 1.1's views (3.952 ns and 2.793 ns at
ss). The netlists hold the spare instances on their tie nets, and no SDC or
timing model names a spare cell.

Open
----

* The stage's three design targets stay missed, now listed in
  signoff/pending: six antenna diodes on rerouted start nets (three attempts
  in r30), 86 groups without a qualifying leaf within 30 um (SP-2), and one
  control-unit repeater 178.5 um from a group.
* The power breakdown by group (doc/integration.rst) was computed with
  scripts/power_groups.tcl on r28's sign-off tables; r29's databases are the
  same bytes, and its sign-off power figures are the same.
