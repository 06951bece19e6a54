Runs
====

One row per flow run that decided something. Figures are at the ss corner
(ss_100C_1v60, 5% OCV, 10% on the SRAMs, 0.35 ns setup uncertainty) with
ideal clocks before the clock tree, and hold at ff_n40C_1v95. Overflow is
from a global route of the placed database on met1 to met4. Area is the
standard-cell area with scan flops, taps and repair buffers, macros aside.

+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| Run | Commit | BEAMS | Stage     | WNS (ns)    | TNS     | Hold (ns) | Overflow | DRC | Area      | Record                        |
|     |        |       | reached   |             | (ns)    |           |          |     | (um2)     |                               |
+=====+========+=======+===========+=============+=========+===========+==========+=====+===========+===============================+
| r01 | none   | 5     | placement | 0 (worst    | 0       | not read  | not run  | -   | not read  | r01_placement_registers.rst   |
|     |        |       |           | +0.21)      |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r02 | 7b448c9| 3     | placement | 0 (worst    | 0       | +0.05     | 0        | -   | 550,640   | r02_placement_beams3.rst      |
|     |        |       |           | +0.151)     |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r03 | adf783e| 3     | placement | 0 (worst    | 0       | +0.053    | not run  | -   | 558,647   | r03_scan.rst                  |
|     |        |       | (scan     | +0.198)     |         |           |          |     |           |                               |
|     |        |       | stitched) |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r04 | adf783e| 3     | clock tree| 0 (worst    | 0       | +0.054    | -        | -   | not read  | r04_cts.rst                   |
|     |        |       | on r02    | +0.032)     |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r05 | adf783e| 3     | global    | not read    | -       | -         | 31       | -   | -         | r05_route.rst                 |
|     |        |       | route     |             |         |           | (failed) |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r06 | 56cd2d8| 3     | GDS, full | -0.074      | -0.084  | +0.038    | 0        | 0   | 556,226   | r06_route.rst                 |
|     |        |       | sign-off  | (shift ss); |         |           |          |     |           |                               |
|     |        |       |           | func +0.229 |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r07 | df54b98| 3     | GDS, full | -0.205      | -0.254  | +0.050    | 0        | 0   | 554,788   | r07_tree.rst                  |
|     |        |       | sign-off  | (func ss)   |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r08 | 5acdb02| 3     | GDS, full | +0.040      | 0       | +0.053    | 0        | 0   | 563,786   | r08_eco.rst                   |
|     | (+ECO) |       | sign-off  | (func ss)   |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r09 | r08 +  | 3     | GDS, full | +0.038      | 0       | +0.053    | 0        | 0   | 564,345   | r09_eco_finish.rst            |
|     | 2nd ECO|       | sign-off  | (func ss)   |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r10 | r09 +  | 3     | r09 timed | -0.500      | -3.009  | +0.055    | -        | -   | -         | r10_kit_update_trial.rst      |
|     | kit    |       | with the  | (func ss)   |         |           |          |     |           |                               |
|     | update |       | kit update|             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r11 | 6a0d9d6| 3     | GDS, full | +0.310      | 0       | +0.048    | 0        | 0   | 562,322   | r11_closure.rst               |
|     | then   |       | sign-off  | (func ss)   |         |           |          |     |           |                               |
|     | 22af25c|       |           |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r12 | ca7b170| 3     | clock     | +0.06       | 0       | +0.05     | -        | -   | -         | r12_tree_trial.rst            |
|     | (tree) |       | tree on   | (cts log)   |         |           |          |     |           |                               |
|     |        |       | r09's     |             |         |           |          |     |           |                               |
|     |        |       | placement |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r13 | r09 +  | 3     | kit-update| +0.050      | 0       | +0.056    | -        | not | 567,668   | r13_eco_trial.rst             |
|     | eco    |       | ECO on    | (func ss,   |         |           |          | run |           |                               |
|     | stage  |       | r09, part | update)     |         |           |          |     |           |                               |
|     |        |       | sign-off  |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r14 | 2cad4e8| 3     | kit-update| +0.062      | 0       | +0.045    | -        | not | 563,892   | r14_eco_r11.rst               |
|     | (eco)  |       | ECO on    | (func ss,   |         |           |          | run |           |                               |
|     | on r11 |       | r11, part | update)     |         |           |          |     |           |                               |
|     |        |       | sign-off  |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r16 | 30fa91e| 3     | kit-update| +0.054      | 0       | +0.051    | -        | 0   | 564,740   | r16_eco_relief.rst            |
|     | (eco)  |       | ECO on    | (func ss,   |         |           |          |     |           |                               |
|     | on r11 |       | r11, full | update)     |         |           |          |     |           |                               |
|     |        |       | sign-off  |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r18 | 6eaa9f3| 3     | GDS, full | +0.833      | 0       | +0.037    | 0        | 0   | 568,343   | r18_closure.rst               |
|     | (clean)|       | sign-off  | (func ss)   |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r18 | 6eaa9f3| 3     | kit-update| +0.294      | 0       | +0.049    | -        | 0   | 570,112   | r18_closure.rst               |
| ECO | (clean)|       | ECO, full | (func ss,   |         |           |          |     |           |                               |
|     |        |       | sign-off  | update)     |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r19 | 501dfc7| 3     | GDS, full | +0.833      | 0       | +0.037    | 0        | 0   | 568,343   | r19_closure.rst               |
|     | (clean,|       | sign-off  | (func ss)   |         |           |          |     |           |                               |
|     | 1.0)   |       |           |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r19 | 501dfc7| 3     | kit-update| +0.294      | 0       | +0.049    | -        | 0   | 570,112   | r19_closure.rst               |
| ECO | (clean,|       | ECO, full | (func ss,   |         |           |          |     |           |                               |
|     | 1.0)   |       | sign-off  | update)     |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r20 | 1236bd6| 3     | GDS, full | +0.833      | 0       | +0.037    | 0        | 0   | 568,343   | r20_spread.rst                |
|     | (empty |       | sign-off  | (func ss)   |         |           |          |     |           |                               |
|     | folder)|       |           |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r20 | 1236bd6| 3     | kit-update| +0.294      | 0       | +0.049    | -        | 0   | 570,112   | r20_spread.rst                |
| ECO |        |       | ECO, full | (func ss,   |         |           |          |     |           |                               |
|     |        |       | sign-off  | update)     |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r20 | 5f87c23| 3     | mask-     | -0.081      | -0.141  | +0.052    | -        | 0   | 571,770   | r20_spread.rst                |
| spr.|        |       | spread    | (func ss,   |         |           |          |     |           |                               |
|     |        |       | ECO, full | update)     |         |           |          |     |           |                               |
|     |        |       | sign-off  |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r21 | a0c0eba| 3     | mask-     | -0.187      | -0.187  | +0.053    | -        | 0   | 571,893   | r20_spread.rst                |
| spr.|        |       | spread    | (func ss,   |         |           |          |     |           |                               |
|     |        |       | ECO, full | update)     |         |           |          |     |           |                               |
|     |        |       | sign-off  |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r22 | 64625f1| 3     | mask-     | -4.431      | -4.431  | +0.052    | -        | n/a | 571,650   | r22_spread.rst                |
| spr.|        |       | spread    | (func ss,   |         |           |          |     |           |                               |
|     |        |       | ECO, full | update)     |         |           |          |     |           |                               |
|     |        |       | sign-off  |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r23 | ab63822| 3     | mask-     | -0.057      | -0.057  | +0.052    | -        | n/a | 571,717   | r22_spread.rst                |
| spr.|        |       | spread    | (func ss,   |         |           |          |     |           |                               |
|     |        |       | ECO, full | update)     |         |           |          |     |           |                               |
|     |        |       | sign-off  |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r24 | 40273b3| 3     | mask-     | -0.169      | -0.169  | +0.052    | -        | 0   | 571,940   | r22_spread.rst                |
| spr.|        |       | spread    | (func ss,   |         |           |          |     |           |                               |
|     |        |       | ECO, full | update)     |         |           |          |     |           |                               |
|     |        |       | sign-off  |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r25 | bdbf4b6| 3     | mask-     | +0.299      | 0       | +0.052    | -        | 0   | 571,965   | r22_spread.rst                |
| spr.|        |       | spread    | (func ss,   |         |           |          |     |           |                               |
|     |        |       | ECO, full | update)     |         |           |          |     |           |                               |
|     |        |       | sign-off  |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r26 | f12e113| 3     | GDS, full | +0.833      | 0       | +0.037    | 0        | 0   | 568,343   | r26_release.rst               |
|     | (clean,|       | sign-off  | (func ss)   |         |           |          |     |           |                               |
|     | 1.1)   |       |           |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r26 | f12e113| 3     | kit-update| +0.294      | 0       | +0.049    | -        | 0   | 570,112   | r26_release.rst               |
| ECO | (clean,|       | ECO, full | (func ss,   |         |           |          |     |           |                               |
|     | 1.1)   |       | sign-off  | update)     |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r26 | f12e113| 3     | mask-     | +0.299      | 0       | +0.052    | -        | 0   | 571,965   | r26_release.rst               |
| spr.| (clean,|       | spread    | (func ss,   |         |           |          |     |           |                               |
|     | 1.1)   |       | ECO, full | update)     |         |           |          |     |           |                               |
|     |        |       | sign-off  |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r27 | 2cf6764| 3     | trial,    | not timed   | -       | -         | -        | -   | -         | r27_spares_trial.rst          |
|     |        |       | spares on |             |         |           |          |     |           |                               |
|     |        |       | tree DB   |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r28 | 19a7fca| 3     | mask-     | +0.299      | 0       | +0.052    | -        | 0   | 571,965   | r28_spares.rst                |
| spr.|        |       | spread    | (func ss,   |         |           |          |     |           |                               |
|     |        |       | ECO, full | update)     |         |           |          |     |           |                               |
|     |        |       | sign-off  |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r28 | 2cf6764| 3     | spare-cell| +0.297      | 0       | +0.052    | -        | 0   | 598,786   | r28_spares.rst                |
| spa.|        |       | ECO, full | (func ss,   |         |           |          |     |           |                               |
|     |        |       | sign-off  | update)     |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r29 | 616744f| 3     | GDS, full | +0.833      | 0       | +0.037    | 0        | 0   | 568,343   | r29_release.rst               |
|     | (clean,|       | sign-off  | (func ss)   |         |           |          |     |           |                               |
|     | 1.2)   |       |           |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r29 | 616744f| 3     | kit-update| +0.294      | 0       | +0.049    | -        | 0   | 570,112   | r29_release.rst               |
| ECO | (clean,|       | ECO, full | (func ss,   |         |           |          |     |           |                               |
|     | 1.2)   |       | sign-off  | update)     |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r29 | 616744f| 3     | mask-     | +0.299      | 0       | +0.052    | -        | 0   | 571,965   | r29_release.rst               |
| spr.| (clean,|       | spread    | (func ss,   |         |           |          |     |           |                               |
|     | 1.2)   |       | ECO, full | update)     |         |           |          |     |           |                               |
|     |        |       | sign-off  |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r29 | 616744f| 3     | spare-cell| +0.297      | 0       | +0.052    | -        | 0   | 598,786   | r29_release.rst               |
| spa.| (clean,|       | ECO, full | (func ss,   |         |           |          |     |           |                               |
|     | 1.2)   |       | sign-off  | update)     |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r30 | 616744f| 3     | trials,   | not timed   | -       | -         | -        | -   | -         | r30_spares_targets.rst        |
|     |        |       | spare-cell|             |         |           |          |     |           |                               |
|     |        |       | stage on  |             |         |           |          |     |           |                               |
|     |        |       | r28's DB  |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r31 | this   | 3     | trial,    | +0.294      | 0       | +0.053    | -        | not | -         | r31_veto_trial.rst            |
|     | record | (veto | veto stage| (func ss);  |         |           |          | run |           |                               |
|     |        | copy) | on r29's  | insertion   |         |           |          |     |           |                               |
|     |        |       | spare DB; | point       |         |           |          |     |           |                               |
|     |        |       | routing   | +2.297      |         |           |          |     |           |                               |
|     |        |       | unfinished|             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r32 | this   | 3     | trial,    | +0.297      | 0       | +0.053    | -        | 4   | 598,790   | r32_veto_route.rst            |
|     | record | (veto | veto stage| (func ss)   |         |           |          |     |           |                               |
|     |        | copy) | on r29's  |             |         |           |          |     |           |                               |
|     |        |       | spare DB; |             |         |           |          |     |           |                               |
|     |        |       | finished, |             |         |           |          |     |           |                               |
|     |        |       | sign-off  |             |         |           |          |     |           |                               |
|     |        |       | fails     |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r33 | 55e2991| 3     | netlist   | -           | -       | -         | -        | -   | -         | r33_handshake_trial.rst       |
|     |        | (hand-| edits of  |             |         |           |          |     |           |                               |
|     |        | shake | the hand- |             |         |           |          |     |           |                               |
|     |        | copy) | shake ECO |             |         |           |          |     |           |                               |
|     |        |       | on a      |             |         |           |          |     |           |                               |
|     |        |       | placed DB |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r34 | this   | 3     | routed    | +0.297      | -       | +0.053    | -        | not | -         | r34_handshake.rst             |
|     |        | (hand-| on spares | (stage      |         | (stage    |          | run |           |                               |
|     |        | shake | DB; stops | estimate)   |         | estimate) |          |     |           |                               |
|     |        | copy) | at own    |             |         |           |          |     |           |                               |
|     |        |       | placement |             |         |           |          |     |           |                               |
|     |        |       | check     |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r35 | this   | 3     | GDS, hand-| +0.290      | 0       | +0.052    | -        | 0   | 600,019   | r35_handshake.rst             |
|     |        | (hand-| shake ECO |             |         |           |          |     |           |                               |
|     |        | shake | on spares |             |         |           |          |     |           |                               |
|     |        | copy) | DB; SIGN- |             |         |           |          |     |           |                               |
|     |        |       | OFF PASS  |             |         |           |          |     |           |                               |
|     |        |       | (trial)   |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r36 | 6d4395e| 3     | GDS, full | +0.833      | 0       | +0.037    | 0        | 0   | 568,343   | r36_release.rst               |
|     | (clean,|       | sign-off  | (func ss)   |         |           |          |     |           |                               |
|     | 1.2.1) |       |           |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r36 | 6d4395e| 3     | kit-update| +0.294      | 0       | +0.049    | -        | 0   | 570,112   | r36_release.rst               |
| ECO | (clean,|       | ECO, full | (func ss,   |         |           |          |     |           |                               |
|     | 1.2.1) |       | sign-off  | update)     |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r36 | 6d4395e| 3     | mask-     | +0.299      | 0       | +0.052    | -        | 0   | 571,965   | r36_release.rst               |
| spr.| (clean,|       | spread    | (func ss,   |         |           |          |     |           |                               |
|     | 1.2.1) |       | ECO, full | update)     |         |           |          |     |           |                               |
|     |        |       | sign-off  |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r36 | 6d4395e| 3     | spare-cell| +0.297      | 0       | +0.052    | -        | 0   | 598,786   | r36_release.rst               |
| spa.| (clean,|       | ECO, full | (func ss,   |         |           |          |     |           |                               |
|     | 1.2.1) |       | sign-off  | update)     |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+
| r36 | 6d4395e| 3     | handshake | +0.290      | 0       | +0.052    | -        | 0   | 600,019   | r36_release.rst               |
| hs. | (clean,| (hand-| ECO, full | (func ss,   |         |           |          |     |           |                               |
|     | 1.2.1) | shake | sign-off  | update)     |         |           |          |     |           |                               |
|     |        | copy) |           |             |         |           |          |     |           |                               |
+-----+--------+-------+-----------+-------------+---------+-----------+----------+-----+-----------+-------------------------------+

