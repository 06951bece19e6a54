Shaoxing-BFT interface
======================

Shaoxing-BFT takes spectra of eight antennas on a 256-bit stream, forms BEAMS
beams for every bin, and sends a 64-bit trigger word for each block in which a
beam's power rises above its noise level. It is configured over a byte-wide
register ring. This page gives everything that can be seen at the ports and in
the registers. The build has BEAMS = 3 (see the plan for the choice).

Ports
-----

+-------------------+-----+-------+----------+-------------------------------------------+
| Port              | Dir | Width | Clock    | Function                                  |
+===================+=====+=======+==========+===========================================+
| clk               | in  | 1     |          | Core clock, 82.5 MHz                      |
+-------------------+-----+-------+----------+-------------------------------------------+
| rst_n             | in  | 1     | async    | Core reset, active low                    |
+-------------------+-----+-------+----------+-------------------------------------------+
| spec_valid        | in  | 1     | clk      | A beat is present                         |
+-------------------+-----+-------+----------+-------------------------------------------+
| spec_data         | in  | 256   | clk      | Eight complex bins of one antenna         |
+-------------------+-----+-------+----------+-------------------------------------------+
| spec_antenna      | in  | 3     | clk      | Antenna a of the beat                     |
+-------------------+-----+-------+----------+-------------------------------------------+
| spec_group        | in  | 3     | clk      | Bin group g of the beat                   |
+-------------------+-----+-------+----------+-------------------------------------------+
| spec_block        | in  | 16    | clk      | Block number of the beat                  |
+-------------------+-----+-------+----------+-------------------------------------------+
| trig_valid        | out | 1     | clk      | A trigger word is offered                 |
+-------------------+-----+-------+----------+-------------------------------------------+
| trig_data         | out | 64    | clk      | Trigger word                              |
+-------------------+-----+-------+----------+-------------------------------------------+
| trig_ready        | in  | 1     | clk      | The controller takes the word             |
+-------------------+-----+-------+----------+-------------------------------------------+
| ring_clk          | in  | 1     |          | Ring clock, 10 MHz, asynchronous to clk   |
+-------------------+-----+-------+----------+-------------------------------------------+
| ring_rst_n        | in  | 1     | async    | Ring reset, active low                    |
+-------------------+-----+-------+----------+-------------------------------------------+
| ring_rx_valid     | in  | 1     | ring_clk | A ring byte is present                    |
+-------------------+-----+-------+----------+-------------------------------------------+
| ring_rx_data      | in  | 8     | ring_clk | Ring byte from the previous node          |
+-------------------+-----+-------+----------+-------------------------------------------+
| ring_tx_valid     | out | 1     | ring_clk | A ring byte is sent                       |
+-------------------+-----+-------+----------+-------------------------------------------+
| ring_tx_data      | out | 8     | ring_clk | Ring byte to the next node                |
+-------------------+-----+-------+----------+-------------------------------------------+
| scan_mode         | in  | 1     | static   | Test mode, 0 in functional operation      |
+-------------------+-----+-------+----------+-------------------------------------------+
| scan_en           | in  | 1     | clk      | Scan shift enable, 0 in functional        |
|                   |     |       |          | operation                                 |
+-------------------+-----+-------+----------+-------------------------------------------+
| scan_in           | in  | 8     | clk,     | Scan chain inputs (chain 7 on ring_clk)   |
|                   |     |       | ring_clk |                                           |
+-------------------+-----+-------+----------+-------------------------------------------+
| scan_out          | out | 8     | clk,     | Scan chain outputs (tied low in the RTL,  |
|                   |     |       | ring_clk | driven by the chains in the layout)       |
+-------------------+-----+-------+----------+-------------------------------------------+

All ports are sampled or driven on the rising edge of their clock. Hold
scan_mode and scan_en low in functional operation.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer. Call R the first rising edge of the clock at which the reset
input is sampled high. The logic behind the reset stays in reset at R and at
R+1, and runs from R+2 on. A beat or ring byte sampled at R or R+1 is ignored,
and the one sampled at R+2 is the first that is taken. Hold rst_n low for at
least one clk cycle, so that the ring side sees the core reset too.

A reset of one domain leaves the other running.

