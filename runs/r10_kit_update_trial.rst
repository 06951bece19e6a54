r10: kit update trial on r09's routed database
================================================

A measurement, not a repair: r09's final database timed as it stands with the
late kit update, both parts of it (banned cells replaced, wire capacitance
raised), at ss, tt and ff in both modes. Nothing was placed, routed or
repaired again. Scripts as committed with this record:

* scripts/kit_update.py writes the update's files into a build folder: the
  15 banned cells (dont_use.txt, dont_use.mk), the platform's setRC.tcl with
  met1 and met2 capacitance x 1.15 and met3 to met5 x 1.10 (layer_rc.tcl),
  and the kit's OpenRCX rule files with the same factors
  (rules.openrcx.sky130A.{min,nom,max}.kit_update). Its header says which
  columns it scales.
* scripts/kit_trial/run.sh INPUT.odb OUT_FOLDER runs the trial:
  check_replacement.sh, replace_banned.tcl, extract.tcl, estimate.tcl,
  merge_spef.py, net_layers.tcl, compare_caps.py, time_corner.tcl and
  summarize.py, all in scripts/kit_trial/. It ran on a copy of r09's final
  database in 5 minutes, four single-thread sessions at a time.

Method
------

Extraction copies sign-off's parasitics check (its via cut resistances, one
process corner, model 0): ss with the max rules, tt with nom, ff with min.
Timing copies sign-off's timing check, one corner a session: the corner's
Liberty and the SRAM's typical view from the kit, the SPEF read before and
after the SDC, the SDC of the mode from the repository root (its derates, 5%
OCV and 10% on the SRAMs, and its uncertainties), propagated clocks, on-chip
variation analysis, recovery, removal and clock gating checks. Clock figures
are found as scripts/clock_tree_report finds them. Slew is counted against the
SDC's 1.0 ns. Three versions were timed:

* base: r09 with the kit's rules. Its SPEF files equal sign-off's r09 files
  byte for byte but for the date, and its worst setup and hold slacks equal
  sign-off's at every corner and mode to 0.1 ps (+0.0379 ns func ss against
  +0.037927, +0.0534 ns hold at ff against +0.053375). Its clock figures
  equal clock_tree_report's in r09.
* rules: r09 with the update's rules, every cell as it was.
* update: the banned cells replaced, with the update's rules.

replace_banned.tcl swaps each delay cell's master in place (dbInst
swapMaster), so its nets keep their routing. Each xor3 or xnor3 becomes an
xor2_1 of A and B next to the old cell's origin, then an xor2 or xnor2 of the
same drive with C, placed beside the first (overlaps left as they are); a
mux4 would become mux2_1 (A0, A1, S0), mux2_1 (A2, A3, S0) and a mux2 of its
drive selected by S1. The routing of the nets of replaced logic cells is
removed: those 42 nets (32 old, 10 new) are estimated from placement with
layer_rc.tcl (estimate_parasitics -placement) and merged into the extracted
SPEF of each corner. At tt the 32 old nets come to 166.3 fF estimated against
154.9 fF extracted with the old cells (7% more).

check_replacement.sh builds one of each of the 15 banned cells between
ports, replaces them and proves with Yosys (SAT on a miter of the Liberty
functions) that the result equals the original::

    check_replacement: PASS, 15 banned cells and their 27 replacements are equivalent

A wrong select on one mux2 or xor2 in place of an xnor2 makes the proof fail.

Rules
-----

The rule files number li1 as Metal 1, so met1 is Metal 2 and met5 Metal 6.
Every capacitance column of a met1 to met5 section (coupling, fringe, area
and diagonal) is scaled by that wire's factor; resistance is kept. Coupling
between two layers is computed from each wire's own section, so a met2 net
crossed by met3 wires of other nets gets 10% on that part. Total capacitance
per net (compare_caps.py, nets with 80% of their wire on a layer), nom rules::

    group        nets  before pF   after pF  increase  median  expected
    met1-met2   60184    373.330    429.375    15.01%  15.00%       15%  PASS
    met1        18541     86.737     99.895    15.17%  15.00%       15%  PASS
    met2         7130     36.917     42.462    15.02%  15.00%       15%  PASS
    met3-met5    1478     95.867    106.408    11.00%  10.92%       10%  PASS
    met3         1103     67.319     74.677    10.93%  10.89%       10%  PASS
    met4           74      2.537      2.817    11.03%  10.79%       10%  PASS

