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
Both figures come from run signoff_08_power (runs/).

Sections 2 to 9 describe the block as release 1.1 built it, which gates the
SRAM clocks and holds the last bitmap word of each TRP (Abancay-SDM
specification, section 16), with figures from the runs named with them on the
layout of commit 30498e7 (signoff_08_power, signoff_09_release). Release 1.2
adds the CSI-RS exempt fields as a functional ECO on that layout (section 10).
Release 2.0 is one new layout, closed at 833 ps and sold in two grades, 1.125
GHz and 1.2 GHz (section 11). Its pins, registers, latency and throughput are
release 1.2's, and section 11 gives every figure of sections 2 to 9 that it
changes. Release 3.0 puts release 2.0 into a compact outline (section 12), and
release 3.1 repairs the register port in that outline (section 13). The SRAM
views are typical only, so every timing and power figure that rests on the
SRAMs is an estimate.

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
|                     |                             |            |        | M1 to M9 only, supply pins on M9|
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
its own cells (5% early and late). The model writer also leaves out every
path through an arc between two outputs of a cell (the full adder's CON to
SN), which made setup arcs up to 12.4 ps optimistic (run views_02_model). The
view script therefore times each port with and without those paths and moves
the port's tables by the difference. The Liberty files carry no leakage or
internal power, so the top takes the block's power from section 6. The
abstract keeps obstructions on the routing layers M1 to M9 and their vias
only.

The timing models are for the functional mode. Shift is timed flat, with the
netlist, the parasitics of the corner and ``sdm_shift.sdc``, or by the
block's own sign-off, where shift holds at least +3,419 ps of setup slack.

The views were read back as the top reads them (runs views_01_readback and
views_02_model, repeated on the views of release 1.1 in signoff_08_power).
The LEF has the die's size and every port once, on the side, layer and shape
of the final layout. Each Liberty has every port with its direction, setup
and hold arcs on every data input and clock-to-output arcs on every output.
A top with two instances links against the LEF and each Liberty, and every
path through the instances' ports is timed, with no unconstrained endpoint.
Each edge of each port is compared with its own table. The model differs from
the block's own timing of the same ports by the amounts below, model less
block, in ps, largest over all ports. A negative setup or late figure means
the model is optimistic.

+--------+-----------------------+------+-----------------------+-----------------------+-----------+
| Corner | Setup                 | Hold | Clock to output, late | Clock to output,      | Insertion |
|        |                       |      |                       | early                 |           |
+========+=======================+======+=======================+=======================+===========+
| SS     | +0.1 (tbl_addr[8])    | 0.0  | +0.7 (smp_ready)      | -0.4 (llr0_valid)     | 0.0       |
+--------+-----------------------+------+-----------------------+-----------------------+-----------+
| TT     | +0.1 (tbl_valid)      | 0.0  | +0.5 (smp_ready)      | -0.2 (tbl_ready)      | 0.0       |
+--------+-----------------------+------+-----------------------+-----------------------+-----------+
| FF     | +0.1 (tbl_valid)      | 0.0  | +0.3 (llr0_last)      | -0.2 (llr1_valid)     | 0.0       |
+--------+-----------------------+------+-----------------------+-----------------------+-----------+

The output tables count the port's own wire capacitance, given as the pin's
capacitance, in the net's load. The tables were moved by their difference at
0 input slew and the 10 fF load, and the read-back compares them there. No
setup arc differs from the block by more than 0.1 ps, so release 1.1 no
longer asks the top for setup margin at the inputs beyond its own.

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

Release 1.1's abstract carries the routed shapes, merged and bloated, as its
obstructions on M1 to M7. They cover 82, 84, 66, 70, 35, 43 and 25% of M1 to
M7 over the block (own abstract check), so the top must not route over the
block on those layers. On M8 and M9 the abstract obstructs only the block's
own supply straps. Release 1.2's abstract obstructs M1 to M7 over the whole
block, with only the pins cut out (section 10).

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
corner. The routed block measures 158.2 to 204.7 ps of insertion delay at SS
with the late derate, a mean of 191.8 ps and a skew of 46.5 ps over its 4,485
flops, one latch and ten SRAM clock pins (own clock-tree check,
signoff_08_power). Each SRAM is clocked through its own clock gate beside the
macro, which runs the macro's clock only in cycles with an access. The gates
are joined to the tree so that the SRAM clock pins arrive at the mean register
arrival, and the two bitmaps' pins 33.6 and 31.7 ps ahead of it, which the
bitmap read to smp_ready needs. The timing models carry the clock latency as
clock tree arcs, without derates, as listed below.

