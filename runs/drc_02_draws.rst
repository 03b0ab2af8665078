.. ----------------------------------------------------------------------------
.. drc_02_draws.rst  Further draws of the drc check on release 3.1's GDS
.. ----------------------------------------------------------------------------

=======================================================
drc_02 Further draws of the drc check on release 3.1
=======================================================

1 Run
=====

Release 3.1's layout is new, so the 40 further draws of drc_01, made on
release 3.0's GDS, no longer cover the shipped GDS. In the release run's
clean clone of f327cee (signoff_21_release), ``make drc-draws`` ran ``signoff
run signoff/sdm.toml --only drc --seed N -j 3`` for seeds 1 to 40, four at a
time on 3 cores each, each draw in its own folder, then ``make
drc-draws-table`` and ``make drc-draws-bad``. make ended with status 0 after
4,679 s (78 min) for the three steps. The release run's own draw (no --seed)
is the first row. The GDS is the release run's (SHA-256 c5db06395449dd6a...,
the record run's layout with other header dates).

2 Results
=========

Every draw passed: 0 judged markers in 41 draws of 50 windows. No rule
outside the 14 stock rules had a marker in any draw, so there was no finding
to fix. Together the draws checked 193 of the 247 windows (78.1%), against
197 for release 3.0's GDS; all window files were placed on the grid by their
vias.

.. code-block:: text

   DRC draws on one GDS: the release run's draw and 40 draws with --seed

   Draw       drc check   Judged   Stock  Windows   New  Covered
   release    pass             0   23302       50    50       50
   seed 1     pass             0   23597       50    29       79
   seed 2     pass             0   24082       50    14       93
   seed 3     pass             0   23196       50     7      100
   seed 4     pass             0   23386       50     8      108
   seed 5     pass             0   24157       50     9      117
   seed 6     pass             0   23827       50     4      121
   seed 7     pass             0   23736       50     7      128
   seed 8     pass             0   21790       50     5      133
   seed 9     pass             0   24198       50     2      135
   seed 10    pass             0   23676       50     0      135
   seed 11    pass             0   24276       50     2      137
   seed 12    pass             0   23667       50     2      139
   seed 13    pass             0   22729       50     3      142
   seed 14    pass             0   23598       50     3      145
   seed 15    pass             0   22951       50     1      146
   seed 16    pass             0   24058       50     1      147
   seed 17    pass             0   23048       50     3      150
   seed 18    pass             0   22720       50     4      154
   seed 19    pass             0   24696       50     2      156
   seed 20    pass             0   23370       50     2      158
   seed 21    pass             0   22195       50     2      160
   seed 22    pass             0   23737       50     2      162
   seed 23    pass             0   23190       50     2      164
   seed 24    pass             0   24054       50     1      165
   seed 25    pass             0   24104       50     4      169
   seed 26    pass             0   22421       50     2      171
   seed 27    pass             0   23086       50     0      171
   seed 28    pass             0   22529       50     1      172
   seed 29    pass             0   24679       50     1      173
   seed 30    pass             0   24181       50     2      175
   seed 31    pass             0   22613       50     4      179
   seed 32    pass             0   23570       50     3      182
   seed 33    pass             0   24430       50     4      186
   seed 34    pass             0   22688       50     0      186
   seed 35    pass             0   23130       50     0      186
   seed 36    pass             0   23280       50     0      186
   seed 37    pass             0   23950       50     2      188
   seed 38    pass             0   22572       50     3      191
   seed 39    pass             0   23767       50     0      191
   seed 40    pass             0   24415       50     2      193

   Windows covered: 193 of 247 (78.1%), counted by the content of each window file; 41 draws of 50, each uniform over the 247, would cover 247.0 (100.0%) on average

   Stock markers by rule (not judged); the release run's draw against the further draws
   Rule                      Release     Min     Max    Total  Draws
   GATE.S.1                       66       0      66     1331     37
   LIG.LISD.S.7                   38       2      50     1046     40
   LIG.S.4-5                    2512    1887    2631    94559     40
   M1.S.2                       2526    1881    2638    94694     40
   M4.S.3                          8       2      15      362     40
   M4.S.4                          4       1       5      116     40
   M4.S.5                        684     507     769    26306     40
   M5.S.5                         88      52     118     3480     40
   V0.S.1                         34      17      37     1021     40
   V2.M3.AUX.2                  1357    1183    1482    54087     40
   V4.M5.AUX.2                  3728    3496    4870   156643     40
   V5.M6.AUX.2                  3180    2546    3531   123844     40
   V6.M7.AUX.2                   558     520     624    22826     40
   V7.M8.AUX.2                  8519    7966    9948   359034     40
   Rules with markers in a further draw but none in the release run's draw: none

   Window map (19 columns by 13 rows, north row first): how many draws checked each window;
   '.' a window that no placed draw shows, 'M' such a window at least half over an SRAM
     16 10 14  M  3 14  1  2  2 11  5  2 18  1  1  1  4  M  .
      8 15 10  1  2  4  M  M  M  2  1  M 17 14  M  M  3  1  2
      1  M  6  M  4  .  M  M  M  1  1  M 23 19  M  M  3  1  M
      1  2  6  1  1  .  M  M  M  M  3  1 17 27  1  2  6  1  M
      M  1  5  2  2  1  1  M  1  1  1  1 18 23  3  3  5  M  M
      2  M  3  1  M  5  M  1  1  M  1  M 10 22 21 23 21 23  7
     15 17 20  M  1  1  M  M  3  M  M  2 11 31 20 25 29 27 23
      2  1 22  3  M  1  M  2  M  5  M  2 19 19 17 24 32 22 17
      M  1 21  M  2  5  M  1  2  1  M  1 17 26  2  4  7  2  1
      M  1 14  3  6  6 11 12 12  6  3  3 22 19  M  4  8  M  1
      3  1 11 10 23 29 29 24 27 24 21 24 23 26  2  M  1  2  M
      8 16 21 22 25 29 30 23 19 29 24 32 29 25  M  2  1  1  1
     11 17 21 25 22 13 18 24 23 18 21 17 22 14  2  2  2  2  .
   Grid windows that no placed draw shows: 54 of 247 (the windows not placed may be among them); over an SRAM: 17 wholly, 33 at least half, 4 less than half or not at all
   Windows placed on the grid: 193; not placed (their shapes fit no single cell, mostly over an SRAM): 0 distinct, counted by content alone
   Black boxes in every draw: fakeram_256x128, fakeram_256x64
   PASS every draw's drc check, 0 judged markers in 41 draws

The 54 windows that no draw checked lie wholly over an SRAM (17), at least half
over one (33), or less than half over one (4: the north-east and south-east
corner windows beside the rings, and the windows of the sixth column from the
west in the third and fourth rows from the north). The stock markers of each
draw (21,790 to 24,696) lie in the same 14 rules as the release run's 23,302;
they are the rules that stock blocks break too, which the check notes and does
not judge.

3 What this does not cover
==========================

- 54 windows of the die (21.9%) were never checked by the deck. The SRAMs
  are black boxes in the GDS (their LEF pins only), so no draw checks the
  inside of a memory.
- The deck was not run on the whole die.
- ``make drc-draws-bad`` failed the table on its five bad inputs (a judged
  marker, an unread marker line, a missing window, a missing window note, a
  folder without windows), as it must.
