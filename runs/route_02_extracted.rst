.. ----------------------------------------------------------------------------
.. route_02_extracted.rst  Routed timing on extracted wires
.. ----------------------------------------------------------------------------

========================================
route_02 Routed timing and the ECO stage
========================================

1 Cause
=======

With the SRAMs on track the block routed clean in about a minute: no
overflow at global route and no marker after detailed route. The first
routed report showed hold misses of -19.8 ps at SS and -16.9 ps at FF, on
scan inputs and on the tag-to-bitmap address, and the ECO stage was run on
them. Its clock report gave away the fault: the insertion delay read 111 ps
after routing against 192 ps at global route. The router's extraction reaches
the timer only through a SPEF file (tools/log_excerpts.rst), and the stage had
extracted without reading the result back.

So the routed figures, and the repair that the ECO made on them, rested on
timing without wires.

2 Fix
=====

Every stage after detailed routing now writes the extracted parasitics to
SPEF, reads them back, and reads the constraints again, so that the port
budgets count from the routed mean arrival as sign-off reads them. On real
wires the routed block met timing at both corners, so the final database is
taken from the routed one and the ECO stage stays unused. The ECO stage was
run once more on the corrected timing to prove the script: it added hold
buffers for the 5 ps margin, routed 147 nets again and left no marker.

3 Results
=========

The table compares the routed reports before and after the fix. All figures
are at SS unless a corner is named.

===============================  =============  =============
Figure                           Without wires  Extracted
===============================  =============  =============
Setup WNS (ps)                   33.3           21.3
Hold WNS SS (ps)                 -19.8          14.7
Hold WNS FF (ps)                 -16.9          3.5
Insertion, largest (ps)          111.0          187.2
Skew (ps)                        17.6           32.5
Router markers                   0              0
Antenna violations               0              0
===============================  =============  =============

The kit's LEF has no antenna rules, so the antenna count of 0 only shows that
the check ran.
