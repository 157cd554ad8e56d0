==================================================
Run 21: counter writes under a sustained stream
==================================================

*Roselite-FMU design review*, section "Weaknesses found later", listed one open case: under keys exactly four cycles apart a counter write waited for the first gap longer than four cycles, and the whole register port waited with it.
The plan expects every register access to the counter table within a few cycles.

RTL change (commit 4103281)
===========================

An increment read its counter at stage 12, took the word into the write register at stage 13 and wrote at stage 14.
A counter write loads the same write register one edge before its write, and the word must never change at an edge at which the macro writes, so the write needed four idle stages (11 to 14), which a 4-cycle stream never leaves.

The increment now takes its read word into a register of its own at stage 13 (``count_next``, 64 flops behind a clock gate), loads the write register at stage 14 and writes at stage 15.
A counter write loads at a cycle with no increment at stages 11, 13, 14 or 15 and writes one cycle later; under keys four cycles apart that is the cycle after an increment's read, so the write waits at most four cycles.
When it writes the row that the in-flight increment counts, the increment keeps the written word in the write register and adds one to it (``overwritten``), so no increment is lost, as *Roselite-FMU interface*, section "When requests meet", states.
Two new assertions in ``fmu_top`` check that the register port never uses the macro in a cycle of an increment's read or write, and never changes the write word at an edge of an increment's load or write; the wrapper's ``write_data_stable`` assertion still holds on every bench run.

The interface guide now gives the bound: a counter or selector transfer completes within 12 ``mgmt_clk`` cycles under any key traffic when ``reg_req`` rises at least 6 cycles after the previous ``reg_ack``.
The bench's counters test runs 20 segments of keys exactly four cycles apart, matching, missing or mixed, and makes a selector read, a selector commit in every other segment, a counter read and a counter write in each; 15 of the writes hit the counter that the stream increments.

The run was built from commit 7a3df5d and its flow notes, then rebased onto the run-20 records as 4103281 to 30e5e0a with the same design and flow files.

Function checks
===============

``signoff run signoff/fmu_top.toml --only lock,design,bench,coverage,mutants -j 4`` on the RTL change (54b2526 before the rebase):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 52 s
   PASS  coverage     3 of 3 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 273 s
   figures: ... lines_percent=100.0 branches_percent=99.13 mutants_percent=100.0 control_mutants_percent=95.0

