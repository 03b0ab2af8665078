.. ----------------------------------------------------------------------------
.. route_04_hold.rst  Tag pins' own nets held in repair, routed
.. ----------------------------------------------------------------------------

===================================================
route_04 Only the tag pins' own nets held in repair
===================================================

1 Change
========

route_03 missed hold at the sample port registers because repair held both
the tag pins' nets and their input buffers' nets. Commit 1cf7868 holds only
the nine pins' own nets, so hold delay can go behind the input buffers, in
front of the registers and SRAM pins that need it. The flow ran again from
the clock tree stage (the stage log: ``timing repair keeps the 9 nets of 9
tag pins as they are``).

2 Results
=========

The table compares the routed stage's slacks with route_03, from the stage
reports (two corners in one timing session).

==============================  ========  ========
Figure (ps)                     route_03  route_04
==============================  ========  ========
Setup WNS at SS                 +2.3      +4.9
Hold WNS at SS                  -13.1     +20.2
Hold WNS at FF                  -11.3     +8.2
Bitmap read to smp_ready        +2.3      +4.9
Tags to bitmap gate enable      +56.3     +73.8
Tags to bitmap address          +85.4     +70.4
Weight-row broadcast            +15.4     +13.7
Router markers, antennas        0, 0      0, 0
==============================  ========  ========

A timing session with one corner loaded found no failing endpoint, setup or
hold. This layout went to the first sign-off of the 1.2 GHz grade
(signoff_12), which found the pins moved by the pin placer and the IR drop in
one row, so it was not the one released.
