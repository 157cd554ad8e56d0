=================================================
Run 16: the top with every long wire repeated
=================================================

Run 15's top failed sign-off on the electrical slew of eight ``u_reg_core.count_high`` data pins (0.358 ns against 0.32 at SS), each driven by a ``BUFx3`` 160 um away.
On global-route parasitics those wires read under the slew target (the flow repairs to 80% of the limit), and an SLVT twin of the driver takes only 15 ps off after routing, so the flow now repairs every wire over ``TOP_MAX_WIRE_LENGTH`` (100 um) at global route, whatever its estimated slew (commit 1ca60e2).

Build
=====

Run 15's database up to the clock tree (commit 1094204's tree; the tree code at 1ca60e2 differs only in a shared helper, commit a0f491b) was routed again in a scratch folder with the new global-route step, six threads, then ``make top-final top-eco``; the results replaced run 15's in the build folder.

.. code-block:: text

   [INFO RSZ-0038] Inserted 1502 buffers in 1342 nets.
   [INFO RSZ-0032] Inserted 1488 hold buffers.
   5_1_grt WC: worst setup slack -0.1 ps, TNS -0.1 ps, worst hold slack 40.8 ps
   5_1_grt BC: worst hold slack 25.0 ps
   5_1_grt WC: port register skew 35.2 ps at u_intake.intake_desc[45]$_DFF_P_/CLK, 0 of 330 port registers over 41.65 ps
   6_final WC: worst setup slack 19.2 ps, TNS 0.0 ps, worst hold slack 34.2 ps, TNS 0.0 ps
   6_final WC: partition registers 504.9 ps, unit registers 488.9 ps, offset 16.0 ps
   6_final WC: port register skew 30.4 ps at u_intake.intake_key[10]$_DFF_P_/CLK, 0 of 330 port registers over 41.65 ps
   6_final BC: worst hold slack 15.5 ps, TNS 0.0 ps
   6_final BC: port register skew 32.0 ps at u_intake.intake_key[10]$_DFF_P_/CLK, 0 of 330 port registers over 41.65 ps
   6_final: worst register clock slew 39.8 ps at u_spine.east_wr_lane[1]$_DFF_P_/CLK, SS and FF
   6_final: 0 slew, 0 capacitance violations against the Liberty limits
   6_final: 14132 cells without taps and fill, 2870 hold buffers
   ECO after: WC setup worst slack 19.2 ps (scan_en held at 0), BC hold worst slack 15.5 ps, 0 cells swapped

Detailed routing started from 5,103 violations and ended with none.
The repeaters raised setup at global route from -7.4 to -0.1 ps and after routing from -15.0 to +19.2 ps, so the ECO round had nothing to swap.

Flat timing and clock insertion
===============================

``make flat-timing FLAT_OUT=build/flat16 FLAT_RUN=run16`` and ``make clock-insertion FLAT_OUT=build/flat16c`` on the run-16 pair.
Every port path of every instance and every path inside the partitions met at SS and FF in func and shift: least input setup +103.1 ps at SS (``u_slice_ne``), least output hold +31.6 ps at FF (``u_slice_sw``), inside the partitions +21.1 ps setup at SS and +1.84 ps hold at FF.
Inside the top, setup at SS misses by 2.1 ps on ``key_data[1]`` to ``u_intake.intake_key[1]`` (-11.3 ps in run 15), with the key budget counted from the flat session's mean, which covers the partitions' registers too.

.. code-block:: text

   insertion, clk to the latest register (u_slice_sw/u_group1.key_q[68]$_DFF_P_/CLK) | 596.5 | 595 | MISS
   skew across partitions                   | 117.4 | 100 | MISS
   trunk to u_slice_nw/clk                  | 228.4 | 255 | PASS
   trunk to u_slice_ne/clk                  | 212.1 | 255 | PASS
   offset of u_slice_nw mean from the top's | 27.7  | 25  | MISS
   offset of u_slice_ne mean from the top's | 18.4  | 25  | PASS

Sign-off of the top
===================

The electrical pending rows of run 15 were removed first; a full run started with them in place had failed only on those rows ("nothing fails under the pending row") and was stopped.
``signoff run signoff/fmu_top.toml -j 8 --record --out build/signoff/fmu_top16``, every check, DRC included (3,657 s), on the partition signed off in run 15:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed, 3657 s
   PASS  levels       1 of 1 items passed
   figures: synth_cells=7111 cell_area_um2=2179 wire_length_um=3.8708e+05 power_mw=423.83 setup_slack_ns=0.016745 hold_slack_ns=0.015495
   SIGNOFF PASS fmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures in ``runs/signoff.csv``.
