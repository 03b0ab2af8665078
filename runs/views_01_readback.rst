.. ----------------------------------------------------------------------------
.. views_01_readback.rst  Hand-off views read back as the top reads them
.. ----------------------------------------------------------------------------

==============================================
views_01 Hand-off views read back
==============================================

1 Run
=====

``make views`` and ``make -j 3 check-views`` ran on the layout of
signoff_05_frozen (commit 51c0999), with the view scripts of commit 24da563.
The read-back (``flow/check_views.py`` with ``flow/check_views_block.tcl``
and ``flow/check_views_top.tcl``) checks the LEF against the final DEF, each
Liberty against the block's ports and against the block's own timing of its
ports at the same corner, and times a top with two instances (``u_sdm0``,
``u_sdm1``) linked against the LEF and one Liberty at a time. The views took
37 seconds and the read-back 30 seconds.

2 First reading and fix
=======================

The first reading used views written by the earlier script, in which the
block's derates (0.95 and 1.05, 0.90 and 1.10 on the SRAMs) were loaded when
the timing model was written. The writer carried them into the setup and hold
arcs only. The clock-to-output arcs were 12 to 40 ps below the derated block
(and within 9 ps of the block without derates), and the clock tree arcs
equalled the block without derates to 0.1 ps. A top that derates the
instances would then derate the check arcs twice.

That reading also found the views of the working build older than its final
layout (436 LEF pins placed elsewhere than in the final DEF), because a
final stage had been run again without ``make views``. The views now hang on a
content stamp of the final database and of their scripts, and ``make signoff``
builds them before the read-back.

``flow/views.tcl`` now removes every derate before it writes the model, so
that every arc is nominal, and the top derates the instances' arcs (checks
included) as its own cells. The comparison is made the same way: no derates,
propagated clocks, no uncertainty, no input driver, port budgets at zero, the
model read at 0 input slew and the 10 fF load of the constraints.

================================  ====================  ====================
Largest difference at SS (ps)     Derated model         Nominal model
================================  ====================  ====================
Setup at an input                 -16.6 (cfg_wdata[0])  -9.8 (cfg_wdata[14])
Hold at an input                  +19.3 (cfg_addr[1])   0.0
Clock to output, late             -39.8 (smp_ready)     -8.2 (tbl_ready)
Clock to output, early            +21.0 (llr1_valid)    -8.9 (tbl_ready)
Clock insertion, early / late     +6.8 / -9.0           0.0 / 0.0
Checks failed                     18                    0
================================  ====================  ====================

3 Results
=========

.. code-block:: text

   pass  lef size                 SIZE 196.398 BY 130.95, die 196.398 x 130.95 um
   pass  lef signal pins          487 of 487 layout pins, each once
   pass  lef pin side and layer   134 M4 east, 94 M5 south, 259 M4 west
   pass  lef pin positions        every pin shape as in the layout
   pass  lef supply pins          VDD POWER VSS GROUND on M9 (24 stripes)
   pass  lef obstructions         28680 shapes on M1 23 M2 425 M3 3051 M4 2645 M5 3187 M6 1510 M7 713 M8 24 M9 12
   pass  lef upper obstructions   M8 M9 only over the supply straps and stripes
   pass  lib ss input arcs        305 inputs with setup and hold on clk or cfg_clk; accepted scan_en none; cfg_wdata[28], cfg_wdata[29] and 2 more none, no load in the layout
   pass  lib ss output arcs       175 outputs with an early and a late rising_edge arc
   pass  lib ss clock pins        clock tree path, rise at 0 slew: cfg_clk 57.5 to 61.5; clk 136.2 to 199.3 ps
   info  lib ss power             leakage groups 0, internal power groups 0 (the model carries no power)
   pass  ss setup                 305 compared, 0 over 10 ps and 1%, largest -9.8 ps at cfg_wdata[14]/clk
   pass  ss clock-to-out late     175 compared, 0 over 10 ps and 1%, largest -8.2 ps at tbl_ready/clk
   pass  top ss                   link ok, 0 unconstrained, worst setup +26.6 ps, hold +42.6 ps
   pass  top tt                   link ok, 0 unconstrained, worst setup +81.5 ps, hold +23.3 ps
   pass  top ff                   link ok, 0 unconstrained, worst setup +110.6 ps, hold +15.6 ps
   check_views: all checks passed

