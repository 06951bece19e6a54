Physical design
===============

Shaoxing-BFT is laid out flat on sky130hd in a 2586.72 x 1724.48 um die. The
eight SRAMs stand in two rows of four across the middle of the die, and the
standard cells fill the central band between the rows, the two outer channels
and the sides. The spectrum stream enters on the west edge, the trigger port
leaves on the east edge, and the clocks, resets, ring and scan ports are on
the south edge. Signals are routed on met1 to met4. met5 carries only the
power straps.

Outline
-------

The outline is a 3:2 rectangle sized for 44% utilization at the floorplan,
counting the synthesized standard cells and the eight macros over the core
area. The figures below come from synthesis at the build's BEAMS = 3
(build/synth/reports/synth_stat.txt).

+--------------------------------------+--------------------------+
| Item                                 | Value                    |
+======================================+==========================+
| Synthesized standard cells           | 58,416 cells, 397,739 um2|
+--------------------------------------+--------------------------+
| Eight SRAMs, 479.78 x 397.5 um each  | 1,525,700 um2            |
+--------------------------------------+--------------------------+
| Core area at 44%                     | 4,371,453 um2            |
+--------------------------------------+--------------------------+
| Core                                 | 2566.34 x 1702.72 um at  |
|                                      | (10.12, 10.88)           |
+--------------------------------------+--------------------------+
| Die                                  | 2586.72 x 1724.48 um     |
+--------------------------------------+--------------------------+
| Utilization at the floorplan         | 44.02%                   |
+--------------------------------------+--------------------------+

The core height is a whole number of 2.72 um rows and the core width a whole
number of 0.46 um sites. The core starts 10.12 um from the west edge and
10.88 um from the south edge, with the same margins (to the nearest site) on
the other sides, and the die keeps the 3:2 ratio exactly. The core height is
the number of rows (626) that comes nearest to 44%. Scan replacement,
placement buffers and tap cells add to the cells after this point, and the
floorplan leaves room for them (see Placement).

If the synthesized area moves by more than one point of utilization, derive
DIE_AREA and CORE_AREA in flow/config.mk again in the same way. The outline is
fixed at RTL freeze.

Macros
------

flow/floorplan.tcl places the SRAMs. It finds them as the block masters in
the netlist, takes the bank number from each instance name, and derives every
location from the core and the macro size.

+--------+----------------+-------------+--------------------------------------+
| Row    | Banks, west to | Orientation | Edge facing the central band         |
|        | east           |             |                                      |
+========+================+=============+======================================+
| South  | 0, 1, 2, 3     | R0          | Port 1 (dout1, clk1, addr1[0])       |
+--------+----------------+-------------+--------------------------------------+
| North  | 4, 5, 6, 7     | MX          | Port 1 (dout1, clk1, addr1[0])       |
+--------+----------------+-------------+--------------------------------------+

Every port 0 edge (din0, addr0[0], wmask0, clk0) faces an outer channel,
where the bank write registers sit. The four columns are centred in the core
with 60 um gaps between them. Each outer channel is about 100 um deep. A
macro's top edge is put 0.8 um above a multiple of 6.9 um, which is the height
that routed cleanly on this kit, so the channels come out at 103.02 um (south)
and 105.10 um (north). The central band is 699.6 um high and 233.68 um of core
is left on each side. Every macro edge faces at least 59.8 um of rows, so no
row beside a macro is shorter than the 14 um that a tap needs.

+------+-------------------+------------------+
| Bank | Lower left (um)   | Orientation      |
+======+===================+==================+
| 0    | 243.80, 113.90    | R0               |
+------+-------------------+------------------+
| 1    | 783.38, 113.90    | R0               |
+------+-------------------+------------------+
| 2    | 1323.42, 113.90   | R0               |
+------+-------------------+------------------+
| 3    | 1863.00, 113.90   | R0               |
+------+-------------------+------------------+
| 4    | 243.80, 1211.00   | MX               |
+------+-------------------+------------------+
| 5    | 783.38, 1211.00   | MX               |
+------+-------------------+------------------+
| 6    | 1323.42, 1211.00  | MX               |
+------+-------------------+------------------+
| 7    | 1863.00, 1211.00  | MX               |
+------+-------------------+------------------+

Macro x positions are rounded to the 0.46 um site grid, so the gaps measure
59.80 or 60.26 um.

Gaps and SRAM registers
~~~~~~~~~~~~~~~~~~~~~~~

The gaps between columns are routing channels. A soft placement blockage
covers each gap except 100 um at its outer mouth and 20 um at its inner mouth,
so the placer keeps logic out while repair can still drop a buffer there.

A hard placement blockage covers the rows within 6 um of both pin edges of
each macro, the band-facing edge with dout1 and the outer edge with addr0, din0
and the controls, across the macro's full width, and ends on a row boundary.
The routing cells along the pins then carry only the pins' own nets. Without
the band-facing strips, global routing overflowed in the row of routing cells
along bank 1's top edge once the clock tree had added its buffers and wires
there (run r05). With only those strips, global routing of r08's first
placement overflowed by one track in four routing cells along the outer edges
of banks 4 and 5: the routing cell that holds the last 0.8 um of the macro has
no vertical capacity left on met2 and met4, and nets of the cells in the rows
just above it ran through it. flow/band_edges.tcl makes the 16 strips after the
tap cells (POST_TAPCELL_TCL) and removes the 690 tap cells inside them,
because the detailed placer counts a cell under a hard blockage as outside
every row. No other cell stands in those rows, so they need no taps.

After global placement, flow/sram_registers.tcl follows the SRAM pins to their
registers and moves three kinds of them next to the macros, where detailed
placement then legalizes them.

+------------------------+-------------------------------------------------------+
| Registers              | Place                                                 |
+========================+=======================================================+
| Read address (addr1)   | Outer mouth of the gap east of the bank, 10 um out    |
|                        | from the east edge and 40 um in from the port 0 edge  |
+------------------------+-------------------------------------------------------+
| Read data (dout1)      | 10 um into the central band, beside the pin           |
+------------------------+-------------------------------------------------------+
| Bank write data (din0) | 10 um into the outer channel, beside the pin          |
+------------------------+-------------------------------------------------------+

addr1[1:3] sit on each macro's east side, 68 to 83 um from the port 0 edge,
and addr1[4:7] sit near the east end of the port 0 edge, hence the mouth.
dout1 is driven only after the falling edge, so the read register has half a
cycle and must be within 50 um of its pin. The write registers take the
rotated words that the write rotator drives into both outer channels from the
west. At 5 um from the edge the write registers crowded the routing cells
along the port 0 edge, and global routing overflowed there, so both kinds sit
10 um out. Only registers that serve a single SRAM are moved. In the present RTL
the slot, group and select bits of the read address are shared by all eight
banks and stay where global placement put them, so one address register per
bank is moved.

Every SRAM input net is then rebuilt, so that each SRAM input pin hangs on a
short net. Timing-driven global placement buffers these nets while their
registers still stand elsewhere, and the buffers stay behind when the
registers move. In run r09 a din0 pin of bank 0 was driven by such a buffer
630 um away in the band, and 41 pins had 1.0 to 1.17 ns of slew at ss
against the 1.0 ns limit. flow/sram_registers.tcl therefore removes every
buffer between a register and the SRAM pins that it drives, and then:

* gives each bank that lies over 100 um from the register a buf_4 of its
  own, 10 um out from the nearest macro edge beside that bank's pins (the
  shared write address, write enables and read address bits);
* moves the loads over 100 um from a register beside its bank behind a
  buf_4 at the register, because synthesis merges equal registers and an own
  read-address register can also feed the read pipeline in the band.

The long wires then end at buffer inputs, and placement repair buffers them.
scan_chains.tcl keeps a distant scan successor off such a net in the same
way, with a buf_2 at the register. The floorplan check holds every SRAM input
net to a span of 150 um.

Pins
----

flow/pins.tcl places every port by script, in bit order, centred on the
middle of its edge. Horizontal pins are on met3 and vertical pins on met2,
each 2 um long.

+-----------------------------+-------+-------+-----------+-------------------------------+
| Ports                       | Edge  | Layer | Pitch     | Position                      |
+=============================+=======+=======+===========+===============================+
| spec_data[127:0], then      | West  | met3  | 2.04 um   | 567 um span centred on the    |
| spec_valid, spec_antenna,   |       |       |           | middle of the edge, inside    |
| spec_group, spec_block,     |       |       |           | the central band              |
| then spec_data[255:128]     |       |       |           |                               |
+-----------------------------+-------+-------+-----------+-------------------------------+
| trig_data, trig_valid,      | East  | met3  | 2.04 um   | Centred on the middle of the  |
| trig_ready                  |       |       |           | edge                          |
+-----------------------------+-------+-------+-----------+-------------------------------+
| clk                         | South | met2  |           | Middle of the edge, below the |
|                             |       |       |           | gap between banks 1 and 2     |
+-----------------------------+-------+-------+-----------+-------------------------------+
| scan_mode, scan_en,         | South | met2  | 10 um     | West of clk                   |
| scan_in, scan_out, rst_n    |       |       |           |                               |
+-----------------------------+-------+-------+-----------+-------------------------------+
| ring_clk, ring_rst_n,       | South | met2  | 10 um     | East of clk                   |
| ring_rx_*, ring_tx_*        |       |       |           |                               |
+-----------------------------+-------+-------+-----------+-------------------------------+

Power grid
----------

flow/pdn.tcl builds one grid for VDD and VSS. The SRAM supplies vccd1 and
vssd1 join VDD and VSS.

+-------+-----------------+--------+-----------+--------------------------------+
| Layer | Direction       | Width  | Pitch     | Extent                         |
+=======+=================+========+===========+================================+
| met1  | Horizontal      | 0.48   | 2.72 rows | Rails on every row             |
+-------+-----------------+--------+-----------+--------------------------------+
| met4  | Vertical        | 1.6    | 54.28     | Over the standard cells, cut   |
|       |                 |        |           | at the macros                  |
+-------+-----------------+--------+-----------+--------------------------------+
| met5  | Horizontal      | 1.6    | 27.2      | Across the whole core, over    |
|       |                 |        |           | the macros too. These are the  |
|       |                 |        |           | block's supply pins            |
+-------+-----------------+--------+-----------+--------------------------------+

All widths and pitches are in um, and a pitch is that of each net. A macro
grid on every SRAM adds met4 to met5 vias where the met5 straps cross the
macro's vccd1 and vssd1 pins, which run the full height of both its west and
east sides on met4. Each SRAM is crossed by 14 or 15 straps of each net.
The met4 pitch is twice the kit's default to leave more met4 tracks for
signals, which cannot cross the macros on met4.

The static drop target is 2% per rail (36 mV) against the 3% limit, with each
SRAM taken as 5 mW. A met1 rail between two met4 straps of its net is 54 um
long and carries the current of about 150 um2 of cells, so its own drop is a
few microvolts. Most of the drop is in the met5 and met4 straps between the
feed points and the far cells, and in the via stacks.

Power feed
~~~~~~~~~~

