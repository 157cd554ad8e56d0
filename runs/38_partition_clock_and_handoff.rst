========================================================
Run 38: partition clock tree, late branch, hand-off SDCs
========================================================

Run 38 mends the three faults that run 37 left: the skew across partitions (140.9 ps against 100), the clock insertion (622.1 ps, past the 616.9 ps that main listed before the short-reset repair) and ``make handoff``, which failed on the unit's port hold in ``shift`` at FF.
The causes were found on run 37's databases first (section Causes), then run 38 built both levels on the mended flow (section Build).
It is not a release build.

Causes
======

Partition clock nets held to M4 and M5
--------------------------------------

Since run 34 the partition's global route kept the clock nets on M4 and M5 (9e37bb2), after detailed routing had kept 23 M6 spacing markers between two root nets at the tree builder's double spacing and the M6 reservation.
The SRAMs block M1 to M4, so a clock wire held to M4 and M5 crosses a macro on M5 alone, and only in M5's direction.
In run 37's partition the net from lane group 0's bitmap gate (``clknet_0_u_group0.or_clk``) routed 257.9 um (150.4 on M4, 105.6 on M5) between loads that the tree's estimate spans with about 130 um, and its repeater's stage read 102.1 ps at SS against 40.0 ps on the estimate; the register behind it, ``u_group0.grp_bitmap_q[6]``, was the partition's latest, 46.7 ps after the register mean (642.8 against 596.0 ps, stand-alone at SS with the routed SPEF).

Run 37's clock-tree database was routed again with the clock nets on M4 to M6 and the tree builder's wire rules at the layer's own spacing on M6 alone (the trial, with the global-route script of c17185a):

.. list-table:: Run 37's partition tree routed with the clock nets held to M4 and M5 and on M4 to M6, at SS stand-alone after routing
   :header-rows: 1

   * - Figure
     - M4 and M5 (run 37)
     - M4 to M6 (trial)
   * - register mean arrival
     - 596.0 ps
     - 588.5 ps
   * - latest register after the mean
     - 46.7 ps (``u_group0.grp_bitmap_q[6]``)
     - 28.4 ps (``u_group1.wd_q[203]``)
   * - ``clknet_0_u_group0.or_clk`` routed
     - 257.9 um
     - 184.2 um (73.6 on M6)
   * - setup at SS, hold at FF after routing (before the final stage's round)
     - -6.1 ps, -4.7 ps
     - +21.3 ps, +6.5 ps
   * - hold buffers
     - 2,666
     - 2,310
   * - detailed-route markers
     - 0
     - 0, none on M6

So holding the clock nets to M4 and M5 lengthened the partition's tree and also cost the setup and hold that the threshold round in the final stage had to win back in runs 35 to 37.

The lane 6 SRAM
---------------

The tree stage hangs each SRAM clock pin on the net ahead of its nearest clock gate.
The lane 6 SRAM's nearest gate is lane group 0's bitmap gate, 3.2 um away, whose net (``clknet_leaf_1_clk``) is early: the SRAM led the register mean by 162.1 ps at the tree stage, and after the four delay cells that ``hold_sram_clock_lead`` allowed it still led by 89.5 ps, with a warning (FLW-0152) that let the flow go on.
In run 37's flat timing that pin (481.2 to 484.0 ps) set the skew across partitions against the latest register.

The hand-off SDCs
-----------------

The hand-off wrote its SDCs in an OpenSTA session on the netlists, where the sign-off helper that picks the reference pin counts every clock pin of a register-like cell: the partitions' Liberty cells and the SRAMs as well.
In ``shift``, with ``scan_en`` held at 1, OpenSTA reads each clock gate's CLK to GCLK arc as constant (``report_disabled_edges``: ``CLK GCLK constant SE=1``), so only the ungated registers keep a clock; in the unit 61 registers, against 2,279 in ``func``.
Among those 61 the four partition pins (144.4 ps at FF) and two SRAMs moved the unit's mean to 312.5 ps at FF, where an OpenROAD session on the unit's final database, in which the helper skips block cells, reads 324.1 ps; the hand-off's ``scan_in[0]`` hold path counted from a pin 10 ps early and read -0.95 ps.
Written in an OpenROAD session on each level's final database (1752d48), the unit's ``shift`` SDC counts from ``slice_rst_n[0]`` (323.7 ps at FF, 534.5 ps at SS), and the unit's port hold in ``shift`` at FF passes on run 37's databases.

With that SDC the partition table's ``shift`` output setup rows read 9.0 to 10.9 ps kinder than flat timing, outside the 5 ps bound: flat timing then read the unit's constraint set in one flat session, whose mean covers the partitions' registers and SRAMs (reference ``u_slice_nw/g_lane[7]``'s SRAM, about 523.6 ps at SS), while the model counted from the hand-off SDC's pin.
Holding each clock gate's scan enable at 0 in the hand-off session gave a mean over every register (326.5 ps at FF, 527.8 ps at SS) and left those rows 5.1 to 7.0 ps kinder, and the unit model's run then stopped on SDC lines that name pins inside the unit; that trial was not kept.
With the hand-off's flat timing run under the hand-off SDCs (44d4c44), both tables compare one reference pin on both sides: on run 37's databases every row was within the bounds (64 of 64; the unit's 24 of 28, 4 without a path) and ``make handoff`` passed (1,368 s).

Build
=====

Run 38 is ``make signoff`` in a clean clone, begun with an empty build folder.
A first start at 04:51 on c17185a was stopped in the partition's detailed route by a mistaken kill (a pattern meant for a trial build also matched run 38's make), and the folder was emptied and ``make signoff`` started again at 05:10 on c17185a.
That build's partition (below) put its latest register 62.0 ps after the mean, and the run was stopped at 06:11 in the unit's build.
On 1b92b4e, whose final stage adds the clock step to the threshold round, ``make signoff`` went on in the same folder at 06:14: the partition's stages from synthesis to routing were skipped on unchanged inputs (their files are the same in c17185a and 1b92b4e), and every later stage of both levels ran on 1b92b4e.
So run 38's partition up to routing comes from an empty folder, and a whole ``make signoff`` from an empty folder on 1b92b4e was not run in this session.

