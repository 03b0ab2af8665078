.. ----------------------------------------------------------------------------
.. signoff_21_release.rst  Release run of release 3.1
.. ----------------------------------------------------------------------------

=====================================
signoff_21 Release run of release 3.1
=====================================

1 Run
=====

A clean clone of ``main`` at f327cee, beside the lock folder and with an
empty build folder (a link to a new cache folder), ran ``make signoff
SIGNOFF_ARGS=--release``. It synthesized the RTL, built the layout and the
views, ran the sign-off command in both grades with the release bars
(signoff 1.6d), and then the power tables, the own checks of both grades
(the register-port check among them), the views read-back, the abstract
check, the pin table and the routed top. make ended with status 0 after
939 s (15 min 39 s).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 287 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 50 of the die's 247 windows; --seed draws others
           note: 23302 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdm: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sdm_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS every acknowledge answers its own request and every read its register (grades 889 833 3500)
   PASS every arithmetic stage within 70.0% to 97.0% of the period
   PASS insertion delay and skew within 350.0 ps and 80 ps
   PASS  doc/pins.rst as generated from the abstract
   pass  top ss 833 ps            link ok, 0 unconstrained, worst setup +24.3 ps
         (u_sdm0/smp_ready to sdm0_smp_ready, budget 400 ps), hold +57.7 ps, clk at 180.25 ps

2 Results
=========

The final DEF and netlist have signoff_20_record's SHA-256 sums
(49556c4976220673... and e7817645101c9f2e...), and the built abstract and
Liberty models equal the committed ``views/``. The final GDS has the sum
c5db06395449dd6a...; it differs from the record run's only in the dates of
its headers (``strmcmp`` finds no difference in the layout). The record
check compared 20 figures of each grade with ``runs/signoff.csv`` and found
them equal, so every figure of signoff_20_record stands.

3 Notes of the sign-off command
===============================

Every ``note:`` line of both configurations was read once. The two
configurations print the same 28 notes, in the checks coverage, mutants,
size, equiv, rtl, structure, crossings, routing, power, ir, drc, lvs,
corners, slack and constrained. Against signoff_19_release, the counts in
four notes changed with the new layout and RTL (23,302 stock DRC markers,
104 control mutants set aside, 390 of 15,137 compare points on random
cycles, 21,642 logic cells); the release bars print no note on the share of
coverage and mutants that the design's own bench gives. The README's section
"What sign-off left out" gives each note with the figures it qualifies.

4 Not run
=========

``make own-checks-bad`` is not part of ``make signoff``. It ran in the
working checkout on signoff_20's layout at f327cee's sources: 44 of 44 cases
fail as they must, the two new register-port cases among them.

5 CI
====

``.ci/run`` on a clean clone of fc47a2c (the release documents and the
register-port bench with its third case) with an empty HOME: 9 passed, 0
failed in 282 s (4 min 42 s), the register-port check among them. CI runs
none of the DRC draws.
