.. ----------------------------------------------------------------------------
.. rollin_01_eco1.rst  ECO 1 rolled into the sources of release 2.0
.. ----------------------------------------------------------------------------

=======================================
rollin_01 ECO 1 rolled into the sources
=======================================

1 Run
=====

Release 1.2 kept its RTL, testbench and model change as patches in ``eco/``,
which ``make eco-source`` applied to a copy of the sources. Release 2.0 makes
the patched sources the project's own. On the last commit of release 1.2's
main line (b9df302), ``make eco-source`` wrote the patched copy to
``build/sdm_eco1/src``. The three patches (``rtl.patch``, ``model.patch``,
``tb.patch``) were then applied to the working tree with ``patch -p1
--fuzz=0``, and the locked files (testbench, SRAM and clock gate models, the
limits of both grades) were copied in.

2 Result
========

Every rolled-in file equals the patched copy. ``diff -r`` of ``rtl/``,
``tb/``, ``model/``, ``tests/`` and ``scripts/`` against the copy found no
difference, and a SHA-256 sum of each file of the copy, checked against the
working tree, gave:

.. code-block:: text

   rtl/cfg_bridge.sv: OK        rtl/reset_sync.sv: OK       tb/sdm_tb.sv: OK
   rtl/clock_gate.sv: OK        rtl/resolver.sv: OK         tb/sdm_tb_model.sv: OK
   rtl/cw_reader.sv: OK         rtl/scaler.sv: OK           tb/sdm_tb_pkg.sv: OK
   rtl/cw_writer.sv: OK         rtl/sdm.sv: OK              model/sdm_model.py: OK
   rtl/demapper.sv: OK          rtl/sram_256x128.sv: OK     model/test_sdm_model.py: OK
   rtl/detector.sv: OK          rtl/sram_256x64.sv: OK
   rtl/regs.sv: OK              rtl/sync_2ff.sv: OK
   rtl/weight_fetch.sv: OK

``tb/`` equals the lock, and ``signoff lock`` passed (8 of 8 locked files,
no pending row beyond the locked list). The commit is 6d4c834. The
patches, the ECO's stage, make include and configuration then left the main
line (commit 46c0727).

3 Not run
=========

The roll-in was compared file by file. The function of the rolled-in RTL was
run afterwards, by the bench of both grades and the lockstep against release
1.2 (lockstep_01_release12).
