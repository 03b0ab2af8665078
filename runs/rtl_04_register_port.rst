.. ----------------------------------------------------------------------------
.. rtl_04_register_port.rst  Register-port acknowledge after a reset
.. ----------------------------------------------------------------------------

===================================================
rtl_04 Register-port acknowledge after a reset
===================================================

1 Cause
=======

After a clk or cfg_clk reset the bridge serves a request that is still high
again (interface, section 8). A requester that has already seen the first
acknowledge may drop cfg_req at any edge. In release 3.0 the cfg_clk side
drove cfg_ack from the synchronized acknowledge level alone and passed the
next request to clk as soon as cfg_req rose. The acknowledge of the second
serve could therefore rise after cfg_req had fallen, or reach the next
request, and from then on each request took the acknowledge and read data of
the one before it.

Commit b3e3034 changes only the cfg_clk side of ``rtl/cfg_bridge.sv``. A new
request passes to clk once the request register has been low for four edges
and the acknowledge synchronizer and its edge register are low, and cfg_ack
rises only while the request register is high, then stays high until the
acknowledge level falls. In a handshake without a reset the next request
comes five edges after the request register falls at the earliest, so the
wait never holds it back there.

2 Test
======

``make check-cfg-port`` runs ``tests/cfg_port_tb.sv`` on the RTL at each
grade's clk period and at 3.5 ns, and ``scripts/check_cfg_port.py`` reads the
logs. Every scenario starts from a reset of both domains, writes CTRL to 3
and reads it back, then writes 0x0001_0001 to CSI0 with one or both resets
across the write's acknowledge, which rises four cfg_clk edges after the
request:

- cfg_rst_n falls 1 to 24 cfg_clk edges after the write's request, low for 3
  cycles (24 timings),
- rst_n falls 14 to 25 clk cycles after the request, low for 4 clk cycles
  (12 timings),
- both fall, cfg_rst_n 1 to 13 cfg_clk edges and rst_n every second clk cycle
  from 10 to 38 after the request, each low as above, so that either can come
  first and the two overlap or not (195 timings).

The requester holds cfg_req 0 to 10 cycles after it has seen cfg_ack high,
and raises the next request at the edge after it has seen cfg_ack low. Eight
back-to-back reads of CW_CFG0 and CTRL and a read of CSI0 follow, each
judged (CTRL 3 after the cfg_clk reset, 0 after the clk reset or both; CSI0
only after the cfg_clk reset alone). With both resets the reads start once
both have ended, and a miss line gives the two offsets (offset 7,14). A rise
of cfg_ack must follow an edge that sampled cfg_req high. Each run has 2,541
scenarios, 30,492 requests and 23,133 judged reads, and takes under a second.

3 Results
=========

The table gives the timings that missed, of 264 cfg_clk reset, 132 clk reset
and 2,145 timings of both resets, on release 3.0's bridge (7bd6e6a, read from
version control by ``make own-checks-bad-cfg-port``) and on the repaired bridge
(b3e3034), with the bench at 39a4d4e. Its first two cases gave the same counts
with the bench at efb9dba, before the third case was added.

+-----------------+------------------------------+------------------------+
| clk period      | Release 3.0's bridge         | Repaired bridge        |
+=================+==============================+========================+
| 889 ps          | 18, 36 and 62 (1,432 misses) | 0, 0 and 0             |
+-----------------+------------------------------+------------------------+
| 833 ps          | 18, 33 and 66 (1,445 misses) | 0, 0 and 0             |
+-----------------+------------------------------+------------------------+
| 3.5 ns (margin) | 20, 0 and 205 (381 misses)   | 0, 0 and 0             |
+-----------------+------------------------------+------------------------+

The first misses of release 3.0's bridge at 889 ps:

.. code-block:: text

   MISS grade 889 case 1 offset 4 H 4 edge 5621: cfg_ack rose with cfg_req low at the edge before
   MISS grade 889 case 1 offset 4 H 4 edge 5625: read CTRL expected 00000003 got 00000040
   MISS grade 889 case 1 offset 4 H 4 edge 5627: read CW_CFG0 expected 00000040 got 00000003
   MISS grade 889 case 2 offset 14 H 6 edge 38767: read CTRL expected 00000000 got 00000040

On b3e3034 the other function runs gave:

- ``make check-lockstep``: both seeds pass, every port in every cycle as in
  release 2.0, including its clk and cfg_clk resets in mid-traffic, so
  nothing changed outside the reset cases.
- ``make check-reset-x check-latency``: pass.
- ``make ci-function``: lock, design and bench pass in both grades
  (throughput 0.9161, latency 10); coverage 98.6% of lines and 97.2% of
  branches; mutants 29 of 30 and 19 of 20 in control logic, with release
  3.0's two survivors (the bitmap row compare stuck at a miss and
  ``held_valid[1]`` stuck at 0). The draws set aside 6 and 104 mutants by
  rule.

4 Hand mutants of the repair
============================

Five changes of the repaired bridge were run by hand against the bench at
39a4d4e (all three periods and all three cases) and, for the last, the
lockstep. They are not part of any make target.

+--------------------------------------------------+------------------------------------------+
| Change                                           | Result                                   |
+==================================================+==========================================+
| cfg_ack without the request register             | 72 and 66 misses at 889 and 833 ps       |
|                                                  | (bench at efb9dba)                       |
+--------------------------------------------------+------------------------------------------+
| Wait on the acknowledge synchronizer only        | passes at 889 and 833 ps, 11 misses at   |
|                                                  | 3.5 ns                                   |
+--------------------------------------------------+------------------------------------------+
| Wait on the idle count only                      | passes at 889 and 833 ps, 3 misses at    |
|                                                  | 3.5 ns                                   |
+--------------------------------------------------+------------------------------------------+
| Idle count of three edges instead of four        | passes at 889, 833 and 3,500 ps, and at  |
|                                                  | 1.25 to 4 ns with the bench at efb9dba   |
+--------------------------------------------------+------------------------------------------+
| cfg_ack not held after the request register      | passes the bench; the lockstep fails     |
| falls                                            | (1,792 cycles differ from release 2.0)   |
+--------------------------------------------------+------------------------------------------+

At the grades' periods either half of the wait is enough, because the clk
side drops its acknowledge level within one cfg_clk period. The 3.5 ns run
was added to the check for that reason. The three-edge count still survives:
it needs four clk cycles within two cfg_clk periods, which every tried period
up to 4 ns meets in the bench's timings, and no run here shows the fourth
edge to be needed below 3.75 ns. This is a weakness of the test, not a
proof that three edges suffice.

5 Not run
=========

Gate-level simulation of the bench on the final netlist was not run. The
clock phase between clk and cfg_clk is fixed in each run; a run with nine
start phases from 0 to 0.8 ns, made for the two one-sided waits, found no
miss at 889 or 833 ps.
