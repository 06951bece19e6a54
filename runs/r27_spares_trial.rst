r27: spare cells on trial databases
===================================

Before the spare-cell stage was final, flow/spares_eco.tcl was run on two
databases of build r28's frozen flow (the build of this record's commit, whose
mask-spread database was not yet built), and the sign-off groups that read
spare cells were run on the results with their own --out. Both trial build
folders held the frozen design's design.json and synthesis under the names
that signoff/shaoxing_bft-spares.toml reads (spread_source/design.json and
spread_synth/shaoxing_bft.v), because a database of the frozen flow has
release 1.0's logic. Everything below was run with ``-D build=FOLDER -D
stage=spares -D start=start``.

Trial A: six groups on the clock-tree database
----------------------------------------------

The placed database that CI builds has no clock tree, so the stage found no
leaf on it and stopped ("0 clock leaves"). Trial A therefore took the clock
tree stage's database, with SPARES_GROUP_LIMIT=6 and SPARES_ROUTE=0: six
groups, placed and legalized, not routed. ``signoff run --only
timing,logic,gatesim,placement`` and ``signoff run --early`` gave:

+-------------+---------+-----------------------------------------------------------+
| Check       | Verdict | How it read the tied spare cells                          |
+=============+=========+===========================================================+
| structure   | PASS    | No finding on the open outputs or the tie nets; the six   |
|             |         | listed constant outputs are release 1.0's                 |
+-------------+---------+-----------------------------------------------------------+
| equiv       | PASS    | 6 of 6 items; the spare flops and gates, which drive      |
|             |         | nothing, are not compare points                           |
+-------------+---------+-----------------------------------------------------------+
| rtl         | PASS    | 7 of 7 items                                              |
+-------------+---------+-----------------------------------------------------------+
| gatesim     | PASS    | 24 of 24 runs on the final netlist, from random starts;   |
|             |         | the spare flops are held in reset by the tie              |
+-------------+---------+-----------------------------------------------------------+
| frozen      | PASS    | "logic: frozen.except allows 6 changes" and               |
|             |         | "clock_tree: frozen.except allows 6 changes": the check   |
|             |         | counts each spare flop as a new register and a new clock  |
|             |         | tree sink, and spare_* excepts them                       |
+-------------+---------+-----------------------------------------------------------+
| crossings   | FAIL    | Only on the crossing entries of the mask-spread registers |
|             |         | (ring.prog_mask_spread, settings.staged_mask_spread),     |
|             |         | which a release 1.0 database lacks. No spare register is  |
|             |         | in crossings/crossings.tsv                                |
+-------------+---------+-----------------------------------------------------------+
| placement   | PASS    | Legal, taps judged                                        |
+-------------+---------+-----------------------------------------------------------+
| timing      | not run | "extraction found no routed net": the timing groups need  |
|             |         | a routed database (trial B)                               |
+-------------+---------+-----------------------------------------------------------+
| early: sdc, | PASS    | Ideal clocks, no parasitics. The spare flops, with their  |
| constrained,|         | clock pins on a tie net, are not reported as unclocked    |
| exceptions  |         | or unconstrained                                          |
+-------------+---------+-----------------------------------------------------------+

The project's own checks were tried on the same kind of database with every
group (203 groups, no routing):

* scripts/check_floorplan passed its scan rule with "201 unused spare flops
  off the chains" and failed on two bad copies: a functional flop taken off
  its chain (turn.write_data[72], its successor's SCD moved to the flop's own
  scan input), "FAIL scan chains 1 faults: 1 of 6543 flops are on no chain";
  and a spare flop put to use off the chains (spare_g050_sdfrtp/Q driving
  spare_g050_inv_a/A), "FAIL scan chains 3 faults: spare_g050_sdfrtp SCD is
  driven by spare_g050_conb/LO; spare_g050_sdfrtp SCE is not on scan_en; 1 of
  6544 flops are on no chain".
* scripts/spares_report failed on every bad copy on exactly the item that it
  broke: a missing nand2_b, an input taken off its tie net, a start cell's
  input moved onto a spare output, a start cell moved by one site, a banned
  master swapped in, a spare cell moved 30 um out of its box, and a group
  moved over an SRAM away from every leaf (a MISS of the leaf target). A
  missing SPEF file, an unreadable database and an unreadable don't-use list
  each failed the run.

Note that the spare cells are dont_touch, and so is their tie net: OpenROAD
refuses to connect or disconnect their pins (ODB-0369, ODB-0372) until
setDoNotTouch 0 is set on the cells and the net that a change uses.

Trial B: every group on the route stage's database
--------------------------------------------------

Trial B ran the whole stage, routing included, on the route stage's database
(5_route.odb of the frozen flow, before the two repair rounds), to try the
timing groups on a routed database. It did not reach sign-off:

* The first run stopped at legalization on "DPL-0011 Padding check failed"
  at banks[4].bank_memory.sram_40, a tie cell that an antenna diode of the
  route stage abuts. The route stage leaves that to the repair rounds. The
  trial copy dropped the diode (ANTENNA_7833) and ran again.
* Detailed routing then stopped three times on "DRT-1231 Pin ... does not
  have access point", each time on the RESET_B pin of an sdfrbp_2 with no
  spare cell within 3 um (ring.prog_requant_shift[26] and
  block_power.bound_select[1]), and the retry of flow/eco_route.tcl moved the
  flop. The route_repair and route_repair_final stages of the same build met
  the same pins (and ring.phase_register[0].start[8]) and moved them too, so
  these are faults of that database, not of the spare cells. Before that was
  known, the stage was changed to keep a free site beside every start cell;
  routing stopped on the same two pins.
* Antenna repair found 179 violations, the route stage's own, and OpenROAD
  crashed in repair_antennas (signal 11 in RepairAntennas::setDiodeLoc),
  most likely on the dropped diode.

So the timing groups were first run on the real spare-cell database (run
r28). The stage now stops with an error when routing has moved or resized a
start cell, instead of writing a database that breaks [frozen].

What the trials changed in the stage
------------------------------------

* The first layout needed a free site between every two spare cells, and in
  the band, whose rows the placement leaves in gaps of one to ten sites, no
  group fit within 20 um of most leaves. The spare cells now abut each other
  and start cells, and only a tie cell keeps a free site on each side. Flop
  spots are tried in order of the free row length around them.
* The grid was first taken as a list of leaves to stand beside, one group per
  leaf. Leaves lie where registers are, and most lie above the south SRAM
  row. In the band the nearest leaf with room was a median 63 um from its
  grid point and up to 418 um, and 598 cells ended beyond their target. Now a
  group stands beside a leaf only within its grid point's margin (58.6 um on
  the full grid, 29.3 um on the halved one), and otherwise on free sites near
  the point with no leaf. A leaf serves one group for every 40 ps of its
  headroom.
* The gaps between the SRAM columns were first closed to groups over their
  whole height, which left repeaters deep in a gap more than 200 um from any
  group. Groups may now use the gap mouths, which the placement blockages
  leave open, as the read-address registers do.
* The halved grid first took every point with a control unit cell within
  100 um, 139 points. It now takes those with one within 70.7 um, the
  halved grid's own reach: 113 points.