+---------+---------------------------+---------------------------+----------------------------+
| Corner  | clk tree arcs, min to max | cfg_clk tree arcs         | Mean clk register arrival  |
+=========+===========================+===========================+============================+
| SS      | 135.2 to 184.6 ps         | 57.1 to 62.5 ps           | 178.8 ps                   |
+---------+---------------------------+---------------------------+----------------------------+
| TT      | 104.8 to 142.3 ps         | 44.8 to 48.5 ps           | 138.3 ps                   |
+---------+---------------------------+---------------------------+----------------------------+
| FF      | 88.6 to 121.7 ps          | 38.4 to 41.4 ps           | 117.1 ps                   |
+---------+---------------------------+---------------------------+----------------------------+

The tree arcs come from the read-back of the views and the mean arrivals,
which sign-off measures with the block's derates, from signoff_08_power. The
port budgets of section 4 assume that the neighbours' registers are clocked at
the block's mean register arrival. The top therefore clocks the registers of
the channel estimator, the channel compensator and the LDPC front end 178.8 ps
(at SS) after its tree reaches the block's clk pin. Release 1.0 asked for
188.6 ps, so a top balanced to release 1.0 must move these registers 9.8 ps
earlier. A top that counts the budgets from the midpoint of the model's clock
tree arcs (159.9 ps at SS) instead reads up to 18.9 ps less setup slack on the
block's outputs. The two-instance top of the read-back counts that way, and
reads +29.0 ps of setup slack at SS, against +46.3 ps at smp_ready for the
block alone.

------------------
6 Power and supply
------------------

Each instance takes 39.7 mW at TT on the bench's sustained workload at
889 ps (signoff_08_power), against 62.1 mW in release 1.0. The standard cells
take 11.2 mW of it, with the clock network and its gates at 2.1 mW, and their
leakage is 0.04 mW. The ten SRAMs take 28.5 mW, which is the sum of the kit's
SRAM power tables (9.5 mW, of which 1.3 mW is leakage) and the specification's
SRAM figures (2.5 mW for each 256x128 and 1.5 mW for each 256x64 macro,
19 mW). The kit's tables charge an SRAM on every edge of its clock pin, so the
gated SRAMs take 0.14 to 1.51 mW each from the tables, by how often they are
accessed. The split by macro and cell class is in the specification,
section 16. The activity comes from a simulation without cell delays, so
glitch power is left out.

The supply enters on the M9 pins. The grid inside the block uses M8 and M9
straps, M5 straps over the SRAMs and the M1 and M2 rails. At the workload's
power the block's static drop, from its own supply pins, is 1.19% of the
supply on VDD and 1.26% on VSS (signoff_08_power). The drop was computed with
the specification's fixed SRAM power, which does not fall with the gated
clocks. The drops of the levels add, so the top's grid must bring the supply
to the M9 pins of each instance within the rest of the specification's 3%,
1.81% on VDD and 1.74% on VSS.

--------------
7 Hold margin
--------------

The block meets hold in both modes at every corner. The thinnest paths are
at FF, and the worst ten are listed in sign-off's FF hold report of
signoff_08_power. At the ports the thinnest are cfg_req into its capture flop
and cfg_rst_n into its synchronizer (+10.5 ps each), then smp_iq and smp_sc
into the sample port register (+14.4 and +14.5 ps), rst_n (+15.3 ps),
smp_valid into the bitmaps' chip enable (+15.6 ps) and tbl_data into the
table load register (+17.7 ps). Inside the block the worst is +10.2 ps, from
the table load register into a weight bank's write data.

Flat timing across the hierarchy can read a block's hold 4 to 6 ps worse than
the block alone. The top should therefore keep at least 6 ps of hold slack on
every path into the block's inputs in its own timing, and more on cfg_req and
cfg_rst_n, whose margin inside the block is the smallest. The two-instance top
of the read-back, with 5% derates on the instances, reads +15.7 ps of hold at
FF as its worst, from the top's own port budgets.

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

Each instance has full scan in eight chains of 566 flops on scan_in[7:0] and
scan_out[7:0]. Chains 0 to 6 hold clk flops only. Chain 7 holds 523 clk
flops, then a DLLx1 lockup latch, then the 43 cfg_clk flops, so scan_out[7]
is timed against cfg_clk. No chain ends on a synchronizer's first stage. The
own shift simulation on the final netlist shifts 256 bits through every chain
unchanged (own scan check on the layout of signoff_08_power).

scan_en is the shift enable of every scan flop and the test enable of every
clock gate, the SRAMs' gates included, so every SRAM is clocked in shift. In
functional mode it must be held at 0, and the functional
constraints and timing models assume so. In shift mode it is 1, and the tester
drives clk and cfg_clk together at 10 ns.

------------------------------------
10 Release 1.2: CSI-RS masks per TRP
------------------------------------

