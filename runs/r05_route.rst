r05: global route after the clock tree
======================================

Global routing (the route stage's first step, with flow/route_setup.tcl
before it and flow/route_antennas.tcl after it) was run on r04's databases
with the ORFS command line of `make route` and 4 threads. It takes about 7
minutes, 3 of them in pin access. Every run stopped with overflow, so
antenna repair, detailed routing, fill and the GDS were not reached, and no
DRC count exists.

Cause
-----

The overflow sits in one row of global-routing cells, y = 510.6 to 517.5 um,
along the top edge of bank 1 (x = 814 to 1173 um), which faces the band::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            694640        213641           30.76%             0 /  0 /  0
    met2            715836        158834           22.19%             0 /  1 /  9
    met3            529939         81316           15.34%             2 /  0 / 18
    met4            356126         17161            4.82%             0 /  1 /  4
    Total          2296541        470952           20.51%             2 /  2 / 31
    [ERROR GRT-0116] Global routing finished with congestion.

The macro's edge lies 0.8 um into that row, and its cells have one vertical
track or none left. With the sixth tree of r04, 18 of the 29 nets that the
report names were bank 1's dout1 nets, which run from the pins on that edge
to the read registers 10 um above, and with the final tree 10 of 16. The same
placement routed with no overflow before the tree (r02). The tree adds 5
leaf buffers and a branch buffer to that strip of the band (the sixth tree
also 5 dummy loads), and their clock wires on met3 and met4.

Runs
----

+---------------------------+-----------------------------+------------------------+
| Tree                      | Layer adjustment            | Overflow (met2, met3,  |
|                           | (met1, met2, met3, met4)    | met4, total)           |
+===========================+=============================+========================+
| r04's fifth tree          | 0.45, 0.35, 0.1, 0.1        | 21, 23, 18, 62         |
+---------------------------+-----------------------------+------------------------+
| r04's fifth tree          | 0.2 on all (stock)          | 6, 8, 1, 15            |
+---------------------------+-----------------------------+------------------------+
| r04's fifth tree          | 0.2, 0.1, 0.1, 0.1          | 4, 7, 1, 12            |
+---------------------------+-----------------------------+------------------------+
| r04's sixth tree          | 0.2, 0.1, 0.1, 0.1          | 17, 21, 3, 41          |
+---------------------------+-----------------------------+------------------------+
| r04's final tree          | 0.2, 0.1, 0.1, 0.1          | 9, 18, 4, 31           |
+---------------------------+-----------------------------+------------------------+
| r04's final tree, its 92  | 0.2, 0.1, 0.1, 0.1          | 6, 3, 1, 10            |
| buffers near the band's   |                             |                        |
| macro edges moved 30 um   |                             |                        |
| away                      |                             |                        |
+---------------------------+-----------------------------+------------------------+

The overflow always sat in the same row. The first row reserves more of met1
and met2 for detailed routing. Here it took capacity from the cells along the
macro edges and overflowed on every layer. flow/route_setup.tcl keeps the
setting of the third row, which overflowed least on the fifth tree.

The last row moved every tree buffer that stood within 30 um of a band-facing
macro edge to 30 um from it before legalization. That cut the overflow to 10,
all still in the same row, and raised the slow-corner skew from 0.44 to 0.47
ns. The step is not in the flow, because it did not reach zero.

Open
----

* Global routing must reach zero overflow before detailed routing starts.
  The strip above bank 1's dout1 pins needs more room than moving the tree's
  buffers gives. Placement padding or a partial blockage on the first rows
  above the band-facing macro edges, together with the buffer move of the
  last row, are the next steps to try.
* Antenna repair (flow/route_antennas.tcl, `repair_antennas -iterations 5
  -ratio_margin 30`), detailed routing, fill and the GDS have not been run.
  The final target's GDS step (`do-finish gds`) is untested.
* No DRC count, no extracted timing and no layout picture of a routed
  database exist yet.
