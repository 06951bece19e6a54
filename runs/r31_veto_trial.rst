r31: trial of the all-beam veto ECO
===================================

The all-beam veto ECO (doc/physical.rst, All-beam veto ECO) was run on a
scratch copy of the spare-cell database of r29 (616744f), with the extraction
that sign-off wrote for that database in r29, at 4 threads, in a build folder
of its own. flow/veto_eco.tcl, flow/veto_route.py and flow/veto_splice.py are
those of the commit that adds this record. The trial does not reach a routed
database: detailed routing leaves violations, so the sign-off groups that read
the result (frozen with base_layers, equiv, timing with sign-off's extraction,
antenna, structure, crossings) were not run, and the questions that they answer
stay open (see Open).

The change
----------

flow/veto_eco.tcl took five of the 206 complete groups by query and made 52
connection changes in 40 nets (build/veto/results/veto_changes.tsv of the
trial). No instance was added, removed, resized or moved; the script compares
all 415,110 instances, fill included, with the start.

+-----------+-------------------------------------------+----------------------------------------------------+
| Group     | Cells used                                | Distance                                           |
+===========+===========================================+====================================================+
| spare_g070| sdfrtp (ring.prog_all_beam_veto), nand2_a | 29.9 um from the control_gate leaf                 |
|           | and mux2 (CONTROL bit 13 read-back)       |                                                    |
+-----------+-------------------------------------------+----------------------------------------------------+
| spare_g071| sdfrtp (settings.staged_all_beam_veto)    | 6.1 um from the staging_gate leaf                  |
+-----------+-------------------------------------------+----------------------------------------------------+
| spare_g055| sdfrtp (settings.cfg_all_beam_veto)       | 78.1 um from the active_gate leaf                  |
+-----------+-------------------------------------------+----------------------------------------------------+
| spare_g056| sdfrtp (block_power.all_beam_veto), buf   | 55.1 um from the context_gate leaf                 |
+-----------+-------------------------------------------+----------------------------------------------------+
| spare_g075| nand2_a, nand2_b, o21ai, inv_a (veto      | 33.8 um from block_power.trigger_valid             |
|           | gates)                                    |                                                    |
+-----------+-------------------------------------------+----------------------------------------------------+

Scan splices: spare_g070's flop into chain 7 (14.0 um to the next flop),
spare_g071's into chain 0 (45.1 um), spare_g055's into chain 2 (356.2 um) and
spare_g056's into chain 6 (303.1 um). The chain lengths go from 794 794 794 795
795 795 794 987 to 795 794 795 795 795 795 795 988. Chains 1, 2 and 6 come no
nearer than 244 um to any group within 150 um of the active and context
leaves, so two splices are long whichever groups are taken.

