.. ----------------------------------------------------------------------------
.. signoff_05_frozen.rst  Clean-checkout sign-off at the frozen outline
.. ----------------------------------------------------------------------------

========================================================
signoff_05 Clean-checkout sign-off at the frozen outline
========================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran once in a fresh clone of commit
51c0999, with an empty build folder, under the limits locked at RTL freeze: a
goal of at most 25,720 um2 on the die area and a planned size of 50,000 cells.
The commit pins the die and core in the flow settings, fixes the detector at
four lanes without a parameter, and finds the sign-off SDC helper through one
setting. The run took 25 minutes 6 seconds (flow 5 minutes, sign-off 18, own
checks 2) and exited 0.

.. code-block:: text

   PASS  size         2 of 2 items passed
         cells | 20379 cells (at most 75000), buffers and ties aside; 50000 planned
   PASS  goals        2 of 2 items passed
         bench_throughput | 0.9161 (at least 0.9)
         die_area_um2     | 25718 (at most 25720)
   PASS  slack        36 of 36 items passed
         setup/func/SS        | 0.040233 ns, u_detector.det_yr[0] to u_scaler.sc_zr[9]
         output_setup/func/SS | 0.038041 ns, u_resolver.g_bitmap[1].u_bitmap.u_ram/rd_out[49] to smp_ready
         hold/func/SS         | 0.028607 ns, u_resolver.port_sym[0] to u_regs.ptrs_offset1[0]/SI
         hold/func/FF         | 0.007363 ns, tbl_data[106] to u_weight_fetch.load_data[106]/D
   PASS  ir           drop/VDD | 1.2309 % (at most 3); drop/VSS | 1.3001 % (at most 3)
   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sdm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS latency 10 cycles for every element, second layer one cycle later
   PASS every control output known after reset
   PASS no datapath register drives more than 16 placed loads
   PASS every chain shifts 256 bits through unchanged
   PASS every arithmetic stage within 70.0% to 97.0% of the period
   PASS insertion delay and skew within 350.0 ps and 80 ps

The fresh clone had no lock folder beside it, so the lock check had nothing
to compare. ``signoff run --only lock`` in the working checkout, at the same
commit and with the lock present, passed (2 of 2 items).

2 Results
=========

The synthesized netlist is byte-identical to that of the RTL freeze, and the
layout repeated it. With the die and core taken from the settings the
floorplan wrote the same plan (54.0% starting utilization, at most 55%), and
every figure below equals that of signoff_04. ``--record`` rewrote
runs/signoff.csv with the same 18 figures.

The table compares this run with signoff_04_clean.

==============================================  ======================  ======================
Figure                                          signoff_04              signoff_05
==============================================  ======================  ======================
Setup WNS, func, SS / TT / FF (ps)              +38.0 / +86.9 / +112.5  +38.0 / +86.9 / +112.5
Setup WNS, shift, SS / TT / FF (ps)             +3,419 / +3,957 /       +3,419 / +3,957 /
                                                +4,252                  +4,252
Hold WNS, func and shift, SS / TT / FF (ps)     +28.6 / +14.1 / +7.4    +28.6 / +14.1 / +7.4
Clock insertion max / skew at SS (own, ps)      221.0 / 60.8            221.0 / 60.8
IR drop VDD / VSS (%)                           1.23 / 1.30             1.23 / 1.30
Power at TT on the workload (mW)                62.1                    62.1
Die area (um2)                                  25,718                  25,718
Synthesized / placed cells                      20,716 / 24,359         20,716 / 24,359
Throughput (layer symbols per cycle)            0.9161                  0.9161
Die area goal and size check                    not locked              judged, pass
==============================================  ======================  ======================

3 Not checked
=============

The lock check was not judged in this run (see above). The size check counts
20,379 cells against 1.5 times the planned 50,000, which is looser than the
stated ceiling of 50,000, so the configuration adds a goal on placed cells
(at most 50,000) from the next run on. The views were written by the earlier
views script, with the block's on-chip variation in the check arcs only. They
are not part of this record (see views_01_readback).
