.. ----------------------------------------------------------------------------
.. signoff_03_whole.rst  Third whole sign-off run: SIGNOFF PASS
.. ----------------------------------------------------------------------------

========================================
signoff_03 Third whole sign-off run
========================================

1 Run
=====

The whole sign-off command ran with ``--record`` on the block rebuilt from
synthesis at commit b55fb21 (GDS merge with the cell LEFs, crossing bound
from the cfg_clk registers), in both modes (func and shift) at SS, TT and
FF, with power at TT from the workload run. It took 15 minutes on 8 cores
and gave SIGNOFF PASS: 28 checks passed, and frozen, antenna (the kit has no
antenna rules), rebuilt, levels (flat block), faults and record (first
recording) had nothing to judge.

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS        | 0.040233 ns, u_detector.det_yr[0] to u_scaler.sc_zr[9]
         output_setup/func/SS | 0.038041 ns, u_resolver.g_bitmap[1].u_bitmap.u_ram/rd_out[49] to smp_ready
         hold/func/SS         | 0.028607 ns, u_resolver.port_sym[0] to u_regs.ptrs_offset1[0]/SI
         hold/func/FF         | 0.007363 ns, tbl_data[106] to u_weight_fetch.load_data[106]
         setup/shift/SS       | 3.4191 ns;  hold/shift/FF | 0.007363 ns
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk | 0.0089552 ns (at most 0.04445); slew/func/TT | 22.612 ps (at most 60)
   PASS  ir           drop/VDD | 1.2309 % (at most 3); drop/VSS | 1.3001 % (at most 3)
   PASS  power        total | 62.08 mW on the run test=workload, mode func, corner TT
   PASS  drc          3 of 3 items passed (0 violations; 23,082 markers in rules that stock blocks break)
   PASS  lvs          7 of 7 items passed
   PASS  mutants      all | 30 of 30 caught; control | 20 of 20 caught
   PASS  coverage     lines | 98.496 %, 524 of 532; branches | 97.087 %, 200 of 206
   PASS  crossings    9 of 9 items passed
   SIGNOFF PASS sdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Notes
=======

- Paths that touch the SRAMs are estimates, because the SRAM views are
  typical only (10% derate on their delays).
- Power and IR drop rest on the SRAM power that the specification gives
  (2.5 mW per 256x128 macro and 1.5 mW per 256x64 macro), so they are
  estimates as well. The drop is with ideal supplies at the 12 M9 pin shapes
  of each rail.
- The rtl check proves all but 389 of 14,278 compare points; those, in the
  detector's products, rest on 20,000 random cycles.
- The DRC deck ran on 56 of the die's 280 windows, as the command draws them.
- The fastest hold path (tbl_data[106] into the load holding register, 7.4 ps
  at FF) is the thinnest margin of the block.

3 Figures before and after
==========================

The table gives the figures of the three whole runs.

==========================  ============  ============  ============
Figure                      signoff_01    signoff_02    signoff_03
==========================  ============  ============  ============
Checks passed               22            25            28
Setup slack (ps)            31.6          37.6          38.0
Hold slack (ps)             5.5           8.3           7.4
IR drop, worst rail (%)     4.00          passed        1.30
Power at TT (mW)            61.6          62.1          62.1
Mutants caught              25 of 30      30 of 30      30 of 30
DRC and LVS                 fail (GDS)    fail (GDS)    pass
Verdict                     FAIL          FAIL          PASS
==========================  ============  ============  ============
