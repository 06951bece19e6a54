r16: kit-update ECO with net relief, on r11's final database
=============================================================

The eco stage's commands of 30fa91e (flow/eco.tcl with the net relief and
the ring_clk clock slew target, flow/eco_route.tcl) run by hand at 6 threads
on a copy of r11's final database in a separate build folder, with r14's
extraction of the frozen database under the update's rules. Then
scripts/eco_report, the whole `signoff run signoff/shaoxing_bft-eco.toml`
on that folder and the clock tree report with its extraction. The stage took
50 minutes (detailed routing was tried three times, twice stopping on a
reset pin with no access point beside a new cell), the sign-off 26 minutes.

Cause and fix
-------------

r14 left six pins over the 1.0 ns slew limit at ss and one ring_clk clock pin
at 150.76 ps. The slow pins were on two nets whose drivers had no larger
drive::

    scan_out[6]       1.1220   scan_out_buffer_6 (buf_8) at (2475, 543), the port at (1263, 1)
    clk_level_2_4/A   1.0666   clk_trunk_band_1 (clkbuf_16) at (1300, 861), 1,140 um away
    clk_level_2_5/A   1.0632   the same net
    clk_level_2_54/A  1.0098   the same net

The script read the port as a pin without a cell driver and skipped it, and
it can only size up. The ring_clk pin is driven by a clock copy that
route_repair_final made, over two 250 um branches. On the frozen extraction
with the update it was at 147.6 ps, under the 0.149 ns target, and the
rerouting of neighbouring nets after the ECO brought it to 150.8 ps.

flow/eco.tcl now finds the driver of a port net, relieves a net whose
driver cannot grow (a copy beside a clock buffer first, then a buffer halfway
to the loads, moved off the SRAMs), and holds ring_clk clock pins to 0.14 ns.
The ECO log::

    eco:   clk_trunk_band_1 (sky130_fd_sc_hd__clkbuf_16) drives 1.0771 ns: kit_clock_clone_1 takes 3 of its 5 loads
    eco:   clk_trunk_band_18 (sky130_fd_sc_hd__clkbuf_16) drives 0.9917 ns: kit_clock_clone_2 takes 3 of its 6 loads
    eco:   clk_trunk_band_1 (sky130_fd_sc_hd__clkbuf_16) drives 1.0340 ns: clkbuf_16 kit_slew_buffer_2 at (727, 866)
    eco:   scan_out_buffer_6 (sky130_fd_sc_hd__buf_16) drives 0.9648 ns: buf_8 kit_slew_buffer_3 at (1853, 271)
    eco:   route_repair_final_clock_clone_1 drives 2 slow pins close by: kit_clock_clone_3 takes 1 of its 2 loads
    eco:   route_repair_final_clock_clone_1 drives 1 slow pins 258 um away: clkbuf_8 kit_clock_split_1

The copy alone left clk_level_2_4 at 1.03 ns, because its wire is one
1,140 um branch. The buffer halfway cut it.

Results
-------

Sign-off of the ECO database, the whole run::

    SIGNOFF FAIL shaoxing_bft-eco (not signed off): 30 passed; failed: record;
    not applicable: rebuilt, levels, faults

record failed only because runs/signoff.csv has no row for shaoxing_bft-eco.
DRC (236 KLayout rules, 0 markers), LVS, equivalence, the function checks and
IR ran on an ECO database for the first time here and passed.

scripts/eco_report::

    PASS  banned cells: 0
    eco_report: 313 replacement cells, 239 added, 0 removed, 207 resized, 93 moved
    PASS  changed cells 539, 0.72%  limit 5%
    PASS  hold buffer share 0.98%  limit 8%

The clock tree report with the update's extraction fails on skew at ss::

    clk slow: 5573 sinks, mean 2.822 ns, earliest 2.477 at settings.cfg_requant_shift[12]$_DFF_PN0_/CLK,
      latest 3.276 at settings.cfg_phase_increment[192]$_DFF_PN0_/CLK
    FAIL  clk slow skew               0.799 ns  limit 0.60  target 0.40

+-------------------------------------+-----------------------+-----------------------+-----------------------+
| Figure                              | r11 (frozen)          | r14 (ECO)             | r16 (ECO, relief)     |
+=====================================+=======================+=======================+=======================+
| Setup func ss, ns                   | +0.310                | +0.062                | +0.054                |
+-------------------------------------+-----------------------+-----------------------+-----------------------+
| Setup shift ss, ns                  | +1.138                | +0.767                | +0.741                |
+-------------------------------------+-----------------------+-----------------------+-----------------------+
| Hold ff, ns                         | +0.048                | +0.045                | +0.051                |
+-------------------------------------+-----------------------+-----------------------+-----------------------+
| Slew pins over 1.0 ns at ss         | 0                     | 6                     | 0                     |
+-------------------------------------+-----------------------+-----------------------+-----------------------+
| Clock pin slew at tt                | 131 ps                | 150.8 ps              | 137.9 ps              |
+-------------------------------------+-----------------------+-----------------------+-----------------------+
| clk insertion ss / tt / ff, ns      | 3.126 / 1.705 / 1.110 | 3.244 / 1.767 / 1.146 | 3.276 / 1.782 / 1.158 |
+-------------------------------------+-----------------------+-----------------------+-----------------------+
| clk skew ss / tt / ff, ns           | 0.722 / 0.356 / 0.223 | 0.734 / 0.360 / 0.222 | 0.799 / 0.399 / 0.248 |
+-------------------------------------+-----------------------+-----------------------+-----------------------+
| Changed cells beyond replacements   | -                     | 401 (0.54%)           | 539 (0.72%)           |
+-------------------------------------+-----------------------+-----------------------+-----------------------+
| IR drop VDD / VSS                   | 0.70% / -             | not run               | 0.73% / 0.68%         |
+-------------------------------------+-----------------------+-----------------------+-----------------------+
| Power, workload at tt               | 120.5 mW              | not run               | 123.3 mW              |
+-------------------------------------+-----------------------+-----------------------+-----------------------+

The relief closes the slew and clock pin slew classes. It does not help the
skew at ss, which r11's tree already missed. The latest sink is the same as
in r11, 0.150 ns later with the update's capacitance, and the earliest moved
to a register whose branch the update slowed less. r11's tree is replaced by
the balanced tree of ca7b170, so the skew figure of the ECO is judged on the
clean run's database, not here.

Not run: the ECO on any database other than r11's.
