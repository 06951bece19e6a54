r04: clock tree on the placed database
======================================

The clock tree step of flow/config.mk (flow/cts_trunk.tcl, flow/cts_leaves.tcl,
flow/cts_repair.tcl) was run on r02's placed database (BEAMS = 3, scan flops
not yet stitched into chains), in a build folder of its own, with the same
ORFS command line as `make cts` and 2 to 6 threads. The whole step, repair
included, takes about 2.5 minutes. Variants were judged on the tree alone
(clock_tree_synthesis and the finishing script, no repair) with
scripts/clock_tree_report in func mode. The final database was checked in
both modes, which gave the same clock figures. A second run of the final
settings, at 1 thread instead of 6, wrote an identical database.

Cause
-----

The stock tree misses both limits by far at the slow corner::

    clk slow: 5552 sinks, mean 5.069 ns, earliest 4.191 at interference.store[0][248]$_DFF_P_/CLK, latest 6.201 at banks[6].bank_memory.sram/clk1
    FAIL  clk slow insertion          6.201 ns  limit 3.50  target 3.30
    FAIL  clk slow skew               2.010 ns  limit 0.60  target 0.40
    clk slow SRAM pins: 16, 4.694 to 6.201 ns

Three things add up. The port drives the two root buffers of the stock tree
over long wires, 0.67 ns at the port alone. The tree builder puts the 16
SRAM clock pins and the 16 clock gates on a macro tree of their own with
clusters up to 960 um across, and the SRAM pins arrive 0.5 to 2.0 ns after
the earliest flop. The gated flops, 3,013 of the 5,536 clk flops, sit behind
a gate and then two to four more stages, the largest gate (interference.store)
driving 896 flops.

Fix
---

* A clkbuf_16 at the clk pin and a clkbuf_16 at the middle of the band, 850
  um north through the gap between banks 1 and 2, form the trunk. The port
  now sees 0.05 ns.
* The SRAM clock pins are taken off the net before the tree builder and hung
  on the nearest leaf net after it.
* Every clk gate is copied so that each copy serves at most 24 flops, at
  their centre. 16 gates become 181, and each copy gets a small tree of its
  own (one or two buffers).
* The gates get their own band stage, so that the tree builder builds no
  macro tree and inserts no delay cells.
* The tree builder's root buffer beside each band stage is removed, and
  flops that it left on branch nets move to leaves.
* Leaf clusters are up to 24 flops within 60 um, branch buffers stand at
  most every 500 um, and the tree builder adds no dummy loads.

+-----------------------------------------------+------------------+------------------+------------------+
| Tree (slow / typical / fast)                  | Insertion (ns)   | Skew (ns)        | Note             |
+===============================================+==================+==================+==================+
| Stock                                         | 6.20/3.55/2.43   | 2.01/1.14/0.76   |                  |
+-----------------------------------------------+------------------+------------------+------------------+
| Trunk, SRAM pins on leaves                    | 5.43/3.14/2.17   | 2.44/1.43/0.99   | gated flops late |
+-----------------------------------------------+------------------+------------------+------------------+
| and gate copies of 24, clusters 40 in 100 um  | 4.13/2.41/1.68   | 0.90/0.56/0.40   |                  |
+-----------------------------------------------+------------------+------------------+------------------+
| and a gate stage of its own (clkbuf_16)       | 3.90/2.28/1.58   | 0.82/0.46/0.31   |                  |
+-----------------------------------------------+------------------+------------------+------------------+
| and the builder's root removed, branch flops  | 3.71/2.17/1.50   | 0.50/0.33/0.24   | 2,789 pins over  |
| moved, clkbuf_8 gate stage, 500 um buffers    |                  |                  | 150 ps slew      |
+-----------------------------------------------+------------------+------------------+------------------+
| and a small tree below every gate copy,       | 3.76/2.20/1.52   | 0.46/0.30/0.22   | 36 pins over     |
| clkbuf_16 gate stage, clusters 24 in 60 um    |                  |                  | 150 ps slew      |
+-----------------------------------------------+------------------+------------------+------------------+
| Final: and no dummy loads                     | 3.70/2.18/1.51   | 0.44/0.29/0.21   | 24 pins over     |
|                                               |                  |                  | 150 ps slew,     |
|                                               |                  |                  | both modes       |
+-----------------------------------------------+------------------+------------------+------------------+

Variants that did worse:

