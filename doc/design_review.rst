Design review
=============

The plan was reviewed against the requirements before the RTL was written, by
working concrete cases through it and recomputing its budgets. Each row is a
case that broke the plan as it then stood, with the fix that is now in the
specification and the bench run or flow step that covers it. Bench runs are
named by their +test value (tb/README.rst). DR-17 and DR-18 were found later,
in the RTL and in the clock tree, DR-19 to DR-24 in the closure of the
frozen design from run r09 and the kit-update trial r10, and DR-25 to DR-27
in the plan of the kit-update ECO. SR-1 to SR-4 come from the review of the
release 1.1 change (CONTROL.mask_spread by functional ECO), and SP-1 to SP-6
from the review of the release 1.2 plan (spare-cell groups on the mask-spread
database). They are kept in the same form. The reviews of the release 1.3 plan
and of the release 1.2.1 mend have their own sections below.

+-------+----------+------------------------------------+------------------------------------+--------------------------+
| ID    | Severity | Failing case                       | Fix                                | Covered by               |
+=======+==========+====================================+====================================+==========================+
| DR-1  | Serious  | A write at hop 0 for an upstream   | Execute only at hop 0 with the     | ring                     |
|       |          | node arrives here with the         | response bit clear. Response       |                          |
|       |          | response bit set and hop 0, is     | frames pass unchanged.             |                          |
|       |          | executed again, and a read returns |                                    |                          |
|       |          | this block's data.                 |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-2  | Serious  | A commit waits up to 812 ns for a  | Four-phase request and acknowledge,| ring                     |
|       |          | block boundary, and a write in the | staging copy at once, active copy  |                          |
|       |          | next frame lands 800 ns later, so  | at the boundary (or at once with   |                          |
|       |          | an uncommitted value can go live.  | no block in flight), snapshot at   |                          |
|       |          | A snapshot read in the next frame  | once, busy answer to writes and    |                          |
|       |          | can be stale or torn. With the     | holding reads while a request is   |                          |
|       |          | stream idle the commit never       | open.                              |                          |
|       |          | lands.                             |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-3  | Serious  | With toggle handshakes a core      | Four-phase handshake whose idle    | core_reset, ring_reset   |
|       |          | reset after an odd number of       | state is the reset state of both   |                          |
|       |          | commits makes a commit nobody      | sides. Staging copy kept only if   |                          |
|       |          | sent, and a ring reset during the  | the request is still high after    |                          |
|       |          | copy tears the active setting.     | it. STATUS shows an open commit    |                          |
|       |          |                                    | and a core reset since the last    |                          |
|       |          |                                    | commit.                            |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-4  | Serious  | Ring reset released during byte 3  | A frame is exactly eight valid     | ring, ring_reset         |
|       |          | of back-to-back frames makes byte  | bytes and an idle cycle. Other     |                          |
|       |          | 4 a hop count, data decodes as a   | runs are discarded and counted.    |                          |
|       |          | command, and every later frame     | After reset the node waits for an  |                          |
|       |          | stays misaligned.                  | idle cycle. The node delays the    |                          |
|       |          |                                    | stream by nine cycles so that it   |                          |
|       |          |                                    | knows a run's length before its    |                          |
|       |          |                                    | first byte leaves.                 |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-5  | Serious  | Block N's last beat arrives seven  | A block's beats end before the     | beats                    |
|       |          | cycles into block N+1; the reader  | next block's begin. One block      |                          |
|       |          | never catches up and every later   | fills at a time, with the beat     |                          |
|       |          | trigger comes 81 cycles after its  | outcome table of the interface and |                          |
|       |          | last beat.                         | a counter for each case.           |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-6  | Serious  | Rebuilding hold delay from buf_1   | Swap each dlygate4sd3_1 in place   | r18 ECO: 281 swapped in  |
|       |          | in the kit update takes 2.24 times | for clkdlybuf4s50_1 and add a      | place, 4 hold buffers    |
|       |          | the area, so 5% of hold buffers    | buffer only where hold is then     | after them, 0.90% hold   |
|       |          | becomes 11.2%, over the 8% limit.  | short.                             | cells (eco_report)       |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-7  | Minor    | The 74-cycle pipeline outlasts a   | Every stage uses the setting that  | commit                   |
|       |          | 64-cycle block, so one copy edge   | was active when the block's read   |                          |
|       |          | gives some block two settings.     | started. Late stages keep a block  |                          |
|       |          |                                    | context.                           |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-8  | Minor    | A commit that lowers every shift   | A commit that changes a shift,     | gain                     |
|       |          | by one raises beam power four      | phase, threshold or noise shift    |                          |
|       |          | times, and every beam crosses on   | restarts the noise warm-up.        |                          |
|       |          | noise alone for several blocks.    |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-9  | Minor    | A 16-entry quarter-wave table      | The table holds                    | phases, model self-test  |
|       |          | without a cos 0 entry puts the     | round(15 sin((i + 1/2) 2 pi / 64)),|                          |
|       |          | real part one step off the         | so the mirrors are exact.          |                          |
|       |          | imaginary part.                    |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-10 | Minor    | Holding scan_en at 1 in shift and  | The shift constraints hold only    | signoff --early in CI,   |
|       |          | 0 in func leaves it untimed, and   | scan_mode. The reset bypass gets a | crossings check          |
|       |          | the reset bypass reaches every     | crossing entry for shift alone.    |                          |
|       |          | flop in shift.                     |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-11 | Minor    | addr1[1:3] sit on each macro's     | Each bank's read-address register  | Floorplan check in CI,   |
|       |          | east side and addr1[4:7] on the    | at the mouth of the gap east of    | global route overflow    |
|       |          | port 0 edge, so after R0 and MX    | its macro; the gaps stay routing   |                          |
|       |          | seven read-address bits per bank   | channels.                          |                          |
|       |          | face the outer channel.            |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-12 | Minor    | From the south pin, bank 4's clk0  | Target 3.3 ns. A planned trunk of  | scripts/clock_tree_report|
|       |          | is about 2.6 mm away, and a stock  | clkbuf_16 stages, clock gates at   | on every database (r36:  |
|       |          | tree reaches 3.3 to 3.6 ns.        | the leaves.                        | 2.957 to 2.973 ns at ss) |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-13 | Serious  | ring_rst_n falls just before the   | The staging copy is kept only if   | ring_reset               |
|       |          | staging copy edge E. The           | the synchronized request is still  |                          |
|       |          | programmed registers are clearing, | high at E+3, and the active load   |                          |
|       |          | but the synchronized request is    | and the acknowledge wait for that. |                          |
|       |          | still high at E+1 and E+2, so a    |                                    |                          |
|       |          | check there keeps a torn copy.     |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-14 | Serious  | Port delays "on clk" with a        | Port budgets count from the mean   | signoff sdc and timing   |
|       |          | propagated clock place the         | clock arrival at this block's      | checks (at_mean_arrival),|
|       |          | neighbours' launch at 0 ns,        | registers (at_mean_arrival). The   | derivation in the plan   |
|       |          | although their trees are 3.5 ns:   | chip top balances the three trees, |                          |
|       |          | trig_ready would get 8.4 ns on     | so that arrival is the             |                          |
|       |          | paper and 4.9 ns on the chip, and  | neighbours' launch.                |                          |
|       |          | hold would pad every input by the  |                                    |                          |
|       |          | whole insertion delay.             |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-15 | Serious  | After a channelizer restart from   | Only numbers up to four blocks     | beats                    |
|       |          | block 20,000 to 0, serial order    | older than the last started block  |                          |
|       |          | calls every new number old, and    | are dropped as old. Any other new  |                          |
|       |          | the trigger is blind for up to     | number starts a block. The first   |                          |
|       |          | 32,767 blocks (25 ms).             | beat after a core reset always     |                          |
|       |          |                                    | starts one.                        |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-16 | Minor    | Raising only the mask multiple     | mask_multiple joins the settings   | mask                     |
|       |          | unmasks a steady carrier; beam     | whose change restarts the noise    |                          |
|       |          | power jumps while the noise level  | warm-up.                           |                          |
|       |          | stays low, and every block         |                                    |                          |
|       |          | triggers for about 355 blocks.     |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-17 | Minor    | The mask of a block needs the sum  | The product is split into the sum  | workload (back-to-back   |
|       |          | of all medians after the previous  | of the first 63 bins and the last  | blocks)                  |
|       |          | block's last update, and           | bin's term, so no stage holds a    |                          |
|       |          | back-to-back blocks leave one      | multiply and a compare.            |                          |
|       |          | cycle for multiply and compare.    |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-18 | Minor    | The planned trunk with the tree    | flow/cts_trunk.tcl builds clk by   | r07, own clock tree      |
|       |          | builder's H-tree below it took     | script: root at the pin, band      | report on the final      |
|       |          | seven clkbuf_16 stages and 3.68 ns | stages, a south stage, three       | database with extracted  |
|       |          | at ss (r06), over the 3.5 ns       | levels, and balancing at ss. Gate  | parasitics (2.844 ns,    |
|       |          | limit. A gate at the leaves that   | copies sit at level 2 with their   | 0.543 ns at ss)          |
|       |          | drives even 12 flops gives them    | own leaf buffer, not at the        |                          |
|       |          | over 150 ps of slew at typical.    | leaves.                            |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-19 | Serious  | 41 SRAM input pins at 1.0 to 1.17  | flow/sram_registers.tcl removes    | r11, r18 electrical; the |
|       |          | ns of slew at ss (r09). A din0     | every buffer between a register    | floorplan check's SRAM   |
|       |          | register sits beside its pin, but  | and the SRAM pins, gives each      | input nets item (fails   |
|       |          | global placement had buffered the  | distant bank a buffer beside its   | on r09's placement)      |
|       |          | net while the register stood in    | pins and puts a register's distant |                          |
|       |          | the band, and the buffer stayed    | loads behind a buffer of their     |                          |
|       |          | there, 630 um from the pin. A scan | own. scan_chains.tcl buffers a     |                          |
|       |          | successor across the macro, and    | distant successor. Slew margin of  |                          |
|       |          | the shared addr0 bits reaching all | 20% from placement on.             |                          |
|       |          | eight banks, did the same.         |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-20 | Serious  | The kit update on r09 turns setup  | Setup margin of 0.6 ns in the      | r10, then r18: the       |
|       |          | at func ss from +0.038 to -0.500   | repairs after the tree and at      | update cost 0.57 ns at   |
|       |          | ns (r10), slew misses from 41 to   | global route, slew and             | ss, ECO +0.294 ns        |
|       |          | 202 pins, and clock pin slew at tt | capacitance margins of 20%, and    |                          |
|       |          | to 148 ps of the 150 ps limit.     | the rotator select below.          |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-21 | Serious  | The worst path of every run is the | corner_turn registers a bank index | r11, r18 timing          |
|       |          | read rotator's 3-bit select,       | for each antenna (keep stops       |                          |
|       |          | registered once and spread by a    | synthesis from merging the         |                          |
|       |          | buffer tree over 256 muxes, then   | copies), so each copy drives one   |                          |
|       |          | an adder per antenna before the    | 32-bit slice and no adder sits on  |                          |
|       |          | mux tree. It fails first with the  | the select.                        |                          |
|       |          | kit update (r10).                  |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-22 | Serious  | Sign-off fed every met5 strap      | met4 and met5 straps run to the    | r09 with the planned     |
|       |          | along its length (0.055%, a        | die edge and are pins; the chip    | points (0.73%), then     |
|       |          | floor). met5 is the top layer and  | top feeds met5 at the east edge    | r18, ir (0.71% frozen,   |
|       |          | the west edge abuts the            | and met4 at the north and south    | 0.74% ECO)               |
|       |          | channelizer, so the top can feed   | edges. These points are sign-off's |                          |
|       |          | only at the outline.               | power sources.                     |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-23 | Serious  | Clock skew at ss 0.572 ns (r09)    | flow/cts_trunk.tcl balances the    | r12 (tree trial), r18:   |
|       |          | against the 0.4 ns target, 28 ps   | branches that set the earliest     | 0.511 ns frozen, 0.390   |
|       |          | inside the limit, with the SRAM    | and latest sinks. Repair after     | ns ECO at ss (r11 with   |
|       |          | clock pins earliest.               | routing no longer copies gate      | the earlier tree: 0.722) |
|       |          |                                    | leaves to a 0.13 ns target.        |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-24 | Minor    | The repair stages after routing    | Renamed route_repair and           | Makefile, documents      |
|       |          | were called eco and eco_finish,    | route_repair_final.                |                          |
|       |          | which reads as the kit-update ECO. |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-25 | Serious  | The ECO router also moves          | The own clock tree report runs on  | r18 ECO: 2.955 ns        |
|       |          | neighbouring wires and clock       | the final ECO database with sign-  | insertion, 0.390 ns skew |
|       |          | trunks, so a tree measured on the  | off's extraction under the         | at ss                    |
|       |          | ECO database before its routing    | update's rules, in both modes.     |                          |
|       |          | can break the limits after it.     |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-26 | Minor    | Counting hold cells by instance    | scripts/eco_report counts buffer   | r18: 0.79% frozen, 0.90% |
|       |          | name misses buffers that           | and delay cells on data nets added | ECO                      |
|       |          | insert_buffer adds with names of   | after the tree, by cell function,  |                          |
|       |          | its own.                           | on both databases.                 |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| DR-27 | Minor    | The 5% change budget of the ECO    | Decap cells count as standard      | r18 ECO: neither         |
|       |          | could be met by removing decap     | cells in the budget, and the ECO   | database has a decap     |
|       |          | cells to make room.                | removes none to place a cell.      | cell; the one removed    |
|       |          |                                    |                                    | cell is a buffer         |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| SR-1  | Minor    | With mask_spread = 0 the change    | Equality is claimed for trigger    | Bench on the patched     |
|       |          | was said to leave every output as  | words, counters and noise levels.  | copy: the 1.0 checks of  |
|       |          | in 1.0, but ID reads 0x42465423    | ID bits 7:4 and CONTROL bit 12 are | every run with           |
|       |          | instead of 0x42465413, and CONTROL | named as the only ring differences | mask_spread = 0, ring    |
|       |          | written with 0x00001000 reads back | (interface page, Map versions).    | (read-back of ID and     |
|       |          | bit 12, so a 1.0 bench fails on    |                                    | CONTROL bit 12)          |
|       |          | those frames.                      |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| SR-2  | Minor    | The median store has no reset.     | The look-ahead reads the store     | Bench on the patched     |
|       |          | After a core reset with            | after the gate that reads it as 0  | copy: core_reset (large  |
|       |          | mask_spread = 1 active, a          | until the first block after a core | medians, reset, first    |
|       |          | look-ahead taken straight from the | reset is written. The bin tags     | block against the        |
|       |          | store sees an old median of 12798  | gate the previous-bin term at bin  | model); four-state       |
|       |          | at bin 20 against a scaled sum of  | 0 and the next-bin term at bin 63. | simulation of the        |
|       |          | 0, excludes bin 19, and E and N    |                                    | patched copy             |
|       |          | load a wrong value (X in           |                                    |                          |
|       |          | simulation).                       |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| SR-3  | Minor    | A local splice puts both new clk   | At most one new register per       | Floorplan check and scan |
|       |          | registers of the mask unit into    | chain, the shortest chains first;  | shift simulation on the  |
|       |          | one chain (790 to 792) while       | flow/spread_eco.tcl stops when no  | mask-spread database     |
|       |          | another stays at 790, and the      | assignment keeps the clk chains    | (spread_checks.sh)       |
|       |          | floorplan check holds clk chains   | within one flop.                   |                          |
|       |          | within one flop.                   |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| SR-4  | Minor    | Splicing a register between chain  | The [frozen] except list of        | frozen and equiv checks  |
|       |          | neighbours moves the successor's   | shaoxing_bft-spread names each     | of shaoxing_bft-spread   |
|       |          | scan input, and the ID change      | spliced successor and the          |                          |
|       |          | reconnects two ring delay-line     | ID-carrying registers, with their  |                          |
|       |          | registers. Neither is in a changed | reasons.                           |                          |
|       |          | cone, so keep logic fails on them. |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| SP-1  | Serious  | A hold fix made in metal needs     | One clkdlybuf4s50_1, the hold cell | scripts/spares_report    |
|       |          | about 0.29 ns at ff. A group's     | of the kit-update ECO, in every    | (every group complete)   |
|       |          | buffer and two inverters give      | group.                             |                          |
|       |          | 0.049 + 2 x 0.013 = 0.075 ns, so a |                                    |                          |
|       |          | fix would chain most of a group's  |                                    |                          |
|       |          | gates or take cells from groups    |                                    |                          |
|       |          | 200 um apart.                      |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| SP-2  | Serious  | A spare flop clocked later from a  | Each group stands within about 30  | scripts/spares_report    |
|       |          | leaf 200 um away adds about 50 fF. | um of a clock leaf of its area     | (leaf, distance and      |
|       |          | That gives a clkbuf_4 leaf about   | whose clock pin slew at tt leaves  | headroom of each group), |
|       |          | 144 ps of slew at tt against the   | at least 40 ps, one group for each | scripts/clock_tree_report|
|       |          | 150 ps limit, and every flop of    | 40 ps of headroom, where such a    | on the spares database.  |
|       |          | that leaf about 160 ps of delay at | leaf stands within the grid        | Not met where the tree   |
|       |          | ss.                                | point's margin.                    | has no leaf near the     |
|       |          |                                    |                                    | grid (runs r28, r29)     |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| SP-3  | Minor    | A spare gate put into a path 200   | The cost against distance is       | doc/physical.rst,        |
|       |          | um away adds two wires of about 35 | stated in doc/physical.rst, and    | Spare-cell groups        |
|       |          | fF, about 0.65 ns at ss, twice the | the control units get denser       |                          |
|       |          | setup margin.                      | groups.                            |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| SP-4  | Minor    | On a square grid of pitch p the    | Staggered grid, worst case about   | scripts/spares_report    |
|       |          | farthest point is p away (x plus   | 141 um (71 um over the control     | spread figures           |
|       |          | y), so a 200 um grid meets the 200 | units).                            |                          |
|       |          | um target with no margin, and any  |                                    |                          |
|       |          | group moved to a free site fails   |                                    |                          |
|       |          | it.                                |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| SP-5  | Minor    | Measuring every release 1.1 target | A change target of release 1.2's   | scripts/spares_report and|
|       |          | again includes its 1% change       | own. No start cell is added,       | the [frozen] check of    |
|       |          | budget beyond new logic. About 100 | removed, resized or moved, and the | shaoxing_bft-spares      |
|       |          | groups of 14 cells exceed 1%, with | spare cells are reported apart.    |                          |
|       |          | no new logic to set them apart.    |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| SP-6  | Minor    | About 100 spare flops on no chain  | Unused spare_* flops are exempt by | scripts/check_floorplan, |
|       |          | fail the floorplan check's scan    | name, and the rule still fails on  | seen to fail once on a   |
|       |          | rule, and a used spare spliced     | a functional flop off a chain. A   | functional flop left off |
|       |          | into the longest clk chain puts    | used spare goes into a shortest    | a chain                  |
|       |          | the chains two flops apart.        | chain of its clock.                |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+

