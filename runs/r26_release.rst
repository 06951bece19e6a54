r26: clean run, release 1.1
===========================

`make signoff THREADS=8` from an empty build folder, in a fresh clone whose
build folder was a link to an empty folder under /var/cache. It is the run
of release 1.1.

How it ran
----------

The clone was made at 6ea17a6 and the run started at 15:02. While the frozen
stages ran, the clone was fast-forwarded four times, last to f12e113, each
time before the mask-spread stages had started. No commit in that range
changes an input of the frozen or kit-update stages (``git diff --stat
6ea17a6 f12e113`` names only the documents, eco/mask_spread_delta.v,
flow/spread_eco.tcl, runs/, signoff/pending and
signoff/shaoxing_bft-spread.toml), so every stage ran with the inputs of
f12e113, and the commits after it change only documents and run records. Nothing was continued, copied in or run by hand inside the build folder.

Stage times: synthesis 70 s, floorplan 36 s, placement 863 s, tree 1342 s,
route 3495 s, route_repair 3816 s, route_repair_final 2626 s, final 237 s,
eco 2498 s, spread_source 0 s, spread_synth 93 s, spread 1971 s. The target
ended at 20:27:30 with exit status 0, 5 hours 25 minutes after the start.
The trial runs r22 to r25 shared the machine during the frozen stages, which
explains the longer route and repair stages than r19's; the databases do not
depend on it (below).

The same as r20 and r25
-----------------------

Compared byte by byte (`cmp`) with r20's build folder, which holds the
frozen and kit-update databases of r19's inputs: the synthesized netlist and
the databases of placement, the tree, route, route_repair,
route_repair_final, final and eco are identical. The mask-spread database
(6_final.odb) is byte-identical to that of trial run r25, which ran the
same scripts (bdbf4b6, unchanged up to f12e113) in another build folder on
r20's kit-update database. So r25's figures, worst paths and picture
(runs/r22_spread.rst, runs/img/r25_spread.png) are r26's.

Verdicts
--------

As printed by the target and by ``signoff run
signoff/shaoxing_bft-spread.toml --release --out build/signoff/release_spread``,
which ran beside the target's own sign-off of the same database::

    SIGNOFF PASS shaoxing_bft: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks: 0 unlisted failures
    SIGNOFF PASS shaoxing_bft-eco: 31 passed; not applicable: rebuilt, levels, faults
    SCAN SHIFT PASS 8 chains
    PASS  changed cells 392, 0.52%  limit 5%
    eco_report: 0 failed
    SIGNOFF PASS shaoxing_bft-spread: 31 passed; not applicable: rebuilt, levels, faults
    PASS  clk slow insertion          2.958 ns  limit 3.50  target 3.30
    PASS  clk slow skew               0.393 ns  limit 0.60  target 0.40
    SCAN SHIFT PASS 8 chains
    PASS  changed cells 83, 0.11%  limit 1%
    PASS  hold buffer share 0.91%  limit 8%
    FOUR-STATE PASS
    own checks of the mask-spread database: 0 unlisted failures
    --release on shaoxing_bft-spread: SIGNOFF PASS shaoxing_bft-spread: 31 passed; not applicable: rebuilt, levels, faults

The frozen and kit-update figures equal r19's (setup +0.833 and +0.294 ns,
hold +0.037 and +0.049 ns, 568,343 and 570,112 um2, 122.45 and 125.28 mW).
The record check of each level compared its figures with runs/signoff.csv:
release 1.0's rows for the first two and r25's rows (f12e113) for the third;
all 17 figures of each lay within tolerance.
``signoff run --release`` was run on the mask-spread level only; release
1.0's two levels had theirs in r19 and their databases are unchanged.

Before and after the change
---------------------------

+--------------------------------------+------------------------+------------------------+
| Figure                               | Kit-update ECO (r26,   | Mask-spread ECO (r26,  |
|                                      | release 1.0's)         | release 1.1)           |
+======================================+========================+========================+
| Register map, ID                     | version 1, 0x42465413  | version 2, 0x42465423  |
+--------------------------------------+------------------------+------------------------+
| Setup, func ss / shift ss            | +0.294 / +0.779 ns     | +0.299 / +0.797 ns     |
+--------------------------------------+------------------------+------------------------+
| Hold, ff                             | +0.049 ns              | +0.052 ns              |
+--------------------------------------+------------------------+------------------------+
| Standard-cell area                   | 570,112 um2            | 571,965 um2            |
+--------------------------------------+------------------------+------------------------+
| Power, tt workload                   | 125.28 mW              | 125.32 mW              |
+--------------------------------------+------------------------+------------------------+
| IR drop VDD, VSS                     | 0.74%, 0.69%           | 0.738%, 0.689%         |
+--------------------------------------+------------------------+------------------------+
| clk insertion, skew at ss            | 2.955, 0.390 ns        | 2.958, 0.393 ns        |
+--------------------------------------+------------------------+------------------------+
| Changed cells                        | 392 against frozen     | 83 against kit-update  |
|                                      | (0.52%)                | (0.11%), 210 new       |
+--------------------------------------+------------------------+------------------------+
| Hold buffer share (by function)      | 0.90%                  | 0.91%                  |
+--------------------------------------+------------------------+------------------------+
| Scan chains, clk / ring_clk          | 793, 6 x 794 / 986     | 3 x 794, 3 x 795, 794  |
|                                      |                        | / 987                  |
+--------------------------------------+------------------------+------------------------+
| Trigger latency, bench               | 75 cycles              | 75 cycles              |
+--------------------------------------+------------------------+------------------------+

Worst paths of the mask-spread level (r25's sign-off reports, the same
database):

+-------+--------+-------+------------+--------------------------------------------------------------+
| Mode  | Corner | Check | Slack (ns) | Path                                                         |
+=======+========+=======+============+==============================================================+
| func  | ss     | setup | +0.299     | banks[2].bank_memory.read_data[27] to                        |
|       |        |       |            | requantize.sample_imag[2]                                    |
+-------+--------+-------+------------+--------------------------------------------------------------+
| func  | ss     | hold  | +0.194     | sequencer.read_address[26] to banks[3] SRAM addr1[2]         |
+-------+--------+-------+------------+--------------------------------------------------------------+
| func  | ff     | hold  | +0.052     | spec_data[75] to spectrum.beat_data[75]                      |
+-------+--------+-------+------------+--------------------------------------------------------------+
| shift | ss     | setup | +0.797     | ring_rx_valid to ring.discarded_runs[15]                     |
+-------+--------+-------+------------+--------------------------------------------------------------+
| shift | ff     | hold  | +0.052     | spec_data[75] to spectrum.beat_data[75]                      |
+-------+--------+-------+------------+--------------------------------------------------------------+

The new endpoints at func ss: settings.cfg_restart +0.693 ns,
interference.mask +2.701 ns, interference.previous_mask +2.866 ns.

Views
-----

scripts/handoff_views.sh wrote the views of each database as its sign-off
ended, the three commands of ``make handoff`` one at a time: build/handoff/frozen
(clk to trig_data[5] 3.830 ns at ss, 1.340 at ff, as r18's),
build/handoff/eco and build/handoff/spread. The
mask-spread views: clk to trig_data[5] 3.952 ns at ss and 1.381 ns at ff.
Compared with the views written from r25's database and extraction, the
abstract, both netlists, both SDCs and all twelve timing models are
identical; the SPEF files and NOTES differ only in lines that hold a date or
a build path; the GDS files differ and were not compared further (both come
from byte-identical databases). doc/integration.rst gives their figures.