+-----------------------------+--------------------------------+--------------------------------+
| Item                        | rst_n (core)                   | ring_rst_n (ring)              |
+=============================+================================+================================+
| Spectrum port               | Beats ignored. No block is     | Unaffected                     |
|                             | filling and no slot is busy.   |                                |
+-----------------------------+--------------------------------+--------------------------------+
| Blocks in flight, trigger   | Discarded. trig_valid is low   | Unaffected                     |
| FIFO                        | from the assertion on. A lost  |                                |
|                             | bit still owed is cleared, so  |                                |
|                             | the first word after the reset |                                |
|                             | has its lost bit at 0.         |                                |
+-----------------------------+--------------------------------+--------------------------------+
| Running medians, noise      | Cleared to 0. The first block  | Unaffected                     |
| levels                      | after the reset reloads the    |                                |
|                             | noise levels (warm-up).        |                                |
+-----------------------------+--------------------------------+--------------------------------+
| Active setting              | Defaults (all fields 0, so     | Unaffected                     |
|                             | every trigger is disabled)     |                                |
+-----------------------------+--------------------------------+--------------------------------+
| Programmed setting          | Unaffected                     | Defaults (all fields 0)        |
+-----------------------------+--------------------------------+--------------------------------+
| Status counters (clk side)  | Cleared                        | Unaffected                     |
+-----------------------------+--------------------------------+--------------------------------+
| Holding registers as read   | Unaffected until the next      | Cleared to 0                   |
| over the ring               | snapshot                       |                                |
+-----------------------------+--------------------------------+--------------------------------+
| Discarded-run counter       | Unaffected                     | Cleared                        |
+-----------------------------+--------------------------------+--------------------------------+
| STATUS.core_reset           | Set                            | Follows the clk side within    |
|                             |                                | three ring_clk cycles          |
+-----------------------------+--------------------------------+--------------------------------+
| Commit or snapshot in       | The request stays open and is  | The request is withdrawn. A    |
| flight                      | served again after the reset,  | commit whose staging copy was  |
|                             | from the programmed setting    | not yet kept is discarded,     |
|                             | as it then stands (see Core    | unless the reset is asserted   |
|                             | reset during a request)        | less than two clk cycles       |
|                             |                                | before the keep edge. The copy |
|                             |                                | is then kept and the commit    |
|                             |                                | takes effect whole             |
+-----------------------------+--------------------------------+--------------------------------+
| Ring port                   | Unaffected                     | Nothing accepted or forwarded, |
|                             |                                | ring_tx_valid low. After the   |
|                             |                                | reset, bytes before the first  |
|                             |                                | idle cycle sampled at R+2 or   |
|                             |                                | later are discarded as one run |
+-----------------------------+--------------------------------+--------------------------------+

Spectrum stream
---------------

The stream has no backpressure. A beat is taken at every rising edge of clk at
which spec_valid is high. It carries bins 8g to 8g+7 of antenna a of block n,
where a = spec_antenna, g = spec_group and n = spec_block. Bin 8g+k is in
spec_data[32k+31:32k], with its real part in the low 16 bits and its
imaginary part in the high 16 bits, both two's complement. Bin 0 of the block
is the channelizer's bin for about 31 MHz.

A block is the 64 beats of one block number, one for each (antenna, group)
pair, in any order, with or without idle cycles between them. At most one beat
is taken per cycle, so a block takes at least 64 cycles. The interface
requires that the beats of a block end before the beats of the next block
begin. Beats that break this rule are handled as below and never stall the
block.

Block tracking
~~~~~~~~~~~~~~

The design keeps the number F of the block that is filling (if any) and the
number L of the block that started last. A block starts when its first beat is
taken, and it is complete when all 64 (antenna, group) pairs of it have been
taken. Block numbers compare in serial order modulo 2^16: the age of n is
d = (L - n) mod 2^16. Each taken beat falls into exactly one case, checked in
this order.

