=====================================================
Run 32: release 1.1 build, flat clock insertion missed
=====================================================

Run 32 is ``make signoff`` in a clean clone at the same path as runs 24 and 28, with ``build`` linked to an empty folder.
It started at 00:23 on c64eb89 (characterized views, one partition view for build, sign-off and hand-off, the channel grid, the -40 ps global-route floor).
During the unit's detailed route the clone was moved to 5eba855, which changes only ``flow/fmu_top/eco.tcl`` (the early port registers and the clock-gate swap of run 31), so that the unit's ECO round ran the new steps; every other file the build read is the same in both commits.
It ended after 2 hours 48 minutes with every step passed but one, ``clock-insertion``, so release 1.1 is not made.

Partition
=========

The partition's synthesis netlist and its floorplan, placement, clock-tree, routed and final databases are bit for bit release 1.0's (run 28), and so are its final netlist, DEF and SPEF but for the date line.
The global-route database differs in bytes again (4900be7e... against run 28's fe0bad89... and run 24's 1c93dada...).
Its sign-off: SIGNOFF PASS, 29 checks, setup +14.982 ps at SS, hold +1.633 ps at FF, as in release 1.0.
``signoff run signoff/rule_slice.toml --release`` (own ``--out``): SIGNOFF PASS, 29 checks.

Unit
====

The unit's build follows run 31's on the new views figure for figure up to the ECO round: -15.8 ps at the tree stage, -36.7 ps at global route on the ``key_valid`` path to the key gate's enable, and port registers 56.7 ps before the mean after routing.
The ECO round then read:

.. code-block:: text

   ECO before: WC setup worst slack -6.9 ps (scan_en held at 0)
   ECO early ports: 3 cells swapped to RVT, port registers from 27.5 ps before to 34.8 ps after the mean against 29 ps
   ECO: path to u_intake.u_key_gate.u_icg/ENA at -6.9 ps, 1 cells swapped to SLVT: u_intake.u_key_gate.u_icg
   ECO after: WC setup worst slack 11.9 ps (scan_en held at 0), BC hold worst slack 8.6 ps, 11 cells swapped

The unit's sign-off in ``make signoff``: SIGNOFF PASS, 30 checks, DRC and LVS included, its ``record`` check within 2% of release 1.0's figures.
A run of its own with ``--record`` (own ``--out``) then renewed ``runs/signoff.csv``: setup +11.667 ps at SS, hold +8.978 ps at FF, port registers 33.2 ps before the mean at SS (``u_intake.intake_key[68]``, sign-off's bound 41.65 ps, the design plan's 30), clock skew 58.7 ps, static drop 0.852%, cell area 2,318.8 um\ :sup:`2` (2,281.1 in run 28), wire 388,225 um, power 424.08 mW.
The channel grid left all 1,862 free channel positions open (floorplan stage), and sign-off's DRC, LVS, grid and IR checks passed on it.

The project's checks
====================

Four-state, scan shift, ``check-vt`` (unit SLVT 463 of 77,048 cells, 0.60%), the bad-input checks and flat timing passed.
Flat timing meets every path at SS and FF in ``func`` and ``shift``; the least setup is +0.68 ps at SS inside the top, on ``key_valid`` to the key gate's enable (+16.97 ps on ``key_valid`` in run 28), and +15.47 ps inside the partitions; the least hold +1.63 ps at FF inside the partitions.

Clock insertion failed at SS:

.. code-block:: text

   | insertion, clk to the latest register (u_slice_se/u_group0.grp_bitmap_q[6]$_DFF_P_/CLK) | 616.9 | 595 | MISS |
   | skew across partitions | 78.8 | 100 | PASS |
   | trunk to u_slice_nw/clk | 262.2 | 255 | MISS |
   | trunk to u_slice_ne/clk | 264.3 | 255 | MISS |
   | offset of u_slice_ne mean from the top's | 16.6 | 25 | PASS |

