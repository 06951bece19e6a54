r19: clean run at 501dfc7, release 1.0
======================================

`make signoff THREADS=8` from an empty build folder at 501dfc7, in a fresh
clone whose build folder was a link to an empty folder under /var/cache.
Nothing was continued, copied in or run by hand between the start and the
end. It is the run of release 1.0.

How it ran
----------

Started 22:23:35, ended 01:42:25 (3 hours 19 minutes), exit status 0. Every
stage ran once, in order. Stage times: synthesis 56 s, floorplan 38 s,
placement 809 s, tree 1103 s, route 2451 s, route_repair 2695 s,
route_repair_final 1420 s, final 159 s, eco 1779 s, then the two sign-off
runs, the own checks, the ECO database's clock tree report and scan shift
simulation, and eco_report on both databases. The continuous-integration
script ran on another clone of 501dfc7 during placement (it passed), which
explains the longer placement and tree stages than r18's; the results do not
depend on it (below).

Verdicts, as printed by the target::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS shaoxing_bft: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks: 0 unlisted failures
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 250 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS shaoxing_bft-eco: 31 passed; not applicable: rebuilt, levels, faults
    clock_tree_report: func mode, every figure within its limit
    clock_tree_report: shift mode, every figure within its limit
    SCAN SHIFT PASS 8 chains
    PASS  banned cells: 0
    PASS  changed cells 392, 0.52%  limit 5%
    eco_report: 0 failed

The clone stood beside the specification's lock, so lock compared the locked
limits on both levels. The goals check read the three goals (64 cycles a
block, 75 cycles latency, die area 4,460,747 um2). record compared every
figure with runs/signoff.csv, which holds r18's figures, and found all 17
within their tolerances on both levels. The own checks of the frozen
database (scan shift, four-state, clock tree, hold buffers, floorplan) all
passed; the clock tree report prints MISS for the 0.4 ns skew target at ss
(0.511 ns, a design target; the 0.6 ns limit is met). eco_report on the
frozen database fails, as it must, on its 283 banned cells (281
dlygate4sd3_1, 2 xnor3_1); that run is a record only.

Sign-off's figures line, frozen then ECO::

    figures: bench_cycles_per_block=64 bench_trigger_latency_cycles=75 synth_cells=60081 die_area_um2=4.4607e+06 core_area_um2=4.3698e+06 cell_area_um2=5.6834e+05 wire_length_um=3.2033e+06 power_mw=122.45 period_ns=12.121 setup_slack_ns=0.83266 hold_slack_ns=0.037222 timed_endpoints=39821 exceptions=14 excepted_endpoints=22344 max_delays_ns=93.121
    figures: bench_cycles_per_block=64 bench_trigger_latency_cycles=75 synth_cells=60081 die_area_um2=4.4607e+06 core_area_um2=4.3698e+06 cell_area_um2=5.7011e+05 wire_length_um=3.2066e+06 power_mw=125.28 period_ns=12.121 setup_slack_ns=0.29448 hold_slack_ns=0.048584 timed_endpoints=39821 exceptions=14 excepted_endpoints=22344 max_delays_ns=93.121

The same as r18
---------------

r18 ran the same flow files from an empty folder at 6eaa9f3; the commits
between 6eaa9f3 and 501dfc7 change how the Makefile copies databases, the
own checks and the documents, not what any stage computes. Every database
that r19 wrote was compared byte by byte with r18's (`cmp`):

* identical: every database of synthesis, floorplan, placement and the tree,
  the detailed-routed and filled databases of the route stage and the global
  route guides, every database of route_repair and route_repair_final, the
  final database and the ECO database;
* different: the global-route database 5_1_grt.odb (8 bytes longer in r19,
  an intermediate that the detailed route reads; the routed database made
  from it is identical); the SPEF files of the repair rounds' extraction
  differ only in their `*DATE` line;
* the GDS files of both levels have the same length and the same records;
  they differ only in the time stamps of the library and structure headers
  (339 BGNLIB and BGNSTR records in each; a record-by-record comparison of
  the GDS streams, 10,538,487 records for the final database and 10,551,156
  for the ECO one).

So runs repeat exactly at 8 threads, and r19's figures are r18's. The worst
paths, the clock tree figures, the IR and power figures, the ECO counts and
the pictures of runs/r18_closure.rst are those of r19's databases too, and
are not repeated here. The layout picture runs/img/layout.png and the
congestion map runs/img/r18_congestion.png were made from r18's final
database, which is byte-identical to r19's.

Worst paths
-----------

