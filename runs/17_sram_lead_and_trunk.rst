==========================================================
Run 17: the SRAMs' clock lead, the trunk, and make signoff
==========================================================

Run 16's pair read SIGNOFF PASS at both levels but missed three flat clock figures at SS: insertion 596.5 ps against 595, skew across partitions 117.4 ps against 100, and the west partitions' offsets from the unit's mean, 27.7 and 27.9 ps against 25.

Diagnosis
=========

Read from run 16's flat clock table (``build/flat16c``, late arrivals at SS with derate and driver) and from clock paths of the routed partition and unit:

- The skew across partitions is taken between any sink of one partition and any sink of another, so it cannot go below one partition's own span.
  In ``u_slice_nw`` that span ran from the lane 7 SRAM's clock pin at 489.5 ps to ``u_group1.key_q[68]`` at 596.2 ps (106.7 ps).
  The 12 SRAMs, hung on the net ahead of their nearest clock gate, arrived 489.5 to 533.1 ps, 19 to 63 ps ahead of the partition's mean (552.5 ps); the earliest register arrived at 517.5 ps.
- The trunk to ``u_slice_nw`` and ``u_slice_sw`` arrived 16 ps after the east pair (226.7 against 210.6 ps at SS, no derate), behind three ``BUFx2`` delay cells that the tree's trunk levelling had put ahead of their root on wire estimates that read the long east branch as too slow.
  The west pair's latest registers thus set the insertion, and their means the offsets.
- The partition's latest registers, three of ``u_group1.key_q`` on a split leaf 83 um from the repeater that feeds it, arrived 67 ps after the partition's mean in the partition's own routed timing, where the tree's estimates had put the latest register 25 ps after it. They were not changed in this run.

Changes (commit 2b95d3e)
========================

- Partition tree (``flow/rule_slice/cts_finish.tcl``, ``hold_sram_clock_lead`` in ``flow/lib/sram_clocks.tcl``): after the balance, each SRAM that leads the register mean at SS by more than ``SLICE_SRAM_LEAD`` (35 ps) gets a ``BUFx2_ASAP7_75t_L`` delay cell ahead of its clock buffer, one a round.
- Unit ECO (``flow/fmu_top/eco.tcl``): ahead of the setup swaps, the tree cells that clock only late partition pins go to their SLVT twins, from the top down, until the pins lie within ``TOP_ECO_TRUNK_TOLERANCE`` (4 ps) at SS. No cell moves and no wire changes.

Commit 761ebd3 then runs the partition's sign-off beside the top's build in ``make signoff`` and pins the top's stages there to 8 threads.

Partition build
===============

``make slice-final`` (7 threads) from the placed database of run 14, whose stages' inputs were unchanged (stamps); the tree, routing and final stages ran again (CTS 199 s, route 3,339 s, final 317 s).

.. code-block:: text

   Clock tree: g_lane\[1\].u_lane.u_ram.u_macro clocked 52.3 ps ahead of the register mean at WC, delay cell 2 added
   Clock tree: g_lane\[4\].u_lane.u_ram.u_macro clocked 53.2 ps ahead of the register mean at WC, delay cell 4 added
   Clock tree: g_lane\[1\].u_lane.u_ram.u_macro clocked 35.7 ps ahead of the register mean at WC, delay cell 6 added
   Clock tree: g_lane\[1\].u_lane.u_ram.u_macro clocked 18.0 ps ahead of the register mean at WC
   Clock tree at WC: register mean 570.5 ps, earliest 534.4, latest 595.7, spread 61.3 ps, port registers 427, worst port offset 20.9 ps
   [INFO RSZ-0032] Inserted 935 hold buffers.        (global route; 890 in run 14)
   Stage 6_final: WC setup worst slack 39.2 ps       (20.1 in run 14)
   Stage 6_final: BC hold worst slack 3.6 ps         (1.8 in run 14)
   Stage 6_final: 15473 cells (taps and fill aside), 2111 hold buffers, 73624 taps and fill

Eight delay cells went in ahead of six SRAMs (lanes 0, 1, 3, 4, 7 and 10); the register spread stayed at 61.3 ps on the estimates.

Partition sign-off
==================