max and min rules give the same within 0.1%. met3 nets come out near 11%
because their met1 and met2 pin access gets 15%. No signal net runs on met5.

kit_update.py stops before writing anything on a bad input::

    $ python3 scripts/kit_update.py --out build/kit_update --extra-pattern "sky130_fd_sc_hd__mux8_*"
    ...
    kit_update: pattern sky130_fd_sc_hd__mux8_* matches no cell of /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
    exit status 1
    $ python3 scripts/kit_update.py --out build/kit_update --liberty constraints/func.sdc
    kit_update: no cell in constraints/func.sdc
    exit status 1

Banned cells in r09
-------------------

264 banned cells: 254 dlygate4sd3_1, 7 xnor3_1, 3 xor3_1. None of
dlygate4sd1_1, dlygate4sd2_1, dlymetal6s*, the _2 and _4 drives, or mux4.

* dlygate4sd3_1: the hold buffers (hold*), 246 of them right after input
  ports (spec_data 229, ring_rx_data 8, spec_group 3, spec_block 2,
  spec_antenna 2, scan_in 2), 8 after registers or buffers. By the registers
  they reach: spectrum 236, ring 10 (and 2 shared with ring_reset and turn),
  block_power 2, ring_reset, interference, turn and trigger 1 each. All
  became clkdlybuf4s50_1, 0.1 ns faster at tt (0.476 against 0.576 ns).
* xnor3_1 and xor3_1: synthesized logic (_0NNNNN_) whose outputs reach only
  block_power registers. They became 10 xor2_1 and 7 xnor2_1 plus 3 xor2_1.

Results
-------

Worst slack (ns) and, for setup at func ss, failing endpoints and total. r09
sign-off is the r09 signoff run and its own checks; the other columns are
this run.

=============================  ============  ============  ===========  ===================
Figure                         r09 sign-off  r09 re-timed  rules only   r09 with update
=============================  ============  ============  ===========  ===================
setup func ss                  +0.038        +0.038        -0.500       -0.500 (16, -3.009)
setup func tt                  +2.611        +2.611        +2.504       +2.504
setup func ff                  +3.506        +3.506        +3.444       +3.444
setup shift ss                 +1.084        +1.084        +0.708       +0.708
setup shift tt                 +5.283        +5.283        +5.108       +5.108
setup shift ff                 +6.977        +6.977        +6.864       +6.864
hold func ss                   +0.309        +0.309        +0.317       +0.317
hold func tt                   +0.109        +0.109        +0.113       +0.113
hold func ff                   +0.053        +0.053        +0.055       +0.055
hold shift ss                  +0.325        +0.325        +0.321       +0.321
hold shift tt                  +0.109        +0.109        +0.113       +0.113
hold shift ff                  +0.053        +0.053        +0.055       +0.055
hold through hold buffers, ff  not read      +0.188        +0.187       +0.127
hold through hold buffers, tt  not read      +0.315        +0.298       +0.223
setup through xor cells, ss    not read      +0.933        +0.527       +0.625
slew over 1.0 ns at ss         41, 1.168     41, 1.168     202, 1.333   202, 1.333
clk insertion ss               2.819         2.247-2.819   2.348-2.917  2.348-2.917
clk insertion tt               1.542         1.260-1.542   1.314-1.601  1.314-1.601
clk insertion ff               1.017         0.828-1.017   0.862-1.054  0.862-1.054
clk skew ss                    0.572         0.572         0.569        0.569
clk skew tt                    0.282         0.282         0.286        0.286
clk skew ff                    0.189         0.189         0.192        0.192
clock pin slew at tt           0.139         0.139         0.148        0.148
=============================  ============  ============  ===========  ===================

Insertion is earliest to latest sink; the earliest is an SRAM clk1 pin.
Slew is the count of pins over the SDC's 1.0 ns and the worst; tt and ff have
none. ring_clk's latest sink at ss goes from 3.547 to 3.722 ns.

