r34: handshake ECO on the spare-cell database
=============================================

The core-reset handshake ECO (flow/handshake_eco.tcl) ran on the spare-cell
database for the first time. That database was rebuilt by ``make spares
THREADS=8`` in a clone of 6909ef2, whose frozen, kit-update, mask-spread and
spare-cell stage scripts are the ones of this record's commit (only the
sign-off configurations of those levels changed since). Stage times on this
machine were route_repair_final 3546 s, final 283 s, eco 3991 s, spread
2860 s and spares 2618 s, about 1.8 times r29's. The handshake stage ran by
the recipe of ``make handshake`` at 8 threads, each attempt in a build folder
of its own that links the base build's stages, and sign-off ran with
``-D build=`` on that folder and an ``--out`` of its own.

First attempt (c3fbaa0)
-----------------------

The netlist edits behaved as in r33. The log printed::

    handshake: 14 registers and 24 gates added
    handshake: chain lengths 795 795 795 795 795 795 795 997
    handshake: budget after new logic: 45 new-logic cells; beyond them 0 added, 0 removed, 0 resized, 0 moved, 0 of 787 (0.00% of 78730 cells)
    handshake: before hold repair, start extraction
    handshake:   slow setup 0.297 ns, hold 0.091 ns
    handshake:   fast setup 3.600 ns, hold -0.043 ns
    handshake: after repair
    handshake:   slow setup 0.297 ns, hold 0.192 ns
    handshake:   fast setup 3.600 ns, hold 0.053 ns
    eco: 85 nets to route again
    handshake: budget after routing: 45 new-logic cells; beyond them 214 added, 0 removed, 0 resized, 39 moved, 253 of 787 (0.32% of 78730 cells)