``signoff run signoff/rule_slice.toml -j 6`` inside ``make signoff`` (``build/signoff/rule_slice``), and again with ``--record`` (``build/signoff/rule_slice17r``) for ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed, 1186 s
   SIGNOFF PASS rule_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   figures: setup_slack_ns=0.031074 hold_slack_ns=0.003612 port_skew_ns=0.019619 clock_skew_ns=0.077857 clock_slew_ps=32.02 ir_drop_pct=0.563

Setup at SS went from +20.1 to +31.1 ps and hold at FF from +1.8 to +3.6 ps.

Flat clock check on the new partition and run 16's unit
=======================================================

Before the unit was rebuilt, ``make clock-insertion FLAT_CLOCK_CORNERS=SS`` ran on the new partition with a copy of run 16's unit after the new ECO round (``make top-eco`` on a copy of run 16's build; the trunk step swapped ``clk_delay_0`` to ``clk_delay_2`` and the pins' spread went from 14.5 to 3.8 ps at SS, hold at FF stayed +15.5 ps).
That pair was never signed off; it shows the two changes alone:

.. code-block:: text

   | u_slice_nw | 2197 | 497.4 | 537.5 | 584.9 | 502.5 |
   | insertion, clk to the latest register (u_slice_se/u_group1.key_q[68]$_DFF_P_/CLK) | 586.9 | 595 | PASS |
   | skew across partitions | 89.5 | 100 | PASS |
   | trunk to u_slice_nw/clk | 216.8 | 255 | PASS |
   | trunk to u_slice_ne/clk | 212.1 | 255 | PASS |
   | offset of u_slice_nw mean from the top's | 13.7 | 25 | PASS |
   | offset of u_slice_se mean from the top's | 16.0 | 25 | PASS |

Unit build and make signoff
===========================

``make signoff FLAT_RUN=run17`` at commit 761ebd3, in the build folder that held the partition above; its partition stages were current, so it skipped them (``== cts: inputs unchanged, skipped`` and so on), ran the partition's sign-off beside the unit's build, and rebuilt the unit from synthesis on the new partition views with 8 threads (global route 31:43, detailed route 47:26).

.. code-block:: text

   4_cts WC: trunk at nw ne sw se 245.2 250.1 245.2 250.2 ps, spread 5.0 ps
   5_1_grt WC: worst setup slack -11.3 ps, TNS -11.3 ps, worst hold slack 32.6 ps, TNS 0.0 ps
   5_1_grt WC: trunk at nw ne sw se 231.6 204.0 231.6 204.2 ps, spread 27.5 ps
   6_final WC: worst setup slack 13.0 ps, TNS 0.0 ps, worst hold slack 16.7 ps, TNS 0.0 ps
   6_final WC: trunk at nw ne sw se 217.5 199.2 217.5 200.3 ps, spread 18.3 ps
   ECO trunk after clk_delay_2 to SLVT: u_slice_nw 206.9, u_slice_ne 199.2, u_slice_sw 206.9, u_slice_se 200.3 ps, spread 7.7 ps
   ECO trunk after clkbuf_0_clk_trunk to SLVT: u_slice_nw 200.6, u_slice_ne 199.2, u_slice_sw 200.6, u_slice_se 200.3 ps, spread 1.4 ps
   ECO after: WC setup worst slack 13.0 ps (scan_en held at 0), BC hold worst slack 10.5 ps, 0 cells swapped
   6_final WC: partition registers 495.8 ps, unit registers 485.8 ps, offset 10.0 ps
   6_final WC: port register skew 32.6 ps at u_intake.intake_desc[9]$_DFF_P_/CLK, 0 of 330 port registers over 41.65 ps
   6_final: worst register clock slew 40.5 ps at u_rule_buffer.wr_data[95]$_DFF_P_/CLK, SS and FF
   6_final: 0 slew, 0 capacitance violations against the Liberty limits
   6_final: 14094 cells without taps and fill, 2800 hold buffers

As in run 16, the trunk levelled at the tree came out of routing with the west pair late (18.3 ps at SS); the ECO round swapped the three delay cells, the trunk root and its first buffer to SLVT (five cells) and left 1.4 ps between the pins.
Hold at FF went from +15.5 ps (run 16) to +10.5 ps, since the west partitions' registers are now clocked earlier.

Unit sign-off
=============