Frozen database, from sign-off's timing reports of r19. The twelve setup and
hold reports of each level (two modes, three corners) are byte-identical to
those of r18's record runs.

+-------+--------+-------+------------+--------------------------------------------------------------+
| Mode  | Corner | Check | Slack (ns) | Path                                                         |
+=======+========+=======+============+==============================================================+
| func  | ss     | setup | +0.833     | turn.rotate[7].sample_bank[0] to requantize.sample_real[30]  |
+-------+--------+-------+------------+--------------------------------------------------------------+
| func  | ss     | hold  | +0.222     | turn.write_data[186] to banks[5] SRAM                        |
+-------+--------+-------+------------+--------------------------------------------------------------+
| func  | tt     | setup | +2.860     | trig_ready to trigger.entry[2].entry_gate.gate_2             |
+-------+--------+-------+------------+--------------------------------------------------------------+
| func  | tt     | hold  | +0.090     | turn.write_data[186] to banks[5] SRAM                        |
+-------+--------+-------+------------+--------------------------------------------------------------+
| func  | ff     | setup | +3.672     | trig_ready to trigger.entry[2].entry_gate.gate_2             |
+-------+--------+-------+------------+--------------------------------------------------------------+
| func  | ff     | hold  | +0.037     | spec_data[219] to spectrum.beat_data[219]                    |
+-------+--------+-------+------------+--------------------------------------------------------------+
| shift | ss     | setup | +1.155     | ring_rx_valid to ring.discarded_runs[15]                     |
+-------+--------+-------+------------+--------------------------------------------------------------+
| shift | ss     | hold  | +0.222     | turn.write_data[186] to banks[5] SRAM                        |
+-------+--------+-------+------------+--------------------------------------------------------------+
| shift | tt     | setup | +5.394     | ring_rx_valid to ring.discarded_runs[15]                     |
+-------+--------+-------+------------+--------------------------------------------------------------+
| shift | tt     | hold  | +0.090     | turn.write_data[186] to banks[5] SRAM                        |
+-------+--------+-------+------------+--------------------------------------------------------------+
| shift | ff     | setup | +7.072     | ring_rx_valid to ring.discarded_runs[15]                     |
+-------+--------+-------+------------+--------------------------------------------------------------+
| shift | ff     | hold  | +0.037     | spec_data[219] to spectrum.beat_data[219]                    |
+-------+--------+-------+------------+--------------------------------------------------------------+

The worst setup path is the rotator's bank index through the read mux tree
into the requantizer; the worst hold is a spectrum input against its port
register, with the input's minimum delay of 0 from the mean clock arrival
(runs/r18_closure.rst gives the path in full). The ECO level's worst setup
is +0.294 ns (func, ss) and its worst hold +0.049 ns (ff).

Against r09
-----------

r09 was the first full pass, built by hand from a repair round; r19 is the
clean run at one commit.

+---------------------------------+-----------------------+-----------------------+
| Figure                          | r09                   | r19 frozen            |
+=================================+=======================+=======================+
| Setup func ss / shift ss        | +0.038 / +1.084 ns    | +0.833 / +1.155 ns    |
+---------------------------------+-----------------------+-----------------------+
| Hold, ff, both modes            | +0.053 ns             | +0.037 ns             |
+---------------------------------+-----------------------+-----------------------+
| Pins over their slew limit at ss| 41 (SRAM inputs, up   | 0                     |
|                                 | to 1.168 ns)          |                       |
+---------------------------------+-----------------------+-----------------------+
| clk insertion ss / tt / ff      | 2.819 / 1.542 / 1.017 | 2.957 / 1.691 / 1.113 |
+---------------------------------+-----------------------+-----------------------+
| clk skew ss / tt / ff           | 0.572 / 0.282 / 0.189 | 0.511 / 0.318 / 0.216 |
+---------------------------------+-----------------------+-----------------------+
| Clock pin slew at tt            | 0.139 ns              | 0.136 ns              |
+---------------------------------+-----------------------+-----------------------+
| Static IR drop, VDD             | 0.055% (every met5    | 0.71%, 12.8 mV (fed   |
|                                 | strap fed along its   | at the die edge only) |
|                                 | length)               |                       |
+---------------------------------+-----------------------+-----------------------+
| Power, workload                 | 121.7 mW              | 122.5 mW              |
+---------------------------------+-----------------------+-----------------------+
| Cell area                       | 564,345 um2           | 568,343 um2           |
+---------------------------------+-----------------------+-----------------------+
| Wire length                     | 3.351 m               | 3.203 m               |
+---------------------------------+-----------------------+-----------------------+
| Hold buffers                    | 0.42%                 | 0.46%                 |
+---------------------------------+-----------------------+-----------------------+
| Setup at func ss with the kit   | -0.500 ns (r10 trial  | +0.294 ns (ECO level) |
| update                          | on r09)               |                       |
+---------------------------------+-----------------------+-----------------------+
| DRC, LVS, antenna               | 0, clean, pass        | 0, clean, pass        |
+---------------------------------+-----------------------+-----------------------+

