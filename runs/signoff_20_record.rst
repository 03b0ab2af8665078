.. ----------------------------------------------------------------------------
.. signoff_20_record.rst  Record run of release 3.1 in both grades
.. ----------------------------------------------------------------------------

====================================
signoff_20 Record run of release 3.1
====================================

1 Run
=====

Release 3.1 is release 3.0 with the repaired register-port bridge (commit
b3e3034, run rtl_04). The bridge's change reaches synthesis, so the layout was
built anew from synthesis with release 3.0's floorplan, flow and settings, and
no ECO stage.

``make signoff SIGNOFF_ARGS=--record`` ran twice in the working checkout at
efb9dba's sources. The first call built the layout (14 min 58 s in all) and
passed every check but sign-off's rebuilt check, which compares the built
Liberty models with the committed ``views/``, still release 3.0's. ``make
commit-views`` copied the new models (the abstract came out byte-identical),
and the second call, with the layout unchanged, passed every step (12 min 34
s): the sign-off command in both configurations, the power tables, the own
checks of both grades, the views read-back, the abstract check, the pin table
and the routed top. The command wrote both grades' figures to
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS sdm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS sdm_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... die_area_um2=21852 core_area_um2=20567 cell_area_um2=3955.7 wire_length_um=2.1871e+05
            power_mw=43.416 period_ns=0.833 setup_slack_ns=0.026431 hold_slack_ns=0.007061 ...

The global route ended with no overflow (first routes 6,810 tracks on 1,430
gcell edges) and detailed routing with 0 violations. Final DEF, netlist and
GDS have the SHA-256 sums 49556c49..., e7817645... and b282af0f....

2 Results
=========

The table gives each grade's figures against release 3.0 (signoff_17_record).
Named-path slacks are the worst endpoint of each path in sign-off's own
timing at SS in the func mode (``timing/func/SS/sta.tsv``).

