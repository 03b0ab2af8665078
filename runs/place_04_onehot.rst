.. ----------------------------------------------------------------------------
.. place_04_onehot.rst  One-hot bit select and the tag nets held in repair
.. ----------------------------------------------------------------------------

========================================================
place_04 One-hot bit select, tag nets held during repair
========================================================

1 Change
========

Attempt 1 on the shared window of place_03, with the tree at 833 ps:

- RTL (commit 8a93e27). The bit position of the read word is decoded into
  two 64-bit one-hot registers at the capture edge (from ``smp_sc[9:4]``), so
  each late bit meets an AND-OR tree and no decoder. The gate enable is
  written as ``write | (smp_valid & miss)``, with ``smp_valid`` last.
- Flow. Hold repair holds the nets of ``smp_valid`` and the row tags, pins
  and input buffers, so that hold delay lands on the branches to the SRAM
  and register pins. This first form, which held the nets around hold repair
  alone, ran uncommitted; commit fa7a2e1 holds them through both repairs.

2 Results
=========

The table compares the named paths at SS with place_03.

=====================================  ========  ========
Named path (ps)                        place_03  place_04
=====================================  ========  ========
Bitmap read to ``smp_ready``           -38.2     -26.5
Tags to bitmap gate enable             +8.3      +18.5
Tags to bitmap address                 +84.3     +26.5
Weight-row broadcast                   +12.3     +12.8
Hold at FF                             +4.4      -26.7
=====================================  ========  ========

The ready logic after the SRAM fell from 214 to 201 ps (AOI22, AND2, AND4,
AO31, NAND2, OAI21, OA21, output buffer). Two things went wrong:

- Hold at FF failed at the ``ce_in`` pin of both bitmaps (-26.7 ps). The net
  that drives ``ce_in`` also drives the gate's enable, and the path from
  ``smp_valid`` is one gate deep, so no hold delay could go in without
  slowing the enable.
- A hold buffer still sat on ``smp_sym[1]`` ahead of its input buffer. The
  setup repair also mends hold, and it ran before the nets were held.

The bitmap clock pins landed 29.6 and 32.8 ps ahead of the mean (target 36).

3 Next
======

The SRAM's own enable is redundant behind its clock gate, which opens only
for an access, so it is held high and its hold check goes away (commit
d2b5bba). The tag nets are held through both repairs (commit fa7a2e1). The joins may look 90 um around each gate, and
none may take a bitmap past the 41.65 ps bound (commit f6fc8c0). These ran as
place_05.
