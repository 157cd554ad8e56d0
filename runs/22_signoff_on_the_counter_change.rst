=======================================================
Run 22: ``make signoff`` from an empty build on 64dfe82
=======================================================

Run 21 changed the counter table's RTL and the unit's placement and ECO steps, and built the unit through its targets one at a time on run 20's partition.
This run takes that commit through the whole chain once, from an empty build folder.

Run
===

``make signoff`` in the repository at 64dfe82 with ``build`` linked to an empty folder, threads as the Makefile pins them (7 a partition stage, 8 for the unit's stages and its sign-off, 6 for the partition's sign-off beside them).
It took 2 hours 4 minutes. The partition's detailed route took 1,482 s and the unit's sign-off 1,466 s, most of it DRC.

.. code-block:: text

   SIGNOFF PASS rule_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS: four-state
   PASS: scan shift rule_slice: chain 0 1093, chain 1 1092
   vt_share: unit SLVT 562 of 76852 cells, 0.73% against at most 32.00%: PASS
   | all | all | setup | 12.64 | met | key_valid | u_intake.u_key_gate.u_icg/ENA |          (func SS)
   | all | all | hold | 3.61 | met | u_slice_se/u_input.in_key[28]$_DFF_P_/QN | u_slice_se/u_group0.key_q[43]$_DFF_P_/SI |   (func FF)
   | insertion, clk to the latest register (u_slice_se/u_group1.key_q[68]$_DFF_P_/CLK) | 593.0 | 595 | PASS |
   | skew across partitions | 93.6 | 100 | PASS |
   check-vt-bad: both bad inputs failed
   check-flat-bad: every bad case failed for its own reason
   check-own-bad: every bad input failed
   == signoff: every step passed

The unit's sign-off ran the lock comparison in this checkout, and its ``record`` check passed against run 21's figures in ``runs/signoff.csv``.

Figures
=======

The unit's global placement gave the same database as run 21's (``3_3_place_gp`` sha1 89f10df8), and every figure repeats run 21's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
   * - partition setup at SS, hold at FF
     - +31.1, +3.6 ps
     - +31.1, +3.6 ps
   * - unit setup at SS, hold at FF
     - +7.6, +10.2 ps
     - +7.6, +10.2 ps
   * - flat setup at SS, hold at FF
     - +12.64, +3.61 ps
     - +12.64, +3.61 ps
   * - insertion, skew across partitions
     - 593.0, 93.6 ps
     - 593.0, 93.6 ps
   * - unit SLVT share
     - 0.73%
     - 0.73%

Not checked
===========

The layout pictures were not redrawn, since the databases repeat run 21's figures.
