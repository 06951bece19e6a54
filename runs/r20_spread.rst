Runs r20 and r21: release 1.0 rebuilt, mask-spread ECO
======================================================

The build folder was empty when r20 started, so every stage was built again
with THREADS=8: synthesis to the frozen GDS and the kit-update ECO from the
stage inputs of 1236bd6, which no later commit changes, then the patched
copy, its synthesis and the mask-spread ECO with the scripts of 5f87c23. The
sign-off commands of ``make signoff`` were run one level at a time as the
stages finished, not as one ``make signoff``: the frozen level and
scripts/own_checks.sh (with the function-based hold buffer count of a4a2d3b)
after the final stage, the kit-update level with its clock tree report, scan
shift simulation and eco_report after the eco stage, and the mask-spread level
(``signoff run signoff/shaoxing_bft-spread.toml --record``) with
scripts/spread_checks.sh after the spread stage. The [frozen] table and
except list of the mask-spread level were those of a0c0eba.

Release 1.0
-----------

Both release 1.0 levels pass as in r19, with the same figures::

   SIGNOFF PASS shaoxing_bft: 30 passed; not applicable: frozen, rebuilt, levels, faults
   setup_slack_ns=0.83266 hold_slack_ns=0.037222 power_mw=122.45 cell_area_um2=5.6834e+05
   SIGNOFF PASS shaoxing_bft-eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  clk slow skew               0.390 ns  limit 0.60  target 0.40
   PASS  changed cells 392, 0.52%  limit 5%
   PASS  hold buffer share 0.90%  limit 8%

Every own check of the frozen database passed. The hold buffer share of the
frozen database, now counted by cell function, is 0.79% (439 cells, 4,833 um2
of 614,056 um2); the name-based count gave 0.46%. Given the floorplan
database as the one before repair, the same script counts the placement
repair's buffers and fails at 10.02%.

The floorplan check failed on the kit-update ECO database with 6,513 faults,
"SCE is not on scan_en": the kit update turned a dlygate4sd3_1 on the scan_en
tree into clkdlybuf4s50_1 (hold15553), which the check did not trace through.
cc21bf9 adds the cell; the check then passes on that database.

Mask-spread ECO
---------------

The stage added the five registers and the 140 cells of the logic difference,
spliced the registers into chains 7, 3, 0, 4 and 5, and changed 64 start
cells beyond the new logic::

   spread: 75564 standard cells, budget 755 changes (1%) beyond the new logic
   spread: chain lengths 793 794 794 794 794 794 794 986
   spread: settings.cfg_mask_spread on chain 0 after phases\[3\].generator.phase\[7\]$_DFF_P_, before settings.cfg_phase_increment\[81\]$_DFF_PN0_
   spread: budget after ECO: 145 new-logic cells; beyond them 40 added, 0 removed, 24 resized, 0 moved, 64 of 755 (0.08% of 75564 cells)
   eco: 0 banned cells in the result

Sign-off of the new level::

   PASS  equiv        6 of 6 items passed, 194 s
   PASS  frozen       6 of 6 items passed, 376 s
   FAIL  electrical   7 of 19 items passed, 220 s
   FAIL  slack        44 of 45 items passed, 224 s
   fail setup/func/ss_100C_1v60: -0.081325 ns (at least 0), spectrum.block_complete$_DFF_PN0_/Q to settings.cfg_restart$_DFFE_PN1P_/D; 2 of 13864 endpoints miss, by 0.1409 ns in all
   fail slew/func/ss_100C_1v60: 21 pins over; worst ANTENNA_8495/DIODE 3.891 ns (at most 1)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst phases[3].generator.phase[7]$_DFF_P_/Q 269.1 fF (at most 102.5)
   SIGNOFF FAIL shaoxing_bft-spread (not signed off): 28 passed; failed: slack, electrical

bench, coverage, mutants, gatesim, equiv, rtl, crossings, frozen, DRC, LVS,
antenna, IR and the clocks check pass. IR drop is 0.738% on VDD and 0.689% on
VSS at 125.3 mW. Hold is +0.052 ns. Every check of scripts/spread_checks.sh passes::

   PASS  clk slow insertion          2.957 ns  limit 3.50  target 3.30
   PASS  clk slow skew               0.395 ns  limit 0.60  target 0.40
   PASS  typical clock pin slew      0.135 ns  limit 0.15  target 0.15
   SCAN SHIFT PASS 8 chains
   PASS  changed cells 64, 0.08%  limit 1%
   PASS  hold buffer share 0.93%  limit 8%
   PASS  scan chains            8 chains of 794 794 794 795 795 795 794 987 flops, 6548 flops once each, clk on 0-6, ring_clk on 7, SCE on scan_en
   FOUR-STATE PASS