met5 is the kit's top layer, so the chip top cannot reach this block's straps
from above. It can only meet them at the outline. The channelizer abuts the
west edge, so no feed is planned there. The met4 and met5 straps of both nets
are extended to the die edge (``-extend_to_boundary`` in flow/pdn.tcl), and
the chip top must connect:

+-------+-------+------------------------------+-------+-------+
| Edge  | Layer | Strap ends                   | VDD   | VSS   |
+=======+=======+==============================+=======+=======+
| East  | met5  | Every horizontal strap       | 62    | 63    |
+-------+-------+------------------------------+-------+-------+
| North | met4  | Every vertical strap         | 47    | 48    |
+-------+-------+------------------------------+-------+-------+
| South | met4  | Every vertical strap         | 47    | 48    |
+-------+-------+------------------------------+-------+-------+

Sign-off's ir check feeds each net at exactly these points, listed as
``power.sources`` in signoff/shaoxing_bft.toml. scripts/power_feed.tcl writes
that list from the floorplan database and must be run again whenever
flow/pdn.tcl changes. A met5 strap fed from its east end alone is 2566 um of
1.6 um wire, which drops about 25 mV (1.4%) at its west end if it carries
its share of the whole block's current. The met4 feeds at the north and south
edges carry part of that current, so the west side of the central band is
where the drop is largest. With the points of this plan at the core edge, the
ir check on run r18's frozen database gave 0.71% (12.8 mV) on VDD at the west
end of the band and 0.66% on VSS (0.74% and 0.69% on the ECO database),
against 0.055% with every met5 strap fed along its whole length (run r09). The drop of the chip top's own grid up to these
points adds to the block's, so the chip top must keep its share within the
3% that both levels together may drop.

Clock tree
----------

