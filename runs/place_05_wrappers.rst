.. ----------------------------------------------------------------------------
.. place_05_wrappers.rst  SRAM enables held high and the bitmap joins bounded
.. ----------------------------------------------------------------------------

=====================================================
place_05 SRAM enables held high, bitmap joins bounded
=====================================================

1 Change
========

Attempt 2 on the shared window, on top of place_04 (commits d2b5bba and
f6fc8c0): each SRAM wrapper holds the macro's ``ce_in`` high, the clock gate
alone deciding each access, and both repairs of the tree stage keep the tag
nets as they are. The bitmap joins aim at a 38 ps lead over 90 um and never
pass the 41.65 ps bound.

2 Results
=========

The table gives the named paths at SS with the tree.

=====================================  ========  ========
Named path (ps)                        place_04  place_05
=====================================  ========  ========
Bitmap read to ``smp_ready``           -26.5     -27.7
Tags to bitmap gate enable             +18.5     +53.6
Tags to bitmap address                 +26.5     +94.6
Issue register to weight-bank address  +154.8    +134.7
Weight-row broadcast                   +12.8     +13.5
Hold at SS / FF                        +2.0 /    +9.1 /
                                       -26.7     -0.2
=====================================  ========  ========

With no hold delay on the tag nets, the enable path gained 35 ps and the
address path 68 ps, and hold at FF was left 0.2 ps short at one end. The
bitmap clock pins arrived at 176.2 and 178.7 ps against a mean of 205.6 ps:
the joins that came closer to the 38 ps target were all past the bound, so
the lead stayed at 29.4 and 26.9 ps.

The ready path was now set by the wire. TRP1's bitmap stood in the
upper west slot turned R180, with its read data pins at its top (93.5 to
111.5 um) and its clock and address pins at its bottom, facing the middle.
The read bit ran 55 to 70 um down to ``smp_ready`` at 44.9 um:

.. code-block:: text

      178.7  u_resolver.g_bitmap[1].u_bitmap.u_ram/clk
      418.5  rd_out[16]
      432.2  _25283_/Y (AOI22x1_ASAP7_75t_SL)      13.8
      463.3  _25634_/Y (AND4x1_ASAP7_75t_SL)        31.0
      518.2  _25635_/Y (AND4x2_ASAP7_75t_SL)        54.9   10.2 fF of wire
      558.8  _25790_/Y (AO331x1_ASAP7_75t_SL)       40.6
      589.0  remap3634/Y (OA21x2_ASAP7_75t_SL)      30.2
      623.4  smp_ready (out)       required 595.8   slack -27.7

3 Next
======

The tag paths now hold 53.6 and 94.6 ps, which the read path lacks. TRP1's
bitmap is turned MY, so that its read data end faces the middle beside
``smp_ready`` and its clock and address end faces north. The tags then run
further, which their slack allows (commit 52ddd1f, run place_06).
