Shaoxing-BFT plan
=================

Shaoxing-BFT is the frequency-domain beamforming self-trigger of an
air-shower radio station. The station digitizes eight antennas at 165 MS/s,
and an upstream channelizer delivers 50%-overlapped 256-point spectra, of
which the 64 bins from about 31 to 72 MHz reach this block. For every bin the
block forms BEAMS beams from the eight antennas, accumulates each beam's power
over the bins that are not masked as interference, and sends a trigger word
when a beam's block power rises above its tracked noise level. The block runs
on sky130hd at 82.5 MHz (12.121 ns, half the ADC rate) with eight 256x32
SRAMs.

This page is the specification of the implementation: its rates, pipeline,
units, clocking, floorplan and budgets. What is seen at the ports and in the
registers, with the arithmetic bit by bit, is in the interface page
(interface.rst). The review of this plan is in design_review.rst.

Rates
-----

One block is one spectrum of each antenna, 64 bins each, and arrives as 64
beats of 256 bits (eight complex 16+16-bit bins of one antenna). A new block
can arrive every 64 cycles (0.776 us). The block reads one bin of all eight
antennas per cycle, so it takes one block every 64 cycles at any beam count,
with no idle cycle. The stream has no backpressure, so every stage runs at one
bin per cycle.

Pipeline
--------

Edges count from the rising edge that takes a block's last beat (edge 0). The
block's read starts at edge 2 (R in the unit descriptions below), and bin m
runs m cycles behind bin 0.

+------+------------------------------------------------------------+---------------------------+
| Edge | Stage (bin 0)                                              | Unit                      |
+======+============================================================+===========================+
| 0    | Port register takes the last beat and its sideband         | spectrum_input            |
+------+------------------------------------------------------------+---------------------------+
| 1    | Rotated words land in the bank write registers             | corner_turn               |
+------+------------------------------------------------------------+---------------------------+
| 2    | SRAMs write the last beat; read address of bin 0 launches  | corner_turn,              |
|      |                                                            | read_sequencer            |
+------+------------------------------------------------------------+---------------------------+
| 3    | SRAMs sample the read address on port 1                    | sram_bank                 |
+------+------------------------------------------------------------+---------------------------+
| 4    | Read registers take port 1 data (driven after the falling  | sram_bank                 |
|      | edge)                                                      |                           |
+------+------------------------------------------------------------+---------------------------+
| 5    | Read rotator and requantizer, 8 x (4+4) bits; weights      | corner_turn, requantizer, |
|      |                                                            | phase_generator           |
+------+------------------------------------------------------------+---------------------------+
| 6    | Complex products of sample and weight                      | beam_former               |
+------+------------------------------------------------------------+---------------------------+
| 7    | Sum over the eight antennas                                | beam_former               |
+------+------------------------------------------------------------+---------------------------+
| 8    | Power re^2 + im^2; bin mask decided                        | beam_power, rfi_mask      |
+------+------------------------------------------------------------+---------------------------+
| 9    | Masked 32-bit accumulate                                   | beam_power                |
+------+------------------------------------------------------------+---------------------------+
| 72   | Bin 63 accumulated                                         | beam_power                |
+------+------------------------------------------------------------+---------------------------+
| 73   | Threshold compare, trigger word formed                     | beam_power,               |
|      |                                                            | trigger_output            |
+------+------------------------------------------------------------+---------------------------+
| 74   | trig_valid rises from the FIFO output register             | trigger_output            |
+------+------------------------------------------------------------+---------------------------+
| 75   | Word transferred with trig_ready high                      |                           |
+------+------------------------------------------------------------+---------------------------+

The latency limit is 80 cycles from the last beat to the transfer. The design
budget is 76, and the pipeline above gives 75. The corner turn is fixed by the
limit: the 64 bins of a block are read in 64 cycles, and the read cannot start
before the last beat is written, so 66 of the 75 cycles are the write, the
read and the accumulation. A stage may be split only while the total stays
within 76.

Slot and bank mapping
~~~~~~~~~~~~~~~~~~~~~

