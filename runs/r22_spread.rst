Runs r22 to r25: closing the mask-spread ECO
============================================

Four runs of the spread stage alone, each on r20's kit-update ECO database
(the stage inputs of 1236bd6), with the commands of the Makefile's spread
recipe in another build folder whose other stages link to r20's (r22 to r24
in one, r25 in a second), at THREADS=8. Each was signed off with ``signoff run
signoff/shaoxing_bft-spread.toml -D build=FOLDER`` and its own --out. They
are trials: the release run of 1.1 is r26 (r26_release.rst).

+-----+---------+------------------------------------------+----------------------------------------------+
| Run | Scripts | Change against the run before            | Sign-off of the mask-spread level            |
+=====+=========+==========================================+==============================================+
| r22 | 64625f1 | look-ahead compare as one three-operand  | setup func ss -4.431 ns into                 |
|     |         | difference                               | settings.cfg_restart; slew and capacitance   |
|     |         |                                          | on 53 pins at ss; DRC not finished (below)   |
+-----+---------+------------------------------------------+----------------------------------------------+
| r23 | ab63822 | new nets repaired on the placement       | setup -0.057 ns into cfg_restart; slew       |
|     |         | estimate, other nets dont_touch          | 1.059 ns on two pins at ss; DRC not finished |
+-----+---------+------------------------------------------+----------------------------------------------+
| r24 | 40273b3 | late restart input enters an explicit    | setup -0.169 ns into cfg_restart; every      |
|     |         | or2_2; 40% and 0.5 ns repair margins     | other check passed (below)                   |
+-----+---------+------------------------------------------+----------------------------------------------+
| r25 | bdbf4b6 | the restart's small cone placed beside   | see below                                    |
|     |         | cfg_restart                              |                                              |
+-----+---------+------------------------------------------+----------------------------------------------+

Run r22: the look-ahead compare
-------------------------------