The rows that name run r18 hold for run r19, the clean run of release 1.0 at
501dfc7, whose stage databases and sign-off timing reports are byte-identical
to r18's (runs/r19_closure.rst).

Cases worked through that needed no change: the corner-turn bank and address
mapping, back-to-back reads, the accumulator hand-over between blocks, the
arithmetic widths (block power under 2^29), the trigger word at five beams,
the half-cycle SRAM read, the write rotator to the far banks, the 32-bit
accumulate, routing in the outer channels, and IR drop.

Release 1.3 plan
----------------

The plan of release 1.3 (CONTROL.all_beam_veto by a metal-only ECO on the
spare-cell database) was reviewed by reading alone, and nothing was run for
it. The last column names the bench runs, trial run and sign-off checks that
are to show each fix. The bench runs veto, veto_commit and veto_ring belong to
the patched copy.

+-------+----------+------------------------------------+------------------------------------+--------------------------+
| ID    | Severity | Failing case                       | Fix                                | Covered by               |
+=======+==========+====================================+====================================+==========================+
| VT-1  | Serious  | Blocks A and B arrive 64 cycles    | The veto gates the D input of      | veto_commit              |
|       |          | apart, and a commit kept between   | block_power.trigger_valid, in the  |                          |
|       |          | their read starts turns the veto   | cycle whose context is still A's.  |                          |
|       |          | from 0 to 1. Enable is 111 and all | Carrying the block's veto term in  |                          |
|       |          | of A's beams cross. The context    | a spare flop sampled at the same   |                          |
|       |          | takes B's fields at edge 73, the   | edge as trigger_valid would serve  |                          |
|       |          | edge at which trigger_valid rises  | as well.                           |                          |
|       |          | for A, so a gate on the FIFO entry |                                    |                          |
|       |          | after trigger_valid reads B's veto |                                    |                          |
|       |          | and drops A's word uncounted. The  |                                    |                          |
|       |          | reverse commit lets a vetoed block |                                    |                          |
|       |          | through.                           |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| VT-2  | Serious  | With enable 011 and the veto at 1, | Veto only with three or more beams | veto (two of three       |
|       |          | a shower on beams 0 and 1 makes    | enabled and every enabled beam     | enabled, both crossing,  |
|       |          | every enabled beam cross, so its   | crossing.                          | word formed; three       |
|       |          | word would be dropped.             |                                    | enabled, all crossing,   |
|       |          |                                    |                                    | no word)                 |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| VT-3  | Serious  | The veto follows the 37-bit        | A slack rule from the mapped chain | Run r31: routed timing   |
|       |          | compare through three or more gate | (levels, real wire lengths, tapped | at the insertion point;  |
|       |          | levels from a spare group up to    | loads), judged on the routed trial | shaoxing_bft-veto timing |
|       |          | 200 um away, about 1.0 to 1.3 ns   | with sign-off's extraction. The    |                          |
|       |          | at ss, and it loads the crossing   | 0.3 ns that the releases hold at   |                          |
|       |          | nets. A metal-only change cannot   | ss is kept.                        |                          |
|       |          | resize its way out of a miss.      |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| VT-4  | Serious  | A start net that detailed routing  | New nets stay off met1 except for  | Antenna and frozen       |
|       |          | takes up again can come out over   | pin stubs. New nets and every      | base_layers checks of    |
|       |          | the antenna ratio (six did in      | start net taken up again go back   | shaoxing_bft-veto; the   |
|       |          | release 1.2). Jumper-only repair   | to global routing, with jumpers    | stage's log of nets      |
|       |          | on a detailed route inserts        | decided there and untouched start  | returned to global       |
|       |          | nothing, and rerouting alone left  | wires fixed. This repeats until no | routing                  |
|       |          | two nets over. Without diodes      | net is over sign-off's ratio.      |                          |
|       |          | either antenna or base_layers then |                                    |                          |
|       |          | fails.                             |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| VT-5  | Minor    | ID bit 4 set from the bare address | ID bit 4 and CONTROL bit 13 join   | veto_ring on the patched |
|       |          | decode is also true on idle bytes  | the read data under the            | copy; equiv of           |
|       |          | in the ring's delay line, so a     | read-served condition of their     | shaoxing_bft-veto on the |
|       |          | frame after five idle cycles gets  | register.                          | ECO netlist              |
|       |          | 0x10 added to its hop count and is |                                    |                          |
|       |          | forwarded instead of executed.     |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+

