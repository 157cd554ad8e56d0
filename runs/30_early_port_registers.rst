=======================================
Run 30: the unit's early port registers
=======================================

Run 28's unit reads a port-register skew of 31.8 ps at SS (``u_intake.intake_key[105]``), 1.8 ps over the design plan's 30 ps, though within sign-off's 41.65 ps.
The ECO round moves only late port registers, so this run looked for the cause of the early side in the unit's tree stage and tried one change there at two settings.
The partition was not touched.

Cause
=====

``make top-port-paths`` (new in this run) lists every port register's offset from the unit's mean register arrival at SS and FF, groups them by leaf driver and traces the clock path of the earliest, the latest and ``intake_key[105]``.
It was run on copies of run 28's tree database (clock wire estimate of the tree stage) and final database (its SPEF at both corners).
On the final database it gives sign-off's figure, and 33 port registers lie more than 30 ps before the mean at SS, none at FF:

.. code-block:: text

   6_final: leaves with a port register more than 20 ps from the mean at SS (port registers, earliest, latest)
     clkbuf_4_8__f_u_intake.key_clk      BUFx12_ASAP7_75t_L   (97.4, 217.5)    8  -31.8  -31.1
     clkbuf_4_10__f_u_intake.key_clk     BUFx12_ASAP7_75t_L   (102.8, 224.2)  15  -31.6  -29.8
     clkbuf_4_11__f_u_intake.key_clk     BUFx12_ASAP7_75t_L   (102.2, 224.8)  12  -31.2  -30.0
     clkbuf_4_9__f_u_intake.key_clk      BUFx12_ASAP7_75t_L   (99.5, 220.7)   11  -30.4  -29.0
     clknet_4_14__leaf_u_intake.key_clk_group_1_buffer     (91.3, 209.9)       3  -29.3  -29.3
     clkbuf_4_8_0_u_combine.output_clk   BUFx12_ASAP7_75t_L   (444.1, 218.6)   6  -25.4  -25.2
     ...

The early registers are the key clock gate's unsplit leaves, the four children of ``clkbuf_2_2_0_u_intake.key_clk``.
Their path from ``clk_registers_root`` (224.5, 213.4) runs west through ``clkbuf_0_clk_registers``, ``clkbuf_1_0_0_clk_registers``, a repeater and ``clkbuf_leaf_1_clk_registers`` to the gate at (66.9, 220.2), then down three levels of the gate's own tree, seven ``BUFx12_ASAP7_75t_L`` stages and the ICG below the root with no delay cell, and about 220 um of wire ahead of the gate.
The ungated registers that set the mean sit behind the register root's chain of five balance cells (``clk_balance_first_*``, ``BUFx2_ASAP7_75t_L``).
The branch above the gate holds no balance cell, because ``clknet_leaf_1_clk_registers`` also clocks the selector's SRAM and the balance leaves every subtree with a macro below alone.

The leaves are not sized up, since every leaf on the list is the tree's ``BUFx12_ASAP7_75t_L``, and the four early leaves are not split groups.
They come out early because the tree stage's clock wire estimate (0.025 kOhm and 0.21 fF per um) reads long ``BUFx12`` stages slower than routing makes them, while a delay cell chain keeps its delay:

.. list-table:: ``intake_key[105]`` at SS, run 28, tree estimate against final SPEF (ps)
   :header-rows: 1

   * - Stage output
     - Tree stage
     - Final
     - Change
   * - ``clk_registers_root`` (common to every register)
     - 193.4
     - 156.7
     - -36.7
   * - ``u_intake.u_key_gate.u_icg``
     - 406.4
     - 350.7
     - -55.7
   * - ``clkbuf_4_8__f_u_intake.key_clk``
     - 513.7
     - 449.3
     - -64.4
   * - register clock pin
     - 515.1
     - 451.0
     - -64.1
   * - mean register arrival
     - 535.0
     - 482.9
     - -52.1