Partition
---------

The tree stage gave each SRAM its delay cells, 14 in all, the lane 6 SRAM 8 of them, which left it 18.6 ps ahead of the mean at the tree stage (162.1 ps before the cells).
Global route ended without overflow and detailed route with 0 markers (24 min 41 s).
After routing, at SS stand-alone with the routed SPEF, the register mean read 597.7 ps and the latest register, ``u_group1.wd_q[203]``, 62.0 ps after it (659.7 ps); lane group 1's write-data gate drove its root net 93.8 ps at SS against 63.7 ps on the tree's estimate, and every stage below it read 16 to 17 ps over its estimate, with 31.5 um of that gate's root net on M2.
In the trial of section Causes, on run 37's tree without the SRAM delay cells, the same register had read 28.4 ps after the mean; which branch routes past its estimate changed with the 14 cells.
The span from the earliest SRAM clock pin to the latest register was 99.5 ps.

The final stage's threshold round on 1b92b4e:

.. code-block:: text

   VT ECO before: WC setup 18.3 ps, BC hold -2.6 ps
   VT ECO clock: u_group1.wd_q[203]$_DFF_P_/CLK lies 62.0 ps after the mean, to LVT: u_group1.u_cg_wd.u_icg
   VT ECO clock: u_group1.wd_q[203]$_DFF_P_/CLK lies 39.0 ps after the mean, no RVT cell left on its clock path
   VT ECO hold: path to u_group1.key_q[54]$_DFF_P_/D at -2.6 ps, u_input.in_key\[54\]$_DFF_P_ to RVT, setup from it 581.7 ps
   VT ECO hold: path to g_lane[10].u_lane.cmp_bitmap_q[15]$_DFF_P_/SI at 0.8 ps, g_lane\[9\].u_lane.cmp_src_port_q$_DFF_P_ to RVT, setup from it 186.4 ps
   VT ECO hold: path to u_group1.key_q[38]$_DFF_P_/SI at 0.8 ps, u_accum.rs_matched$_SDFF_PP0_ to RVT, setup from it 201.8 ps
   VT ECO after: WC setup 21.2 ps (scan_en free), BC hold 0.5 ps, 1 clock cells and 0 cells to LVT, 3 registers to RVT, register mean 595.0 ps at SS

