r35: handshake ECO, SIGNOFF PASS on a trial database
=====================================================

The handshake stage ran twice more on the spare-cell database of r34 (rebuilt
at 6909ef2, /var/cache build folder), by the recipe of ``make handshake`` at
8 threads, each time in a scratch build folder that links the base build's
stages. Sign-off ran with ``-D build=`` on that folder and an ``--out`` of
its own, and ``scripts/handshake_checks.sh`` on the same folder. This is a
trial: the stages up to the spare-cell database come from the base build,
not from one ``make signoff`` at one commit.

Sixth attempt (1edf839)
-----------------------

With the diodes legalized after antenna repair (52d2a71), the stage finished.
Its log printed::

    handshake: 14 registers and 24 gates added
    handshake: chain lengths 795 795 795 795 795 795 795 997
    handshake: budget after routing: 45 new-logic cells; beyond them 193 added, 0 removed, 0 resized, 0 moved, 193 of 787 (0.25% of 78730 cells)

Antenna repair inserted 81, 53, 34, 12 and 11 diodes (191), and the
detailed route after it ended with 0 violations. No start cell moved. Sign-off
passed 19 groups, DRC and LVS among them, and failed parasitics on all three
corners::

    fail ss_100C_1v60: 24 of 68114 loaded nets have no or partial parasitics (unrouted or open?): ring.commit_acknowledge_seen, ring.discarded_runs\[12\], ring.held_counters\[13\], ring.snapshot_acknowledge_seen, net11503 and 19 more

The SPEF itself has every pin of those nets on its resistor network
(ring.commit_acknowledge_seen reaches core_reset_ring.first_stage/SCD over an
mcon). ``report_parasitic_annotation -report_unannotated`` on the database
with that SPEF named only pins of six new registers:
settings.request_sync_filled[0] and [1], ring.commit_closing[0] and [1] and
ring.snapshot_closing[0] and [1]. The stage had created them with bare
brackets in their names, where the database escapes every bracket of a
synthesized name (ring.discarded_runs\\[12\\]). The SPEF writer escapes both
alike, so on reading back the new names did not match their instances. The
same names had been among r34's 35 open nets, which were then put down to
moved cells alone.

The design, bench, coverage, mutants, gatesim, rtl, macros, power and ir
groups errored on this attempt because the checkout had no build link, and
the patched copy's design.json names its files under build/.

Fix
---

The stage now gives each new register, and its output net, the database's
escaped name (flow/handshake_eco.tcl, database_name; 2a82b2c). Nothing else
changed.

Seventh attempt (2a82b2c)
-------------------------

The stage printed the same counts as the sixth attempt (191 diodes, 193 added
cells, 0 moved, 0.25%), and its database is 24 bytes larger, the 24
backslashes. ``signoff run signoff/shaoxing_bft-handshake.toml -j 6 --record
-D build=...`` gave::

    figures: bench_cycles_per_block=64 bench_trigger_latency_cycles=75 synth_cells=59909 ... cell_area_um2=6.0002e+05 wire_length_um=3.2411e+06 power_mw=125.37
    SIGNOFF PASS shaoxing_bft-handshake: 30 passed; not applicable: rebuilt, levels, faults, record

The record check was not applicable because the run wrote the level's first
rows to runs/signoff.csv. A second run on the same database, ``signoff run
signoff/shaoxing_bft-handshake.toml -j 6 --release -D build=...`` with an
``--out`` of its own, after those rows were committed, gave::

    SIGNOFF PASS shaoxing_bft-handshake: 31 passed; not applicable: rebuilt, levels, faults

The mutants group reports release 1.0's two
survivors alone. Worst paths by mode and corner, from the timing group's
reports:

+-------+--------+------------+------------------------------------------------------------------+
| Mode  | Corner | Slack (ns) | Path                                                             |
+=======+========+============+==================================================================+
| func  | ss     | +0.290     | setup, banks[2].bank_memory.read_data[27] to                     |
|       |        |            | requantize.sample_imag[2] (start path, spare-cell level +0.297)  |
+-------+--------+------------+------------------------------------------------------------------+
| func  | ff     | +0.052     | hold, spec_data[75] to spectrum.beat_data[75]                    |
+-------+--------+------------+------------------------------------------------------------------+
| shift | ss     | +0.795     | setup, ring_rx_valid to ring.discarded_runs[15]                  |
+-------+--------+------------+------------------------------------------------------------------+
| shift | ff     | +0.052     | hold, spec_data[75] to spectrum.beat_data[75]                    |
+-------+--------+------------+------------------------------------------------------------------+

The worst setup path has no new cell on it. It lost 7 ps against the
spare-cell level, which has the same path at +0.297 ns. Why was not read.
Static IR drop is 0.74% on VDD and 0.69% on VSS at 125.4 mW.

The own checks (scripts/handshake_checks.sh) gave 0 unlisted failures::

    PASS  clk slow insertion          2.973 ns  limit 3.50  target 3.30
    MISS  clk slow skew               0.401 ns  limit 0.60  target 0.40
    PASS  typical clock pin slew      0.147 ns  limit 0.15  target 0.15
    SCAN SHIFT PASS 8 chains
    PASS  changed cells 193, 0.25%  limit 1%
    PASS  hold buffer share 0.90%  limit 8%
    PASS  scan chains            8 chains of 795 795 795 795 795 795 795 997 flops, ...
    FOUR-STATE PASS

The clk skew at ss misses the 0.4 ns design target by 1 ps (0.395 ns on the
spare-cell level). The 0.6 ns limit is met.

+--------------------------+--------------------+--------------------+
| Figure                   | Spare-cell (r29)   | Handshake (r35)    |
+==========================+====================+====================+
| Setup, func ss           | +0.297 ns          | +0.290 ns          |
+--------------------------+--------------------+--------------------+
| Hold, ff                 | +0.052 ns          | +0.052 ns          |
+--------------------------+--------------------+--------------------+
| clk skew, ss             | 0.395 ns           | 0.401 ns           |
+--------------------------+--------------------+--------------------+
| Cell area                | 598,786 um2        | 600,019 um2        |
+--------------------------+--------------------+--------------------+
| Changed cells            | 0 start cells      | 193 (0.25%), 0     |
|                          |                    | moved or resized   |
+--------------------------+--------------------+--------------------+
| IR drop VDD              | 0.738%             | 0.74%              |
+--------------------------+--------------------+--------------------+

The picture (runs/img/r35_handshake.png, written by scripts/spread_image.tcl
with IMAGE_HIGHLIGHT naming the new registers and handshake_* cells, reduced
with convert) is the seventh attempt's database. The new cells are the green
marks beside the settings registers in the middle band and beside the ring
node.

Not done
--------

- This is not a release run. The stages up to the spare-cell database are
  those of the base build of 6909ef2, whose sign-off configurations differ
  from this commit's in the holding-register reason only. Release 1.2.1
  needs one ``make signoff`` from an empty build folder, then ``signoff run
  --release`` on the handshake level and ``make handoff``.
- The 191 diodes, most of them on the scan splices of the four clk registers
  (up to 992 um), stay. A repeater in those splices would need fewer.