+---+------------------------------------+-------------------------------------+--------------------+
| # | Beat                               | Outcome                             | Counter            |
+===+====================================+=====================================+====================+
| 1 | n = F while F is filling, pair not | Written                             |                    |
|   | seen yet                           |                                     |                    |
+---+------------------------------------+-------------------------------------+--------------------+
| 2 | n = F while F is filling, pair     | Overwrites the earlier word of that | BEATS_REPEATED     |
|   | seen already                       | pair                                |                    |
+---+------------------------------------+-------------------------------------+--------------------+
| 3 | d from 0 to 4 (n is the last       | Dropped                             | BEATS_OLD          |
|   | started block, not filling, or one |                                     |                    |
|   | of the four before it)             |                                     |                    |
+---+------------------------------------+-------------------------------------+--------------------+
| 4 | Any other n whose slot (n mod 4)   | Dropped. A filling block is not     | BEATS_BUSY         |
|   | is busy                            | abandoned                           |                    |
+---+------------------------------------+-------------------------------------+--------------------+
| 5 | Any other n                        | A filling block F is abandoned.     | BLOCKS_ABANDONED   |
|   |                                    | Block n starts and the beat is      | (when F was        |
|   |                                    | written                             | filling)           |
+---+------------------------------------+-------------------------------------+--------------------+

Case 3 does not apply before the first block after a core reset starts, so the
first beat taken after a core reset always starts a block. A jump of the block
number by more than four, forwards or backwards (a channelizer restart, for
example), starts a new block at once, unless its slot is busy (case 4).

A block is stored in slot n mod 4. The slot of a complete block is busy for the
64 edges after the edge that took its last beat, while the block is read out.
A block whose read could not start within four cycles of its completion would
be dropped and counted in BLOCKS_LATE. The block rule and the 64-cycle read
make this unreachable, so BLOCKS_LATE stays 0.

Each complete block is counted in BLOCKS_COMPLETE and processed. Its trigger
word, if any, carries n.

Trigger port
------------

The port is a valid/ready stream. A word is transferred at each rising edge
of clk at which trig_valid and trig_ready are both high. trig_valid stays
high and trig_data stays unchanged until the word is transferred. trig_data
has no meaning while trig_valid is low.

Words wait in a FIFO of four. A block's word enters the FIFO at edge 74
after the block's last beat (see Latency). A word that would enter while the
FIFO holds four words, and no word leaves at the same edge, is lost. It is counted in
TRIGGERS_LOST, and the next word that enters the FIFO has its lost bit set.
Every word that enters the FIFO is counted in TRIGGERS_SENT. A block
suppressed by the all-beam veto forms no word, so it neither enters the FIFO
nor is counted (see All-beam veto).

Trigger word
~~~~~~~~~~~~

+---------+-------------------+-------------------------------------------------------------+
| Bits    | Field             | Value                                                       |
+=========+===================+=============================================================+
| 15:0    | block             | Block number n                                              |
+---------+-------------------+-------------------------------------------------------------+
| 20:16   | crossing          | Bit b is set when beam b crossed; bits at and above BEAMS   |
|         |                   | are 0                                                       |
+---------+-------------------+-------------------------------------------------------------+
| 23:21   | strongest         | The crossing beam with the largest block power; the lowest  |
|         |                   | index wins a tie                                            |
+---------+-------------------+-------------------------------------------------------------+
| 52:24   | power             | Block power E of the strongest beam                         |
+---------+-------------------+-------------------------------------------------------------+
| 59:53   | masked            | Number of excluded bins in the block, 0 to 64 (see Bin      |
|         |                   | mask)                                                       |
+---------+-------------------+-------------------------------------------------------------+
| 62:60   |                   | 0                                                           |
+---------+-------------------+-------------------------------------------------------------+
| 63      | lost              | One or more words were lost since the previous word entered |
|         |                   | the FIFO                                                    |
+---------+-------------------+-------------------------------------------------------------+

Latency
~~~~~~~

Count latency in clk cycles from the edge that takes a block's last beat to
the edge that transfers its trigger word. With the FIFO empty and trig_ready
high it is 75 cycles for every block in every map version (trig_valid rises
after edge 74). The specification's limit is 80 cycles.

Processing
----------

Every complete block goes through the same arithmetic, set out bit-exactly
here. The model (model/) computes the same values. The block uses the setting
that is active when its read starts (see Configuration). Integer division is
never used; >> on a signed value is an arithmetic shift, which rounds towards
minus infinity.

Requantizer
~~~~~~~~~~~

Each 16-bit part x of antenna a is shifted by s = REQUANT.shift[a] (0 to 15):

* s = 0: y = x
* s > 0: y = (x + 2^(s-1)) >> s, computed with 17 bits