Bin m = 8g + k of antenna a of a block in slot s (block number mod 4) is
written to bank (k + a) mod 8 at address {s, g, a} (2 + 3 + 3 bits). A beat
therefore writes one word in each of the eight banks, all at the same address,
and the write rotator turns the beat's eight words by a. The read of bin m
finds antenna a in bank (k + a) mod 8 at address {s, g, a}, so bank j reads
address {s, g, (j - k) mod 8}, and the read rotator turns the eight read words
back by k. Port 0 of each SRAM only writes, with every byte mask set, and
port 1 only reads. A slot is written only while its block fills, so a read
never meets a write at the same address.

Units
-----

Each unit is one module in one file under rtl/. BEAMS is the one sizing
parameter (3 to 5).

+------------------+---------------------------------------------------------------+
| Module           | Function                                                      |
+==================+===============================================================+
| shaoxing_bft     | Top: ports, reset synchronizers, scan ports                   |
+------------------+---------------------------------------------------------------+
| spectrum_input   | Port register, block tracking, received-beat mask, counters   |
+------------------+---------------------------------------------------------------+
| corner_turn      | Write rotator, bank write registers, read rotator             |
+------------------+---------------------------------------------------------------+
| sram_bank        | sky130_sram_1kbyte_1rw1r_32x256_8 with its read register (x8) |
+------------------+---------------------------------------------------------------+
| read_sequencer   | Read start, per-bank read addresses, bin counter, block       |
|                  | boundary and in-flight tracking                               |
+------------------+---------------------------------------------------------------+
| requantizer      | Per-antenna shift, rounding and saturation to 4+4 bits        |
+------------------+---------------------------------------------------------------+
| phase_generator  | Phase accumulator and quarter-wave sine table (BEAMS x 8)     |
+------------------+---------------------------------------------------------------+
| beam_former      | Complex multiply and antenna sum (BEAMS)                      |
+------------------+---------------------------------------------------------------+
| beam_power       | Power, masked accumulator, noise level, compare (BEAMS)       |
+------------------+---------------------------------------------------------------+
| rfi_mask         | Antenna-summed power, running median per bin, band mean, mask |
+------------------+---------------------------------------------------------------+
| trigger_output   | Trigger word, 4-word FIFO, valid/ready port                   |
+------------------+---------------------------------------------------------------+
| ring_node        | Ring frames, programmed setting, holding copy (ring_clk)      |
+------------------+---------------------------------------------------------------+
| config_registers | Staging and active setting, status counters, holding          |
|                  | registers (clk)                                               |
+------------------+---------------------------------------------------------------+
| clock_gate       | sky130_fd_sc_hd__sdlclkp with its test enable on scan_en      |
+------------------+---------------------------------------------------------------+
| sync_2ff         | Two-stage synchronizer                                        |
+------------------+---------------------------------------------------------------+
| reset_sync       | Reset synchronizer, bypassed in scan_mode                     |
+------------------+---------------------------------------------------------------+

Setting hand-over inside the clk domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

config_registers holds the active setting and loads it from the staging copy.
The datapath tells it when blocks start, so that every block sees one
setting.

+----------------+-----------------------------------------------------------------+
| Signal         | Meaning                                                         |
+================+=================================================================+
| read_start     | High in the cycle that ends at edge R, where a block's bin 0    |
|                | read address launches                                           |
+----------------+-----------------------------------------------------------------+
| block_boundary | High in the cycle that ends at edge R+2, where bin 0 enters the |
|                | read registers                                                  |
+----------------+-----------------------------------------------------------------+
| pipeline_idle  | High while no block is in flight (from R to its trigger         |
|                | decision), low in any cycle with read_start high                |
+----------------+-----------------------------------------------------------------+
| restart_taken  | High in the cycle that ends at the edge where beam_power takes  |
|                | cfg_restart into the block's context                            |
+----------------+-----------------------------------------------------------------+

