r18: clean run of the frozen design and the kit-update ECO
==========================================================

`make signoff THREADS=8` from an empty build folder at 6eaa9f3, the first
run that takes the balanced tree of r12 (ca7b170), the 0.14 ns clock pin slew
target after routing and the ECO stage of 30fa91e through every stage. The
build folder was a link to a folder under /var/cache in a separate clone.

How it ran
----------

Every stage ran once, in order, with no stop. Stage times: synthesis 58 s,
floorplan 38 s, placement 12 minutes, tree 17, route 42, route_repair 41,
route_repair_final 24, final 3, eco 30, and each sign-off run about 21
minutes with DRC taking 20.

The frozen sign-off, which the signoff target starts in the background while
the nested make builds the ECO, failed every layout check::

    ERROR rtl          0 of 1 items passed, 2 s
            error run: openroad exited with 1: [ERROR ORD-0054] odb file .../build/final/shaoxing_bft.odb is invalid: basic_ios::clear: iostream error
    SIGNOFF FAIL shaoxing_bft (not signed off): 5 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals, record

The nested make passed the final stage again, found it up to date, and then
copied 6_final.odb over build/final/shaoxing_bft.odb while sign-off was
reading it. The content was the same (the two files compare equal), but the
file was truncated for a moment. Commit 33d4ef2 copies a stage's database
only when its content differs. The own checks, which follow the frozen
sign-off, found no extraction and judged the clock tree on placement
estimates, and passed. They now fail in that case (33d4ef2, seen failing on
an empty build folder).