y is then saturated to the range -7 to +7. The requantized sample of antenna a
is (xr, xi), each in -7 to +7.

Weights
~~~~~~~

Each beam b and antenna a has a 12-bit phase. For bin m (0 to 63) of the block

    phi = (start[b][a] + m * increment[b][a]) mod 4096

and p = phi >> 6 (0 to 63). The quarter-wave table holds
T[i] = round(15 sin((i + 1/2) 2 pi / 64)) for i = 0 to 15:

    1 2 4 5 6 8 9 10 11 12 13 14 14 15 15 15

With q = p >> 4 and i = p mod 16, the sine is S(p) = T[i], T[15-i], -T[i] and
-T[15-i] for q = 0, 1, 2 and 3. The weight is w = (wr, wi) = (S((p + 16) mod 64),
S(p)), the cosine and sine of (p + 1/2) 2 pi / 64, each in -15 to +15.

Beams and power
~~~~~~~~~~~~~~~

For each beam b and bin m:

    re = sum over a of (xr[a] * wr[b][a] - xi[a] * wi[b][a])
    im = sum over a of (xr[a] * wi[b][a] + xi[a] * wr[b][a])
    P[b][m] = re^2 + im^2

re and im lie in -1680 to +1680, and P below 2^23. The block power
E[b] = sum of P[b][m] over the bins that are not excluded (see Bin mask),
below 2^29.

Bin mask
~~~~~~~~

For each bin m, v[m] = sum over a of (xr[a]^2 + xi[a]^2), 0 to 784. Each bin has
a running median M[m], an unsigned value with 4 fractional bits (0 to 12798,
in units of 1/16), cleared by a core reset. With t = CONTROL.median_step (units
of 1/16) and V = 16 v[m], each block updates

    M[m] = M[m] + t          when V > M[m]
    M[m] = max(M[m] - t, 0)  when V < M[m]
    M[m] unchanged            when V = M[m]

Let M'[m] be the medians as they stood before the block's update and
S = the sum of M'[m] over all 64 bins. With u = CONTROL.mask_multiple (units
of 1/4), bin m is masked in this block when

    256 * M'[m] > u * S

that is, when its median exceeds u/4 times the mean median. With u = 0 every
bin whose median is above 0 is masked.

A strong narrowband line also leaks into the bins next to it through the
channelizer's window, and those bins can stay under the mask multiple while
they carry much of the line's power. In map versions 2 and 3, CONTROL.mask_spread
lets you exclude them. The bins excluded from E[b] and counted in the trigger
word's masked field are:

* with mask_spread = 0, the masked bins
* with mask_spread = 1, every bin m for which bin m-1, m or m+1 is masked

Bin 0 has only bin 1 as a neighbour and bin 63 only bin 62, so nothing reaches
across to another block. A bin between two masked bins is excluded once. The
medians, their update and the rule that masks a bin do not depend on
mask_spread. In map version 1 every block is processed as with mask_spread = 0.

Noise level and compare
~~~~~~~~~~~~~~~~~~~~~~~

Each beam has a noise level N[b] (below 2^29) and the design has one warm-up
count W. With k = CONTROL.noise_shift and h[b] = THRESHOLD[b] (units of 1/16):

* A block that restarts the noise levels sets N[b] = E[b] for every beam and
  W = 1. It does not trigger.
* Any other block first evaluates, for each beam, crossing[b] = enable[b] and
  W >= 2^k and 16 * E[b] > h[b] * N[b]. It then sets
  N[b] = N[b] + ((E[b] - N[b]) >> k) and W = min(W + 1, 2^k).

A block restarts the noise levels when it is the first block after a core
reset, or the first block after an active setting took effect that changed
REQUANT, any PHASE, any THRESHOLD, CONTROL.noise_shift,
CONTROL.mask_multiple or, from map version 2 on, CONTROL.mask_spread. Changes
of CONTROL.enable, CONTROL.median_step or, in map version 3,
CONTROL.all_beam_veto alone do not restart it.

A block with any crossing beam forms a trigger word, unless the all-beam veto
below applies. With h = 0 every enabled beam whose E is above 0 crosses once
warm-up has ended.

All-beam veto
~~~~~~~~~~~~~

