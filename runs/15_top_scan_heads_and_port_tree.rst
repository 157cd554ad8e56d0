==================================================================
Run 15: partition chain heads in the RTL, the top's port-register tree
==================================================================

The partition is run 14's (commit e45369c), unchanged: its RTL did not change and its database and views were reused.
Only the top was rebuilt.

Diagnosis
=========

Run 14's top failed sign-off on four items: equivalence and the RTL check on the eight partition ``scan_in`` pins, port-register skew (44.5 ps against 41.65 at SS), setup (-12.4 ps into ``u_combine.res_desc[51]``) and one register's clock slew (67.4 ps against 60 at TT on ``u_spine.se_wr_en``).

Scan heads
----------

The scan stitch had headed each partition chain with the nearest free top flop and rewired the partition's ``scan_in`` pin to its output, which neither the RTL nor ``[[inserted]]`` (ports only) states.
The RTL now carries that register: ``scan_head[k]`` in ``fmu_top`` takes ``scan_in[k]`` and drives the partition's pin, and the stitch makes it the chain's first scan flop with ``SI`` on its ``D`` net (commit b1bfa69).
Reason for the change after the freeze: sign-off of run 14, equivalence and RTL check.
On that RTL, ``signoff run signoff/fmu_top.toml --only bench,coverage`` and ``--only mutants`` passed (mutants: the one known control survivor of run 05), and ``make check-scan-top`` shifted every chain of the placed top (chains 0 to 7 two stages long).

Port-register skew and the setup miss
-------------------------------------

Register clock arrivals of the run-14 top at SS were dumped three ways: on the routed database with its SPEF, on placement estimates with the tree stage's wire values, and on a fresh global route of the global-route database.
Relative to each set's own mean, the result registers moved most:

.. code-block:: text

   group                     registers   routed minus global route   routed minus placement estimate
   u_combine.res_desc           64            -37.8 ps                      -35.7 ps
   u_combine.res_bitmap         64            -38.0 ps                      -34.5 ps
   u_intake.intake_key         116             -5.3 ps                       -3.7 ps
   u_context.g_entry           792             -0.7 ps                       +4.7 ps

The clock path to ``res_desc[15]`` showed why:

.. code-block:: text

   routed:    1    5.6   89.3   58.5 1190.2 ^ u_combine.u_output_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   estimate:  1    9.5  148.3   85.2 1225.4 ^ u_combine.u_output_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

The tree builder had put the output gate's first buffer at its registers, 41.6 um from the gate, and the ``ICGx1`` driving that wire read 26.7 ps slower on the estimate than after routing.
The balance, struck on the estimate, left all 128 result registers early after routing; that was both the port-skew miss and, through the early capture clock, the setup miss into ``res_desc[51]``.
Every other gate of the top drove its first buffer within 4 um.

Tree changes (commits 819ca3f and 1094204)
==========================================

- A clock gate whose output reaches a load more than 10 um away drives it through a ``BUFx12`` beside the gate; nets that hold registers are repeated beyond 50 um. Neither found a net in this run's tree.
- The first tree on the new netlist left the latest port registers 42.3 to 44.8 ps after the mean at SS with nothing left to move, in three trials (repeat reach 90 or 120 um, balance tolerance 10 or 5 ps). The port registers sit at both ends of the spine, the deepest points of a tree rooted at its middle. A round of delay cells ahead of every highest subtree without a port register or macro now raises the mean toward them (44.8 ps after to 28.0 ps before the mean), and the balance runs again around the raised mean.
- That first tree's global route read 110.3 ps of clock slew at ``u_selector.write_word[63]`` (37.4 ps on the estimate): a leaf of six registers 45 to 49 um from its buffer, under the 50 um split reach, routed 82 um on M2 and M3, where leaf nets go. The top now splits leaves at 30 um.
- Global route repairs hold to 25 ps (``TOP_GRT_HOLD_MARGIN``), since run 14 lost 16 to 17 ps of FF hold between global route and extraction. At the first global route of this tree, with 10 ps, hold stood at +10.0 ps at FF.
- The global-route trim step now also takes out the balance's ``clk_balance_*`` cells.

