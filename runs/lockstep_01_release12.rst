.. ----------------------------------------------------------------------------
.. lockstep_01_release12.rst  The design against release 1.2 at the ports
.. ----------------------------------------------------------------------------

=====================================================
lockstep_01 The design in lockstep with release 1.2
=====================================================

1 Cause
=======

Release 2.0 may change the RTL for timing only, so every port of every cycle
must stay as in release 1.2. The lockstep check compared release 1.1 with
release 1.0 (rtl_03) on random traffic alone, and the ECO's lockstep against
release 1.1 left the main line with the ECO. Commit 843d6e1 replaces both by
one lockstep against release 1.2, on the RTL and on a netlist, with directed
vectors at the arithmetic edges and the bitmap selects.

2 Runs
======

``scripts/lockstep_rtl.py --commit 85f9f79 --patch eco/rtl.patch`` writes
release 1.2's RTL from version control: the 15 files of that commit's
``design.json`` with that commit's ``eco/rtl.patch`` applied (without fuzz),
every module renamed with the suffix ``_r12``. With the suffix taken out, each
file equals the working tree's ``rtl/`` file, as release 1.2 and the present
RTL are the same.

``tests/cases/lockstep_vectors.py`` writes the directed part, 3,458 elements,
which ``tests/lockstep_shared.svh`` replays first, with the masks at 0 and
both TRPs on:

+--------------------------+--------------------------------------------------+----------+
| Part                     | Contents                                         | Elements |
+==========================+==================================================+==========+
| Full-scale operands      | I/Q +2047 and -2048, weights +511 and -512 on    | 4 x 88   |
|                          | every antenna and mixed, scale 4095, 16, 3, 2, 1 |          |
+--------------------------+--------------------------------------------------+----------+
| Lane sum edge (sat16)    | 32766, 32767, 32768 and -32767, -32768, -32769,  | 4 x 96   |
|                          | each at both ends of its rounding interval, real |          |
|                          | and imaginary part, scales 1, 31, 63, 4095       |          |
+--------------------------+--------------------------------------------------+----------+
| Scale edge (sat12)       | 2046, 2047, 2048 and -2047, -2048, -2049 at the  | 4 x 72   |
|                          | lowest and highest lane output for each of six   |          |
|                          | scales from 64 to 4095                           |          |
+--------------------------+--------------------------------------------------+----------+
| LLR clip                 | unclipped LLR 30, 31, 32 and -30, -31, -32 at    | 130      |
|                          | both rounding ends, every metric of the order    |          |
+--------------------------+--------------------------------------------------+----------+
| Bitmap selects           | 12 position-code words per TRP; each bit         | 2,304    |
|                          | position from a held word (64 captures on one    |          |
|                          | row) and from fresh reads (two rows in turn)     |          |
+--------------------------+--------------------------------------------------+----------+

The arithmetic parts run once per modulation order, QPSK to 256QAM, each in
its own slot parity, and rotate over single-source TRP0, single-source TRP1
and overlapped elements. The script checks every operand set against
``model/sdm_model.py`` (each lands on its target value) and runs the whole
part through the model, which counts 4,820 clipped LLRs, as the bench does.
The random part is rtl_03's traffic (tags that stay on or return to held
rows, loads into held rows, stalls, a clk reset and a cfg_clk reset in
mid-traffic), now with random DMRS, CSI-RS and PTRS patterns of both TRPs at
its start, in mid-traffic and after each reset, the CSI words with random
exempt codes in bits 15:14, and all ten registers read back after each write
set. The bench counts the edge points and the bitmap select points from the
reference's own signals while the directed part runs.

``make check-lockstep`` ran the current RTL in two seeds, each judged on its
own, in about a second each:

.. code-block:: text

   seed 1: LOCKSTEP END 52054 cycles compared, 25205 qualified words, 34407 samples, 1693 loads,
           12953 llr0 words, 6365 llr1 words, 4 pattern writes, 60 register reads,
           8645 csi-masked elements, 8337 exempt-masked elements, 3458 directed vectors,
           48 lane sum edge points, 48 scale edge points, 24 llr edge points, 4820 saturated llrs,
           256 bitmap select points, 0 mismatches
   seed 2: LOCKSTEP END 52054 cycles compared, 24665 qualified words, 34731 samples, 1769 loads,
           10978 llr0 words, 7508 llr1 words, 4 pattern writes, 60 register reads,
           8725 csi-masked elements, 7383 exempt-masked elements, 3458 directed vectors,
           48 lane sum edge points, 48 scale edge points, 24 llr edge points, 4820 saturated llrs,
           256 bitmap select points, 0 mismatches
   PASS every port cycle as in release 1.2 (both seeds)

