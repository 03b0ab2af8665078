.. ----------------------------------------------------------------------------
.. signoff_12_first1200.rst  First sign-off runs of the 1.2 GHz grade
.. ----------------------------------------------------------------------------

==============================================
signoff_12 First sign-off of the 1.2 GHz grade
==============================================

1 Runs
======

The layout of route_04 (commit 1cf7868), with fill, GDS and views, was signed
off in the 1.2 GHz configuration (``signoff run signoff/sdm_1200.toml``)
twice, and its views were read back.

- The first run stopped in every check that reads the final netlist (rtl,
  structure, crossings, equiv, gatesim, power, ir). The trim buffer of TRP0's
  bitmap gate and its output net had the same name, which the netlist reader
  refuses. The net was renamed (commit d2fa0d7). Its other checks passed,
  setup +19.9 ps and hold +8.1 ps among them.
- The second run, after the fix, passed 28 checks and failed two: ``ir`` and
  ``record`` (no row yet for the new configuration).

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 819 s
           fail drop/VSS: 4.137 % (at most 3), 29 mV at input3567 (2.403, 67.5)
   figures: ... power_mw=42.639 period_ns=0.833 setup_slack_ns=0.019908 hold_slack_ns=0.008126 ...

2 Diagnosis
===========

IR drop. Every cell with more than 21 mV of VSS drop sat in one row, the top
row of the 8 um gap between the two bitmaps (67.23 to 67.50 um), and the row
below it dropped 2.8 mV at most. The row's upper rail lies on the lower edge
of TRP1's bitmap halo. The core M5 straps at 3.2 and 14.0 um stop at the halo
(they end at 67.25 um), so that rail had no supply via west of 24.8 um. The
west pins have no rows beside the bitmaps, and buffer_ports had put 34 input
buffers of the table pins into that row.

Pins. The own abstract check of the views failed: 456 of 489 pin shapes
differed from release 1.2's (cfg_ack at 54.624 um on the south edge against
85.536 um). The flow had placed the pins with the pin placer inside the
interface regions, as release 1.0 did, and the placer follows the netlist and
floorplan, which release 2.0 changed. Sign-off's checks do not compare pins
with an earlier release.

3 Fix
=====

Both went into the floorplan (commit 5bfbeb9). Every signal pin now takes the shape and place that release 1.2's
abstract gives it, read from version control, and the floorplan stops if a
pin of the netlist is missing there or lies off its interface's side. A row
whose rail lies within half a row of a macro's halo edge is cut back over the
macro's width, before the taps are placed. The flow ran again from the
floorplan (signoff_13).