Stand-alone at SS after the round: register mean 595.0 ps, latest register 634.1 ps (39.0 ps after), earliest register 560.3 ps, SRAM leads 14 to 34 ps (lanes 8 and 11 clocked 11 and 15 ps after the mean), span 73.8 ps.
The partition's sign-off in ``make signoff``:

.. code-block:: text

   SIGNOFF PASS rule_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   setup/func/SS pass 0.024179 ns, lk_key[83] to u_input.in_key[83]$_DFF_P_/D
   hold/func/FF pass 0.004331 ns, u_input.in_key[54]$_DFF_P_/QN to u_group1.key_q[54]$_DFF_P_/D
   output_hold/func/FF pass 0.001543 ns, u_accum.rs_bitmap[13]$_SDFF_PP0_/QN to rs_bitmap[13]

Its figures: setup +24.2 ps at SS, hold +1.5 ps at FF (the ``rs_bitmap[13]`` output; +4.3 ps inside), clock skew 73.8 ps, port registers 34.8 ps from the mean (bound 41.65), latency 595.0 ps, static IR drop 0.571%, 15,928 cells (taps and fill aside) with 2,649 hold buffers and no SLVT cell; its record check passed.

Unit
----

The unit was built from synthesis on the new partition views.
Global route ended without overflow, with the partition registers 7.7 ps after the unit's at SS before its balance and -32.8 ps of setup outside the partition scan paths; detailed route ended with 0 markers.
The unit's ECO round:

.. code-block:: text

   ECO trunk: 3 tree cells swapped to SLVT
   ECO ports: 0 buffers swapped to SLVT, port registers from 19.1 ps before to 11.3 ps after the mean against 29 ps
   ECO: path to u_combine.combined_bitmap[51]$_DFF_P_/D at -42.7 ps, 10 cells swapped to SLVT: hold9892 rebuffer9807 _06398_ place5379 _06399_ place4894 _06534_ _06535_ _06536_ place4797
   ECO: path to u_intake.u_key_gate.u_icg/ENA at -1.4 ps, 1 cells swapped to SLVT: u_intake.u_key_gate.u_icg
   ECO input hold: 0 cells swapped to RVT, input hold at FF 19.7 ps, at SS 36.4 ps with scan_en free, against 5 ps
   ECO after: WC setup worst slack 22.4 ps (scan_en held at 0), BC hold worst slack 10.6 ps, 26 cells swapped

