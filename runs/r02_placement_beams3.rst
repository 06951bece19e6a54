r02: first placement at BEAMS = 3
=================================

Commit 7b448c9, `make place` (8 threads). The design is synthesized at its
default BEAMS = 3 (58,416 cells, 6,522 flops), every flop is replaced by its
scan flop before the power grid, and placement repairs at ss and ff.

Results
-------

+----------------------------------+-------------------------------------------+
| Figure                           | Value                                     |
+==================================+===========================================+
| Die, core                        | 2586.72 x 1724.48 um, core 2566.34 x      |
|                                  | 1702.72 um                                |
+----------------------------------+-------------------------------------------+
| Utilization                      | 44.0% at the floorplan, 46.5% placed      |
+----------------------------------+-------------------------------------------+
| Placed cells                     | 63,149, 550,640 um2 of standard cells     |
+----------------------------------+-------------------------------------------+
| Setup at ss, ideal clocks        | WNS 0, TNS 0, worst slack +0.151 ns       |
+----------------------------------+-------------------------------------------+
| Hold at ff, ideal clocks         | worst slack +0.05 ns                      |
+----------------------------------+-------------------------------------------+
| Global route, met1 to met4       | 0 overflow, 21.3% usage, 3.95 m of wire   |
+----------------------------------+-------------------------------------------+
| Time                             | synthesis 55 s, floorplan 30 s, placement |
|                                  | about 10 minutes                          |
+----------------------------------+-------------------------------------------+

The placement target of the plan (WNS no worse than -0.61 ns) is met with
0.76 ns to spare.

Worst setup paths (ss)
----------------------

::

    Endpoint                                         Required  Actual   Slack
    requantize.sample_imag[7]$_SDFF_PN0_/D             11.27    11.12    0.15 (MET)
    requantize.sample_real[14]$_SDFF_PN1_/D            11.49    11.32    0.18 (MET)
    block_power.bounds[1].stored[33]$_DFF_P_/D         11.16    10.84    0.32 (MET)
    block_power.bounds[0].stored[33]$_DFF_P_/D         11.16    10.84    0.32 (MET)
    block_power.bounds[2].stored[33]$_DFF_P_/D         11.16    10.84    0.32 (MET)

The worst path starts at the read sequencer's rotation select
(sequencer.sample_offset[0]), which fans out to the 256-bit read rotator, and
runs through the rotator and the requantizer's shift and saturation into the
edge-5 register. Three buffers on the select's fan-out take 2.3 ns. This is
the path to watch once the clock tree adds skew. Splitting the select
register per bank would cut the fan-out.

Global route congestion
-----------------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            695270        214890           30.91%             0 /  0 /  0
    met2            655753        147656           22.52%             0 /  0 /  0
    met3            469285         71350           15.20%             0 /  0 /  0
    met4            302925         17982            5.94%             0 /  0 /  0
    Total          2123233        451878           21.28%             0 /  0 /  0

Not run or not checked
----------------------

* No clock tree, routing, IR drop or sign-off timing. The clocks are ideal.
* The scan chains are not stitched, so the 13,044 scan data and enable pins
  are undriven, and `signoff --early` does not judge them yet.