The first detailed route ended with 0 violations and 10 nets over the
antenna ratio. Antenna repair then inserted 81, 53, 41, 26 and 11 diodes in
its five iterations (212 in all), 55 of them on one scan splice
(handshake_scan_out_net_2, 992 um). Sign-off on that database failed in two
ways::

    ERROR rtl          0 of 1 items passed, 28 s
            error run: yosys exited with 1: .../layout/final.v:251512: ERROR: Cannot add cell `\handshake_commit_answer_held' because a signal with the same name was already created
    FAIL  parasitics   0 of 3 items passed, 438 s
            fail ss_100C_1v60: 35 of 68114 loaded nets have no or partial parasitics (unrouted or open?): ring.commit_acknowledge_seen, ring.discarded_runs\[12\], ring.held_counters\[13\], ring.snapshot_acknowledge_seen, net11503 and 30 more

The same yosys error stopped structure, crossings, equiv, power, ir, frozen
and gatesim. The stage named every new gate and its output net alike
(handshake_commit_answer_held, for example), which a Verilog netlist cannot
hold. The open nets come from the antenna repair: its legalization of the
diodes moved 25 start cells and several new registers that stand beside the
spliced scan nets, and their nets kept the wires of the old places
(ring.commit_acknowledge_seen reached the scan input of
core_reset_ring.first_stage with no wire, 0 fF in the SPEF). Checks that
read the layout alone passed: placement, grid, antenna, macros, electrical
(19 of 19), slack (45 of 45) and corners. The run was stopped before DRC and
LVS.

Fixes
-----

- A new gate's name ends in _cell, and the stage fails when a new cell or
  net takes a name that the other kind already has.
- Antenna repair runs with every placed cell locked, and the new diodes are
  then legalized with a free site each side, as every new cell is.
- The [frozen] except list now holds every register whose next state or
  clock enable reads a new register, found by a walk through the netlist
  from the new registers' outputs (2457 registers, the 14 new ones among
  them). On the second attempt's database the frozen check failed with 2444
  changes against the sixteen listed names (ring.delay_line[2][0], the
  programmed copy behind the extended open request, the staging copy behind
  the armed request, and so on), and passed with the new list, 2460 changes
  allowed and every name matching one.
- scripts/handshake_checks.sh counts settings.request_sync_filled as new
  logic.

Second and third attempts
-------------------------

The second attempt had the naming fix only. ``--only
rtl,structure,crossings,equiv,frozen`` on it passed rtl, structure,
crossings (9 of 9) and equiv (6 of 6), and frozen failed as above. Its own
checks passed apart from the clock tree, which needs sign-off's extraction:
scan shift of 8 chains (795 x 7 clk, 997 ring_clk), the eco report (0 banned
cells, 253 changed cells, 0.32% against 1%, hold buffers 0.90%), the
floorplan check and the four-state simulation.

The third attempt locked the cells during antenna repair (191 diodes, 0
start cells moved) and stopped at the stage's final placement check::

    [WARNING DPL-0011] Padding check failed (1).
     spare_g066_conb
    [ERROR DPL-0033] detailed placement checks failed.

A diode stood against a spare group's tie cell, which the unlocked repair had
moved out of the way. The new diodes now get the padding of new cells.

Fourth and fifth attempts
--------------------------

With the diodes padded, antenna repair inserted 191 diodes again (81, 53,
34, 12 and 11), the detailed route after it ended clean, and the stage
printed::

    handshake: budget after routing: 45 new-logic cells; beyond them 193 added, 0 removed, 0 resized, 3 moved, 196 of 787 (0.25% of 78730 cells)
    [WARNING DPL-0011] Padding check failed (1).
     spare_g066_conb
    [ERROR DPL-0033] detailed placement checks failed.

The same tie cell fails, so its neighbour is not a diode that the padding
moves, or the legalizer leaves a diode in place that is legal apart from the
tie's padding. Three start cells moved although every placed cell was
locked. The stage writes no database when the check fails, so the
neighbour could not be read. The stage now saves
build/handshake/results/6_handshake_unchecked.odb before it stops on a
failed placement check.

A fifth attempt with that change stopped at the same check, and its saved
database shows the cause::

    conb 1123780 655520 1125160 658240 status PLACED
    NEAR ANTENNA_8576 sky130_fd_sc_hd__diode_2 1125160 1126080 FIRM
    MOVED settings.cfg_phase_increment\[167\]$_DFF_PN0_ {1127000 655520} -> 1127920 671840
    MOVED settings.cfg_phase_increment\[81\]$_DFF_PN0_ {811440 699040} -> 810980 712640
    MOVED block_power.bounds\[0\].stored\[30\]$_DFF_P_ {2428800 715360} -> 2433860 707200

The repair places each diode FIRM against its sink and sets the sink back to
PLACED. The diode of settings.cfg_phase_increment[167], a scan successor of
a 682 um splice that stands one diode width from the tie cell, abuts the tie,
and the stage's own legalization, which looked for PLACED cells, padded and
moved the three freed sinks (the scan successors of three splices) and left
the diodes where they were. The stage now locks every cell again after the
repair, and pads and legalizes the cells that the repair added. That change
has not run.

The picture (runs/img/r34_handshake.png, written by scripts/spread_image.tcl
with IMAGE_HIGHLIGHT naming the new registers and handshake_* cells, reduced
with convert) is the first attempt's database, whose placement of the new
logic the later attempts share. The new cells are the green marks beside the
settings registers in the middle band and beside the ring node.

Not run
-------

No attempt produced a database that sign-off could pass: the first failed
on names and open nets, and the third to fifth stop at the stage's own
placement check. The stage as committed with this record has not run. DRC, LVS, IR, power, timing with sign-off's extraction of a
mended database and the clock tree report were not run on any attempt. The
figures above are the stage's own estimates and the partial sign-off of the
first two attempts.

Open
----

- A run of the stage with the diodes legalized after the repair, and its
  sign-off and own checks.
- The scan splices of the four clk registers run up to 992 um, because the
  chains within one flop of each other lie away from the settings
  registers, and they take most of the diodes. A splice with a repeater, or
  a chain choice that allows the nearest chain, would need fewer.