Below the root, each stage of this path, the ICG included, lost 2.0 to 5.6 ps between the estimate and the SPEF, while each balance cell on the ungated path to ``u_intake.ready`` lost 0.1 to 0.7 ps.
The gate's unsplit leaves thus lay 19.9 ps before the mean in the tree stage, inside the balance's port target of 25 ps, where the balance stopped ("targets met after 0 rounds"), and 31.8 ps before it after routing.
The output gate's leaves (``u_combine.output_clk``) moved the same way, from 13.4 to 18.7 ps early to 21.4 to 25.4 ps early.
Run 28's global route already read the earliest port register 27.4 ps early (``u_combine.res_desc[63]``).

Trial: delay cells on the early subtrees
========================================

``cts_finish.tcl`` got a step after the lifts (commit 36a6bdf): every highest subtree without a macro whose registers all lay more than 15 ps (``TOP_PORT_EARLY_TARGET``) before the mean at SS, a port register among them, got a ``BUFx2_ASAP7_75t_L`` at its top, and a round was undone unless it brought the earliest port register at least 1 ps nearer the mean with the latest within 25 ps.
The first round put 14 cells in place, one of them ahead of ``clkbuf_2_2_0_u_intake.key_clk``; the second round's one cell was undone.
The trial's tree stage and global route were run in this run's own build folder on 4 threads, from run 28's placement.
For the comparison at global route, run 28's tree database was taken through the same global route on 4 threads, and every figure equalled run 28's own (its build ran on 8 threads).
The tree stage itself repeated run 28's log up to the new step.

.. list-table:: Tree stage and global route, the stages' own figures (ps)
   :header-rows: 1

   * - Figure
     - Run 28, tree
     - Trial, tree
     - Run 28, global route
     - Trial, global route
   * - earliest port register at SS
     - -25.8 (``scan_head[1]``)
     - -16.4 (``u_spine.west_bitmap[46]``)
     - -27.4 (``u_combine.res_desc[63]``)
     - -29.0 (``u_combine.res_bitmap[10]``)
   * - latest port register at FF
     - +22.3 (``intake_key[100]``)
     - +21.5 (``intake_key[100]``)
     - +28.6 (``intake_key[100]``)
     - +31.7 (``intake_key[100]``)
   * - setup at SS, ``scan_en`` held at 0
     - -1.3
     - +1.8
     - -2.9
     - -8.6 (TNS -17.0)
   * - hold at SS, at FF
     - +10.6, +9.6
     - +10.6, +9.6
     - +48.3, +18.5
     - +47.9, +21.0
   * - partition registers after the unit's, SS and FF
     - -1.3, +2.2
     - -2.4, +1.6
     - -3.8, +0.5
     - -10.1, -4.8
   * - trunk at SS, nw ne sw se
     - 245.2 251.5 245.3 251.6
     - the same
     - 222.0 192.7 222.1 192.9
     - 237.7 226.6 238.0 226.8
   * - trunk spread at SS, at FF
     - 6.5, 30.5
     - 6.5, 30.5
     - 29.4, 0.3
     - 11.4, 16.8
   * - hold buffers, cells
     - 1,441, 11,707
     - 1,459, 11,738
     - 3,030, 15,047
     - 3,115, 15,138

On the tree estimate, ``make top-port-paths`` read the trial's port registers from 16.0 ps before the mean to 13.9 ps after it at SS, against 24.4 before and 15.0 after for run 28's tree database, and ``intake_key[105]`` 2.7 ps before it, against 19.9.
The stage's own figure for the latest port register at FF was +21.5 ps, against +22.3 in run 28, so the trial moved no port register later than +30 ps in the tree stage.

At global route the trial lost what it gained: the earliest port register read 1.6 ps further from the mean than run 28's, now in the output gate's subtrees, which the 15 ps target had left alone where some of their registers lay nearer the mean.
The latest port register at FF read 31.7 ps, over 30 ahead of the ECO round's swaps, and setup 5.7 ps worse.
The global-route balance met the unit's registers 10.5 ps after the partitions' (``FLW-0502``, tolerance 10 ps; run 28: 5.0 ps) with no delay cell ahead of their root to take out.
The trunk's cells and their placement are the trial's as run 28's, yet the trunk read 15.7 to 33.9 ps later at SS on global-route parasitics and the unit's mean 31.2 ps later, so the route of the shared clock nets changed with the 14 cells and 18 hold buffers; why was not looked for.
The skew across partitions needs flat timing on a routed unit and was not measured; the partitions' offset at global route is the only figure for it here.