The rules alone make every figure of the update: the replacements change no
worst slack, slew or clock figure. Through the update:

* Setup at func ss loses 0.538 ns: 16 endpoints fail, 10 in requantize
  (sample_real and sample_imag) and 6 in block_power (bounds[*].stored and
  power[0][21]), worst -0.500 ns, total -3.009 ns. Shift at ss keeps +0.708
  (loses 0.376). tt and ff lose 0.06 to 0.18 ns and keep over 2.5 ns.
* Hold gains 0.002 to 0.008 ns at every corner but shift ss (-0.004); the
  worst hold path at ff is no longer scan_in[4] into turn.write_data[91]
  but a block_power register pair (+0.055). The faster hold buffers cost their
  paths 0.06 ns at ff and leave +0.127 ns.
* Slew over 1.0 ns at ss grows from 41 pins to 202 (77 SRAM inputs, 88
  antenna diodes on those nets, 22 turn.write_data flop pins, 14 buffer or
  logic inputs, scan_out[6]); worst banks[0].bank_memory.sram/din0[4], 1.168
  to 1.333 ns.
* clk insertion grows 0.098 ns at ss, 0.059 at tt, 0.037 at ff, within
  3.5 ns; skew moves by 0.005 ns at most. Clock pin slew at tt rises to 0.148 ns
  against the 0.150 limit.

Worst setup, update, func ss (time_corner.tcl's setup.rpt, excerpt)::

    Startpoint: sequencer.sample_offset[0]$_DFF_P_
    Endpoint: requantize.sample_real[27]$_SDFF_PN0_
         6    0.1086    0.4933    1.0992    3.9996 ^ sequencer.sample_offset[0]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
        29    0.1224    0.1936    0.6830    6.1333 v place10796/X (sky130_fd_sc_hd__buf_6)
         2    0.0618    0.2742    0.7056    7.5288 v place9796/X (sky130_fd_sc_hd__buf_2)
         2    0.0156    0.3157    1.5244   12.2402 v _091989_/X (sky130_fd_sc_hd__or4_1)
        19    0.1110    0.8448    0.8065   14.3342 ^ place7950/X (sky130_fd_sc_hd__buf_2)
                                 -0.4665   13.8448   library setup time
                                          -14.3451   data arrival time
                                           -0.5003   slack (VIOLATED)

The same path as r09's worst (+0.0379): launch clock 0.099 ns later, data
path 0.546 ns longer, capture clock 0.123 ns later, setup time 0.018 ns
longer. Its five largest stages (cell and output wire): _091989_ or4_1
1.524, the launch flop 1.099, place7950 buf_2 0.818 (0.845 ns slew into the
endpoint), place9796 buf_2 0.706, place10796 buf_6 0.683.

Worst setup, update, shift ss: ring_rx_valid to
ring.discarded_runs[15]$_DFFE_PN0P_, +0.7079 (stages and3_1 0.652, and2_1
0.557, nor2_2 0.503, and3_1 0.461, buf_2 0.434).

Worst hold, update, func and shift ff (hold.rpt, excerpt)::

    Startpoint: block_power.power[1][7]$_DFF_P_
    Endpoint: block_power.power[2][10]$_DFF_P_
         2    0.0062    0.0517    0.2041    1.0929 ^ block_power.power[1][7]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                                 -0.0618    1.0376   library hold time
                                           -1.0931   data arrival time
                                            0.0554   slack (MET)

Not checked
-----------

* Legality: the new cells overlap their neighbours, and clkdlybuf4s50_1's A
  pin is smaller than dlygate4sd3_1's, so the kept routing may miss it. No
  DRC, LVS or antenna check, no placement check, no routing of the changed
  nets (estimated, 7% above extraction at tt).
* The same factors are applied to the min, nom and max rules; the update
  names one factor per layer.
* The SRAMs have a typical view only, as in sign-off.
* No full `signoff run`, no own checks, no power or IR figure, no repair.
  The ECO's repair of setup at ss and of slew is the open work this run
  measures.