Cause. The worst setup path runs from the block-complete register through the
active load enable of config_registers into the new restart gates, whose
last gate sits beside settings.cfg_restart. The relaxation had placed the
other two along the new staging and active mask_spread registers, so the
repair before routing put two wire buffers (wire15630, wire15629) between the
gates. The placement estimate gave that endpoint +1.01 ns, the extraction
-0.081 ns. The electrical misses are one scan splice: the only chain 0 member
near enough for the balance rule was 1,050 um from settings.cfg_mask_spread,
and the unbuffered wire loads the member's sdfxtp_1 with 269 fF, which gives
3.9 ns of slew at the antenna diodes that routing put on it.

Fix. a0c0eba places each gate that drives a changed register beside that
register and lets only the other new cells relax, and drives any splice over
100 um from a buf_8 beside the chain member. The three misses stand in
signoff/pending until a run of that commit signs the level off.

+--------------------------------------+----------------------+----------------------+
| Figure                               | Kit-update ECO (r20) | Mask-spread ECO (r20)|
+======================================+======================+======================+
| Setup, func ss                       | +0.294 ns            | -0.081 ns            |
+--------------------------------------+----------------------+----------------------+
| Hold                                 | +0.049 ns            | +0.052 ns            |
+--------------------------------------+----------------------+----------------------+
| Standard-cell area                   | 570,112 um2          | 571,770 um2          |
+--------------------------------------+----------------------+----------------------+
| Power                                | 125.3 mW             | 125.3 mW             |
+--------------------------------------+----------------------+----------------------+
| IR drop VDD, VSS                     | 0.74%, 0.69%         | 0.738%, 0.689%       |
+--------------------------------------+----------------------+----------------------+
| Banned cells                         | 0                    | 0                    |
+--------------------------------------+----------------------+----------------------+
| Changed cells beyond the new logic   | 392 against frozen   | 64 against kit-update|
|                                      | (0.52%)              | (0.08%), 145 new     |
+--------------------------------------+----------------------+----------------------+
| clk insertion, skew at ss            | 2.955, 0.390 ns      | 2.957, 0.395 ns      |
+--------------------------------------+----------------------+----------------------+
| Hold buffer share (by function)      | 0.90%                | 0.93%                |
+--------------------------------------+----------------------+----------------------+
| Scan chains                          | 793, 6 x 794, 986    | 794, 794, 794, 795,  |
|                                      |                      | 795, 795, 794, 987   |
+--------------------------------------+----------------------+----------------------+

The new cells, in green, sit beside the mask unit, the settings registers and
the ring node (runs/img/r20_spread.png, scripts/spread_image.tcl).

.. image:: img/r20_spread.png

Run r21
-------

r21 ran the spread stage of a0c0eba on r20's kit-update ECO database, with
the commands of the Makefile's spread recipe in a second build folder whose
other stages link to r20's, and signed off the result with ``--record``
(``-D build=`` that folder). It placed the five output gates beside their
registers and drove the far splice from spread_scan_buffer_0::

   spread: spread_scan_buffer_0 beside phases\[3\].generator.phase\[7\]$_DFF_P_ drives the splice over 1050 um
   spread: budget after ECO: 146 new-logic cells; beyond them 87 added, 0 removed, 24 resized, 0 moved, 111 of 755 (0.15% of 75564 cells)
   fail pending/slew/*: nothing fails under the pending row shaoxing_bft-spread:electrical:slew/*: remove the row
   fail setup/func/ss_100C_1v60: -0.18731 ns (at least 0), interference.last_scaled[1]$_DFF_P_/Q to interference.mask$_DFF_P_/D; 1 of 13864 endpoints miss, by 0.1873 ns in all

The slew and capacitance misses and the cfg_restart path are gone, and the
pending rows for them are removed. The one miss left is the look-ahead
compare: flow/spread_delta.tcl maps the 28-bit sum and compare of
eco/mask_spread_delta.v as a ripple of maj3 cells, about 11 ns from
interference.last_scaled to interference.mask, and repair before routing saw
it on placement estimates only. The next attempt maps the logic difference
for delay (a carry-lookahead adder) and repairs setup on it before routing.
The 87 added cells include the routing's antenna diodes.

The run said SIGNOFF FAIL only because the electrical check found nothing
under the two pending rows that r21 made stale; with the pending list of
b3fb8e4 the level is open on the one setup miss. Everything else passed as in
r20: 28 checks, DRC, LVS, equiv, frozen, gatesim, IR 0.738% on VDD and 0.689%
on VSS at 125.3 mW, hold +0.053 ns, 571,893 um2. scripts/spread_checks.sh
passed every check::

   PASS  changed cells 111, 0.15%  limit 1%
   PASS  clk slow insertion          2.959 ns  limit 3.50  target 3.30
   PASS  clk slow skew               0.397 ns  limit 0.60  target 0.40
   PASS  hold buffer share 0.94%  limit 8%
   PASS  scan chains            8 chains of 794 794 794 795 795 795 794 987 flops, 6548 flops once each, clk on 0-6, ring_clk on 7, SCE on scan_en
   SCAN SHIFT PASS 8 chains

runs/signoff.csv holds r21's record of the level (``--record``).

Not run in r20 or r21: one ``make signoff`` end to end, ``signoff run --release`` and
``make handoff`` on the mask-spread database.
