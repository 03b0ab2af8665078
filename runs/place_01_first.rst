.. ----------------------------------------------------------------------------
.. place_01_first.rst  First placement of the full design
.. ----------------------------------------------------------------------------

====================================
place_01 First placement of the RTL
====================================

1 Run
=====

The whole RTL (four lanes, ten SRAMs) went through synthesis, the floorplan,
scan swap, global placement with the stitching of eight chains, and detailed
placement with repair, at commit 3aa2d88 on 4 threads. Synthesis gave 19,786
cells and 4,368 registers (12,570.7 um2 with the macros, 6.8% SLVT), which at
54% starting utilization and 1.5:1 gave a die of 196.02 by 130.68 um. The
placed design held 20,810 cells, 4,060 taps and the ten macros, at 55%
utilization. The first cell count is far under the estimate of about 50,000:
the design as specified is that size, LANES = 4 is the largest accepted build,
and nothing was added.

2 Named paths
=============

The flow's path report at SS with ideal clocks, the SDC's derates and
uncertainty gave the plan's named paths as follows.

=================================  ==========
Path                               Slack (ps)
=================================  ==========
Tags to bitmap address             +266.5
Bitmap read to smp_ready           -8.4
Issue register to weight banks     +193.1
Writer read, merge and write loop  +385.3
Weight-row broadcast to the lanes  +12.0
=================================  ==========

WNS and TNS were both -8.4 ps, on smp_ready alone, within the aim of 5% of the
period (-44 ps). The bitmap's clock-to-output is 239.8 ps with its 10% derate,
so the select, mask and class logic had about 220 ps before the 400 ps output
budget. The arithmetic stages on this placement filled 95.6% (A1), 95.2%
(A2), 94.5% (A3) and 91.4% (A4) of the period, inside the 70 to 97% band,
with placement-estimated wires.

3 What followed
===============

No RTL change was made for smp_ready. The clock tree put the bitmap SRAMs'
clock pins about 30 ps ahead of the mean flop arrival, which closed the path
(runs/cts_01_tree), and from the rebuilt floorplan on the path met at every
stage (signoff_03: +38.0 ps at SS).
