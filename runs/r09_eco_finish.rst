r09: second ECO round
=====================

r08's database with a second ECO round, the eco_finish stage
(flow/eco_finish.tcl, doc/physical.rst, Repair after routing), at 8 threads,
from the commit that records this run. The first round's code was split into
flow/eco_begin.tcl and flow/eco_end.tcl for the second round to share; the
first round's database was r08's and was not built again. Two changes in the
shared part reach the first round too: the free sites beside new cells are
given back before filler placement, and the routed database before filling is
kept. Neither changes a routed wire or a placed logic cell, and the second
round removes the first round's fillers before its own work. By that
reasoning a clean `make final` reaches the same second-round input as this
run; it was not rebuilt to check.

ECO round
---------

Sign-off's extraction of r08's database, read by the second round::

    eco:   slow setup 0.040 ns, hold 0.315 ns
    eco:   fast setup 3.492 ns, hold 0.054 ns
    eco:   266 slew and 0 capacitance violations

Five tries stopped before the run that completed: twice with EST-0104
(inconsistent parasitics state), first at insert_buffer and then at
repair_design, until the round estimated every net and read the SPEF files
again after starting the incremental global route; once when the antenna
chain looked up its next pin by a buffer name that insert_buffer had changed;
once on get_nets -of_objects with a port (STA-0100); and once after routing,
when the filler placement filled the free sites that legalization keeps beside
new cells and check_placement failed. Each is fixed in the committed
scripts. The run that completed:

* repair_design with scan_en free: 164 slew violations found, 38 cells
  resized, 13 buffers inserted.
* Antenna: net12969 (3.12 times its met2 side-area limit at place11216/A) got 4
  buf_4 along the line from its driver; legalization moved three of them 100
  to 180 um, off the macros.
* scan_en: a buf_8 (scan_en_port_buffer) ahead of its 6 loads.
* Clock pin slew at tt: clkbuf_4_3__f_ring_clk_regs drove 4 flops 500 um south
  at 0.193 ns; a clkbuf_8 beside them now drives them.
* Hold: nothing to repair in either mode.

19 cells added, 38 resized, 133 nets routed again; detailed routing needed no
retry, and antenna repair two rounds (6, then 2 nets, then none). The stage
took 17 minutes and the final stage 2.5.

Sign-off
--------

`signoff run signoff/shaoxing_bft.toml -j 8 --record`, with signoff/pending
as r08 left it, so that every row that r09 closed failed as stale::

    SIGNOFF FAIL shaoxing_bft (not signed off): 26 passed; failed: antenna, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

antenna and clocks failed only on their stale pending rows, electrical on
stale rows (scan_en's tree at tt, port_buffers) and on the listed slew miss at
ss. record wrote runs/signoff.csv and compared nothing. DRC found no marker
(19.5 minutes) and LVS is clean.

With signoff/pending as committed with this record (only the two slew rows),
`signoff run --only parasitics,antenna,clocks,electrical` on the same
database gave::

    OPEN  electrical   17 of 19 items passed, 89 s
    PASS  parasitics   3 of 3 items passed, 90 s
    PASS  antenna      1 of 1 items passed, 127 s
    PASS  clocks       16 of 16 items passed, 201 s

The whole run was not repeated with that file.

The only real miss is slew at ss on 41 SRAM input pins (worst
banks[0].bank_memory.sram/din0[4] at 1.168 ns against 1.0 ns), at the end of
long nets that both rounds' repair_design left: the first round's buffers on
those wires stood over the macros and legalization moved them away. Antenna,
clock pin slew (worst 0.139 ns at tt), scan_en's tree and port buffer, setup
and hold all pass.

Worst paths::

    setup/func/ss_100C_1v60   +0.038 ns  sequencer.sample_offset[0]/Q to requantize.sample_real[27]/D
    hold/func/ff_n40C_1v95    +0.053 ns  scan_in[4] to turn.write_data[91]/SCD
    setup/shift/ss_100C_1v60  +1.084 ns  ring_rx_valid to ring.discarded_runs[15]/D
    hold/shift/ff_n40C_1v95   +0.053 ns  scan_in[4] to turn.write_data[91]/SCD

Own checks (scripts/own_checks.sh on the final database with this run's
extraction): scan_shift, four_state, clock_tree, hold_buffer_area (0.42%) and
floorplan pass::

    PASS  clk slow insertion          2.819 ns  limit 3.50  target 3.30
    MISS  clk slow skew               0.572 ns  limit 0.60  target 0.40
    PASS  clk typical insertion       1.542 ns  limit 3.50  target 3.30
    PASS  clk fast insertion          1.017 ns  limit 3.50  target 3.30
    PASS  typical clock pin slew      0.139 ns  limit 0.15  target 0.15

Other figures: 76,403 placed cells, 564,345 um2 of standard cells (48.9% of
the core with the macros), 3.35 m of wire, 121.7 mW on the workload (65.4 mW
in the SRAMs, 11.6 mW in the clock), IR drop 0.055% (0.996 mV on VSS) with
every met5 pin shape as a feed, and no bump or pad plan.
