==============================================
Run 35: partition threshold ECO in the flow
==============================================

Run 35 is ``make signoff`` in a clean clone of d167fc2, whose partition final stage ends with the threshold ECO round (``flow/rule_slice/vt_eco.tcl``).
Its build folder began as a copy of run 34's partition folder with the final stage already run on d167fc2's inputs, so the partition's stages from synthesis to the final stage were skipped on unchanged inputs, and the unit was built from synthesis on the new partition views.
It is not a release build.

Partition
=========

The final stage's round swapped the same cells as the trial on run 34's partition (run 34's record): 6 RVT cells on the write-data clear path to LVT, and ``u_accum.rs_matched``, ``u_input.in_key[53]`` and ``u_input.in_key[52]`` to RVT.
The final database and GDS are byte for byte the trial's.
The partition's sign-off in ``make signoff``:

.. code-block:: text

   SIGNOFF PASS rule_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   setup/func/SS 0.016345 ns, u_ctrl.age[3]$_SDFF_PN0_/QN to g_lane[2].u_lane.u_ram.u_macro/addr_in[0]
   hold/func/FF 0.001738 ns, u_input.in_key[55]$_DFF_P_/QN to u_group1.key_q[55]$_DFF_P_/D
   output_hold/func/FF 0.001343 ns, u_accum.rs_bitmap[3]$_SDFF_PP0_/QN to rs_bitmap[3]

Its record check passed (setup slack within its tolerance of the recorded 14.982 ps).
The lock check is not applicable in a clone outside the project's workspace, where the specification's locked limits are not beside it.
The partition holds 15,938 cells (taps and fill aside), 2,666 hold buffers and no SLVT cell; static IR drop 0.571%.

Unit
====

The unit was built again from synthesis on the new partition views.
Global route ended without overflow at -4.1 ps of setup at SS (+37.8 ps hold), detailed route with 0 violations, and the routed unit read +19.4 ps of setup at SS before its ECO round.
The round then stopped on its own hold check:

.. code-block:: text

   ECO inputs: 93 cells swapped, worst input path at SS 15.2 ps against a margin of 30 ps
   ECO after: WC setup worst slack 15.2 ps (scan_en held at 0), BC hold worst slack -0.1 ps, 93 cells swapped
   [ERROR FLW-0601] The swaps leave hold at FF at -0.1 ps.

The guard on each input path times hold with ``scan_en`` held at 0 and took back three paths; the final check times it with ``scan_en`` free.
With the input paths' swaps taken back, latest first, while that hold is below zero (bc9feb3), the round ran again in the same folder, took back all 16 paths and still read -0.1 ps, so the miss does not come from the input step.
Before the round the routed unit read +8.2 ps of hold at FF with ``scan_en`` free (``scan_in[0]`` to ``scan_head[0]$_DFF_P_/SI``, timed in a session of its own on the database the round left unchanged), so the round's clock-tree or setup-path swaps take it below zero; which path then misses was not examined.
The unit has no sign-off, flat timing or clock figure from run 35; the unit's figures in the README are run 34's, on the partition before the round.
