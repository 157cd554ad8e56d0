=====================================================
Run 36: unit ECO round with scan paths timed for hold
=====================================================

Run 36 is the unit's ECO round and the later steps of ``make signoff`` on 6e1b2bc, run in run 35's build folder: the unit's ECO round (``make top-eco``), ``signoff run signoff/fmu_top.toml``, and the project's own checks in the order that the ``signoff`` target runs them.
The partition, its sign-off (SIGNOFF PASS, 28 checks) and the unit's stages from synthesis to the final stage are run 35's (d167fc2 and bc9feb3, run 35's record).
No partition input changed after d167fc2; the unit's flow files on 6e1b2bc differ from bc9feb3's only in the ECO round and its new margin, which no earlier stage reads.
It is not a release build.

Why run 35's round stopped
==========================

A copy of the round that reports hold with ``scan_en`` free before and after its swaps, run on run 35's routed unit, gave the path: ``scan_in[0]`` to ``scan_head[0]$_DFF_P_/SI``, +8.2 ps at FF before the round and -0.1 ps after it.
The round brought the clock of ``scan_head[0]`` 21.8 ps later at FF and that of the port's reference register (``u_context.g_entry[1].word[90]``) 13.5 ps later.
Both lie under the four delay cells above the register tree's root (``clk_delay_5`` to ``_8``), which the early-port step had taken to RVT, and under the root, which the FF offset step had; ``scan_head[0]`` alone lies under ``clk_balance_first_28``, ``_15`` and ``_7`` (6.5 ps more at FF), which the early-port step had also taken to RVT.
Those four cells lie above every unit register: the earliest port register stayed 43.1 ps before the mean across their swaps, and every unit register came later with them.
At SS they added about 34 ps to every unit register, which matches run 34's flat figures: the partitions' means 27.5 to 33.7 ps before the unit's, the latest unit register at 638.0 ps, and the flat reference of ``scan_in[1]`` 28.1 ps before the unit's sign-off reference in ``shift`` at SS (run 34's record).
The input step's guard and the take-back of input swaps time hold with ``scan_en`` held at 0, which leaves the scan inputs untimed, so neither could see or mend it.

Change (6e1b2bc)
================

- The early-port step undoes a swap that brings the earliest port register less than 0.5 ps closer to the mean.
- A last step, with ``scan_en`` free, swaps the LVT and SLVT cells of an input path short of ``TOP_ECO_HOLD_MARGIN`` (5 ps) of hold at FF or SS to their RVT twins, one cell at a time from the port, and undoes a swap that takes setup through the cell at SS below the setup margin.

The round in run 36:

.. code-block:: text

   ECO early ports: clk_delay_5 to RVT moves the mean with the registers (earliest 43.1 ps before it), undone
   (the same for clk_delay_6, _7, _8 and four cells of the combine's output tree)
   ECO early ports: 4 cells swapped to RVT, port registers from 29.2 ps before to 34.9 ps after the mean against 29 ps
   ECO inputs: 45 cells swapped, worst input path at SS 19.6 ps against a margin of 30 ps
   ECO input hold: path to scan_head[0]$_DFF_P_/SI at -4.9 ps (WC), input367 BUFx2_ASAP7_75t_L to RVT, setup through it 214.0 ps
   ECO input hold: path to scan_head[1]$_DFF_P_/SI at -2.2 ps (WC), input368 BUFx2_ASAP7_75t_L to RVT, setup through it 213.3 ps
   ECO input hold: 11 cells swapped to RVT, input hold at FF 5.2 ps, at SS 8.6 ps with scan_en free, against 5 ps
   ECO after: WC setup worst slack 16.6 ps (scan_en held at 0), BC hold worst slack 5.2 ps, 45 cells swapped

The other nine hold swaps take one or two SLVT hold buffers on seven ``key_desc`` paths, which the input step had just swapped to SLVT, back to RVT; those paths had read 1.8 to 2.6 ps of hold at FF.
The trunk and offset steps swapped the same cells as in run 35 (10 to SLVT, ``clk_registers_root`` to RVT).

Sign-off
========

.. code-block:: text

   SIGNOFF PASS fmu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   setup/func/SS 0.011092 ns, key_valid to u_intake.u_key_gate.u_icg/ENA
   hold/func/FF 0.01018 ns, scan_in[0] to scan_head[0]$_DFF_P_/SI
   hold/func/SS 0.015833 ns, scan_in[0] to scan_head[0]$_DFF_P_/SI
   port_skew/func/FF/clk 0.034935 ns (at most 0.04165), u_intake.intake_key[1]$_DFF_P_/CLK
   port_skew/func/SS/clk 0.029199 ns, u_combine.res_desc[31]$_SDFF_PN0_/CLK

Its ``levels`` check read the partition's report from run 35 in the same folder (SIGNOFF PASS), and its record check passed.
The lock check is not applicable in a clone outside the project's workspace.
The unit holds 15,037 cells with 522 SLVT (3.47%); the whole design 522 SLVT cells of 78,741 (0.66%, ``make check-vt``).

Own checks
==========

Four-state, scan shift on both levels, ``check-vt``, ``check-vt-bad``, ``flat-timing``, ``check-flat-bad`` and ``check-own-bad`` passed; ``clock-insertion`` failed at SS.

Flat timing, least slack over both levels:

.. code-block:: text

   func  SS setup  +6.45 ps key_valid to u_intake.u_key_gate.u_icg/ENA
   func  SS hold  +21.35 ps scan_in[0] to scan_head[0]$_DFF_P_/SI
   func  FF hold   +1.69 ps u_slice_se/u_input.in_key[55] to u_slice_se/u_group1.key_q[55]/D
   shift SS hold  +12.86 ps scan_in[0] to scan_head[0]$_DFF_P_/SI
   shift FF hold   +1.69 ps (the same partition path); the top's own least +8.26 ps, reg_wdata[7]

Each instance's least port slack in ``func`` (input and output, setup at SS, hold at FF):

.. code-block:: text

   instance    input setup  output setup  input hold  output hold
   u_slice_nw     +81.57       +447.43      +84.14      +31.26
   u_slice_ne    +103.79        +43.34      +96.17      +40.34
   u_slice_sw     +82.29       +444.29      +94.17      +28.50
   u_slice_se     +98.45        +38.60      +93.22      +39.08

Clock insertion at SS, against the specification's limits:

.. code-block:: text

   insertion, clk to the latest register (u_slice_nw/u_group0.grp_bitmap_q[6]/CLK)  622.1 ps  595  MISS
   skew across partitions                                                           140.9 ps  100  MISS
   trunk to the four partition pins                                        215.2 to 224.5 ps  255  PASS
   offsets of the partitions' means from the top's                           5.4 to 7.3 ps   25  PASS

The top's clock pins now lie from 448.4 ps (the counter SRAM's) to 598.4 ps, and each partition's from about 481 to 622 ps: both misses come from the partitions' own trees, which this run did not change.
The latest register lies about 398 ps after its partition's clock pin, and the skew figure (the latest pin of one partition against the earliest of another) is ``u_slice_nw``'s latest register against ``u_slice_ne``'s lane 6 SRAM clock pin at 481.2 ps; inside one instance the lane 6 SRAM is clocked about 138 ps before the latest register.
At FF the clock figures passed.

The routed unit is ``36_fmu_top_routed.png`` (``make top-image``); ``make slice-image`` on run 35's partition gave ``34_rule_slice_routed.png`` byte for byte, since the threshold round changes only masters.

A run of each level with ``--record`` (own ``--out``) in the same folder then renewed ``runs/signoff.csv``: ``rule_slice`` SIGNOFF PASS (27 checks, record not applicable in that run), setup +16.345 ps and hold +1.343 ps; ``fmu_top`` SIGNOFF PASS (28 checks, likewise), setup +11.092 ps and hold +10.18 ps.
