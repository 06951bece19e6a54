r36: clean run, release 1.2.1
=============================

The release run of 1.2.1. Every stage was built from an empty build folder
(a link to a new folder under /var/cache) by two make invocations on that one
folder, in two fresh clones beside the specification's lock:

* ``make final THREADS=8`` in a clone of f0abbec built the stages views to
  final.
* ``make signoff THREADS=8`` in a clone of 6d4395e, with its build link on the
  same folder, found the stages views to final up to date, built eco,
  spread_source, spread_synth, spread, spares, handshake_source,
  handshake_synth and handshake, and signed off all five levels.

The stage inputs of views to final are the same at both commits (f0abbec to
6d4395e changes README.md, doc/physical.rst, flow/handshake_eco.tcl, the r35
record and runs/signoff.csv, none of which those stages read), and the second
invocation's stamp check confirmed it. Nothing was copied in or run by hand
inside the build folder.

How it ran
----------

Stage times: synthesis 113 s, floorplan 59 s, placement 1451 s, tree 1914 s,
route 6105 s, route_repair 6500 s, route_repair_final 3809 s, final 311 s
(first invocation); eco 4017 s, spread_synth 115 s, spread 3048 s, spares
2791 s, handshake_synth 137 s, handshake 2220 s (second invocation, which
started at 04:52 and ended at 09:24 with no error). The machine runs these stages about
1.8 times slower than the machine of r29, so the run did not fit one make
invocation in one working window.

``signoff run signoff/shaoxing_bft-handshake.toml --release --out
build/signoff/release_handshake`` started at 08:19, once the handshake
database was written, beside the target's own sign-off of the spare-cell
level, and passed at 09:10. The hand-off views were written by the five commands
of ``make handoff`` at 4 threads (THREADS=4 in the environment), each once
its level's sign-off folder was complete: the frozen, kit-update,
mask-spread and spare-cell views while the later stages built, the handshake
views after the target ended. Each of the five wrote 15 views and exited with status 0.

Compared byte by byte (``cmp``) with the base build of r34 and r35: the
databases of placement, the tree, route, route_repair, route_repair_final,
final, eco, spread, spares and handshake are identical. The synthesized
netlists of the patched copies differ in their source-path attributes alone
(the build folder's path). The stamps of route_repair, route_repair_final and
final differ from the base build's because they hold the build folder's real
path. So r35's picture (runs/img/r35_handshake.png) shows this run's
handshake database.

Verdicts
--------

As printed by the target, and by the ``--release`` run::

    SIGNOFF PASS shaoxing_bft: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks: 0 unlisted failures
    SIGNOFF PASS shaoxing_bft-eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  changed cells 392, 0.52%  limit 5%
    eco_report: 0 failed
    SIGNOFF PASS shaoxing_bft-spread: 31 passed; not applicable: rebuilt, levels, faults
    own checks of the mask-spread database: 0 unlisted failures
    SIGNOFF PASS shaoxing_bft-spares: 31 passed; not applicable: rebuilt, levels, faults
    own checks of the spare-cell database: 0 unlisted failures
    SIGNOFF PASS shaoxing_bft-handshake: 31 passed; not applicable: rebuilt, levels, faults
        PASS  clk slow insertion          2.973 ns  limit 3.50  target 3.30
        MISS  clk slow skew               0.401 ns  limit 0.60  target 0.40
        PASS  typical clock pin slew      0.147 ns  limit 0.15  target 0.15
        SCAN SHIFT PASS 8 chains
        PASS  changed cells 193, 0.25%  limit 1%
        PASS  hold buffer share 0.90%  limit 8%
        eco_report: 0 failed
        PASS  scan chains            8 chains of 795 795 795 795 795 795 795 997 flops, ...
        FOUR-STATE PASS
    own checks of the handshake database: 0 unlisted failures
    --release: SIGNOFF PASS shaoxing_bft-handshake: 31 passed; not applicable: rebuilt, levels, faults

lock passed on every level (the clones stood beside the specification's
lock). The record check of each level passed 17 of 17 items against
runs/signoff.csv, the handshake level's rows being those that r35's
``--record`` run wrote from the same database. The make log also holds
"SIGNOFF PARTIAL" lines: those are the ``--only parasitics`` extractions that
the ECO stages run for their own use, not verdicts.

Handshake level
---------------

The handshake stage printed the lines of r35's seventh attempt: 14
registers and 24 gates added, the same scan splices (the longest 992 um),
2 hold buffers, antenna repair rounds of 81, 53, 34, 12 and 11 diodes, and::

    handshake: budget after routing: 45 new-logic cells; beyond them 193 added, 0 removed, 0 resized, 0 moved, 193 of 787 (0.25% of 78730 cells)
    eco: 0 banned cells in the result

Sign-off's figures on the level, from the ``--release`` run's report:

+------------------------------+----------------------------------------------+
| Figure                       | Handshake level (r36)                        |
+==============================+==============================================+
| Setup, func ss               | +0.290 ns, banks[2].bank_memory.read_data[27]|
|                              | to requantize.sample_imag[2]                 |
+------------------------------+----------------------------------------------+
| Setup, shift ss              | +0.795 ns, ring_rx_valid to                  |
|                              | ring.discarded_runs[15]                      |
+------------------------------+----------------------------------------------+
| Hold, ff (both modes)        | +0.052 ns, spec_data[75] to                  |
|                              | spectrum.beat_data[75]                       |
+------------------------------+----------------------------------------------+
| Clock pin slew, tt           | 146.58 ps at settings.commit_armed (limit    |
|                              | 150 ps)                                      |
+------------------------------+----------------------------------------------+
| clk port register skew, ss   | 0.192 ns func (limit 0.5 ns)                 |
+------------------------------+----------------------------------------------+
| Static IR drop               | 0.738% (13.3 mV) on VDD, 0.689% on VSS at    |
|                              | 125.4 mW                                     |
+------------------------------+----------------------------------------------+
| Logic cells                  | 58,079 (size check)                          |
+------------------------------+----------------------------------------------+
| Cell area                    | 600,019 um2                                  |
+------------------------------+----------------------------------------------+
| Coverage, mutants            | 100% lines, 99.50% branches; 30 of 30 and 18 |
|                              | of 20 mutants caught (release 1.0's two      |
|                              | survivors)                                   |
+------------------------------+----------------------------------------------+
| DRC, LVS, antennas           | 0 markers (236 rules), clean (415,423        |
|                              | instances), 0 nets over                      |
+------------------------------+----------------------------------------------+

The worst func setup path at ss, banks[2].bank_memory.read_data[27] to
requantize.sample_imag[2], has no new cell, and it has +0.297 ns on the
spare-cell level and +0.290 ns here. The reports differ on the clock paths
first. The routed wire of the clock root net clk_trunk_root_clk rose from
192.0 fF to 199.6 fF in sign-off's ss extraction (clk_trunk_band_10_clk
from 183.8 fF to 185.7 fF), so the launch clock of that path arrives
15.0 ps later and the capture clock 10.0 ps later. The handshake stage did
not change those nets' pins, so its detailed route changed their wires, as
it takes up other start nets around new wires (doc/physical.rst, Spare-cell
groups). The same shift moves the clk skew at ss from
0.395 ns to 0.401 ns.

Not done
--------

- The 0.4 ns clk skew design target is missed at ss by 1 ps (0.401 ns). The
  0.6 ns limit is met.
- The 191 antenna diodes, most of them on the scan splices of the four new clk
  registers (up to 992 um), stay. A repeater in those splices would need
  fewer.
- No attempt was made to keep the clock root's wire through the ECO's route.
