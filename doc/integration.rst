Shaoxing-BFT integration
========================

Shaoxing-BFT is a flat sky130hd block of 2586.72 x 1724.48 um. It forms beams
from the spectra of eight antennas, holds them in eight 256 x 32 SRAMs, and
sends a trigger word for every block in which a beam rises above its noise
level. It runs on clk (82.5 MHz) and on the register ring's ring_clk (10 MHz),
which are asynchronous, and it has two timing modes, func and shift. This
guide gives what you need to place, feed and time the block in the chip top.
The behaviour at the ports is described in Shaoxing-BFT interface.

Views
-----

``make handoff`` builds the views of the frozen database into
build/handoff/frozen, those of the kit-update ECO database into
build/handoff/eco, those of the mask-spread database (release 1.1) into
build/handoff/spread, those of the spare-cell database (release 1.2) into
build/handoff/spares, and those of the handshake database (release 1.2.1)
into build/handoff/handshake. It runs scripts/handoff_views.sh on each
database (build/final, build/eco, build/spread, build/spares and
build/handshake) with sign-off's extraction of it (build/signoff/shaoxing_bft,
shaoxing_bft-eco, shaoxing_bft-spread, shaoxing_bft-spares and
shaoxing_bft-handshake), so `make signoff` must have run first. The script can also be run on any other
database with its own sign-off folder:

.. code-block:: sh

   scripts/handoff_views.sh DB_FOLDER SIGNOFF_FOLDER OUT_FOLDER [VIEWS_FOLDER]

VIEWS_FOLDER holds the flow's SRAM views and defaults to the views folder
beside DB_FOLDER. The script reports each step, checks every view, and exits
with status 1 when a view is missing, empty or fails its check.

+------------------------------------+--------------------------------------------------+
| File                               | Content                                          |
+====================================+==================================================+
| shaoxing_bft.gds                   | Layout, a copy of the database's GDS             |
+------------------------------------+--------------------------------------------------+
| shaoxing_bft.lef                   | Abstract with the pins, the wells, li1 and met1  |
|                                    | to met4 obstructed over the whole block, and     |
|                                    | met5 open apart from the VDD and VSS straps      |
+------------------------------------+--------------------------------------------------+
| shaoxing_bft.v                     | Netlist without supply pins                      |
+------------------------------------+--------------------------------------------------+
| shaoxing_bft.pg.v                  | Netlist with supply pins                         |
+------------------------------------+--------------------------------------------------+
| shaoxing_bft_MODE_CORNER.lib       | Timing model of mode func or shift at corner     |
|                                    | ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95       |
+------------------------------------+--------------------------------------------------+
| shaoxing_bft_CORNER.spef           | Sign-off extraction at each corner               |
+------------------------------------+--------------------------------------------------+
| shaoxing_bft_MODE.sdc              | Constraints of each mode, every value resolved   |
+------------------------------------+--------------------------------------------------+
| NOTES                              | Sources, mean clock arrivals and sample arcs     |
+------------------------------------+--------------------------------------------------+

The abstract is written with ``write_abstract_lef -bloat_occupied_layers``.
The bloated cover of met5 is then removed, because it would lie over the VDD
and VSS straps, which are the block's only met5 shapes and its supply pins.

Each timing model is written by write_timing_model in an OpenROAD session of
its own that holds only its corner. With several corners loaded, the fast
model would carry the slow clock-to-output times and hide hold misses at the
chip top. The session reads that corner's sign-off SPEF and the mode's SDC
without set_driving_cell, because write_timing_model would otherwise add the
clk port's driving cell to every arc. Note the following about the models:

* The SRAM has a typical Liberty only (TT, 1.8 V, 25 C), so every model times
  the SRAMs with that view at every corner, under the SDC's 10% SRAM derate.
* Every arc counts from the clk or ring_clk pin and includes the block's
  clock tree. Time the models with propagated clocks. With ideal clocks
  OpenSTA takes the tree out of every arc (clk to trig_data[5] falls from 3.633
  to 0.88 ns at ss).
