r03: scan chains stitched at placement
======================================

Working tree over commit e5ef18b, `make place` (8 threads) with
flow/scan_chains.tcl as PRE_RESIZE_TCL. The design is the r02 netlist at
BEAMS = 3 with 6,522 scan flops. The hook stitches eight chains by location
after global placement, and repair_design, detailed placement and
repair_timing then run on the stitched netlist. The whole placement stage
took 15 min 48 s with synthesis and floorplan.

Cause and fix
-------------

The first run stitched every chain correctly, but repair_design left scan_en
as a single net with 6,568 loads. func.sdc holds scan_en at 0 by case
analysis, so the flow's repair does not see the net. The flow's report
counted 6,573 slew violations (49 in r02), and in the shift mode at ss the
SCE pins were reached up to 140 ns after the clock edge.

::

    settings.cfg_restart$_DFFE_PN1P_/SCE (sky130_fd_sc_hd__sdfstp_1)   16.78  139.38 -122.60 (VIOLATED)
    ring.held_noise_level[81]$_DFF_PN0_/SCE (sky130_fd_sc_hd__sdfrbp_1)   21.01  140.49 -119.48 (VIOLATED)

The hook now removes that case analysis at its end, so that repair_design in
the same session buffers scan_en. The SDC file that later stages read is
unchanged. repair_design then inserted 296 more buffers.

::

    [INFO RSZ-0038] Inserted 420 buffers in 372 nets.     first run
    [INFO RSZ-0038] Inserted 716 buffers in 373 nets.     final run

The scan_en tree has 296 buffers (7,555 um2) up to 28 levels deep, and the
latest SCE pin is reached 11.5 ns after the port at ss. Building it took
repair_design from 117 s to 226 s, and the placement stage from 14 min 27 s to
15 min 48 s with synthesis and floorplan.

Chains
------

From build/place/reports/scan_chains.rpt:

+-------+----------+--------+---------------------------------------+---------------------------------------+
| Chain | Clock    | Length | First flop                            | Last flop                             |
+=======+==========+========+=======================================+=======================================+
| 0     | clk      | 790    | spectrum.beat_data[6]                 | turn.write_data[31]                   |
+-------+----------+--------+---------------------------------------+---------------------------------------+
| 1     | clk      | 791    | sequencer.read_address[2]             | turn.write_data[34]                   |
+-------+----------+--------+---------------------------------------+---------------------------------------+
| 2     | clk      | 791    | turn.write_data[35]                   | turn.write_data[63]                   |
+-------+----------+--------+---------------------------------------+---------------------------------------+
| 3     | clk      | 791    | core_reset.first_stage                | turn.write_data[94]                   |
+-------+----------+--------+---------------------------------------+---------------------------------------+
| 4     | clk      | 791    | turn.write_data[95]                   | sequencer.read_address[18]            |
+-------+----------+--------+---------------------------------------+---------------------------------------+
| 5     | clk      | 791    | settings.event_counts[89]             | turn.write_data[125]                  |
+-------+----------+--------+---------------------------------------+---------------------------------------+
| 6     | clk      | 791    | turn.write_data[126]                  | block_power.noise_level[74]           |
+-------+----------+--------+---------------------------------------+---------------------------------------+
| 7     | ring_clk | 986    | ring_reset.first_stage                | ring.idle_seen                        |
+-------+----------+--------+---------------------------------------+---------------------------------------+

No chain ends on a synchronizer's first stage. In a trial on the global
placement of r02 the scan hops added up to 129 mm, about 20 um a hop, with the
longest hop at 1.08 mm.

Timing before and after
-----------------------

Each figure is from an OpenSTA session with one corner loaded, ideal clocks
and placement parasitics, on the placed database of r02 and of this run.

