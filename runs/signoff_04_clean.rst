.. ----------------------------------------------------------------------------
.. signoff_04_clean.rst  make signoff from a clean checkout
.. ----------------------------------------------------------------------------

==========================================
signoff_04 make signoff from a clean checkout
==========================================

1 Run
=====

``make signoff`` ran once in a fresh clone of commit 95ba2cd, with an empty
build folder: synthesis, floorplan, placement, clock tree, routing, the final
database, GDS and views, then the whole sign-off command and the own checks.
It took 19 minutes 27 seconds and exited 0.

.. code-block:: text

   SIGNOFF PASS sdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed
   PASS latency 10 cycles for every element, second layer one cycle later
   PASS every control output known after reset
   PASS no datapath register drives more than 16 placed loads
   PASS every chain shifts 256 bits through unchanged
   PASS every arithmetic stage within 70.0% to 97.0% of the period
   PASS insertion delay and skew within 350.0 ps and 80 ps

2 Results
=========

The rebuild repeated runs/signoff_03_whole exactly: the record check found
every figure of runs/signoff.csv again (setup slack 38.041 ps, hold slack
7.363 ps, power 62.085 mW, 20,716 synthesized cells, die 25,718 um2), and the
own checks gave the same figures (insertion 221.0 ps, skew 60.8 ps, stage
shares 85.2% to 92.2%, SLVT 14.6%). The flow is therefore reproducible from
the committed files at the pinned thread count of 4.
