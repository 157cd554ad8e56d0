==================================================
Run 21: counter writes under a sustained stream
==================================================

*Roselite-FMU design review*, section "Weaknesses found later", listed one open case: under keys exactly four cycles apart a counter write waited for the first gap longer than four cycles, and the whole register port waited with it.
The plan expects every register access to the counter table within a few cycles.

RTL change (commit 54b2526)
===========================

An increment read its counter at stage 12, took the word into the write register at stage 13 and wrote at stage 14.
A counter write loads the same write register one edge before its write, and the word must never change at an edge at which the macro writes, so the write needed four idle stages (11 to 14), which a 4-cycle stream never leaves.

The increment now takes its read word into a register of its own at stage 13 (``count_next``, 64 flops behind a clock gate), loads the write register at stage 14 and writes at stage 15.
A counter write loads at a cycle with no increment at stages 11, 13, 14 or 15 and writes one cycle later; under keys four cycles apart that is the cycle after an increment's read, so the write waits at most four cycles.
When it writes the row that the in-flight increment counts, the increment keeps the written word in the write register and adds one to it (``overwritten``), so no increment is lost, as *Roselite-FMU interface*, section "When requests meet", states.
Two new assertions in ``fmu_top`` check that the register port never uses the macro in a cycle of an increment's read or write, and never changes the write word at an edge of an increment's load or write; the wrapper's ``write_data_stable`` assertion still holds on every bench run.

The interface guide now gives the bound: a counter or selector transfer completes within 12 ``mgmt_clk`` cycles under any key traffic when ``reg_req`` rises at least 6 cycles after the previous ``reg_ack``.
The bench's counters test runs 20 segments of keys exactly four cycles apart, matching, missing or mixed, and makes a selector read, a selector commit in every other segment, a counter read and a counter write in each; 15 of the writes hit the counter that the stream increments.

These commits are on the branch ``counter-write`` (54b2526 to 8b32f1e) and are not merged into main, for the reason given under "Outcome".

Function checks
===============

``signoff run signoff/fmu_top.toml --only lock,design,bench,coverage,mutants -j 4`` on 54b2526:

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

1. Global placement of the new netlist diverged, first in the placement without pins (GPL-0305, an invalid step length from an overflow of 0.14) and then in the main global placement after its timing-driven pass near an overflow of 0.29. Run 20's placement had also diverged, at 0.186, and been taken back to the placer's snapshot. The placer's own message names the step coefficient; at 1.02 instead of 1.05 it reached the 0.1 target (d0dfd4e, 9b20178).
2. That placement, spread to 0.1, drew the register core east (its ``COUNTER_HI`` register and clock gate to x = 292 um), and the tree builder hung the key clock gate, the selector macro and the counter table's word gate on one register-tree leaf 270 um across. The register tree came out 48 ps later (latest register 610 ps against 572 before the balance), and the trunk, levelled to it, 286 ps at SS against 245 to 250 in run 20, over the 255 ps budget.
3. With the register core in the west guide and global placement stopped at an overflow of 0.19 (b4c47d1), the tree and trunk came back: trunk 245.5 to 250.9 ps at the clock tree stage, port registers within 23.4 ps (SS) and 27.4 ps (FF). A placement with only the overflow stop gave a 303 ps trunk, and one with only the guide diverged again.

After routing, the partitions' registers lay 20.4 ps after the unit's at SS (10.2 in run 20), and flat timing missed on ``key_valid`` by 2.98 ps, because the flat input budgets count from the mean over every register, which the partitions dominate.
The ECO round now swaps trunk cells to SLVT while that offset exceeds ``TOP_ECO_TRUNK_OFFSET`` (10 ps, 8b32f1e):

.. code-block:: text

   ECO trunk offset before: partition registers 20.4 ps after the unit's
   ECO trunk after clk_delay_2 to SLVT, offset 10.9 ps: u_slice_nw 204.1, u_slice_ne 204.6, u_slice_sw 204.1, u_slice_se 205.1 ps, spread 1.0 ps
   ECO ports: 5 buffers swapped to SLVT, port registers from 19.5 ps before to 28.6 ps after the mean against 29 ps
   ECO after: WC setup worst slack 10.4 ps (scan_en held at 0), BC hold worst slack 13.3 ps, 107 cells swapped

Flat timing and clock insertion
===============================

.. code-block:: text

   | all | all | setup | 5.82 | met | key_valid | u_intake.u_key_gate.u_icg/ENA |           (func SS)
   | all | all | hold | 3.61 | met | u_slice_se/u_input.in_key[28]$_DFF_P_/QN | u_slice_se/u_group0.key_q[43]$_DFF_P_/SI |   (func FF)
   | insertion, clk to the latest register (u_slice_se/u_group1.key_q[68]$_DFF_P_/CLK) | 593.1 | 595 | PASS |
   | skew across partitions | 93.7 | 100 | PASS |
   | offset of u_slice_ne mean from the top's | 25.8 | 25 | MISS |     (FF)
   | offset of u_slice_se mean from the top's | 26.4 | 25 | MISS |     (FF)

Every flat path meets at SS and FF in func and shift.
At FF the east pair's clock pins lie 24 ps after the west pair's (their branch is one buffer over a long wire, the west branch mostly cells), and no cell on the east branch is left to swap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20 (main)
     - Run 21 (8b32f1e)
   * - flat setup at SS (``key_valid``)
     - +10.36 ps
     - +5.82 ps
   * - flat hold at FF
     - +3.61 ps
     - +3.61 ps
   * - insertion at SS
     - 588.4 ps
     - 593.1 ps
   * - skew across partitions at SS
     - 92.7 ps
     - 93.7 ps
   * - largest partition offset, SS / FF
     - 20.8 / 21.7 ps
     - 21.9 / 26.4 ps (MISS at FF)
   * - unit cells, hold buffers
     - 14,094, 2,800
     - 15,014, 3,065

Outcome
=======

The change stays off main: merged, it would turn run 20's complete ``make signoff`` into one with a failing clock-insertion step (the FF offsets of the east pair, 0.8 and 1.4 ps over the plan's 25 ps), and it leaves the least flat setup at +5.82 ps and the insertion 1.9 ps under its limit.
The next placement should shorten the east branch of the trunk at FF, for example with a buffer near the east pair on the branch, before the change is merged.
