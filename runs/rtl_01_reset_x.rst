.. ----------------------------------------------------------------------------
.. rtl_01_reset_x.rst  RTL changes asked for by the first own checks
.. ----------------------------------------------------------------------------

==========================================
rtl_01 RTL changes from the first checks
==========================================

1 Cause
=======

The first run of the own checks on the RTL of commit 25b713a found two faults.
The four-state reset simulation (scripts/check_reset_x.py on the probe
tests/reset_probe.sv) reported:

.. code-block:: text

   FAIL llr0_last is unknown in 456 of 456 clk cycles after reset
   FAIL llr1_last is unknown in 456 of 456 clk cycles after reset

The reader's output queue keeps its last flags in flops without a reset, and
llrN_last showed the flag of the empty queue's head. The latency probe
(tests/latency_probe.sv) measured 10 cycles from capture to ring write for all
2,213 first layers and one more for all 716 second layers, but the RTL's own
latency assertions fired throughout the same run: their $past depths were one
edge off (2 and 7 are right, not 1 and 8), and the queue and ring assertions
in the units fired at the first edge, before the synchronized reset had acted,
because flop contents are random at power-up.

2 Fix
=====

llrN_last is qualified by llrN_valid (commit 9ac5845), so it is 0 whenever the
queue is empty. The assertions moved to the top with the right depths, and
are kept off by the raw reset input until the synchronized reset has acted.

3 Results
=========

The table gives the figures of the checks before and after the change.

===========================  ==============================  ================
Check                        Before                          After
===========================  ==============================  ================
Reset X (control outputs)    llr0_last, llr1_last unknown    none unknown
Latency probe                10 cycles, +1 second layer      unchanged
RTL latency assertions       fire in every run               hold in all runs
===========================  ==============================  ================

The bench's twelve runs passed before and after; none of them looks at
llrN_last while llrN_valid is low, which is why the bench did not see the
fault.