.. code-block:: text

   Clock tree: 16 register leaves split
   Clock tree: 25 subtrees without port registers delayed, worst port register 45.5 ps to 27.7 ps from the mean
   Clock tree at WC: register mean 523.3 ps, earliest 501.8, latest 553.3, spread 51.5 ps, port registers 330, worst port offset 29.0 ps (u_combine.res_valid$_DFF_P_)
   Clock tree at BC: register mean 336.2 ps, earliest 324.7, latest 365.9, spread 41.2 ps, port registers 330, worst port offset 29.1 ps (u_combine.res_valid$_DFF_P_)
   4_cts WC: worst setup slack -6.4 ps, TNS -49.9 ps, worst hold slack 14.7 ps
   4_cts: worst register clock slew 37.4 ps at u_spine.east_wr_lane[1]$_DFF_P_/CLK, SS and FF
   5_1_grt WC: worst setup slack -7.4 ps, TNS -7.4 ps, worst hold slack 41.6 ps
   5_1_grt WC: port register skew 35.1 ps at u_intake.intake_desc[45]$_DFF_P_/CLK, 0 of 330 port registers over 41.65 ps
   5_1_grt BC: worst hold slack 22.9 ps
   5_1_grt BC: port register skew 37.1 ps at u_intake.intake_desc[45]$_DFF_P_/CLK, 0 of 330 port registers over 41.65 ps
   5_1_grt: worst register clock slew 45.7 ps at u_spine.east_wr_lane[1]$_DFF_P_/CLK, SS and FF
   5_1_grt: 12730 cells without taps and fill, 2875 hold buffers

Hold repair to 25 ps added 1,493 hold buffers at global route and took setup from +0.2 to -7.4 ps there.

Routed top and ECO
==================

``make top-synth top-floorplan top-place top-cts`` (four threads), ``make top-route top-final TOP_CORES=10``, commit 964f8c0.
Detailed routing started from 4,778 violations and ended with none.

.. code-block:: text

   6_final WC: worst setup slack -15.0 ps, TNS -15.0 ps, worst hold slack 5.9 ps, TNS 0.0 ps
   6_final WC: trunk at nw ne sw se 224.9 207.1 225.1 207.5 ps, spread 18.0 ps
   6_final WC: partition registers 515.1 ps, unit registers 495.3 ps, offset 19.7 ps
   6_final WC: port register skew 25.9 ps at u_intake.intake_key[10]$_DFF_P_/CLK, 0 of 330 port registers over 41.65 ps
   6_final BC: worst hold slack 10.6 ps, TNS 0.0 ps
   6_final BC: port register skew 29.2 ps at u_intake.intake_desc[47]$_DFF_P_/CLK, 0 of 330 port registers over 41.65 ps
   6_final: worst register clock slew 39.8 ps at u_spine.east_wr_lane[1]$_DFF_P_/CLK, SS and FF
   6_final: 8 slew, 0 capacitance violations against the Liberty limits
   6_final: 12730 cells without taps and fill, 2875 hold buffers

The one setup miss ran from ``u_combine.combined_matched`` to the address of ``u_counters``' SRAM, with two long wires (78 and 74 ps).
The first ECO round resized three cells with ``repair_timing`` and routed their six nets again; its detailed route stopped after nine minutes with ``DRT-1231`` (no access point) on ``u_context.g_entry[2].word[56]``'s ``SE`` pin, on a net it had not touched.
``make top-eco`` now swaps the LVT and RVT cells of each short path for their SLVT twins, which keep footprint and pins:

.. code-block:: text

   ECO before: WC setup worst slack -15.0 ps (scan_en held at 0)
   ECO: path to u_counters.u_ram.u_macro/addr_in[0] at -15.0 ps, 7 cells swapped to SLVT: place6024 place6023 _06846_ _06847_ _06848_ place4866 place4865
   ECO after: WC setup worst slack 12.1 ps (scan_en held at 0), BC hold worst slack 10.6 ps, 7 cells swapped
   6_final WC: worst setup slack 12.1 ps, TNS 0.0 ps, worst hold slack 5.9 ps, TNS 0.0 ps

