.. ----------------------------------------------------------------------------
.. views_03_abstract_top.rst  Abstract rule width, routed top, both grades
.. ----------------------------------------------------------------------------

=================================================================
views_03 Abstract rule width, routed two-instance top, two grades
=================================================================

1 Run
=====

Every figure below comes from release 1.2's views and final DEF (the build of
85f9f79), not from release 2.0, whose views were not yet written. The raw
abstract, Liberty, netlist and block timing of that build were linked into a
build folder of their own, and ``make check-abstract``, ``make
check-top-route``, ``make -j 2 check-views`` and ``make check-views-bad`` ran
on it with those files held as they were (make ``-o``). The abstract of
``make views`` was written from release 1.2's raw abstract by
``flow/abstract_full.py``. The router ran with 4 threads, the timing sessions
with 2 each. The route of the top took under a second, and the same route on
release 1.2's abstract 20 seconds.

2 Cause
=======

Release 1.2's abstract obstructs M1 to M7 over the whole block and cuts each
pin out at its layer's minimum spacing (0.024 um on M4 and M5). The M4 to M7
obstructions are far wider than 0.025 um, so the SPACINGTABLE of the
technology LEF asks 0.072 um beside them. Two instances of the block, routed
on that abstract, left 752 spacing markers (600 on M4, 152 on M5), each where
a top wire lands on a pin 0.024 um from the obstruction. OpenROAD's
``check_drc`` counts the same 752 on that route.

.. code-block:: text

   FAIL  router markers         752 markers (752 Metal Spacing)
   FAIL  OpenROAD markers       752 markers (752 Metal Spacing)

3 Fix
=====

Two ways out were routed. Cut-outs of 0.072 um on M4 to M7 routed with 0
markers, but they uncover tracks beside the pins on which the block has
wires of other nets (16 M4 shapes in release 1.2), so a top wire could short
to them. The abstract now keeps the minimum-spacing cut-outs and gives each
M1 to M7 obstruction DESIGNRULEWIDTH at its layer's minimum width (0.018 um
on M1 to M3, 0.024 on M4 and M5, 0.032 on M6 and M7). Both the router and
OpenROAD read the rule width back, and both then apply minimum spacing. The
route of release 1.2's abstract, read with the new one, gives 0 markers in
OpenROAD, and the new route, read with release 1.2's abstract, gives 875.
This holds because the block's own metal near its outline is of minimum
width: the core and its supply stripes start 2.16 um inside the die, and
``make check-abstract`` confirms on the final DEF that every shape within
0.072 um of the outline is of minimum width and that no cut-out holds metal
of another net. The geometry of the abstract is otherwise release 1.2's,
rectangle for rectangle.

The top of ``make check-top-route`` is 432.768 by 151.104 um, with u_sdm0 at
(9.984, 9.984) and u_sdm1 at (226.368, 9.984), a gap of 19.986 um. Each of
the 974 signal pins is wired to a top pin of its own, placed on the die edge
by the pin placer, on M2 to M7. Offsets are multiples of 0.192 um, so the
block's pins stay on the top's tracks.

.. code-block:: text

   pass  router markers         0 markers
   pass  OpenROAD markers       0 markers
         top 432.768 by 151.104 um, u_sdm0 at 9.984 9.984, u_sdm1 at 226.368 9.984, 974 nets routed on M2-M7
   pass  outline crossings      no wire or via inside an outline but on a pin of its net (974 shapes on pins)
   pass  pins connected         974 of 974 instance pins joined to their top pin by metal

The abstract check holds the abstract to release 1.2's, which it reads with
``git show 85f9f79:views/eco1/sdm.lef`` at every run.

.. code-block:: text

   pass  pin order              as in release 1.2
   pass  pin shapes             511 shapes, each as in release 1.2
   pass  upper obstructions     M8 24 V8 0 M9 12 as written (release 1.2: M8 24 V8 0 M9 12)
   pass  design rule width      M1 to M7 at their minimum widths, none above
   pass  cover M1 to M7         whole block but the pin cut-outs
   pass  metal by the outline   1421 shapes within 0.072 um, each of minimum width
   pass  cut-outs clear         no metal of another net in a cut-out

4 Timing at both grades
=======================

The two-instance timing top now runs in one session for each corner and
period (889 and 833 ps), and the read-back fails on negative setup or hold
slack at either. Release 1.2 was closed at 889 ps, so its views miss the
833 ps grade at SS, on the path from the clock to smp_ready.

The worst slack of the top at each corner and period is listed below in ps.

======  ==============  ==============  ==============  ==============
Corner  Setup, 889 ps   Hold, 889 ps    Setup, 833 ps   Hold, 833 ps
======  ==============  ==============  ==============  ==============
SS      +29.2           +40.3           -26.8           +40.3
TT      +87.7           +22.9           +31.7           +22.9
FF      +114.7          +15.7           +58.7           +15.7
======  ==============  ==============  ==============  ==============

5 Before and after
==================

The routed top on each abstract is compared below.

==========================  ===============  ===============
Figure                      Release 1.2      This change
==========================  ===============  ===============
Cut-out margin, M4 and M5   0.024 um         0.024 um
Rule width of M1 to M7      drawn            minimum width
Router markers              752              0
OpenROAD markers            752              0
Wire length                 28,697 um        28,632 um
Vias                        2,509            1,715
Detailed route, wall        19.9 s           0.4 s
==========================  ===============  ===============

All damaged inputs fail as they must.

.. code-block:: text

   views_top_slack: fails on its bad input    (FAIL  top ss 889 ps, setup -5.0 ps)
   abstract_pin: fails on its bad input       (FAIL  pin shapes, cfg_ack one track over)
   abstract_hole: fails on its bad input      (FAIL  cover, M5 open over 4.0000 um2)
   abstract_open: fails on its bad input      (FAIL  cover, M3 open over 25718.3181 um2)
   abstract_release: fails on its bad input   (fatal: invalid object name '0000000')
   top_released: fails on its bad input       (FAIL  router markers, 752 Metal Spacing)
   top_crossing: fails on its bad input       (FAIL  outline crossings, M5 wire 20 um into u_sdm0)
   top_open: fails on its bad input           (FAIL  pins connected, sdm0_cfg_ack open)
   top_report: fails on its bad input         (FAIL  router markers, 1 line unread)

6 Not checked
=============

Release 2.0's views were not read, so the figures above are to be taken again
from them. ``make views`` itself did not run, so the raw abstract under its
new name was not written by the views session here. The whole of ``make
own-checks-bad`` was not run, only its views part. The top's supply on M8
and M9 was not built or routed, and only M2 to M7 carried signals. The
cut-out edges were checked for spacing only, and end-of-line and corner
rules beside the obstructions only as far as the router and OpenROAD check
them. The sign-off command was not run.