A staging copy kept at edge K arms a load at the first read start after K,
and the active setting loads at that block's boundary edge (R+2). The
requantizer and the phase generators use the active setting directly from
R+2 to R+65, and the next boundary is at least 64 cycles later, so they need
no copy of it. The mask, compare and trigger stages take their few fields
into a block context when bin 0 passes them. With no block in flight the kept
copy loads on the next edge. cfg_restart is set by a load that changes a
field of the restart list (interface page, Noise level and compare) and by a
core reset, and is cleared by restart_taken.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The programmed setting lives in ring_node, in the ring_clk domain, and the
staging and active copies in config_registers, in the clk domain. Commit and
snapshot each use a four-phase request and acknowledge through sync_2ff, whose
idle state is the reset state of both sides. The staging copy takes the
programmed setting with an enable that follows the synchronized request, and
the ring side's holding copy takes the clk side's holding registers with an
enable that follows the synchronized acknowledge, so both are held data
qualified by a synchronizer.

A ring reset clears the programmed setting and the request at once, but the
clk side sees the request fall only two or three edges later. A staging copy
taken at edge E is therefore kept only if the synchronized request is still
high at E+3, and neither the active load nor the acknowledge happens before.

A core reset clears the clk side's half of a handshake at once, while the ring
side may hold the old acknowledge in its synchronizer for two more ring_clk
edges. From release 1.2.1 on, eco/core_reset_handshake.patch closes that gap.
The ring side has its own reset_sync on rst_n (core_reset_ring), whose output
passes one more sync_2ff (core_running) before any ring logic reads it. While
core_running is low, ring_node withdraws an open request and marks it for a
retry, and it raises the request again once core_running is high and the old
acknowledge has fallen. The acknowledge synchronizer and core_running can
resolve a reset one ring_clk edge apart, so a request counts as open for two
edges after its acknowledge falls (commit_closing and snapshot_closing), and a
reset that cleared the acknowledge is always seen while the request is still
open. The holding copy loads only while core_running is high. On the clk side,
after a core reset, config_registers takes a request only once it has seen it
low (commit_armed and snapshot_armed). The request synchronizers are cleared
by the same reset, so a low counts only once they have refilled from the
ring side, two clk edges after the reset ends (request_sync_filled). The clk
side therefore never answers a
request that the ring side may still close on an older acknowledge, and the
holding registers never change while held_gate can load them.

+--------------------------------------+----------+------------+-------------------------------------------+
| Register                             | Clock    | Reset      | Function                                  |
+======================================+==========+============+===========================================+
| core_reset_ring.first_stage,         | ring_clk | rst_n      | Reset synchronizer of the core reset in   |
| core_reset_ring.second_stage         |          |            | the ring domain, bypassed in scan_mode    |
+--------------------------------------+----------+------------+-------------------------------------------+
| ring.core_running_sync (two stages)  | ring_clk | ring_rst_n | core_running, read by the ring logic      |
+--------------------------------------+----------+------------+-------------------------------------------+
| ring.commit_retry,                   | ring_clk | ring_rst_n | Request withdrawn by a core reset, to be  |
| ring.snapshot_retry                  |          |            | raised again                              |
+--------------------------------------+----------+------------+-------------------------------------------+
| ring.commit_closing[1:0],            | ring_clk | ring_rst_n | Acknowledge delayed by one and two edges, |
| ring.snapshot_closing[1:0]           |          |            | part of the open request                  |
+--------------------------------------+----------+------------+-------------------------------------------+
| settings.request_sync_filled[1:0]    | clk      | rst_n      | Ones shifted in after the core reset, so  |
|                                      |          |            | that the request synchronizers have       |
|                                      |          |            | refilled when the second is high          |
+--------------------------------------+----------+------------+-------------------------------------------+
| settings.commit_armed,               | clk      | rst_n      | Request seen low since the core reset,    |
| settings.snapshot_armed              |          |            | counted once the synchronizer has refilled|
+--------------------------------------+----------+------------+-------------------------------------------+