A later reading with the corrected load (section 4) changes the output figures.
The largest difference between model and block, model less block, per corner
and kind, is given below as first read. A negative setup or late figure is optimistic in
the model, and a negative early figure is pessimistic for hold.

======  ============================  ==========  ========================  ========================  =========
Corner  Setup                         Hold        Clock to output, late     Clock to output, early    Insertion
======  ============================  ==========  ========================  ========================  =========
SS      -9.8 (cfg_wdata[14] to clk)   0.0         -8.2 (tbl_ready)          -8.9 (tbl_ready)          0.0
TT      -6.2 (cfg_wdata[14] to clk)   0.0         -5.6 (tbl_ready)          -6.2 (tbl_ready)          0.0
FF      -4.4 (llr1_ready)             0.0         -4.0 (tbl_ready)          -4.6 (tbl_ready)          0.0
======  ============================  ==========  ========================  ========================  =========

The clock tree arcs give clk 136.2 to 199.3 ps at SS, 108.0 to 154.0 at TT
and 93.1 to 130.1 at FF, and cfg_clk 57.5 to 61.5, 44.6 to 48.0 and 37.9 to
41.2 ps. The Liberty files carry no leakage or internal power.

The two-instance top has 620 inputs and 350 outputs, 960 setup and 960 hold
endpoints and none unconstrained at each corner. Its worst setup path at SS
is smp_ready of either instance (+26.6 ps, against +38.0 ps for the block
alone, because the top counts its budgets from the midpoint of the model's
clock tree arcs, 167.8 ps, where the block counts from the mean register
arrival, 188.6 ps, and derates the model's arcs). Its worst hold path at FF
is cfg_req into either instance (+15.6 ps), and tbl_data[106] follows at
+21.9 ps.

The damaged views of ``make own-checks-bad`` fail as they must:

.. code-block:: text

   views_lef: fails on its bad input      (FAIL  lef signal pins  missing smp_valid)
   views_lib: fails on its bad input      (FAIL  lib ss input arcs  no setup and hold: tbl_valid)

4 Load of the output arcs
=========================

The output tables start their load index at the pin's own capacitance
(3.7258 fF at tbl_ready), because they count the port's wire in the net's
load. The first comparison read them at the 10 fF of the constraints alone.
Read at the pin's capacitance plus 10 fF, tbl_ready's late arc gives 451.6 ps
against the block's 451.4 ps. ``flow/check_views.py`` now adds the pin's
capacitance, and the same views and block figures then give the following.

======  ============================  ==========  ========================  ========================
Corner  Setup                         Hold        Clock to output, late     Clock to output, early
======  ============================  ==========  ========================  ========================
SS      -9.8 (cfg_wdata[14] to clk)   0.0         +0.7 (llr1_data[42])      -0.4 (scan_out[0])
TT      -6.2 (cfg_wdata[14] to clk)   0.0         +0.4 (llr1_last)          -0.3 (scan_out[2])
FF      -4.4 (llr1_ready)             0.0         +0.3 (llr1_data[7])       -0.2 (llr1_valid)
======  ============================  ==========  ========================  ========================

5 Not checked
=============

The cause of the remaining setup differences, up to 9.8 ps at SS, was not
found. At llr1_ready the block's path to u_reader1.queue_count[2] needs
163.5 ps of setup against 155.1 ps in the model (151.1 ps for a rising input,
against the block's 163.5 ps for the same rising path). They lie within the
10 ps (or 1%) that the check allows and that the integration notes ask the
top to keep at the block's ports. Shift mode, rise and fall separately,
input slews other than 0, loads other than 10 fF, the GDS and the SPEF are
not read back. The LEF also holds 17,090 obstruction shapes on implant layers,
which no router reads. 103 outputs carry the writer's own attribute
``behind_joint_inputs``, whose meaning was not looked into.
