r33: handshake ECO, netlist edits on a placed database
======================================================

The core-reset handshake ECO (flow/handshake_eco.tcl, Physical design,
Core-reset handshake ECO) is meant for the spare-cell database, which no build
folder held when the stage was written. Its new-logic part was therefore run
on the placed database of a fresh build of 6909ef2's flow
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

Not run
-------

The stage has not run on the spare-cell database: legalization, repair and
routing of the new cells, and therefore no timing, clock tree, antenna, DRC,
LVS, equivalence or frozen figure of the mend exists. Those come with the
first run of ``make handshake`` and the sign-off of shaoxing_bft-handshake.
