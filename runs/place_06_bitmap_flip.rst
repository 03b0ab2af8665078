.. ----------------------------------------------------------------------------
.. place_06_bitmap_flip.rst  TRP1's bitmap turned to face smp_ready
.. ----------------------------------------------------------------------------

========================================================
place_06 TRP1's bitmap turned, read end toward smp_ready
========================================================

1 Change
========

Attempt 3 on the shared window (commit 52ddd1f): TRP1's bitmap keeps its slot
in the upper west but is turned MY, so that its read data pins (69.5 to 87.7
um) face the middle beside ``smp_ready`` (44.9 um) and its clock and address
pins face north. The flow and RTL were those of place_05.

2 Results
=========

The table compares the named paths at SS with the tree.

=====================================  ========  ========
Named path (ps)                        place_05  place_06
=====================================  ========  ========
Bitmap read to ``smp_ready``           -27.7     -35.1
Tags to bitmap gate enable             +53.6     +22.3
Tags to bitmap address                 +94.6     +69.4
Weight-row broadcast                   +13.5     +12.5
Hold at SS / FF                        +9.1 /    +3.4 /
                                       -0.2      -9.3
=====================================  ========  ========

The wire left the read path: its cells now carry 0.6 to 1.4 fF each. Two
things took the gain and more. TRP1's gate now stands 50 um north of the
clock pin, and its best join put the bitmap's clock pin at 181.3 ps, 25.1 ps
ahead of the mean of 206.4 ps (target 38, off +12.9). And synthesis, which
saw the path at +6.3 ps with ideal clocks and no output buffer, stopped at a
deeper tree this time (AO22, OR4, INV, AND3, AND2, AO331, OA21 and the output
buffer, 205 ps after the SRAM):

.. code-block:: text

      synthesis, ideal clocks:   rd_out 239.8 ... smp_ready 399.7, required 406.0, slack +6.3

3 Diagnosis
===========

Two causes remain, and neither is the wire. Synthesis and placement time this
path without the output buffer, the placed wires and the derates that eat the
bitmap clock lead, so they stop at a tree that misses once the tree is built.
And the tree's levels near each bitmap gate offer no net at the arrival that
the lead asks for. The flip is kept, since it leaves the read path with short
wires. place_07 takes the two causes.