* VDD and VSS appear as plain inputs without timing.
* The models carry no port budgets. Those are in the SDCs.

The SDCs are written by write_sdc from a session that read
constraints/func.sdc or constraints/shift.sdc with all three corners and the
propagated clocks. They read no other file. Each port budget names one
register clock pin as its -reference_pin (see Clock latency).

The views of release 1.0 are those that ``make handoff`` wrote from run r19
at 501dfc7. Compared file by file with the views of run r18, whose databases
r19 repeats byte for byte, the abstract, both netlists, both SDCs and all
twelve timing models of each database are identical, the SPEF files differ
only in their date line, the GDS only in time stamps, and NOTES only in the
source paths. The figures below were read from r18's views and hold for
r19's.

The checks of run r18's views gave these arcs at 10 fF, frozen database
first and ECO database second. The func and shift models agree on them, and
the shift models add the scan_en arcs.

+-------------------------------------+-----------------+-----------------+-----------------+
| Arc (ns) or capacitance (pF), r18,  | ss_100C_1v60    | tt_025C_1v80    | ff_n40C_1v95    |
| frozen / ECO                        |                 |                 |                 |
+=====================================+=================+=================+=================+
| clk to trig_data[5]                 | 3.830 / 3.945   | 2.061 / 2.123   | 1.340 / 1.378   |
+-------------------------------------+-----------------+-----------------+-----------------+
| spec_data[5] setup to clk           | -0.588 / -1.130 | -0.490 / -0.680 | -0.336 / -0.461 |
+-------------------------------------+-----------------+-----------------+-----------------+
| spec_data[5] hold to clk            | 0.961 / 1.340   | 0.628 / 0.757   | 0.404 / 0.503   |
+-------------------------------------+-----------------+-----------------+-----------------+
| ring_clk to ring_tx_data[0]         | 4.358 / 4.532   | 2.380 / 2.472   | 1.543 / 1.601   |
+-------------------------------------+-----------------+-----------------+-----------------+
| clk pin capacitance                 | 0.0094 / 0.0096 | 0.0092 / 0.0095 | 0.0092 / 0.0094 |
+-------------------------------------+-----------------+-----------------+-----------------+
| ring_clk pin capacitance            | 0.1434 / 0.1575 | 0.1377 / 0.1517 | 0.1303 / 0.1435 |
+-------------------------------------+-----------------+-----------------+-----------------+

The ECO database's arcs are longer because its extraction carries the kit
update's wire capacitance. spec_data[5] passes a hold delay cell, which is a
dlygate4sd3_1 in the frozen database and a clkdlybuf4s50_1 after the ECO,
and its hold arc at ss is 0.38 ns longer there. The ring_clk port drives
two clkbuf_16 over about 0.14 pF of wire, so size its driver for the larger
load.

Clock latency
-------------

The chip top balances this block with the channelizer and the station
controller, so that the registers of all three are clocked at the same time.
The clock must therefore reach this block's clk and ring_clk pins earlier by
the block's own insertion delay. Balance to the mean arrival at the block's
registers. The table gives the mean and, in parentheses, the earliest and
latest register, in ns after the edge at the pin.

+-----------------------------+----------+-------------------+-------------------+-------------------+
| Database                    | Clock    | ss_100C_1v60      | tt_025C_1v80      | ff_n40C_1v95      |
+=============================+==========+===================+===================+===================+
| Frozen (run r18)            | clk      | 2.691 (2.447 to   | 1.489 (1.373 to   | 0.978 (0.897 to   |
|                             |          | 2.957)            | 1.691)            | 1.113)            |
+-----------------------------+----------+-------------------+-------------------+-------------------+
| Frozen (run r18)            | ring_clk | 2.895 (2.569 to   | 1.599 (1.408 to   | 1.048 (0.924 to   |
|                             |          | 3.811)            | 2.146)            | 1.417)            |
+-----------------------------+----------+-------------------+-------------------+-------------------+
| Kit-update ECO (run r18)    | clk      | 2.791 (2.565 to   | 1.545 (1.438 to   | 1.013 (0.933 to   |
|                             |          | 2.955)            | 1.622)            | 1.087)            |
+-----------------------------+----------+-------------------+-------------------+-------------------+
| Kit-update ECO (run r18)    | ring_clk | 3.029 (2.679 to   | 1.674 (1.470 to   | 1.095 (0.963 to   |
|                             |          | 3.997)            | 2.251)            | 1.484)            |
+-----------------------------+----------+-------------------+-------------------+-------------------+

