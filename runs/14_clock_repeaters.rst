=====================================================================
Run 14: clock-net repeaters, the partition signed off, the top rebalanced
=====================================================================

Repeat of run 13
================

``make slice-final`` on commit 497df0b (seven threads, an empty build folder on a new machine) gave run 13's stage figures again: WC setup -0.3 ps, 14,611 cells and 1,312 hold buffers.
Its sign-off was started and stopped before the end to free the cores; it stands only as a check that the partition's flow repeats.

Diagnosis
=========

Timing the run-13 partition alone at SS (``report_checks`` to ``u_group1.key_q[68]``, the unit's latest register in run 13's flat clock run) showed the cause of both the slew miss and the late register:

.. code-block:: text

   5   46.7   20.2   30.9 1321.5 ^ clkbuf_2_3_0_u_group1.key_clk/Y (BUFx12_ASAP7_75t_L)
   3    4.6   30.5  178.8 1500.3 ^ clknet_4_13_0_u_group1.key_clk_group_0_buffer/Y (BUFx12_ASAP7_75t_L)

The level net of lane group 1's key clock carries 46.7 fF after routing: its BUFx12 at (131, 30) um feeds two leaf buffers that ``split_spread_leaves`` placed 105 and 121 um away, and the slow edge at their inputs (0.394 ns at sign-off) costs the next buffer 179 ps.
On placement parasitics the same net looked fast, so the balance step measured a spread of 66.7 ps and could not see it.
Other tree nets reached 108 to 117 um with fewer far loads and stayed under the limit.

Partition
=========

Commit 3a8dc11, then e45369c (same tree), ``make slice-final NUM_CORES=7``.

- ``repeat_long_clock_nets`` (``flow/lib/clock_leaves.tcl``), after the leaves are split and before the balance: while a load of a clock net lies more than 90 um from its buffer, that load and those within 40 um of it go behind a new BUFx12 placed midway. Six repeaters in this tree.
- Global route repairs to its own margins (``flow/rule_slice/grt_start.tcl``): setup 25 ps, since run 13's +11.4 ps at global route read -0.3 ps after detailed routing; hold 20 ps, since with the repeaters a scan hop into lane group 1's key registers went from +10.1 ps at global route to -2.8 ps after detailed routing (sign-off read -2.75 ps at FF on commit 3a8dc11 with a hold margin of 10).

.. code-block:: text

   Clock tree: clknet_2_3_0_u_group1.key_clk, 2 loads up to 120.0 um from its driver behind a repeater
   Clock tree: 6 clock net repeaters
   Clock balance: 29 delay cells and 3 buffers bypassed
   Clock tree at WC: register mean 570.9 ps, earliest 534.4, latest 595.7, spread 61.3 ps, worst port offset 20.5 ps
   Stage 6_final: WC setup worst slack 20.1 ps
   Stage 6_final: BC hold worst slack 1.8 ps
   Stage 6_final: 15380 cells (taps and fill aside), 2066 hold buffers, 73640 taps and fill

On commit 3a8dc11's routed partition, ``u_group1.key_q[68]`` arrives 82 ps earlier at SS than in run 13 (585.6 ps against 667.9, source latency included).
The hold margin of 20 ps at global route added 890 hold buffers there (2,066 in all against 1,214 with 10 ps); sign-off's cell area rose from 2,131.2 to 2,193.3 um2 (2.9%).

Sign-off of the partition
=========================

``signoff run signoff/rule_slice.toml -j 7 --record`` (figures in ``runs/signoff.csv``): **SIGNOFF PASS**, 27 groups passed, none pending.

.. code-block:: text

   pass slack: setup/func/SS | 0.02008 ns, u_ctrl.clr_we$_SDFFE_PN0N_/QN to u_group1.u_cg_wd.u_icg/ENA
   pass slack: hold/func/FF | 0.001842 ns, u_input.in_key[28]$_DFF_P_/QN to u_group0.key_q[43]$_DFF_P_/SI
   pass slack: output_hold/func/FF | 0.008207 ns, u_accum.rs_bitmap[17]$_SDFF_PP0_/QN to rs_bitmap[17]
   pass clocks: port_skew/func/SS/clk | 0.019769 ns (at most 0.04165); 0 of 427 port registers over
   pass clocks: slew/func/TT | 33.343 ps (at most 60); 0 of 2185 pins over
   pass electrical: slew/func/SS | 0 pins over; worst _10116_/A 0.2848 ns (at most 0.32)
   pass ir: drop/VDD | 0.56286 % (at most 1)
   pass drc: deck | ran 258 rules

