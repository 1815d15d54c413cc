Rebuild of release 1.2 from its release commit
==============================================

Once release 2.0 rolled the 1.2 change into the sources, release 1.2 was rebuilt from its
release commit to show that its layout can still be made exactly. A clean clone of 62f091d in
a folder of its own, with an empty build folder, ran ``make build/flow/metal_eco/mcw.gds``
on 2026-12-21 from 13:08 to 13:38 UTC, beside the 2.0 runs. The make target rebuilt the 1.1
base from synthesis to GDS, checked it against ``runs/release-1.1.sha256``, applied the 1.2
metal change and wrote the 1.2 GDS. Its final DEF and GDS were then checked against
``runs/release-1.2.sha256``, whose sums come from the release run recorded in
``runs/signoff-release-1.2.rst``.

.. code-block:: text

   base-hashes: build/flow/final/mcw.def and mcw.gds against runs/release-1.1.sha256
   build/flow/final/mcw.def: OK
   build/flow/final/mcw.gds: OK
   metal-eco: 21 spares used, 61 nets rewired
   metal-eco: func mode, setup SS 137.2 ps, hold SS 16.6 ps, hold FF 3.0 ps
   $ sha256sum --check runs/release-1.2.sha256
   build/flow/metal_eco/mcw.def: OK
   build/flow/metal_eco/mcw.gds: OK

Both the 1.1 base and the 1.2 layout came out equal to their recorded hashes, so the rebuild
passes. No sign-off run was made on it: the recorded verdicts of 1.1 and 1.2 stand, and a
whole run of a 1.x commit will stop at ``lock`` once the 2.0 testbench is locked.