+-----------------------------------------------+------------------+------------------+
| Variant                                       | Slow insertion   | Slow skew (ns)   |
|                                               | (ns)             |                  |
+===============================================+==================+==================+
| No band stage, the root drives the branches   | 4.21             | 0.74             |
+-----------------------------------------------+------------------+------------------+
| Gate copies of 8, clkbuf_8 gate stage         | 3.74             | 0.58             |
+-----------------------------------------------+------------------+------------------+
| Gate copies of 8 within 60 um                 | 3.72             | 0.70             |
+-----------------------------------------------+------------------+------------------+
| Gate copies of 40, each with its own tree     | 3.70             | 0.85             |
+-----------------------------------------------+------------------+------------------+
| Branch buffers at most every 1000 um          | about 4.2        | about 0.8        |
+-----------------------------------------------+------------------+------------------+
| Fifth row of the first table without dummy    | 3.73             | 0.52             |
| loads                                         |                  |                  |
+-----------------------------------------------+------------------+------------------+

The last row is estimated from the late arrivals, not taken from the report.

Results
-------

The final figures from scripts/clock_tree_report (func and shift alike)::

    clk slow: 5552 sinks, mean 3.500 ns, earliest 3.260 at phases[13].generator.phase[3]$_DFF_P_/CLK, latest 3.698 at sequencer.read_address[26]$_DFF_P_/CLK
    FAIL  clk slow insertion          3.698 ns  limit 3.50  target 3.30
    MISS  clk slow skew               0.437 ns  limit 0.60  target 0.40
    clk slow SRAM pins: 16, 3.356 to 3.693 ns
    PASS  clk typical insertion       2.183 ns  limit 3.50  target 3.30
    PASS  clk typical skew            0.286 ns  limit 0.60  target 0.40
    PASS  clk fast insertion          1.511 ns  limit 3.50  target 3.30
    PASS  clk fast skew               0.210 ns  limit 0.60  target 0.40
    clock pin slew at typical: worst 0.197 ns at ring_reset.second_stage$_DFF_PN0_/CLK, 24 of 6538 pins over 0.150
    FAIL  typical clock pin slew      0.197 ns  limit 0.15  target 0.15
    ring_clk slow: 986 sinks, 2.695 to 3.567 ns

Repair after the tree, at the estimated placement parasitics::

    [INFO RSZ-0094] Found 107 endpoints with setup violations.
           0* | ... |   -0.657 | ... | settings.active_gate...
        final | ... |    0.032 | ...
    [INFO RSZ-0046] Found 285 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 285 hold buffers.
    [INFO RSZ-0033] No hold violations found.

The last line is the shift pass, with scan_en free.

+-------------------------------------+------------------+------------------+
| Figure                              | Before repair    | After repair     |
+=====================================+==================+==================+
| Setup WNS at ss, func               | -0.657 ns        | +0.032 ns        |
+-------------------------------------+------------------+------------------+
| Hold WNS at ff, func                | -0.293 ns        | +0.054 ns        |
+-------------------------------------+------------------+------------------+
| Hold at ff, scan_en free            | not read         | no violation     |
+-------------------------------------+------------------+------------------+
| Hold buffers                        |                  | 285 cells, 2,853 |
|                                     |                  | um2, 0.49% of    |
|                                     |                  | 584,742 um2      |
+-------------------------------------+------------------+------------------+

scripts/hold_buffer_area against the database before repair::

    hold buffers: 285 cells, 2853 um2 of 584742 um2 standard-cell area
    PASS  hold buffer share 0.49%  limit 8%  target 5%

Both scripts were seen to fail. clock_tree_report exits with 1 on the stock
tree above. hold_buffer_area exits with 1 on a copy of the fifth tree's
database with 6,000 unplaced dlygate4sd3_1 cells named hold90000 and up
(9.96%), and on a database path that does not exist.

Open
----

* Insertion at the slow corner is 3.70 ns, 0.20 ns over the limit and 0.40
  ns over the target. The latest flops and SRAM pins are within 0.01 ns of
  each other. Every stage of the tree takes 0.45 to 0.85 ns there, and a
  path has six buffers. A tree with fewer, more heavily loaded stages was
  slower (second table), so closing it needs a tree of fewer stages that is
  built by script, or a trunk that reaches the leaf clusters directly.
* Skew at the slow corner is 0.44 ns, within the limit and over the target.
* 24 clock pins break sign-off's 150 ps slew at typical (0.197 ns worst). 22
  hang on leaves of ring_clk's register tree and 2 on clk leaves.
* ring_clk spreads from 2.70 to 3.57 ns at the slow corner. It has no limit
  of its own.
* The figures use the placement estimate of parasitics. Nothing here has
  been extracted or run through sign-off.
* The scan chains were not stitched in this database, so the shift-mode hold
  pass saw only the scan_en paths.