The means are sign-off's, and the earliest and latest registers come from
scripts/clock_tree_report on sign-off's extraction of each database. The
earliest clk sinks are the write data registers beside the SRAMs. The figures
are the same in both modes. The ECO database's clk arrives 0.1 ns later at
ss, so rebalance the chip top when you change from one database to the other.
The NOTES file of each set of views gives the means of its own database.

Every port budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. Once the tree is balanced, that instant is
also when the neighbours launch and capture. An input budget of B ns means
that the data must reach the pin no later than B ns after that instant, and
every minimum budget is 0, so it must not change before that instant. An
output budget of B ns is the part of the period left to the outside, from the
pin to the capturing register. For example, at ss in r18's frozen database
the block's clk registers are clocked 2.691 ns after the edge at the clk pin:

* spec_data, with its 5.5 ns budget, must reach the pin by 2.691 + 5.5 =
  8.191 ns after that edge.
* trig_data, with its 6.7 ns budget, is at the pin by 2.691 + 12.121 - 6.7 -
  0.35 = 7.762 ns after that edge (0.35 ns is the setup uncertainty).

The budgets of every port in both modes are listed in Physical design, Port
budgets. In the SDCs each budget names the register clock pin nearest the
mean at every corner as its -reference_pin. For r18's frozen database these
are sequencer.fetch_offset[1]$_DFF_P_/CLK on clk and
ring.phase_register[23].start[6]$_DFF_PN0_/CLK on ring_clk. The ECO
database's SDCs name interference.store[54][5]$_DFF_P_/CLK on clk and the
same ring_clk register.

Pins
----

flow/pins.tcl places every port in bit order. The pins on the west and east
edges are on met3 (0.30 um wide), those on the south edge on met2 (0.14 um
wide), and each reaches 2 um into the block. The north edge has no pins.
Positions are pin centres along the edge, measured from the lower left corner
of the die in run r18's abstract. The ECO keeps every pin in place.

West edge, x = 0, met3 at a 2.04 um pitch, south to north:

+--------------------------------------+-----+----------+--------------------+
| Ports                                | Dir | Clock    | y (um)             |
+======================================+=====+==========+====================+
| spec_data[0] to spec_data[127]       | in  | clk      | 579.02 to 838.10   |
+--------------------------------------+-----+----------+--------------------+
| spec_valid                           | in  | clk      | 840.14             |
+--------------------------------------+-----+----------+--------------------+
| spec_antenna[0] to spec_antenna[2]   | in  | clk      | 842.18 to 846.26   |
+--------------------------------------+-----+----------+--------------------+
| spec_group[0] to spec_group[2]       | in  | clk      | 848.30 to 852.38   |
+--------------------------------------+-----+----------+--------------------+
| spec_block[0] to spec_block[15]      | in  | clk      | 854.42 to 885.02   |
+--------------------------------------+-----+----------+--------------------+
| spec_data[128] to spec_data[255]     | in  | clk      | 887.06 to 1146.14  |
+--------------------------------------+-----+----------+--------------------+

East edge, x = 2586.72, met3 at a 2.04 um pitch, south to north:

+--------------------------------------+-----+----------+--------------------+
| Ports                                | Dir | Clock    | y (um)             |
+======================================+=====+==========+====================+
| trig_data[0] to trig_data[63]        | out | clk      | 795.94 to 924.46   |
+--------------------------------------+-----+----------+--------------------+
| trig_valid                           | out | clk      | 926.50             |
+--------------------------------------+-----+----------+--------------------+
| trig_ready                           | in  | clk      | 928.54             |
+--------------------------------------+-----+----------+--------------------+

South edge, y = 0, met2 at about 10 um, west to east:

+--------------------------------------+-----+----------+--------------------+
| Ports                                | Dir | Clock    | x (um)             |
+======================================+=====+==========+====================+
| scan_mode                            | in  | static   | 1103.31            |
+--------------------------------------+-----+----------+--------------------+
| scan_en                              | in  | clk,     | 1113.43            |
|                                      |     | ring_clk |                    |
+--------------------------------------+-----+----------+--------------------+
| scan_in[0] to scan_in[7]             | in  | clk,     | 1123.55 to 1193.47 |
|                                      |     | ring_clk |                    |
+--------------------------------------+-----+----------+--------------------+
| scan_out[0] to scan_out[7]           | out | clk,     | 1203.59 to 1273.51 |
|                                      |     | ring_clk |                    |
+--------------------------------------+-----+----------+--------------------+
| rst_n                                | in  | async    | 1283.17            |
+--------------------------------------+-----+----------+--------------------+
| clk                                  | in  |          | 1293.29            |
+--------------------------------------+-----+----------+--------------------+
| ring_clk                             | in  |          | 1303.41            |
+--------------------------------------+-----+----------+--------------------+
| ring_rst_n                           | in  | async    | 1313.53            |
+--------------------------------------+-----+----------+--------------------+
| ring_rx_valid                        | in  | ring_clk | 1323.19            |
+--------------------------------------+-----+----------+--------------------+
| ring_rx_data[0] to ring_rx_data[7]   | in  | ring_clk | 1333.31 to 1403.23 |
+--------------------------------------+-----+----------+--------------------+
| ring_tx_valid                        | out | ring_clk | 1413.35            |
+--------------------------------------+-----+----------+--------------------+
| ring_tx_data[0] to ring_tx_data[7]   | out | ring_clk | 1423.47 to 1493.39 |
+--------------------------------------+-----+----------+--------------------+

scan_in[7] and scan_out[7] belong to ring_clk, the other scan ports to clk.

Power
-----

The block has one supply pair, VDD and VSS, and the SRAMs' vccd1 and vssd1
are joined to them inside. The timing corners take VDD at 1.60 V (ss),
1.80 V (tt) and 1.95 V (ff). The top of the block's grid is a set of
horizontal met5 straps over vertical met4 straps, whose widths and pitches
are given in Physical design, Power grid. Both layers run out to the die
edge and are the VDD and VSS pins of the abstract.

met5 is the kit's top layer, so the chip top cannot reach the straps from
above. You must feed every met5 strap at its east end and every met4 strap at
its north and south ends, on the die edge. The west edge abuts the
channelizer and carries no feed. Sign-off judges the static drop with exactly
these feed points (Physical design, Power feed). With the points of this
plan, run r18's frozen database dropped 0.71% (12.8 mV) on VDD and 0.66%
(11.9 mV) on VSS at the west end of the central band, and the ECO database
0.74% (13.3 mV) and 0.69% (12.4 mV), within the 3% limit that the block and
the chip top's grid share. The drop of your grid up to the strap ends adds to
this figure.

The workload power splits as below, from sign-off's power check of run r29:
the bench's workload run (one block every 64 cycles, 170 us) at the typical
corner on the extracted database, with each SRAM's Liberty power plus the
5 mW per SRAM that the limits add. The mask-spread database is release 1.1's
production database, and the spare-cell database is that of release 1.2.
r29's databases are byte-identical to r28's, and the table is the same for
both runs. The spare cells are held still and add
0.01 mW, through the wires of the start nets that routing took up again.

