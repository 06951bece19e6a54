r28: the spare-cell database
============================

Development run of the spare-cell level, in one build folder at 8 threads:
``make spread THREADS=8`` from an empty folder at 19a7fca (release 1.1's
stage inputs), then ``make spares THREADS=8`` with flow/spares_eco.tcl of 2cf6764,
``signoff run`` of the mask-spread and spare-cell levels, and
scripts/spares_checks.sh. It is not a release run: release 1.2 needs one
``make signoff`` of all four levels at one commit.

How it ran
----------

The spread stage ended 3 hours 39 minutes after the start. The spare-cell stage took 1059 s
to the end of routing and then stopped on its own guard::

    spares: after the ECO: 2884 spare cells; start cells 6 added, 0 removed, 0 resized, 0 moved
    Error: spares_eco.tcl, 873 spares: start cells changed

The six added cells are antenna diodes that repair_antennas put on start nets
that the router had taken up again around the new tie nets, one of them on a
clock leaf net::

    ANTENNA_8544 on clk_leaf_142_clk, ANTENNA_8543 on net14481, ANTENNA_8542 on net14499,
    ANTENNA_8541 on net13681, ANTENNA_8540 on net9510, ANTENNA_8539 on net12823

The guard now lists antenna diodes apart and stops only on other added,
removed, resized or moved start cells, and scripts/spares_report reports the
diodes as a miss of the no-added-cell target (below). Because the database
had been written before the guard, the rest of the recipe (copy to
5_route.odb, ``do-finish do-gds`` of the flow, and the copies to
build/spares) was run by hand on it. So this run's spare-cell database is not
a make product: the next ``make signoff`` builds it again with the corrected
guard.

The stage found 652 clock leaves, 603 of them with 40 ps of clock pin slew
headroom at tt on the mask-spread extraction, and 12,595 cells in the four
control units. Of the 226 grid points (113 on the full grid, 113 over the
control units), 166 took a group, 76 of them with no qualifying leaf within
the point's margin; 60 points had no room within their margin, most over the
SRAMs. 40 groups were then added for the spread target. One cell, a repeater
of a settings register's input cone in the blocked part of the gap between
banks 2 and 3, had no free site within 100 um. Routing ran once with no
access failure, and antenna repair added the six diodes.

Hold on the placement estimate
------------------------------

The stage timed the start database three ways (slow, typical, fast)::

    spares: start database, placement estimate, port delays from the ideal clock edge
    spares:   slow setup 0.194 ns, hold -2.638 ns
    spares: start database, placement estimate, port delays from the mean clock arrival
    spares:   slow setup 0.503 ns, hold 0.242 ns
    spares: start database, sign-off extraction
    spares:   slow setup 0.299 ns, hold 0.194 ns

The -2.638 ns equals the figure that the mask-spread stage reported (its log
of this run: "slow setup 0.194 ns, hold -2.638 ns"). It is not the estimate:
the SDC reads port budgets through at_mean_arrival, which gives
``-clock clk`` alone while the clocks are not yet propagated. The first
read_sdc of that stage comes before set_propagated_clock, so every input
delay counts from the ideal edge while the capture flops see about 3 ns of
tree. The worst paths are inputs into their first registers (on the clock
tree database of this build: scan_in[3] into turn.write_data[72]/SCD at
-2.49 ns, spec_* beats into spectrum.beat_data, ring_rx_valid into
ring.idle_seen at -2.22 ns). With the tree flag set before read_sdc the same
estimate gives +0.242 ns. The mask-spread stage's hold repair read the SDC a
second time, after the clocks had been propagated, and saw +0.085 ns at slow,
so it repaired nothing on the ports; its database is unaffected. It is an
artefact of the reading, and not a real miss.

Verdicts
--------