``signoff run signoff/fmu_top.toml -j 8`` inside ``make signoff`` (``build/signoff/fmu_top``), every check, DRC included:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 68 s
   PASS  clocks       16 of 16 items passed, 334 s
   PASS  lvs          7 of 7 items passed, 774 s
   PASS  drc          3 of 3 items passed, 3001 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: cell_area_um2=2175.3 wire_length_um=3.8635e+05 power_mw=423.89 setup_slack_ns=0.00846 hold_slack_ns=0.014524
   SIGNOFF PASS fmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The worst setup path at SS is ``key_desc[55]`` to ``u_intake.intake_desc[55]`` (+8.5 ps); port-register skew 32.8 ps, register clock slew 32.0 ps, drop 0.852%.
This run was not recorded with ``--record``, so ``runs/signoff.csv`` keeps run 16's figures for the unit (the record check found this run's figures within its tolerances of them) and run 17's for the partition.

The rest of ``make signoff``
============================

.. code-block:: text

   PASS: four-state
   vt_share: unit SLVT 454 of 75932 cells, 0.60% against at most 32.00%: PASS
   == flat timing func SS: exit 1
   == clock insertion SS: exit 0
   == clock insertion FF: exit 0
   Error: break_top_chain.tcl, 25 no scan flop drives a partition's scan_in[0]
   == signoff: these steps failed:
     make --no-print-directory flat-timing
     make --no-print-directory check-own-bad
   make signoff exit 2

The scan shift check passed on both levels, and ``check-flat-bad`` failed each bad input as it must.
``check-own-bad`` stopped in its generator for the unit: since run 15 each partition chain starts at a ``scan_head`` register whose output reaches the partition pin through an inverter or a placement buffer, and the generator looked only at the pin's direct driver.
It now walks back through buffers and inverters (``tests/bad/break_top_chain.tcl``); ``make check-own-bad`` run alone afterwards left ``scan_head[2]`` open, and the scan shift check failed on it, as did every other bad input.
The whole target took 3 hours 7 minutes.

Flat timing and clock insertion
===============================

``make flat-timing FLAT_OUT=build/flat17 FLAT_RUN=run17`` and ``make clock-insertion FLAT_OUT=build/flat17c`` on the run-17 pair, beside the unit's sign-off; ``make signoff`` ran both again into ``build/flat`` at its end.

.. code-block:: text

   insertion, clk to the latest register (u_slice_se/u_group1.key_q[68]$_DFF_P_/CLK) | 588.4 | 595 | PASS
   skew across partitions                   | 92.7 | 100 | PASS
   trunk to u_slice_nw/clk                  | 215.0 | 255 | PASS
   trunk to u_slice_ne/clk                  | 212.8 | 255 | PASS
   offset of u_slice_nw mean from the top's | 15.3 | 25 | PASS
   offset of u_slice_se mean from the top's | 20.6 | 25 | PASS
   FF: offsets 4.4, 20.2, 4.4 and 21.6 ps against 25, PASS; skew 73.3 ps, reported

Every port path of every instance and every path inside the partitions met at SS and FF in func and shift: least input setup +71.7 ps at SS (``u_slice_nw``), least output hold +31.45 ps at FF (``u_slice_sw``), inside the partitions +40.2 ps setup at SS and +3.61 ps hold at FF.
Inside the top, setup at SS misses by 6.26 ps:

.. code-block:: text

                 534.74  534.74   clock network delay (propagated)
                 375.00  909.74 v input external delay
  17.47   22.96   35.72  953.41 v wire9315/Y (BUFx16f_ASAP7_75t_R)
  10.58  194.86  208.03 1181.62 v hold7516/Y (HB4xp67_ASAP7_75t_R)
   0.86   18.39   52.81 1245.99 v input293/Y (BUFx2_ASAP7_75t_L)
                 450.90 1283.90   clock network delay (propagated)
                          -6.26   slack (VIOLATED)

The input budget counts from the register nearest the flat session's mean (in ``u_slice_nw``, 534.7 ps late at SS), while ``u_intake.intake_desc[55]`` is clocked at 450.9 ps, and the hold cell placed at global route drives 10.6 fF at a 195 ps edge.
The unit's own session counts the budget from the unit's mean, where the ECO round read +13.0 ps as the worst setup path at SS.
This miss stands in ``signoff/pending``; run 16's miss on this input group was 2.1 ps (``key_data[1]``).
