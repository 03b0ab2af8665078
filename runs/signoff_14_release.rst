.. ----------------------------------------------------------------------------
.. signoff_14_release.rst  Release 2.0 from a clean checkout
.. ----------------------------------------------------------------------------

====================================================
signoff_14_release Release 2.0 from a clean checkout
====================================================

1 Run
=====

A clean clone of commit 2f3dae9 was made beside the lock folder, with an
empty build folder, and ``make signoff SIGNOFF_ARGS=--release`` ran in it. It
built the one layout from synthesis to GDS and the views, ran the sign-off
command in both configurations with the release bars, the power tables, the
own checks of both grades, the read-back of the views, the abstract check and
the routed two-instance top. It took 30 min 30 s of wall time and ended with
status 0.

.. code-block:: text

   SIGNOFF PASS sdm: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sdm_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       20 of 20 items passed            (each configuration)
   check_views: all checks passed
   PASS  build/sdm/views/sdm.lef                       (abstract check)
   PASS  build/sdm/top_route/views/top_route.def       (routed top)

The final DEF and netlist have the same SHA-256 sums as those of the record
run signoff_13 (``47b809ae...`` and ``a1c15063...``), and the built abstract
and Liberty files equal the committed ``views/``, so every figure of
signoff_13 holds for the release.

2 Figures
=========

The table gives the release figures of each grade, from each configuration's
``report.json`` and the own checks' reports of this run.

+-----------------------------------+-------------------------+-------------------------+
| Figure                            | 1.125 GHz (sdm)         | 1.2 GHz (sdm_1200)      |
+===================================+=========================+=========================+
| Setup slack at SS                 | +69.9 ps                | +13.9 ps                |
+-----------------------------------+-------------------------+-------------------------+
| Hold slack (FF)                   | +8.6 ps                 | +8.6 ps                 |
+-----------------------------------+-------------------------+-------------------------+
| Power at TT                       | 40.14 mW (goal 42)      | 42.75 mW (goal 44.8)    |
+-----------------------------------+-------------------------+-------------------------+
| IR drop, worst rail               | 1.24%                   | 1.32%                   |
+-----------------------------------+-------------------------+-------------------------+
| Mean register arrival at SS       | 178.3 ps                | 178.3 ps                |
| (sign-off)                        |                         |                         |
+-----------------------------------+-------------------------+-------------------------+
| Placed cells                      | 26,222                  | 26,222                  |
+-----------------------------------+-------------------------+-------------------------+
| Mutants, control mutants          | 96.7%, 95%              | 96.7%, 95%              |
+-----------------------------------+-------------------------+-------------------------+

The own checks gave, at both periods where the period counts: latency 10
cycles; no control output unknown after reset; the model's workload and seven
cases; bitmap reads as the hold rule gives; the lockstep against release 1.2
with 0 differences on the RTL in two seeds and on the final netlist; fanout
within 16; eight chains of 581 flops shifting 256 bits each; stages A1 to A4
773.4, 777.0, 771.8 and 687.0 ps; the clock tree 161.3 to 206.6 ps with
45.3 ps of skew, its late-arrival mean 193.4 ps against sign-off's 178.3 ps,
and the bitmap pins 32.1 and 27.5 ps ahead of it; SLVT 16.0%. The two-instance
top read from the views gave setup +58.8 ps at 889 ps and +2.8 ps at 833 ps
at SS, and hold +14.3 ps at FF.

3 Not run
=========

The lock checks of releases 1.0 and 1.1 were not run under the present lock.
Release 1.2 was rebuilt from its own commit in rebuild_02_release12, not in
this run.