::

    SIGNOFF PASS shaoxing_bft-spread: 31 passed; not applicable: rebuilt, levels, faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for shaoxing_bft-spares: run once with --record, and commit it
    SIGNOFF FAIL shaoxing_bft-spares (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    own checks of the spare-cell database: 0 unlisted failures

    signoff run signoff/shaoxing_bft-spares.toml --record --out build/signoff/record_spares
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shaoxing_bft-spares: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  groups complete: 206 of 206, 0 spare cells outside a group
    PASS  tie nets: 206 groups, faults 0
    PASS  group boxes within 20 x 20 um: worst 19.78 x 13.60 um at g083, 0 over
    MISS  flops beside a clock leaf: 120 of 206 within 30 um of a leaf at most 110 ps at typical
    PASS  standard cells within 200 um of a complete group: 75846 of 75846, worst 199.5 um at sram_input_buffer_48, 0 beyond, 206 complete groups
    MISS  control unit cells within 100 um of a complete group: 12594 of 12595, worst 178.5 um at place9187, 1 beyond, 206 complete groups
    PASS  banned cells: 0, 15 masters banned
    PASS  start cells unchanged: 75840; 0 added, 0 removed, 0 resized, 0 moved, antenna diodes apart
    MISS  no cell added beyond the spare cells: 6 antenna diodes
    spares_report: nets: 668 of 67861 start signal nets rerouted, 0 gone; 206 new nets, 206 of them tie nets
    spares_report: sites: 2241490 in 1814 rows; standard cells 457145 (20.39%), spares 21424 (0.96%), fill 1737889 (77.53%), empty 25032 (1.12%)

Every check of shaoxing_bft-spares passed but record, which has no row for
a new level until one run gives it (``--record``, run afterwards on the same
database with its own --out, which passed every check and wrote the level's
row to runs/signoff.csv without comparing it). The timing groups read the 206
tied flops as no endpoint and no clock sink: slack, clocks, constrained,
electrical and crossings passed with the same endpoint count as the
mask-spread level (39,852 timed endpoints). frozen passed 8 of 8 items with
placement and clock_tree kept. The mask-spread level, signed off again in this build, gave release 1.1's
figures (setup +0.299 ns, hold +0.052 ns, 125.32 mW, IR 0.738%), and its
record check matched runs/signoff.csv.

scripts/spares_checks.sh first failed on clock_tree_report, whose new
spare-flop rule called a method that OpenSTA's instance lacks; after the fix
the report passed in both modes, and on a bad copy with a functional flop's
clock on a tie net it failed ("FAIL 1 sinks see no propagated clock, first
turn.write_data[72]$_DFF_P_/CLK").

Before and after
----------------

+--------------------------------------+------------------------+------------------------+
| Figure                               | Mask-spread (r28)      | Spare cells (r28)      |
+======================================+========================+========================+
| Setup, func ss / shift ss            | +0.299 / +0.797 ns     | +0.297 / +0.797 ns     |
+--------------------------------------+------------------------+------------------------+
| Hold, ff                             | +0.052 ns              | +0.052 ns              |
+--------------------------------------+------------------------+------------------------+
| clk insertion / skew at ss           | 2.958 / 0.393 ns (r26) | 2.958 / 0.395 ns       |
+--------------------------------------+------------------------+------------------------+
| Clock pin slew at tt                 | 135 ps (r26)           | 135 ps                 |
+--------------------------------------+------------------------+------------------------+
| Standard cells, spare cells          | 75,840, none           | 75,840 and 6 diodes,   |
|                                      |                        | 2,884 in 206 groups    |
+--------------------------------------+------------------------+------------------------+
| Rows taken by standard cells, spares | 20.4%, 0               | 20.4%, 0.96%           |
+--------------------------------------+------------------------+------------------------+
| Cell area (sign-off)                 | 571,965 um2            | 598,786 um2            |
+--------------------------------------+------------------------+------------------------+
| Wire length                          | 3,220,389 um           | 3,231,530 um           |
+--------------------------------------+------------------------+------------------------+
| Power, workload                      | 125.32 mW              | 125.33 mW              |
+--------------------------------------+------------------------+------------------------+
| IR drop, VDD                         | 0.738%                 | 0.738%                 |
+--------------------------------------+------------------------+------------------------+

The picture (runs/img/r28_spares.png, written by scripts/spread_image.tcl
with IMAGE_HIGHLIGHT="spare_*") shows the groups in green: the halved grid
over the band and the rows above the south SRAM row, the full grid in the
channels and at the sides, and no group in the blocked parts of the gaps.

Open
----

* Release 1.2 is not built: one ``make signoff`` of four levels at one
  commit is still to run.
* SP-2 is met by 120 of 206 groups. The other 86 stand where the tree has no
  qualifying leaf within their grid point's margin.
* One control-unit cell (place9187, in a blocked SRAM gap) is 178.5 um from
  the nearest group against the 100 um target.
* Six antenna diodes were added on rerouted start nets, one on a clock leaf
  net, against the target of no added cell.
