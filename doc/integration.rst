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
port, whose register map is given in the Abancay-SDM interface, section 5.

The latency is 10 cycles from the sample port register to the codeword write,
the same for every element, with the second layer of an overlapped element one
cycle later. An assertion checks it in every bench run, and the own latency
check measures it. The sustained workload slot measures a throughput of
0.9161 layer symbols per cycle, where the specification asks for at least 0.9.
Both figures come from run signoff_05_frozen (runs/).

Figures in these notes come from the runs named with them, all on the layout
of commit 51c0999. The release run signoff_07_release (commit 7bdf5c6)
rebuilt that layout and its views from a clean checkout and repeated every
figure. The SRAM views are
typical only, so every timing and power figure that rests on the SRAMs is an
estimate.

-------------
2 Views
-------------

``make views`` builds every view from a clean checkout, after the final
layout. LEF and Liberty are also committed in ``views/``, and sign-off's
rebuilt check holds the committed files equal to a fresh build. The other
views stay build products in ``build/sdm/views/``. The views in use are listed
below.

+---------------------+-----------------------------+------------+--------+---------------------------------+
| View                | File                        | Corner     | Mode   | Contents                        |
+=====================+=============================+============+========+=================================+
| Layout              | ``sdm.gds``                 |            |        | Merged layout; the SRAMs are    |
|                     |                             |            |        | the kit's abstracts only        |
+---------------------+-----------------------------+------------+--------+---------------------------------+
| Abstract            | ``sdm.lef`` (committed)     |            |        | Outline, pins, obstructions on  |
|                     |                             |            |        | M1 to M7, supply pins on M9     |
+---------------------+-----------------------------+------------+--------+---------------------------------+
| Timing models       | ``sdm_ss.lib``,             | SS, TT, FF | func   | Port timing without on-chip     |
|                     | ``sdm_tt.lib``,             |            |        | variation; no power             |
|                     | ``sdm_ff.lib`` (committed)  |            |        |                                 |
+---------------------+-----------------------------+------------+--------+---------------------------------+
| Netlist             | ``sdm.v``                   |            |        | Routed, scan chains stitched    |
+---------------------+-----------------------------+------------+--------+---------------------------------+
| Parasitics          | ``sdm_ss.spef``,            | SS, TT, FF |        | Extracted from the routed block |
|                     | ``sdm_tt.spef``,            |            |        |                                 |
|                     | ``sdm_ff.spef``             |            |        |                                 |
+---------------------+-----------------------------+------------+--------+---------------------------------+
| Constraints         | ``sdm_func.sdc``,           |            | func,  | The block's own constraints of  |
|                     | ``sdm_shift.sdc``           |            | shift  | each mode, for flat timing      |
+---------------------+-----------------------------+------------+--------+---------------------------------+

Each timing model is written in a session with only its own corner loaded,
from the functional constraints without the input driving cell, so that no
arc carries the driver's delay. Every derate is removed before the model is
written, because the model writer carried the block's derates into the setup
and hold arcs but not into the clock-to-output and clock tree arcs. The top
must therefore derate the instances' arcs, checks included, as it derates
its own cells (5% early and late). The Liberty files carry no leakage or
internal power, so the top takes the block's power from section 6.

The timing models are for the functional mode. Shift is timed flat, with the
netlist, the parasitics of the corner and ``sdm_shift.sdc``, or by the
block's own sign-off, where shift holds at least +3,419 ps of setup slack.

The views were read back as the top reads them (run views_01_readback). The
LEF has the die's size and every port once, on the side, layer and shape of
the final layout. Each Liberty has every port with its direction, setup and
hold arcs on every data input and clock-to-output arcs on every output. A top
with two instances links against the LEF and each Liberty, and every path
through the instances' ports is timed, with no unconstrained endpoint. The
model differs from the block's own timing of the same ports by the amounts
below, model less block, in ps. A negative setup or late figure means the
model is optimistic.

