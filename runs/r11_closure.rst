r11: closure run of the frozen design
=====================================

`make signoff` at 8 threads from an empty build folder, with the closure
changes of commits 2f0d478 to 6a0d9d6: the locked limits with the die-area
goal, the per-antenna bank index of the read rotator (5cdb0c6), the SRAM net
rebuild and scan isolation at placement, the kit-update margins, the power
feed at the die edge and the renamed repair stages.

How it ran
----------

The run started at 6a0d9d6 and stopped in route_repair, after detailed
routing and antenna repair, when the placement check after filling failed::

    [WARNING DPL-0011] Padding check failed (1).
     banks\[6\].bank_memory.sram_50
    [ERROR DPL-0033] detailed placement checks failed.

The conb_1 tie cell sram_50 had an antenna diode from the route stage
abutting it; antenna repair places diodes without the tie cells' padding.
Commit 22af25c drops that padding before the check (the kit's DRC deck
judges the pair). `make signoff` then continued in the same build folder at
22af25c. A first attempt to continue, from a checkout that also held the
tree change of run r12, started the cts stage and was stopped, which had
emptied the cts folder. At 22af25c the cts stage was therefore built again;
its 4_cts.odb and 4_cts.sdc were byte for byte those that the route stage had
taken (equal sha256), so the route stage was up to date, and route_repair,
route_repair_final, final, the sign-off run and the own checks ran afresh.
The figures below are therefore those of 22af25c's flow on a build folder
that started empty at 6a0d9d6, whose stages before route_repair have the
same inputs at both commits.

Stage times: synthesis 1 minute, floorplan 1, placement 15, tree 8, route 55
(detailed routing 40), route_repair 46, route_repair_final 15, final 3,
sign-off 28 with DRC taking 20.

Through the stages
------------------

+----------------------------------+----------------------------+----------------------------+
| Stage                            | r11                        | r09                        |
+==================================+============================+============================+
| Placement, worst setup, ideal    | +0.61 ns                   | +0.45 ns                   |
| clocks, estimate                 |                            |                            |
+----------------------------------+----------------------------+----------------------------+
| Placement, SRAM input pins over  | 0 (worst 0.43 ns)          | 36 (worst 1.00 ns)         |
| 0.8 ns at ss, estimate           |                            |                            |
+----------------------------------+----------------------------+----------------------------+
| After the tree, worst setup,     | +0.62 ns                   | +0.03 ns                   |
| estimate                         |                            |                            |
+----------------------------------+----------------------------+----------------------------+
| Global route overflow, worst     | 0, +0.564 ns               | 0                          |
| setup                            |                            |                            |
+----------------------------------+----------------------------+----------------------------+
| Route stage, sign-off extraction | +0.593 ns setup, 343 slew  | -                          |
|                                  | pins against every limit   |                            |
+----------------------------------+----------------------------+----------------------------+
| After route_repair, sign-off     | +0.321 ns setup            | -                          |
| extraction                       |                            |                            |
+----------------------------------+----------------------------+----------------------------+

route_repair cost 0.27 ns of setup. Its clock pin slew repair, at the 0.13 ns
target that this run introduced, found 639 register clock pins over it at tt
and upsized 15 clock buffers, split 4 long clock wires and copied 26
clkbuf_16 gate leaves onto their clock gates' outputs. A copy doubles the
gate's load and delays every sink behind the gate, and those sinks became the
latest of the tree::

    clk slow: 5573 sinks, mean 2.686 ns, earliest 2.404 at block_power.warmup[13]$_DFFE_PN0P_/CLK,
      latest 3.126 at settings.cfg_phase_increment[192]$_DFF_PN0_/CLK
    FAIL  clk slow skew               0.722 ns  limit 0.60  target 0.40

The same effect stopped the kit-update ECO trial r13 at a 0.145 ns target.
REPAIR_CLOCK_SLEW is back at 0.14 ns, and the tree of run r12 reaches
0.118 ns at the pins before routing, so that repair after routing has little
to do.

Sign-off
--------

`signoff run signoff/shaoxing_bft.toml` as `make signoff` ran it::

    SIGNOFF FAIL shaoxing_bft (not signed off): 27 passed; failed: electrical, record;
    not applicable: lock, frozen, rebuilt, levels, faults