Cases worked through that needed no change: a vetoed block with the FIFO full,
the noise level and warm-up updates on a vetoed block, each reset alone, the
latency of 75 cycles, CONTROL bit 13 free at BEAMS = 5, the group cells for the
gates that the veto needs, the three new clk flops going into the clk chains
that are one flop short (the chains stay within one flop of each other), and
the run time, about 40 to 60 minutes more for a five-level run.

Where the fixes stand: the bench runs veto, veto_commit, veto_fifo, veto_reset
and veto_ring pass on the patched copy, with every release run (tb/README.rst),
so VT-1, VT-2 and VT-5 hold in the RTL. On the trial database of r31, whose
routing kept known violations, the insertion point has +2.297 ns at ss on
sign-off's extraction (VT-3), equiv passes on the ECO netlist (VT-5), and
base_layers passes while one new branch breaks the antenna rule (VT-4). In
trial r32 the stage finishes: sign-off's antenna check and frozen base_layers
pass on its database, and flow/veto_final.tcl found no net over the ratio
after the splice, so the antenna half of VT-4 holds there. Its other half does
not: the new nets use met1 beyond pin stubs (up to 64.5 um), since with met1
left out of global routing the router could not reach the new pins under held
met2. That trial database fails electrical (five long nets from weak drivers)
and routing (two met3 spacings at anchor vias), so VT-3 and VT-4 are judged
again on the first signed-off veto database.

