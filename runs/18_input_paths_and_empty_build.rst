========================================================================
Run 18: the unit's input paths against the flat mean, and an empty build
========================================================================

Run 17's pair read SIGNOFF PASS at both levels and met every flat clock figure, but flat timing missed by 6.26 ps at SS inside the unit, on ``key_desc[55]`` to ``u_intake.intake_desc[55]``, and ``make signoff`` had not yet run from an empty build folder.

Diagnosis
=========

Read from run 17's unit sign-off (``timing/func/SS/setup.rpt``), its flat timing report and a timing session on run 17's routed unit (both corners, its SPEF, ``scan_en`` held at 0 for setup):

- Sign-off counts the unit's input budgets from the register nearest the mean of the unit's own registers (``u_context.g_entry[3].word[175]``, 520.0 ps at SS), since the partitions are macros there.
  The flat session counts them from the register nearest the mean over every register, the partitions' included (``u_slice_nw``, 534.7 ps): 14.7 ps later.
  The unit's sign-off read the path at +8.5 ps, so it missed flat by 6.26 ps; ``key_desc[13]`` (+11.7 ps at sign-off) lay close behind.
- Both paths run from the port buffer through a hold cell, ``HB4xp67_ASAP7_75t_R``, that drives 10.6 and 9.0 fF at edges of 195 and 170 ps (228 ps of delay at SS), into a ``BUFx2`` at the register.
  At FF the same paths had 100.0 and 102.1 ps of hold slack: the hold cells from the repair at global route are no longer needed at their full delay.
- The unit's ECO round had swapped nothing: its setup step works only while the worst path at SS is under 5 ps, and its own timing read ``key_desc[55]`` at +13.0 ps, 4.5 ps above sign-off.
- Only three input paths read under 40 ps in that session: the two above and ``key_valid`` to the key clock gate's enable (+28.7 ps), whose cells are already SLVT.

Change (commit 37dae28)
=======================

``flow/fmu_top/eco.tcl``: after the setup step, every input path at SS short of ``TOP_ECO_INPUT_MARGIN`` (30 ps, in ``flow/fmu_top/config.mk``) gets the same swaps of its LVT and RVT cells to their SLVT twins, each endpoint once.
The margin covers the partition offset limit (25 ps), which bounds how far the flat mean can lie after the unit's mean, and the 4.5 ps by which the round's own timing read the path above sign-off.
The twins share footprint and pins, so no cell moves and no wire changes.
The path swap is now one procedure that both steps call.

ECO on run 17's routed unit
===========================

``make top-eco TOP_CORES=8`` on run 17's unit, started from its ``6_final_pre_eco.odb`` (the database before run 17's round):

.. code-block:: text

   ECO before: WC setup worst slack 13.0 ps (scan_en held at 0)
   ECO trunk after clkbuf_0_clk_trunk to SLVT: u_slice_nw 200.6, u_slice_ne 199.2, u_slice_sw 200.6, u_slice_se 200.3 ps, spread 1.4 ps
   ECO trunk: 5 tree cells swapped to SLVT
   ECO inputs: path to u_intake.intake_desc[55]$_DFF_P_/D at 13.0 ps, 3 cells swapped to SLVT, now 116.8 ps: wire9315 hold7516 input293
   ECO inputs: path to u_intake.intake_desc[13]$_DFF_P_/D at 16.2 ps, 3 cells swapped to SLVT, now 117.5 ps: wire9320 hold7488 input247
   ECO inputs: path to u_intake.u_key_gate.u_icg/ENA at 28.7 ps has no cell left to swap
   ECO inputs: 6 cells swapped, worst input path at SS 28.7 ps against a margin of 30 ps
   ECO after: WC setup worst slack 28.7 ps (scan_en held at 0), BC hold worst slack 10.5 ps, 6 cells swapped
   6_final: 14094 cells without taps and fill, 2800 hold buffers
   Final: 0 routing violations after detailed routing

The trunk step swapped the same five cells as in run 17.
``key_valid`` stays short of the margin: its gate, buffers and port buffer are SLVT already.
The routed picture is byte for byte run 17's (``make top-image``), since only implant layers changed.

Unit sign-off
=============

``signoff run signoff/fmu_top.toml -j 8 --record --out build/signoff/fmu_top18``, every check, DRC included, on the partition of run 17:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 90 s
   PASS  clocks       16 of 16 items passed, 484 s
   PASS  lvs          7 of 7 items passed, 919 s
   PASS  drc          3 of 3 items passed, 3164 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: cell_area_um2=2175.3 wire_length_um=3.8635e+05 power_mw=423.89 period_ns=0.833 setup_slack_ns=0.024236 hold_slack_ns=0.014524
   SIGNOFF PASS fmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS went from +8.5 to +24.2 ps; the worst path is now ``key_valid`` to ``u_intake.u_key_gate.u_icg`` (ENA), then ``u_combine.combined_sel[0]`` to the counter SRAM (+34.9 ps) and ``key_desc[11]`` (+41.8 ps).
