=================================================================
Run 23: shared clock-cell procedures and a 12 ps ECO setup margin
=================================================================

``duplicates`` listed the flow's delay-cell insertion three times (the partition's balance, its SRAM clock lead and the unit's delay cells), the clock-net repeater loop twice (the partition's long nets and the unit's register nets), and the ECO round's swap candidate loop three times.
Run 21 had also left the unit's sign-off setup at +7.6 ps on ``u_slice_ne`` into ``u_combine.combined_bitmap[36]``, just above the ECO round's 5 ps margin, with LVT and RVT cells still on that path.

Change (commit d0fe0db)
=======================

- ``flow/lib/clock_cells.tcl`` holds one procedure that puts a delay cell ahead of a clock pin and one that takes it out, together with ``clock_output``. The partition's balance and SRAM clock lead, the unit's tree stage, its global-route balance and the ECO round use them.
- ``repeat_far_loads`` in ``flow/lib/clock_leaves.tcl`` moves the far loads of one clock net behind repeaters, for the partition's long nets and for the unit's register nets.
- The ECO round's trunk, trunk offset and port steps pick their next cell with one procedure.
- ``TOP_ECO_SETUP_MARGIN`` goes from 5 to 12 ps.

The refactoring was meant to leave every database as it was, and this was checked stage by stage before the full run.
On run 21's inputs, the partition's clock tree stage wrote the same database as before (sha1 745a3624 in the flow's log), and so did the unit's clock tree stage (c0bbb3de). The unit's global route gave a DEF equal to run 21's, although the database's sha1 differs from run to run at that stage, as it also did between runs 21 and 22 with unchanged inputs.
A trial ECO round on run 21's database, with the new margin and 4 threads, swapped the six cells of the combine path (``_06372_ place5076 _06652_ _06653_ _06658_ place4834``), and read the unit's worst setup at +9.2 ps on ``key_valid`` into the key clock gate's enable, which has no cell left to swap. Its hold at FF stayed at +13.3 ps.

Run
===

``make signoff`` in a clone at d0fe0db with ``build`` linked to an empty folder, threads as the Makefile pins them. It took 2 hours 14 minutes; its first 18 minutes ran beside the end of run 22.

.. code-block:: text

   SIGNOFF PASS rule_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS: four-state
   PASS: scan shift rule_slice: chain 0 1093, chain 1 1092
   vt_share: unit SLVT 568 of 76852 cells, 0.74% against at most 32.00%: PASS
   | all | all | setup | 12.64 | met | key_valid | u_intake.u_key_gate.u_icg/ENA |          (func SS)
   | all | all | hold | 3.61 | met | u_slice_se/u_input.in_key[28]$_DFF_P_/QN | u_slice_se/u_group0.key_q[43]$_DFF_P_/SI |   (func FF)
   | insertion, clk to the latest register (u_slice_se/u_group1.key_q[68]$_DFF_P_/CLK) | 593.0 | 595 | PASS |
   | skew across partitions | 93.6 | 100 | PASS |
   check-flat-bad: every bad case failed for its own reason
   check-own-bad: every bad input failed
   == signoff: every step passed

Every partition stage wrote the same database as in run 22 (clock tree 745a3624, global route d4868671, detailed route 21eda182, fill 780e3c6c), and the partition's netlist is the same file.
The unit's global placement and clock tree stage repeat run 22's (89f10df8, c0bbb3de), and its ECO round printed the same lines as the trial.
The unit's sign-off reads its worst setup on ``key_valid`` into the key clock gate's enable:

.. code-block:: text

   setup/func/SS   0.020218 ns (at least 0), key_valid to u_intake.u_key_gate.u_icg/ENA
   hold/func/FF    0.010226 ns (at least 0), scan_in[1] to scan_head[1]$_DFF_P_/SI

Its ``record`` check passed against run 21's figures, and ``signoff run signoff/fmu_top.toml --only slack --record`` then wrote the new setup slack to ``runs/signoff.csv``.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22 (64dfe82)
     - Run 23 (d0fe0db)
   * - partition setup at SS, hold at FF
     - +31.1, +3.6 ps
     - +31.1, +3.6 ps
   * - unit setup at SS, hold at FF
     - +7.6, +10.2 ps
     - +20.2, +10.2 ps
   * - flat setup at SS, hold at FF
     - +12.64, +3.61 ps
     - +12.64, +3.61 ps
   * - flat output setup, least over the instances
     - +65.28 ps (``u_slice_ne``)
     - +133.39 ps (``u_slice_ne``)
   * - insertion, skew across partitions
     - 593.0, 93.6 ps
     - 593.0, 93.6 ps
   * - unit SLVT cells, share
     - 562, 0.73%
     - 568, 0.74%

Not checked
===========

The layout pictures were not redrawn: the six swaps change only the implant layers of cells that keep their place.
The margins that run 21 left thin at the clock (insertion 593.0 ps, the east pair 23.0 ps after the unit's registers at FF) and flat ``key_valid`` (+12.64 ps) are unchanged, since this run does not touch the trees.