r03 to r05 were run with the flow hooks as committed in adf783e. r04 and r05 started from r02's placed
database, without scan chains. r04's slack uses placement parasitics and
propagated clocks. From r06 on, the figures are the full sign-off run's, on
extracted parasitics, in both modes at ss, tt and ff: WNS and TNS are the
worst setup slack and the sum of the misses, hold is the worst hold slack, DRC
is the kit's KLayout deck on the GDS, and area is sign-off's standard-cell
area without fill, decap and taps. r06 ran with flow/route_antennas.tcl as in
a681ae3, and its final stage was run with the ORFS command line of `make
final` by hand, because its stage stamps followed the older flow/config.mk.
r07's final stage ran with the Makefile of 535ab11, whose final target
streams the GDS without rebuilding.
r08 was built from an empty build folder with the flow of 5acdb02 and the ECO
round (flow/eco.tcl) of the commit that records it.
r09 is r08's first-round database with the second ECO round (eco_finish)
and the final stage of the commit that records it.
The two repair stages after routing that r08 and r09 call eco and eco_finish
(flow/eco.tcl, flow/eco_finish.tcl) are now route_repair and
route_repair_final (flow/route_repair.tcl, flow/route_repair_final.tcl). ECO
now means only the kit update.
r10 is a measurement: r09's final database with the kit update's banned cells
replaced and its extraction rules, timed by scripts/kit_trial/run.sh and
repaired nowhere.
r12 is a clock-tree trial only (the cts step by hand on r09's placement).
r13 ran the eco stage's commands by hand on a copy of r09's final database,
in its own build folder.
r11 started from an empty build folder at 6a0d9d6 and, after route_repair
stopped on a placement check, continued in the same folder at 22af25c
(r11_closure.rst says how).
r14 ran the eco stage's commands by hand on a copy of r11's final database.
r16 ran the eco stage's commands of 30fa91e by hand on a copy of r11's final
database, with r14's extraction of it, then the whole ECO sign-off.
r17 was a clean run on a machine that was replaced before it reached
sign-off; it left no figures. r18 started from an empty build folder at
6eaa9f3 and ran every stage and both ECO levels once; its sign-off figures
come from `signoff run --record` on its build folder and from `make signoff`
on the same folder at 5be95cb (r18_closure.rst).
r19 is `make signoff` from an empty build folder at 501dfc7, with nothing
continued or run by hand; it is the run of release 1.0. Its stage output
databases are byte-identical to r18's (r19_closure.rst).

r20 built every stage from an empty build folder, the frozen and kit-update
stages with the inputs of 1236bd6 and the mask-spread stages with the scripts
of 5f87c23, and ran the sign-off commands of each level as its stage finished
rather than as one `make signoff` (r20_spread.rst). Its mask-spread row
counts TNS over the two failing endpoints. r21 is the spread stage of a0c0eba
on r20's kit-update database, in a second build folder.

r22 to r25 are the spread stage alone, of the commits named, on r20's
kit-update database in build folders of their own, each signed off with its own
--out (r22_spread.rst). r22's and r23's sign-off folders were renamed before
DRC ended, so those two runs have no DRC verdict.
r26 is `make signoff` from an empty build folder; its clone moved from
6ea17a6 to f12e113 while the frozen stages ran, before any stage whose
inputs those commits change (r26_release.rst). It is the run of release 1.1.

r27 is the spare-cell stage on trial databases of r28's build (the clock
tree stage's and the route stage's), with the sign-off groups that read spare
cells (r27_spares_trial.rst). r28 is that build: `make spread` from an empty
folder at 19a7fca, then the spare-cell stage of 2cf6764, finished by hand
after its guard stopped on six antenna diodes, and the sign-off of both
levels (r28_spares.rst).