A burst from a local source, such as a switching supply or a spark on a power
line, is broadband and arrives in every beam at once, while a shower pulse
stands out in one beam or in two neighbouring beams. Without a veto every such
burst forms a word, takes a FIFO entry and starts a readout of the station's
raw-trace buffer. In map version 3, CONTROL.all_beam_veto lets you suppress
these blocks.

A block that would form a trigger word forms none when all of the following
hold for the setting that the block uses:

* all_beam_veto = 1
* three or more beams are enabled
* every enabled beam crosses

At BEAMS = 3 this means enable = 111 and all three beams crossing. With only
two beams enabled, a shower on two neighbouring beams would look like a burst,
so the veto never applies with fewer than three beams enabled. A block takes
all_beam_veto together with CONTROL.enable, so its veto and its enables always
come from the same setting.

A vetoed block is processed as any other block up to the decision. Its noise
levels and the warm-up count update exactly as above, and it is counted in
BLOCKS_COMPLETE. It takes no FIFO entry, is counted in neither TRIGGERS_SENT
nor TRIGGERS_LOST, and does not set the lost bit of a later word, even when
the FIFO is full. No counter records the veto. In map versions 1 and 2 every
block is processed as with all_beam_veto = 0.

Register ring
-------------

Bytes
~~~~~

The ring carries one byte per ring_clk cycle with ring_rx_valid (ring_tx_valid)
high. A run is a sequence of valid bytes between idle cycles. A frame is a run
of exactly eight bytes:

+------+-----------------------------------------------------------+
| Byte | Content                                                   |
+======+===========================================================+
| 0    | Hop count                                                 |
+------+-----------------------------------------------------------+
| 1    | Command: bit 7 response, bit 6 busy, bit 5 error,         |
|      | bits 4:0 operation (0 read, 1 write)                      |
+------+-----------------------------------------------------------+
| 2, 3 | Register address, bits 15:8 then 7:0                      |
+------+-----------------------------------------------------------+
| 4-7  | Data, bits 31:24, 23:16, 15:8, 7:0                        |
+------+-----------------------------------------------------------+

The node delays the stream by exactly nine ring_clk cycles: a byte sampled at
edge t leaves on ring_tx_* in the cycle after edge t+9. A run of any length
other than eight is neither executed nor forwarded, and is counted once in
STATUS.discarded. So are the bytes that precede the first idle cycle sampled
at R+2 or later after a ring reset. An idle cycle sampled at R+1, while the
node is still in reset, does not count. ring_tx_data is 0 while ring_tx_valid
is low.

+----------------------------------+----------------------------------------------+
| Frame                            | Forwarded as                                 |
+==================================+==============================================+
| Response bit set                 | Unchanged                                    |
+----------------------------------+----------------------------------------------+
| Response bit clear, hop count    | Hop count minus 1, otherwise unchanged       |
| above 0                          |                                              |
+----------------------------------+----------------------------------------------+
| Response bit clear, hop count 0  | Executed here. Response bit set, busy and    |
|                                  | error bits as the table below gives. A read  |
|                                  | that succeeds carries the register value in  |
|                                  | bytes 4-7. Every other frame keeps its data  |
+----------------------------------+----------------------------------------------+

An executed frame takes effect at the edge after its idle cycle is sampled.
The rows below are taken in order, and the first that matches decides, so an
error wins over busy.

+----------------------------------+---------+-------+------------------------------+
| Executed frame                   | busy    | error | Effect                       |
+==================================+=========+=======+==============================+
| Operation other than 0 or 1, or  | 0       | 1     | None                         |
| unmapped address                 |         |       |                              |
+----------------------------------+---------+-------+------------------------------+
| Write of a read-only address or  | 0       | 1     | None                         |
| read of a write-only one         |         |       |                              |
|                                  |         |       |                              |
+----------------------------------+---------+-------+------------------------------+
| Write while a request is open    | 1       | 0     | None                         |
+----------------------------------+---------+-------+------------------------------+
| Read of a holding register while | 1       | 0     | None                         |
| a request is open                |         |       |                              |
+----------------------------------+---------+-------+------------------------------+
| Any other read                   | 0       | 0     | Returns the value            |
+----------------------------------+---------+-------+------------------------------+
| Any other write                  | 0       | 0     | Writes the value             |
+----------------------------------+---------+-------+------------------------------+

