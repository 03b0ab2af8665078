.. ----------------------------------------------------------------------------
.. route_01_macro_access.rst  Detailed route stopped at the SRAM pins
.. ----------------------------------------------------------------------------

=================================
route_01 SRAM pins off the tracks
=================================

1 Cause
=======

Global route passed with no overflow (setup +21.0 ps, hold +23.5 and +8.2 ps
at SS and FF on routed estimates). Detailed route then stopped at once: the
router found no access point for 1,758 of the 1,902 SRAM signal pins, in every
orientation, and named pins off their layer's tracks as the cause
(tools/log_excerpts.rst).

The SRAM pins are short M4 stubs on one edge, centred on the M4 tracks
(offset 0.012 um, pitch 0.048 um) only when the macro origin sits on the
right grid for its orientation. The floorplan placed the macros with
``place_macro -exact`` at the planned coordinates (for example 19.34 um),
which left every orientation off track.

2 Fix
=====

The macros are placed without ``-exact``, so that ``place_macro`` moves each
by a few nanometres onto the tracks. The table lists the new origins.

=======================  ==========  ===========
Macro                    Planned y   Placed y
=======================  ==========  ===========
bitmap 0 (MY)            19.34       19.344
bitmap 1 (R180)          69.34       69.384
weight banks (R180, MX)  42.52       42.552
rings north (R180, MX)   84.52       84.552
rings south (MY, R0)     4.16        4.176
=======================  ==========  ===========

The floorplan checks (halos, channels, keep-outs, pin sides, orientation)
all passed again. The new placement changed by the same rebuild, and its
ideal-clock WNS moved from -8.4 to +3.4 ps.
