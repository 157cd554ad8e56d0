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

Hand-off views
==============

``make handoff`` on run 37's databases then failed after 1,193 s on flat timing of the unit's ports under its hand-off SDC in ``shift`` at FF; every other step before it passed (views, pins, abstracts with their open M6 tracks, plain SDC read back, GDS cell tree, flat timing of both levels at both corners and modes, the unit's ports in ``func`` at SS and FF and in ``shift`` at SS):

.. code-block:: text

   | key_in  | 187 | hold | -0.88 | MISS | key_data[20] | u_intake.intake_key[20]$_DFF_P_/D |
   | scan_in |  11 | hold | -0.95 | MISS | scan_in[0]   | scan_head[0]$_DFF_P_/SI |

The unit's hand-off SDC in ``shift`` counts its port delays from ``scan_head[6]$_DFF_P_/CLK``, chosen against a mean of 312.5 ps at FF, where the ``func`` SDC's mean is 326.2 ps and sign-off's in ``shift`` 326.5 ps; sign-off reads the ``scan_in[0]`` path at +10.2 ps.
That the hand-off session, which holds ``scan_en`` at 1 in ``shift``, leaves the gated registers out of its mean because no clock passes a gate whose test enable is held at 1 is reasoning from these figures; it was not checked.
The remaining hand-off targets, run on their own with ``make -k``, passed: the partition's Liberty against flat timing in 64 of 64 rows, the unit's own Liberty in 24 of 28 rows (4 with no path on either side; it reads the two rows above at -0.63 and -0.68 ps, within the bounds), 35 views present and a manifest of 70 files.
