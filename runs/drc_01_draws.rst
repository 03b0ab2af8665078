.. ----------------------------------------------------------------------------
.. drc_01_draws.rst  Further draws of the drc check on release 3.0's GDS
.. ----------------------------------------------------------------------------

=======================================================
drc_01 Further draws of the drc check on release 3.0
=======================================================

1 Why
=====

On this die the sign-off command's drc check runs the flow's KLayout deck on
50 of the die's 247 windows of 10 um (a fifth), and says so in a note on
every run: "the deck ran on 50 of the die's 247 windows; --seed draws
others". The release runs (signoff_18, signoff_19) therefore judged a fifth of
the die. These draws run the same check with other seeds on the same final
GDS, to reach the other windows.

2 Run
=====

The GDS is release 3.0's, built by signoff_19_release from a clean clone of
main at 7fba386: its final DEF and netlist have signoff_18_release's SHA-256
sums (efa3bd2b09b383bf... and 5e37747f4facf533...), and the GDS has the sum
b81031941986256f.... In that clone, after pulling the commits that add the
draws' scripts and change no input of the layout, ``make drc-draws`` ran
``signoff run signoff/sdm.toml --only drc --seed N -j 3`` for seeds 1 to 20
(commit 8ec7aee, 60 min 33 s) and then for seeds 21 to 40 (commit 7d40db0,
52 min 28 s), each draw in its own folder ``build/drc_draws/seed_N``, four at
a time on 3 cores each (12 of the 15). Each draw took 8 to 10 minutes. The
release run's own draw (no --seed) is the first row. ``make
drc-draws-table DRC_SEEDS="1 ... 40"`` (commit 7d40db0, 9 min 25 s) read the
window files that each run keeps, and ``scripts/drc_draws.py`` at commit
1c1028e, whose only change is the wording of the coverage line, read every
draw's report and markers with that window table and wrote the table below
(``build/sdm/reports/drc_draws.rpt``).

Each run keeps one GDS for each window that the deck ran on. The window
reader (``scripts/drc_windows.py``) keys each file by its content, so that a
window drawn twice counts once, and places it on the grid of 19 by 13
windows (181.062 / 19 by 120.690 / 13 um) from its vias, which lie within
about 0.5 um of the window; every one of the 2,050 window files was placed,
and the 197 distinct keys fell on 197 distinct grid cells. The coverage below
is therefore a count of what the command's output shows, not an expectation.

3 Results
=========

Every draw passed: 0 judged markers in 41 draws of 50 windows. No rule
outside the 14 stock rules had a marker in any draw, so there was no finding
to fix, and no release 3.0.1 was needed.