The eight slew violations are the ``D`` pins of ``u_reg_core.count_high``, each driven by a ``BUFx3`` 160 um away; they read under the slew target at global route.
An SLVT twin takes only 15 ps off (0.358 to 0.343 ns on the flow's extraction), so they need a repeater, which this round cannot place.

Sign-off of the top
===================

``signoff run signoff/fmu_top.toml -j 8 --record --out build/signoff/fmu_top15`` on the run-15 top after the ECO, every check, DRC included (3,131 s); figures in ``runs/signoff.csv``.
Verdict: SIGNOFF FAIL, 23 groups passed.

.. code-block:: text

   PASS  drc, lvs, ir, routing, grid, power, macros, gatesim, mutants, bench, coverage, crossings, sdc, constrained, exceptions, corners, parasitics, goals
   setup_slack_ns=0.011607 hold_slack_ns=0.006316 synth_cells=7111
   fail pending/macros: nothing fails under the pending row fmu_top:equiv:macros: remove the row
   fail pending/macros: nothing fails under the pending row fmu_top:rtl:macros: remove the row
   fail pending/setup/func/SS: nothing fails under the pending row fmu_top:slack:setup/func/SS: remove the row
   fail pending/port_skew/func/SS/clk: nothing fails under the pending row fmu_top:clocks:port_skew/func/SS/clk: remove the row
   fail pending/slew/func/TT: nothing fails under the pending row fmu_top:clocks:slew/func/TT: remove the row
   fail slew/func/SS: 8 pins over; worst u_reg_core.count_high[3]$_SDFF_PN0_/D 0.3583 ns (at most 0.32), u_reg_core.count_high[6]$_SDFF_PN0_/D 0.3556 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst u_reg_core.count_high[3]$_SDFF_PN0_/D 0.3233 ns (at most 0.32)
   fail rule_slice: build/signoff/rule_slice14r/report.json says PASS, but changed since: rtl/fmu_top.sv

Run 14's four misses are gone: equivalence and the RTL check now match every partition pin, setup is +11.6 ps at SS, and port-register skew and register clock slew pass; their pending rows were then removed.
What fails for the design is the electrical slew of the eight ``count_high`` data pins (the same in shift).
``levels`` failed because the partition's sign-off report predates the RTL change of this run; the partition was signed off again on its unchanged database (below).

Flat timing and clock insertion
===============================

``make flat-timing FLAT_OUT=build/flat15 FLAT_RUN=run15`` and ``make clock-insertion FLAT_OUT=build/flat15c`` on the run-15 pair.
Every port path of every instance and every path inside the partitions met at SS and FF in func and shift (least input setup +11.2 ps at SS into ``u_slice_nw``, inside the partitions +21.1 ps setup at SS and +1.84 ps hold at FF).
Inside the top, setup at SS misses by 11.3 ps on ``key_data[1]`` to ``u_intake.intake_key[1]`` (-23.3 ps in run 14); the flat session counts the key budget from a mean that covers the partitions' registers too, and those sit 20 ps after the unit's after routing (3.4 ps at global route).

.. code-block:: text

   insertion, clk to the latest register (u_slice_sw/u_group1.key_q[68]$_DFF_P_/CLK) | 609.1 | 595 | MISS
   skew across partitions                   | 120.9 | 100 | MISS
   trunk to u_slice_nw/clk                  | 240.9 | 255 | PASS
   trunk to u_slice_ne/clk                  | 221.1 | 255 | PASS
   offset of u_slice_nw mean from the top's | 33.3  | 25  | MISS
   offset of u_slice_ne mean from the top's | 20.6  | 25  | PASS

Against run 14, insertion fell from 643.8 to 609.1 ps and the skew across partitions from 135.0 to 120.9 ps, and every trunk branch now meets 255 ps; the west pair is now the later one.
The partition's own tree spans about 107 ps at SS, so insertion and skew across partitions are not met by the top alone.

Partition signed off again
==========================

Sign-off counts the partition's report stale once any RTL file changes, so ``signoff run signoff/rule_slice.toml -j 7 --record --out build/signoff/rule_slice15`` was run on the unchanged run-14 partition database: SIGNOFF PASS, 27 groups passed, with run 14's figures (setup +20.1 ps at SS, hold +1.8 ps at FF).
Then ``signoff run signoff/fmu_top.toml --only levels,equiv,rtl,slack,clocks,electrical -j 4 --out build/signoff/fmu_top15b``, with the stale rows removed: levels, equivalence, the RTL check, slack and clocks passed, and electrical stood open on its four pending rows (SIGNOFF PARTIAL).
The top was not signed off again in full; with the full run's other 23 groups passing, the open slew rows are its only misses.
