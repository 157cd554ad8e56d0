=======================================================
Run 20: ``make signoff`` from an empty build on 817d885
=======================================================

Run 18's ``make signoff`` from an empty build folder started on one commit and was moved to the next during the unit's detailed route, and run 19's port-register step had not gone through ``make signoff`` at all.
This run is the whole chain on a single commit, 817d885, on a replacement machine whose cache held no earlier build.

Run
===

``make signoff`` in the repository at 817d885 with ``build`` linked to an empty folder, threads as the Makefile pins them (7 a partition stage, 8 for the unit's stages and its sign-off, 6 for the partition's sign-off beside them).
It took 2 hours 0 minutes, against 4 hours 8 minutes for run 18 on the earlier machine. The partition's detailed route took 1,310 s and the unit's DRC in sign-off 1,613 s.

.. code-block:: text

   SIGNOFF PASS rule_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS: four-state
   PASS: scan shift rule_slice: chain 0 1093, chain 1 1092
   vt_share: unit SLVT 464 of 75932 cells, 0.61% against at most 32.00%: PASS
   | all | all | setup | 10.36 | met | key_valid | u_intake.u_key_gate.u_icg/ENA |          (func SS)
   | all | all | hold | 3.61 | met | u_slice_se/u_input.in_key[28]$_DFF_P_/QN | u_slice_se/u_group0.key_q[43]$_DFF_P_/SI |   (func FF)
   | insertion, clk to the latest register (u_slice_se/u_group1.key_q[68]$_DFF_P_/CLK) | 588.4 | 595 | PASS |
   | skew across partitions | 92.7 | 100 | PASS |
   check-vt-bad: both bad inputs failed
   check-own-bad: every bad input failed
   == signoff: every step passed

The unit's sign-off now also passes its ``record`` check: its figures lie within 2% of run 19's in ``runs/signoff.csv``.

Figures
=======

Every figure repeats run 19's, which was made on the same commit's flow from run 17's databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
   * - partition setup at SS, hold at FF
     - +31.1, +3.6 ps
     - +31.1, +3.6 ps
   * - unit setup at SS, hold at FF
     - +24.5, +13.4 ps
     - +24.5, +13.4 ps
   * - unit port registers from the mean (SS, FF)
     - -25.2, +27.3 ps
     - -25.2, +27.3 ps
   * - flat setup at SS, hold at FF
     - +10.36, +3.61 ps
     - +10.36, +3.61 ps
   * - insertion, skew across partitions
     - 588.4, 92.7 ps
     - 588.4, 92.7 ps
   * - unit SLVT share
     - 0.61%
     - 0.61%

Not checked
===========

The lock comparison ran in this checkout and passed. The layout pictures were not redrawn, since the databases repeat run 19's figures.
