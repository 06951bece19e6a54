r14: kit-update ECO trial on r11's final database
=================================================

The eco stage's commands (flow/eco.tcl and flow/eco_route.tcl of 2cad4e8,
scripts/kit_update.py, the extraction by `signoff run
signoff/shaoxing_bft-eco.toml --only parasitics -D stage=final`) run by hand
at 6 threads on a copy of r11's final database in a separate build folder,
then scripts/eco_report on both databases, `signoff run
signoff/shaoxing_bft-eco.toml --only
parasitics,slack,clocks,electrical,frozen,placement,routing,antenna` and the
clock tree report with that extraction. Not `make eco`: r11's build folder
was built before the stage existed. The first attempt stopped at
legalization (runs/r11_closure.rst, Kit update on r11); this is the second,
after 2cad4e8. It took 45 minutes.

The stage read r11 with the update::

    eco: 311 banned cells: xnor3_1 2 dlygate4sd3_1 309
    eco: 309 delay cells swapped in place, 2 logic cells replaced by 4; 0 banned cells left
    eco:   slow setup -0.379 ns, hold 0.103 ns
    eco:   fast setup 3.536 ns, hold -0.021 ns
    eco:   7 slew and 0 capacitance violations
    eco:   hold15144 hold -0.021 ns: kit_hold_3 after it

Three swapped delay cells fell short of the 50 ps hold margin and got a
clkdlybuf4s15_1 after them.

scripts/eco_report::

    PASS  banned cells: 0
    eco_report: 313 replacement cells, 151 added, 0 removed, 205 resized, 45 moved
    PASS  changed cells 401, 0.54%  limit 5%
    PASS  macros in place: 8 of 8
    PASS  pin shapes unchanged: 387 pins, 0 changed
    PASS  hold buffer share 0.87%  limit 8%

and on the frozen database, as it must: ``FAIL  banned cells: 311``.

Sign-off of the ECO database (part)::

    FAIL  electrical   slew/func/ss_100C_1v60: 6 pins over; worst scan_out[6] 1.122 ns, clk_level_2_4/A 1.067 ns
    PASS  slack        45 of 45 items passed
    PASS  frozen       6 of 6 items passed
    PASS  antenna, placement, routing
    FAIL  clocks       slew/func/tt_025C_1v80: 150.76 ps (at most 150), ring.delay_line[1][7]$_DFF_P_/CLK

+-------------------------------------+-----------------------+-----------------------+
| Figure                              | r11 (frozen)          | ECO (r14)             |
+=====================================+=======================+=======================+
| Banned cells                        | 311                   | 0                     |
+-------------------------------------+-----------------------+-----------------------+
| Setup func ss                       | +0.310 (-0.379 with   | +0.062                |
|                                     | the update)           |                       |
+-------------------------------------+-----------------------+-----------------------+
| Setup shift ss                      | +1.138                | +0.767                |
+-------------------------------------+-----------------------+-----------------------+
| Hold ff (func, shift)               | +0.048                | +0.051, +0.045        |
+-------------------------------------+-----------------------+-----------------------+
| Slew pins over 1.0 ns at ss         | 0                     | 6                     |
+-------------------------------------+-----------------------+-----------------------+
| clk insertion ss / tt / ff          | 3.126 / 1.705 / 1.110 | 3.244 / 1.767 / 1.146 |
+-------------------------------------+-----------------------+-----------------------+
| clk skew ss / tt / ff               | 0.722 / 0.356 / 0.223 | 0.734 / 0.360 / 0.222 |
+-------------------------------------+-----------------------+-----------------------+
| Clock pin slew at tt                | 0.131 ns              | 0.151 ns              |
+-------------------------------------+-----------------------+-----------------------+
| Changed cells beyond replacements   | -                     | 401 (0.54%)           |
+-------------------------------------+-----------------------+-----------------------+
| Hold-buffer share (by function,     | -                     | 0.87%                 |
| an upper bound)                     |                       |                       |
+-------------------------------------+-----------------------+-----------------------+

The ECO meets setup and hold with the update and stays well inside its
change budget. It misses the slew limit on six pins (scan_out[6], whose
port has no cell driver, and the input of a clock level buffer driven by a
band stage that has no larger drive), the clock pin slew limit by 0.76 ps
on one ring_clk pin (ECO_CLOCK_SLEW is 0.149 ns, measured on estimates),
and the clk skew limit, which r11 already missed. The ring_clk tree reached
3.788 ns at ss; the 3.5 ns limit applies to the core clock.

Not run: equiv, drc, lvs, power, ir and the function checks on the ECO
database.
