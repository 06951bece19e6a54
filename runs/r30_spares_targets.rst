r30: attempts at the spare-cell stage's missed targets
======================================================

The spare-cell stage of r28 misses two of its own targets: no cell added
beyond the spare cells (six antenna diodes on rerouted start nets) and a
clock leaf within 30 um of every group (86 of 206 groups have none). These
trials looked for the cause of each and tried three fixes for the diodes. Each
trial ran flow/spares_eco.tcl, changed as described below in a scratch
clone, at 4 threads on r28's mask-spread database and sign-off extraction,
in a build folder of its own. None of the changes is in the stage, so the
release run r29 builds r28's database.

The same stage at 616744f, run the same way at 4 threads before the trials,
wrote a database byte-identical to r28's (6_spares.odb and 6_final.odb), with
the six diodes listed by the guard and exit status 0.

Why start nets are rerouted
---------------------------

In r28 only the 206 tie nets were given to the incremental global route, yet
the detailed router took up 668 start nets again. Its first iteration
reported::

    [INFO DRT-0199]   Number of violations = 2769.
    Viol/Layer         li1   mcon   met1   met2
    Cut Spacing          0     23      0      0
    Metal Spacing        0      0    297      8
    Short                0      0   2253     14

Of the group's cells, only sdfrtp_1 and xnor2_2 have met1 obstructions in
the kit's LEF, and every spare pin needs an mcon and met1 for its tie wire.
Routed met1 crosses most free sites, so the new cells short with start wires,
and the router moves those wires. Six of the moved nets came out over the
antenna ratio (with the 30% margin of flow/eco_route.tcl), and
repair_antennas put a diode on each.

Attempt 1: jumpers instead of diodes
------------------------------------

repair_antennas was called with -jumper_only in the spare-cell stage. With a
detailed route as its source it inserted nothing::

    [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.
    [INFO GRT-0012] Found 6 antenna violations.
    (five times in each of three rounds)
    [INFO ANT-0002] Found 3 net violations.
    spares: 0 antenna diodes added on start nets:

Three nets (net9510, net13681, net14499) stayed over the ratio, which
sign-off's antenna check would fail. The run was stopped after routing.

Attempt 2: groups on sites clear of met1
----------------------------------------

The row map was extended with every met1 wire and every via with a met1
layer of the routed nets, 200 nm wider on each side, so that a spare cell
would short nothing. Two forms were tried:

+--------------------------------+--------------+------------------+----------------------------+
| Sites closed to                | Free sites   | Grid points with | Result                     |
|                                |              | a group          |                            |
+================================+==============+==================+============================+
| none (r28)                     | 1,517,652    | 166 of 226       | 206 groups, spread met     |
+--------------------------------+--------------+------------------+----------------------------+
| every spare cell               | 847,046      | 71               | stopped: 50,894 cells      |
|                                |              |                  | beyond their target after  |
|                                |              |                  | the grid, still some after |
|                                |              |                  | 100 added groups           |
+--------------------------------+--------------+------------------+----------------------------+
| the flop and the xnor2 only    | as r28 for   | 86               | stopped: 12,833 cells      |
|                                | the others   |                  | beyond their target after  |
|                                |              |                  | 100 added groups           |
+--------------------------------+--------------+------------------+----------------------------+

Free stretches of a flop's width (11.5 um) without met1 are rare in the band,
so the groups cannot keep to their grid, and the spread target, which the
plan puts first, is lost. Neither form was routed.

Attempt 3: groups off the paths of the failing nets
---------------------------------------------------

Here the stage kept the met1 shapes of every routed start net before routing.
At the first antenna round it let repair_antennas name the nets that it
would give diodes (with its ratio margin), took those diodes out again,
removed every group with a cell on such a net's start path (300 nm margin),
dropped the nets' wires and routed them again. Diodes were put in only at the
second round::

    spares: antenna violations on 6 start nets (clk_leaf_142_clk, net12823, net13681, net14481, net14499, net9510); groups on their start paths: spare_g054 (clk_leaf_142_clk), spare_g081 (net13681), spare_g099 (net13681), spare_g019 (net14499), spare_g076 (net9510)
    [INFO ANT-0002] Found 1 net violations.
    eco: antenna round 2
    [INFO GRT-0015] Inserted 2 diodes.
    spares: 201 groups routed, 2814 spare cells
    spares: 2 antenna diodes added on start nets: ANTENNA_8545 on net12823, ANTENNA_8546 on net14499

net12823 and net14481 had no group on their start path, so they were moved
by the rerouting of their neighbours. scripts/spares_report on the result
(with r28's extraction for the leaf slews)::

    MISS  flops beside a clock leaf: 117 of 201 within 30 um of a leaf at most 110 ps at typical
    MISS  standard cells within 200 um of a complete group: 75832 of 75842, worst 225.1 um at wire14017, 10 beyond, 201 complete groups
    MISS  control unit cells within 100 um of a complete group: 12565 of 12595, worst 178.5 um at place9187, 30 beyond, 201 complete groups
    MISS  no cell added beyond the spare cells: 2 antenna diodes

Removing the groups takes four diodes off and breaks the spread target,
which the plan puts first. The run was stopped after routing.

Clock leaves near the groups
----------------------------

scripts/spares_report on r28's database names the nearest leaf of each of the
86 groups without one, whatever its headroom:

+---------------------------+--------+
| Nearest leaf (x plus y)   | Groups |
+===========================+========+
| within 30 um              | 2      |
+---------------------------+--------+
| 30 to 60 um               | 25     |
+---------------------------+--------+
| 60 to 100 um              | 27     |
+---------------------------+--------+
| over 100 um (up to 288)   | 32     |
+---------------------------+--------+

For 59 of the 86 the nearest leaf of any headroom stands more than 60 um from
the group's flop, twice the 30 um target, and for 32 more than 100 um. These
groups lie where the tree has few leaves: in the outer channels, at the sides
of the core, and in the central band, whose multipliers and adders hold few
registers. A group may stand only 58.6 um (full grid) or
29.3 um (halved grid) off its point, less half its box, so most of them could
not reach a leaf without breaking the spread target. Seven of the nearest
leaves also lack the 40 ps headroom. No change was tried for this target.

Outcome
-------

The stage stays as in r28. None of the three attempts met the no-added-cell
target with the spread target kept, so it stays open in signoff/pending with r28's
figure (six diodes, every standard cell within 200 um). The leaf target stays
open with its cause. A further attempt at the diodes would place a group
again elsewhere within its target each time one is removed, and route until
no start net fails.
