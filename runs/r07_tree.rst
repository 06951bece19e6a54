r07: scripted clock tree and register names kept through synthesis
==================================================================

Commit df54b98, `make place cts route` at 8 threads in a build folder of its
own. Two changes from r06 meet here: synthesis maps arrays to one register
per element first (flow/synth_memories.tcl), and flow/cts_trunk.tcl builds
the whole clk tree. The floorplan and placement flow are r06's.

Register names
--------------

Sign-off's rtl check, run on r03's placed database, failed::

    FAIL  rtl          5 of 6 items passed, 279 s
        fail registers: 154 of 6572 registers' next states differ from the RTL:
        beams[0].former.product_imag[1][0], ...
        note: 68 registers of the final netlist have no partner: beams[0].former.product_imag[0][10], ...

Yosys's memory passes had folded arrays that are written whole every cycle
into long words: product_imag[0][0..35] held antennas 0 to 3 and
product_imag[1][0..35] antennas 4 to 7, and store, energy, power and the
ring's delay line alike. The check pairs registers by name first, so the
netlist's product_imag[1][0] (antenna 4) met the RTL's product_imag[1][0]
(antenna 1). Nothing differed in function: the undecided points left in the
check's unproved remainder were solved equal by yosys-abc at a 2,000,000
conflict limit. With `proc; memory -nordff -nowiden` ahead of synthesis,
every array is one register per element and the check passed on a placed
database built that way::

    PASS  rtl          7 of 7 items passed, 211 s
    PASS  equiv        (6522 of 6522 registers)

Synthesis now gives 58,199 cells and 1,921,606 um2 (58,416 and 1,923,439
before), still 44.0% of the core.

Clock tree
----------

The r06 tree spent seven clkbuf_16 stages from the pin to a flop, about 0.5
ns each at ss, and reached 3.678 ns. Dissolving one of the tree builder's
lightly loaded levels made it slower (3.757 ns on r04's database), because the
level above then drove longer wires. flow/cts_trunk.tcl now builds the tree
itself: a root at the pin, band stages at the middle of the band, a south
stage for the south channel, three levels of buffers sized by count and span,
gate copies with their own leaf buffer joined at level 2, and a balancing
pass at ss that makes early cells smaller or pads them with clkbuf_1. The
variants that led to it were judged on r02's placement (without scan) with
scripts/clock_tree_report:

+-----------------------------------------------+-----------------+-----------------+
| Tree, r02 placement                           | Slow insertion  | Slow skew (ns)  |
|                                               | (ns)            |                 |
+===============================================+=================+=================+
| r04 tree                                      | 3.698           | 0.437           |
+-----------------------------------------------+-----------------+-----------------+
| Scripted levels, gates behind leaf buffers    | 3.427           | 1.147           |
+-----------------------------------------------+-----------------+-----------------+
| A fourth level, or heavier stages             | 3.0 to 3.2      |                 |
+-----------------------------------------------+-----------------+-----------------+
| Three levels, no balancing                    | 2.868           | 0.64 to 0.68    |
+-----------------------------------------------+-----------------+-----------------+
| Three levels, smaller cells and pads          | 2.891           | 0.420           |
+-----------------------------------------------+-----------------+-----------------+

On this run's scan-stitched placement, build/cts of r07 (func and shift gave
the same clk figures)::

    clk slow: 5552 sinks, mean 2.667 ns, earliest 2.475 at sequencer.read_address[26]$_DFF_P_/CLK,
      latest 2.874 at interference.store[53][2]$_DFF_P_/CLK
    PASS  clk slow insertion          2.874 ns  limit 3.50  target 3.30
    PASS  clk slow skew               0.399 ns  limit 0.60  target 0.40
    clk slow SRAM pins: 16, 2.511 to 2.796 ns
    PASS  clk typical insertion       1.631 ns  limit 3.50  target 3.30
    PASS  clk typical skew            0.202 ns  limit 0.60  target 0.40
    PASS  clk fast insertion          1.131 ns  limit 3.50  target 3.30
    PASS  clk fast skew               0.163 ns  limit 0.60  target 0.40
    clock pin slew at typical: worst 0.150 ns at ring.ring_tx_data[6]$_DFF_PN0_/CLK, 0 of 6538 pins over 0.150
    PASS  typical clock pin slew      0.150 ns  limit 0.15  target 0.15

+-------------------------------------+------------------+------------------+
| Figure                              | r06              | r07              |
+=====================================+==================+==================+
| Slow insertion, skew                | 3.678, 0.437 ns  | 2.874, 0.399 ns  |
+-------------------------------------+------------------+------------------+
| Typical insertion, skew             | 2.156, 0.281 ns  | 1.631, 0.202 ns  |
+-------------------------------------+------------------+------------------+
| Fast insertion, skew                | 1.496, 0.216 ns  | 1.131, 0.163 ns  |
+-------------------------------------+------------------+------------------+
| Clock pins over 150 ps at typical   | 17               | 0                |
+-------------------------------------+------------------+------------------+
| Setup, hold after the tree's repair | +0.02, +0.05 ns  | +0.17, +0.05 ns  |
+-------------------------------------+------------------+------------------+
| Hold buffers inserted by the repair | 394              | 219              |
+-------------------------------------+------------------+------------------+
| Setup, hold after global route      | +0.001, +0.051   | -0.009, +0.054   |
| repair                              | ns               | ns               |
+-------------------------------------+------------------+------------------+

