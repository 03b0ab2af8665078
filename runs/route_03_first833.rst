.. ----------------------------------------------------------------------------
.. route_03_first833.rst  First route of release 2.0 at 833 ps
.. ----------------------------------------------------------------------------

==============================
route_03 First route at 833 ps
==============================

1 Run
=====

Global and detailed routing ran on place_07's database (commit 022e4ab), with
repair of setup and hold after global routing against the routed estimate.
The global router started with 4,284 tracks short on 1,267 gcell edges and
ended with 0.1% of the die above 100% (the tightest gcell at 109%, at the
mouth of the first weight bank pair). Detailed routing left 0 markers and no
antenna violation.

2 Results
=========

The table gives the stage's slacks on extracted parasitics.

==============  ========  ========
Check (ps)      WNS       TNS
==============  ========  ========
Setup at SS     +2.3      0.0
Hold at SS      -13.1     -62.9
Hold at FF      -11.3     -58.6
==============  ========  ========

Setup held: ``smp_ready`` at +2.3 ps, the gate enables at +56.3 ps. Hold
failed at the sample port registers:

.. code-block:: text

   u_resolver.port_sym[2]$_DFF_P_/D   required 213.2  actual 203.9   -9.3
   u_resolver.port_sym[3]$_DFF_P_/D   required 213.3  actual 204.4   -8.8
   u_resolver.port_sym[1]$_DFF_P_/D   required 213.3  actual 205.1   -8.2
   u_resolver.port_sc[12]$_DFF_P_/D   required 210.7  actual 204.9   -5.8

3 Diagnosis and fix
===================

These registers load straight from the input buffers of the tag pins. Repair
held the tag pins' nets and their input buffers' nets (place_04), so no hold
delay could go in front of these registers: the only net that reaches them
was held. Only the pins' own nets need holding, which still keeps hold delay
off the compare branch's shared path, so the rule was narrowed to them
(commit 1cf7868, run route_04).
