r33: handshake ECO, netlist edits on a placed database
======================================================

The core-reset handshake ECO (flow/handshake_eco.tcl, Physical design,
Core-reset handshake ECO) is meant for the spare-cell database, which no build
folder held when the stage was written. Its new-logic part was therefore first
run on the placed database of a fresh build of 6909ef2's flow
(build/place/results/3_place.odb, the flow of release 1.0 up to placement,
with its scan chains), with the patched synthesis of eco/core_reset_handshake.patch
for the register names. The script ran as committed in 91a8033, in a copy cut
before legalization, at 4 threads in a folder of its own. Legalization,
repair, routing and sign-off were not run, and nothing here is a database of
the release.

First attempt
-------------

The stage keeps the answer on the gate that forms each request's next state
and moves every other load of the synchronized answer to the new answer-held
net. The first version kept every load in the combinational fan-in of the
request's D pin, and moved none::

    handshake: 0 loads of ring.commit_acknowledge_seen now on handshake_commit_answer_held:
    Error: test_netlist.tcl, 397 handshake: no load of ring.commit_acknowledge_seen was moved

The open-request gate (a nor2 of the request and the answer) is itself in that
fan-in, through the busy answer and the served write that sets the request.
The mended RTL wants the served write to see the extended open request, and
only the direct drop on the answer to see the answer alone. The stage now
keeps only the first logic cell behind the D pin (through buffers and delay
cells) and the cone of held_gate's enable, and fails when no load moves.

Second attempt
--------------

The armed flags of the clk side then came from review row HS-1 as two more
registers (request_sync_filled) and a tie cell. The run at 91a8033 printed::

    handshake: 5 loads of settings.commit_request_seen now on settings.commit_request_valid: _106121_/B1 _106048_/A2 _106039_/B _106038_/B _093043_/B
    handshake: 2 loads of settings.snapshot_request_seen now on settings.snapshot_request_valid: settings.snapshot_acknowledge$_DFF_PN0_/D _106506_/A
    handshake: 1 loads of ring.commit_acknowledge_seen now on handshake_commit_answer_held: _091568_/B
    handshake: 1 loads of ring.snapshot_acknowledge_seen now on handshake_snapshot_answer_held: _091570_/B
    handshake: 14 registers and 21 gates added
    handshake: chain lengths 793 794 794 794 794 794 794 986
    handshake: chain lengths 794 794 794 795 795 795 794 996
    handshake: budget after new logic: 37 new-logic cells; beyond them 0 added, 0 removed, 0 resized, 0 moved, 0 of 649 (0.00% of 64914 cells)

The moved loads are the ones that the RTL change names: the five gates of the
commit state machine and the snapshot acknowledge and capture enable on the
clk side, and the one open-request gate of each request on the ring side
(the same cell names as in the synthesized netlist of release 1.0). The 37
new cells are the 14 registers, 21 gates and two buf_8 that drive splices
over 100 um. The clk chains stay within one flop of each other and chain 7
takes the ten ring_clk registers. On the spare-cell database the chains
start at release 1.1's lengths (794, 794, 794, 795, 795, 795, 794 and 987),
so the four clk registers go to the four chains of 794.

Third and fourth attempts: the route-stage database
---------------------------------------------------

Once the build's route stage had finished, the whole script ran on its
routed database (build/route/results/5_route.odb, before the two repair
rounds of the frozen flow) with sign-off's extraction of it by the
handshake configuration, at 4 threads in folders of their own. That database
breaks the tie cells' padding at one SRAM tie (banks[4].bank_memory.sram_40,
DPL-0033), which the later stages' legalization mends, so the test copies of
the script printed the placement check's failure and went on. Its timing is
that of a database before repair (slow setup -0.174 ns and 764 slew
violations on its own extraction), so no timing figure of the mend comes from
it.

The third attempt, at 91a8033's scan and load rules, printed::

    handshake: 2 loads of ring.snapshot_acknowledge_seen now on handshake_snapshot_answer_held: hold15402/A _091570_/B
    handshake: chain lengths 794 794 794 795 795 795 794 175

hold15402, a hold buffer of the route stage, drives both the open-request gate
and the next chain member's scan input, so moving it put the or4 into chain 7
and broke the chain. The new-logic nets also broke the slew limit on the
placement estimate, and design repair left them: the bypass of the ring-side
reset synchronizer, beside ring_reset, drove 0.22 pF at 3.00 ns to
core_running's first stage; core_running's sdfrtp_1 reached 1.45 ns at its
five loads; and the clk registers' splices to successors up to 931 um away
read 2.44 ns. At 577edc8 the loads move one end load at a time through
buffers with scan inputs left behind, and a buffer left unloaded is removed;
the reset synchronizer, its bypass and a tie cell stand beside the ring's
synchronizers; core_running is an sdfrtp_4; and a splice over 100 um gets a
buf_8 beside the new register as well. That run read 3.67 ns at the bypass's
rst_n input and 1.26 ns at its scan_mode input, since the port nets then
carried the long wire. At this record's commit rst_n and scan_mode reach the
synchronizer through a buf_8 each, beside their nearest start load. The
fourth attempt, with that, printed::

    handshake: 1 loads of ring.snapshot_acknowledge_seen now on handshake_snapshot_answer_held: _091570_/B
    handshake: 14 registers and 24 gates added
    handshake: chain lengths 794 794 794 795 795 795 794 996
    handshake: budget after new logic: 43 new-logic cells; beyond them 0 added, 0 removed, 0 resized, 0 moved, 0 of 748 (0.00% of 74886 cells)

and the placement estimate showed no new cell over a slew or capacitance
limit. Hold repair added 19 cells within the 1% budget. The fourth attempt
was stopped after the placement estimate. The third attempt went on to
routing (116 nets to route again). Its first detailed route stopped on a pin
without an access point, ring.prog_requant_shift[26]/RESET_B, whose cell the
stage then legalizes with a free site on each side before routing again
(flow/eco_route.tcl); that second route had not finished when this record was
written, so no routed database of the mend exists.

Not run
-------

The stage has not run on the spare-cell database, and no run of it has
reached a database that sign-off could read. No timing, clock tree, antenna,
DRC, LVS, equivalence or frozen figure of the mend exists. Those come with
the first run of ``make handshake`` and the sign-off of
shaoxing_bft-handshake.
