.. ----------------------------------------------------------------------------
.. signoff_02_whole.rst  Second whole sign-off run of the routed block
.. ----------------------------------------------------------------------------

======================================
signoff_02 Second whole sign-off run
======================================

1 Run
=====

The whole sign-off command ran on the block rebuilt from synthesis at commit
66f8280 (halved M7 to M9 strap pitches, the fanout limit in the constraints,
crossings listed) with the bench that commit 9d28036 then took in. It
took 16 minutes on 8 cores and gave SIGNOFF FAIL with 25 checks passed.

.. code-block:: text

   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 12 pin shapes on M9
   PASS  crossings    9 of 9 items passed
   PASS  mutants      2 of 2 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  exceptions   fail paths: 1 of 10 exceptions match no path in any mode: set_max_delay at constraints/crossings.sdc:18
   FAIL  lvs          fail gds/cells: 297878 cells differ between the GDS and the database:
                      FILLER_101_1000 (FILLER_ASAP7_75t_R) is not at its place in the GDS, ...
   FAIL  drc          fail gds/cells: (as lvs) and 31 rules with markers, e.g.
                      fail rule/LIG.LISD.S.9A: 79634 of 'Min. vertical spacing between LIG and GATE'
   ERROR record       runs/signoff.csv has no row for sdm

Figures: setup slack 37.6 ps, hold slack 8.3 ps, power 62.1 mW, 20,688
synthesized cells.

2 Diagnosis
===========

- IR drop passed with the halved pitches, 12 pin shapes a rail on M9.
- lvs and drc: the GDS was streamed fresh this time, so the first run's
  diagnosis (a stale GDS) was wrong. Every flipped (FS) row sat one row
  height low in the GDS: the DEF reader of the merge had read the technology
  LEF alone and knew no cell size, so it mirrored each FS cell about its
  origin. The cells of the rows below then overlapped, which is where the
  DRC markers lay.
- exceptions: the bound of the register-port inputs ran from cfg_clk through
  the ports. The timer applies it (the worst port path meets it with 1,082
  ps to spare), but sign-off's exception check matched it to no path.

3 Fix
=====

The merge reads the cell and macro LEFs as well (flow/stream_gds.py), and
LVS then passed alone (7 of 7 items). The synchronizer bound now starts at
the cfg_clk registers, and the clock-to-clock bound of 5 ns covers the
inputs, which stay inputs of cfg_clk. The result is in
runs/signoff_03_whole.rst.
