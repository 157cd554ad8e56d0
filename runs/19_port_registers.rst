==========================================
Run 19: the unit's port registers to 30 ps
==========================================

Run 18's unit read SIGNOFF PASS with a port-register skew of 32.8 ps at FF (32.6 at SS).
Sign-off's own bound at ASAP7 is 5% of the period, 41.65 ps, and the flow's figures judged against that too, but the design plan keeps every register on a port path within 30 ps of its level's mean arrival, since the partitions' port hold budgets count on it, and the build plan for this stage asks for the same.

Diagnosis
=========

A timing session on run 18's routed unit (both corners, its SPEF) listed the offset of each of the 330 port registers from the unit's mean arrival, with the cell driving its clock pin:

.. code-block:: text

   == WC mean 485.8: latest
       32.3 u_intake.intake_key[40]$_DFF_P_/CLK (clknet_4_3__leaf_u_intake.key_clk_group_0_buffer)
       32.6 u_intake.intake_desc[9]$_DFF_P_/CLK (clknet_4_3__leaf_u_intake.key_clk_group_0_buffer)
   over 30: 14 of 330
   == BC mean 305.1: latest
       32.8 u_intake.intake_desc[9]$_DFF_P_/CLK (clknet_4_3__leaf_u_intake.key_clk_group_0_buffer)
   over 30: 27 of 330
   earliest: -25.4 ps at SS, -10.7 ps at FF (u_combine.res_bitmap, leaves of the output clock)

Every port register over 30 ps was an ``u_intake`` register behind the key clock gate, on the split leaves that the tree's leaf pass had added (``BUFx12_ASAP7_75t_L``), and all lay late; none lay more than 25.4 ps early.

Change
======

``flow/fmu_top/eco.tcl``, between the trunk step and the setup swaps: while a port register lies more than ``TOP_ECO_PORT_TOLERANCE`` (29 ps: the plan's 30, less 1 for the sign-off reading) after the mean at SS or FF, the LVT or RVT buffers between its clock pin and the nearest clock gate are swapped for their SLVT twins, leaf first, one at a time; a swap that brings a port register more than the tolerance before the mean is undone.
Port registers are found as the flow's figures find them (``port_register_pins``).
No cell moves and no wire changes.

ECO on run 17's routed unit
===========================

``make top-eco TOP_CORES=8`` from the unit's database before the ECO round (``6_final_pre_eco.odb``), as in run 18:

.. code-block:: text

   ECO trunk: 5 tree cells swapped to SLVT
   ECO ports before: latest port register 32.8 ps after the mean (u_intake.intake_desc[9]$_DFF_P_/CLK), earliest 25.4 ps before it, SS and FF
   ECO ports after clknet_4_3__leaf_u_intake.key_clk_group_0_buffer to SLVT: latest 30.6 ps after the mean (u_intake.intake_key[23]$_DFF_P_/CLK), earliest 25.3 ps before it
   ECO ports after clknet_4_2__leaf_u_intake.key_clk_group_0_buffer to SLVT: latest 30.3 ps after the mean (u_intake.intake_key[26]$_DFF_P_/CLK), earliest 25.3 ps before it
   ECO ports after clknet_4_1__leaf_u_intake.key_clk_group_0_buffer to SLVT: latest 29.7 ps after the mean (u_intake.intake_desc[9]$_DFF_P_/CLK), earliest 25.3 ps before it
   ECO ports after clkbuf_2_0_0_u_intake.key_clk to SLVT: latest 27.3 ps after the mean (u_intake.intake_desc[9]$_DFF_P_/CLK), earliest 25.2 ps before it
   ECO ports: 4 buffers swapped to SLVT, port registers from 25.2 ps before to 27.3 ps after the mean against 29 ps
   ECO inputs: 6 cells swapped, worst input path at SS 28.7 ps against a margin of 30 ps
   ECO after: WC setup worst slack 28.7 ps (scan_en held at 0), BC hold worst slack 10.5 ps, 6 cells swapped
   6_final WC: port register skew -25.2 ps at u_combine.res_bitmap[59]$_SDFF_PN0_/CLK, 0 of 330 port registers over 41.65 ps
   6_final BC: port register skew 27.3 ps at u_intake.intake_desc[9]$_DFF_P_/CLK, 0 of 330 port registers over 41.65 ps

Flat timing and clock insertion
===============================

``make flat-timing FLAT_RUN=run19 FLAT_OUT=build/flat19`` and ``make clock-insertion FLAT_OUT=build/flat19`` on run 17's partition and this unit: every path met at SS and FF in func and shift.

.. code-block:: text

   | all | all | setup | 10.36 | met | key_valid | u_intake.u_key_gate.u_icg/ENA |            (func SS; 9.52 in run 18)
   | all | all | hold | 3.61 | met | u_slice_se/u_input.in_key[28]$_DFF_P_/QN | u_slice_se/u_group0.key_q[43]$_DFF_P_/SI |   (func FF)
   | top | inside | hold | 8.43 | met | reg_wdata[31] | u_reg_frontend.op_wdata[31]$_DFF_P_/D |            (shift FF)
   | insertion, clk to the latest register (u_slice_se/u_group1.key_q[68]$_DFF_P_/CLK) | 588.4 | 595 | PASS |
   | skew across partitions | 92.7 | 100 | PASS |
   | offset of u_slice_se mean from the top's | 20.8 | 25 | PASS |     (FF: 21.7)

The least instance input setup stays +71.74 ps and the least instance output hold +31.45 ps.

Unit sign-off
=============

``signoff run signoff/fmu_top.toml -j 10 --record --out build/signoff/fmu_top19``, every check, DRC included, on the partition of run 17:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 81 s
   PASS  clocks       16 of 16 items passed, 312 s
   PASS  lvs          7 of 7 items passed, 887 s
   PASS  drc          3 of 3 items passed, 2734 s
   figures: cell_area_um2=2175.3 wire_length_um=3.8635e+05 power_mw=423.89 period_ns=0.833 setup_slack_ns=0.024509 hold_slack_ns=0.013426
   SIGNOFF PASS fmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Port-register skew 27.3 ps (32.8 in run 18), setup +24.5 ps at SS, hold +13.4 ps at FF (+14.5), register clock slew 32.0 ps, drop 0.852%; ``runs/signoff.csv`` holds these figures.
``make check-vt``: unit SLVT 464 of 75,932 cells (0.61%).

This ECO step came after run 18's ``make signoff`` from an empty build folder, which ran the earlier round (commit 37dae28); ``make signoff`` has not run with this step.
