===============================================
Run 26: hand-off views and the release attempt
===============================================

``make handoff`` writes the views of both levels from the routed databases into ``build/handoff/`` (*Roselite-FMU integration*, section "Hand-off views").
Run 26 was to be the release build: ``make signoff`` from an empty build folder on 88db426, which holds the flow of run 24 with the partition's ECO stage of run 25 and the stage log check for a diverged placement.

Hand-off on run 24's databases
==============================

``make handoff`` at 2885a8c on run 24's build passed every step in 453 s, and ``make handoff-bad`` then saw each of its 13 broken copies fail for its own reason.

.. code-block:: text

   handoff check: rule_slice: LEF, netlist and 2 Liberty files agree on 432 signal pins (364 inputs, 68 outputs), supply ['VDD', 'VSS']
   handoff check: rule_slice: every one of 432 signal pins lies on the spine edge (y = 0)
   handoff check: rule_slice: 931 reserved M6 tracks (every 3, pitch 0.192 um from 0.016 um) lie each in its own gap of 931 obstruction stripes, clear by 0.048 um either side
   handoff check: fmu_top: 3720 reserved M6 tracks over the four placements lie open in the abstract (3778 M6 shapes), and none of the unit's 2192 M6 wire segments reaches into one; 4 tracks at the placements' edges stay covered
   handoff check: fmu_top: LEF, netlist and 2 Liberty files agree on 427 signal pins (253 inputs, 174 outputs), supply ['VDD', 'VSS']
   handoff check: 29 views present and not empty
   handoff check: wrote manifest.csv: 48 files at 2885a8cf8c1c1a2681f7ca9d9bddd64f1a3714fb

The manifest is kept here as ``26_handoff_manifest.csv``, as ``make handoff`` wrote it.
The unit's abstract first blocked M6 over its whole outline, as ``write_abstract_lef`` writes it, which would have hidden the partitions' free tracks from the chip's router. It now covers M6 only between the free tracks over each placement (b1ddba5).
The track at each partition's pin edge lies 16 nm inside the placement, within a wire's clearance of the spine, where the unit's wiring meets the partition pins, so it stays covered.

The unit timed on the partition's hand-off Liberty reads every port slack kinder than flat timing:

.. code-block:: text

   Instance     Ports        Check  Corner      Flat  Abstract     Diff Build view     Diff
   u_slice_ne   func_input   setup  SS         64.17    147.43   +83.26     147.43   +83.26
   u_slice_ne   func_output  setup  SS        108.01    119.82   +11.81      51.12   -56.89
   u_slice_ne   func_output  hold   FF         40.79     44.37    +3.58      74.76   +33.97
   u_slice_se   input        setup  SS         63.80     83.24   +19.44      83.24   +19.44
   u_slice_nw   func_input   hold   FF         91.52    104.49   +12.97     104.49   +12.97

Input setup reads 19 to 83 ps kinder: the model's setup checks are taken at one input slew, where in flat timing the write data reach the east pair over long wires with slow edges, and the unit applies no derate to the model's check arcs.
Output setup and hold read 3 to 12 ps kinder.
The views of the unit's build, which keep the partition's 25 fF output load under every output arc, read output setup 57 to 82 ps worse and output hold 34 to 37 ps kinder than flat timing.
Flat timing stays the judge of every port path.

Sign-off with the release bars on run 24
========================================

``signoff run --release`` on run 24's build:

.. code-block:: text

   SIGNOFF PASS rule_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run 26
======

``make signoff`` in a clone at 88db426 with ``build`` linked to an empty folder, from 07:02 to 09:31, its first 78 minutes beside the end of run 24.
Three steps failed:

.. code-block:: text

   SIGNOFF FAIL rule_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
           fail setup_slack_ns: 0.007828, recorded as 0.031074 (within 0.0167)
   SIGNOFF FAIL fmu_top (not signed off): 27 passed; failed: electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults
           slew/func/SS 2 pins over; worst u_spine.u_east_gate.u_icg/ENA 0.3468 ns (at most 0.32), _05991_/Y 0.3435 ns (at most 0.32)
           record setup_slack_ns 0.002895, recorded as 0.020218 (within 0.0167)
   | all | all | setup | -1.67 | MISS | key_valid | u_intake.u_key_gate.u_icg/ENA |   (flat, func SS)
   | insertion, clk to the latest register (u_slice_ne/u_group0.grp_bitmap_q[6]$_DFF_P_/CLK) | 579.5 | 595 | PASS |
   | skew across partitions | 76.6 | 100 | PASS |

Every partition stage up to the clock tree wrote the same database as in run 24 (its stamps and the tree stage's sha1 b880e19b agree), but the global-route stage did not: 6,628 lines of its DEF differ, in the places and sizes of cells that its repair moved.
The routed partition then read setup +7.8 ps and hold +5.9 ps at sign-off, against run 24's +15.0 and +1.6 ps, and the unit built on its views missed flat setup on ``key_valid`` by 1.67 ps and the slew limit on two pins of the east spine's clock gate enable.
``record`` failed at both levels because ``runs/signoff.csv`` still held run 23's slack; the partition's setup moved by 23.2 ps against the 16.7 ps that the check allows.
In runs 22 and 23 every partition database repeated exactly. Run 26's partition stages ran beside run 24's unit build, with 15 or more threads busy on 15 cores, where runs 22 and 23 ran alone, but whether the load or another cause makes the global-route repair differ was not found.
Run 26 is therefore no release build, and release 1.0 is not made.

Not checked
===========

- The abstract check covers ``func`` only, not ``shift``.
- Each hand-off SDC picks its reference pin with both corners loaded, where sign-off picks one a corner; the unit's ``shift`` reference pin lies 13.5 ps from the mean at SS (run 23's build).
- The unit's hand-off Liberty is built on the partition's Liberty, not on flat timing.