A request is open from the execution of a write to COMMIT or SNAPSHOT until it
closes as step 4 of Commit describes, and it stays open through a core reset
(STATUS.commit_open or STATUS.snapshot_open). Reads of the programmed setting
and of STATUS are always served, and return values that cannot change while a
request is open.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Bits not listed read as 0 and ignore writes. RW
registers hold the programmed setting, which takes effect only through a
commit. b runs over the beams (0 to BEAMS-1) and a over the antennas (0 to 7).
The addresses of beams at and above BEAMS are unmapped.

+-------------------+--------------------+--------+--------------+------------------------------------------------------+
| Address           | Name               | Type   | Reset        | Fields                                               |
+===================+====================+========+==============+======================================================+
| 0x0000            | ID                 | RO     | 0x42465413,  | 31:8 0x424654, 7:4 map version (1, 2 or 3), 3:0      |
|                   |                    |        | 0x42465423   | BEAMS                                                |
|                   |                    |        | in version 2,|                                                      |
|                   |                    |        | 0x42465433   |                                                      |
|                   |                    |        | in version 3 |                                                      |
+-------------------+--------------------+--------+--------------+------------------------------------------------------+
| 0x0001            | COMMIT             | WO     | None         | Any write starts a commit                            |
+-------------------+--------------------+--------+--------------+------------------------------------------------------+
| 0x0002            | SNAPSHOT           | WO     | None         | Any write starts a snapshot                          |
+-------------------+--------------------+--------+--------------+------------------------------------------------------+
| 0x0003            | STATUS             | RO     | 0x00000000,  | 0 commit_open, 1 snapshot_open, 2 core_reset (a core |
|                   |                    |        | bit 2 as     | reset since the last kept commit), 31:16 discarded   |
|                   |                    |        | below        | (runs, wraps)                                        |
+-------------------+--------------------+--------+--------------+------------------------------------------------------+
| 0x0010            | CONTROL            | RW     | 0x00000000   | BEAMS-1:0 enable (trigger enable of each beam), 11:8 |
|                   |                    |        |              | noise_shift, 12 mask_spread (versions 2 and 3), 13   |
|                   |                    |        |              | all_beam_veto (version 3 only), 15:14 reserved,      |
|                   |                    |        |              | 23:16 median_step, 31:24 mask_multiple               |
+-------------------+--------------------+--------+--------------+------------------------------------------------------+
| 0x0011            | REQUANT            | RW     | 0x00000000   | 4a+3:4a shift of antenna a                           |
+-------------------+--------------------+--------+--------------+------------------------------------------------------+
| 0x0020 + b        | THRESHOLD[b]       | RW     | 0x00000000   | 7:0 threshold multiple                               |
+-------------------+--------------------+--------+--------------+------------------------------------------------------+
| 0x0100 + 8b + a   | PHASE[b][a]        | RW     | 0x00000000   | 11:0 start, 27:16 increment                          |
+-------------------+--------------------+--------+--------------+------------------------------------------------------+
| 0x0200            | BLOCKS_COMPLETE    | H      | 0x00000000   | 15:0 count                                           |
+-------------------+--------------------+--------+--------------+------------------------------------------------------+
| 0x0201            | BEATS_REPEATED     | H      | 0x00000000   | 15:0 count                                           |
+-------------------+--------------------+--------+--------------+------------------------------------------------------+
| 0x0202            | BLOCKS_ABANDONED   | H      | 0x00000000   | 15:0 count                                           |
+-------------------+--------------------+--------+--------------+------------------------------------------------------+
| 0x0203            | BEATS_OLD          | H      | 0x00000000   | 15:0 count                                           |
+-------------------+--------------------+--------+--------------+------------------------------------------------------+
| 0x0204            | BEATS_BUSY         | H      | 0x00000000   | 15:0 count                                           |
+-------------------+--------------------+--------+--------------+------------------------------------------------------+
| 0x0205            | BLOCKS_LATE        | H      | 0x00000000   | 15:0 count                                           |
+-------------------+--------------------+--------+--------------+------------------------------------------------------+
| 0x0206            | TRIGGERS_SENT      | H      | 0x00000000   | 15:0 count                                           |
+-------------------+--------------------+--------+--------------+------------------------------------------------------+
| 0x0207            | TRIGGERS_LOST      | H      | 0x00000000   | 15:0 count                                           |
+-------------------+--------------------+--------+--------------+------------------------------------------------------+
| 0x0210 + b        | NOISE_LEVEL[b]     | H      | 0x00000000   | 28:0 N[b]                                            |
+-------------------+--------------------+--------+--------------+------------------------------------------------------+