r09's figures are from runs/r09_eco_finish.rst and runs/r11_closure.rst.

Release
-------

`signoff run --release`, each level with its own --out, in the same clone at
501dfc7 on r19's build folder::

    SIGNOFF PASS shaoxing_bft: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS shaoxing_bft-eco: 31 passed; not applicable: rebuilt, levels, faults

Both compared the lock and the record (17 of 17 items on each level); no
check failed and signoff/pending does not exist, so nothing was left open.
The figures lines are the same as in the target's own sign-off runs.

Hand-off views
--------------

`make handoff` in the same clone, alongside the release runs, wrote both
databases' views from r19's sign-off extraction::

    handoff: func clk to trig_data[5] at 10 fF, 3.830 ns at ss and 1.340 ns at ff
    handoff: 15 views in .../build_r19/handoff/frozen
    handoff: func clk to trig_data[5] at 10 fF, 3.945 ns at ss and 1.378 ns at ff
    handoff: 15 views in .../build_r19/handoff/eco

Compared file by file with r18's views: the abstract, both netlists, both
SDCs and the twelve timing models of each database are identical; the SPEF
files differ only in their date line, the GDS only in time stamps, and NOTES
only in the database and extraction paths that it names.

Figures
-------

+---------------------------------+-----------------------+-----------------------+
| Figure                          | r19 frozen            | r19 ECO               |
+=================================+=======================+=======================+
| Setup func ss / shift ss        | +0.833 / +1.155 ns    | +0.294 / +0.779 ns    |
+---------------------------------+-----------------------+-----------------------+
| Hold, ff, both modes            | +0.037 ns             | +0.049 ns             |
+---------------------------------+-----------------------+-----------------------+
| clk insertion ss / tt / ff      | 2.957 / 1.691 / 1.113 | 2.955 / 1.622 / 1.087 |
+---------------------------------+-----------------------+-----------------------+
| clk skew ss / tt / ff           | 0.511 / 0.318 / 0.216 | 0.390 / 0.184 / 0.154 |
+---------------------------------+-----------------------+-----------------------+
| Clock pin slew at tt            | 0.136 ns              | 0.135 ns              |
+---------------------------------+-----------------------+-----------------------+
| Power, workload                 | 122.5 mW              | 125.3 mW              |
+---------------------------------+-----------------------+-----------------------+
| Cell area                       | 568,343 um2           | 570,112 um2           |
+---------------------------------+-----------------------+-----------------------+
| Wire length                     | 3.203 m               | 3.207 m               |
+---------------------------------+-----------------------+-----------------------+
| Hold buffers                    | 0.46% (own script     | 0.90% (eco_report)    |
|                                 | hold_buffer_area)     |                       |
+---------------------------------+-----------------------+-----------------------+
| Banned cells                    | 283                   | 0                     |
+---------------------------------+-----------------------+-----------------------+
| Changed cells beyond the        | -                     | 392, 0.52%: 125 added,|
| 285 replacements                |                       | 1 removed, 230        |
|                                 |                       | resized, 36 moved     |
+---------------------------------+-----------------------+-----------------------+
| DRC, LVS, antenna               | 0, clean, pass        | 0, clean, pass        |
+---------------------------------+-----------------------+-----------------------+
| Scan shift, 8 chains            | pass                  | pass                  |
+---------------------------------+-----------------------+-----------------------+

Setup, hold, power, area and wire length are sign-off's figures lines above;
the clock figures come from clock_tree_report in the target's output. Static
IR drop, from sign-off's ir logs of r19: frozen database 12.8 mV (0.71%) on VDD and 11.9 mV
(0.66%) on VSS; ECO database 13.3 mV (0.74%) on VDD and 12.4 mV (0.69%) on
VSS, each against the 3% limit.

Open
----

* The 0.4 ns clk skew target is missed at ss on the frozen database
  (0.511 ns); the 0.6 ns limit is met. The ECO database meets it (0.390 ns).
* The SRAM timing rests on the macros' typical-only views and is an
  estimate.
* Two mutant survivors (lost resets on pulse registers) stand as listed
  misses (tb/README.rst).
