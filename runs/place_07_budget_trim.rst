.. ----------------------------------------------------------------------------
.. place_07_budget_trim.rst  Tighter budget before the tree, trimmed joins
.. ----------------------------------------------------------------------------

==================================================================
place_07 smp_ready budgeted tighter before the tree, joins trimmed
==================================================================

1 Change
========

Attempt 4 on the shared window, on top of place_06:

- Constraints of the flow (commit 47b8d7e). Until the tree exists,
  ``smp_ready`` is budgeted 460 ps in place of 400, so that synthesis and
  placement build the select and class logic for what only the tree shows.
  Sign-off and the views read the mode constraints, which keep 400 ps.
- Clock joins (commit 022e4ab). A bitmap gate whose best join lands late is
  joined to an earlier net of the clk tree through one trim buffer beside it.
  The first try of this run also offered the cfg_clk tree's nets and joined
  TRP0's bitmap to one of them (its clock pin at 158.0 ps on cfg_clk); the
  joins now take only nets traced back to the clk port.

2 Results
=========

Synthesis gave 22,010 cells and the path 144 ps of logic after the SRAM, in
seven gates (AO22, NOR3, AND3, AO21, NAND2, OAI21, OA21), against 160 ps in
place_06. TRP0's gate took a BUFx2 (SLVT) from ``clknet_1_0__f_clk``, which put
its bitmap's clock pin at 168.7 ps against a target of 169.4 ps (mean 207.4
ps). No earlier net lay within reach of TRP1's gate, whose bitmap stayed at
186.6 ps; its read path is the shorter one since the flip.

.. code-block:: text

   trim BUFx2_ASAP7_75t_SL from clknet_1_0__f_clk: clock pin at 168.7 ps
   trim BUFx3_ASAP7_75t_SL from clknet_1_0__f_clk: clock pin at 165.6 ps
   trim BUFx4f_ASAP7_75t_SL from clknet_1_0__f_clk: clock pin at 164.6 ps
   macro clock u_resolver.g_bitmap\[0\].u_bitmap.u_ram: gate through BUFx2_ASAP7_75t_SL
     from clknet_1_0__f_clk, clock pin at 168.7 ps, target 169.4, off -0.7

The table gives the named paths at SS with the tree, against release 1.2's
RTL as placed in place_03.

=====================================  ========  ========
Named path (ps)                        place_03  place_07
=====================================  ========  ========
Bitmap read to ``smp_ready``           -38.2     +2.5
Tags to bitmap gate enable             +8.3      +24.9
Tags to bitmap address                 +84.3     +92.7
Issue register to weight-bank address  +204.3    +166.3
Weight-bank gate enables               +221.5    +239.5
Ring gate enables                      +232.1    +224.2
Writer loop                            +297.4    +298.3
Weight-row broadcast                   +12.3     +14.2
Setup WNS at SS                        -53.5     +1.9
Hold at SS / FF                        +16.1 /   -2.2 /
                                       +4.4      -3.5
=====================================  ========  ========

A timing session with one corner loaded and the tree's mean as the port
reference gave no failing endpoint: ``smp_ready`` +0.3 ps, then three
``a1_*`` registers of the detector at +0.8 to +4.7 ps. The stage-balance check
gave 750.5, 784.3, 784.9 and 723.3 ps for A1 to A4 (86.8 to 94.2% of 833 ps,
81.4 to 88.3% of 889 ps), inside 623 to 808 ps. The tree reached the clk sinks
in 157.7 to 210.3 ps at SS (skew 52.6 ps, the trimmed bitmap the earliest).

3 Next
======

The window is closed at placement with the tree, with little to spare, and
the remaining hold misses (8.9 ps of TNS at FF) are left to the routing
stage's repair. Routing went ahead from this database (route_03).