The one control survivor is the accepted one (a slice's lookup-age reset). In the counters test every counter write, counter read, selector read and selector commit under the 4-cycle stream completed in at most 6 ``mgmt_clk`` cycles against 12.
On the previous RTL (817d885) the same bench fails every counter write at 31 to 32 cycles, so the new check is seen to fail.
The four-state check passes.

Unit build
==========

The partition's stages were reused unchanged (same inputs), and its sign-off passed again.
The unit went through three placements:

1. Global placement of the new netlist diverged, first in the placement without pins (GPL-0305, an invalid step length from an overflow of 0.14) and then in the main global placement after its timing-driven pass near an overflow of 0.29. Run 20's placement had also diverged, at 0.186, and been taken back to the placer's snapshot. The placer's own message names the step coefficient; at 1.02 instead of 1.05 it reached the 0.1 target (ebd5662, 40a4057).
2. That placement, spread to 0.1, drew the register core east (its ``COUNTER_HI`` register and clock gate to x = 292 um), and the tree builder hung the key clock gate, the selector macro and the counter table's word gate on one register-tree leaf 270 um across. The register tree came out 48 ps later (latest register 610 ps against 572 before the balance), and the trunk, levelled to it, 286 ps at SS against 245 to 250 in run 20, over the 255 ps budget.
3. With the register core in the west guide and global placement stopped at an overflow of 0.19 (3a6fa3b), the tree and trunk came back: trunk 245.5 to 250.9 ps at the clock tree stage, port registers within 23.4 ps (SS) and 27.4 ps (FF). A placement with only the overflow stop gave a 303 ps trunk, and one with only the guide diverged again.

After routing, the partitions' registers lay 20.4 ps after the unit's at SS (10.2 in run 20), and flat timing missed on ``key_valid`` by 2.98 ps, because the flat input budgets count from the mean over every register, which the partitions dominate.
The ECO round now swaps trunk cells to SLVT while that offset exceeds ``TOP_ECO_TRUNK_OFFSET`` (10 ps, ea39784).
Flat timing then met (``key_valid`` +5.82 ps), but at FF the east pair's means lay 25.8 and 26.4 ps after the unit's against 25: their branch of the trunk is one buffer over a long wire and the west branch mostly cells, so at FF the east pins come 24 ps after the west ones, and no cell on the east branch was left to swap.
A last step swaps the register tree's root to RVT while a partition's mean lies more than ``TOP_ECO_FF_OFFSET`` (18 ps, the plan's 25 less the 5.5 ps by which the flat measurement read it higher) after the unit's registers at FF (42ddee4).
That delays every unit register alike, so port offsets and paths between unit registers stay as they were, but paths from the partitions' outputs into the unit lose the same amount: the round's own setup reading went from +10.4 to +7.6 ps on ``u_slice_ne`` into the combine.

.. code-block:: text

   ECO trunk offset before: partition registers 20.4 ps after the unit's
   ECO trunk after clk_delay_2 to SLVT, offset 10.9 ps: u_slice_nw 204.1, u_slice_ne 204.6, u_slice_sw 204.1, u_slice_se 205.1 ps, spread 1.0 ps
   ECO FF offset before: latest partition mean 20.8 ps after the unit's at FF
   ECO FF offset after clk_registers_root to RVT: 17.4 ps
   ECO ports: 5 buffers swapped to SLVT, port registers from 19.5 ps before to 28.6 ps after the mean against 29 ps
   ECO after: WC setup worst slack 7.6 ps (scan_en held at 0), BC hold worst slack 13.3 ps, 101 cells swapped
   6_final: 15014 cells without taps and fill, 3065 hold buffers
   Final: 0 routing violations after detailed routing

Flat timing and clock insertion
===============================

``make flat-timing clock-insertion`` on this unit and the unchanged partition:

.. code-block:: text

   | all | all | setup | 12.64 | met | key_valid | u_intake.u_key_gate.u_icg/ENA |          (func SS)
   | all | all | hold | 3.61 | met | u_slice_se/u_input.in_key[28]$_DFF_P_/QN | u_slice_se/u_group0.key_q[43]$_DFF_P_/SI |   (func FF)
   | insertion, clk to the latest register (u_slice_se/u_group1.key_q[68]$_DFF_P_/CLK) | 593.0 | 595 | PASS |
   | skew across partitions | 93.6 | 100 | PASS |
   | offset of u_slice_se mean from the top's | 11.6 | 25 | PASS |     (SS)
   | offset of u_slice_se mean from the top's | 23.0 | 25 | PASS |     (FF)

Every flat path meets at SS and FF in func and shift. The least instance input setup is +84.18 ps (``u_slice_ne``) and the least output setup +65.28 ps (``u_slice_ne``).
``check-scan``, ``check-vt`` (unit SLVT 562 of 76,852 cells, 0.73%), ``check-vt-bad``, ``check-fourstate``, ``check-flat-bad`` and ``check-own-bad`` pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 21
   * - flat setup at SS (``key_valid``)
     - +10.36 ps
     - +12.64 ps
   * - flat hold at FF
     - +3.61 ps
     - +3.61 ps
   * - insertion at SS
     - 588.4 ps
     - 593.0 ps
   * - skew across partitions at SS
     - 92.7 ps
     - 93.6 ps
   * - largest partition offset, SS / FF
     - 20.8 / 21.7 ps
     - 11.6 / 23.0 ps
   * - unit port registers from the mean
     - -25.2 / +27.3 ps
     - -19.5 / +28.6 ps
   * - unit cells, hold buffers (flow report)
     - 14,094, 2,800
     - 15,014, 3,065

Unit sign-off
=============

``signoff run signoff/fmu_top.toml -j 8 --record --out build/signoff/fmu_top21``, every check, DRC included, on the unchanged partition:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 62 s
   PASS  mutants      2 of 2 items passed, 764 s
   PASS  lvs          7 of 7 items passed, 426 s
   PASS  drc          3 of 3 items passed, 1601 s
   figures: ... synth_cells=7282 cell_area_um2=2281.1 wire_length_um=3.849e+05 power_mw=423.97 period_ns=0.833 setup_slack_ns=0.007625 hold_slack_ns=0.010226
   SIGNOFF PASS fmu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The worst setup path at the unit's sign-off is ``u_slice_ne`` to ``u_combine.combined_bitmap[36]`` at +7.6 ps (+24.5 ps on ``key_valid`` in run 20): the partition's outputs are timed from its view, and the register tree's later root gives the unit's inputs from the partitions less room. The same path reads +65.3 ps in flat timing.
Port-register skew is 28.6 ps, register clock slew 31.3 ps and static IR drop 0.852%.
The lock was not compared in this checkout (outside the project's home), and ``record`` wrote the figures to ``runs/signoff.csv`` instead of comparing them.

Not run
=======

``make signoff`` has not run end to end on this commit. Its partition stages would be skipped on the same inputs as above, and every other step was run one by one on this build; the partition's sign-off ran again on this tree (SIGNOFF PASS, lock not compared outside the project's own checkout).
The insertion is 2.0 ps under its limit, and ``key_valid`` at the unit's ECO reading is +9.2 ps with no cell left to swap.