The trunk is 55 to 58 ps longer than in run 28 (204.6 to 207.8 ps), and the insertion 60 ps (556.8 ps).
The tree stage already gave 264 to 266 ps to the partition pins against run 28's 245 to 252 ps, with the same cells in the trunk's part above the split.
The unit's output registers sit at the east edge in both runs (``u_combine.res_desc[1]`` at x = 443.7 um in run 28 and 442.7 um here), so their place alone does not explain it.
The partition views differ from run 28's in every arc but give the tree builder nearly the same clock pin (5.28 against 5.30 fF) and clock-tree arcs 3 ps longer, and the unit's placement, which the views steer, differs.
Why the tree builder and the balance made the trunk longer was not found in this session.

Against release 1.0
===================

.. list-table:: Run 32 against run 28 (release 1.0)
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 32
   * - partition model rows within the bounds (hand-off table)
     - 16 of 64
     - 63 of 64
   * - unit model rows within the bounds
     - 4 of 28
     - 22 of 28 (4 without a path)
   * - free M6 positions open in the channel
     - 1,596 of 1,862
     - 1,862 of 1,862
   * - unit sign-off setup at SS, hold at FF
     - +26.8, +13.4 ps
     - +11.7, +9.0 ps
   * - unit static drop (sign-off)
     - 0.852%
     - 0.852%
   * - flat least setup, top and partitions
     - +16.97, +15.47 ps
     - +0.68, +15.47 ps
   * - flat least hold
     - +1.63 ps
     - +1.63 ps
   * - least functional port slack, input setup / output setup / input hold / output hold
     - +63.8 / +108.0 / +91.5 / +33.2 ps
     - +88.5 / +42.4 / +102.3 / +15.1 ps
   * - insertion from the unit pin at SS
     - 556.8 ps
     - 616.9 ps (limit 595)
   * - trunk to the partition pins at SS
     - 204.6 to 207.8 ps
     - 262.2 to 264.5 ps (limit 255)
   * - skew across partitions at SS
     - 72.9 ps
     - 78.8 ps
   * - partition offsets from the top's mean, SS and FF
     - 9.6 to 12.8, 1.6 to 17.8 ps
     - 7.8 to 16.8, 9.2 to 20.5 ps
   * - port registers from the mean at SS (sign-off)
     - 31.8 ps
     - 33.2 ps
   * - unit hold buffers
     - 3,030
     - 3,036
   * - cells after routing (without taps and fill)
     - 76,861
     - 77,048
   * - SLVT share of the unit
     - 0.57% (441)
     - 0.60% (463)

Each instance's port slack is in *Partition constraint set*, section "Port slack at hand-over".

Hand-off and bars
=================

``make handoff`` on run 32's databases built and checked every view and then failed on the model bounds (1,093 s), as it must:

.. code-block:: text

   63 of 64 rows within the bounds, 1 outside, 0 without a path in either timing.
     outside: shift u_slice_sw output setup SS, +8.53 ps, kinder than flat by more than 5 ps
   22 of 28 rows within the bounds, 2 outside, 4 without a path in either timing.
     outside: func reg_out setup SS, +6.89 ps, kinder than flat by more than 5 ps
     outside: shift reg_out setup SS, +6.89 ps, kinder than flat by more than 5 ps

On release 1.0's databases the same three rows read 1.0 and 0.8 ps pessimistic (run 31), so they moved with the new unit; why was not looked for.
The unit abstract opened 3,720 free tracks over the partitions, 1,860 of them across the channel, and its check passed.
``make handoff-bad`` saw every bad case fail for its own reason, the new ones on the model bounds and the channel among them.
``signoff run signoff/fmu_top.toml --release`` (own ``--out``, on fa2607b with the renewed record): SIGNOFF PASS, 30 passed.
The hand-off views come from a build that did not pass every step, so they are not released.

The unit's routed layout is ``32_fmu_top_routed.png`` (``make top-image``); the channel between the partitions shows no M6.