Release 1.2 adds the exempt field in bits 15 and 14 of CSI0 and CSI1
(Abancay-SDM interface, section 5, and specification, section 18). It is a
functional ECO on the final layout of release 1.1: the outline, the pins and
every placed cell of release 1.1 stay where they are. The ECO adds 16 cells
and removes one, and reroutes the nets that it touches. With both exempt
fields 0 the block behaves in every functional cycle as release 1.1. Release
1.1 software that wrote ones to bits 15 and 14 of CSI0 or CSI1 now exempts
patterns, and must write 0 there.

The top takes these views of release 1.2 in place of release 1.1's. The
files named are those of release 1.2's commit, 85f9f79, and its build.

+---------------------+---------------------------------------+-----------------------------------------+
| View                | File                                  | Change against release 1.1              |
+=====================+=======================================+=========================================+
| Timing models       | ``views/eco1/sdm_ss.lib``,            | New arcs of the same ports, from the    |
|                     | ``sdm_tt.lib``, ``sdm_ff.lib``        | ECO's layout                            |
+---------------------+---------------------------------------+-----------------------------------------+
| Abstract            | ``views/eco1/sdm.lef``                | M1 to M7 obstructed over the whole      |
|                     |                                       | block with the pins cut out; size, pins,|
|                     |                                       | pin shapes, M8 and M9 unchanged         |
+---------------------+---------------------------------------+-----------------------------------------+
| Netlist, parasitics,| ``build/sdm_eco1/views/``             | The ECO's cells and nets                |
| GDS, constraints    |                                       |                                         |
+---------------------+---------------------------------------+-----------------------------------------+
| Scan chains         | chains 0 to 3 of 567 flops, 4 to 7    | One new flop in each of chains 0 to 3   |
|                     | of 566                                |                                         |
+---------------------+---------------------------------------+-----------------------------------------+

The abstract's size, pins and pin shapes equal release 1.1's (own abstract
check), so the placed instances keep their places and their connections.
Each pin shape is cut out of the obstruction with the spacing of its layer,
and no pin can be reached from M6 or above. The top takes the abstract once
and must check that none of its routes crosses the block on M1 to M7. A later
ECO inside the block leaves this abstract unchanged.

The size, the pins, the clocks, the port budgets, the latency of 10 cycles
and the throughput are those of release 1.1. In shift mode chains 0 to 3 are
one flop longer, so a top pattern must shift 567 cycles into them. Chain 7
keeps its 523 clk flops, lockup latch and 43 cfg_clk flops. Functional mode
is unchanged.

Each instance takes 39.7 mW at TT on the workload (signoff_10_eco), as in
release 1.1. The block's static drop is 1.19% of the supply on VDD and 1.26%
on VSS, so the top's budget to the M9 pins stays at 1.81% and 1.74%. Setup
slack at SS is +31.9 ps and hold at FF +10.2 ps, and the clock tree reaches
every flop and SRAM clock pin in 158.2 to 204.7 ps with 46.5 ps of skew,
as in release 1.1.


--------------------------------------------
11 Release 2.0: 1.125 GHz and 1.2 GHz grades
--------------------------------------------

Release 2.0 is one new layout of the block, closed at 833 ps, and is signed
off in two grades from the same DEF, GDS and netlist: 1.125 GHz (889 ps,
``signoff/sdm.toml``) and 1.2 GHz (833 ps, ``signoff/sdm_1200.toml``). The top
takes it as a drop-in replacement for release 1.2. The size, the pins and pin
shapes, the registers, the latency of 10 cycles and the throughput of 0.9161
layer symbols per cycle are unchanged, and only the clock differs between the
two products. Figures below come from the record run signoff_13_record,
repeated by the release run signoff_14_release.

11.1 What the top changes
=========================

The top takes the views below in place of release 1.2's.

+---------------------+---------------------------------------+-----------------------------------------+
| View                | File                                  | Change against release 1.2              |
+=====================+=======================================+=========================================+
| Timing models       | ``views/sdm_ss.lib``, ``sdm_tt.lib``, | New arcs of the same ports, one set for |
|                     | ``sdm_ff.lib``                        | both grades                             |
+---------------------+---------------------------------------+-----------------------------------------+
| Abstract            | ``views/sdm.lef``                     | Size, pins, pin shapes, M8 and M9 as in |
|                     |                                       | release 1.2; M1 to M7 obstructed over   |
|                     |                                       | the block with the pins cut out, each   |
|                     |                                       | obstruction at its layer's minimum rule |
|                     |                                       | width                                   |
+---------------------+---------------------------------------+-----------------------------------------+
| Netlist, parasitics,| ``build/sdm/views/`` (``sdm.v``,      | The new layout                          |
| GDS                 | ``sdm_*.spef``, ``sdm.gds``)          |                                         |
+---------------------+---------------------------------------+-----------------------------------------+
| Constraints         | ``sdm_func.sdc``, ``sdm_shift.sdc``   | One set for each grade, the functional  |
|                     | (889 ps); ``sdm_1200_func.sdc``,      | clk period and the crossing bounds      |
|                     | ``sdm_1200_shift.sdc`` (833 ps)       | taken from it                           |
+---------------------+---------------------------------------+-----------------------------------------+
| Scan chains         | eight chains of 581 flops             | 14 or 15 flops longer than in release   |
|                     |                                       | 1.2 (567 and 566)                       |
+---------------------+---------------------------------------+-----------------------------------------+
| Clock               | clk at 889 or 833 ps                  | The 1.2 GHz product runs clk at 833 ps; |
|                     |                                       | cfg_clk and shift are unchanged         |
+---------------------+---------------------------------------+-----------------------------------------+