The tree step takes 7.7 minutes, most of it in balancing, against about 2
minutes before. All clock figures here use the placement estimate of the
wires (clock wires at met3's resistance and capacitance).

Routing
-------

Global routing ended with no overflow (20.59% usage). Antenna repair at a 30%
margin, by jumpers and then diodes with congestion allowed, inserted 9,917
diodes in five rounds::

    [INFO GRT-0012] Found 1439 antenna violations.
    [INFO GRT-0302] Inserted 938 jumpers for 772 nets.
    [INFO GRT-0015] Inserted 5262 diodes.
    ...
    [INFO GRT-0012] Found 44 antenna violations.
    [INFO GRT-0015] Inserted 255 diodes.

Detailed routing went from 46,168 violations to 33 after five iterations,
and to none in the stubborn-tile iterations. The repair after it still found
nets over the ratio with no margin (126, then 20, 4 and 1), so the diodes
placed at global routing did not save the reroutes that r06 needed, though
this run needed four rounds to r06's five and ended with no antenna fault.
The route stage took 70 minutes, against about two hours for r06, while
r06's last rounds ran beside it.

Sign-off
--------

`make final` (4.5 minutes) and then `signoff run signoff/shaoxing_bft.toml
-D build=<r07 build folder> -j 6`, 36 minutes, before signoff/pending
existed::

    SIGNOFF FAIL shaoxing_bft (not signed off): 26 passed; failed: slack, clocks,
    electrical, record; not applicable: frozen, rebuilt, levels, faults

rtl, equiv, antenna, drc (no marker) and lvs pass, with the rest that passed
in r06. The four misses stand in signoff/pending:

+--------------------------------+-------------------------------------------------------------+
| Check                          | Miss                                                        |
+================================+=============================================================+
| slack setup/func/ss            | -0.205 ns, sequencer.sample_offset[0] to                    |
|                                | requantize.sample_imag[13], 2 of 13,669 endpoints, 0.254 ns |
|                                | in all                                                      |
+--------------------------------+-------------------------------------------------------------+
| clocks slew/tt                 | 194.9 ps at ring.ring_tx_data[7]/CLK, 18 ring_clk pins      |
+--------------------------------+-------------------------------------------------------------+
| electrical slew/ss             | 1,898 pins over 1.0 ns, worst banks[3] addr0[4] at 1.652 ns |
+--------------------------------+-------------------------------------------------------------+
| electrical port_buffers        | scan_in[0], [1], [5] and [6] reach a flop with no buffer    |
+--------------------------------+-------------------------------------------------------------+
| record                         | runs/signoff.csv not written                                |
+--------------------------------+-------------------------------------------------------------+

Worst paths::

    setup/func/ss_100C_1v60   -0.205 ns  sequencer.sample_offset[0]/Q to requantize.sample_imag[13]/D
    hold/func/ff_n40C_1v95    +0.050 ns  spectrum.beat_block[15]/Q to spectrum.beat_block[5]/SCD
    setup/shift/ss_100C_1v60  +1.292 ns  ring_rx_valid to ring.discarded_runs[15]/D
    hold/shift/ff_n40C_1v95   +0.050 ns  (as func)

The setup path runs through the read rotator's select and the requantizer's
rounding and saturation, about 11 ns of logic, with several weak cells (o21ai_0
and nand2_1 driving 13 to 30 fF). Its launch and capture clocks meet through
different band stages and pads, and the extracted skew at ss (0.543 ns) is
above the tree's estimate (0.399 ns). No repair runs after detailed routing,
so this path, the slew misses and the unbuffered scan inputs are left to a
repair stage on the routed database. The ring_clk tree is still the tree
builder's, whose leaves the placement estimate put at 150 ps.

Own checks (scripts/own_checks.sh on the final database, with the run's
extracted parasitics): scan_shift passes (8 chains), four_state passes,
hold_buffer_area passes (0.37%), floorplan passes once the check skips filler
and antenna cells (it was written for placed databases), and clock_tree fails
only on the ring_clk slew::

    PASS  clk slow insertion          2.844 ns  limit 3.50  target 3.30
    MISS  clk slow skew               0.543 ns  limit 0.60  target 0.40
    PASS  clk typical insertion       1.557 ns  limit 3.50  target 3.30
    PASS  clk fast insertion          1.022 ns  limit 3.50  target 3.30
    FAIL  typical clock pin slew      0.195 ns  limit 0.15  target 0.15

Other figures: 74,602 placed cells (antenna diodes included), 554,788 um2 of
standard cells, 48.7% of the core with the macros, 3.34 m of signal wire,
121 mW on the workload (65 mW in the SRAMs, 11 mW in the clock), IR drop 0.05%
(0.88 mV) with every met5 pin shape as a feed.

Not run: `make signoff` as one command (its parts ran: `make final`, the
sign-off run and scripts/own_checks.sh), and `--record`.