Of the 40 nets, 17 start nets only gain pins and keep their wires, joined to
19 new pins by branches (5.9 to 356.2 um; the longest join scan-enable nets).
11 start nets lose pins (five tie nets, trigger_valid's old D net, CONTROL bit
13's old next state, the scan nets of the splices) and are routed again. 12
nets are new. One of them, the output of release 1.1's ID bit 4 nor2b, has a
single pin.

Timing at the insertion point
-----------------------------

The stage reads the SDC after setting the tree flag. On sign-off's extraction
of the start database it prints, at ss for setup and ff for hold::

    block_power.trigger_valid$_DFF_PN0_/D        slow setup slack 3.0599799116240245 ns
    block_power.trigger_valid$_DFF_PN0_/D        fast hold slack 0.6705404199463119 ns
    block_power.trigger_crossing\[0\]$_DFF_P_/D  slow setup slack 3.936349135841231 ns
    block_power.trigger_crossing\[1\]$_DFF_P_/D  slow setup slack 4.092270638186188 ns
    block_power.trigger_crossing\[2\]$_DFF_P_/D  slow setup slack 4.29273695407418 ns

After the change, on the placement estimate of every net, trigger_valid/D has
+2.560 ns of setup (worst path from block_power.shift[0]) and +0.587 ns of hold,
and the crossing D inputs +4.046, +4.230 and +3.992 ns. The new flops' hold on
the same estimate is +0.239 to +0.616 ns at ff, so no group delay cell was
wired in. The routed figure on sign-off's extraction, which VT-3 asks for, is
not measured (Open).

The hold figure of -2.638 ns that the mask-spread and spare-cell stages print
on the placement estimate does not appear here. In the mask-spread stage of
r29 (build/spread/logs/6_spread.log) that figure is printed only; hold repair
ran after the start extraction was read, found 3 endpoints with a worst of
-0.081 ns at ff (ring.held_counters[31]/SCD, a ring_clk scan path), and
inserted 2 hold buffers. It did not act on the -2.638 ns figure.

Routing
-------

Each row is a change to flow/veto_route.py, judged on the same patched
design. Violation counts are the detailed router's.

+---+-----------------------------------------------+--------------------------------------------------------+
| # | Routing                                       | Result                                                 |
+===+===============================================+========================================================+
| 1 | All 40 nets routed again; every other start   | met2 shorts 401, 338 and 327 in the first three        |
|   | net held as special wiring of its shapes;     | iterations. Global routing derated met2 by 14.35%,     |
|   | global routing on met2 to met4                | exactly as in the full route, so it does not count     |
|   |                                               | held special signal wiring                             |
+---+-----------------------------------------------+--------------------------------------------------------+
| 2 | As 1, with the held metal also given to       | met2 shorts 354 at the first iteration, 202 after      |
|   | global routing as blockages                   | three, mostly on tie nets and scan-enable nets         |
+---+-----------------------------------------------+--------------------------------------------------------+
| 3 | As 2, with branches for the nets that only    | met2 shorts 194 at the first iteration, 99 after six.  |
|   | gain pins                                     | The tie nets of spare_g071 and spare_g055 lead         |
+---+-----------------------------------------------+--------------------------------------------------------+
| 4 | As 3, with the 11 start nets routed first on  | First round: 2 met1 spacing violations, the same in    |
|   | met1 to met4 and the new nets and branches    | every run and seed: spare_g070_tie beside held net11120|
|   | after on met2 to met4, in one session         | at (1787.40, 659.23). Taking net11120 up and routing   |
|   |                                               | it again stops the router (DRT-0218, its guides miss   |
|   |                                               | its pins), and so does the second global route of the  |
|   |                                               | session, with met2 to met4, on all 31 nets             |
+---+-----------------------------------------------+--------------------------------------------------------+
| 5 | As 4, with the two parts in sessions of their | First session as in 4. Second session, on 31 nets: 31  |
|   | own and held metal near the routed pins left  | met2 and 16 met1 shorts still after several            |
|   | out of the blockages                          | iterations                                             |
+---+-----------------------------------------------+--------------------------------------------------------+

Antennas: with the scan splices of row 4's first form (each flop ahead of the
nearest flop of its chain), the first session left spread_scan_net_0, which
now ends on spare_g071_sdfrtp/SCD, at a met3 side-area ratio of 9939 against
3313, and in another splice choice block_power.noise_level[4] at 3017 against
400. Global routing's jumper-only repair found these and inserted nothing::

    [INFO GRT-0012] Found 1 antenna violations.
    [INFO GRT-0302] Inserted 0 jumpers for 0 nets.

With the splice choice of the commit (the next flop nearest, the wire into the
new flop counted where it has no other load), the first session has no net
over the ratio.

Open
----

* The stage does not finish: the met1 spacing conflict of spare_g070_tie and
  the violations of the second session remain. ``make veto`` stops at the
  first session (VETO_TRIAL_KEEP_LAST, which keeps a last round's result for a
  trial, is not set by the stage).
* Not measured, since no routed database exists: how equiv matches the spare
  flops with the RTL's registers, how [frozen] base_layers reads reconnected
  spares, the routed setup slack at the insertion point and on the tapped
  nets' other loads, and the new sinks' clock slew and arrival.
* Causes still to be tried: a group for the ring flop whose tie net keeps its
  start wires except for the vias on the used pins, instead of routing the tie
  net again; more router iterations in the second session; and, for long scan
  splices, a repeater from a group on the way.