+----------------------------------+-------------------+-------------------+-------------------+
| Figure                           | r02, unstitched   | First run         | r03               |
+==================================+===================+===================+===================+
| func, setup at ss: worst, TNS    | +0.151 ns, 0      | +0.180 ns, 0      | +0.198 ns, 0      |
+----------------------------------+-------------------+-------------------+-------------------+
| func, hold at ff                 | +0.053 ns         | +0.053 ns         | +0.053 ns         |
+----------------------------------+-------------------+-------------------+-------------------+
| shift, setup at ss: worst, TNS   | +1.192 ns, 0      | -122.600 ns,      | +1.269 ns, 0      |
|                                  |                   | -750,299 ns       |                   |
+----------------------------------+-------------------+-------------------+-------------------+
| shift, hold at ff                | +0.053 ns         | +0.053 ns         | +0.053 ns         |
+----------------------------------+-------------------+-------------------+-------------------+
| Slew violations (flow's report)  | 49                | 6,573             | 1                 |
+----------------------------------+-------------------+-------------------+-------------------+
| Standard-cell area               | 550,639 um2       | 551,092 um2       | 558,647 um2       |
+----------------------------------+-------------------+-------------------+-------------------+
| Estimated wire length            | 2.81 m            | 2.92 m            | 2.96 m            |
+----------------------------------+-------------------+-------------------+-------------------+

The flow's own figures for r03 agree (setup +0.198 ns, hold +0.053 ns, TNS 0).
The worst shift path is still the functional ring path into
ring.discarded_runs[15] at 50 ns. The worst SCE path has 17.8 ns of slack.

Checks
------

check_floorplan, scripts/scan_shift.sh (22 s) and `signoff run --early` on
the placed database (61 s, both modes) passed.

::

    PASS  scan chains            8 chains of 790 791 791 791 791 791 791 986 flops, 6522 flops once each, clk on 0-6, ring_clk on 7, SCE on scan_en
    check_floorplan: every item passed

    chain 7: length 986, 256 bits compared, 0 wrong
    SCAN SHIFT PASS 8 chains
    scan shift passed

    PASS  lock         2 of 2 items passed, 0 s
    PASS  constrained  19 of 19 items passed, 34 s
    PASS  sdc          21 of 21 items passed, 35 s
    PASS  exceptions   3 of 3 items passed, 35 s
    PASS  placement    2 of 2 items passed, 60 s
    SIGNOFF PARTIAL shaoxing_bft (not signed off): 5 passed; not run: design, bench, ...

Both checks were shown to fail on throw-away copies of the placed database,
each edited by an odb script. In the first, the SCD pin of
turn.write_data[197] (flop 400 of chain 3) was disconnected.

::

    FAIL  scan chains            4 faults: turn.write_data\[197\]$_DFF_P_ SCD is undriven; chain 3 reaches back to turn.write_data\[197\]$_DFF_P_, not scan_in[3]; 399 of 6522 flops are on no chain; clk chains are not balanced (790 791 791 392 791 791 791)
    check_floorplan: 1 items failed

    chain 3: SCD of turn.write_data[197]$_DFF_P_ is unconnected, 391 flops from scan_out
    SCAN SHIFT FAIL the chains could not be traced (see above)

In the second, the SCE pin of interference.store[1][344] (flop 300 of chain 5)
was tied low. The chains still trace, and the simulation fails on the data.

::

    chain 5: shift 791 gave x at scan_out, expected pattern bit 0 = 1
    chain 5: length 791, 256 bits compared, 256 wrong
    SCAN SHIFT FAIL chain 5

Continuous integration
----------------------

`make ci` passed on this machine in 54 min 53 s. flow/config.mk changed twice
during the run (clock tree settings), so check-floorplan and early each built
synthesis, floorplan and placement again, and the run holds three placement
stages (903, 828 and 1020 s) with synthesis and floorplan (about 1.5 min
each). Everything else took 4.3 min together, so a run on an unchanged tree
takes 20 to 23 minutes. scripts/scan_shift.sh passed on the database of that
run in 30 s.

Not run or not checked
----------------------

* No clock tree, global or detailed routing with the chains. The congestion
  that the scan nets add is not measured.
* The flow times only func.sdc, which holds scan_en at 0, so the repairs
  after placement, hold repair at the clock tree included, never see the
  shift paths. Shift hold is met with ideal clocks only.
* repair_design built scan_en as a 28-level chain of buffers. It meets the
  shift budget with 17.8 ns to spare, but a balanced tree would be shorter.
* The shift simulation checks shift alone, not capture. It is not part of
  `make ci`.
* Sign-off's crossings check, which judges a chain's last flop, runs only
  after layout and was not run.
* The simulation was also run with UNIT_DELAY=#0 on the trial netlist and
  passed. The 1 ns clock-to-Q guards against event order behind the clock
  gates and was not needed there.