A second trial set ``TOP_PORT_EARLY_TARGET`` to 18 ps on the make command line, with the same code.
It put 8 cells in two rounds, four of them ahead of the key gate's four unsplit leaves (``clkbuf_4_8`` to ``clkbuf_4_11``) and four ahead of balance cells, and left the output gate's subtrees alone.

.. list-table:: Trial at 18 ps against run 28, the stages' own figures (ps)
   :header-rows: 1

   * - Figure
     - Run 28, tree
     - 18 ps, tree
     - Run 28, global route
     - 18 ps, global route
   * - earliest port register at SS
     - -25.8 (``scan_head[1]``)
     - -18.3 (``u_combine.res_desc[2]``)
     - -27.4 (``u_combine.res_desc[63]``)
     - -26.1 (``u_combine.res_desc[2]``)
   * - latest port register at FF
     - +22.3
     - +22.0
     - +28.6
     - +21.7
   * - setup at SS, ``scan_en`` held at 0
     - -1.3
     - -1.6
     - -2.9
     - -26.9 (TNS -26.9)
   * - hold at SS, at FF
     - +10.6, +9.6
     - +10.6, +9.6
     - +48.3, +18.5
     - +43.1, +18.0
   * - partition registers after the unit's, SS and FF
     - -1.3, +2.2
     - -1.8, +1.9
     - -3.8, +0.5
     - -8.2, -3.0
   * - trunk at SS, nw ne sw se
     - 245.2 251.5 245.3 251.6
     - the same
     - 222.0 192.7 222.1 192.9
     - 233.9 222.9 233.8 223.1
   * - hold buffers, cells
     - 1,441, 11,707
     - 1,450, 11,723
     - 3,030, 15,047
     - 3,056, 15,082

At global route both port figures improved, the earliest by 1.3 ps and the latest at FF by 6.9 ps, but setup fell to -26.9 ps on one endpoint, 3.1 ps above the stage's floor of -30, and the unit's registers again read 11.0 ps after the partitions' before the global-route balance (``FLW-0502``).
The trunk read 11.9 to 30.2 ps later at SS with the same cells, as in the first trial.
The endpoint that lost setup was not identified.

The step was taken back out (commit 3d4ae6e), so the flow builds the tree as run 28 did.

Why the early side stays
========================

The cause lies in the clock wire estimate, which was fitted to one tree's global-route mean and reads the gated subtrees' long ``BUFx12`` stages about 12 ps slow against the final extraction.
A delay ahead of the key gate's early leaves is the fix at that cause, and on the estimate it cleared them by 17 ps.
At 15 ps the trial's global route did not show the gain and cost setup, the late side at FF and the partitions' offset; at 18 ps it gained on both port figures but cost 24 ps of setup at global route.
Without a detailed route, neither trial shows the routed figure that the design plan judges, so the step does not stay in the flow.
Run 28's unit stays as it is, 1.8 ps over the design plan's 30 ps on the early side, and within sign-off's bound.

Not run or unchecked
====================

- Detailed route, the final stage, the ECO round, sign-off, flat timing and clock insertion were not run on either trial, so its effect on the routed port registers, on the skew across partitions (72.9 ps in run 28) and on sign-off is unknown.
- A smaller leaf cell in place of a delay cell was not tried.
- ``make top-port-paths`` on a global-route database was tried with the stored route guides (``read_guides``, ``estimate_parasitics -global_routing``), and its figures (unit mean 356.5 ps against the stage's 536.0) did not match the stage's own, so no global-route figure here comes from it. That mode was not kept.
- The trunk's later global-route arrivals in the trial were not traced to a net.