The unit's sign-off in ``make signoff`` failed on one check:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 48 s
           fail slew/func/SS: 35 pins over; worst _06934_/A2 0.3276 ns (at most 0.32), _06673_/A2 0.3274 ns (at most 0.32)
           fail slew/func/TT: 57 pins over; worst _06934_/A2 0.3391 ns (at most 0.32), _06673_/A2 0.3389 ns (at most 0.32)
           fail slew/func/FF: 86 pins over; worst _06934_/A2 0.3625 ns (at most 0.32), _06673_/A2 0.3623 ns (at most 0.32)
   SIGNOFF FAIL fmu_top (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

(``shift`` reads the same three figures.)
Every pin over the limit is a load of ``net4893``, which ``place4894`` (``BUFx24``) drives to 165 pins from the OR of the partitions' match flags (``_06399_``).
The ECO round had taken that buffer to SLVT on its setup path; timed on the final database with the buffer at LVT, 89 pins read over the limit at FF, and at RVT 92 (and setup fell to +13.1 and -3.4 ps), so no threshold swap mends the net.
The flow's own final report counted the same 86 slew violations against the Liberty limits and went on; the net needs another buffer and a reroute, which the unit's ECO round does not do, and which this session did not make.
Run 37's unit, built on the earlier partition views, passed electrical.
The six items stand in ``signoff/pending``.

Every other check passed: setup +22.4 ps at SS (``u_slice_se/rs_matched`` to ``u_combine.combined_bitmap[39]``), hold +10.6 ps at FF (``u_rule_buffer.wr_data[10]`` to ``u_spine.east_wr_data[10]``) and +31.7 ps at SS, port registers 39.0 ps before the mean at SS (``u_intake.intake_key[51]``, bound 41.65; 15.3 ps at FF), clock skew 62.2 ps, static IR drop 0.852%, DRC and LVS clean, record within 2% of ``runs/signoff.csv``.
The port registers read 39.0 ps at sign-off where the ECO round's session read them within 19.1 ps of the mean; that difference was not examined.

The project's checks
--------------------

Four-state, scan shift on both levels, ``check-vt`` (unit SLVT 483 of 78,296 cells, 0.62%) and ``check-vt-bad`` passed.
Flat timing meets every path at SS and FF in ``func`` and ``shift``: least setup +17.03 ps at SS (``key_valid`` to the key gate's enable, in the top), +40.11 ps inside the partitions; least hold +4.30 ps at FF inside ``u_slice_ne`` (``u_input.in_key[54]`` to ``u_group1.key_q[54]``), +10.62 ps in the top; every port path of every instance met (least input setup +64.89 ps, output setup +22.74 ps, input hold +101.23 ps, output hold +24.40 ps).

Clock insertion at SS:

.. code-block:: text

   | insertion, clk to the latest register (u_slice_ne/u_group1.wd_q[203]$_DFF_P_/CLK) | 603.4 | 595 | MISS |
   | skew across partitions | 81.7 | 100 | PASS |
   | trunk to u_slice_nw/clk | 212.9 | 255 | PASS |
   | trunk to u_slice_ne/clk | 210.3 | 255 | PASS |
   | trunk to u_slice_sw/clk | 212.6 | 255 | PASS |
   | trunk to u_slice_se/clk | 209.9 | 255 | PASS |
   | offset of u_slice_nw mean from the top's | 13.1 | 25 | PASS |
   | offset of u_slice_ne mean from the top's | 17.2 | 25 | PASS |
   | offset of u_slice_sw mean from the top's | 12.4 | 25 | PASS |
   | offset of u_slice_se mean from the top's | 16.6 | 25 | PASS |

At FF the offsets read 1.4 to 22.7 ps against 25.
Each lane 6 SRAM is now clocked at 542.9 to 547.5 ps, among the other SRAMs (the earliest partition pin lies at 521.7 ps), and the skew rests on the partition registers' own span.
The insertion misses by 8.4 ps at the register behind lane group 1's write-data gate, whose clock path has no RVT cell left; the top's latest register lies at 568.8 ps.
The miss stands in ``signoff/pending`` with its figure.

``check-flat-bad`` and ``check-own-bad`` saw every bad input fail.
The continued ``make signoff`` ended at 08:42, 2 hours 28 minutes after 06:14, with two failed steps:

.. code-block:: text

   == signoff: these steps failed:
     signoff run signoff/fmu_top.toml -j 8 --out build/signoff/fmu_top
     make --no-print-directory clock-insertion

Hand-off
========

``make handoff`` on run 38's databases passed in 1,190 s, and ``make handoff-bad`` saw all 17 bad cases fail for their own reasons.
The partition table reads 64 of 64 rows within the bounds, from 4.3 ps more pessimistic to 1.8 ps kinder than flat timing; the unit table 24 of 28, 4 having no path on either side.
The hand-off SDCs count their port budgets from these pins:

.. code-block:: text

   Hand-off constraints: rule_slice in func:  clk u_group0.key_q[83]$_DFF_P_/CLK, 596.1 ps at SS (mean 595.0), 454.9 ps at FF (mean 455.8)
   Hand-off constraints: rule_slice in shift: clk u_ctrl.wr_sel[7]$_DFF_P_/CLK, 577.8 ps at SS (mean 578.3), 449.1 ps at FF (mean 448.0)
   Hand-off constraints: fmu_top in func:     clk u_context.g_entry[1].word[33]$_DFF_P_/CLK, 511.0 ps at SS (mean 511.4), 318.5 ps at FF (mean 318.7)
   Hand-off constraints: fmu_top in shift:    clk u_reg_core.state[0]$_DFF_P_/CLK, 515.6 ps at SS (mean 516.1), 321.8 ps at FF (mean 321.3)

The ``shift`` means cover the ungated registers alone, as the section Causes describes.
No hand-off was released.

Pictures: ``runs/38_rule_slice_routed.png`` and ``runs/38_fmu_top_routed.png`` (``make slice-image`` and ``make top-image`` on run 38's databases).
