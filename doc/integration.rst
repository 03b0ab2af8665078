=============================
Abancay-SDM integration notes
=============================

-------------
1 Block
-------------

Abancay-SDM is a hard macro for the ASAP7 kit that runs its core clock at
1.125 GHz (889 ps). The modem top places two instances, one per carrier group.
Each instance has its own ports, registers, tables and clock pins, and the two
share nothing inside the macro. Each is configured through its own register
port.

The views below are handed off, and the Makefile builds them from a clean
checkout.

+---------+------------+------------------------------------------------------------+
| View    | Corners    | Contents                                                   |
+=========+============+============================================================+
| GDS     |            | Merged layout with the SRAM macros                         |
+---------+------------+------------------------------------------------------------+
| LEF     |            | Outline, pins, obstructions on M1 to M7, supply pins on M9 |
+---------+------------+------------------------------------------------------------+
| Liberty | SS, TT, FF | Timing and power of the block's ports                      |
+---------+------------+------------------------------------------------------------+
| Netlist |            | Routed gate-level Verilog with the scan chains stitched    |
+---------+------------+------------------------------------------------------------+
| SPEF    |            | Extracted parasitics of the routed block                   |
+---------+------------+------------------------------------------------------------+
| SDC     |            | Constraints by mode (func, shift)                          |
+---------+------------+------------------------------------------------------------+

The latency is 10 cycles from the sample port register to the codeword write,
the same for every element, with the second layer of an overlapped element one
cycle later. An assertion checks it in every bench run. The workload slot
measures a throughput of 0.9161 layer symbols per cycle (runs/, record
signoff_03_whole), where the specification asks for at least 0.9. The SRAM
view is typical only, so every timing figure that rests on it is an estimate.

---------------------------
2 Port timing budgets
---------------------------

Each external delay applies to every signal of its interface in both
directions, ready included, and is counted from the mean clock arrival at the
block's registers. The minimum delay is 0 for every interface. The budgets
that the top must meet outside the block are given below.

+--------------------------+-------------+---------------+-------------------+---------------------+
| Interface                | Edge        | Clock         | Maximum external  | Neighbour           |
|                          |             |               | delay, in and out |                     |
+==========================+=============+===============+===================+=====================+
| ``smp_``                 | west        | clk           | 400 ps            | channel compensator |
+--------------------------+-------------+---------------+-------------------+---------------------+
| ``tbl_``                 | west        | clk           | 445 ps            | channel estimator   |
+--------------------------+-------------+---------------+-------------------+---------------------+
| ``llr0_``, ``llr1_``     | east        | clk           | 355 ps            | LDPC front end      |
+--------------------------+-------------+---------------+-------------------+---------------------+
| ``cfg_``                 | south       | cfg_clk       | 2.5 ns (50% of    | register bus        |
|                          |             |               | the period)       |                     |
+--------------------------+-------------+---------------+-------------------+---------------------+
| scan_en, rst_n,          | south, west |               | 400 ps in func    |                     |
| cfg_rst_n                |             |               |                   |                     |
+--------------------------+-------------+---------------+-------------------+---------------------+
| ``scan_`` in shift       | south       | both at 10 ns | 5 ns              | tester              |
+--------------------------+-------------+---------------+-------------------+---------------------+

The block's inputs are characterized with a BUFx4_ASAP7_75t_R driver, and its
outputs with a 10 fF load. smp_ready depends on the same cycle's bitmap read,
so it leaves the block late in the cycle. The channel compensator's path from
smp_ready to its registers must stay within the 400 ps budget. The register
port may be driven straight from cfg_clk flops of the top, because the block
registers cfg_req before it crosses into clk.

--------------
3 Clocking
--------------

clk enters at the middle of the west edge and cfg_clk on the south edge. The
two clocks are asynchronous, and the block contains every synchronizer between
them. In shift mode the tester drives both at 10 ns.

The block's clock tree delivers clk to every flop and macro clock pin with an
insertion delay of at most 350 ps at the slow corner and a skew of at most
80 ps. The port budgets of section 2 assume that the neighbours' registers are
clocked at the same time as the block's, so the top balances the channel
estimator, the channel compensator and the LDPC front end to that latency. The
routed block measures 160.2 to 221.0 ps of insertion delay at the slow corner,
a mean of 202.2 ps and a skew of 60.8 ps over its flop and SRAM clock pins
(runs/, record signoff_04_clean). The port budgets count from the mean clock
arrival, 188.6 ps at the slow corner by sign-off's measure (record
signoff_03_whole).

--------------
4 Resets
--------------

rst_n and cfg_rst_n are asynchronous and active low, and the block
synchronizes each in its own domain. The synchronizers are plain flops, so a
reset takes effect only while its clock runs. Each reset must be held low for
at least 3 cycles of its own clock. Either domain may be reset alone, and the
outcome of each is given in the Abancay-SDM interface, section 8. After a clk
reset the registers return to their defaults and must be written again, while
the weight and bitmap tables are kept.

--------------
5 Power
--------------

The supply enters on M9, and the grid inside the block uses M8 and M9 straps,
M5 straps over the SRAMs and the M1 and M2 rails. The block is signed off at a
static IR drop of at most 3% of the supply on each rail, measured from its own
supply pins, with 2.5 mW for each 256x128 SRAM and 1.5 mW for each 256x64 SRAM
(19 mW per instance). In a hierarchy the drops of the levels add, so the
modem's limit is shared out between the levels. The top's grid must bring the
supply to the M9 pins of each instance within what remains of that limit after
the block's share.

--------------
6 Test
--------------

Each instance has full scan in eight chains on scan_in[7:0] and scan_out[7:0],
with scan_en as the shift enable and the test enable of every clock gate.
Chain 7 ends with the cfg_clk flops behind a lockup latch. scan_en must be 0 in
functional mode.