electrical failed only on its two pending rows from r09, under which nothing
fails any more: no pin is over the SDC's 1.0 ns at ss in either mode. record
failed because runs/signoff.csv held r09's figures (setup slack 0.310 against
0.038, synthesized cells 60,081 against 58,191, wire length and excepted
endpoints). lock was not applicable in the run's separate checkout, which has
no lock folder beside it. The goals check read the three goals:
64 cycles a block, 75 cycles latency and a die of 4,460,747 um2.

The stale rows are removed and the clock skew miss listed in signoff/pending
in the commit of this record. `signoff run signoff/shaoxing_bft.toml --record`
then ran on the same build folder, from the repository with the new pending
file, and wrote runs/signoff.csv (see the end of this record).

Own checks (scripts/own_checks.sh)::

    own check scan_shift: pass
    own check four_state: pass
    own check clock_tree: FAIL, not listed in signoff/pending
        PASS  clk slow insertion          3.126 ns  limit 3.50  target 3.30
        FAIL  clk slow skew               0.722 ns  limit 0.60  target 0.40
        PASS  clk typical skew            0.356 ns  limit 0.60  target 0.40
        PASS  clk fast skew               0.223 ns  limit 0.60  target 0.40
        PASS  typical clock pin slew      0.131 ns  limit 0.15  target 0.15
    own check hold_buffer_area: pass
        PASS  hold buffer share 0.51%  limit 8%  target 5%
    own check floorplan: pass
        PASS  SRAM input nets        440 pins on nets of at most 72 um

Worst paths
-----------

+-------+--------+-------+------------+--------------------------------------------------------+
| Mode  | Corner | Check | Slack (ns) | Path                                                   |
+=======+========+=======+============+========================================================+
| func  | ss     | setup | +0.310     | banks[2] read_data[7] to requantize.sample_real[1]     |
+-------+--------+-------+------------+--------------------------------------------------------+
| func  | ss     | hold  | +0.158     | sequencer.read_address[2] to banks[0] SRAM             |
+-------+--------+-------+------------+--------------------------------------------------------+
| func  | tt     | setup | +2.777     | trig_ready to trigger.entry[1].stored[57]              |
+-------+--------+-------+------------+--------------------------------------------------------+
| func  | tt     | hold  | +0.093     | sequencer.read_address[2] to banks[0] SRAM             |
+-------+--------+-------+------------+--------------------------------------------------------+
| func  | ff     | setup | +3.591     | trig_ready to trigger.entry[1].stored[57]              |
+-------+--------+-------+------------+--------------------------------------------------------+
| func  | ff     | hold  | +0.048     | interference.store[43][6] to interference.store[42][6] |
+-------+--------+-------+------------+--------------------------------------------------------+
| shift | ss     | setup | +1.138     | ring_rx_valid to ring.discarded_runs[15]               |
+-------+--------+-------+------------+--------------------------------------------------------+
| shift | ss     | hold  | +0.158     | sequencer.read_address[2] to banks[0] SRAM             |
+-------+--------+-------+------------+--------------------------------------------------------+
| shift | tt     | setup | +5.310     | ring_rx_valid to ring.discarded_runs[15]               |
+-------+--------+-------+------------+--------------------------------------------------------+
| shift | tt     | hold  | +0.093     | sequencer.read_address[2] to banks[0] SRAM             |
+-------+--------+-------+------------+--------------------------------------------------------+
| shift | ff     | setup | +7.048     | ring_rx_valid to ring.discarded_runs[15]               |
+-------+--------+-------+------------+--------------------------------------------------------+
| shift | ff     | hold  | +0.048     | interference.store[43][6] to interference.store[42][6] |
+-------+--------+-------+------------+--------------------------------------------------------+

The worst setup path is no longer the rotator's select: the per-antenna bank
index moved it to the read data itself (read register, rotator mux tree,
requantizer saturation), with 1.19 ns of clock-to-output on a sdfxtp_1 and
about 2 ns of buffers spreading the read word across the band. The worst
setup path at ss, from sign-off's timing/func/ss_100C_1v60/setup.rpt::

    2.8143 ^ banks[2].bank_memory.read_data[7]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
    4.0067 ^ banks[2].bank_memory.read_data[7]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
    4.8322 ^ place13711/X (sky130_fd_sc_hd__buf_2)
    5.4702 ^ place13710/X (sky130_fd_sc_hd__buf_4)
    6.1177 v _097437_/Y (sky130_fd_sc_hd__clkinv_4)
   ...
   13.4242 ^ requantize.sample_real[1]$_SDFF_PN1_/D (sky130_fd_sc_hd__sdfxtp_4)
    0.3101   slack (MET)

