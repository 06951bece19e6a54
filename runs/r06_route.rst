r06: band edge strips and the first routed database
===================================================

Commit 56cd2d8 with flow/route_antennas.tcl as committed in a681ae3,
`make place cts route final` at 8 threads from a clean build folder. The
netlist is the r03 synthesis (BEAMS = 3, 6,522 scan flops, eight chains). The
clock tree is r04's (flow/cts_trunk.tcl and flow/cts_leaves.tcl of that
commit). This run reached detailed routing and the GDS, and the first full
sign-off ran on it (see Sign-off below).

Cause and fix
-------------

r05 overflowed in the row of routing cells along bank 1's top edge, where the
dout1 pins meet the band. flow/band_edges.tcl now blocks the rows within 6 um
of each band-facing macro edge to cells (8.12 um deep in the south row and
6.04 um in the north row, ending on row boundaries), after the tap cells.

The first try made the strips in the macro placement hook. cut_rows then left
rows and tap cells under the strips, and detailed placement stopped::

    [WARNING DPL-0004] Placed in rows check failed (346).
    [ERROR DPL-0033] detailed placement checks failed.

The strips are now made in POST_TAPCELL_TCL, and the 346 tap cells inside
them are removed. Those rows hold no other cell.

Global routing then ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            695208        202824           29.17%             0 /  0 /  0
    met2            715836        164161           22.93%             0 /  0 /  0
    met3            529939         89201           16.83%             0 /  0 /  0
    met4            356126         19292            5.42%             0 /  0 /  0
    Total          2297109        475478           20.70%             0 /  0 /  0

Antenna repair after global routing (repair_antennas -ratio_margin 30) found
1,367 nets over the margin, inserted 969 jumpers and then 4,571 diodes, and
the incremental route that places them overflowed two routing cells at bank
4's port 0 edge, on two of its din0 nets::

    [INFO GRT-0015] Inserted 4571 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

    violation type: Vertical congestion
        srcs: net:banks\[4\].bank_memory.write_data\[27\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (579.6000, 1607.7000) - (586.5000, 1614.6000) on Layer -

The repair was cut to jumpers only for this run. 649 nets were left over the
30% margin for the repair after detailed routing, which the flow runs with
no margin.

Detailed routing
----------------

Detailed routing (OR_SEED 7, 8 threads) went from 45,384 violations after
the first pass to none after eight iterations, in about 40 minutes. The
repair after it then found nets over the antenna ratio and rerouted the block
once for each round::

    [INFO GRT-0012] Found 578 antenna violations.     round 1, 2,720 diodes
    [INFO GRT-0012] Found 115 antenna violations.     round 2, 479 diodes
    [INFO GRT-0012] Found 46 antenna violations.      round 3, 188 diodes
    [INFO GRT-0012] Found 19 antenna violations.      round 4, 101 diodes

Each round reran detailed routing from its first iteration (20,044 violations
after round 1) and took 10 to 25 minutes. The route stage took about two
hours in all. The flow now places the diodes after global routing again,
with congestion allowed, so that detailed routing runs once (r07).

Clock tree and timing before routing
------------------------------------

+-------------------------------------+------------------+
| Figure                              | Value            |
+=====================================+==================+
| Placement, ideal clocks, ss         | worst +0.49 ns   |
+-------------------------------------+------------------+
| Clock tree, ss insertion and skew   | 3.678, 0.437 ns  |
+-------------------------------------+------------------+
| Clock tree, tt and ff insertion     | 2.156, 1.496 ns  |
+-------------------------------------+------------------+
| Clock pins over 150 ps at tt        | 17, worst 0.163  |
|                                     | ns (ring_clk)    |
+-------------------------------------+------------------+
| Setup after the tree's repair       | +0.02 ns         |
+-------------------------------------+------------------+
| Hold after the tree's repair        | +0.05 ns, 394    |
|                                     | hold buffers     |
+-------------------------------------+------------------+
| Setup after global route repair     | +0.001 ns        |
+-------------------------------------+------------------+
| Hold after global route repair      | +0.051 ns        |
+-------------------------------------+------------------+

The clock figures are from scripts/clock_tree_report on build/cts (placement
estimate of the wires). The tree still misses the 3.5 ns limit at ss, which
r07 takes up.

Sign-off
--------

`signoff run signoff/shaoxing_bft.toml -D build=<r06 build folder> -j 8`, about
35 minutes (DRC alone 34 minutes, LVS 17, both in parallel with the rest)::

    SIGNOFF FAIL shaoxing_bft (not signed off): 24 passed; failed: rtl, antenna, slack,
    clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Passed: lock, design, size, structure, crossings, equiv, bench, parasitics,
corners, grid, placement, coverage, macros, constrained, exceptions, sdc,
routing (0 router violations), power, gatesim (24 runs), ir, mutants, lvs,
drc (236 rules, no marker), goals.

+--------------------------------+-------------------------------------------------------------+
| Check                          | Miss                                                        |
+================================+=============================================================+
| rtl                            | 154 registers differ, 68 without partner: register names    |
|                                | lost in synthesis (fixed in r07)                            |
+--------------------------------+-------------------------------------------------------------+
| slack setup/shift/ss           | -0.074 ns, ring_rx_valid to ring.discarded_runs[15], 2 of   |
|                                | 20,431 endpoints; the flow times func only                  |
+--------------------------------+-------------------------------------------------------------+
| antenna                        | 5 nets on SRAM din0 pins, ratio up to 17,138 against 12,520 |
+--------------------------------+-------------------------------------------------------------+
| clocks slew/tt                 | 290 ps at ring.delay_line[0][66]/CLK, 37 ring_clk pins      |
+--------------------------------+-------------------------------------------------------------+
| electrical slew                | 945 pins over 1.0 ns at ss, worst 2.334 ns on the SCE pins  |
|                                | of the clock gate copies, which the tree step adds on       |
|                                | scan_en after its buffering                                 |
+--------------------------------+-------------------------------------------------------------+
| record                         | runs/signoff.csv not written                                |
+--------------------------------+-------------------------------------------------------------+

Worst paths (extracted, from the run's timing reports)::

    setup/func/ss_100C_1v60   +0.229 ns  sequencer.sample_offset[1]/Q to requantize.sample_imag[5]/D
    hold/func/ff_n40C_1v95    +0.038 ns  beams[0].former.product_real[1][8]/Q to interference.store[0][141]/SCD
    setup/shift/ss_100C_1v60  -0.074 ns  ring_rx_valid to ring.discarded_runs[15]/D
    hold/shift/ff_n40C_1v95   +0.038 ns  (as func)

Other figures: clock arrival at ss 3.316 ns mean (clk), worst port register
3.708 ns; IR drop 0.04% (0.73 mV) on each rail, fed over every met5 pin shape
with no bump plan, so a floor only; power 125 mW on the workload, of which
65 mW is the SRAMs' (5 mW each by the limits' figure plus Liberty); 68,354
placed cells, 556,226 um2 of standard cells, 48.7% of the core with the
macros.

The congestion map (runs/img/r06_congestion.png, drawn by
scripts/congestion_image.tcl from a new global route of r06's 5_1_grt.odb with
flow/route_setup.tcl) shows the macros as full and the highest use in the
routing cells along the outer port 0 edges and in the gaps' mouths, with the
band between 40 and 80%.

.. image:: img/r06_congestion.png