``make check-lockstep-netlist`` simulates ``build/sdm/6_final.v`` beside the
same reference, copied with the RVT cell names and run with the kit's cell
models and ``tests/scan_cells.sv``, ``-nospecify``, scan_en 0 and scan_in 0,
seed 1, all directed vectors and the full 40,000 random cycles (about 7 s
with 4 threads). scan_out is not compared there, because in the netlist it
is the last flop of each chain. Release 1.2's final netlist
(``/var/cache/sdm-rel12/sdm_eco1/6_final.v``, SHA-256 08092564d06fb884...)
was copied into the build folder for the run, and the main flow's placed scan
netlist (``/var/cache/sdm-v2/sdm/3_2_scan.v`` of the 833 ps flow, SHA-256
f83b489b14267fd6...) was run with ``LOCKSTEP_NETLIST=``. Both gave the end
line of RTL seed 1 exactly:

.. code-block:: text

   LOCKSTEP END 52054 cycles compared, 25205 qualified words, 34407 samples, ..., 0 mismatches
   PASS every port cycle as in release 1.2

Without a netlist the target fails (``FAIL no netlist build/sdm/6_final.v``).

3 Seen failing
==============

``make own-checks-bad-lockstep``, on which ``make own-checks-bad`` now
depends, gave ``fails on its bad input`` for every case:

+------------------------------+-----------------------------------------------------+
| Case                         | Failure                                             |
+==============================+=====================================================+
| lockstep                     | 3 cycles differ from release 1.2 (seed 1's log      |
|                              | with 3 mismatches)                                  |
+------------------------------+-----------------------------------------------------+
| lockstep_count_missing       | unparsed end line (missing count 'llr1 words')      |
+------------------------------+-----------------------------------------------------+
| lockstep_no_csi,             | no CSI-masked element, no exempt-masked element,    |
| _no_exempt_count,            | 3457 directed vectors where the vector file has     |
| _directed_short,             | 3458, no saturated LLR, 255 bitmap select points of |
| _no_saturation,              | 256 (each a copy of seed 1's log with one count     |
| _select_short                | changed)                                            |
+------------------------------+-----------------------------------------------------+
| lockstep_no_exempt_run       | a real run with bits 15:14 of every CSI write 0     |
|                              | (+no_exempt): 7612 CSI-masked, 0 exempt-masked      |
+------------------------------+-----------------------------------------------------+
| lockstep_no_directed_run     | a real run without +vectors: no directed vectors,   |
|                              | 0 of 48, 48, 24 and 256 points                      |
+------------------------------+-----------------------------------------------------+
| lockstep_lane_bound_seed1, 2 | ``tests/cases/bad_lane_bound.patch`` (sat16 bound   |
|                              | of the real part 32768, so 32768 wraps to -32768):  |
|                              | 46 mismatches in each seed, the first at cycle 1839 |
|                              | in the QPSK full-scale vectors                      |
+------------------------------+-----------------------------------------------------+
| lockstep_netlist_gate        | release 1.2's netlist with _30150_ changed from     |
|                              | AND2x2 to OR2x2, the middle one of 350 AND2x2, as   |
|                              | ``tests/cases/make_bad_netlist.py`` picks it: 2970  |
|                              | mismatches, the first at cycle 1439                 |
+------------------------------+-----------------------------------------------------+

The same bad lane bound with the random traffic alone (no directed vectors)
gave 0 mismatches in both seeds, which the target checks as well: a lane sum
of exactly 32768 lies more than four standard deviations out on random
weights and samples. A first candidate, the scaler's sat12 bound one too
high, was dropped because random traffic reached a scaled value of exactly
2048 in one of the seeds.

4 Not run and not checked
=========================

- The whole of ``make own-checks-bad`` and ``make own-checks`` were not run:
  their other cases need a placed and routed layout of the present flow,
  which this build folder lacks. ``make signoff`` was not run.
- There is no final netlist of release 2.0 yet; the netlist runs used
  release 1.2's final netlist and the main flow's placed scan netlist.
- The netlist run is zero-delay (``-nospecify``) and one seed; it shows
  function, not timing. Data buses are compared only where their valid or
  acknowledge qualifies them, as before.
- The check reads release 1.2 from version control, so it needs a clone with
  the history of ``main``. The README still says that the lockstep reads
  release 1.0; it was left for its owner.
- The lockstep is part of ``make own-checks`` and ``make signoff``, not of
  ``make ci``.