Chain 7 holds 538 clk flops, the DLLx1 lockup latch and the 43 cfg_clk flops.
The own shift simulation on the final netlist shifts 256 bits through every
chain unchanged. The one-hot bit select of the bitmap read (Abancay-SDM
specification, section 19) adds the 116 flops.

Release 1.2's abstract cut each pin out of the obstruction at its layer's
minimum spacing, and a router applies the wider spacing of a wide metal shape
beside an obstruction reported at its full width. A two-instance top routed
on release 1.2's abstract left 752 spacing markers at the pins. Release 2.0's
abstract keeps the minimum-spacing cut-outs and gives every M1 to M7
obstruction a DESIGNRULEWIDTH of its layer's minimum width, which both the
router and OpenROAD honour: the same top routes with 0 markers (run
views_03_abstract_top). The cut-outs need no more room, because every metal
shape of the block within 0.072 um of its outline is of minimum width (the own
abstract check). Two instances placed 20 um apart in a small top, with every
signal pin wired to a top pin by the router on M2 to M7, route with 0 router
and 0 OpenROAD markers, no top wire or via inside either outline and all 974
pins connected (``make check-top-route``).

11.2 Clock and port budgets
===========================

The port budgets count from the mean register arrival, to which the top
clocks the neighbouring registers. Sign-off measures it at 178.3 ps at SS
(137.9 ps at TT, 117.0 ps at FF), against 178.8 ps in release 1.2, so the top
needs no change for it. The own clock check measures the late arrival at
every flop, latch and SRAM clock pin at SS: 161.3 to 206.6 ps, skew 45.3 ps,
mean 193.4 ps, with the bitmap clock pins 32.1 and 27.5 ps ahead of that mean.
The timing models give these clock tree arcs, without derates.