The ECO level was not affected. Its sign-off failed only on record, because
runs/signoff.csv had no row for shaoxing_bft-eco::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for shaoxing_bft-eco: run once with --record, and commit it
    SIGNOFF FAIL shaoxing_bft-eco (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

So r18 as run is SIGNOFF FAIL on both levels, and neither miss is in the
design.

Record runs
-----------

`signoff run --record`, each with its own --out, on r18's build folder from
the repository at 33d4ef2 (the databases unchanged), wrote both levels'
figures to runs/signoff.csv. lock compared the locked limits and passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS shaoxing_bft: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed, 276 s
    SIGNOFF PASS shaoxing_bft-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The goals check read the three goals: 64 cycles a block, 75 cycles latency
and a die of 4,460,747 um2.

make signoff on the same build folder
-------------------------------------

With the csv committed (5be95cb), `make signoff THREADS=8` ran again in the
same clone and build folder. Every stage, the eco stage included, was up to
date by content, and the copies of 33d4ef2 left every database alone. The
target ran the two sign-off runs and the own checks and ended with status 0::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS shaoxing_bft: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    own checks: 0 unlisted failures
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS shaoxing_bft-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    clock_tree_report: func mode, every figure within its limit
    clock_tree_report: shift mode, every figure within its limit
    PASS  banned cells: 0
    PASS  changed cells 392, 0.52%  limit 5%
    eco_report: 0 failed

lock was not applicable in the clone, which has no lock folder beside it;
the record runs above compared it. The scan shift simulation of the ECO
database joined the target only in f4e7b08, after this pass. Run by hand on
r18's ECO database with that commit's tracer, it passed every chain
(``SCAN SHIFT PASS 8 chains``).

`signoff run --release`, with its own --out, on the same build folder, for
the frozen level from the repository at 5be95cb and for the ECO level at
f4e7b08 (the files between them are not read by sign-off)::

    SIGNOFF PASS shaoxing_bft: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS shaoxing_bft-eco: 31 passed; not applicable: rebuilt, levels, faults

Through the stages
------------------

+----------------------------------+-----------------------------+-----------------------------+
| Stage                            | r18                         | r11                         |
+==================================+=============================+=============================+
| After the tree, clk skew / ins.  | 0.234 / 2.919 ns            | not read                    |
| at ss, placement estimate        |                             |                             |
+----------------------------------+-----------------------------+-----------------------------+
| Global route overflow            | 0                           | 0                           |
+----------------------------------+-----------------------------+-----------------------------+
| Route stage, sign-off extraction | +0.508 ns setup, ff hold    | +0.593 ns setup             |
|                                  | -0.030 ns, 485 slew pins    |                             |
+----------------------------------+-----------------------------+-----------------------------+
| Clock pins over 0.14 ns at tt    | 41 (ring_clk leaves), 4     | 639                         |
| after routing, repair rounds     | cells added or resized      |                             |
+----------------------------------+-----------------------------+-----------------------------+
| After route_repair               | +0.830 ns setup, ff hold    | +0.321 ns setup             |
|                                  | +0.034 ns, 300 slew pins    |                             |
+----------------------------------+-----------------------------+-----------------------------+

The slew pins counted by route_repair are those over the Liberty limits less
its 20% margin. The tree of r12 left route_repair almost nothing to do at the
clock pins: four ring_clk band buffers got a split and one leaf a copy, and
no clk gate leaf was copied, which is what broke r11's skew. The clock tree
report on sign-off's extraction of the final database::

    clk slow: 5573 sinks, mean 2.691 ns, earliest 2.447 at turn.write_data[121]$_DFF_P_/CLK, latest 2.957 at spectrum.last_block[5]$_DFFE_PN0P_/CLK
    PASS  clk slow insertion          2.957 ns  limit 3.50  target 3.30
    MISS  clk slow skew               0.511 ns  limit 0.60  target 0.40
    PASS  clk typical skew            0.318 ns  limit 0.60  target 0.40
    PASS  clk fast skew               0.216 ns  limit 0.60  target 0.40
    PASS  typical clock pin slew      0.136 ns  limit 0.15  target 0.15

MISS is a miss of the design target only. The skew at ss grew from 0.234 ns
on the placement estimate to 0.511 ns after extraction. The earliest sinks are
the write data registers beside the SRAMs, on short branches, which the
estimate again put later than extraction does (r12 measured 0.05 to 0.25 ns
on long branches). The pending row clock_tree is removed.

Worst paths
-----------

Frozen database, sign-off's timing reports:

+-------+--------+-------+------------+--------------------------------------------------------------+
| Mode  | Corner | Check | Slack (ns) | Path                                                         |
+=======+========+=======+============+==============================================================+
| func  | ss     | setup | +0.833     | turn.rotate[7].sample_bank[0] to requantize.sample_real[30]  |
+-------+--------+-------+------------+--------------------------------------------------------------+
| func  | ss     | hold  | +0.222     | turn.write_data[186] to banks[5] SRAM                        |
+-------+--------+-------+------------+--------------------------------------------------------------+
| func  | tt     | setup | +2.860     | trig_ready to trigger.entry[2].entry_gate.gate_2             |
+-------+--------+-------+------------+--------------------------------------------------------------+
| func  | tt     | hold  | +0.090     | turn.write_data[186] to banks[5] SRAM                        |
+-------+--------+-------+------------+--------------------------------------------------------------+
| func  | ff     | setup | +3.672     | trig_ready to trigger.entry[2].entry_gate.gate_2             |
+-------+--------+-------+------------+--------------------------------------------------------------+
| func  | ff     | hold  | +0.037     | spec_data[219] to spectrum.beat_data[219]                    |
+-------+--------+-------+------------+--------------------------------------------------------------+
| shift | ss     | setup | +1.155     | ring_rx_valid to ring.discarded_runs[15]                     |
+-------+--------+-------+------------+--------------------------------------------------------------+
| shift | ss     | hold  | +0.222     | turn.write_data[186] to banks[5] SRAM                        |
+-------+--------+-------+------------+--------------------------------------------------------------+
| shift | tt     | setup | +5.394     | ring_rx_valid to ring.discarded_runs[15]                     |
+-------+--------+-------+------------+--------------------------------------------------------------+
| shift | tt     | hold  | +0.090     | turn.write_data[186] to banks[5] SRAM                        |
+-------+--------+-------+------------+--------------------------------------------------------------+
| shift | ff     | setup | +7.072     | ring_rx_valid to ring.discarded_runs[15]                     |
+-------+--------+-------+------------+--------------------------------------------------------------+
| shift | ff     | hold  | +0.037     | spec_data[219] to spectrum.beat_data[219]                    |
+-------+--------+-------+------------+--------------------------------------------------------------+

The worst setup path is the rotator's bank index, one copy per antenna since
5cdb0c6, through the read mux tree into the requantizer. Its launch clock
arrives at 2.818 ns and the capture clock at 2.592 ns::

    2.8178 ^ turn.rotate[7].sample_bank[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_4)
    3.8053 v turn.rotate[7].sample_bank[0]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
   ...
   13.0626 v requantize.sample_real[30]$_SDFF_PN1_/D (sky130_fd_sc_hd__sdfxtp_2)
    0.8327   slack (MET)

The worst hold is a spectrum input against its port register, with the
input's minimum delay of 0 from the mean clock arrival.

Kit-update ECO
--------------

The eco stage's log, on a copy of r18's final database::

    eco: 283 banned cells: xnor3_1 2 dlygate4sd3_1 281
    eco: 281 delay cells swapped in place, 2 logic cells replaced by 4; 0 banned cells left
    eco: after the replacements, kit update parasitics
    eco:   slow setup 0.262 ns, hold 0.153 ns
    eco:   typical setup 2.764 ns, hold 0.027 ns
    eco:   fast setup 3.616 ns, hold -0.003 ns
    eco: worst hold through the swapped delay cells -0.002661 ns, 4 hold buffers added after them
    eco: after repair
    eco:   slow setup 0.122 ns, hold 0.202 ns
    eco:   fast setup 3.577 ns, hold 0.052 ns

The update cost 0.57 ns of setup at ss (0.830 to 0.262 ns on the stage's
estimate), inside the 0.6 ns closure margin, which r18 is the first run to
carry in full. The frozen database has no mux4 cell, so only the delay cells
and two xnor3 were replaced. eco_report on both databases::

    FAIL  banned cells: 283                    (frozen database, a record only)
    PASS  banned cells: 0
    eco_report: 75438 frozen standard cells, 75564 now (fill and tap cells aside)
    eco_report: 285 replacement cells, 125 added, 1 removed, 230 resized, 36 moved
    PASS  changed cells 392, 0.52%  limit 5%
    PASS  hold buffer share 0.90%  limit 8%

The clock tree report on the ECO database with the update's extraction
passes in both modes: clk insertion 2.955 / 1.622 / 1.087 ns and skew
0.390 / 0.184 / 0.154 ns at ss / tt / ff, clock pin slew 0.135 ns at tt. The
re-routed trunks made the tree 0.12 ns tighter at ss than the frozen one.

Before and after
----------------

+---------------------------------+-----------------------+-----------------------+-----------------------+
| Figure                          | r11                   | r18 frozen            | r18 ECO               |
+=================================+=======================+=======================+=======================+
| Setup func ss / shift ss        | +0.310 / +1.138 ns    | +0.833 / +1.155 ns    | +0.294 / +0.779 ns    |
+---------------------------------+-----------------------+-----------------------+-----------------------+
| Hold, ff, both modes            | +0.048 ns             | +0.037 ns             | +0.049 ns             |
+---------------------------------+-----------------------+-----------------------+-----------------------+
| clk insertion ss / tt / ff      | 3.126 / 1.705 / 1.110 | 2.957 / 1.691 / 1.113 | 2.955 / 1.622 / 1.087 |
+---------------------------------+-----------------------+-----------------------+-----------------------+
| clk skew ss / tt / ff           | 0.722 / 0.356 / 0.223 | 0.511 / 0.318 / 0.216 | 0.390 / 0.184 / 0.154 |
+---------------------------------+-----------------------+-----------------------+-----------------------+
| Clock pin slew at tt            | 0.131 ns              | 0.136 ns              | 0.135 ns              |
+---------------------------------+-----------------------+-----------------------+-----------------------+
| Static IR drop, VDD             | 0.70%, 12.6 mV        | 0.71%, 12.8 mV        | 0.74%, 13.3 mV        |
+---------------------------------+-----------------------+-----------------------+-----------------------+
| Power, workload                 | 120.5 mW              | 122.5 mW              | 125.3 mW              |
+---------------------------------+-----------------------+-----------------------+-----------------------+
| Standard cells / cell area      | 74,547 / 562,322 um2  | 75,438 / 568,343 um2  | 75,564 / 570,112 um2  |
+---------------------------------+-----------------------+-----------------------+-----------------------+
| Wire length                     | 3.175 m               | 3.203 m               | 3.207 m               |
+---------------------------------+-----------------------+-----------------------+-----------------------+
| Hold buffers                    | 0.51%                 | 0.46%                 | 0.90%                 |
+---------------------------------+-----------------------+-----------------------+-----------------------+
| DRC, LVS, antenna               | 0, clean, pass        | 0, clean, pass        | 0, clean, pass        |
+---------------------------------+-----------------------+-----------------------+-----------------------+

The frozen hold-buffer share counts buffers and delay cells on data nets
added after the tree, as scripts/hold_buffer_area does; eco_report counts
them by function on both databases (0.79% frozen, 0.90% ECO). The tree of
r12 adds about 6,000 um2 of cell area over r11, near the 6,400 um2 that r12
predicted.

Pictures: runs/img/layout.png (final database) and runs/img/r18_congestion.png
(the final database routed again globally with the flow's settings; no
overflow).

Hand-off views
--------------

scripts/handoff_views.sh, the script of `make handoff`, ran by hand on both
databases with the extraction of the record runs above, and wrote and checked
15 views of each::

    handoff: func clk to trig_data[5] at 10 fF, 3.830 ns at ss and 1.340 ns at ff
    handoff: 15 views in /var/cache/shaoxing_bft/handoff_r18/frozen
    handoff: func clk to trig_data[5] at 10 fF, 3.945 ns at ss and 1.378 ns at ff
    handoff: 15 views in /var/cache/shaoxing_bft/handoff_r18/eco

doc/integration.rst gives their arcs, clock arrivals and reference pins.

Not checked or open
-------------------

* r18 as run is SIGNOFF FAIL on both levels (the copy race and the missing
  csv row above). The passes above are on its build folder, continued at
  later commits. SIGNOFF PASS as run from an empty build folder needs a new
  clean run at a commit that holds this csv, 33d4ef2 and f4e7b08.
* The ECO database's scan shift simulation was run by hand, not by the
  target.
* The 0.4 ns skew target is missed on the frozen database (0.511 ns at ss);
  the 0.6 ns limit is met.
* The SRAM timing rests on typical-only views and is an estimate.