+-----------------------------------+--------------------+--------------------+--------------------+
| Figure                            | Release 3.0        | 3.1 at 1.125 GHz   | 3.1 at 1.2 GHz     |
|                                   | (889; 833 ps)      |                    |                    |
+===================================+====================+====================+====================+
| Die, core (um2)                   | 21,852, 20,567     | 21,852, 20,567     | same               |
+-----------------------------------+--------------------+--------------------+--------------------+
| Utilization (sign-off)            | 67.3%              | 67.6%              | same               |
+-----------------------------------+--------------------+--------------------+--------------------+
| Density west, strip, east (own)   | 60.7, 62.2, 60.6%  | 66.3, 62.4, 60.7%  | same               |
+-----------------------------------+--------------------+--------------------+--------------------+
| Global route overflow: first,     | 5,633, 0 tracks    | 6,810, 0 tracks    | same               |
| final                             |                    |                    |                    |
+-----------------------------------+--------------------+--------------------+--------------------+
| Wire length                       | 211,462 um         | 218,708 um         | same               |
+-----------------------------------+--------------------+--------------------+--------------------+
| Setup at SS / TT / FF, func       | +63.1 / +108.7 /   | +82.4 / +116.5 /   | +26.4 / +60.5 /    |
|                                   | +132.3; +7.1 /     | +136.7 ps          | +80.7 ps           |
|                                   | +52.7 / +76.3 ps   |                    |                    |
+-----------------------------------+--------------------+--------------------+--------------------+
| Setup at SS, shift                | +3,348 ps          | +3,420 ps          | +3,420 ps          |
+-----------------------------------+--------------------+--------------------+--------------------+
| Hold at SS / TT / FF              | +27.3 / +17.4 /    | +23.9 / +16.3 /    | same               |
|                                   | +9.8 ps            | +7.1 ps            |                    |
+-----------------------------------+--------------------+--------------------+--------------------+
| Bitmap read to smp_ready          | +63.1; +7.1 ps     | +82.4 ps           | +26.4 ps           |
+-----------------------------------+--------------------+--------------------+--------------------+
| Tags to bitmap gate enables       | +83.5; +27.5 ps    | +127.6 ps          | +71.6 ps           |
+-----------------------------------+--------------------+--------------------+--------------------+
| Tags to bitmap address            | +68.1; +12.1 ps    | +87.4 ps           | +31.4 ps           |
+-----------------------------------+--------------------+--------------------+--------------------+
| Weight-row broadcast (a1_*)       | +81.3; +25.3 ps    | +87.1 ps           | +31.1 ps           |
+-----------------------------------+--------------------+--------------------+--------------------+
| Issue register to bank address    | +258.6; +202.6 ps  | +259.4 ps          | +203.4 ps          |
+-----------------------------------+--------------------+--------------------+--------------------+
| Ring addresses and write data     | +154.2; +98.2 ps   | +155.0 ps          | +99.0 ps           |
+-----------------------------------+--------------------+--------------------+--------------------+
| Power at TT, workload             | 40.42; 43.05 mW    | 40.77 mW           | 43.42 mW           |
+-----------------------------------+--------------------+--------------------+--------------------+
| IR drop VDD / VSS                 | 1.01 / 1.05%;      | 1.28 / 1.02%       | 1.37 / 1.09%       |
|                                   | 1.08 / 1.12%       |                    |                    |
+-----------------------------------+--------------------+--------------------+--------------------+
| Mean register arrival, sign-off's | 186.6 / 145.1 /    | 180.3 / 138.8 /    | same               |
| measure, SS / TT / FF             | 123.6 ps           | 117.2 ps           |                    |
+-----------------------------------+--------------------+--------------------+--------------------+
| cfg_clk mean arrival, SS / TT /   | 72.0 / 54.4 /      | 67.0 / 50.9 /      | same               |
| FF                                | 45.3 ps            | 42.6 ps            |                    |
+-----------------------------------+--------------------+--------------------+--------------------+
| Cells synthesized / placed        | 22,000 / 26,460    | 22,381 / 27,042    | same               |
+-----------------------------------+--------------------+--------------------+--------------------+
| Logic cells (sign-off's size)     | 21,336             | 21,642             | same               |
+-----------------------------------+--------------------+--------------------+--------------------+
| Mutants, control mutants          | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | same               |
+-----------------------------------+--------------------+--------------------+--------------------+
| Coverage, lines and branches      | 98.6%, 97.2%       | 98.6%, 97.2%       | same               |
+-----------------------------------+--------------------+--------------------+--------------------+
| DRC stock markers (not judged)    | 23,400             | 23,302             | same               |
+-----------------------------------+--------------------+--------------------+--------------------+

The bridge adds three cfg_clk flops and a few gates, but synthesis gave 381
cells more than for release 3.0 and placement 582 more. The synthesized
netlist of release 3.0 was not kept, so where the other cells went was not
traced. The layout came out better in setup and thinner in hold: the worst
hold path at FF is now a port path, ``tbl_data[64]`` into its load register
(+7.1 ps), followed by a scan path inside the block (+7.6 ps) and
``scan_in[7]`` (+9.3 ps). The worst drop at 1.2 GHz rose from 1.12% to 1.37%
on VDD, within the 1.5% share; where it lies was not read.

The congestion map of the final layout's global route (``make congestion``):

.. code-block:: text

   Region                        Gcells  Mean M2-M7  Worst layer   Peak   >90%  >100%
   west column                     8976       18.7%    M3  29.1%    95%   0.1%   0.0%
   strip under banks               7950       24.1%    M4  36.6%   114%   0.5%   0.2%
   east region                    21828       16.7%    M3  27.4%   109%   0.3%   0.1%
   bitmap channel                  1036       20.8%    M7  37.7%    84%   0.0%   0.0%
   bank channel x 45.6             2058        8.4%    M6  16.4%    90%   0.0%   0.0%
   bank channel x 91.0             2058        5.8%    M6  11.0%    76%   0.0%   0.0%
   south ring channel              1095       15.4%    M5  25.9%   101%   0.1%   0.1%
   north ring channel              1110       11.8%    M7  17.6%    67%   0.0%   0.0%
   whole die                      67416       14.5%                114%   0.2%   0.1%

The own checks, at each grade's period where the period counts:

+-----------------------------------+--------------------------------------------------------------+
| Check                             | Result                                                       |
+===================================+==============================================================+
| Stage balance                     | A1 767.5, A2 762.7, A3 759.8, A4 711.6 ps: 85.4 to 92.1% of  |
|                                   | 833 ps and 80.0 to 86.3% of 889 ps, inside 623 to 808 ps     |
|                                   | (release 3.0: 727.5 to 776.7 ps)                             |
+-----------------------------------+--------------------------------------------------------------+
| Clock tree (late arrival, SS)     | 159.8 to 215.0 ps, skew 55.3 ps over 4,605 flops, 1 latch    |
|                                   | and 10 SRAM pins (release 3.0: 161.1 to 208.9, 47.8 ps);     |
|                                   | cfg_clk 72.2 to 73.4 ps over 46 flops                        |
+-----------------------------------+--------------------------------------------------------------+
| Bitmap lead                       | 32.5 and 35.2 ps ahead of the own late-arrival mean of 194.9 |
|                                   | ps (bound 44.45 ps at 889 and 41.65 ps at 833), which lies   |
|                                   | 14.6 ps after sign-off's mean of 180.3 ps                    |
+-----------------------------------+--------------------------------------------------------------+
| Vt mix                            | SLVT 18.2% of cells (release 3.0: 14.2%), at most 32%        |
+-----------------------------------+--------------------------------------------------------------+
| Fanout                            | no datapath register over 16 placed loads                    |
+-----------------------------------+--------------------------------------------------------------+
| Scan                              | seven chains of 582 flops and chain 7 of 531 clk flops, the  |
|                                   | lockup latch and 46 cfg_clk flops; 256 bits through each     |
+-----------------------------------+--------------------------------------------------------------+
| Floorplan (final DEF)             | die 181.062 by 120.690 um (1.500), utilization 67.6% (63 to  |
|                                   | 72), east gap 19.70 um, 7.5 um or more in front of every pin |
|                                   | edge, densities as above (at most 70%), channels 9.4%        |
+-----------------------------------+--------------------------------------------------------------+
| Latency, reset, model, bitmap     | 10 cycles; no control output unknown; workload and seven     |
| reads                             | cases match; every bitmap read as the hold rule gives        |
+-----------------------------------+--------------------------------------------------------------+
| Register port                     | 0 misses in 396 scenarios at 889, 833 and 3,500 ps (rtl_04)  |
+-----------------------------------+--------------------------------------------------------------+
| Lockstep against release 2.0      | 0 differences on the RTL (seeds 1 and 2) and on the final    |
|                                   | netlist                                                      |
+-----------------------------------+--------------------------------------------------------------+
| Abstract and pin table            | the abstract equals release 3.0's byte for byte; pins as in  |
|                                   | release 2.0 and at the plan's places; doc/pins.rst as        |
|                                   | generated                                                    |
+-----------------------------------+--------------------------------------------------------------+
| Views and routed top              | the models agree with the block's own timing within 0.6 ps;  |
|                                   | the two-instance top reads smp_ready +80.3 ps at 889 and     |
|                                   | +24.3 ps at 833 ps at SS, hold +57.7, +33.8 and +23.3 ps at  |
|                                   | SS, TT and FF; 0 router and 0 OpenROAD markers               |
+-----------------------------------+--------------------------------------------------------------+

The scan stitcher fills the chains in turn, so the three new cfg_clk flops
leave the clk chains at 582 and chain 7 five flops shorter. The own scan
check holds every chain to its shift and the floorplan check to 578 to 582
cells; no balance target binds.

3 Not run
=========

This run did not start from a clean checkout; the release run
(signoff_21_release) does. The SRAM figures rest on typical-only views. The
DRC draws of drc_01 were made on release 3.0's GDS; this run made only the
sign-off command's draw of 50 windows, and drc_02 made 40 more on the release
run's GDS.