Hold at FF stayed +14.5 ps.
``runs/signoff.csv`` now holds this run's unit figures; ``make check-vt`` reads the unit's SLVT share as 460 of 75,932 cells (0.61%).

Flat timing and clock insertion
===============================

``make flat-timing FLAT_RUN=run18 FLAT_OUT=build/flat18`` and ``make clock-insertion FLAT_OUT=build/flat18`` on run 17's partition and this unit:

.. code-block:: text

   | all | all | setup | 9.52 | met | key_valid | u_intake.u_key_gate.u_icg/ENA |          (func SS)
   | u_slice_nw | inside | setup | 40.42 | met | ... u_ctrl.clr_we ... | ... g_lane[11].u_lane.u_ram.u_macro/addr_in[2] |
   | all | all | hold | 3.61 | met | u_slice_se/u_input.in_key[28]$_DFF_P_/QN | u_slice_se/u_group0.key_q[43]$_DFF_P_/SI |   (func FF)
   | top | inside | hold | 8.43 | met | reg_wdata[31] | u_reg_frontend.op_wdata[31]$_DFF_P_/D |          (shift FF)
   == flat timing func SS: exit 0
   == flat timing func FF: exit 0
   == flat timing shift SS: exit 0
   == flat timing shift FF: exit 0
   | insertion, clk to the latest register (u_slice_se/u_group1.key_q[68]$_DFF_P_/CLK) | 588.4 | 595 | PASS |
   | skew across partitions | 92.7 | 100 | PASS |
   | offset of u_slice_se mean from the top's | 20.6 | 25 | PASS |

Every path met at SS and FF in func and shift.
The least setup is inside the unit, ``key_valid`` at +9.52 ps: the 14.7 ps shift of the flat reference takes most of its +24.2 ps at sign-off, and the ECO round has no cell left to swap on it.
The least input setup of an instance port is +71.74 ps (``u_slice_nw``), the least hold +3.61 ps at FF inside the partitions, as in run 17.
The clock figures are run 17's, since the ECO left the trunk as run 17's round had.
The ``flat_timing`` row left ``signoff/pending``.

make signoff from an empty build folder
=======================================

``make signoff FLAT_RUN=fresh18`` in a fresh clone with an empty build folder, started at commit b6e6286 at 12:32 UTC, from synthesis of both levels, with the default thread counts (7 for the partition's stages, 8 for the unit's, sign-off on 6 and 8).
At 14:55, during the unit's detailed route, the clone was moved to commit 37dae28 (``git pull --ff-only``); the two commits differ in the unit's ECO script, one ``flow/fmu_top/config.mk`` variable that only that script reads, the flow README, ``signoff/pending`` and ``runs/signoff.csv``.
Every step after the unit's detailed route (its final stage, the ECO round, both sign-offs' reading of the pending list and record, and the own checks) thus ran on 37dae28, and the steps before it read no changed file except ``flow/fmu_top/config.mk``, whose added variable only the ECO round reads.
The target ended at 16:40 UTC, after 4 hours 8 minutes:

.. code-block:: text

   == synth: 55 s    == floorplan: 76 s    == gpl: 229 s    == place: 106 s
   == cts: 141 s     == route: 3180 s      == final: 237 s
   SIGNOFF PASS rule_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   ECO inputs: 6 cells swapped, worst input path at SS 28.7 ps against a margin of 30 ps
   PASS  record       19 of 19 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3451 s
   SIGNOFF PASS fmu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS: four-state
   vt_share: unit SLVT 460 of 75932 cells, 0.61% against at most 32.00%: PASS
   == flat timing func SS: exit 0      (least setup +9.52 ps, key_valid)
   == flat timing func FF: exit 0      (least hold +3.61 ps, inside u_slice_se)
   == flat timing shift SS: exit 0
   == flat timing shift FF: exit 0
   == clock insertion SS: exit 0
   == clock insertion FF: exit 0
   check-flat-bad: every bad case failed for its own reason
   check-own-bad: every bad input failed
   == signoff: every step passed

The lock check reads "not applicable" in such a clone, which has no locked limits beside it to compare with; it passed in the project's own tree on both levels (run 17, and the unit's sign-off above).
The results repeat those of the build folder above: the partition's synthesis netlist and its placed, clock-tree and final databases are byte for byte the same, its GDS has the same geometry (KLayout's layout compare) and differs only in the write dates; the unit's synthesis netlist, placed and clock-tree databases are the same bytes, its databases from global route on differ in bytes (not traced further) with the same figures in every stage report compared, its final netlist is the same and its SPEF differs only in the date line; sign-off's figures at both levels equal those recorded (the record check compared the unit's 19 figures with ``runs/signoff.csv`` and passed).