+---------------------------+--------------------+--------------------+
| Group                     | Mask-spread (mW)   | Spare cells (mW)   |
+===========================+====================+====================+
| Clock network             | 14.870             | 14.874             |
+---------------------------+--------------------+--------------------+
| Registers                 | 14.324             | 14.326             |
+---------------------------+--------------------+--------------------+
| Combinational logic       | 30.696             | 30.704             |
+---------------------------+--------------------+--------------------+
| SRAMs (25.431 from their  | 65.431             | 65.431             |
| Liberty, 40 assumed)      |                    |                    |
+---------------------------+--------------------+--------------------+
| Total                     | 125.321            | 125.334            |
+---------------------------+--------------------+--------------------+

Of the total, 51.2 mW is internal power of the cells, 34.0 mW switching and
0.08 mW leakage, besides the 40 mW assumed for the SRAMs.

The groups are sums over sign-off's table of instance power
(build/signoff/NAME/power/instances.tsv). The clock network holds the cells
reached from the clk and ring_clk ports through buffers, inverters and clock
gates, the registers are the flops and latches, and the rest of the standard
cells are combinational logic. scripts/power_groups.tcl gives the table for
any database:

.. code-block:: sh

   POWER_ODB=build/signoff/shaoxing_bft-spares/layout/final.odb \
   POWER_TABLE=build/signoff/shaoxing_bft-spares/power/instances.tsv \
   openroad -no_init -no_splash -exit scripts/power_groups.tcl

Resets
------

rst_n resets the clk domain and ring_rst_n the ring_clk domain. Both are
active low, asserted asynchronously and released through a two-stage
synchronizer, so you can drive them from any clock domain. The logic behind a
reset runs from the third rising edge of its clock at which the reset input
is high.

A reset of one domain leaves the other running:

+-------------+-----------------------------------------------------------------+
| Reset alone | Effect                                                          |
+=============+=================================================================+
| rst_n       | Blocks in flight, the trigger FIFO, the medians, the noise      |
|             | levels and the status counters are cleared, and trig_valid is   |
|             | low. The active setting returns to its defaults, which disable  |
|             | every trigger. The programmed setting in the ring is kept, so a |
|             | write to COMMIT restores operation, and STATUS.core_reset reads |
|             | 1 until then. From release 1.2.1 on, a commit or snapshot open  |
|             | at the reset is served again after it.                          |
+-------------+-----------------------------------------------------------------+
| ring_rst_n  | The programmed setting and the holding registers read 0, and a  |
|             | commit or snapshot in flight is withdrawn. The clk side keeps   |
|             | working with its active setting. The ring forwards nothing      |
|             | during the reset, and the bytes before the first idle cycle     |
|             | after it are discarded as one run.                              |
+-------------+-----------------------------------------------------------------+

The full list, with the cycle at which input is first taken, is in
Shaoxing-BFT interface, Resets. With scan_mode at 1 the synchronizers are
bypassed and both reset pins reach their flops directly, so hold both high
while you shift.

Scan
----

Every flop is on one of eight chains, which are stitched by location at
placement. Each scan_in drives its chain through a buffer, and each scan_out
is driven by a buffer from the chain's last flop. No chain crosses a clock,
and no chain ends on the first stage of a synchronizer. The lengths below are
those of run r18, traced in its final database by scripts/scan_shift.sh. The
ECO keeps every scan connection.

+--------+----------+----------+--------------------------+----------------------------+
| Chain  | Clock    | Flops    | Input                    | Output                     |
+========+==========+==========+==========================+============================+
| 0      | clk      | 793      | scan_in[0]               | scan_out[0]                |
+--------+----------+----------+--------------------------+----------------------------+
| 1 to 6 | clk      | 794 each | scan_in[1] to scan_in[6] | scan_out[1] to scan_out[6] |
+--------+----------+----------+--------------------------+----------------------------+
| 7      | ring_clk | 986      | scan_in[7]               | scan_out[7]                |
+--------+----------+----------+--------------------------+----------------------------+