+---------+---------------------------+---------------------------+----------------------------------+
| Corner  | clk tree arcs, min to max | cfg_clk tree arcs         | Mean clk register arrival        |
|         |                           |                           | (sign-off's measure)             |
+=========+===========================+===========================+==================================+
| SS      | 137.8 to 186.4 ps         | 58.9 to 63.0 ps           | 178.3 ps                         |
+---------+---------------------------+---------------------------+----------------------------------+
| TT      | 107.4 to 143.8 ps         | 45.3 to 48.8 ps           | 137.9 ps                         |
+---------+---------------------------+---------------------------+----------------------------------+
| FF      | 91.3 to 121.7 ps          | 38.3 to 41.8 ps           | 117.0 ps                         |
+---------+---------------------------+---------------------------+----------------------------------+

The absolute port budgets of section 4 hold in both grades. At 833 ps the
block keeps +16.4 ps of setup slack on smp_ready at SS and +13.9 ps from
smp_valid to the bitmap address, its thinnest paths in that grade. The
two-instance top timed from the views, with the budgets counted from the
midpoint of the model's clock tree arcs (162.1 ps at SS), reads these worst
slacks (``make check-views``). Counted from that midpoint in place of the mean,
the outputs read up to 16 ps less setup slack than the block alone, so at
833 ps the top should count the budgets from the mean register arrival.

+---------+-----------------+-----------------+---------------+
| Corner  | Setup at 889 ps | Setup at 833 ps | Hold          |
+=========+=================+=================+===============+
| SS      | +58.8 ps        | +2.8 ps         | +40.8 ps      |
+---------+-----------------+-----------------+---------------+
| TT      | +106.8 ps       | +50.8 ps        | +21.7 ps      |
+---------+-----------------+-----------------+---------------+
| FF      | +129.8 ps       | +73.8 ps        | +14.3 ps      |
+---------+-----------------+-----------------+---------------+

11.3 Figures of both grades
===========================

The table gives the block's own figures in each grade (signoff_13_record).

+------------------------------------+---------------------------+---------------------------+
| Figure                             | 1.125 GHz (889 ps)        | 1.2 GHz (833 ps)          |
+====================================+===========================+===========================+
| Setup at SS, TT, FF (func)         | +69.9, +111.9, +131.4 ps  | +13.9, +55.9, +75.4 ps    |
+------------------------------------+---------------------------+---------------------------+
| Setup at SS (shift)                | +3,267 ps                 | +3,267 ps                 |
+------------------------------------+---------------------------+---------------------------+
| Hold at SS, TT, FF                 | +30.0, +15.2, +8.6 ps     | +30.0, +15.2, +8.6 ps     |
+------------------------------------+---------------------------+---------------------------+
| Power at TT on the workload        | 40.14 mW (at most 42)     | 42.75 mW (at most 44.8)   |
+------------------------------------+---------------------------+---------------------------+
| Static IR drop, VDD and VSS        | 1.22%, 1.24%              | 1.30%, 1.32%              |
+------------------------------------+---------------------------+---------------------------+
| Top's share of the 3% drop         | 1.78% VDD, 1.76% VSS      | 1.70% VDD, 1.68% VSS      |
+------------------------------------+---------------------------+---------------------------+

The thinnest hold path at the ports is cfg_req into its capture flop at FF
(+8.6 ps), then cfg_rst_n into its synchronizer (+16.5 ps) and smp_iq into
the sample port register (+18.2 ps). The top should keep at least 6 ps of
hold slack on every path into the block's inputs in its own timing, and more
on cfg_req. The power figures include the specification's fixed SRAM power,
which sign-off takes at 2.67 and 1.6 mW a macro at 1.2 GHz for IR.

12 Release 3.0: compact outline
-------------------------------

Release 3.0 is release 2.0 in a smaller outline, for a top that places its two
instances in a smaller slot. The function, the registers, the ports, the
latency of 10 cycles and both grades (1.125 GHz at 889 ps and 1.2 GHz at 833
ps, one layout) are release 2.0's. It is not a drop-in for release 2.0's
slot: the outline and every pin coordinate change. Release 2.0 stays the part
for the present top. Figures below come from the record run signoff_17_record,
repeated by the release run signoff_18_release.

12.1 Outline and slot
=====================

The block is 181.062 by 120.690 um (21,852 um2), against 196.398 by 130.950 um
for release 2.0, with its origin at the lower left corner and the supply pins
on M9 as before. Its slot in the top needs at least that size, plus the
top's own spacing to its neighbours. The top must also keep every via to M4
or M5 at least 0.07 um outside the block's outline. A via closer than that
beside a pin can break M4's corner spacing against the obstruction's corner
at the block's edge (run views_04_compact_top). Wires on M4 and M5 may cross
that band to the pins.

12.2 What the top changes
=========================

The top takes the views below in place of release 2.0's.

+---------------------+---------------------------------------+-----------------------------------------+
| View                | File                                  | Change against release 2.0              |
+=====================+=======================================+=========================================+
| Abstract            | ``views/sdm.lef``                     | New size and every pin at a new place;  |
|                     |                                       | names, directions, layers, shapes,      |
|                     |                                       | sides and the order along each edge as  |
|                     |                                       | in release 2.0; M1 to M7 obstructed     |
|                     |                                       | over the block with the pins cut out at |
|                     |                                       | each layer's minimum rule width         |
+---------------------+---------------------------------------+-----------------------------------------+
| Timing models       | ``views/sdm_ss.lib``, ``sdm_tt.lib``, | New arcs of the same ports, one set for |
|                     | ``sdm_ff.lib``                        | both grades                             |
+---------------------+---------------------------------------+-----------------------------------------+
| Netlist, parasitics,| ``build/sdm/views/`` (``sdm.v``,      | The compact layout                      |
| GDS                 | ``sdm_*.spef``, ``sdm.gds``)          |                                         |
+---------------------+---------------------------------------+-----------------------------------------+
| Constraints         | ``sdm_func.sdc``, ``sdm_shift.sdc``   | As in release 2.0                       |
|                     | (889 ps); ``sdm_1200_func.sdc``,      |                                         |
|                     | ``sdm_1200_shift.sdc`` (833 ps)       |                                         |
+---------------------+---------------------------------------+-----------------------------------------+
| Scan chains         | eight chains of 581 flops             | As in release 2.0; chain 7 holds 538    |
|                     |                                       | clk flops, the lockup latch and the 43  |
|                     |                                       | cfg_clk flops                           |
+---------------------+---------------------------------------+-----------------------------------------+
| Clock balance       | sign-off's mean register arrival      | 186.6 ps at SS, against 178.3 ps        |
|                     |                                       | (section 12.4)                          |
+---------------------+---------------------------------------+-----------------------------------------+
| Supply drop         | the block's share of the 3%           | at most 1.5% per rail in the block; the |
|                     |                                       | top keeps its own drop within 1.5%      |
+---------------------+---------------------------------------+-----------------------------------------+

12.3 Pins
=========

Every pin keeps release 2.0's layer, shape and side, and the order along its
edge. Each interface group keeps its own spacing and is centred on what it
feeds (Abancay-SDM specification, section 20.4):

+--------------------------+--------+--------------------+
| Group                    | Edge   | Span (um)          |
+==========================+========+====================+
| ``smp_`` (116 pins)      | west   | 8.65 to 55.31      |
+--------------------------+--------+--------------------+
| clk, rst_n               | west   | 57.32, 60.49       |
+--------------------------+--------+--------------------+
| ``tbl_`` (141 pins)      | west   | 62.51 to 114.44    |
+--------------------------+--------+--------------------+
| ``llr1_``, ``llr0_``     | east   | 45.80 to 74.99     |
| (134 pins)               |        |                    |
+--------------------------+--------+--------------------+
| ``cfg_``, cfg_clk,       | south  | 2.16 to 75.90      |
| cfg_rst_n (77 pins)      |        |                    |
+--------------------------+--------+--------------------+
| ``scan_`` (17 pins)      | south  | 111.71 to 178.91   |
+--------------------------+--------+--------------------+

The abstract is the source of every pin's place. The table below lists each
signal pin with its centre, generated from ``views/sdm.lef`` by
``flow/pin_table.py`` (``make pin-table``).

.. include:: pins.rst

12.4 Clock, port budgets and supply
===================================

The port budgets count from sign-off's mean register arrival, the one
figure to which the top clocks the registers next to the block's ports:

+---------+-----------------------------------+----------------------------------+
| Corner  | clk, sign-off's mean arrival      | cfg_clk, sign-off's mean arrival |
+=========+===================================+==================================+
| SS      | 186.6 ps (release 2.0: 178.3)     | 72.0 ps                          |
+---------+-----------------------------------+----------------------------------+
| TT      | 145.1 ps (137.9)                  | 54.4 ps                          |
+---------+-----------------------------------+----------------------------------+
| FF      | 123.6 ps (117.0)                  | 45.3 ps                          |
+---------+-----------------------------------+----------------------------------+

The own clock check measures the late arrival at every flop, latch and SRAM
clock pin at SS. Its mean, 199.7 ps, lies 13.1 ps after sign-off's; it is not
a figure to balance to. The two-instance top of ``make check-views`` clocks
its neighbouring registers at sign-off's arrival for each corner and reads:

+---------+-----------------------------------------+-----------------+-----------------+-----------+
| Corner  | Worst setup path (budget)               | Setup at 889 ps | Setup at 833 ps | Hold      |
+=========+=========================================+=================+=================+===========+
| SS      | smp_ready to the top pin (400 ps)       | +62.4 ps        | +6.4 ps         | +57.9 ps  |
+---------+-----------------------------------------+-----------------+-----------------+-----------+
| TT      | smp_ready to the top pin (400 ps)       | +114.0 ps       | +58.0 ps        | +33.2 ps  |
+---------+-----------------------------------------+-----------------+-----------------+-----------+
| FF      | smp_ready to the top pin (400 ps)       | +138.8 ps       | +82.8 ps        | +22.6 ps  |
+---------+-----------------------------------------+-----------------+-----------------+-----------+

At 833 ps the top's thinnest path is smp_ready, with 6.4 ps at SS against
its budget of 400 ps of output delay counted from the mean arrival. A top
whose registers next to smp_ready are clocked later than 186.6 ps at SS eats
into that margin one for one.

The static drop adds across the levels, so the 3% of the requirements is
shared: the block keeps at most 1.5% on each rail (1.01% and 1.05% at
1.125 GHz, 1.08% and 1.12% at 1.2 GHz), and the top must keep its own drop
to the block's M9 supply pins within the other 1.5%.

12.5 Figures of both grades
===========================

The table gives the block's own figures in each grade (signoff_17_record).

+------------------------------------+---------------------------+---------------------------+
| Figure                             | 1.125 GHz (889 ps)        | 1.2 GHz (833 ps)          |
+====================================+===========================+===========================+
| Setup at SS, TT, FF (func)         | +63.1, +108.7, +132.3 ps  | +7.1, +52.7, +76.3 ps     |
+------------------------------------+---------------------------+---------------------------+
| Setup at SS (shift)                | +3,348 ps                 | +3,348 ps                 |
+------------------------------------+---------------------------+---------------------------+
| Hold at SS, TT, FF                 | +27.3, +17.4, +9.8 ps     | +27.3, +17.4, +9.8 ps     |
+------------------------------------+---------------------------+---------------------------+
| Power at TT on the workload        | 40.42 mW (at most 42)     | 43.05 mW (at most 44.8)   |
+------------------------------------+---------------------------+---------------------------+
| Static IR drop, VDD and VSS        | 1.01%, 1.05% (at most     | 1.08%, 1.12% (at most     |
|                                    | 1.5)                      | 1.5)                      |
+------------------------------------+---------------------------+---------------------------+
| Top's share of the 3% drop         | 1.5% on each rail         | 1.5% on each rail         |
+------------------------------------+---------------------------+---------------------------+
| Scan chains                        | eight chains of 581 flops | same                      |
+------------------------------------+---------------------------+---------------------------+

The block's worst hold path (+9.8 ps at FF) lies inside it, from a weight
load register to a bank's write data. The thinnest hold paths at the ports
are cfg_req into its capture flop (+12.0 ps at FF), then llr1_ready
(+13.3 ps) and scan_in[3] (+13.5 ps). As for release 2.0, the top should keep
at least 6 ps of hold slack on every path into the block's inputs in its own
timing.

The block's GDS passed sign-off's drc and lvs checks (signoff_19_release).
The drc check runs the flow's KLayout deck on 50 of the die's 247 windows of
10 um in each run; with 40 further draws, 197 windows were checked with no
judged marker, and 50 windows over and beside the SRAMs were never checked
(drc_01_draws). The 23,400 markers in 14 rules that stock blocks break too are
not judged. The SRAMs are black boxes, taken as their LEF pins. The lvs check
holds each cell's layout to its library's and traces metal and vias to every
pin, supplies included; it extracts no device. The top's own DRC over the
whole die, with the memories' real layouts, covers what these checks did not.

------------------------------------
13 Release 3.1: register-port repair
------------------------------------

Release 3.1 is release 3.0 with the register-port bridge repaired (Abancay-SDM
specification, section 21). In release 3.0, a read after a reset that made the
block serve a request again could return the previous read's data. Each
acknowledge now answers the request that is high when it rises (Abancay-SDM
interface, sections 2 and 8). A requester that follows the four-phase handshake
needs no change. Registers must still be written again after a clk reset
(section 8).

Release 3.1 takes release 3.0's slot. The outline, the pins and the abstract
are the same file, byte for byte, so sections 12.1 and 12.3 hold unchanged.
Figures below come from the record run signoff_20_record, repeated by the
release run signoff_21_release.

13.1 What the top changes
=========================

The top takes the views below in place of release 3.0's.

+---------------------+---------------------------------------+-----------------------------------------+
| View                | File                                  | Change against release 3.0              |
+=====================+=======================================+=========================================+
| Abstract            | ``views/sdm.lef``                     | None                                    |
+---------------------+---------------------------------------+-----------------------------------------+
| Timing models       | ``views/sdm_ss.lib``, ``sdm_tt.lib``, | New arcs of the same ports, one set for |
|                     | ``sdm_ff.lib``                        | both grades                             |
+---------------------+---------------------------------------+-----------------------------------------+
| Netlist, parasitics,| ``build/sdm/views/`` (``sdm.v``,      | The new layout                          |
| GDS                 | ``sdm_*.spef``, ``sdm.gds``)          |                                         |
+---------------------+---------------------------------------+-----------------------------------------+
| Constraints         | ``sdm_func.sdc``, ``sdm_shift.sdc``   | As in release 3.0                       |
|                     | (889 ps); ``sdm_1200_func.sdc``,      |                                         |
|                     | ``sdm_1200_shift.sdc`` (833 ps)       |                                         |
+---------------------+---------------------------------------+-----------------------------------------+
| Scan chains         | seven chains of 582 flops and chain 7 | A shift takes 582 cycles instead of     |
|                     | of 577 (531 clk flops, the lockup     | 581. Chain 7 holds three more cfg_clk   |
|                     | latch and 46 cfg_clk flops)           | flops                                   |
+---------------------+---------------------------------------+-----------------------------------------+
| Clock balance       | sign-off's mean register arrival      | 180.3 ps at SS, against 186.6 ps        |
|                     |                                       | (section 13.2)                          |
+---------------------+---------------------------------------+-----------------------------------------+
| Supply drop         | the block's share of the 3%           | at most 1.5% per rail in the block; the |
|                     |                                       | top keeps its own drop within 1.5%      |
+---------------------+---------------------------------------+-----------------------------------------+

13.2 Clock, port budgets and supply
===================================

The port budgets count from sign-off's mean register arrival, the one
figure to which the top clocks the registers next to the block's ports:

+---------+-----------------------------------+----------------------------------+
| Corner  | clk, sign-off's mean arrival      | cfg_clk, sign-off's mean arrival |
+=========+===================================+==================================+
| SS      | 180.3 ps (release 3.0: 186.6)     | 67.0 ps (72.0)                   |
+---------+-----------------------------------+----------------------------------+
| TT      | 138.8 ps (145.1)                  | 50.9 ps (54.4)                   |
+---------+-----------------------------------+----------------------------------+
| FF      | 117.2 ps (123.6)                  | 42.6 ps (45.3)                   |
+---------+-----------------------------------+----------------------------------+

The own clock check's mean late arrival at SS, 194.9 ps, lies 14.6 ps after
sign-off's and is not a figure to balance to. The two-instance top of ``make
check-views`` clocks its neighbouring registers at sign-off's arrival for
each corner and reads:

+---------+-----------------------------------------+-----------------+-----------------+-----------+
| Corner  | Worst setup path (budget)               | Setup at 889 ps | Setup at 833 ps | Hold      |
+=========+=========================================+=================+=================+===========+
| SS      | smp_ready to the top pin (400 ps)       | +80.3 ps        | +24.3 ps        | +57.7 ps  |
+---------+-----------------------------------------+-----------------+-----------------+-----------+
| TT      | smp_ready to the top pin (400 ps)       | +124.8 ps       | +68.8 ps        | +33.8 ps  |
+---------+-----------------------------------------+-----------------+-----------------+-----------+
| FF      | smp_ready to the top pin (400 ps)       | +145.0 ps       | +89.0 ps        | +23.3 ps  |
+---------+-----------------------------------------+-----------------+-----------------+-----------+

At 833 ps the top's thinnest path is smp_ready, with 24.3 ps at SS against
its budget of 400 ps of output delay counted from the mean arrival. A top
whose registers next to smp_ready are clocked later than 180.3 ps at SS eats
into that margin one for one.

The block keeps at most 1.5% of static drop on each rail (1.28% on VDD and
1.02% on VSS at 1.125 GHz, 1.37% and 1.09% at 1.2 GHz), and the top must keep
its own drop to the block's M9 supply pins within the other 1.5%.

13.3 Figures of both grades
===========================

The table gives the block's own figures in each grade (signoff_20_record).

+------------------------------------+---------------------------+---------------------------+
| Figure                             | 1.125 GHz (889 ps)        | 1.2 GHz (833 ps)          |
+====================================+===========================+===========================+
| Setup at SS, TT, FF (func)         | +82.4, +116.5, +136.7 ps  | +26.4, +60.5, +80.7 ps    |
+------------------------------------+---------------------------+---------------------------+
| Setup at SS (shift)                | +3,420 ps                 | +3,420 ps                 |
+------------------------------------+---------------------------+---------------------------+
| Hold at SS, TT, FF                 | +23.9, +16.3, +7.1 ps     | +23.9, +16.3, +7.1 ps     |
+------------------------------------+---------------------------+---------------------------+
| Power at TT on the workload        | 40.77 mW (at most 42)     | 43.42 mW (at most 44.8)   |
+------------------------------------+---------------------------+---------------------------+
| Static IR drop, VDD and VSS        | 1.28%, 1.02% (at most     | 1.37%, 1.09% (at most     |
|                                    | 1.5)                      | 1.5)                      |
+------------------------------------+---------------------------+---------------------------+
| Top's share of the 3% drop         | 1.5% on each rail         | 1.5% on each rail         |
+------------------------------------+---------------------------+---------------------------+
| Scan chains                        | 7 x 582 and 1 x 577 flops | same                      |
+------------------------------------+---------------------------+---------------------------+

The block's worst hold path (+7.1 ps at FF) runs from the port tbl_data[64]
to its load register. The next thinnest hold paths at the ports are
scan_in[7] (+9.3 ps), cfg_rst_n into its synchronizer (+13.1 ps), smp_iq[48]
(+16.7 ps) and cfg_req into its request register (+21.1 ps). The top should
keep at least 6 ps of hold slack on every path into the block's inputs in its
own timing, as for release 3.0.

The block's GDS passed sign-off's drc and lvs checks (signoff_21_release). The
drc check runs the flow's KLayout deck on 50 of the die's 247 windows of 10 um
in each run; with 40 further draws, 193 windows were checked with no judged
marker, and 54 windows, 50 of them at least half over an SRAM, were never
checked (drc_02_draws). The 23,302 markers in 14 rules that stock blocks break
too are not judged. The SRAMs are black boxes, taken as their LEF pins. The lvs
check holds each cell's layout to its library's and traces metal and vias to
every pin, supplies included (0 opens in 29,410 nets); it extracts no device.
The top's own DRC over the whole die, with the memories' real layouts, covers
what these checks did not.
