r08: buffered scan inputs, strips on both macro edges, first ECO round
=========================================================================

Built from an empty build folder with `make final` at 8 threads, from commit
5acdb02 with flow/eco.tcl as committed with this record (the commit after
5acdb02 adds the free sites, the DRT-1231 retry and the tie cell rule that
this run needed). Three changes since r07:

* flow/scan_chains.tcl puts a buf_2 between each scan_in port and its chain
  (r07 failed electrical port_buffers on four scan inputs).
* flow/band_edges.tcl blocks the rows within 6 um of both pin edges of each
  macro, not only the band-facing one.
* The eco stage between route and final (flow/eco.tcl, doc/physical.rst,
  Repair after routing).

Global routing
--------------

The first placement with the scan input buffers overflowed at global route
by 5 (met2 3, met3 1, met4 1), in four routing cells along the outer edges of
banks 4 and 5 (y 1607.7 to 1614.6 um, where the north SRAMs end at 1608.5)::

    violation type: Vertical congestion
        srcs: net:banks\[4\].bank_memory.write_data\[10\] net:net11458
        comment: capacity:1 usage:2 overflow:1
    violation type: Vertical congestion
        srcs: net:net11374
        comment: capacity:0 usage:1 overflow:1

The routing cell that holds the last 0.8 um of the macro has no vertical
capacity left, and nets of the cells in the rows just above (write registers
and a buffer) ran through it. r07 had passed with the same geometry. A trial
that set met2 to met4's reserve to zero in a 14 um band along each pin edge
(set_global_routing_region_adjustment) made it worse (19) and was dropped.
With strips on the outer edges as well (16 strips, 690 taps removed), global
routing ended with no overflow at 20.50% usage (runs/img/r08_congestion.png):

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            694981        201770           29.03%             0 /  0 /  0
    met2            715836        158259           22.11%             0 /  0 /  0
    met3            529939         91598           17.28%             0 /  0 /  0
    met4            356126         19341            5.43%             0 /  0 /  0

check_floorplan passes on the placed database (write registers within 32 um
of their pins, against 29 before). The route stage took 68 minutes and ended
with 4 nets over the antenna ratio after its five rounds.

ECO round
---------

The eco stage (30 minutes) read sign-off's extraction of the route stage::

    eco:   slow setup 0.110 ns, hold 0.295 ns
    eco:   fast setup 3.493 ns, hold 0.030 ns
    eco:   2530 slew and 1 capacitance violations

repair_design resized 337 cells and added 195 buffers on 351 nets. Its
buffers on long wires over the macros moved up to 194 um when legalized (83
of 580 over 20 um); the second repair_design found 100 nets still over the
20% margin and resized 2 cells. Clock pin slew at tt against 0.14 ns: 13
clk_sram_leaf pads went from clkbuf_1 to clkbuf_2, three ring_clk level-4
buffers whose flops lie 500 um south of them were split by a clkbuf_8 beside
the flops, and three ring_clk gate leaves (0.150, 0.150, 0.140 ns) were
copied. Setup needed nothing at the 0.1 ns margin; hold took 4 buffers. In all
205 cells were added and 352 resized, and 1,347 nets were routed again.

Detailed routing stopped once with DRT-1231 on
ring.phase_register[18].start[10]/RESET_B, a flop whose cell and net the ECO
had not touched, both with and without a free site beside every new cell. The
retry moved the cell by legalization and removed its nets' wires; the second
attempt routed to no violation. Antenna repair took three rounds (96, 16, 3
nets) and left one.

Sign-off
--------

`signoff run signoff/shaoxing_bft.toml -j 8 --record`, 27 minutes::

    SIGNOFF FAIL shaoxing_bft (not signed off): 25 passed; failed: antenna, slack,
    electrical, record; open: clocks; not applicable: frozen, rebuilt, levels, faults

slack and record failed only because their pending rows (r07's setup miss and
the missing runs/signoff.csv) no longer had anything to hold. The misses:

+--------------------------------+-------------------------------------------------------------+
| Check                          | Miss                                                        |
+================================+=============================================================+
| antenna                        | net12969 on met2 at place11216/A, ratio 1249.8 against 400, |
|                                | an 800 um net that the diode repair gave up on              |
+--------------------------------+-------------------------------------------------------------+
| electrical slew/ss             | 266 pins over 1.0 ns, worst settings.active_gate.gate_2/SCE |
|                                | at 1.938 ns: the scan_en tree, which func.sdc holds at 0 so |
|                                | that no repair after placement sees it                      |
+--------------------------------+-------------------------------------------------------------+
| electrical slew/tt             | 72 pins, the same tree, 1.298 ns                            |
+--------------------------------+-------------------------------------------------------------+
| electrical port_buffers        | scan_en reaches three flops' SCE pins with no buffer        |
+--------------------------------+-------------------------------------------------------------+
| clocks slew/tt                 | 193.4 ps at ring.delay_line[0][6]/CLK, 4 pins: a ring_clk   |
|                                | level-4 buffer at y = 520 um driving 4 flops at y = 14 to   |
|                                | 22 um, which the ECO round read under 0.14 ns               |
+--------------------------------+-------------------------------------------------------------+

Worst paths::

    setup/func/ss_100C_1v60   +0.040 ns  sequencer.sample_offset[0]/Q to requantize.sample_real[27]/D
    hold/func/ff_n40C_1v95    +0.053 ns  scan_in[4] to turn.write_data[91]/SCD
    setup/shift/ss_100C_1v60  +1.086 ns  ring_rx_valid to ring.discarded_runs[15]/D
    hold/shift/ss_100C_1v60   +0.246 ns  scan_en to sequencer.read_address[10]/SCE

DRC (0 markers, 18.5 minutes), LVS, rtl, equiv, gatesim, mutants, coverage
(100% lines, 99.5% branches), crossings and the rest pass. Other figures:
76,341 placed cells, 563,786 um2 of standard cells (48.9% of the core with
the macros), 3.35 m of wire, 121.7 mW on the workload (65.4 mW in the SRAMs,
11.6 mW in the clock), IR drop 0.055% (0.992 mV on VSS) with every met5 pin
shape as a feed.