+------------------------+-----------------+---------------+---------------+
| Signal                 | Functional      | Shift         | Capture       |
+========================+=================+===============+===============+
| scan_mode              | 0               | 1             | 1             |
+------------------------+-----------------+---------------+---------------+
| scan_en                | 0               | 1             | 0             |
+------------------------+-----------------+---------------+---------------+
| rst_n, ring_rst_n      | As needed       | 1             | 1             |
+------------------------+-----------------+---------------+---------------+
| clk                    | 82.5 MHz        | 20 MHz        | 20 MHz        |
+------------------------+-----------------+---------------+---------------+
| ring_clk               | 10 MHz          | 20 MHz        | 20 MHz        |
+------------------------+-----------------+---------------+---------------+

scan_en also drives the test enable of every clock gate, so the gated flops
are clocked in shift. It reaches flops of both domains and is timed against
both clocks. The scan ports leave 40% of their clock's period outside the
block in both modes, because the chip top routes them to its test pins
(Physical design, Port budgets). A full load takes 986 shifts (chain 7), or
49.3 us at 20 MHz.

scripts/scan_shift.sh shifts 256 bits through every chain of a database in
simulation (``make scan-shift`` runs it on the placed database). Sign-off's
own checks run it on the final database, where every chain of run r18 passed
with no wrong bit.

Register map
------------

The frozen and kit-update ECO databases (release 1.0) carry register map
version 1 and ID 0x42465413. The mask-spread database (release 1.1) carries
version 2 and ID 0x42465423, with CONTROL bit 12 (mask_spread). Read ID bits
7:4 to tell which database a chip holds. With mask_spread = 0 both give the
same trigger words, counters and noise levels.

The views of the mask-spread database are those that ``make handoff`` writes
from run r26, whose database is byte-identical to that of run r25. The
figures below were read from the views that scripts/handoff_views.sh wrote
from r25's database and sign-off extraction. Its clocks arrive as on the
kit-update database: mean arrival at the registers 2.793 ns (ss), 1.546 ns
(tt) and 1.014 ns (ff) on clk, 3.030, 1.675 and 1.095 ns on ring_clk; clk
insertion at most 2.958 ns and skew 0.393 ns at ss (clock tree report of
r25). Its arcs at 10 fF are those of the kit-update database within 7 ps:
clk to trig_data[5] 3.952, 2.127 and 1.381 ns at ss, tt and ff; ring_clk to
ring_tx_data[0] 4.536, 2.474 and 1.602 ns; spec_data[5] setup -1.130,
-0.680 and -0.461 ns, hold 1.340, 0.757 and 0.503 ns. The chains hold 794,
794, 794, 795, 795, 795 and 794 clk flops and 987 ring_clk flops, so a full
load takes 987 shifts. The trigger latency stays 75 cycles.

The ring registers, with their addresses, fields, reset values and access,
are listed in Shaoxing-BFT interface, Register map. The frame format and the
answers to each access are in Shaoxing-BFT interface, Register ring.

Spare cells (release 1.2)
-------------------------

Release 1.2 is the mask-spread database with groups of spare cells added,
so that a later change can be made in the metal and via layers alone
(Physical design, Spare-cell groups). It is the fourth database.
``make handoff`` writes the views of all four into build/handoff/frozen, eco,
spread and spares, those of the spares database from build/spares with
build/signoff/shaoxing_bft-spares.

Nothing changes at the ports. The function, the register map (version 2) and
the ID 0x42465423 are those of release 1.1, so the ID does not tell a release
1.2 chip from a release 1.1 chip. The spare cells appear in the views as
follows.