.. code-block:: text

   DRC draws on one GDS: the release run's draw and 40 draws with --seed
   
   Draw       drc check   Judged   Stock  Windows   New  Covered
   release    pass             0   23400       50    50       50
   seed 1     pass             0   23697       50    28       78
   seed 2     pass             0   23851       50    12       90
   seed 3     pass             0   23583       50    10      100
   seed 4     pass             0   23418       50     9      109
   seed 5     pass             0   23884       50     9      118
   seed 6     pass             0   24073       50     6      124
   seed 7     pass             0   23953       50     7      131
   seed 8     pass             0   22597       50     4      135
   seed 9     pass             0   24852       50     2      137
   seed 10    pass             0   24729       50     1      138
   seed 11    pass             0   24132       50     1      139
   seed 12    pass             0   24010       50     3      142
   seed 13    pass             0   23684       50     2      144
   seed 14    pass             0   24042       50     3      147
   seed 15    pass             0   23504       50     1      148
   seed 16    pass             0   23838       50     1      149
   seed 17    pass             0   23162       50     4      153
   seed 18    pass             0   22550       50     4      157
   seed 19    pass             0   24996       50     2      159
   seed 20    pass             0   23468       50     2      161
   seed 21    pass             0   23032       50     4      165
   seed 22    pass             0   23325       50     2      167
   seed 23    pass             0   23136       50     3      170
   seed 24    pass             0   24053       50     1      171
   seed 25    pass             0   23442       50     3      174
   seed 26    pass             0   22000       50     2      176
   seed 27    pass             0   23564       50     0      176
   seed 28    pass             0   23132       50     1      177
   seed 29    pass             0   24881       50     1      178
   seed 30    pass             0   24347       50     2      180
   seed 31    pass             0   22805       50     4      184
   seed 32    pass             0   23011       50     3      187
   seed 33    pass             0   24090       50     3      190
   seed 34    pass             0   23351       50     1      191
   seed 35    pass             0   22693       50     0      191
   seed 36    pass             0   23686       50     0      191
   seed 37    pass             0   24104       50     2      193
   seed 38    pass             0   22650       50     2      195
   seed 39    pass             0   23529       50     0      195
   seed 40    pass             0   24170       50     2      197
   
   Windows covered: 197 of 247 (79.8%), counted by the content of each window file; 41 draws of 50, each uniform over the 247, would cover 247.0 (100.0%) on average
   
   Stock markers by rule (not judged); the release run's draw against the further draws
   Rule                      Release     Min     Max    Total  Draws
   GATE.S.1                       33       0      55     1287     39
   LIG.LISD.S.7                   28       4      44     1140     40
   LIG.S.4-5                    2397    1988    2761    95113     40
   M1.S.2                       2417    1995    2762    95286     40
   M4.S.3                         12       6      19      531     40
   M4.S.4                          2       1       8      165     40
   M4.S.5                        758     533     843    27531     40
   M5.S.5                         96      40     104     3031     40
   V0.S.1                         29      19      40     1147     40
   V2.M3.AUX.2                  1382    1167    1460    54296     40
   V4.M5.AUX.2                  3654    3380    4996   158389     40
   V5.M6.AUX.2                  3088    2614    3389   118123     40
   V6.M7.AUX.2                   572     508     616    22629     40
   V7.M8.AUX.2                  8932    7875   10493   366356     40
   Rules with markers in a further draw but none in the release run's draw: none
   
   Window map (19 columns by 13 rows, north row first): how many draws checked each window;
   '.' a window that no placed draw shows, 'M' such a window at least half over an SRAM
     13 11 15  M  1 13  1  2  2 12  6  1 16  2  1  1  6  M  .
      8 11 12  2  2  2  M  M  M  2  1  M 12 24  2  M  4  1  2
      1  M  6  M  4  3  M  M  M  1  2  M 20 24  M  M  2  1  M
      1  2  3  1  1  .  M  M  M  M  2  1 16 33  2  2  4  1  M
      M  1  9  2  2  1  1  M  1  1  1  1 23 20  3  3  4  M  M
      2  M  3  1  M  5  M  1  1  M  1  M 22 25 23 24 20 26  7
     15 15 23  M  1  1  M  M  3  1  M  2 15 33 19 24 30 27 21
      3  M 17  3  M  1  M  2  M  5  M  2 21 22 19 24 30 20 20
      M  1 21  M  3  3  M  1  2  2  1  1 19 24  2  4  7  2  1
      M  1 15  3  8  5 15 12  6  8  7  2 15 17  2  4  5  M  1
      3  1 12 16 25 33 23 24 27 25 16 22 24 26  2  M  1  2  M
      7 14 25 28 22 25 27 22 28 34 27 32 29 26  M  2  1  1  1
      5  7 16 23 19 17 19 18 23 20 24  4  8 12  2  2  2  2  .
   Grid windows that no placed draw shows: 50 of 247 (the windows not placed may be among them); over an SRAM: 18 wholly, 29 at least half, 3 less than half or not at all
   Windows placed on the grid: 197; not placed (their shapes fit no single cell, mostly over an SRAM): 0 distinct, counted by content alone
   Black boxes in every draw: fakeram_256x128, fakeram_256x64
   PASS every draw's drc check, 0 judged markers in 41 draws

The draws are not uniform over the die. If each draw of 50 were uniform over
the 247 windows, 21 draws would reach 99.1% of them on average (1 -
(197/247)^21) and 41 draws all of them; the command's draws come back to the
windows full of cells (the strip under the banks and the east region, drawn up
to 34 times in 41) and seldom reach windows over the SRAMs. The count grew by
1.8 windows a draw over the last 20 draws, and by 0 in 4 of them. After 41
draws, 197 of the 247 windows (79.8%) were checked at least once. Of the 50
never drawn, 18 lie wholly over an SRAM, 29 at least half over one, and 3 less
than half: one in the channel between weight banks 0 and 1, partly over bank 1
(column 5, row 9), and the north-east and south-east corner windows beside the
codeword rings (column 18, rows 12 and 0).

The stock markers of each draw (22,000 to 24,996) lie in the same 14 rules as
the release run's 23,400, with counts in the same range; they are the rules
that stock blocks break too, which the check notes and does not judge.

4 What this does not cover
==========================

- 50 windows of the die (20.2%) were never checked by the deck. The windows
  over the SRAMs hold only the supply straps, their vias and the SRAMs' pins:
  the SRAMs are black boxes in the GDS (their LEF pins only), so no draw
  checks the inside of a memory.
- The deck was not run on the whole die: the project runs no DRC deck of its
  own beside the sign-off command.
- The draws check spacing, width and via rules of the flow's deck; LVS is the
  kit's trace of metal and vias to every pin and extracts no device
  (signoff_19's lvs notes).

5 Checks of the table
=====================

``make drc-draws-bad`` fails the table on a draw with one judged marker, on
a marker line that it can't read, on a draw that misses a window and on a
draw without its note on the windows, and the window reader on a folder
without window files (5 of 5 fail as they must, run at the end of both
batches).

6 CI
====

``.ci/run`` on a clean clone of 4591007 (the commit before this record's
last two changes, which touch only the README and this record) with an empty
HOME: 8 passed, 0 failed in 406 s (6 min 46 s), within the 20 minutes
allowed. CI runs none of the draws.
