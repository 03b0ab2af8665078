.. ----------------------------------------------------------------------------
.. signoff_13_record.rst  Both grades signed off and recorded
.. ----------------------------------------------------------------------------

===========================================
signoff_13 Both grades signed off, recorded
===========================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran in the working checkout at commit
b5cb0fa (the release 2.0 views), on the layout built from the floorplan with
release 1.2's pins and the cut rows (commit 5bfbeb9). It ran the sign-off
command in both configurations, then ``make own-checks`` and the read-back of
the views, the abstract check and the routed two-instance top. Both
configurations gave SIGNOFF PASS, and the own checks and the read-back
passed. ``runs/signoff.csv`` was renewed with 18 figures of each grade, and
the rows of the ECO's configuration, which left the main line, were dropped.

.. code-block:: text

   SIGNOFF PASS sdm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS sdm_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures (sdm):      power_mw=40.14  period_ns=0.889 setup_slack_ns=0.069901 hold_slack_ns=0.008553
   figures (sdm_1200): power_mw=42.749 period_ns=0.833 setup_slack_ns=0.013901 hold_slack_ns=0.008553

2 Results against release 1.2
=============================

Release 1.2's figures are from signoff_11_release. Named-path slacks are the
worst endpoint of each path in sign-off's own timing at SS, func mode
(``timing/func/SS/sta.tsv``).

+-----------------------------------+-------------------+-------------------+-------------------+
| Figure                            | Release 1.2       | 1.125 GHz         | 1.2 GHz           |
+===================================+===================+===================+===================+
| Setup at SS / TT / FF, func       | +31.9 / +91.3 /   | +69.9 / +111.9 /  | +13.9 / +55.9 /   |
|                                   | +115.6 ps         | +131.4 ps         | +75.4 ps          |
+-----------------------------------+-------------------+-------------------+-------------------+
| Setup at SS, shift                | +3,356 ps         | +3,267 ps         | +3,267 ps         |
+-----------------------------------+-------------------+-------------------+-------------------+
| Hold at SS / TT / FF              | +28.2 / +17.2 /   | +30.0 / +15.2 /   | +30.0 / +15.2 /   |
|                                   | +10.2 ps          | +8.6 ps           | +8.6 ps           |
+-----------------------------------+-------------------+-------------------+-------------------+
| Bitmap read to smp_ready          | +47.0 ps          | +72.4 ps          | +16.4 ps          |
+-----------------------------------+-------------------+-------------------+-------------------+
| Tags to bitmap gate enables       | not reported      | +105.5 ps         | +49.5 ps          |
+-----------------------------------+-------------------+-------------------+-------------------+
| Tags to bitmap address            | not reported      | +69.9 ps          | +13.9 ps          |
+-----------------------------------+-------------------+-------------------+-------------------+
| Weight-row broadcast              | not reported      | +77.9 ps          | +21.9 ps          |
+-----------------------------------+-------------------+-------------------+-------------------+
| Power at TT                       | 39.714 mW         | 40.14 mW          | 42.75 mW          |
+-----------------------------------+-------------------+-------------------+-------------------+
| IR drop VDD / VSS                 | 1.19 / 1.26%      | 1.22 / 1.24%      | 1.30 / 1.32%      |
+-----------------------------------+-------------------+-------------------+-------------------+
| Mean register arrival at SS       | 178.8 ps          | 178.3 ps          | 178.3 ps          |
| (sign-off)                        |                   |                   |                   |
+-----------------------------------+-------------------+-------------------+-------------------+
| Cells synthesized / placed        | 21,144 / 24,901   | 22,000 / 26,222   | 22,000 / 26,222   |
+-----------------------------------+-------------------+-------------------+-------------------+
| Mutants / control mutants         | 30 of 30 / 19 of  | 29 of 30 / 19 of  | 29 of 30 / 19 of  |
|                                   | 20                | 20                | 20                |
+-----------------------------------+-------------------+-------------------+-------------------+

The own checks, at the period of each grade where the period counts:

+-----------------------------------+--------------------------------------------------------------+
| Check                             | Result                                                       |
+===================================+==============================================================+
| Stage balance                     | A1 773.4, A2 777.0, A3 771.8, A4 687.0 ps: 82.5 to 93.3% of  |
|                                   | 833 ps, 77.3 to 87.4% of 889 ps (release 1.2: 777.9 to 826.7 |
|                                   | ps)                                                          |
+-----------------------------------+--------------------------------------------------------------+
| Clock tree (late arrival, SS)     | 161.3 to 206.6 ps, skew 45.3 ps over 4,605 flops, 1 latch    |
|                                   | and 10 SRAM pins; own mean 193.4 ps; bitmap pins 32.1 and    |
|                                   | 27.5 ps ahead (bounds 44.45 and 41.65 ps)                    |
+-----------------------------------+--------------------------------------------------------------+
| Vt mix                            | SLVT 16.0% of cells (release 1.2: 13.1%)                     |
+-----------------------------------+--------------------------------------------------------------+
| Fanout                            | no datapath register over 16 placed loads (15 at most)       |
+-----------------------------------+--------------------------------------------------------------+
| Scan                              | eight chains of 581 flops, 256 bits through each             |
+-----------------------------------+--------------------------------------------------------------+
| Latency, reset, model, bitmap     | 10 cycles; no control output unknown; workload and seven     |
| reads                             | cases match; 140 reads of each bitmap as the rule gives      |
+-----------------------------------+--------------------------------------------------------------+
| Lockstep against release 1.2      | 0 differences on the RTL (seeds 1 and 2) and on the final    |
|                                   | netlist, 3,458 directed vectors each                         |
+-----------------------------------+--------------------------------------------------------------+
| Abstract                          | 489 pins and 511 shapes as release 1.2's; M1 to M7 covered   |
|                                   | but the pin cut-outs                                         |
+-----------------------------------+--------------------------------------------------------------+
| Routed two-instance top           | 0 router and 0 OpenROAD markers; no crossing; 974 of 974     |
|                                   | pins connected                                               |
+-----------------------------------+--------------------------------------------------------------+
| Views read-back                   | every arc within 0.6 ps of the block; top at SS +58.8 ps     |
|                                   | (889) and +2.8 ps (833), hold +14.3 ps at FF                 |
+-----------------------------------+--------------------------------------------------------------+

Two mutants survive on the locked testbench, both changes that no port can
show: ``held_valid[1]`` stuck at 0 (as in release 1.2) and the bitmap row
compare stuck at a miss, new with the rewritten enable. Each only makes the
bitmaps read more often. The own bitmap read check catches the second
(``make own-checks-bad``, 59,697 edges off the hold rule).

3 Not run
=========

This run did not start from a clean checkout; the release run
(signoff_14_release) does. The SRAM figures rest on typical-only views.