+--------+-----------------------+------+-----------------------+-----------------------+-----------+
| Corner | Setup                 | Hold | Clock to output, late | Clock to output,      | Insertion |
|        |                       |      |                       | early                 |           |
+========+=======================+======+=======================+=======================+===========+
| SS     | -9.8 (cfg_wdata[14])  | 0.0  | +0.7 (llr1_data[42])  | -0.4 (scan_out[0])    | 0.0       |
+--------+-----------------------+------+-----------------------+-----------------------+-----------+
| TT     | -6.2 (cfg_wdata[14])  | 0.0  | +0.4 (llr1_last)      | -0.3 (scan_out[2])    | 0.0       |
+--------+-----------------------+------+-----------------------+-----------------------+-----------+
| FF     | -4.4 (llr1_ready)     | 0.0  | +0.3 (llr1_data[7])   | -0.2 (llr1_valid)     | 0.0       |
+--------+-----------------------+------+-----------------------+-----------------------+-----------+

The output tables count the port's own wire capacitance, given as the pin's
capacitance, in the net's load. The setup arcs read up to 9.8 ps less than
the block (8.4 ps at llr1_ready at SS), for a reason that was not found. The
top should keep 10 ps of setup slack on every path into the block's inputs
when it is timed with the models, which covers these differences.

---------------------------
3 Pins
---------------------------

Signal pins are on M4 along the west and east edges and on M5 along the
south edge. No pin is on the north edge. The supply pins VDD and VSS are
twelve M9 stripes each.

+-------+-------+---------------------------------------------+------+
| Edge  | Layer | Pins                                        | Bits |
+=======+=======+=============================================+======+
| West  | M4    | ``clk`` and ``rst_n`` at the middle,        | 259  |
|       |       | ``tbl_*`` above, ``smp_*`` below            |      |
+-------+-------+---------------------------------------------+------+
| East  | M4    | ``llr0_*`` above the middle, ``llr1_*``     | 134  |
|       |       | below                                       |      |
+-------+-------+---------------------------------------------+------+
| South | M5    | ``cfg_*``, ``cfg_clk`` and ``cfg_rst_n`` to | 94   |
|       |       | the west, ``scan_*`` to the east            |      |
+-------+-------+---------------------------------------------+------+
| Top   | M9    | ``VDD``, ``VSS``                            | 24   |
+-------+-------+---------------------------------------------+------+

The abstract has obstructions on M1 to M7 over the whole core, and on M8 and
M9 only over the block's own supply straps.

---------------------------
4 Port timing budgets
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

The block's own sign-off characterizes its inputs with a BUFx4_ASAP7_75t_R
driver and its outputs with a 10 fF load. smp_ready depends on the same
cycle's bitmap read, so it leaves the block late in the cycle. The channel
compensator's path from smp_ready to its registers must stay within the
400 ps budget. The register port may be driven straight from cfg_clk flops of
the top, because the block registers cfg_req before it crosses into clk.

--------------
5 Clocking
--------------

clk enters at the middle of the west edge and cfg_clk on the south edge. The
two clocks are asynchronous, and the block contains every synchronizer between
them. In shift mode the tester drives both at 10 ns.

The block's clock tree delivers clk to every flop and macro clock pin within
the specification's 350 ps of insertion delay and 80 ps of skew at the slow
corner. The routed block measures 160.2 to 221.0 ps of insertion delay at SS
with the late derate, a mean of 202.2 ps and a skew of 60.8 ps over its 4,325
flops, one latch and ten SRAM clock pins (own clock-tree check,
signoff_05_frozen). The timing models carry the clock latency as clock tree
arcs, without derates, as listed below.

+---------+---------------------------+---------------------------+----------------------------+
| Corner  | clk tree arcs, min to max | cfg_clk tree arcs         | Mean clk register arrival  |
+=========+===========================+===========================+============================+
| SS      | 136.2 to 199.3 ps         | 57.5 to 61.5 ps           | 188.6 ps                   |
+---------+---------------------------+---------------------------+----------------------------+
| TT      | 108.0 to 154.0 ps         | 44.6 to 48.0 ps           | 145.3 ps                   |
+---------+---------------------------+---------------------------+----------------------------+
| FF      | 93.1 to 130.1 ps          | 37.9 to 41.2 ps           | 122.6 ps                   |
+---------+---------------------------+---------------------------+----------------------------+

