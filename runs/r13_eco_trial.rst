r13: kit-update ECO trial on r09's final database
=================================================

A trial of the eco stage (flow/eco.tcl, flow/eco_route.tcl,
doc/physical.rst, Kit-update ECO) on a copy of r09's final database, at 4
threads, with the stage's commands run by hand in a separate build folder
(scripts/kit_update.py, the extraction by `signoff run
signoff/shaoxing_bft-eco.toml --only parasitics -D stage=final`, then
flow/eco.tcl through ORFS). r09 is not the database that the ECO is meant
for: it was closed without the kit-update margins of the present flow, so
this run tests the stage and shows what the ECO can recover, not the
figures of the release. The ECO took 42 minutes.

The stage read the frozen design with the update's extraction::

    setup func ss -0.500 ns, 202 pins over 1.0 ns slew at ss, clock pin slew 0.148 ns at tt

It swapped the 254 dlygate4sd3_1 hold cells in place for clkdlybuf4s50_1,
rebuilt the 7 xnor3_1 and 3 xor3_1 cells from two 2-input cells each, then
repaired. Three earlier runs stopped: one on a name clash with r09's own
repair cells (new cells are now named kit_*), one because the script was
edited while OpenROAD read it, and one whose clock slew target of 0.145 ns
copied eight clkbuf_16 leaves onto clock gate outputs and raised clk skew at
ss to 0.743 ns, over the 0.6 ns limit; the target is now 0.149 ns.

Result
------

scripts/eco_report on both databases::

    eco_report: 274 replacement cells, 526 added, 0 removed, 279 resized, 205 moved
    PASS  banned cells: 0
    PASS  changed cells 1010, 1.32%  limit 5%
    PASS  macros in place: 8 of 8
    PASS  pin shapes unchanged: 387 pins, 0 changed
    PASS  hold buffer share 1.78%  limit 8%

and on the frozen database, as it must::

    FAIL  banned cells: 264

About 440 of the 526 added cells are antenna diodes on the rerouted nets.

`signoff run signoff/shaoxing_bft-eco.toml --only
parasitics,slack,clocks,electrical,frozen,placement,routing`::

    electrical   fail   slew/func/ss_100C_1v60: 79 pins over; worst
                        banks[4].bank_memory.sram/din0[31] 1.204 ns (at most 1), scan_out[6] 1.198 ns

+-------------------------------------+-----------------------+-----------------+
| Figure                              | r09 with the update   | ECO (r13)       |
|                                     | (r10)                 |                 |
+=====================================+=======================+=================+
| Banned cells                        | 264                   | 0               |
+-------------------------------------+-----------------------+-----------------+
| Setup func ss / shift ss (ns)       | -0.500 / +0.708       | +0.050 / +0.709 |
+-------------------------------------+-----------------------+-----------------+
| Hold ff, both modes (ns)            | +0.055                | +0.056          |
+-------------------------------------+-----------------------+-----------------+
| Slew pins over 1.0 ns at ss         | 202                   | 79              |
+-------------------------------------+-----------------------+-----------------+
| clk insertion / skew at ss (ns)     | 2.917 / 0.569         | 2.919 / 0.569   |
+-------------------------------------+-----------------------+-----------------+
| Clock pin slew at tt (ns)           | 0.148                 | 0.148           |
+-------------------------------------+-----------------------+-----------------+
| Changed cells beyond replacements   | -                     | 1,010 (1.32%)   |
+-------------------------------------+-----------------------+-----------------+

The 79 slew misses are SRAM din0 and addr0 pins, their antenna diodes and
scan pins of turn.write_data flops, the class that the closure fixes at
placement (doc/physical.rst, Gaps and SRAM registers). Their drivers are
already the largest drive, so the ECO would need a buffer near the load,
which it does not place. One antenna net (net11381 into banks[0] din0[10],
side-area ratio 11165 against 10785) was left after three repair rounds;
the antenna check was not in this run.

Not run: equiv, drc, lvs, antenna, power, ir and the function checks on the
ECO database; the GDS entry of the ECO configuration is untested.