+------------------------------------+--------------------------------------------------+
| View                               | Spare cells                                      |
+====================================+==================================================+
| shaoxing_bft.v, shaoxing_bft.pg.v  | Instances spare_gNNN_NAME, each group's inputs   |
|                                    | on the net spare_gNNN_tie, every output          |
|                                    | unconnected                                      |
+------------------------------------+--------------------------------------------------+
| shaoxing_bft.lef                   | Pins and outline as in release 1.1. The          |
|                                    | obstructions already cover li1 and met1 to met4  |
|                                    | over the whole block, so the spare cells add     |
|                                    | nothing to them                                  |
+------------------------------------+--------------------------------------------------+
| shaoxing_bft.gds                   | The spare cells and their tie wires              |
+------------------------------------+--------------------------------------------------+
| Timing models and SDCs             | No arc, pin or constraint of a spare cell        |
+------------------------------------+--------------------------------------------------+

Keep the spare cells in every netlist that you use at the chip top, for LVS
and gate-level simulation, because the layout holds them. Every input of a
spare cell is tied low, so each spare flop is held in reset with its clock
low. It reads 0 from the start of a simulation, is no timing endpoint and
adds no clock sink. The clock latency and the arcs are those of release 1.1
within 2 ps. On the spare-cell database of run r29 the clk insertion at ss is
2.958 ns and the skew 0.395 ns (0.393 ns in release 1.1), setup +0.297 ns
and hold +0.052 ns. The views that ``make handoff`` wrote from r29 give a
mean clock arrival at the registers of 2.795 ns (ss), 1.546 ns (tt) and
1.014 ns (ff) on clk and 3.031, 1.676 and 1.096 ns on ring_clk. Their arcs
at 10 fF are clk to trig_data[5] 3.952, 2.127 and 1.381 ns, ring_clk to
ring_tx_data[0] 4.535, 2.473 and 1.601 ns, and spec_data[5] setup -1.131,
-0.681 and -0.462 ns and hold 1.341, 0.758 and 0.503 ns.

The scan chains are those of release 1.1, and no spare flop is on a chain. A
later change that uses a clk spare flop splices it into a shortest clk
chain, so the full load stays at 987 shifts unless it uses a ring_clk spare
flop, which lengthens chain 7 to 988.

A later metal-only change keeps the footprint, the pins, the base layers and
the power feed. It needs new views but no change to the chip top's floorplan
or feed.

Core-reset handshake (release 1.2.1)
------------------------------------

Release 1.2.1 is the spare-cell database with the commit and snapshot
handshakes mended across a core reset (Physical design, Core-reset handshake
ECO). It is the fifth database, built by ``make handshake`` into
build/handshake, and ``make handoff`` writes its views into
build/handoff/handshake from build/signoff/shaoxing_bft-handshake.

In releases 1.0 to 1.2, a core reset that comes after the clk side has
answered a commit or snapshot can let the node close the request on that old
answer. A commit is then lost (STATUS.core_reset reads 1 with no request open
and the active setting is at its defaults), and a snapshot returns counters
from before the reset or a copy torn between the two. With those releases,
write COMMIT again whenever STATUS.core_reset reads 1 after a request closes,
and take a second snapshot after any core reset. From release 1.2.1 on the
request is served again after the reset (Shaoxing-BFT interface, Core reset
during a request).

Nothing changes at the ports, and the register map (version 2) and ID
0x42465423 are those of releases 1.1 and 1.2, so software cannot tell a
release 1.2.1 chip by its ID. STATUS shows a request open for two ring_clk
cycles longer than before, after the clk side's answer falls, and through a
core reset.

The new cells stand in free sites beside the ring and settings registers and
change every layer, so a release 1.2.1 wafer needs the full mask set. The
spare-cell groups of release 1.2 are kept, and none is used.

Scan
~~~~

Fourteen new registers are on the chains: the four clk registers one each on
the four clk chains that held 794 flops, so that every clk chain holds 795,
and the ten ring_clk registers on chain 7, which grows to 997 flops. A full
load takes 997 shifts.

Release 1.3 (the all-beam veto in the metal and via layers alone) is not
built. Its stage ran at commit 6909ef2 on the spare-cell database and is
outside the build.