Map versions
^^^^^^^^^^^^

ID bits 7:4 tell you which map a database carries.

+---------+--------------------------------------------+-------------+------------------------------------+
| Version | Databases                                  | ID (BEAMS=3)| Difference                         |
+=========+============================================+=============+====================================+
| 1       | Release 1.0: the frozen database and its   | 0x42465413  | CONTROL bit 12 reads as 0 and      |
|         | kit-update ECO database                    |             | ignores writes                     |
+---------+--------------------------------------------+-------------+------------------------------------+
| 2       | Release 1.1: the mask-spread ECO database, | 0x42465423  | CONTROL bit 12 is mask_spread      |
|         | built from the kit-update ECO database.    |             | (RW, reset 0)                      |
|         | Release 1.2: its spare-cell database.      |             |                                    |
|         | Release 1.2.1: the core-reset handshake    |             |                                    |
|         | ECO database, built from the spare-cell    |             |                                    |
|         | database                                   |             |                                    |
+---------+--------------------------------------------+-------------+------------------------------------+
| 3       | Release 1.3: the all-beam veto ECO         | 0x42465433  | As version 2, and CONTROL bit 13   |
|         | database, built from the spare-cell        |             | is all_beam_veto (RW, reset 0)     |
|         | database. Release 1.3 is not built         |             |                                    |
+---------+--------------------------------------------+-------------+------------------------------------+

With mask_spread = 0 a version 2 database gives the same trigger words, status
counters and noise levels as version 1, bit for bit. On the ring only ID bits
7:4 and CONTROL bit 12 differ. mask_spread is taken like the other CONTROL
fields: the programmed copy is written over the ring, a commit copies it into
the staging copy, and the active copy applies from the first block of the new
setting (see Commit). A block takes it together with CONTROL.mask_multiple, so
one block never mixes two values.

In the same way, with all_beam_veto = 0 a version 3 database gives the same
trigger words, status counters and noise levels as version 2, bit for bit, and
on the ring only ID bits 7:4 and CONTROL bit 13 differ. all_beam_veto is taken
like the other CONTROL fields, and a change of it alone does not restart the
noise levels. ID bit 4 and CONTROL bit 13 appear only in bytes 4-7 of the
response to a served read of ID or CONTROL. Every forwarded frame, every other
response and every idle cycle on ring_tx is the same as in version 2. The
latency stays 75 cycles.

H marks a holding register (read-only). The counters are 16 bits (bits 15:0),
wrap at 2^16 and are cleared by a core reset. A holding register returns the
value of its counter or noise level at the last snapshot.

The Reset column gives the value read after a ring reset (ring_rst_n), which
clears the programmed setting and the holding registers as the ring returns
them. A core reset changes none of these values at once. It clears the
counters and noise levels behind the holding registers, which the next
snapshot shows, and it sets STATUS.core_reset, which the ring side follows
within three ring_clk cycles. After power-up with both resets,
STATUS.core_reset therefore reads 1 until the first kept commit.

Commit
~~~~~~

A write to COMMIT opens a commit request to the clk side through a four-phase
handshake whose idle state is the reset state of both sides.

1. The clk side copies the programmed setting into a staging copy within
   three clk cycles of seeing the synchronized request.
2. It keeps the staging copy only if the synchronized request is still high
   three clk edges after the copy. Otherwise the copy is discarded, as after a
   ring reset during the copy. STATUS.core_reset clears when a copy is kept.
3. A kept copy becomes active at the next block boundary, or on the next edge
   when no block is in flight. The clk side then answers.
4. The node withdraws the request when it sees the answer, and the clk side
   drops the answer within four clk cycles of that. The request closes
   two ring_clk cycles after the node sees the answer fall.