Before and after
----------------

+---------------------------------+-----------------------+-----------------------+
| Figure                          | r09                   | r11                   |
+=================================+=======================+=======================+
| Setup func ss / shift ss        | +0.038 / +1.084 ns    | +0.310 / +1.138 ns    |
+---------------------------------+-----------------------+-----------------------+
| Hold, ff, both modes            | +0.053 ns             | +0.048 ns             |
+---------------------------------+-----------------------+-----------------------+
| Pins over 1.0 ns slew at ss     | 41                    | 0                     |
+---------------------------------+-----------------------+-----------------------+
| clk insertion ss / tt / ff      | 2.819 / 1.542 / 1.017 | 3.126 / 1.705 / 1.110 |
+---------------------------------+-----------------------+-----------------------+
| clk skew ss / tt / ff           | 0.572 / 0.282 / 0.189 | 0.722 / 0.356 / 0.223 |
+---------------------------------+-----------------------+-----------------------+
| Clock pin slew at tt            | 0.139 ns              | 0.131 ns              |
+---------------------------------+-----------------------+-----------------------+
| Static IR drop, VDD             | 0.055% (every met5    | 0.698%, 12.6 mV (edge |
|                                 | strap fed along its   | feed plan)            |
|                                 | length)               |                       |
+---------------------------------+-----------------------+-----------------------+
| Power, workload                 | 121.7 mW              | 120.5 mW              |
+---------------------------------+-----------------------+-----------------------+
| Standard cells / cell area      | 76,403 / 564,345 um2  | 74,547 / 562,322 um2  |
+---------------------------------+-----------------------+-----------------------+
| Logic cells, registers          | 56,614, 6,522         | 58,250, 6,543         |
+---------------------------------+-----------------------+-----------------------+
| Wire length                     | 3.351 m               | 3.175 m               |
+---------------------------------+-----------------------+-----------------------+
| Hold buffers                    | 0.42%                 | 0.51%                 |
+---------------------------------+-----------------------+-----------------------+
| DRC, LVS, antenna               | 0, clean, pass        | 0, clean, pass        |
+---------------------------------+-----------------------+-----------------------+

The 21 more registers are the eight 3-bit bank index copies less the
sequencer's old select register.

Pictures: runs/img/layout.png (final database) and runs/img/r11_congestion.png
(the route stage's database routed again globally with the flow's settings;
no overflow).

Kit update on r11
-----------------

The eco stage's commands, run by hand on a copy of r11's final database in a
separate build folder (as in r13), read the update's extraction after the
replacements (309 dlygate4sd3_1 swapped in place, 2 xnor3_1 rebuilt)::

    eco: after the replacements, kit update parasitics
    eco:   slow setup -0.379 ns, hold 0.103 ns
    eco:   typical setup 2.688 ns, hold -0.002 ns
    eco:   fast setup 3.536 ns, hold -0.021 ns
    eco:   7 slew and 0 capacitance violations

So the update costs r11 0.69 ns of setup at ss, more than r09's 0.54 ns,
because the worst path is now the read data with its long wires; the slew
class holds (7 pins against r09's 202). That first ECO attempt stopped at
legalization (DPL-0033: the hold cells added after three swapped delay cells
were locked on top of them), fixed in 2cad4e8. Its repairs had reached
+0.233 ns at ss with 0.34% of the cells changed.

Record run
----------

`signoff run signoff/shaoxing_bft.toml --record` on r11's build folder, from
the repository at 1e81b0c (signoff/pending without the electrical rows and
with the clock_tree row), wrote runs/signoff.csv::

    PASS  electrical   19 of 19 items passed, 239 s
    PASS  clocks       16 of 16 items passed, 424 s
    PASS  lvs          10 of 10 items passed, 731 s
    PASS  drc          3 of 3 items passed, 1297 s
    SIGNOFF PASS shaoxing_bft: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

So the command passes r11, and lock passes there too. The design is still
not signed off, because the own clock tree check fails on the 0.6 ns skew
limit, which is the project's own row in signoff/pending and which the
command does not judge.

Not checked or open
-------------------

* The design is not signed off: clk skew at ss is over the limit (pending row
  clock_tree), and the closure margin of 0.6 ns is not reached (+0.310 ns).
* The run is not one clean `make signoff` at one commit, as described above.
* The new tree of r12 has not been through a full run.