The tree arcs come from views_01_readback and the mean arrivals, which
sign-off measures with the block's derates, from signoff_05_frozen. The port
budgets of section 4 assume that the neighbours' registers are clocked at the
block's mean register arrival. The top therefore clocks the registers of the
channel estimator, the channel compensator and the LDPC front end 188.6 ps
(at SS) after its tree reaches the block's clk pin. A top that counts the
budgets from the midpoint of the model's clock tree arcs (167.8 ps at SS)
instead reads up to 20.8 ps less setup slack on the block's outputs. The
two-instance top of views_01_readback counts that way, and reads +26.6 ps of
setup slack at smp_ready, against +38.0 ps for the block alone.

------------------
6 Power and supply
------------------

Each instance takes 62.1 mW at TT on the bench's sustained workload at
889 ps (signoff_05_frozen). The standard cells take 11.3 mW of it, the clock
network 2.3 mW and leakage 1.3 mW included. The ten SRAMs take 50.8 mW,
which is the sum of the kit's SRAM power tables (31.8 mW, about 3.2 mW for
each macro) and the specification's SRAM figures (2.5 mW for each 256x128 and
1.5 mW for each 256x64 macro, 19 mW). The activity comes from a simulation
without cell delays, so glitch power is left out.

The supply enters on the M9 pins. The grid inside the block uses M8 and M9
straps, M5 straps over the SRAMs and the M1 and M2 rails. At the workload's
power the block's static drop, from its own supply pins, is 1.23% of the
supply on VDD and 1.30% on VSS (signoff_05_frozen). The drops of the levels
add, so the top's grid must bring the supply to the M9 pins of each instance
within the rest of the specification's 3%, 1.77% on VDD and 1.70% on VSS.

--------------
7 Hold margin
--------------

The block meets hold in both modes at every corner. The thinnest paths are
at FF, and the worst ten are listed in sign-off's FF hold report of
signoff_05_frozen. At the ports they are tbl_data into the table load
register (+7.4 ps at tbl_data[106]), cfg_req into its capture flop (+9.8 ps)
and cfg_rst_n into its synchronizer (+16.9 ps). Inside the block the worst is
+18.0 ps, from a cfg_clk register into the cfg_clk reset synchronizer.

Flat timing across the hierarchy can read a block's hold 4 to 6 ps worse than
the block alone. The top should therefore keep at least 6 ps of hold slack on
every path into the block's inputs in its own timing, and more on tbl_data and
cfg_req, whose margin inside the block is the smallest. The two-instance top of
views_01_readback, with 5% derates on the instances, reads +15.6 ps of hold
at FF on cfg_req and +21.9 ps on tbl_data[106], both from the top's own port
budgets.

--------------
8 Resets
--------------

rst_n and cfg_rst_n are asynchronous and active low, and the block
synchronizes each in its own domain. The synchronizers are plain flops, so a
reset takes effect only while its clock runs. Each reset must be held low for
at least 3 cycles of its own clock. Either domain may be reset alone, and the
outcome of each is given in the Abancay-SDM interface, section 8. After a clk
reset the registers return to their defaults and must be written again, while
the weight and bitmap tables are kept. No port accepts a transfer while the
logic behind it is in reset.

--------------
9 Test
--------------

Each instance has full scan in eight chains of 546 flops on scan_in[7:0] and
scan_out[7:0]. Chains 0 to 6 hold clk flops only. Chain 7 holds 503 clk
flops, then a DLLx1 lockup latch, then the 43 cfg_clk flops, so scan_out[7]
is timed against cfg_clk. No chain ends on a synchronizer's first stage. The
own shift simulation on the final netlist shifts 256 bits through every chain
unchanged (signoff_05_frozen).

scan_en is the shift enable of every scan flop and the test enable of every
clock gate. In functional mode it must be held at 0, and the functional
constraints and timing models assume so. In shift mode it is 1, and the tester
drives clk and cfg_clk together at 10 ns.