r29 is `make signoff` from an empty build folder in a clone that stayed at
616744f from start to end; it is the run of release 1.2. Its stage output
databases are byte-identical to r28's (r29_release.rst).

r30 is three changed forms of the spare-cell stage of 616744f, each in a
scratch clone and a build folder of its own, on r28's mask-spread database,
at 4 threads. None was signed off (r30_spares_targets.rst).

r31 is the all-beam veto stage, as the commit that last changes its record
has it, on a scratch copy of r29's spare-cell database with r29's sign-off
extraction, at 4 threads, in a build folder of its own. Its routing did not
finish; the last round's routes were kept for a trial database, read by the
sign-off groups of a metal-only change, with routing violations left in it,
and nothing was signed off (r31_veto_trial.rst).

r32 is the all-beam veto stage's routing as the commit that last changes its
record has it (flow scripts of d05a9ca), on a scratch copy of r29's
spare-cell database with r29's sign-off extraction, at 4 threads, in a build
folder of its own. The stage finished; sign-off of its database, with its own
--out, failed electrical and routing, and nothing was signed off
(r32_veto_route.rst).

r33 is the handshake ECO (flow/handshake_eco.tcl from 91a8033 to 55e2991):
its new-logic part on the placed database of a fresh build of 6909ef2's flow,
then the whole script on that build's route-stage database, which is not yet
repaired, each at 4 threads in a folder of its own. No sign-off was run and no
timing figure of the mend comes from it (r33_handshake_trial.rst).

r34 is the handshake ECO on a spare-cell database rebuilt at 6909ef2, five
attempts at 8 threads with the stage scripts of c3fbaa0 and a2433ee and
changes between them. Its slack figures are the stage's estimate with the
start database's extraction. The first attempt's sign-off failed on names and
open nets, the second was checked in part, and the third to fifth stop at the
stage's final placement check. The stage as committed with the record has not
run (r34_handshake.rst).

r35 is the handshake ECO on r34's spare-cell database, two more attempts at 8
threads with the stage scripts of 1edf839 and 2a82b2c. The first failed
sign-off's parasitics check on six new registers' bracketed names; the
second gave SIGNOFF PASS on shaoxing_bft-handshake and 0 unlisted own-check
failures. Its figures are sign-off's, on a trial build whose earlier stages
come from 6909ef2, so it is not a release run (r35_handshake.rst).

r36 is the release run of 1.2.1: every stage built from an empty build
folder, the stages up to final by ``make final`` at f0abbec and the rest by
``make signoff`` at 6d4395e on the same folder, with the same stage inputs.
It gave SIGNOFF PASS on all five levels, and its databases are byte-identical
to the base build of r34 and r35 (r36_release.rst).
