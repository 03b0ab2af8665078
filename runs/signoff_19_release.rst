.. ----------------------------------------------------------------------------
.. signoff_19_release.rst  Release run of release 3.0 on main at 7fba386
.. ----------------------------------------------------------------------------

=======================================================
signoff_19 Release run of release 3.0 on main (7fba386)
=======================================================

1 Run
=====

Release 3.0's figures come from commit 7bd6e6a (signoff_17_record,
signoff_18_release). The commit after them that changed scripts, 7fba386,
moved the floorplan readers of the checks into one place. To give the DRC
draws (drc_01_draws) a final GDS from the present main, a clean clone of
``main`` at 7fba386, beside the lock folder and with an empty build folder
(a link to a new cache folder), ran ``make signoff SIGNOFF_ARGS=--release``.
It synthesized the RTL, built the layout and the views, ran the sign-off
command in both grades with the release bars (signoff 1.6d), and then the
power tables, the own checks of both grades, the views read-back, the
abstract check, the pin table and the routed top. make ended with status 0
after 1,244 s (20 min 44 s).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 378 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 50 of the die's 247 windows; --seed draws others
           note: 23400 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdm: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sdm_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS every arithmetic stage within 70.0% to 97.0% of the period
   PASS insertion delay and skew within 350.0 ps and 80 ps
   PASS  doc/pins.rst as generated from the abstract
   pass  top ss 833 ps            link ok, 0 unconstrained, worst setup +6.4 ps
         (u_sdm0/smp_ready to sdm0_smp_ready, budget 400 ps), hold +57.9 ps, clk at 186.64 ps

2 Results
=========

The final DEF and netlist have signoff_18_release's SHA-256 sums
(efa3bd2b09b383bf... and 5e37747f4facf533...), and the built abstract and
Liberty models equal the committed ``views/``. The final GDS, which the
draws read, has the sum b81031941986256f... The figures equal signoff_17's
in both grades:

=======================================  ====================  ====================
Figure                                   1.125 GHz (889 ps)    1.2 GHz (833 ps)
=======================================  ====================  ====================
Setup at SS, TT, FF, func                +63.1, +108.7,        +7.1, +52.7,
                                         +132.3 ps             +76.3 ps
Setup at SS, shift                       +3,348 ps             +3,348 ps
Hold at SS, TT, FF                       +27.3, +17.4, +9.8    same
Power at TT                              40.42 mW              43.05 mW
IR drop, worst rail                      1.05%                 1.12%
Placed cells, utilization                26,460, 67.3%         same
Mean register arrival, SS, TT, FF        186.6, 145.1,         same
                                         123.6 ps
Own clock check at SS                    161.1 to 208.9 ps,    same
                                         47.8 ps of skew
drc: judged markers, stock markers       0, 23,400             0, 23,400
=======================================  ====================  ====================

3 Notes of the sign-off command
===============================

Every ``note:`` line of both configurations was read once. The two
configurations print the same 32 notes, in the checks coverage, mutants,
size, equiv, rtl, structure, crossings, frozen, routing, antenna, power, ir,
drc, lvs, corners, slack, constrained, levels and faults. The README's
section "What sign-off left out" gives each with the figures it qualifies;
the specification (section 20.7) and the integration notes (section 12.5)
state the DRC and LVS scope, and the power and IR notes, where they give
those figures. Before this run, the README stated the SRAM estimates, the
partial equivalence and the two mutant survivors, but not the DRC windows,
the stock markers, the black boxes, the LVS scope, glitch power, the ideal
supplies of the IR check, the shared RC rules, the non-default-rule spacing
or the set-aside mutants.

4 Not run
=========

``make own-checks-bad`` is not part of ``make signoff`` and was not run in
this clone. CI was not run on 7fba386 again here; it passed on a clean clone
of 7fba386 after the release (475 s).
