.. ----------------------------------------------------------------------------
.. cts_01_tree.rst  First clock tree of the placed block
.. ----------------------------------------------------------------------------

=======================
cts_01 First clock tree
=======================

1 Cause
=======

The placed block met setup with ideal clocks except for ``smp_ready``
(-8.4 ps, bitmap SRAM read through the select, mask and class logic to the
port, 400 ps of output delay). The clock tree had to reach the 4,325 flops and
the ten SRAM clock pins within 350 ps of insertion and 80 ps of skew at SS.

2 Run
=====

The tree was built from the ``clk`` pin with SLVT buffers (BUFx4f to BUFx16f,
BUFx24 at the root), clock wires estimated on M5 and a skew bound of 50 ps.
The tree builder put the SRAM clock pins on the register tree, balanced with
the flops, so no macro tree was formed and no pin had to be moved by hand. The
bitmap SRAMs, next to the root, came out 30 ps ahead of the mean flop arrival.
The constraints were read again after the tree, so that the port budgets
count from the mean arrival, and setup was repaired at SS and hold at SS and
FF.

The flow's reports after the repair give these lines (``cts_slack.rpt`` and
``cts_clock.rpt``):

.. code-block:: text

   setup    ss           -2.9       -2.9
   clk        ss        4335     165.3     195.2     199.3      34.1
         165.3    -29.9  u_resolver.g_bitmap[0].u_bitmap.u_ram/clk

The bitmap SRAMs arriving early closed the bitmap read path to ``smp_ready``
(+0.6 ps). The path from the sample port register (``port_sc``) through the
PTRS and CSI masks to ``smp_ready`` stayed 2.9 ps short, since that register
sits 8 ps after the mean. A useful-skew bound given to the tree builder
changed nothing, as the builder reported that it spends no skew on purpose
here (tools/log_excerpts.rst), and a setup margin of 10 ps in repair did not
move the path either.

3 Results
=========

The table gives the figures at SS before and after the tree and its repair.

=====================================  ==========  ==========
Figure                                 Placed      Tree
=====================================  ==========  ==========
Setup WNS (ps)                         -8.4        -2.9
Hold WNS SS / FF (ps)                  untimed     11.8 / 5.3
Insertion, largest (ps)                ideal       199.3
Skew over flops and SRAMs (ps)         ideal       34.1
Bitmap SRAM against mean (ps)          ideal       -29.9
``cfg_clk`` insertion / skew (ps)      ideal       58.0 / 2.6
=====================================  ==========  ==========

4 Outcome
=========

The SRAM clock pins stay on the tree as the builder makes it, and the skew
bound of 50 ps stays. The placement rebuilt after route_01 met setup after
the tree (+7.9 ps), and the path has not missed since, so no useful skew was
added by hand.
