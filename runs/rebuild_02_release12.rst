.. ----------------------------------------------------------------------------
.. rebuild_02_release12.rst  Release 1.2 rebuilt from a clean clone
.. ----------------------------------------------------------------------------

=========================================
rebuild_02 Release 1.2 from a clean clone
=========================================

1 Run
=====

A clean clone of the repository was checked out at release 1.2's commit,
85f9f79, with an empty build folder, and ``make final views eco1 views-eco1``
ran in it. That builds release 1.1's database from its own flow scripts, then
the ECO stage on it and release 1.2's views. It took 7 min 17 s of wall time
(4 threads, as that commit's settings give). The lock folder was not beside
the clone, and nothing in these targets reads it.

2 Result
========

Every committed view of that commit equals the one just built, byte for byte,
and sign-off's rebuilt check (``--only rebuilt``) passed in both of its
configurations.

.. code-block:: text

   identical eco1/sdm.lef        identical sdm.lef (release 1.1)
   identical eco1/sdm_ss.lib     identical sdm_ss.lib (release 1.1)
   identical eco1/sdm_tt.lib     identical sdm_tt.lib (release 1.1)
   identical eco1/sdm_ff.lib     identical sdm_ff.lib (release 1.1)
   sdm_eco1: PASS  rebuilt      4 of 4 items passed
   sdm:      PASS  rebuilt      4 of 4 items passed

The ECO's final DEF and netlist have the same SHA-256 sums as those of the
release run of release 1.2 (signoff_11_release), kept in a cache folder:
``fdae47c5...`` for ``6_final.def`` and ``08092564...`` for ``6_final.v``.

3 Not run
=========

The sign-off command was not run whole on the rebuilt databases, and the
own checks of that commit were not run. Release 1.1 builds from ce9e1f1 as
rebuild_01_releases recorded; its database, as built by 85f9f79's make, gave
views equal to its committed ones here.
