.. ----------------------------------------------------------------------------
.. signoff_01_whole.rst  First whole sign-off run of the routed block
.. ----------------------------------------------------------------------------

=====================================
signoff_01 First whole sign-off run
=====================================

1 Run
=====

The whole sign-off command ran once on the routed block of commit 0e13e21
(final layout of runs/final_02), in both modes at SS, TT and FF, with power
from the workload run. It took 17 minutes on 8 cores. The verdict was
SIGNOFF FAIL, with 22 checks passed and seven failed.

.. code-block:: text

   PASS  bench, coverage, gatesim, size, equiv, rtl, placement, macros, grid,
         routing, electrical, parasitics, slack, corners, clocks, constrained,
         exceptions, sdc, power, design, lock, goals
   FAIL  structure    fail latch: scan_lockup_7
                      fail unread_input: cfg_wdata[28], cfg_wdata[29], cfg_wdata[30], cfg_wdata[31]
   FAIL  crossings    fail unlisted/func: 3178 crossings with no [[crossing]] entry
   FAIL  ir           fail drop/VDD: 3.8931 % (at most 3), 27.3 mV at u_writer1.u_ring_odd.u_ram (183.878, 25.344)
                      fail drop/VSS: 4.0023 % (at most 3), 28 mV at u_writer0.u_ring_odd.u_ram (183.878, 106.008)
   FAIL  drc          fail gds/cells: 299368 cells differ between the GDS and the database
   FAIL  lvs          fail gds/cells: 299368 cells differ between the GDS and the database
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       runs/signoff.csv has no row for sdm

The figures of the run: setup slack 31.6 ps and hold slack 5.5 ps (worst of
both modes and all corners), power 61.6 mW at TT on the workload, 21,264
synthesized cells, die 25,718 um2.

2 Diagnosis
===========

- structure: the lockup latch of scan chain 7 is a deliberate latch, and
  bits 31 to 28 of the write data are reserved in every register. Both are
  listed with their reasons.
- crossings: no crossing entries existed yet. The drafts showed the
  synchronizers of the register port and the two reset synchronizers. The
  write data and address were cut as asynchronous ports by their bound, so
  they could not count as qualified by the request synchronizer, which
  belongs to cfg_clk. Their bound now runs from cfg_clk through the ports.
- ir: the M8 and M9 straps had a pitch of 32.4 um, so the last strap pair
  stood at about x = 166 um and the codeword SRAMs at the east edge, each
  1.5 mW, were fed sideways through M7 and below.
- drc and lvs: the GDS was older than the final database, and its make
  rule had not been run again, so it was taken for stale. That diagnosis
  was wrong: runs/signoff_02_whole found the same failure on a fresh GDS
  and its real cause, flipped rows placed one row height low by the merge.
- mutants: six survivors, five of them in the ring's last-flag store and the
  reader's clock-gate enable; the bench gets better tests for them.
- record: runs/signoff.csv is written by a recorded run once the design
  passes.

3 Fix
=====

The M7, M8 and M9 strap pitches were halved (10.8, 16.2 and 16.2 um), the
crossings and structure exceptions were listed in signoff/sdm.toml, the
constraints gained a fanout limit of 16 (which also holds the datapath
registers to the specification's limit), and the flow was rebuilt to GDS
with make final views. The results are in runs/signoff_02_whole.rst.