r21's one miss was the look-ahead compare, {median_old, 8'd0} >
sum_scaled + last_scaled with the sum wrapped to 28 bits, which
flow/spread_delta.tcl mapped as an adder and a comparator, two ripple chains.
Timed alone in OpenSTA at ss (the mapped delta, inputs 0.75 ns after the
edge, 10 fF loads, no wires), that took 9.6 ns of logic. Kogge-Stone
carry trees (Yosys's techmap choice) with ABC at a 4 ns delay target gave
7.3 ns. 64625f1 writes the compare as one 30-bit difference
sum_scaled + last_scaled - {median_old, 8'd0} and the sum's carry out of 28
bits, which maps as a carry-save row and one chain: 4.0 ns, the same with or
without a delay target. A Yosys miter of the old and new module (sat, with
the kit's cell functions) proved them equal, and failed on a copy with one
condition inverted. In sign-off the mask endpoint went from -0.187 ns (r21)
to +1.774 ns (r23).

The stage then read slow setup +0.294 ns and no slew miss, and repaired
only one hold path. Sign-off disagreed::

   fail slew/func/ss_100C_1v60: 53 pins over; worst ANTENNA_8493/DIODE 6.345 ns (at most 1)
   fail capacitance/func/ss_100C_1v60: 5 pins over; worst settings.cfg_mask_spread$_DFF_PN0_/Q 326.3 fF (at most 115.4)
   fail setup/func/ss_100C_1v60: -4.4312 ns (at least 0), spectrum.block_complete$_DFF_PN0_/Q to settings.cfg_restart$_DFFE_PN1P_/D

Cause. The stage read the start database's extraction after the placement
estimate, and read_spef leaves every net that the extraction does not hold
without parasitics. On r22's placed database the estimate alone gives 22
slew and 4 capacitance misses, all on new nets; after read_spef, none. So
the new long nets (cfg_mask_spread to interference.spread across the die,
the restart gates) were never repaired. In r20 and r21 sta had still
reported some slew misses after read_spef, so repair_design ran there and
buffered these nets with the rest; why those misses were gone in r22 was not
traced.

With placement kept, signoff's frozen check passed on r22's database (7 of 7
items, ``--only frozen``): no start cell moved, was resized or went. The
signoff run's DRC had not finished when its folder was renamed for the next
run, so r22 has no DRC verdict; that is an error of how the run was handled,
not a finding on the layout.

Run r23: repair on the estimate
-------------------------------

ab63822 judges slew, capacitance and setup of the new logic on the placement
estimate, with every net that the ECO neither made nor changed set
dont_touch, and nets on clock, reset and scan-enable pins excluded. Start
cells cannot be dont_touch: the resizer then refuses to buffer a net that
one of them loads (ODB-1211, RSZ-3006 on settings.cfg_mask_spread). The
estimate read 22 slew and 4 capacitance misses and setup -2.582 ns into
cfg_restart; repair_design left none and +0.578 ns, with 9 buffers and 10
new cells resized. Sign-off::

   fail slew/func/ss_100C_1v60: 2 pins over; worst spread_abc_1506_auto_blifparse_cc_397_parse_blif_1570/Y 1.059 ns (at most 1)
   fail setup/func/ss_100C_1v60: -0.056798 ns (at least 0), spectrum.block_complete$_DFF_PN0_/Q to settings.cfg_restart$_DFFE_PN1P_/D

The routed nets read worse than the estimate: a net repaired to 20% below the
slew limit routed 6% over it, and cfg_restart lost 0.63 ns. On the restart
path the synthesized gates took the late signal first and crossed two wire
buffers. As with r22, the folder was renamed before DRC ended.

Run r24: an explicit last gate and wider margins
------------------------------------------------

40273b3 ends the restart in an explicit or2_2 kit cell that synthesis keeps
and the ECO places beside cfg_restart, and repairs with 40% slew and
capacitance margins and a 0.5 ns setup margin. Electrical passed; setup
still missed::

   fail setup/func/ss_100C_1v60: -0.16873 ns (at least 0), spectrum.block_complete$_DFF_PN0_/Q to settings.cfg_restart$_DFFE_PN1P_/D

The worst path shows the late input is not the frozen restart but the active
load enable (settings.active_gate GATE net, rebuffer15132, 11.57 ns at ss).
It enters spread_abc..._1691 (o21ai_4), which with its neighbour had relaxed
towards the new mask_spread registers; the wires back to cfg_restart, with
two repair buffers, cost about 1.6 ns::

   11.5707 v rebuffer15132/X (sky130_fd_sc_hd__buf_12)
   11.8737 ^ spread_abc_1504_auto_blifparse_cc_397_parse_blif_1691/Y (sky130_fd_sc_hd__o21ai_4)
   12.4290 ^ wire15630/X (sky130_fd_sc_hd__buf_4)
   12.7965 ^ wire15629/X (sky130_fd_sc_hd__buf_6)
   12.9534 v spread_abc_1504_auto_blifparse_cc_397_parse_blif_1692/Y (sky130_fd_sc_hd__a21oi_4)
   13.3434 v wire15628/X (sky130_fd_sc_hd__buf_4)
   14.0323 v spread_restart_gate/X (sky130_fd_sc_hd__or2_2)
   13.8637   data required time

The wider margins made repair_design resize 21 start cells that drive new
nets (median-compare registers among them), and legalization shifted 11 of
them, interference.compare_last by 13.8 um in x and 5.4 um in y. signoff's
frozen check with placement kept failed on r24's database (``--only
frozen``), so bdbf4b6 keeps ports, pins, pin order, outline and logic only,
as r21 did. Making those drivers dont_touch as well was tried in a cut-down
copy of the stage: the resizer then stopped on ring.address[7], whose loads
include a start register (RSZ-3006).

Run r25: the restart cone beside its register
---------------------------------------------

bdbf4b6 places every cell of a cone of at most four delta cells behind a
gate that drives a changed register beside that register; for the restart
that is its three cells. The estimate's worst setup into the new and changed
registers rose from +0.529 ns (r24) to +1.203 ns after repair, with 5
buffers added and 17 start cells resized.

Sign-off of r25's database (``--record``), against the pending list of the
time, which still held the setup row of r21::

   fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row shaoxing_bft-spread:slack:setup/func/ss_100C_1v60: remove the row
   PASS  drc          3 of 3 items passed, 1910 s
   figures: ... cell_area_um2=5.7196e+05 wire_length_um=3.2204e+06 power_mw=125.32 period_ns=12.121 setup_slack_ns=0.29938 hold_slack_ns=0.052472 ...
   SIGNOFF FAIL shaoxing_bft-spread (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

Every check passed; slack failed only because the pending row was stale, and
542f121 removes it. The record went to runs/signoff.csv (f12e113). The new
endpoints at func ss: settings.cfg_restart +0.693 ns, interference.mask
+2.701 ns, interference.previous_mask +2.866 ns, interference.spread
+9.967 ns. The level's worst setup, +0.299 ns, is the kit-update database's
own SRAM read path into the requantizer. IR drop is 0.738% on VDD and 0.689%
on VSS at 125.3 mW. scripts/spread_checks.sh on r25's database: clk insertion
2.958 ns and skew 0.393 ns at ss in both modes, clock pin slew 135 ps at tt,
scan shift of all eight chains, 0 banned cells, 83 changed cells beyond the
210 of the new logic (0.11%), hold buffer share 0.91%.

+--------------------------------------+----------------+----------------+----------------+----------------+
| Figure, mask-spread level            | r21 (a0c0eba)  | r23 (ab63822)  | r24 (40273b3)  | r25 (bdbf4b6)  |
+======================================+================+================+================+================+
| Setup, func ss                       | -0.187 ns      | -0.057 ns      | -0.169 ns      | +0.299 ns      |
+--------------------------------------+----------------+----------------+----------------+----------------+
| Setup into settings.cfg_restart      | +0.194 ns      | -0.057 ns      | -0.169 ns      | +0.693 ns      |
+--------------------------------------+----------------+----------------+----------------+----------------+
| Setup into interference.mask         | -0.187 ns      | +1.774 ns      | +2.708 ns      | +2.701 ns      |
+--------------------------------------+----------------+----------------+----------------+----------------+
| Pins over the slew limit at ss       | 0              | 2              | 0              | 0              |
+--------------------------------------+----------------+----------------+----------------+----------------+
| New-logic cells                      | 146            | 197            | 210            | 210            |
+--------------------------------------+----------------+----------------+----------------+----------------+
| Changed cells beyond them            | 111 (0.15%)    | 68 (0.09%)     | 54 (0.07%)     | 83 (0.11%)     |
+--------------------------------------+----------------+----------------+----------------+----------------+

The new cells, in green, sit
beside the mask unit, the settings registers and the ring node
(runs/img/r25_spread.png, scripts/spread_image.tcl).

.. image:: img/r25_spread.png
