.. ----------------------------------------------------------------------------
.. place_03_trial833.rst  Release 1.2's RTL placed with the tree at 833 ps
.. ----------------------------------------------------------------------------

===================================================
place_03 Release 1.2's RTL at 833 ps, before change
===================================================

1 Run
=====

The rolled-in RTL (release 1.2's, commit 6d4c834) ran from synthesis through
the clock tree and its repair with the core clock at 833 ps (commit 2c21241,
flow settings of release 1.2 otherwise). Synthesis gave 21,938 cells and
4,532 registers, placement 23,660 cells (SLVT 10.5%). The tree reached every
clk sink in 171.0 to 207.9 ps at SS (skew 36.9 ps), with the bitmap clock pins
30.0 and 28.2 ps ahead of the mean of 201.0 ps. Slacks are from the stage's
timing session on placement parasitics. A timing session with the tree's
mean arrival as the port reference (one corner loaded) gave one failing
endpoint, ``smp_ready`` at -42.1 ps, and the gate enable of TRP1's bitmap at
+4.6 ps. No other endpoint was within 5 ps.

2 Failing and named paths
=========================

The table gives each named path at SS after the repair against the tree,
from the stage report (``cts_named_paths.rpt``).

=====================================  ==========
Named path                             Slack (ps)
=====================================  ==========
Bitmap read to ``smp_ready``           -38.2
Tags to bitmap gate enable             +8.3
Tags to bitmap address                 +84.3
Issue register to weight-bank address  +204.3
Weight-bank gate enables               +221.5
Ring gate enables                      +232.1
Writer loop                            +297.4
Weight-row broadcast (to ``a1_*``)     +12.3
=====================================  ==========

The stage-balance check on this layout gave the four arithmetic stages 762.8
to 780.5 ps (91.6 to 93.7% of 833 ps, 85.8 to 87.8% of 889 ps), all inside the
window of 623 to 808 ps. Hold after repair was +16.1 ps at SS and +4.4 ps at
FF.

The ready path after the SRAM's derated clock to output (239.8 ps) passed ten
gates and the output buffer, 214 ps in all. The 64:1 select of the read
word was built from the registered binary bit position as a mux tree.

.. code-block:: text

      185.0  u_resolver.g_bitmap[1].u_bitmap.u_ram/clk
      424.8  rd_out[46]
      453.1  _25397_/Y (AO22x1_ASAP7_75t_SL)
      ...    NOR2, AO31, AOI21, OAI21, NAND2, OA21, INV, INV, AOI21
      630.3  output3084/Y (BUFx6f_ASAP7_75t_SL)
      639.1  smp_ready (out)       required 600.9   slack -38.2

The gate enable path carried a 48 ps hold buffer on ``smp_valid`` ahead of
the input buffer, where the compare branch and the SRAM pins share the net,
and three gates of fanout 11 (AO221, OA211, OR2) to the gate's enable.

.. code-block:: text

      624.4  smp_valid (in)
      672.4  hold5437/Y (BUFx4_ASAP7_75t_R)      48.0
      694.3  input2770/Y (BUFx6f_ASAP7_75t_SL)
      762.1  _27214_/Y (AO221x2_ASAP7_75t_SL)    67.8
      837.1  _27239_/Y (OA211x2_ASAP7_75t_SL)    75.0
      879.0  u_icg/ENA      gate clock 117.1     slack +8.3

3 Diagnosis
===========

The two paths share one window. With the gate's clock pin one gate and wire
(about 53 ps) ahead of its bitmap's, an earlier bitmap clock helps
``smp_ready`` and takes the same time from the enable. Together they missed by
about 30 ps. Three sources were found in the paths, and the next runs took
them in turn: the decode of the bit position inside the late path, the hold
buffer that the compare branch shared with the SRAM pins, and the depth of
the enable logic with ``smp_valid`` at its start (place_04).