The clk tree is built by script after placement, for a target of 3.3 ns
insertion and 0.4 ns skew at every corner in both modes (3.5 ns and 0.6 ns are
the limits). clk enters at the middle of the south edge, below the gap between
banks 1 and 2. A root buffer at the pin drives band stages at the middle of the
band and a south stage beside itself, and three levels of buffers below them
reach the flops, the clock gates and the SRAM clock pins. flow/cts_trunk.tcl
builds the whole clk tree before the tree builder runs (PRE_CTS_TCL), and the
tree builder (OpenROAD's clock_tree_synthesis) builds only ring_clk.

+-------------------+---------------------+---------------------------------+------------------------------+
| Stage             | Cell                | Place                           | Drives                       |
+===================+=====================+=================================+==============================+
| Root              | clkbuf_16           | At the clk pin (1293.3 um), in  | The band stages, about 850   |
|                   | (clk_trunk_root)    | the first row                   | um north through the gap,    |
|                   |                     |                                 | and the south stage          |
+-------------------+---------------------+---------------------------------+------------------------------+
| Band stages       | clkbuf_16           | Middle of the band (1293.3,     | Up to 3 level-2 buffers each |
|                   | (clk_trunk_band_N)  | 861.2 um)                       |                              |
+-------------------+---------------------+---------------------------------+------------------------------+
| South stage       | clkbuf_16           | Beside the root                 | The south channel's level-2  |
|                   | (clk_trunk_south)   |                                 | buffers                      |
+-------------------+---------------------+---------------------------------+------------------------------+
| Level 2           | clkbuf_16           | Centre of its loads             | Up to 4 level-1 buffers or   |
|                   | (clk_level_2_N)     |                                 | clock gates within 800 um    |
+-------------------+---------------------+---------------------------------+------------------------------+
| Level 1           | clkbuf_16           | Centre of its loads             | Up to 8 leaves within 400 um |
|                   | (clk_level_1_N)     |                                 |                              |
+-------------------+---------------------+---------------------------------+------------------------------+
| Leaves            | clkbuf_16           | Centre of its flops             | Up to 20 flops within 200    |
|                   | (clk_leaf_N)        |                                 | um, or one SRAM clock pin    |
+-------------------+---------------------+---------------------------------+------------------------------+
| Clock gates       | sdlclkp_4           | Centre of its flops, on level 2 | Its own leaf buffer for up   |
|                   |                     |                                 | to 24 flops within 130 um    |
+-------------------+---------------------+---------------------------------+------------------------------+

Spans are width plus height of the loads' spread. flow/config.mk sets
CLOCK_GATE_FANOUT, CLOCK_GATE_STAGE (the buffer behind each gate copy) and
CLOCK_TREE_ARGS (the tree builder's flags for ring_clk). The level sizes, the
band fanout and the balancing figures are set in flow/cts_trunk.tcl at the
step that uses them.

Building the tree
~~~~~~~~~~~~~~~~~

flow/cts_trunk.tcl first copies every clk gate so that each copy serves at
most CLOCK_GATE_FANOUT flops within 130 um, at the centre of its flops, and
gives each copy a CLOCK_GATE_STAGE buffer (clkbuf_16) beside it that drives
those flops.
Every copy takes the gate's own CLK, GATE and SCE nets, so the logic is
unchanged. A gate that drove even 12 flops itself gave them more than 150 ps
of slew at the typical corner.

It then takes every load off clk and builds the levels from the leaves up.
At each level the loads are split in halves across the longer side of their
spread, in proportion to the parts on each side, until no part has more
loads or a larger span than the level allows, and each part gets a
clkbuf_16 at its centre. A part never spans a macro row, so the south
channel, the band and the north channel have separate branches. A buffer that
would land on a macro moves 5 um past the macro's nearest edge. Each of the
16 SRAM clock pins gets a leaf of its own, because the SRAM's Liberty
measures slew from 10% to 90% where the cells use 20% to 80%, and a pin on a
shared leaf read over 150 ps. The gate copies join at level 2, because a
gate and its leaf buffer take about as long as a level-1 buffer and a leaf.

The root at the pin drives the band stages and the south stage. The south
channel is fed from the pin directly, not from the band and back down
through the gaps.

Balancing
~~~~~~~~~

The split gives branches of different lengths, so the script balances the
tree at the slow corner on the placement estimate of the wires, stage by
stage from the band stages down, for up to ten rounds, on legal positions
(detailed placement runs before balancing and after each stage's changes).
A buffer or gate whose latest sink is more than 0.1 ns ahead of the tree's
latest sink gets the next smaller cell (clkbuf_16, 8, 4, 2, 1, or sdlclkp_4,
2, 1). A cell that can get no smaller gets a pad in front of it, first a
clkbuf_1, and after a pad that overshot the next stronger one (clkbuf_2, 4,
8), which is quicker. A change is taken back if a sink below it would become
the latest, and a smaller cell also if its output slew at ss would pass
0.18 ns or the slew at a clock pin that it drives would pass 0.16 ns (about
115 ps at tt, so that the kit update's 15% on met1 and met2 keeps the pins
under 130 ps). The kept changes are checked once more after the take-backs,
because a change taken back puts a larger input on the net above and makes
its neighbours later.

While balancing, the clock wires are estimated at 0.18 fF/um instead of
met3's 0.215. With met3, the branches below band nets longer than 1.1 mm
came out about 0.05 ns earlier after extraction than the short ones in run
r09, because their drivers see less of the far wire. In r09 the SRAM clock
pins were the earliest sinks (2.247 ns at ss against 2.819 ns for the
latest), and the window of 0.15 ns with single clkbuf_1 pads left 54 leaves
more than 0.3 ns early. Run r12 records the change on r09's placement.

The tree builder then gets ring_clk and the gated ring_clk nets by
-clk_nets with CLOCK_TREE_ARGS, so it builds no second tree on clk.

Delay and skew
~~~~~~~~~~~~~~

At ss_100C_1v60 a clkbuf_16 stage takes 0.35 to 0.65 ns, depending on its
load and input slew. A far branch from the pin is the port (0.05 ns), the
root (0.5 ns), a band stage (0.66 ns), level 2 (0.52 ns), level 1 (0.35 ns)
and a leaf (0.32 ns), about 2.5 ns. Balancing slows the near branches to
about 2.9 ns. A fourth level, or heavier stages, was slower (3.0 to 3.2 ns).
The earlier tree, a two-stage trunk with the tree builder's H-tree below it,
took seven clkbuf_16 stages and reached 3.70 ns (run r04). Run r07 records
the change.

Repair after the tree
~~~~~~~~~~~~~~~~~~~~~

The flow's own repair in the tree step is off (SKIP_CTS_REPAIR_TIMING = 1),
and flow/cts_repair.tcl does it instead:

#. It sets ::clock_tree_built to 1 and reads the SDC again from
   CLOCK_TREE_SDC, so that the port budgets count from the built tree's mean
   arrival.
#. It writes the database before repair (4_1_pre_repair.odb) for the hold
   buffer count.
#. It repairs setup and hold at the slow and fast corners in func mode, with
   HOLD_SLACK_MARGIN.
#. It frees scan_en, gives it its shift-mode minimum delay on both clocks and
   repairs hold again, then holds scan_en at 0 again. The other shift settings
   either match func for hold or only remove hold checks, and reading
   shift.sdc on top of func.sdc would keep func's exceptions in the written
   SDC.
#. It legalizes the new cells and joins them to the supplies.

Checking the tree
~~~~~~~~~~~~~~~~~

scripts/clock_tree_report measures the tree of a database in both modes
(func.sdc and shift.sdc) at the slow, typical and fast corners, each with
the SRAM's typical view. You run it with the database, by default
build/cts/shaoxing_bft.odb::

    scripts/clock_tree_report build/cts/shaoxing_bft.odb

The sinks are every flop clock pin and the 16 SRAM clock pins, and the clock
gates are left out. A sink's latency is taken midway between its early and
late arrival, as sign-off takes it, so the 5% derates do not add to the skew.
Insertion is the latest sink and skew is the latest less the earliest, at
each corner. Without a second argument the parasitics are the placement
estimate (clock wires on met3). For a routed database you give the folder of
a sign-off run's extracted parasitics (one SPEF per corner, named after the
corner's Liberty), as scripts/own_checks.sh does::

    scripts/clock_tree_report build/final/shaoxing_bft.odb build/signoff/shaoxing_bft/parasitics

On r07 the estimate gave 2.874 ns and 0.399 ns at ss, and the extracted
parasitics 2.844 ns and 0.543 ns.

+-------------------------------+-------------+-------------+
| Figure                        | Limit       | Target      |
+===============================+=============+=============+
| clk insertion, every corner   | 3.5 ns      | 3.3 ns      |
+-------------------------------+-------------+-------------+
| clk skew, every corner        | 0.6 ns      | 0.4 ns      |
+-------------------------------+-------------+-------------+
| Clock pin slew at typical     | 150 ps      | 150 ps      |
+-------------------------------+-------------+-------------+

Each figure is printed as PASS, MISS (over the target) or FAIL (over the
limit), and the script exits with 1 if any figure fails, if any sink sees no
propagated clock or if it does not find 16 SRAM clock pins. ring_clk is
printed for information. On the stock tree (clock_tree_synthesis with the
flow's default settings) it fails with 6.20 ns and 2.01 ns at the slow corner.

scripts/hold_buffer_area gives the hold buffers' share of the standard-cell
area, against a limit of 8% and a target of 5%. Hold buffers are the cells
that repair_timing names hold<N>. Given the database before repair as well,
it counts only the hold buffers that are new since then::

    scripts/hold_buffer_area build/cts/shaoxing_bft.odb build/cts/results/4_1_pre_repair.odb

It exits with 1 over the limit or when a database is missing.

Scan
----

Every flop is a scan flop, and eight chains connect them. flow/scan.tcl swaps
the flops for their scan versions ahead of the power grid, and
flow/scan_chains.tcl stitches the chains by location after global placement
(PRE_RESIZE_TCL). The scan nets are therefore not seen by global placement,
but they are seen by repair_design, detailed placement and repair_timing.
The earlier hook after global placement without the pins
(POST_GLOBAL_PLACE_SKIP_IO_TCL) would see no cell locations, because that
step is skipped when pins.tcl has placed every pin.

+-------+----------+------------+-----------------------------+
| Chain | Clock    | Flops      | Ports                       |
+=======+==========+============+=============================+
| 0-6   | clk      | 790 or 791 | scan_in[0:6], scan_out[0:6] |
+-------+----------+------------+-----------------------------+
| 7     | ring_clk | 986        | scan_in[7], scan_out[7]     |
+-------+----------+------------+-----------------------------+

The hook takes every sequential cell with an SCD pin and follows its clock
pin back through buffers and sdlclkp clock gates to clk or ring_clk. Every
flop is clocked on the rising edge, and no chain crosses a clock, so no
lockup latch is needed. A flop with any other clock stops the flow with an
error. The clk flops are sorted by x and cut into seven strips of equal count,
so the seven lengths differ by at most one. Each strip, and the ring_clk flops
of chain 7, is threaded in a U: north through its west half and back south
through its east half, in bands about one flop pitch high. Both ends of each
chain therefore lie near the south edge, where the scan pins are.

A chain must not end on the first stage of a synchronizer (first_stage in
sync_2ff and reset_sync), because scan_out would then carry a possibly
metastable value out of the block. If the order ends on one, the last other
flop is moved to the end of the chain.

Every SCE pin is connected to scan_en, which also drives the test enable of
the 46 clock gates, so the gated flops are clocked in shift. The RTL ties
scan_out low. The hook removes those tie cells and drives each scan_out
through a sky130_fd_sc_hd__buf_2 from the chain's last flop. The chains are
listed in build/place/reports/scan_chains.rpt.

func.sdc holds scan_en at 0, and repair_design would then leave its 6,568
loads on one unbuffered net. The hook therefore removes that case analysis for
the rest of its session, and repair_design builds a tree of about 300
buffers. The SDC file is not changed. Later stages read it again, so they do
not time the shift paths, which are timed only in the sign-off shift mode.

A full load takes 986 shifts (chain 7), or 49.3 us at the 20 MHz shift rate.

Shift simulation
~~~~~~~~~~~~~~~~

scripts/scan_shift.sh flushes every chain of a database in simulation. You
give it the database and a work folder (by default build/place/shaoxing_bft.odb
and build/scan_shift):

.. code-block:: sh

   scripts/scan_shift.sh build/place/shaoxing_bft.odb /tmp/scan_shift

It writes the netlist with OpenROAD and traces each chain back from
scan_out[i] to scan_in[i] through Q, SCD and buffers, which gives the
lengths. It then compiles tb/scan_shift_tb.sv with the netlist, the kit's
functional cell models and tb/sram_model.v in Icarus Verilog. The bench holds
scan_mode and scan_en at 1 and both resets released, runs clk and ring_clk at
50 ns, and shifts 256 bits into every chain (1100 four times over, 10 eight
times over, then random bits). Each bit must appear at scan_out exactly the
traced length of shifts later. A chain that cannot be traced, a netlist that
does not compile, and any wrong or unknown bit fail the run with
``SCAN SHIFT FAIL`` and exit status 1. The run passes only when the bench
prints ``SCAN SHIFT PASS``. It takes about half a minute.

The flops are given a 1 ns clock-to-Q (UNIT_DELAY) so that a flop behind a
clock gate, whose edge arrives a few zero-delay steps later than that of an
ungated neighbour, still samples the neighbour's old value.

Timing constraints
------------------

constraints/func.sdc and constraints/shift.sdc hold the two modes. The flow
reads func.sdc.

+---------------------+-------------------------+-----------------------------+
| Item                | func                    | shift                       |
+=====================+=========================+=============================+
| clk                 | 12.121 ns               | 50 ns                       |
+---------------------+-------------------------+-----------------------------+
| ring_clk            | 100 ns, asynchronous    | 50 ns, asynchronous         |
+---------------------+-------------------------+-----------------------------+
| Case analysis       | scan_mode = 0,          | scan_mode = 1 only          |
|                     | scan_en = 0             |                             |
+---------------------+-------------------------+-----------------------------+
| Uncertainty         | 0.35 ns setup, 0.05 ns hold, both clocks              |
+---------------------+-------------------------+-----------------------------+
| Derates             | 5% early and late on cells and nets, 10% on the SRAM  |
|                     | cells, which have a typical view only                 |
+---------------------+-------------------------+-----------------------------+
| Drivers and loads   | sky130_fd_sc_hd__buf_4 on every input, clocks         |
|                     | included, 10 fF on every output                       |
+---------------------+-------------------------+-----------------------------+
| Max transition      | 1.0 ns on the design                                  |
+---------------------+-------------------------+-----------------------------+

Port budgets
~~~~~~~~~~~~

+--------------------------------+-----------+-------------+-----------------+
| Ports                          | Clock     | func (ns)   | shift (ns)      |
+================================+===========+=============+=================+
| spec_* in                      | clk       | 5.5         | 5.5             |
+--------------------------------+-----------+-------------+-----------------+
| trig_ready in, trig_valid and  | clk       | 6.7         | 6.7             |
| trig_data out                  |           |             |                 |
+--------------------------------+-----------+-------------+-----------------+
| ring_rx_* in, ring_tx_* out    | ring_clk  | 40          | 40              |
+--------------------------------+-----------+-------------+-----------------+
| scan_in[6:0], scan_out[6:0]    | clk       | 4.8         | 20              |
+--------------------------------+-----------+-------------+-----------------+
| scan_in[7], scan_out[7]        | ring_clk  | 40          | 20              |
+--------------------------------+-----------+-------------+-----------------+
| scan_en in                     | clk and   | held at 0   | 20              |
|                                | ring_clk  |             |                 |
+--------------------------------+-----------+-------------+-----------------+

Every minimum delay is 0. The scan ports leave 40% of their clock's period to
the outside in both modes (20 ns in shift, 4.8 ns on clk and 40 ns on ring_clk
in func), because the chip top routes them to its test pins. scan_en reaches
flops of both domains, so it carries a delay on each clock. In shift mode the
functional ports keep their functional budgets, so that capture cycles see the
same outside as in operation.

Every budget counts from the mean clock arrival at this block's registers.
The SDCs take the clock reference from at_mean_arrival in
/opt/signoff/sdc.tcl, which gives '-clock clk' while the clocks are ideal and
adds a -reference_pin at the register nearest the mean arrival once the tree
is built. The channelizer and the station controller have clock trees of 3.5
ns, and the chip top balances all three blocks, so the neighbours launch when
this block's registers are clocked. Counting from the mean arrival therefore
counts from the neighbours' launch. With this block's tree at its 3.3 ns
target the figures are as follows.

+--------------------------+--------------------------+--------------------------+
| Path                     | Plain '-clock clk' after | at_mean_arrival          |
|                          | the tree                 |                          |
+==========================+==========================+==========================+
| spec_* launch outside    | 0 ns                     | 3.3 ns                   |
+--------------------------+--------------------------+--------------------------+
| spec_* at the pin        | 5.5 ns                   | 8.8 ns                   |
+--------------------------+--------------------------+--------------------------+
| Capture at the port      | 3.3 + 12.121 - 0.35 =    | 15.071 ns                |
| register                 | 15.071 ns                |                          |
+--------------------------+--------------------------+--------------------------+
| Left for pin to register | 9.571 ns, 3.3 ns too     | 6.271 ns                 |
|                          | generous                 |                          |
+--------------------------+--------------------------+--------------------------+
| trig_data required at    | 12.121 - 6.7 - 0.35 =    | 3.3 + 12.121 - 6.7 -     |
| the pin                  | 5.071 ns                 | 0.35 = 8.371 ns          |
+--------------------------+--------------------------+--------------------------+
| Left for register to pin | 1.771 ns, 3.3 ns too     | 5.071 ns                 |
| after the 3.3 ns launch  | tight                    |                          |
+--------------------------+--------------------------+--------------------------+

A plain '-clock clk' port delay would place the outside launch at 0 ns, at the
clock pin, and so give inputs 3.3 ns that the channelizer does not leave and
take 3.3 ns from outputs that the controller does leave. at_mean_arrival
removes both errors at every corner. Sign-off measures the mean arrival on the
routed block, checks that each port budget counts from it, and checks that
the registers on port paths are clocked within 3% of the period (or 500 ps) of
that mean. The flow must read the SDC again once the tree is built, with
::clock_tree_built set to 1, so that repair after the tree sees the same
reference.

Exceptions
~~~~~~~~~~

+------------------------------------+-----------------------------+------------------------------+
| Paths                              | Constraint                  | Reason                       |
+====================================+=============================+==============================+
| rst_n, ring_rst_n to every         | set_max_delay               | Asynchronous reset inputs,   |
| endpoint                           | -ignore_clock_latency of    | released through reset_sync. |
|                                    | 6 ns (func, synchronizers   | In shift they reach every    |
|                                    | only) or 25 ns (shift),     | flop and change at most once |
|                                    | set_false_path -hold        | a cycle                      |
+------------------------------------+-----------------------------+------------------------------+
| clk to ring_clk, ring_clk to clk   | set_max_delay               | Asynchronous clocks. Every   |
|                                    | -ignore_clock_latency of    | crossing ends in sync_2ff or |
|                                    | one clk period (12.121 ns   | in held data whose enable    |
|                                    | func, 50 ns shift),         | follows a synchronizer       |
|                                    | set_false_path -hold        |                              |
+------------------------------------+-----------------------------+------------------------------+

The shift bound is 50 ns because scan_en, with its 20 ns budget on clk, also
reaches the ring_clk flops of chain 7. No clock groups and no full false paths
are used.

SRAM views
----------

The flow reads its own copies of the SRAM views, which scripts/sram_views.py
writes into build/views at build time from the kit's typical Liberty file and
LEF.

+---------+------------------------------------------------------------+
| View    | Change                                                     |
+=========+============================================================+
| Liberty | max_transition of 0.04 ns removed from addr0, wmask0 and   |
|         | addr1                                                      |
+---------+------------------------------------------------------------+
| LEF     | ANTENNAGATEAREA 0.06 on every input pin                    |
+---------+------------------------------------------------------------+

No cell meets the 0.04 ns limit at the slow corner, and it stops repair. The
SDC's 1.0 ns maximum transition holds those pins instead, and sign-off must
list them as macro pins. The kit's LEF has no antenna values, so without the
gate area the router would not protect the nets into the macros.

Routing
-------

Signals are routed on met1 to met4 (MIN_ROUTING_LAYER, MAX_ROUTING_LAYER),
and clock nets from met3 up (MIN_CLK_ROUTING_LAYER). flow/route_setup.tcl,
run before global routing, keeps 20% of met1 and 10% of met2 to met4 in
reserve instead of the stock 20% on every layer, because the rows of routing
cells along the macro edges have few tracks left. With the macro edge strips,
global routing ends with no overflow at about 21% usage (20.50% in r08).

flow/route_antennas.tcl runs after global routing. It repairs every net over
its antenna ratio with a 30% margin, by layer jumpers first and then diodes.
The diodes at the SRAM pins crowd the rows along the macro edges, so the
repair may leave a few routing cells over capacity, which detailed routing
clears. The SRAM views carry an antenna gate area on every input pin
(scripts/sram_views.py), because the kit's LEF has none and the check would
otherwise pass nets that break the rule in the layout. After detailed routing
the flow checks every net again with no margin and, for each net still over,
adds diodes and routes the block again, up to five rounds. Each round takes
10 to 25 minutes at this size (runs r06 and r07).

Detailed routing uses the fixed seed OR_SEED and 8 threads, and takes about
40 minutes for the first pass. The route stage then places filler cells.

Margins for the kit update
--------------------------

The frozen design is closed with the room that the kit update will take, so
that its ECO can close within the 5% change budget. Run r10 timed r09's
routed design with the update's extraction rules and its banned cells
replaced, and measured these losses:

+-----------------------------+-----------------+------------------------------+
| Figure                      | Loss in r10     | Margin in the frozen flow    |
+=============================+=================+==============================+
| Setup, func ss              | 0.538 ns (r09), | SETUP_SLACK_MARGIN 0.6 ns    |
|                             | 0.69 ns (r11)   | after the tree and at global |
|                             |                 | route, REPAIR_SETUP_MARGIN   |
|                             |                 | 0.6 ns after routing         |
+-----------------------------+-----------------+------------------------------+
| Slew at ss                  | 41 to 202 pins  | SLEW_MARGIN and CAP_MARGIN   |
|                             | over 1.0 ns     | 20% from placement on        |
+-----------------------------+-----------------+------------------------------+
| Clock pin slew at tt        | 0.139 to 0.148  | 0.16 ns at the pins at ss    |
|                             | ns              | while balancing the tree     |
+-----------------------------+-----------------+------------------------------+
| Hold through swapped delay  | 0.06 ns at ff   | None: hold moved by under    |
| cells                       |                 | 10 ps overall                |
+-----------------------------+-----------------+------------------------------+
| Clock insertion, skew       | 0.098 ns, under | None                         |
|                             | 0.01 ns at ss   |                              |
+-----------------------------+-----------------+------------------------------+

Repair after routing
--------------------

The flow repairs on estimated parasitics up to detailed routing, and
sign-off's extraction is slower: r07 missed setup by 0.205 ns, slew at ss on
1,898 pins and the 150 ps clock pin slew on 18 ring_clk pins, all of which
had passed on estimates. The route_repair stage (`make route_repair`, between
route and final) repairs the routed database with sign-off's own parasitics.
These two repair stages belong to the frozen flow. They were called eco and
eco_finish up to run r09, and the name ECO now means only the kit update.

1. `signoff run --only parasitics -D stage=route` extracts the route stage's
   database at ss, tt and ff. Only the SPEF files are used; the check's
   verdict on the route stage is not.
2. flow/route_repair.tcl reads 5_route.odb with the three corners' Liberty and the
   three SPEF files. It first estimates every net from placement, so that the
   repairs can estimate the nets that they change, and then loads the SPEF
   files over those estimates.
3. repair_design with a 20% slew and capacitance margin. Its buffers on long
   wires over the macros land far from where it put them once legalized, so
   the placement is legalized and repair_design runs a second time.
4. Clock pin slew at tt, against REPAIR_CLOCK_SLEW (0.14 ns, 10 ps inside the
   limit). Run r11 tried 0.13 ns for the kit update's headroom: 639 pins were
   over it, the repair copied 26 gate leaves, and clk skew at ss rose to
   0.722 ns. The headroom now comes from the tree itself (Balancing). The driver of a slow clock pin is made one clock buffer size
   larger. If it is already clkbuf_16 and its slow loads lie over 100 um away,
   which is a long wire and not a heavy load, a clkbuf_8 at the centre of
   those loads takes them over. If it is clkbuf_16 with its loads close by,
   which is a heavy load, a copy of it on the same input net takes the half of
   its loads on one side, so that the sinks' arrival stays about where it
   was. Up to three rounds.
5. repair_timing for setup with REPAIR_SETUP_MARGIN (0.6 ns, the kit
   update's setup loss in run r10 with some room), then hold at the
   HOLD_SLACK_MARGIN in func mode and once more with scan_en free at its
   shift budget, as after the clock tree.
6. Detailed placement with every cell that is unchanged since the start held
   LOCKED, so that only new and resized cells move, each with a free site on
   either side, so that the routed cells beside them keep the pin access
   that they were routed with. Tie cells stay free, so that the placer can
   keep their padding.
7. The wires of every signal net whose pins changed, whose cells changed
   master or moved, or that is new, are removed, global routing ends its
   incremental round, pin access is computed for the new placement, and
   detailed routing routes the open nets with the route stage's seed. If it
   stops on a pin without an access point (DRT-1231), that pin's cell is
   moved by legalization with a free site on each side, its nets lose their
   wires, and routing starts again, up to four times. In r08 it stopped once,
   on the RESET_B pin of a flop whose cell and net the repairs had not
   touched; the second attempt routed with no violation. Antennas are checked and repaired
   for up to three rounds, then filler cells are placed again. The database
   before detailed routing is kept as 5_route_repair_placed.odb.

The stage writes 5_route_repair.odb. A second round, the route_repair_final
stage (`make route_repair_final`, flow/route_repair_final.tcl), reads it with sign-off's extraction of it
and repairs what the first round leaves:

1. repair_design once more with scan_en free of its case analysis. func.sdc
   holds scan_en at 0, so no repair after placement sees the slew of its
   tree, and in r08 the clock gates' SCE pins on it were at 1.94 ns at ss.
2. Nets that still break an antenna rule on the first round's wires (the
   diode repair gives up on a net that already has diodes) get buf_4 cells
   along the line from driver to the failing pin, enough pieces that each is
   at 70% of the limit at most.
3. A buf_8 between the scan_en port and all its loads but antenna diodes.
4. Clock pin slew at tt and hold in both modes, as in the first round.

Both rounds share flow/route_repair_begin.tcl (reading, the procedures, the
snapshot) and flow/route_repair_end.tcl (legalization, rerouting, antennas, fill). On the first
round's database repair_design stopped with EST-0104 (inconsistent parasitics
state) until the second round estimated every net and loaded the SPEF files
once more after starting the incremental global route. The free sites beside
new cells are given back before filler placement, which otherwise broke a
padding check. The final stage takes 5_route_repair_final.odb as its routed
database. The repairs judge on sign-off's parasitics for the nets they leave
alone and on placement estimates for those they change, so the final
sign-off run, on a fresh extraction, is the figure that counts.

Kit-update ECO
--------------

The kit update bans every dlygate4sd*, dlymetal6s*, xor3, xnor3 and mux4 cell
and raises wire capacitance by 15% on met1 and met2 and by 10% on met3 to
met5. The frozen design is not rebuilt. The eco stage (`make eco`, after
final) runs scripts/kit_update.py into build/kit_update, extracts the frozen
database with the update's rules (`signoff run signoff/shaoxing_bft-eco.toml
--only parasitics -D stage=final`) and runs flow/eco.tcl on a copy of it. The
script replaces every banned cell, then repairs slew and capacitance, the
drivers of pins still over ECO_SLEW (0.95 ns) at ss, clock pin slew at tt
against ECO_CLOCK_SLEW (0.149 ns), setup with ECO_SETUP_MARGIN (0.1 ns), and
hold at HOLD_SLACK_MARGIN in func mode and with scan_en free. Only new and
resized cells are legalized, and only the nets whose pins changed are routed
again.

=================  ==============================================================
Banned cell        Replacement
=================  ==============================================================
dlygate4sd1_1      clkdlybuf4s18_1
dlygate4sd2_1      clkdlybuf4s25_1
dlygate4sd3_1      clkdlybuf4s50_1 (same footprint, swapped in place)
dlymetal6s2s_1     clkdlybuf4s15_1
dlymetal6s4s_1     clkdlybuf4s18_1
dlymetal6s6s_1     clkdlybuf4s25_1
xor3_N, xnor3_N    xor2_1 (A, B), then xor2_N or xnor2_N with C
mux4_N             mux2_1 (A0, A1, S0), mux2_1 (A2, A3, S0), then mux2_N by S1
=================  ==============================================================

The frozen database of run r18 holds 283 banned cells: 281 dlygate4sd3_1,
all of them hold cells, most right after the spec_data inputs, and 2
xnor3_1 ahead of block_power registers. It holds no mux4, because synthesis
builds the rotators from mux2 and nand/o21ai cells. After the replacements
the update's extraction costs r18 0.57 ns of setup at ss (+0.830 to
+0.262 ns on the stage's estimate), inside the 0.6 ns margin that the frozen
flow keeps, so the ECO needs no setup repair to stay positive. On r11, whose
flow did not yet keep the margin in full, the same step gave -0.379 ns.

Each delay cell gets the clkdlybuf4s cell nearest in delay at tt (0.12 ns
input slew, 3.4 fF load). The cells that replace a logic cell are placed in
the nearest free sites within three rows, with a free site on each side, and
no neighbour moves. A swapped delay cell whose hold at ff falls short of
HOLD_SLACK_MARGIN gets a clkdlybuf4s15_1 after it.

Besides the replacements, the ECO may change at most 5% of the frozen standard
cells (ECO_BUDGET_PERCENT). Every added, removed, resized or moved cell
counts, decap and antenna diodes included, fill and tap cells not. The script
prints the count after each step ("eco: budget after ..."), skips the
remaining repairs once the budget is spent and limits hold repair to what is
left. ECO_CLOCK_SLEW is only 1 ps inside the 0.150 ns limit because the clock
slew repair copies a loaded clkbuf_16 leaf onto its clock gate's output, which
delays the gate's other sinks. At a target of 0.145 ns, eight such copies
raised the clk skew at ss from 0.57 to 0.74 ns, which is over the 0.6 ns
limit. ring_clk pins are held to ECO_RING_CLOCK_SLEW (0.14 ns) instead,
because routing after the ECO moves slew by a few ps (run r14: one ring_clk
pin went from 147.6 ps on the frozen extraction to 150.8 ps), and ring_clk has
no skew limit that a copied leaf could break.

A pin still over ECO_SLEW whose driver has no larger drive has its net
relieved. The first time, a clock buffer gets a copy beside it that takes half
of its loads, so the trunk net that feeds it keeps its length. Any other
driver, or a clock buffer whose net is still slow after the copy, gets a
buffer (buf_8, or clkbuf_16 on a clock net) halfway between the driver and
the centre of its loads, moved out of the SRAMs and their 10 um halo. Port
nets are handled the same way, from the port's driver. On r11 this class
held scan_out[6], whose port buffer sits 1,750 um from its pin and stays at
0.96 ns as buf_16, and the band stage clk_level_2_4, whose 1,140 um input
wire from clk_trunk_band_1 reaches 1.07 ns at ss with the update and 1.03 ns
after the copy.

You check the result with `signoff run signoff/shaoxing_bft-eco.toml`, which
uses the limits, modes and constraints of the frozen design and the update's
extraction rules. Its [frozen] table keeps the ports, pin shapes, pin order,
outline and logic of build/final/shaoxing_bft.odb. It excepts the
block_power.power registers, whose xor3 and xnor3 cells are rebuilt.
scripts/eco_report DATABASE FROZEN DONT_USE TREE (the tree is
build/cts/results/4_1_pre_repair.odb) reports banned cells by type and drive,
changed cells against the budget, macro places, pin shapes, the outline, and
the hold buffer share. Hold buffers are found by function, as buffer or delay
cells that were added after the tree and lie between data nets, so the share
is an upper bound. Run on the frozen database, the report fails on its banned
cells.

Mask-spread ECO
---------------

Release 1.1 adds CONTROL.mask_spread (Shaoxing-BFT plan, Neighbour masking)
by a functional ECO on the kit-update ECO database, with the kit update in
force. Three stages build it:

* ``make spread_source`` copies rtl/, tb/, model/, tests/ and design.json to
  build/spread_source/src and applies eco/mask_spread.patch. It writes
  build/spread_source/design.json with every path pointing into the copy, for
  sign-off, which runs from the project root.
* ``make spread_synth`` synthesizes the patched RTL with the settings of make
  synth. The netlist is the equivalence reference of shaoxing_bft-spread.
* ``make spread`` copies the kit-update ECO database, extracts it with the
  update's rules (``signoff run signoff/shaoxing_bft-spread.toml --only
  parasitics -D stage=eco``) and runs flow/spread_eco.tcl on it.

flow/spread_eco.tcl finds every object it needs by register name. It adds the
five new registers, each beside a register of the same clock leaf, reset and
scan enable, on that register's clock net. The logic difference is written
in eco/mask_spread_delta.v against the nets that the database already has:
the ring's frame registers for the ID and CONTROL read-back, the active load
enable and cfg_restart for the restart, and the median, scaled-mean and bin
tag registers of rfi_mask for the mask. The script synthesizes it with
flow/spread_delta.tcl against the slow corner with the kit update's banned
cells left out, creates its cells, and moves the D pins of the five changed
registers onto its outputs. The old next-state nets stay as they were and
become inputs of the new logic.

The look-ahead compare decides whether the median of the next bin stands
above its mask threshold, {median_old, 8'd0} > sum_scaled + last_scaled with
the sum wrapped to 28 bits as in the RTL. eco/mask_spread_delta.v writes it as
one three-operand difference in 30 bits and the carry out of the 28-bit sum,
so that synthesis maps a carry-save row and one carry chain. Written as an
adder followed by a comparator, as in the RTL, flow/spread_delta.tcl mapped
two ripple chains, 9.6 ns of logic at ss without wires, and run r21 missed
setup by 0.187 ns on it. The three-operand form maps to 4.0 ns in the same
estimate (the mapped logic of the delta alone in OpenSTA at ss, inputs 0.75 ns
after the edge). A miter of the two forms of the module, proved by Yosys's
sat, found them equal; sign-off's equiv check proves the whole database
against the patched synthesis.

The gate that drives each changed register stands beside that register.
Every other new cell first goes to the mean of the placed pins on its nets,
relaxed over 20 rounds, and then to the nearest free site within six rows
that leaves a free site on each side. Every start cell is LOCKED when the new cells are
legalized, tie cells included, so no start cell moves. The four new clk
registers go to four different clk chains, chosen among all assignments that
keep the clk chains within one flop of each other at the least total
distance, and the ring_clk register goes to chain 7. Each is spliced in after
its nearest chain member, whose successor then takes its scan input from the
new register. A splice over 100 um is driven by a buf_8 beside the chain
member, so that the member's Q does not carry the long wire.

The restart of the noise levels ends in an explicit or2_2 kit cell in
eco/mask_spread_delta.v, beside settings.cfg_restart, so that the frozen
design's restart, which arrives late, passes one gate only; the comparison of
the two mask_spread copies is formed apart.

Slew, capacitance and setup of the new logic are judged on the placement
estimate with the kit update's layer RC. The start database's extraction
cannot serve there: read_spef leaves every net that it does not hold without
parasitics, so the new nets would read as wireless (run r22 read no slew miss
where sign-off found 53). Every net that the ECO neither made nor changed is
set dont_touch, and so is every net on a clock, reset or scan-enable pin, so
the repair buffers only the new and changed data nets and resizes their
drivers. The margins are 40% on slew and capacitance and 0.5 ns on setup into
the new and changed registers, since the routed nets of run r23 read up to
26% of the slew limit and 0.63 ns of setup worse than the estimate. Hold is
then repaired on the start database's extraction, at HOLD_SLACK_MARGIN in
func mode and with scan_en free; a net without extracted wire makes its data
arrive early, which errs on the safe side for hold. All repair stays within
SPREAD_BUDGET_PERCENT (1%) of the standard cells beyond the new logic.
Routing, antenna repair and fill are those of the kit-update ECO
(flow/eco_route.tcl): only nets whose pins changed are routed again.

You check the result with ``signoff run signoff/shaoxing_bft-spread.toml``.
It uses the locked limits, the modes and constraints of the frozen design and
the update's extraction rules, with the patched copy's RTL, bench and
synthesis. Its [frozen] table starts from build/eco/shaoxing_bft.odb and keeps
the ports, pin shapes, pin order, outline and logic, except the registers
listed there with their reasons. Placement is not kept, since the repair
resizes start cells that drive the new nets and legalization then shifts
some of them (signoff/shaoxing_bft-spread.toml gives the figures). scripts/spread_checks.sh runs the
own checks: the clock tree report with the update's extraction in both
modes, the scan shift simulation, eco_report against the kit-update database
with the 1% target and the new logic counted apart, the floorplan check and
the four-state simulation of the patched copy.

Spare-cell groups
-----------------

The mask-spread database holds no spare cell, so any later change to it would
need every mask layer again. Release 1.2 adds groups of spare cells to that
database by a scripted ECO (flow/spares_eco.tcl), so that a later change can
be made in the metal and via layers alone, on the same base layers. The
function does not change. The register map stays at version 2, and the ports,
trigger words and counters are those of release 1.1.

A group holds 14 cells in 47.84 um of row, about 130 um2, and no cell that
the kit update bans (dlygate4sd*, dlymetal6s*, xor3, xnor3 and mux4 cells).

+------------------+-------+------------------+------------------------------------------------+
| Cell             | Count | Names            | Use                                            |
+==================+=======+==================+================================================+
| sdfrtp_1         | 1     | sdfrtp           | A register. It is the design's own reset scan  |
|                  |       |                  | flop, and with RESET_B tied high through a cut |
|                  |       |                  | it also stands for a flop without reset        |
+------------------+-------+------------------+------------------------------------------------+
| mux2_2           | 1     | mux2             | Select, or a load enable in front of the flop  |
+------------------+-------+------------------+------------------------------------------------+
| nand2_2          | 2     | nand2_a, nand2_b | Two-input logic and gating                     |
+------------------+-------+------------------+------------------------------------------------+
| nor2_2           | 2     | nor2_a, nor2_b   | Two-input logic and gating                     |
+------------------+-------+------------------+------------------------------------------------+
| a21oi_2          | 1     | a21oi            | AND-OR of three inputs, inverted               |
+------------------+-------+------------------+------------------------------------------------+
| o21ai_2          | 1     | o21ai            | OR-AND of three inputs, inverted               |
+------------------+-------+------------------+------------------------------------------------+
| xnor2_2          | 1     | xnor2            | Equality and parity, and XOR with an inverter  |
+------------------+-------+------------------+------------------------------------------------+
| inv_2            | 2     | inv_a, inv_b     | Polarity                                       |
+------------------+-------+------------------+------------------------------------------------+
| buf_4            | 1     | buf              | A longer wire or a larger load                 |
+------------------+-------+------------------+------------------------------------------------+
| clkdlybuf4s50_1  | 1     | clkdlybuf        | Hold fix, about 0.29 ns at ff                  |
+------------------+-------+------------------+------------------------------------------------+
| conb_1           | 1     | conb             | Tie-offs. LO ties the group's inputs, and HI   |
|                  |       |                  | gives a used input a high level                |
+------------------+-------+------------------+------------------------------------------------+

A hold fix made in metal needs about 0.29 ns at ff, which one clkdlybuf4s50_1
gives. It is the cell that the kit-update ECO uses for hold. The group's
buffer and two inverters give only 0.049 + 2 x 0.013 = 0.075 ns, so without
the delay cell a hold fix would chain most of a group's gates or take cells
from groups 200 um apart.

Tie-offs and names
~~~~~~~~~~~~~~~~~~

The conb_1's LO drives all 28 inputs of the other 13 cells on the net
spare_gNNN_tie, the flop's D, SCD, SCE, CLK and RESET_B included. The flop is
therefore held in reset with its clock low. It never toggles, and its Q is a
known 0. The outputs are left unconnected, the conb_1's HI included. The spare
cells and their tie nets are dont_touch in the database, so that no repair
buffers, resizes or removes them.

A spare flop with a held clock is not clocked and belongs to no clock domain,
and sign-off's timing, crossings, structure and equivalence checks must read
it so.

Each cell is named spare_gNNN_NAME, with NAME from the table above (for
example spare_g017_nand2_a). Groups are numbered from 001 by the place of
their flop, west to east within each 70.7 um band of rows and the bands from
south to north.

Spread
~~~~~~

Every placed standard cell must lie within 200 um (x plus y) of a complete
group, and every cell of the ring, settings, mask and trigger units within
100 um. Late changes have landed in these four units (ring_node,
config_registers, rfi_mask as instance interference, and trigger_output), so
they get a denser grid. A unit's cells are its registers, found by instance
name, and the combinational cells of their input cones.

On a square grid of pitch p, the point farthest from the groups is the middle
of a square, p away in x plus y. A 200 um square grid gives one group per
40,000 um2 and meets the 200 um target with no margin, so any group moved off
its grid point would break it. The groups therefore stand on a staggered grid
of the same density. Rows are 141.4 um apart, groups 282.8 um apart within a
row, and alternate rows are offset by half a pitch. Each grid point is then
the centre of a diamond of 141.4 um radius in x plus y, of area
2 x 141.4 x 141.4 = 40,000 um2, and these diamonds tile the core, so no point
is farther than about 141 um from a grid point. Over the four control units
the grid is halved, with rows 70.7 um apart and groups 141.4 um apart in a
row. That is four times the density, with a worst case of about 71 um.

The margins of about 59 um and 29 um to the two targets leave room to move a
group off its grid point to free sites and to a clock leaf. The floorplan
decides where such moves happen:

* The SRAMs are 479.78 x 397.5 um, and the middle of a macro is 198.75 um from
  both of its long edges. A grid point with no standard cell within 141 um is
  dropped, which removes the points near the middle of each macro. Points
  nearer a macro edge find no free site within their margin and are left to
  the groups around the macro.
* The central band is 699.6 um high and holds five rows of the 141.4 um grid.
* The outer channels, 103.02 um (south) and 105.10 um (north) deep, are
  shallower than one row pitch. The first row runs along the core's south
  edge and the last about 6 um below its north edge.
* The 233.68 um of core west and east of the SRAM columns take grid points in
  place.
* The gaps between the columns, about 60 um wide, are closed to groups by
  their placement blockages, which leave only the mouths (100 um at the outer
  end, 20 um at the inner one). The repeaters that repair put deep in a gap
  are the cells farthest from any group.

The four units are not compact. The ring and settings registers lie in the
rows above the south SRAM row from x = 500 to 2550 um, and the mask unit's
from the middle of the band to the north channel (x = 1400 to 2460 um), so
the halved grid covers a large part of the band.

Where a cell is still beyond its target after the grid, the stage adds a group
within that target of the cell, beside a leaf where one leaves room, and
otherwise reports the cell. A cell that no free site within its target can
serve stays beyond it.

On the mask-spread database (runs r28 and r29) the grid has 226 points, 113 on each
grid. 166 of them took a group, 60 had no room within their margin (most lie
over the SRAMs), and 40 groups were added for the targets, 206 in all. Every
standard cell then lies within 200 um of a group (worst 199.5 um). One cell
of the control units, a repeater in the blocked part of the gap between banks
2 and 3, is 178.5 um from the nearest group, since no free site within
100 um of it is open to groups. The groups take 0.96% of the row sites and
add about 26,800 um2 of cell area.

Placement beside a clock leaf
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop that a later change uses needs a clock, and its wire loads the
leaf that drives it. Clock nets are routed from met3 up, and met3 has
0.215 fF/um, or 0.236 fF/um with the kit update's 10%. A spare flop clocked
from a leaf 200 um away adds about 200 x 0.236 + 2.34 = 50 fF (2.34 fF is its
CLK pin at ss). That gives a clkbuf_4 leaf about 144 ps of clock pin slew at
tt, against the 150 ps limit, and delays the flops of the leaf by about
160 ps at ss. From 30 um the same flop adds about 9 fF.

Each group is therefore laid out beside a clock leaf (a clkbuf that drives
register clock pins) near its grid point, with its flop within 30 um (x plus
y) of the leaf and its other cells as near the flop as free sites allow. A
leaf qualifies when its clock pin slew at tt, on sign-off's extraction of the
mask-spread database, leaves at least 40 ps below the 150 ps limit. A leaf
serves one group for every 40 ps of its headroom, so that each spare flop has
its own 40 ps. The group takes the nearest qualifying leaf that has room for
it within the grid point's margin.

In runs r28 and r29, 120 of the 206 groups stand within 30 um of a qualifying leaf,
of the 603 leaves out of 652 that have the headroom. Leaves stand where registers are. Most of them lie in the rows above the
south SRAM row, where the read registers and the ring and settings units
are, and the band above them, mostly multipliers and adders, has about one
leaf per 10,000 um2. A grid point with no qualifying leaf within its margin
gets its group on free sites near the point, with no leaf beside it, because
the spread target comes first: every cell needs a group within reach, and
only a used spare flop needs a clock. Such a flop is clocked from the
nearest leaf, farther away, and the change that uses it must check that
leaf's clock pin slew with the longer wire (see the figures above).

The stage removes the fill and places the groups in free sites only, with
every start cell LOCKED so that none moves. A group fits within a 20 um box.
Spare cells may abut each other, but a free site is kept beside every start
cell: in trial r27 spare cells that abutted start flops took the access
points of their RESET_B pins, and the router's retry then moved the flops. A
tie cell keeps a free site on each side (flow/padding.tcl). Groups stay out of
every placement blockage: the gaps between the SRAM columns apart from their
mouths, and the strips along the macro pin edges. The fill is then
placed again, and the GDS is written from that database. Only the tie nets are
new, so routing is incremental (flow/eco_route.tcl) and nothing else is
repaired. The router takes up some start nets around the new wires again (668
in runs r28 and r29), and antenna repair may add diodes on them (six, one on a
clock leaf net). The stage lists those diodes and stops on any other change
to a start cell. Where detailed routing finds no access point on a start
cell's pin (DRT-1231), the groups beside that cell are removed rather than
the cell moved. Run r30 shows why the router takes those nets up (the flop
and the xnor2 have met1 shapes, and routed met1 crosses most free sites) and
tries three ways to keep diodes out. None of them keeps the spread target, so
the diodes stand as a missed target in signoff/pending.

Cost of a spare gate
~~~~~~~~~~~~~~~~~~~~

A spare gate put into a path adds its own delay and two wires, from the path
to the group and back, each up to the distance of the group.

+----------------------------------+------------------------+---------------------+
| Distance to the group (x plus y) | Each of the two wires  | Added delay at ss   |
+==================================+========================+=====================+
| 100 um                           | about 18 fF            | about 0.3 ns        |
+----------------------------------+------------------------+---------------------+
| 200 um                           | about 35 fF            | about 0.65 ns       |
+----------------------------------+------------------------+---------------------+

At 200 um the cost is about twice the worst setup slack of the mask-spread
database (+0.299 ns at func ss). Plan a change on paths with that much
slack, or use a nearer group. The control units have the denser grid for this
reason.

Using a group
~~~~~~~~~~~~~

A later change uses the groups in metal and via layers only:

#. Choose a complete group near the path, and check the path's slack against
   the cost above. scripts/spares_report lists the groups with their leaves.
#. Clear dont_touch on the spare cells that the change uses and on their tie
   net (``setDoNotTouch 0``), since OpenROAD refuses to connect or disconnect
   their pins otherwise (ODB-0369, ODB-0372).
#. Cut each input that the change needs from the group's tie net and connect
   it. Unused inputs stay tied. The outputs are unconnected and can be
   connected directly. An input that must be high goes to the conb_1's HI.
#. For the flop, connect CLK to a nearby leaf's net, such as the leaf that the
   group stands beside, and RESET_B to the reset net of a neighbouring
   register of the same domain (or to HI for a flop without reset). Connect
   SCE to scan_en, and splice the flop into a shortest chain of its clock
   between two neighbouring chain members, so that the clk chains stay within
   one flop of each other. Note that a leaf behind a clock gate clocks the
   flop only while the gate is enabled.
#. For a hold fix, put the clkdlybuf4s50_1 in the path.
#. Route the changed nets, and check the change with a [frozen] table that
   starts from build/spares/shaoxing_bft.odb and keeps base_layers.

base_layers asks for the same cells in the same places, fill included, so the
change can only reconnect spare cells and reroute. The spares database is
written with its fill final for this reason.

Running and checking the stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make spares`` runs after the spread stage, on a copy of the mask-spread
database:

#. ``signoff run signoff/shaoxing_bft-spares.toml --only parasitics -D
   stage=spread`` extracts the mask-spread database with the update's rules,
   for the leaves' slew.
#. flow/spares_eco.tcl lays out, places and routes the groups.
#. The stock finish and GDS steps write build/spares/shaoxing_bft.odb and
   build/spares/shaoxing_bft.gds.

You check the result with ``signoff run signoff/shaoxing_bft-spares.toml``. It
uses the locked limits, the kit update's extraction corners, and the modes
and crossing entries of shaoxing_bft-spread. equiv compares the database with
release 1.1's patched synthesis. The [frozen] table starts from the
mask-spread database and keeps the ports, pins, pin order, outline, logic,
placement and clock tree, with spare_* as the only exception.

This release has a change target of its own. No start cell may be added,
removed, resized or moved, and the spare cells are reported apart. Release
1.1's 1% budget beyond new logic does not apply, since there is no new logic.

scripts/spares_report checks the groups. It reports whether each group is
complete, the leaf of each group with its distance and slew headroom, and the
spread figures against both targets. The scan chains are those of release 1.1,
and no spare flop is on a chain. scripts/check_floorplan leaves unused spare
flops (spare_*, with Q driving nothing) out of its scan chain rule, and still
fails on a functional flop that is left off a chain.

Core-reset handshake ECO
------------------------

Release 1.2.1 mends the commit and snapshot handshakes across a core reset
(Shaoxing-BFT interface, Core reset during a request; Shaoxing-BFT plan,
Configuration crossing) by a functional ECO on the spare-cell database, with
the kit update in force. It needs fourteen new registers, more than the spare
groups can give beside the ring and settings registers, and the metal-only
flow of release 1.3 does not yet route clean, so the new cells are placed in
free sites and every layer changes. Three stages build it:

* ``make handshake_source`` copies the sources as ``make spread_source`` does
  and applies eco/mask_spread.patch, then eco/core_reset_handshake.patch.
* ``make handshake_synth`` synthesizes that copy. The netlist is the
  equivalence reference of shaoxing_bft-handshake.
* ``make handshake`` copies the spare-cell database, extracts it with the
  update's rules (``signoff run signoff/shaoxing_bft-handshake.toml --only
  parasitics -D stage=spares``) and runs flow/handshake_eco.tcl on it.

flow/handshake_eco.tcl finds every object by register name. Each new
register is an sdfrtp_1 (core_running an sdfrtp_4, for its five loads) beside
a register of the same clock leaf, reset and scan enable, named as the
patched synthesis names it, and each new gate stands beside the register that
it serves. The ring side's reset synchronizer, its bypass and its tie cell
stand beside the ring's own synchronizers, and rst_n and scan_mode reach
them through a buf_8 each, placed beside their nearest start load, so that
neither port net nor a new gate carries the long wire. The change is small enough to be
written in the script as kit cells:

+---------------------------------+----------------------------------------------+
| Cells                           | Function                                     |
+=================================+==============================================+
| settings.request_sync_filled    | Ones shifted in after the core reset, from a |
| (two stages), conb_1            | new tie cell                                 |
+---------------------------------+----------------------------------------------+
| settings.commit_armed,          | Set while the synchronized request is low    |
| settings.snapshot_armed,        | once the filled flag is high (and2b_1,       |
| and2b_1, or2_1 and and2_1 each  | or2_1). Every load of the synchronized       |
|                                 | request moves to its and with the armed flag |
+---------------------------------+----------------------------------------------+
| core_reset_ring (two stages),   | Reset synchronizer of rst_n on ring_clk,     |
| mux2_1, conb_1, buf_8 on rst_n  | bypassed in scan_mode                        |
| and on scan_mode                |                                              |
+---------------------------------+----------------------------------------------+
| ring.core_running_sync (two     | core_running                                 |
| stages)                         |                                              |
+---------------------------------+----------------------------------------------+
| ring.commit_closing[1:0],       | The acknowledge held two edges (or4_1). Only |
| ring.snapshot_closing[1:0],     | the open-request gate moves to it. The gate  |
| or4_1 each                      | that forms the request's next state and the  |
|                                 | holding copy's enable keep the acknowledge   |
+---------------------------------+----------------------------------------------+
| ring.commit_retry,              | The request's D pin moves from the start     |
| ring.snapshot_retry, and2b_1,   | design's next state to o21a_1, the retry's D |
| o21a_1, or3_1, and2_1, mux2_1   | comes from mux2_1 on core_running            |
| each                            |                                              |
+---------------------------------+----------------------------------------------+
| and2_1                          | held_gate's enable and core_running          |
+---------------------------------+----------------------------------------------+

A load moves from the synchronized request or answer one end load at a time,
followed through buffers and delay cells, so that a repair or hold buffer
that also feeds the next chain member's scan input stays on the old net, and
a buffer left without a load is removed. The start design's next state of
each request stays as it was and becomes an input of the new gates (request <= core_running and (next or retry without an
answer)), and it also stands for the served write in the retry's next state,
since it equals the write whenever no request is open. The script prints each
pin that it moves.

Scan, legalization, repair and routing are those of the mask-spread ECO. The
four clk registers go to four different clk chains chosen as there, and the
ten ring_clk registers to chain 7, each after its nearest chain member. A
splice over 100 um is driven by a buf_8 on each side, beside the chain member
and beside the new register. Every
start cell is locked while the new cells are legalized. Slew, capacitance and
setup of the new nets are repaired on the placement estimate, hold on the
start database's extraction, all within HANDSHAKE_BUDGET_PERCENT (1%) of the
standard cells beyond the new logic, and only nets whose pins changed are
routed again (flow/eco_route.tcl). Antenna repair runs with every placed cell
locked, and the diodes that it adds are then legalized with a free site each
side, as the new cells are. Unlocked, the diodes' legalization moved routed
cells off their wires, and a diode placed by the repair against its sink can
abut a tie cell (runs/r34_handshake.rst). A new gate's name ends in _cell, since a
netlist cannot hold a cell and a net of one name. A new register and its
output net take the database's escaped brackets
(settings.request_sync_filled\\[0\\]), because a bare bracket reads as a bus
bit once the name has passed through SPEF (runs/r35_handshake.rst).

You check the result with ``signoff run signoff/shaoxing_bft-handshake.toml``.
Its [frozen] table starts from build/spares/shaoxing_bft.odb and keeps the
ports, pin shapes, pin order, outline and logic, except the registers listed
there with their reasons: the new registers, every register whose next state
or clock enable reads one of them (about 2,450, most of them the programmed,
staging, active and holding copies behind the changed request and
acknowledge), and the scan successors of the splices. scripts/handshake_checks.sh runs the own checks:
the clock tree report with the update's extraction, the scan shift
simulation, eco_report against the spare-cell database with the 1% target
and the new logic counted apart, the floorplan check and the four-state
simulation of the patched copy.

All-beam veto ECO
-----------------

Release 1.3 adds CONTROL.all_beam_veto (Shaoxing-BFT interface, All-beam
veto) to the spare-cell database in the metal and via layers alone. Its stage
is outside the build: ``make veto`` and its sign-off ran at commit 6909ef2,
before release 1.2.1, and the files that this section names stay in the tree
as they were then. Every cell
of release 1.2 keeps its master, place and orientation, fill included, and no
cell or antenna diode is added. Spare cells are taken off their tie nets and
wired in, start nets are cut and joined where the new logic enters, and the
changed nets are routed again. ``make veto`` runs the stage on a copy of the
spare-cell database, and its result is build/veto/shaoxing_bft.odb and .gds
with the change list build/veto/veto_changes.tsv (instance, pin, old net, new
net).

New logic
~~~~~~~~~

flow/veto_eco.tcl finds every cell and net by query. A group is taken only
while it is complete and unused (every input of its 14 cells still on its tie
net), and each new register takes the nearest such group to the clock leaf
net of its neighbouring copy. spare_g070, the nearest group to the
control_gate leaf, is left out: once its cells are in use its tie net is
routed again, and the router could not reach spare_g070_buf/A beside a start
net in any seed or session (runs/r32_veto_route.rst).

+--------------------------------+-------------------------------+------------------------------+-----------------+
| Register or gate               | Spare cells                   | Clock leaf                   | Reset           |
+================================+===============================+==============================+=================+
| ring.prog_all_beam_veto        | sdfrtp of the group nearest   | leaf of ring.prog_mask_spread| RESET_B net of  |
|                                | the control_gate leaf         | (control_gate, ring_clk)     | prog_mask_spread|
+--------------------------------+-------------------------------+------------------------------+-----------------+
| settings.staged_all_beam_veto  | sdfrtp                        | leaf of staged_mask_spread   | RESET_B net of  |
|                                |                               | (staging_gate)               | the same flop   |
+--------------------------------+-------------------------------+------------------------------+-----------------+
| settings.cfg_all_beam_veto     | sdfrtp                        | leaf of cfg_mask_spread      | RESET_B net of  |
|                                |                               | (active_gate)                | the same flop   |
+--------------------------------+-------------------------------+------------------------------+-----------------+
| block_power.all_beam_veto      | sdfrtp and buf (drives the    | leaf of block_power.restart  | RESET_B net of  |
|                                | bit to the veto gates)        | (context_gate)               | cfg_mask_spread |
+--------------------------------+-------------------------------+------------------------------+-----------------+
| Veto gates                     | nand2_a, nand2_b, o21ai,      |                              |                 |
|                                | inv_a of the group nearest    |                              |                 |
|                                | block_power.trigger_valid     |                              |                 |
+--------------------------------+-------------------------------+------------------------------+-----------------+
| CONTROL bit 13 read-back       | nand2_a and mux2 of the       |                              |                 |
|                                | programmed copy's group       |                              |                 |
+--------------------------------+-------------------------------+------------------------------+-----------------+

The block context fields have no reset in the RTL, and the new context bit
takes the core reset net of the active copy that feeds it. Every new register
is clocked from the gated leaf of its copy, so the gate's enable is its load
condition and no hold mux is needed.

The veto gates compute D = old_D & !(veto & crossing[0] & crossing[1] &
crossing[2]) on the D input of block_power.trigger_valid, where old_D is the
net that drove it (block_decided and any crossing) and crossing[b] are the D
nets of block_power.trigger_crossing[b]. nand2_a takes crossing[0] and
crossing[1], nand2_b crossing[2] and the context bit, the o21ai ORs the two
and ANDs old_D, and the inverter restores the polarity.

Read-back follows release 1.1's mask_spread read-back. The a31o that drives
CONTROL bit 12 into ring.delay_line[3][4] gives the served-read decode (its
A3) and address bit 4 (its A1). A nand2 of the two drives the select of a
mux2, which passes the programmed copy into ring.delay_line[3][5] (CONTROL bit
13) in a served read of CONTROL and the old next state otherwise. The decode
is true only in a served read, never on idle bytes (VT-5). ID bit 4 returns to
the release 1.0 next state: ring.delay_line[2][4] takes the B_N net of the
nor2b with which release 1.1 cleared the bit, and that nor2b is left driving
nothing.

Each new flop is spliced into a chain of its clock ahead of the nearest flop
of that chain: the new flop takes that flop's SCD net, and the flop takes the
new flop's Q. Its SCE pin joins the SCE net of its neighbouring copy, which is
near; every SCE net carries scan_en. The programmed copy joins the ring_clk chain, and the
three clk flops go to three of the four clk chains that were one flop short,
one each, so the clk chains stay within one flop of each other. The clk chains
that were short do not pass the settings unit, so two of the splices reach
about 300 um.

Routing
~~~~~~~

Start wires stay where they are wherever the change allows it.

* A start net that loses pins keeps its wires, and flow/veto_trim.py cuts
  them off the lost pins in the DEF: it removes the contacts on each lost pin,
  then every wire, via and patch that led only to them, back to a junction or
  a kept pin. It stops on any DEF element that it does not parse and on a lost
  pin without a contact. Where the kept pins are no longer joined by what is
  left (the router had run a wire through the lost pin's li1), the parts are
  joined to the largest by bridges, nets between two anchors of the kind
  below, one on each part (on a small part the via may stand on a pin
  contact). Where a part has no room for an anchor, or fewer than two pins are
  kept, the net is routed whole instead, with the pins that it gains.
* A start net that gains pins (clock leaves, reset and scan-enable nets, the
  tapped crossing nets, the scan nets of the splices) keeps its wires, and
  each new pin is joined by a branch: a net of its own from the new pin to an
  anchor. The anchor is a via (M1M2_PR, M2M3_PR or M3M4_PR) from a met1, met2 or met3 wire of
  the start net up to a pad on the layer above, at least 0.6 um from the
  wire's ends, with the via's enclosure on the wire's layer 0.15 um and the pad
  0.2 um clear of every other start shape, nearest to the new pin (a met1 wire
  counts as 10 um further). The pad stands as a port of the branch net, so
  that the router ends the branch on it, and the splice adds the via and the
  branch's wires to the start net. A short between a branch and its own start
  net is where the two meet and is not a violation. A start net with no room
  for an anchor is routed whole.
* The new nets are routed whole.

flow/veto_route.py routes them in a session that reads the cut design as DEF.
Every other net is turned into special wiring of exactly its shapes, so that
the detailed router can neither move nor take up a start wire. Global routing
does not count special wiring of signal nets, so the met2 to met4 shapes of
the held wires are also given to it as blockages, except near the pins of the
nets being routed, whose guides would otherwise miss them. Global routing uses
met1 to met4: with met1 left out of the guides, the router could not reach
li1 pins under held met2 and left 95 violations, most of them shorts at pins
(trial r31). The router then also runs longer met1 pieces than pin stubs: up
to 64.5 um on the nets of trial r32 (the metal per layer of each routed net is
in the stage log and in build/veto/results/veto_metal.tsv), which VT-4 does
not allow; this is open.

Each round runs global routing, jumper-only antenna repair on the global
routes, and detailed routing (six iterations), and then checks antennas.
Clean nets are written out and held. A net over the antenna ratio goes back
to global routing with its wires dropped, as does every routed net beside a
violation that detailed routing leaves, with a new router seed, for up to four
rounds. A held start net that is still in the way of a routed net after the
last round is not taken up in the same session (that gave guides that miss its
pins, DRT-0218, trial r31): the session ends, and the next one, from the cut
DEF again, routes those start nets whole as well, with new guides and jumpers.
A supply net, or the start net that a branch joins, is never taken up.
``make veto`` runs at most three sessions and stops when a violation or an
antenna remains after the last round of the last one. A round that leaves the
same violations as the one before ends the session early, and a branch that
stays too close to its own start net gets another anchor, 3 um or more away,
in the next session. flow/veto_splice.py puts the routes, the branches and
the bridges, with their anchor vias, into the cut DEF, and flow/veto_final.tcl reads it back, stops on any instance
that differs from the spare-cell database, on any net over the antenna ratio
(a branch is judged there with the start net that it joins) and on any
unrouted net, and sets the dont_touch marks that the DEF does not carry. The
stock finish and GDS steps follow, with fill unchanged.

Timing at the insertion point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On sign-off's extraction of the spare-cell database (r29's, read in trial r31) at ss,
block_power.trigger_valid/D has +3.060 ns of setup slack and the crossing D
inputs +3.936, +4.092 and +4.293 ns. The veto chain adds two gate levels
(o21ai and the inverter) on the old_D path and the wire to a group 34 um away
and back, about 0.5 ns from the table in Cost of a spare gate. The crossing
nets take one extra load each over about 115 um, and the context bit travels
about 700 um through the group's buf_4 but changes only at bin 0. The
placement estimate of the patched design in trial r31 gives +2.56 ns at the insertion
point, against the 0.3 ns that releases 1.0 to 1.2 keep, so the plan's
fallback (a fifth flop sampled with trigger_valid) is not needed.
scripts/veto_timing judges the routed result on sign-off's extraction: setup
at the insertion point and on every other load of the tapped nets, and setup
and hold of the new flops and their scan splices. On the trial database of
r31, whose routing kept known violations, it gave +2.297 ns at the insertion
point and +0.752 ns as the worst setup on the tapped nets' other loads.

In trial r32 the stage finishes: the third session leaves 0 violations, and
flow/veto_final.tcl finds 0 nets over the antenna ratio on the spliced
design. Sign-off of that database fails electrical: five nets with long new
wires (up to 356 um) from weak drivers break the 1 ns slew
limit at ss (spare_g055_sdfrtp/Q, 1.652 ns and 128.4 fF against 115.4 fF, to
its scan splice 356 um away; the SCD branches from
settings.staged_phase_start[279] and block_power.noise_level[4]; _001940_ into
the read-back mux; block_power.crossing[2] into the veto gates). The fix, a
spare buffer of the used groups on each of these nets or scan splices nearer
the new flops, is open. Routing and the kit's DRC deck (m3.2) also fail at
two anchor vias on met3 wires, where the via's met3 enclosure comes within
0.095 um of another shape of the same net: the anchor check keeps the
enclosure clear of other nets only (runs/r32_veto_route.rst).

Sign-off
--------

``make signoff`` builds every stage to the GDS, runs
``signoff run signoff/shaoxing_bft.toml`` and then scripts/own_checks.sh, which
runs the project's own checks on the final database:

+--------------------+--------------------------------------------------------+
| Key                | Check                                                  |
+====================+========================================================+
| scan_shift         | scripts/scan_shift.sh, every chain flushed in          |
|                    | simulation                                             |
+--------------------+--------------------------------------------------------+
| four_state         | scripts/four_state.sh, no unknown control output after |
|                    | reset                                                  |
+--------------------+--------------------------------------------------------+
| clock_tree         | scripts/clock_tree_report with the sign-off run's      |
|                    | extracted parasitics, both modes, every corner         |
+--------------------+--------------------------------------------------------+
| hold_buffer_area   | scripts/hold_buffer_area against the database before   |
|                    | the tree's repair                                      |
+--------------------+--------------------------------------------------------+
| floorplan          | scripts/check_floorplan (outline, utilization, pin     |
|                    | sides, macros, chains, layers)                         |
+--------------------+--------------------------------------------------------+

Each check's log is kept in build/signoff/own/. A check that fails is
accepted only while signoff/pending lists its key, and the target fails
otherwise. The same file lists every open sign-off item as
shaoxing_bft:CHECK or shaoxing_bft:CHECK:ITEM with its figure. The
clock_tree check fails when the sign-off run wrote no extraction, because a
placement estimate is no sign-off figure.

On the ECO database the target then runs ``signoff run
signoff/shaoxing_bft-eco.toml``, scripts/clock_tree_report on that run's
extraction, scripts/scan_shift.sh and scripts/eco_report. Any failure of
these fails the target, and signoff/pending does not apply to them.

The configuration takes the database from build/final by default. While
working, ``-D stage=place`` (or cts, route) judges an earlier stage, and
``-D build=FOLDER`` another build folder. signoff/shaoxing_bft.toml lists the
clock-domain crossings (the commit and snapshot handshakes through sync_2ff,
the staging and holding copies that they qualify, the two reset
synchronizers in func mode, and the reset bypass of scan_mode in shift
mode), and allows the trigger-word bits that are 0 at BEAMS = 3 as constant
outputs.

Running the flow
----------------

The Makefile at the root runs OpenROAD-flow-scripts one stage at a time, each
in its own folder under build/.

+------------------------+------------------------+-----------------------------------+
| Target                 | Folder                 | Main result                       |
+========================+========================+===================================+
| make views             | build/views            | SRAM run-time views               |
+------------------------+------------------------+-----------------------------------+
| make synth             | build/synth            | shaoxing_bft.v                    |
+------------------------+------------------------+-----------------------------------+
| make floorplan         | build/floorplan        | shaoxing_bft.odb                  |
+------------------------+------------------------+-----------------------------------+
| make place             | build/place            | shaoxing_bft.odb                  |
+------------------------+------------------------+-----------------------------------+
| make cts, route, final | build/cts, build/route,| shaoxing_bft.odb (and .gds after  |
|                        | build/final            | final)                            |
+------------------------+------------------------+-----------------------------------+
| make check-floorplan   |                        | The floorplan check below         |
+------------------------+------------------------+-----------------------------------+
| make early, signoff    | build/signoff          | signoff run, early or whole, and  |
|                        |                        | the own checks (Sign-off)         |
+------------------------+------------------------+-----------------------------------+
| make image             | runs/img               | placement.png of the placed       |
|                        |                        | design                            |
+------------------------+------------------------+-----------------------------------+

A stage runs again only when the content of its inputs changes.
scripts/stage.sh hashes the input files, the stage's command, the variables
given on make's command line and the tool versions into build/STAGE/stamp, and
skips the stage while the stamp matches.
File dates are never used, because the checkout is laid anew in every session
while build/ is kept. A stage that runs starts from an empty folder. Every
stage uses 8 threads (THREADS in the Makefile). Global placement has no seed,
and detailed routing takes the fixed seed OR_SEED.

The flow repairs at two corners, ss_100C_1v60 and ff_n40C_1v95, with the SRAM
view in both. Synthesis maps against the slow corner. It uses ABC's area
script (which maps for delay), no adder map and SYNTH_ARGS = -noabc. At five
beams the stock script with the adder map gave half the cells but left a
25.8 ns path in the beam power accumulator, where this mapping had 2 ns to
spare before placement.

Unpacked arrays are mapped to one register per element before synthesis
starts (flow/synth_memories.tcl, run as SYNTH_CANONICALIZE_TCL). Otherwise the
Yosys memory passes widen an array that is written whole every cycle
(product_real, product_imag, store, energy, delay_line) into a few long words,
and each flop is named after its word and bit instead of its element and bit.
The sign-off rtl check pairs registers by name first, so a widened
product_imag[1][0], which holds antenna 4, would be compared with the RTL's
product_imag[1][0] of antenna 1.

Placement
~~~~~~~~~

The placement stage runs global placement (timing and routability driven, at
a density of 0.5), the SRAM register moves, repair_design, detailed placement
and repair_timing at both corners. POST_FLOORPLAN_TCL runs scan_replace ahead
of the power grid, so every flop is already a scan flop when the design is
placed and placed timing includes the scan multiplexers. The chains are
stitched after global placement (see Scan). scan_replace turns the 6,568 sequential cells from 144,796
um2 into 195,254 um2, 12.7% of the synthesized cell area, which the outline
leaves room for. conb_1 cells get a site of padding on each side before every
legalization, because they break npc.2 beside some cells. After repair, every
new cell is joined to the supplies.

Floorplan check
~~~~~~~~~~~~~~~

scripts/check_floorplan holds the placed database and flow/config.mk to the
floorplan. It prints each item and exits with 1 if any fails. You run it as
make check-floorplan, or directly with a database and a synthesis report.

+-------------------+----------------------------------------------------------+
| Item              | Rule                                                     |
+===================+==========================================================+
| outline           | Die width to height 3:2 within 0.5%                      |
+-------------------+----------------------------------------------------------+
| utilization       | Synthesized area over core area 44% within one point     |
+-------------------+----------------------------------------------------------+
| macro count       | Banks 0 to 7, numbered from the instance names           |
+-------------------+----------------------------------------------------------+
| macro rows        | Banks 0-3 R0 in the south row, 4-7 MX above them, fixed, |
|                   | gaps of 60 um within 1 um                                |
+-------------------+----------------------------------------------------------+
| macro edges       | Outer channels 90 to 120 um, top edges 0.8 um above a    |
|                   | multiple of 6.9 um, no row under 14 um beside a macro,   |
|                   | manufacturing grid                                       |
+-------------------+----------------------------------------------------------+
| keep-outs         | Each gap blocked over 60 to 90% of the macro height,     |
|                   | cells on at most 10% of the blocked area                 |
+-------------------+----------------------------------------------------------+
| macro edge strips | A hard blockage at least 6 um deep along both pin edges  |
|                   | of each macro, with no cell in it                        |
+-------------------+----------------------------------------------------------+
| pin sides         | spec_* west and trig_* east inside the central band,     |
|                   | all other ports south, clk within 30 um of the middle,   |
|                   | no pin above met4                                        |
+-------------------+----------------------------------------------------------+
| read address      | Registers of one bank within 40 um of their mouth        |
+-------------------+----------------------------------------------------------+
| read registers    | Every dout1 pin reaches its own register within 50 um    |
+-------------------+----------------------------------------------------------+
| write registers   | Every din0 pin is driven by its own register within      |
|                   | 50 um                                                    |
+-------------------+----------------------------------------------------------+
| SRAM input nets   | Every net of an SRAM input pin but the clocks spans at   |
|                   | most 150 um (half perimeter of its pins). r09's placement|
|                   | fails it on 319 of 440 pins                              |
+-------------------+----------------------------------------------------------+
| routing layers    | MIN_ROUTING_LAYER met1 and MAX_ROUTING_LAYER met4, no    |
|                   | signal wire above met4, met5 only supply                 |
+-------------------+----------------------------------------------------------+
| power grid        | Every supply pin connected, met5 straps across each SRAM |
+-------------------+----------------------------------------------------------+
| scan flops        | Every flop a scan flop when scan.tcl is in the flow      |
+-------------------+----------------------------------------------------------+
| placed area       | Cells and macros under 60% of the core after placement   |
+-------------------+----------------------------------------------------------+
| scan chains       | SCAN_CHAINS chains from scan_in[i] to scan_out[i], each  |
|                   | flop on exactly one, clk on all but the last chain and   |
|                   | ring_clk on the last, no chain ending on a first_stage,  |
|                   | clk lengths within one, every SCE on scan_en. Fails      |
|                   | when flow/config.mk sets no SCAN_CHAINS                  |
+-------------------+----------------------------------------------------------+
