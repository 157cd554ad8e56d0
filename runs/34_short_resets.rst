===========================================
Run 34: short core resets through the layout
===========================================

Run 34 took the short-reset mend of the RTL through both levels.
A one-cycle core reset at the edge after a rule write left that write's word in the lane group's write-data register, since the register loaded zero only at a reset edge without a lane write, and the slice's clear then wrote the word into every row of every lane.
The register now loads zero at every edge without a lane write from the reset until the clear starts (``slice_ctrl``), and the top's two result-timing assertions judge only from three edges after ``run`` was low, when the slices' own reset has acted.
The partition's netlist changed with the first, so both levels were built again.
The assertions are not synthesized, so the second changes only the bench.

``make signoff`` ran in a clean clone of 490d120 with ``build`` linked to an empty folder, on a new machine.
It was stopped twice and continued in the same folder, so run 34 is not a release build.

Bench
=====

Three tests joined the ``core_reset_window`` run, since the design file allows twelve bench runs:

- a lone ``rule_slice`` in the bench, driven at its own ports, takes resets of one to six edges one to six edges after a write to lane 3, and must return empty bitmaps on all 16 maps after the clear and find the word once written again (36 cases);
- one-edge unit resets swept over edges 3 to 16 after a rule commit's ``reg_req``, at two clock phases, on west and east slices (56 cases), each followed by keys on every map;
- one- and two-edge resets with keys in flight, the last accepted key one to four edges before the reset.

On the RTL before the mend the run fails on each fault:

.. code-block:: text

   [short-reset-slice] ERROR 1-edge slice reset 1 edges after a write to lane 3 row 27: 17 wrong results,
     first: map 0 gave rs_valid 1 rs_matched 1 rs_bitmap 8000000000008000, expected rs_valid 1 rs_matched 0 rs_bitmap 0000000000000000
   [short-reset-write] ERROR key sel 0 ...: got bitmap 8000004000008000 matched 1, expected {bitmap 0000000000000000 matched 0}
   %Error: fmu_top.sv:298: Assertion failed in fmu_tb.dut.east_result_timing

The first two lines come from a build with the old ``slice_ctrl`` and the new assertions, the third from the old RTL of both.
On the mended RTL the run passes (``[short-reset-rules] 2662 keys accepted, 480 discarded, 3305 results and 980 reads checked, 0 errors``).
The unit's bench, coverage and mutant checks read 16 of 16, 100% lines and 99.13% branches, 30 of 30 and 19 of 20 control, and the partition's 15 of 15, 100% and 100%, 30 of 30 and 20 of 20, as before.
The bench drops keys in flight at the third edge after ``rst_n`` falls, however short the reset; before, it waited for three low edges.

Partition
=========

Synthesis gave 9,148 cells (9,197 in run 32).
The first detailed route kept 23 M6 spacing markers from its 6th to its 16th iteration, all between two clock nets and the M6 reservation (19 on ``clknet_0_u_group0.or_clk``, 4 on ``u_group1.u_cg_wd.gated_clk``), and was stopped.
The tree's root nets route at double spacing, which no M6 track beside the reserved ones leaves room for, and global route had put a root net there for the first time.
Global route now keeps the clock nets on M4 and M5 (9e37bb2); with it the guides held no clock net on M6, global route had no overflow, and detailed route ended with 0 violations (route stage 2,095 s).

The final partition has 15,938 cells (taps and fill aside) and 2,666 hold buffers, against 15,455 and 2,165 in run 32; why the hold buffers grew by a quarter was not examined.
Its sign-off failed on slack and on the record of setup slack, and passed every other check:

.. code-block:: text

   fail setup/func/SS: -0.006119 ns, u_ctrl.clr_we$_SDFFE_PN0N_/QN to u_group1.wd_q[185]$_DFF_P_/D; 1 of 7213 endpoints miss
   fail hold/func/FF: -0.004748 ns, u_accum.rs_matched$_SDFF_PP0_/QN to u_group1.key_q[38]$_DFF_P_/SI; 3 of 7213 endpoints miss
   fail hold/shift/FF: -0.004748 ns, the same path
   fail setup_slack_ns: -0.006119, recorded as 0.014982 (within 0.0167)

The setup path runs from the clear register through the write-data clear, which fans out to the 454 write-data registers of both groups, and global route had read the worst setup at +16.7 ps after its repair.
The hold misses are the scan hop above and ``u_input.in_key[53]`` and ``[52]`` to ``u_group1.key_q``, -2.6 and -2.5 ps.

Two ECO rounds were tried on the routed partition.
The existing ECO stage (``make -o slice-final slice-eco``, flow variant ``eco``) resized 3 cells and added 21 hold cells, rerouted the touched nets and read +16.3 ps setup and +5.1 ps hold, but its detailed route left 194 markers by its own count, and sign-off on its database (own configuration and ``--out``) failed electrical (slew 0.4505 ns at ``place8536/A`` against 0.32, 23.46 fF at ``load_slew12948/Y`` against 23.04) and routing (one M3 spacing marker between VDD and ``net9891``), so it was not taken.
A threshold round that changes no wire was then written (``flow/rule_slice/vt_eco.tcl``): RVT cells on the worst setup path go to LVT, and the launching LVT register of each register hold path short of 1 ps goes to RVT while setup from it keeps 5 ps.
On run 34's partition it swapped 6 cells and 3 registers:

.. code-block:: text

   VT ECO setup: path at -6.1 ps, to LVT: _08319_ rebuffer9892 place6967 place6878 wire11024 wire11023
   VT ECO hold: path to u_group1.key_q[38]$_DFF_P_/SI at -4.7 ps, u_accum.rs_matched$_SDFF_PP0_ to RVT, setup from it 197.1 ps
   VT ECO hold: path to u_group1.key_q[53]$_DFF_P_/D at -2.6 ps, u_input.in_key\[53\]$_DFF_P_ to RVT, setup from it 552.6 ps
   VT ECO hold: path to u_group1.key_q[52]$_DFF_P_/D at -2.5 ps, u_input.in_key\[52\]$_DFF_P_ to RVT, setup from it 554.2 ps
   VT ECO after: WC setup 16.3 ps (scan_en free), BC hold 1.2 ps, 6 cells to LVT, 3 registers to RVT

The round is now part of the partition's final stage (d167fc2); the flow's run of it gave the same swaps and the same final database and GDS as the trial.
The least hold that it reads, 1.2 ps, is on an output port path with both corners loaded; sign-off times one corner a session and read that path at +1.4 ps before the round.

Unit
====

The unit was built on run 34's partition views (the partition before the threshold round).
Its ECO round stopped on an assertion in the timer: the input-path step timed hold between finding a path and reading its points, which left the path object stale.
With hold timed before each path is found (31a4e62), ``make top-eco TOP_CORES=8`` ran again in the same folder and the remaining steps of ``make signoff`` were run one by one in its order:

.. code-block:: text

   ECO inputs: 23 cells swapped, worst input path at SS 30.8 ps against a margin of 30 ps
   ECO after: WC setup worst slack 15.5 ps (scan_en held at 0), BC hold worst slack 11.6 ps, 29 cells swapped

No input path's swaps were taken back for hold.
The unit's sign-off passed 28 checks and failed only ``levels``, which reads the partition's failed report: setup +15.5 ps at SS, hold +3.4 ps (at SS; +12.1 ps at FF), 7,303 cells at synthesis, 15,012 cells and 3,014 hold buffers routed.
Four-state, scan shift on both levels, ``check-vt`` (525 SLVT cells of 78,710, 0.67%) and ``check-vt-bad`` passed.

Flat timing missed the partition's paths in all four instances (setup -3.48 to -5.53 ps at SS on the same ``clr_we`` path, hold -4.75 to -4.80 ps at FF on the same scan hop) and one top path, hold on ``scan_in[1]`` to ``scan_head[1]$_DFF_P_/SI`` at -5.53 ps at SS in ``shift`` (+0.52 ps at SS in ``func``, +11.83 ps at FF in ``shift``), which the unit's sign-off read at +22.8 ps at SS and +14.8 ps at FF (its least hold is +3.4 ps at SS, +12.1 ps at FF). The flat session counted that input budget from a reference 28.1 ps before the unit's at SS in ``shift`` (499.6 against 527.9 ps), where the partitions' registers lay 27.5 to 33.7 ps before the unit's.
Every port path of every instance was met: least input setup +43.62 ps (``u_slice_sw``), output setup +86.22 ps (``u_slice_se``), input hold +214.77 ps (``u_slice_sw``), output hold +14.02 ps (``u_slice_sw``).
The top's own least setup is +15.55 ps (``u_spine.west_matched`` to ``u_combine.combined_bitmap[25]``).

The clock insertion check failed at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 34
     - Limit
   * - insertion to the latest register (``u_rule_buffer.sw_wr_en``)
     - 638.0 ps
     - 595 ps
   * - skew across partitions
     - 144.0 ps
     - 100 ps
   * - trunk to the four partition pins
     - 222.6 to 224.1 ps
     - 255 ps
   * - partition means from the top's
     - 27.5 to 33.7 ps
     - 25 ps

The trunk is now within its limit (262.2 to 264.5 ps in run 32), but the latest register is a unit register in the rule-write buffer, 638 ps from the pin.
The ECO round's early-port step slowed nine tree cells to RVT, among them ``clkbuf_1_1_1_clk_registers_regs``, and whether the rule-write buffer's branch lies below them was not examined.
At FF the offsets were 8.4 to 9.6 ps.

Still open
==========

- A whole ``make signoff`` with the threshold round in the partition's final stage.
- The unit's late register branch, the skew across partitions and the offsets at SS.
- Flat hold on ``scan_in[1]`` to ``scan_head[1]``.

The routed layouts of run 34 are ``34_rule_slice_routed.png`` (``make slice-image``, the partition before the threshold round) and ``34_fmu_top_routed.png`` (``make top-image``).