Neighbour masking (map version 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds CONTROL.mask_spread (interface page, Bin mask and Map
versions). Release 1.0's two databases, the frozen one and its kit-update
ECO, carry map version 1. The mask-spread database is built from the
kit-update ECO database by a functional ECO and carries map version 2. The
change lives in eco/mask_spread.patch, which ``make spread_source`` applies to
a copy of rtl/, tb/, model/ and tests/, so that the files in the tree still
build release 1.0.

The change stays inside the compare stage of rfi_mask, so the latency stays
75 cycles. While bin m is compared with the scaled mean, the rotating median
store already holds bin m+1's old median at its read port, so the next bin's
mask is formed in the same cycle from that read, taken after the gate that
reads the store as 0 until the first block after a core reset has been
written. The previous bin's mask is a register. The bin tags gate the
previous-bin term at bin 0 and the next-bin term at bin 63. mask_spread is
taken into the block context at bin 0, in the same gated register as the
scaled mean, so a commit at the next block's boundary cannot reach bins 60
to 63.

+--------------------------------+----------+-----------------------------------------------+
| Register                       | Clock    | Function                                      |
+================================+==========+===============================================+
| ring.prog_mask_spread          | ring_clk | Programmed copy, CONTROL bit 12               |
+--------------------------------+----------+-----------------------------------------------+
| settings.staged_mask_spread    | clk      | Staging copy, crosses with the other fields   |
+--------------------------------+----------+-----------------------------------------------+
| settings.cfg_mask_spread       | clk      | Active copy, in the restart comparison        |
+--------------------------------+----------+-----------------------------------------------+
| interference.spread            | clk      | Block context, taken at bin 0                 |
+--------------------------------+----------+-----------------------------------------------+
| interference.previous_mask     | clk      | Previous bin's own mask                       |
+--------------------------------+----------+-----------------------------------------------+

The ECO (``make spread``, flow/spread_eco.tcl) adds these five registers and
the logic difference of eco/mask_spread_delta.v to the kit-update ECO
database with the kit update in force. Each new register sits beside a
register of its own clock leaf, reset and scan enable, and is spliced into a
scan chain of its clock after its nearest member. The four clk registers go
to four different clk chains, the shortest first, so the clk chains stay
within one flop of each other. The new cells take free sites beside the
pins that they serve, and no start cell moves. The design target is that
fewer than 1% of the standard cells beyond the new logic are added, removed,
resized or moved. Sign-off level shaoxing_bft-spread holds the result to the
same limits as release 1.0.

All-beam veto (map version 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds spare-cell groups to the mask-spread database without
changing its function, so it keeps map version 2 (Physical design, Spare-cell
groups). Release 1.3 adds CONTROL.all_beam_veto (interface page, All-beam veto
and Map versions) to the spare-cell database in the metal and via layers alone
and carries map version 3. The change lives in eco/all_beam_veto.patch, which
``make veto_source`` applies on top of eco/mask_spread.patch to a copy, so the
tree's rtl/ still builds release 1.0. The physical side of the ECO is in the
physical design page, and the sign-off level is shaoxing_bft-veto.

Every new register is the sdfrtp_1 of a spare group, so every one has a
reset.

+--------------------------------+----------+--------------+------------+-----------------------------------------------+
| Register                       | Clock    | Clock gate   | Reset      | Function                                      |
+================================+==========+==============+============+===============================================+
| ring.prog_all_beam_veto        | ring_clk | control_gate | ring_rst_n | Programmed copy, CONTROL bit 13, beside the   |
|                                |          |              |            | CONTROL programmed copy                       |
+--------------------------------+----------+--------------+------------+-----------------------------------------------+
| settings.staged_all_beam_veto  | clk      | staging_gate | rst_n      | Staging copy, crosses with the other fields   |
+--------------------------------+----------+--------------+------------+-----------------------------------------------+
| settings.cfg_all_beam_veto     | clk      | active_gate  | rst_n      | Active copy, not in the restart comparison    |
+--------------------------------+----------+--------------+------------+-----------------------------------------------+
| block_power.all_beam_veto      | clk      | context_gate | rst_n      | Block context, taken at bin 0. Unlike the     |
|                                |          |              |            | other context fields it has a reset, because  |
|                                |          |              |            | the spare flop that holds it has one          |
+--------------------------------+----------+--------------+------------+-----------------------------------------------+

The field takes the path of every other CONTROL field. The pair
ring.prog_all_beam_veto to settings.staged_all_beam_veto joins the qualified
crossing of the programmed setting (see Configuration crossing), and the
crossing list of shaoxing_bft-veto names it. The active copy loads with the
rest of the setting but stays out of the restart comparison, so a change of
the veto alone leaves cfg_restart clear. block_power takes the active copy
into its block context at bin 0, beside the enables. A commit of the veto
therefore applies from the first block whose read starts after the edge that
keeps the staging copy, and blocks already in flight finish with the old
value.

The veto gates the D input of block_power.trigger_valid, whose other terms are
block_decided and any crossing, in the cycle whose context still belongs to
the deciding block. A beam crosses only when it is enabled, so at BEAMS = 3
the veto term is the context's veto bit and the three crossing bits::

    trigger_valid <= block_decided && crossing != 3'b000
                     && !(all_beam_veto && crossing == 3'b111);

The veto must not gate anything after trigger_valid. With blocks 64 cycles
apart, the context takes the next block's fields at edge 73, the same edge at
which trigger_valid rises for the deciding block, so a gate on trigger_valid
or on the FIFO push would read the next block's veto. With trigger_valid low,
trigger_output neither pushes a word nor counts one as sent or lost, while
block_decided still starts the noise and warm-up update. The change adds no
stage, and the latency stays 75 cycles.

Clocks, resets and modes
------------------------

+---------+----------+----------+-----------------------------+
| Clock   | Port     | SDC name | Period                      |
+=========+==========+==========+=============================+
| Core    | clk      | clk      | 12.121 ns (func), 50 ns     |
|         |          |          | (shift)                     |
+---------+----------+----------+-----------------------------+
| Ring    | ring_clk | ring_clk | 100 ns (func), 50 ns        |
|         |          |          | (shift), asynchronous to clk|
+---------+----------+----------+-----------------------------+

The modes are func and shift. In shift, scan_mode and scan_en are 1 and both
clocks run at 20 MHz. Every flop is a scan flop. The shift constraints hold
only scan_mode by case analysis and time scan_en as an input, so that both
values of scan_en are timed. Clock gates are sky130_fd_sc_hd__sdlclkp cells
with their test enable on scan_en. In scan_mode the flops' asynchronous resets
follow the reset ports directly. There are eight chains: chains 0 to 6 hold
clk flops and chain 7 holds ring_clk flops, so no chain crosses a domain.

Size
----

The specification plans 39,000 cells and lets BEAMS (three to five) set the
size. The first synthesis, with the flow's delay-oriented mapping
(flow/config.mk), gave the following logic cells (sign-off's size check,
buffers and ties aside):

+-------+-------------+-----------+
| BEAMS | Logic cells | Registers |
+=======+=============+===========+
| 4     | 70,395      | 7,689     |
+-------+-------------+-----------+
| 3     | 56,811      | 6,522     |
+-------+-------------+-----------+

BEAMS = 3 comes nearest the planned count and is the build's value. No
setting comes near 39,000. The plan's estimate of about 32,000 cells at four
beams left out three costs that the RTL shows. Each beam needs two 12-bit
squares per bin (about 1,300 cells a beam), the delay-oriented mapping uses
about 1.5 times the cells of an area mapping for a few percent more area,
and the configuration (programmed, staging and active copies of 1,057 bits
with the restart comparator, and two holding copies) takes about 8,000 cells
against 5,000 planned. The same RTL mapped for area gives about 37,000 cells
at three beams.

Floorplan, clock tree and power grid
------------------------------------

The die is a 3:2 rectangle sized for 44% utilization at the floorplan
(synthesized cells and the eight macros over the core area). The outline was
derived from the first synthesis at BEAMS = 3 and is fixed at RTL freeze. The
synthesis at freeze (1,921,606 um2, of which 1,525,700 um2 are SRAM) gives the
starting utilization below. The derivation, the macro and pin placement, the
power grid, the clock tree and the constraints are in physical.rst.

+------------------------------+-------------------------------------------+
| Item                         | Size                                      |
+==============================+===========================================+
| Die                          | 2586.72 x 1724.48 um, 4,460,732 um2       |
+------------------------------+-------------------------------------------+
| Core                         | 2566.34 x 1702.72 um at (10.12, 10.88),   |
|                              | 4,369,758 um2                             |
+------------------------------+-------------------------------------------+
| Starting utilization         | 43.98% (synthesized cells and macros      |
|                              | over the core)                            |
+------------------------------+-------------------------------------------+
| SRAM rows                    | Banks 0-3 south (R0), banks 4-7 north     |
|                              | (MX), port 1 edges facing the band        |
+------------------------------+-------------------------------------------+
| Outer channels               | 103.0 um (south) and 105.1 um (north)     |
+------------------------------+-------------------------------------------+
| Gaps between macro columns   | 59.8 to 60.3 um, kept as routing channels |
+------------------------------+-------------------------------------------+
| Central band                 | 699.6 um high                             |
+------------------------------+-------------------------------------------+
| Pins                         | 279 west (spectrum), 66 east (trigger),   |
|                              | 40 south (clocks, resets, ring, scan)     |
+------------------------------+-------------------------------------------+

The clk tree enters at the middle of the south edge. A root buffer at the pin
drives band stages about 850 um north, at the middle of the band, and a south
stage for the south channel, and three levels of buffers below them reach the
flops, the clock gates and the SRAM clock pins. An ideal tree reaches the far
banks in about 2.8 ns at ss, so the design targets are 3.3 ns insertion and
0.4 ns skew against the 3.5 ns and 0.6 ns limits. The grid has met1 rails,
met4 straps over the standard cells and met5 straps across the core that
cross each SRAM's met4 supply pins.

Budgets
-------

+---------------------------------------+--------------+----------------------------------+
| Item                                  | Limit        | Design target                    |
+=======================================+==============+==================================+
| Setup, ss 100C 1.60 V, 5% OCV, 0.35 ns| 0 ns         | +0.3 ns after routing; -0.6 ns   |
| uncertainty                           |              | at placement                     |
+---------------------------------------+--------------+----------------------------------+
| Hold, ff, 0.05 ns uncertainty         | 0 ns         | 0 ns in both modes               |
+---------------------------------------+--------------+----------------------------------+
| SRAM read, falling edge to read       | half cycle,  | read register within 50 um of    |
| register                              | 6.06 ns      | dout1                            |
+---------------------------------------+--------------+----------------------------------+
| Trigger latency, port ready           | 80 cycles    | 76 cycles (75 built)             |
+---------------------------------------+--------------+----------------------------------+
| Hold buffer area                      | 8% of cell   | 5%                               |
|                                       | area         |                                  |
+---------------------------------------+--------------+----------------------------------+
| Insertion delay, skew                 | 3.5 ns,      | 3.3 ns, 0.4 ns                   |
|                                       | 0.6 ns       |                                  |
+---------------------------------------+--------------+----------------------------------+
| Static IR drop per rail               | 3%           | 2%                               |
+---------------------------------------+--------------+----------------------------------+

SRAM slack figures rest on typical-only models and are estimates.

References
----------

* L. R. D'Addario, ATA Memo No. 40, Processing Architectures for Complex
  Gain Tracking, section 3 and its Figure 1: the phase generator driving a
  quarter-wave table, here cut to a 12-bit phase, a 6-bit table address and
  5-bit weights.
* G. S. Foster, Large-N Correlator Systems for Low Frequency Radio Astronomy,
  sections 2.1.5 and 2.2: equalization and requantization to 4 bits ahead of
  the multipliers, and section 2.1.6: the corner turn.