Hold at FF passes by 1.8 ps only, on a scan hop; flat timing has read hold inside a partition a few ps worse than the partition alone, so this margin is thin.

Top
===

The top's first build on the commit-3a8dc11 partition kept run 13's tree: early leaves delayed one BUFx2 at a time (572 delay cells over 12 rounds), which raised the register mean by 49 ps and left the intake's port registers 50 ps after it at SS and 55.7 ps at FF.
Global route then stopped the flow (``FLW-0501``) at -34.2 ps of setup, on key inputs behind two HB4 hold cells (107.8 and 209.0 ps at SS) that the early capture registers had called for.

Commit e45369c changes the top's tree (``flow/fmu_top/cts_finish.tcl``):

- repeaters as in the partition, only on the nets below the register root, so that the trunk keeps its depth;
- the partition's subtree balance in place of the leaf delays, with the repeaters kept out of its bypass, up to 30 rounds;
- the lift of late port registers after the balance (it found none to lift in these runs).

Trials on the commit-3a8dc11 views, each at the tree stage (``make top-cts`` in a scratch folder):

.. list-table::
   :header-rows: 1

   * - Tree
     - Port-register skew SS / FF after the tree (ps)
     - Worst register clock slew (ps)
     - Result
   * - leaf delays (run 13's)
     - 49.7 / 55.5
     - 119.7
     - global route stopped, setup -34.2 ps
   * - balance, repeaters beyond 90 um, 12 rounds
     - 39.0 / 39.2
     - 125.2
     - the balance bypassed the repeater that served the slow register
   * - same, repeaters kept, 30 rounds
     - 38.4 / 38.2
     - 75.1
     - taken
   * - same, repeaters beyond 60 um, tolerance 5 ps
     - 57.8 / 37.5
     - 70.2
     - dropped: the extra repeaters made result registers late

The taken tree, routed on those views (scratch build, four threads): global route +10.7 ps setup, +10.0 ps hold at FF, port skew 41.0 / 42.0 ps; after routing +5.3 ps setup, -6.4 ps hold at FF, port skew 42.7 ps (14 over), register clock slew 70.7 ps.
A sign-off of that trial database without DRC read IR, levels and electrical as passing and failed equiv and rtl (eight partition ``scan_in`` pins), hold at FF (-6.4 ps on a scan hop into ``u_context``), port skew (42.7 ps) and clock slew (65.2 ps at TT).

The recorded top was then built on the signed-off partition of commit e45369c:
``make top-abstract-slice top-synth top-floorplan top-place top-cts``, four threads, then ``make top-route top-final top-image TOP_CORES=8`` (detailed route 3,394 s, against 1,333 s in run 13; it started from 3,937 violations).

.. code-block:: text

   4_cts WC: port register skew 36.5 ps at u_combine.res_valid$_DFF_P_/CLK, 0 of 328 port registers over 41.65 ps
   5_1_grt WC: worst setup slack 2.6 ps, worst hold slack 22.0 ps
   5_1_grt WC: port register skew 51.0 ps at u_combine.res_valid$_DFF_P_/CLK, 1 of 328 port registers over 41.65 ps
   6_final WC: worst setup slack -12.4 ps, TNS -14.3 ps, worst hold slack 23.2 ps
   6_final WC: trunk at nw ne sw se 231.2 250.7 231.6 251.9 ps, spread 20.6 ps
   6_final WC: partition registers 540.3 ps, unit registers 519.4 ps, offset 20.9 ps
   6_final WC: port register skew -44.5 ps at u_combine.res_desc[50]$_SDFF_PN0_/CLK, 117 of 328 port registers over 41.65 ps
   6_final BC: worst hold slack 5.0 ps
   6_final: worst register clock slew 73.0 ps at u_spine.se_wr_en$_SDFF_PN0_/CLK, SS and FF
   6_final: 11329 cells without taps and fill, 1536 hold buffers

The unit's register mean read 537.6 ps at global route and 519.4 ps after routing: the global-route parasitics of the register tree run about 18 ps slow, so the balance at global route left the unit's registers early after routing, and many port registers fell just past the bar.
The same flow on the earlier views gave 14 registers over instead of 117; the tree's correlation between global route and the routed database, not the balance itself, is the cause to work next.

Flat timing and clock insertion
===============================

``make flat-timing FLAT_MODES="func shift" FLAT_RUN=run14`` and ``make clock-insertion`` on the run-14 pair (partition and top of commit e45369c).

Shift mode had stopped with exit 2 in runs 13 and 14: with ``scan_en`` held at the port, OpenSTA passes no clock edge through a clock gate whose SE is 1, so every gated register went unclocked and no path crossed the partitions' outputs ("no path found").
Commit 512b0bb holds the 11,295 scan flops' SE pins at 1 instead, leaves the gates' SE free and does not time paths from the ``scan_en`` port, a constant of the mode.
On the trial top, shift at FF then found the same -6.4 ps hold miss that sign-off reported on that database.

Worst slack of each instance's port paths and inside each level, in ps (func; ``build/flat14/flat_timing.csv``):

.. list-table::
   :header-rows: 1

   * - Instance
     - Input setup SS
     - Output setup SS
     - Input hold FF
     - Output hold FF
     - Inside setup SS
     - Inside hold FF
   * - ``u_slice_nw``
     - +32.8
     - +416.4
     - +94.8
     - +14.2
     - +21.4
     - +1.8
   * - ``u_slice_ne``
     - +129.2
     - +105.2
     - +49.3
     - +62.1
     - +21.3
     - +1.8
   * - ``u_slice_sw``
     - +20.1
     - +426.4
     - +127.0
     - +11.3
     - +21.3
     - +1.8
   * - ``u_slice_se``
     - +130.6
     - +116.9
     - +44.0
     - +60.2
     - +21.3
     - +1.8

Inside the top, setup at SS reads -23.3 ps on ``key_desc[25]`` to ``u_intake.intake_desc[25]`` (its budget counted from ``u_intake.intake_key[22]``, nearest a mean that covers the partitions' registers too); every other figure is met, func and shift, SS and FF.

Clock insertion at SS, with derate and driver:

.. code-block:: text

   insertion, clk to the latest register (u_slice_se/u_group1.key_q[68]$_DFF_P_/CLK) | 643.8 | 595 | MISS
   skew across partitions                  | 135.0 | 100 | MISS
   trunk to u_slice_nw/clk                 | 247.6 | 255 | PASS
   trunk to u_slice_ne/clk                 | 267.2 | 255 | MISS
   offset of u_slice_nw mean from the top's | 15.6 | 25  | PASS
   offset of u_slice_ne mean from the top's | 41.5 | 25  | MISS

Against run 13 the insertion fell by 43.9 ps and the skew across partitions by 50.7 ps: the slow key-clock net is gone.
What remains is the east pair's trunk branch, 20 ps longer than the west pair's after routing (the tree stage had left it 7.6 ps longer, short of one delay cell), and a partition tree whose registers span 107 ps at SS inside each instance.

Sign-off of the top
===================

``signoff run signoff/fmu_top.toml -j 8 --record`` on the run-14 top, every check (build folder ``build/signoff/fmu_top14``).
Verdict: SIGNOFF FAIL, 23 groups passed; failed equiv, rtl, slack, clocks, and ir and electrical on stale pending rows alone. DRC passed (3,071 s, 396 of the die's 1,978 windows, as the command draws them), and so did levels and goals. The items:

.. code-block:: text

   fail setup/func/SS: -0.012378 ns, u_context.read_index[0]$_SDFFE_PN0P_/QN to u_combine.res_desc[51]$_SDFF_PN0_/D; 1 of 6800 endpoints
   fail equiv macros: 8 of 1803 macro inputs differ from the synthesised netlist: u_slice_sw/scan_in[0], u_slice_sw/scan_in[1], ...
   fail rtl macros: 8 of 1803 macro inputs differ from the RTL (the same pins)
   fail port_skew/func/SS/clk: 0.044484 ns (at most 0.04165), u_combine.res_desc[50]$_SDFF_PN0_/CLK at 0.4749, mean 0.5194; 117 of 326 over
   fail slew/func/TT: 67.425 ps (at most 60), u_spine.se_wr_en$_SDFF_PN0_/CLK; 1 of 2555 pins over

Passed: hold at every corner and mode, port-register skew at TT and FF, electrical slew, IR drop on both nets (12.7% in run 10), grid, DRC, LVS, levels, goals, bench, coverage, gate-level simulation, mutants.
The other failures named were pending rows of run 10 with nothing left under them; the rows were rewritten from this run, and the command has not been run again on the new list. Its figures are in ``runs/signoff.csv``.
Equivalence and the RTL check compare the partitions' pins with the RTL, where each partition's ``scan_in`` is wired as the RTL has it; the flow stitches those pins onto the unit's chains, and ``[[inserted]]`` takes ports only (a trial with ``u_slice_*/scan_in*`` there was refused: "matches no port of the final netlist"). The RTL is to carry the wiring that the flow makes.
