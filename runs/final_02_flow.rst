.. ----------------------------------------------------------------------------
.. final_02_flow.rst  Stages of the final flow from synthesis to GDS
.. ----------------------------------------------------------------------------

===================================
final_02 Flow from synthesis to GDS
===================================

1 Run
=====

The whole flow was rebuilt from synthesis with the port buffers and the
crossing constraints of final_01, and run a second time to check that it
gives the same DEF (it did). On four threads the rebuild took 3 min 41 s
from synthesis to the hand-off views. The stages took the wall times below.

=====================  ==========
Stage                  Time (s)
=====================  ==========
Synthesis              43
Floorplan              2
Global placement       10
Detailed placement     12
Clock tree and repair  53
Global route           17
Detailed route         14
Fill and final         9
GDS                    14
Pictures               13
Views                  34
=====================  ==========

2 Results
=========

The table gives the flow's own figures after each stage. Setup is at SS,
hold at SS and FF, both after the stage's repair. Placement is timed with
ideal clocks and the routed stages on extracted wires.

===================  =========  =========  =========  =========
Figure               Place      Tree       Global     Routed
===================  =========  =========  =========  =========
Setup WNS (ps)       0.7        8.8        22.9       26.6
Setup TNS (ps)       0.0        0.0        0.0        0.0
Hold WNS SS (ps)     untimed    22.0       29.7       28.5
Hold WNS FF (ps)     untimed    6.4        5.9        5.4
Insertion max (ps)   ideal      189.0      estimate   171.0
Skew (ps)            ideal      38.1       estimate   35.5
Overflow             n/a        n/a        0          0
Router markers       n/a        n/a        n/a        0
Cell area (um2)      13,429     13,534     13,578     13,578
Cells                22,680     23,588     24,104     24,104
===================  =========  =========  =========  =========

Insertion and skew are taken over the 4,325 flops and the ten SRAM clock pins
of ``clk`` at SS. The ``cfg_clk`` tree reaches its 43 flops in 54 ps with
1 ps of skew. Cells exclude taps, fillers and the SRAMs. SLVT is 11.0% of the
cells in the final layout.

Sign-off's slack, electrical and clocks checks passed on this layout (see
final_01): setup 31.6 ps and hold 5.5 ps at worst, a mean clock arrival of
167 ps at SS, 12 ps of skew between connected registers and 33 ps of clock
slew. The GDS holds the kit's cell layouts as instances, and the SRAMs as
empty cells, since the kit has no layout of them. The ECO stage was not
needed. DRC, LVS, power, IR and the remaining checks were not run here.
