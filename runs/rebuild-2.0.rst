Rebuild of release 2.0 from its release commit
==============================================

Before main moved on to release 3.0, release 2.0 was rebuilt from its release commit to
show that its layout can still be made exactly. A clean clone of 46a07c1 in a folder of its
own, with an empty build folder, ran ``make gds`` on 2026-12-21 from 19:02 to 19:29 UTC,
beside the first 3.0 runs. The make target rebuilt the block from synthesis to GDS. Its final
DEF and GDS were then checked against ``runs/release-2.0.sha256``, whose sums come from the
release run recorded in ``runs/signoff-release-2.0.rst``.

.. code-block:: text

   clock: after repair, setup 54.7 ps, hold SS 11.9 ps, hold FF -0.3 ps
   route: after repair, setup 55.0 ps, hold SS 2.0 ps, hold FF 0.5 ps
   final: func mode, setup SS 112.9 ps, hold SS 10.3 ps, hold FF 3.0 ps
   gds: wrote build/flow/final/mcw.gds
   $ sha256sum --check runs/release-2.0.sha256
   build/flow/final/mcw.def: OK
   build/flow/final/mcw.gds: OK

The DEF and GDS came out equal to their recorded hashes, so the rebuild passes. No sign-off
run was made on it: the recorded verdict of 2.0 stands, and a whole run of a 2.0 commit stops
at ``lock`` under the 3.0 limits.
