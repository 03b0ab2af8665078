.. ----------------------------------------------------------------------------
.. final_01_signoff_timing.rst  Final layout against sign-off timing
.. ----------------------------------------------------------------------------

=============================================
final_01 Final layout against sign-off timing
=============================================

1 Cause
=======

The first final layout (fill, GDS and views from the routed database) was
given to sign-off's slack, electrical and clock checks. Clocks passed and
functional timing passed at every corner, with two faults:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 148 s
           fail port_buffers: 25 ports meet logic with no buffer or pad between: cfg_ack, cfg_addr[4], ...
   FAIL  slack        33 of 36 items passed, 148 s
           fail hold/shift/SS: -0.043282 ns (at least 0), u_cfg_bridge.req_q$_DFF_P_/QN to u_cfg_bridge.u_req_sync.stage1$_DFF_P_/D
           fail hold/shift/FF: -0.047753 ns (at least 0), u_cfg_bridge.req_q$_DFF_P_/QN to u_cfg_bridge.u_req_sync.stage1$_DFF_P_/D
   PASS  clocks       16 of 16 items passed, 379 s

The placement repair had left 25 ports wired straight to logic. The shift
mode times ``clk`` and ``cfg_clk`` together, so the request and confirmation
synchronizers see a hold check there. The flow's constraints cut hold across
the crossings, as the functional mode does, so no repair ever saw these
paths, and the ``cfg_clk`` tree (about 55 ps) is 110 ps shorter than the
``clk`` tree.

2 Fix
=====

Detailed placement now starts with a buffer on every port. The hold cuts of
the crossings moved to a file of their own, which the functional mode reads
and the flow does not, so the flow repairs hold across the crossings as
shift mode times it. The bounds on the crossings stay in both. The whole flow
was then rebuilt from synthesis.

3 Results
=========

The table gives sign-off's figures (slack, electrical and clocks only) on the
two final layouts.

============================  ==============  ==============
Figure                        Before          After
============================  ==============  ==============
Setup WNS func SS (ps)        30.6            31.6
Hold WNS func SS (ps)         18.5            28.1
Hold WNS func FF (ps)         5.1             5.5
Hold WNS shift SS (ps)        -43.3           28.1
Hold WNS shift FF (ps)        -47.8           5.5
Ports without a buffer        25              0
Clocks check                  pass            pass
============================  ==============  ==============

The flow's own report of the routed design, on its extraction, gave a setup
WNS of 26.6 ps at SS and hold WNS of 28.5 and 5.4 ps at SS and FF, within
5 ps of sign-off. Paths through the SRAMs rest on their typical-only view, so
those figures are estimates. The other sign-off checks (routing, DRC, LVS,
power, IR and the rest) were not run here.