Release 1.2.1 mend
------------------

The mend of the commit and snapshot handshakes across a core reset
(eco/core_reset_handshake.patch; Shaoxing-BFT plan, Configuration crossing)
was reviewed on its RTL and its text in the interface specification. The
review read the diffs and the full text of ring_node, config_registers and
the top, the synchronizer and clock gate wrappers, and the specification's
sections on resets, the ring, commit, snapshot and collisions. It worked cases
in an Icarus harness of the two reset synchronizers, ring_node and
config_registers (107,192 runs, each core reset swept over offset and length,
with the acknowledge or the rst_n path delayed by 45 or 99 ns in either order
to move the two synchronizers an edge apart). The harness is not in the tree.
It did not read the other RTL, the model, the ECO script or the sign-off
files, and it ran neither the bench nor the flow.

+-------+----------+------------------------------------+------------------------------------+--------------------------+
| ID    | Severity | Failing case                       | Fix                                | Covered by               |
+=======+==========+====================================+====================================+==========================+
| HS-1  | Serious  | The armed flags were set two clk   | The flags count a low only once    | core_reset on the        |
|       |          | edges after every core reset,      | two clk edges after the reset have | patched copy (STATUS     |
|       |          | because the request synchronizer   | refilled the synchronizer          | reads after the reset);  |
|       |          | reads its reset value 0 then. A    | (request_sync_filled). The review  | the review's harness     |
|       |          | snapshot answered before a 33 ns   | ran 51,956 cases on the mended     | for the holding-register |
|       |          | reset was served again at once,    | RTL: no reload near a copy, each   | timing, which no port    |
|       |          | and the node copied the reloaded   | withdrawn request kept once, the   | shows                    |
|       |          | holding registers 10.6 ns later on | raise always at R+4.               |                          |
|       |          | its old answer, which can tear.    |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| HS-2  | Minor    | The integration notes and the      | Both now give fourteen registers,  | handshake_checks.sh scan |
|       |          | physical description disagreed on  | four on the clk chains and ten on  | shift and eco_report on  |
|       |          | the number of new registers and    | chain 7.                           | the new database         |
|       |          | the chains that they join.         |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+
| HS-3  | Minor    | The interface text said a request  | The text now closes a request as   | core_reset on the        |
|       |          | is open until the handshake is     | step 4 of Commit gives and keeps   | patched copy             |
|       |          | idle (it stays two ring_clk cycles | it open through a core reset,      |                          |
|       |          | longer and through a core reset),  | bounds the 3 to 12 clk cycles to   |                          |
|       |          | bounded the commit's keep to 3 to  | commits without a core reset, and  |                          |
|       |          | 12 clk cycles also for a COMMIT    | times the withdrawal at the third  |                          |
|       |          | written while the core is in       | or fourth edge.                    |                          |
|       |          | reset, and timed the node's        |                                    |                          |
|       |          | seeing the reset one edge late.    |                                    |                          |
+-------+----------+------------------------------------+------------------------------------+--------------------------+

Cases worked through that held up in the harness: a core reset at every point
of a commit and of a snapshot, from 6 ns to 1 us long, served again when it
was asserted before the clk side dropped its answer and served again or
closed once when asserted later; the two synchronizers resolving an edge
apart in either order; two core resets close together; COMMIT or SNAPSHOT
written while the core is in reset, and a frame in the first ring cycle after
it; a ring reset alone and both resets together, with the commit lost or
whole and never mixed; power-up with both release orders; no deadlock, every
request closed within 50 us. The new reset synchronizer's scan_mode bypass is
the same as the other two.
