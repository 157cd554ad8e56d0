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
Its build had not reached sign-off when these records were written, so no unit or flat figure comes from run 35; the unit's figures in the README are run 34's, on the partition before the round.
