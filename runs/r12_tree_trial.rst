r12: clock tree balancing trial on r09's placement
==================================================

A clock-tree trial, not a full run: the cts step of ORFS run by hand on
r09's placed database (3_place.odb) with flow/cts_trunk.tcl as committed with
this record and flow/config.mk as in r09, three times, and measured with
scripts/clock_tree_report on each tree database. Nothing was routed or
extracted. The clean run r11 was built with the earlier tree script.

Cause
-----

r09's tree, traced level by level on sign-off's extraction at ss, had the
bank 7 SRAM clock pin earliest and an interference.store flop latest:

+-------------------+-----------------------------------+-----------------------------------+
| Level             | Earliest: banks[7] sram/clk1      | Latest: interference.store[49][0] |
+===================+===================================+===================================+
| Port, root        | 0.528 ns                          | 0.529 ns                          |
+-------------------+-----------------------------------+-----------------------------------+
| Pad, band stage   | no pad, band_16 over a 1464 um    | clk_pad_2 (clkbuf_1), band_5 over |
|                   | net, 1.217 ns                     | a 523 um net, 1.359 ns            |
+-------------------+-----------------------------------+-----------------------------------+
| Level 2           | 1.702 ns                          | 1.711 ns                          |
+-------------------+-----------------------------------+-----------------------------------+
| Leaf              | clkbuf_2 SRAM leaf, 2.247 ns      | gate and its clkbuf_16 leaf of 24 |
|                   |                                   | flops, 2.819 ns                   |
+-------------------+-----------------------------------+-----------------------------------+

The spread came from four places. The placement estimate put long branches
0.05 to 0.25 ns later than extraction did (branches below band nets over
1.1 mm by 0.14 ns on average, short ones by 0.085 ns), so they came out early
after routing. Band stage arrivals ranged from 1.09 to 1.48 ns. Balancing was
already loose on the estimate (0.42 ns): 54 clkbuf_16 leaves stayed over
0.3 ns early, because they could not shrink under the slew limit and a
single clkbuf_1 pad overshot, and the five rounds ran out. SRAM leaves shrunk
to clkbuf_1 read 145 to 150 ps at tt, so repair after routing upsized 13 of
them, which made them earlier still.

Fix
---

flow/cts_trunk.tcl: gate copies keep their flops within 130 um and leaves
within 200 um; a window of 0.1 ns and up to ten rounds; pads that step from
clkbuf_1 to 2, 4 and 8 after an overshoot; a slew check at the clock pins
(0.16 ns at ss); clock wires estimated at 0.18 fF/um while balancing;
legalization before balancing and after each stage's changes; a second check
of the kept changes after the take-backs.

Results
-------

Tree databases, placement estimate, scripts/clock_tree_report (func and
shift give the same figures). The global-route estimate is the same script
after a global route of the tree database, which gave 0.573 ns on r09's tree
against sign-off's 0.572 ns.

+--------------------------------+----------------+----------------+----------------+----------------+
| Figure                         | r09            | Trial 1        | Trial 2        | Trial 3 (as    |
|                                |                |                |                | committed)     |
+================================+================+================+================+================+
| ss insertion / skew (ns)       | 2.877 / 0.422  | 3.327 / 0.569  | 3.050 / 0.372  | 2.874 / 0.247  |
+--------------------------------+----------------+----------------+----------------+----------------+
| tt / ff skew (ns)              | 0.214 / 0.175  | 0.277 / 0.182  | 0.266 / 0.213  | 0.205 / 0.177  |
+--------------------------------+----------------+----------------+----------------+----------------+
| SRAM clock pins at ss (ns)     | 2.486 to 2.684 | 2.867 to 3.097 | 2.862 to 3.018 | 2.647 to 2.849 |
+--------------------------------+----------------+----------------+----------------+----------------+
| Worst clock pin slew at tt     | 0.150          | 0.118          | 0.118          | 0.118          |
| (ns)                           |                |                |                |                |
+--------------------------------+----------------+----------------+----------------+----------------+
| ss skew on the global-route    | 0.573          | not run        | 0.448          | 0.382          |
| estimate (ns)                  |                |                |                |                |
+--------------------------------+----------------+----------------+----------------+----------------+
| Hold buffers                   | 249, 0.44%     | 229, 0.40%     | 256, 0.44%     | 245, 0.42%     |
+--------------------------------+----------------+----------------+----------------+----------------+
| Setup WNS / hold WNS, cts log  | +0.03 / +0.05  | +0.12 / +0.05  | +0.03 / +0.05  | +0.06 / +0.05  |
+--------------------------------+----------------+----------------+----------------+----------------+

Trial 1 timed the pads while they stood on the cell that they feed;
legalization then moved them up to 36 um away and each clkbuf_1 pad became
about 0.1 ns slower, hence the legalization inside the rounds. In trial 2 the
latest sink crept from 2.79 to 2.99 ns over the rounds, because each
take-back put a larger input on the net above; the second check holds it at
2.793 ns in trial 3.

The tree step now takes 21.5 minutes instead of 9, and the clk tree has 1,579
cells instead of 876 (540 pads, 307 gate copies instead of 190), 6,400 um2
or 1.1% more cell area.

Not checked
-----------

The new tree has not been routed, extracted or signed off, and no full run
uses it yet: the skew after routing is predicted from the global-route
estimate only, whose error per sink is about 0.05 ns. Setup and hold with the
closure margins of flow/config.mk (SETUP_SLACK_MARGIN 0.6 ns) were not run
with this tree. The ring_clk tree is the tree builder's and is unchanged; the
report shows 0.155 ns at tt on ring.ring_tx_data[4], which repair after
routing fixed in r09. The kit update's capacitance was not applied.