A block's read starts two clk cycles after the edge that takes its last beat.
A block is in flight from the start of its read to its trigger decision.
Every block uses, in every stage, the setting that was active when its read
started, so no block mixes two settings. The first block of a new setting is
the first block whose read starts after the edge that keeps the staging copy.
Blocks whose read started earlier finish with the old setting. When no core
reset comes between, the copy is kept between 3 and 12 clk cycles after the
ring_clk edge at which the COMMIT frame takes effect.

Snapshot
~~~~~~~~

A write to SNAPSHOT opens a snapshot request. The clk side copies every status
counter and noise level into holding registers within three clk cycles of
seeing the synchronized request, without waiting for a block boundary, and
answers. The ring side then copies the holding registers into the values that
it returns. An event counted at the same edge as the copy is not in the
snapshot and appears in the next one. The request closes as a commit's does.

Core reset during a request
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the clk side's part of the handshake, but the request
stays open. The node has a synchronizer of its own on rst_n, and it withdraws
the request at the third or fourth ring_clk edge after the reset is asserted,
whether or not the clk side had answered it, and ignores any answer taken
before. It raises the request again once it sees the core running, four
or five ring_clk edges after the first edge at which rst_n is sampled high. After a core
reset the clk side serves a request only after it has seen the request low,
so it never answers a request raised before the reset, which the node may
still close on an earlier answer. The request is then served as any other: a commit from the programmed
setting as it then stands, which clears STATUS.core_reset, and a snapshot from
the counters and noise levels after the reset. The holding registers change
only while the node waits for the answer, never while it copies them.

This holds for a core reset asserted at any time from the write until the clk
side drops its answer. A COMMIT or SNAPSHOT that is executed before the node
sees an earlier core reset is withdrawn and served again in the same way. A reset asserted after that, in the last ring_clk
cycles before the request closes, may leave the request closed and served
once, before the reset. After a commit, STATUS.core_reset then reads 1, and
the commit must be written again.

The databases of releases 1.0 to 1.2 close a request on an answer from before
the reset. A commit answered before the reset is then lost, with
STATUS.core_reset at 1 and the active setting at its defaults, and a snapshot
can return counters from before the reset or a copy torn between the two.

Collisions
----------

+-----------------------------------------------+------------------------------------------+
| Requests that meet                            | Outcome                                  |
+===============================================+==========================================+
| Beat cases of block tracking                  | As the block tracking table gives        |
+-----------------------------------------------+------------------------------------------+
| Write or holding-register read while a commit | Busy, nothing changes. Send it again     |
| or snapshot is open                           | once STATUS shows no request open        |
+-----------------------------------------------+------------------------------------------+
| Write to COMMIT or SNAPSHOT while a request   | Busy, no second request                  |
| is open                                       |                                          |
+-----------------------------------------------+------------------------------------------+
| Counter increments at the edge of a snapshot  | The snapshot holds the value before the  |
|                                               | increment                                |
+-----------------------------------------------+------------------------------------------+
| Commit with blocks in flight                  | Those blocks finish with the old setting |
+-----------------------------------------------+------------------------------------------+
| Two kept commits before a block boundary      | Cannot occur: the second is busy until   |
|                                               | the first is active                      |
+-----------------------------------------------+------------------------------------------+
| New trigger word with the FIFO full           | Lost, counted, next word's lost bit set; |
|                                               | a transfer at the same edge makes room   |
+-----------------------------------------------+------------------------------------------+
| Block vetoed by the all-beam veto with the    | No word, nothing lost or counted, no     |
| FIFO full                                     | lost bit set                             |
+-----------------------------------------------+------------------------------------------+
| Beat, ring byte or trig_ready in the first    | Taken as in any other cycle (edge R+2    |
| cycle after a reset ends                      | of the Resets section). After a ring     |
|                                               | reset, a ring byte at R+2 begins the run |
|                                               | that is discarded up to the first idle   |
|                                               | cycle                                    |
+-----------------------------------------------+------------------------------------------+
| Ring reset during a commit, before the        | Commit discarded, active setting         |
| staging copy is kept                          | unchanged. A reset asserted less than    |
|                                               | two clk cycles before the keep edge      |
|                                               | leaves the copy kept, and the commit     |
|                                               | takes effect whole                       |
+-----------------------------------------------+------------------------------------------+
| Core reset during a commit or snapshot        | Served again after the reset (see Core   |
|                                               | reset during a request)                  |
+-----------------------------------------------+------------------------------------------+
