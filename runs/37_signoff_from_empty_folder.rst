=================================================
Run 37: make signoff from an empty build folder
=================================================

Run 37 is ``make signoff`` in a clean clone of 6e1b2bc with an empty build folder, started at 23:38 and ended at 02:34 (2 hours 55 minutes), beside runs 35 and 36 in other folders.
It is not a release build.

``make signoff`` reported one failed step, ``clock-insertion``; every other step passed:

.. code-block:: text

   SIGNOFF PASS rule_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fmu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   == signoff: these steps failed:
     make --no-print-directory clock-insertion

Four-state, scan shift on both levels, ``check-vt``, ``check-vt-bad``, ``flat-timing``, ``check-flat-bad`` and ``check-own-bad`` passed.
The lock check is not applicable in a clone outside the project's workspace; ``signoff lock`` in the workspace read LOCK PASS on de6835d.

Against runs 35 and 36, made in one build folder on d167fc2, bc9feb3 and 6e1b2bc (their records):

- The final databases of both levels (``6_final.odb``), their netlists and DEF are byte for byte the same; the GDS and SPEF files differ in their date lines only (the SPEF compared with its date line left out).
- The partition's routed database (``5_route.odb``) is byte for byte run 35's.
- Every figure of both levels' sign-off reports is the same, but the unit's RTL simulation time.
- The flat timing tables at SS and FF in ``func`` and ``shift`` and both clock insertion tables are the same as run 36's.

So every figure that runs 35 and 36 give for main's build (README, Targets and measured results) is also run 37's, from an empty build folder on 6e1b2bc.
