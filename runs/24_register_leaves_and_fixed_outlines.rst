==============================================================
Run 24: register leaves near their drivers and fixed outlines
==============================================================

Run 23 signed off both levels, but its thinnest clock margins came from one place.
Three ``u_group1.key_q`` registers of the partition arrived 44.5 ps after the partition's mean at SS after routing, against 24.9 ps on the tree's estimate, and they set both the unit's clock insertion (593.0 ps against 595) and most of the skew across partitions (93.6 ps against 100).
The specification's limits also changed: the latency goal now names the figure that the testbench prints, and both outlines joined the goals.

Limits
======

The latency goal read ``bench_max_latency_cycles`` up to run 23, a figure that the testbench never printed, so sign-off did not judge the latency goal in any run before this one.
It now reads ``bench_latency_cycles``, which the testbench prints as ``FIGURE latency_cycles``.
``die_area_um2`` is held to 40,133 um\ :sup:`2` for ``rule_slice`` and 191,857 um\ :sup:`2` for ``fmu_top``.

Fixed outlines (commit 1eb6a1f)
===============================

The partition's sizing step had derived the outline from each synthesis.
``DIE_AREA`` and ``CORE_AREA`` now stand in the partition's floorplan settings at the freeze values, and the sizing step only prints the starting utilization of the fixed core.
The unit takes ``TOP_UNIT_WIDTH`` and ``TOP_UNIT_HEIGHT`` (456.084 x 420.660 um) and stops when the partition column misses the M5 to M7 pitch, the channel falls under 5.76 um, the north pair leaves the M6 pitch or the spine falls under 56.16 um.
Both floorplan stages, run on run 23's synthesis, wrote databases identical to run 23's (sha1 d42a4027 partition, c9f9c77b unit).
A copy of the partition floorplan with the core's top edge 40 rows lower is seen to fail the floorplan check (``FAIL  starting utilization: 55.40% against 52% +/- 1 points``), now part of ``check-own-bad``.

Register leaves near their drivers (commit 9bf03dc)
===================================================

The partition's tree stage splits spread register leaves into groups, each with its own buffer at the group's centroid, fed from the old leaf buffer's input.
A level net then reached groups up to 120 um away, and the repeater that ``repeat_long_clock_nets`` put midway landed on an SRAM, so legalisation moved it 18 um away into the band below, 83 um from the group it fed.

Timing the routed partition of run 23 at SS against its tree-stage estimate, register by register, showed where the estimate fails:

.. list-table::
   :header-rows: 1

   * - Longest clock net on the register's path
     - Registers
     - Routed offset minus estimated offset, mean and largest
   * - 20 to 50 um
     - 946
     - +3.8 and +9.3 ps
   * - 50 to 60 um
     - 288
     - +0.8 and +17.9 ps
   * - 60 to 70 um
     - 380
     - -8.6 and +18.9 ps
   * - 80 to 90 um
     - 571
     - -0.9 and +19.6 ps

The errors of +17.9 to +19.6 ps all lie behind the repeated branches of the ``u_group1`` key clock, where a BUFx12 drives one or two leaves over 60 to 83 um.
Those wires ran partly on M3 and M4 (27 of the 43 wire segments of the 83 um net), whose resistance is up to 1.9 times the M5 value that the fitted estimate uses, and the routed delay of the last stage came out 16.9 ps above the estimate (63.2 against 46.3 ps at ``key_q[68]``'s group buffer).

The fix bounds the distance from a driver to a register leaf (a register, or a buffer that clocks only registers) at ``SLICE_LEAF_REACH``, 50 um, the largest for which the estimate and the route agreed within 9.3 ps.
Far leaves go behind a repeater fed from the driver's own input, one level up, and placed midway; a repeater's own leaves are repeated again beyond 50 um.
The far branch thus loses a buffer level and starts early, where the balance that follows can delay it on the estimate, instead of late, where nothing can bring it back.
Eleven repeaters were added where run 23 had six. After routing, the farthest register leaf lies 48.1 um from its driver, against 84.1 um in run 23.

.. list-table:: The routed partition at SS (run 23, and the partition of this run)
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 24
   * - latest register after the mean
     - +44.5 ps (``u_group1.key_q[68]``)
     - +24.9 ps (``u_group0.grp_bitmap_q[6]``)
   * - earliest register before the mean
     - -33.3 ps
     - -29.8 ps
   * - register spread
     - 77.9 ps
     - 54.6 ps
   * - mean register arrival, with the 255 ps source latency
     - 567.6 ps
     - 566.8 ps
   * - largest estimate error on a register
     - 19.6 ps
     - 15.6 ps

The unit's trunk (commit dc55821)
=================================

The tree builder clones the trunk's root beside the east pair, 122 um from the buffer that feeds it, while the west branch is mostly cells, three delay cells among them.
At FF the east pins therefore lie after the west ones (run 23: 12.1 ps at global route), and the ECO round held the east pair's FF offset to 23.0 ps (25 allowed) only by moving the unit's register root to RVT.

A trial on run 23's partition put one repeater midway on the east branch (``TOP_TRUNK_REACH`` 80 um).
The branch levelling of the tree stage then added two delay cells to the west branch.

.. list-table:: Trunk pins, west and east, in ps
   :header-rows: 1

   * - Stage
     - Run 23 SS
     - Run 23 FF
     - Trial SS
     - Trial FF
   * - tree estimate
     - 245.5, 250.8
     - 157.3, 187.1
     - 263.1, 259.1
     - 167.1, 186.5
   * - global route
     - 237.9, 221.4
     - 150.4, 162.5
     - 252.5, 224.9
     - 156.3, 157.0

The pairs met at FF on global-route parasitics (1.0 ps), but at SS the west pins lay 27.6 ps after the east ones, the latest pin lay 14.5 ps later than in run 23, and global route stopped at its gate with -44.6 ps of setup.
The tree estimate of the trunk, which the levelling uses, does not follow the routed trunk closely enough for a branch built of a different mix of wire and cells, and each further stage adds to an insertion 2 ps under its limit.
The trunk is therefore left as the tree builder makes it, and the ECO round's trunk steps still carry the east pair's FF offset.

The same trial was the first run in which the global-route balance added a delay cell (the partitions lay 10.2 ps after the unit's registers, against a tolerance of 10), and the repair that followed stopped with ``[ERROR EST-0104] inconsistent parasitics state``, also after a full new route and a new estimate.
An estimate on placement, followed by the global-route estimate, cleared it (commit 9501167).

Unit global placement
=====================

The unit's global placement was read once (run 23's log, and trials on run 23's netlist at 3 threads).
The placer blocks every site inside a region box for the cells outside that region, whatever the region's type, so the three register guides leave the 5,322 unguided spine cells two pockets of 48 um between the boxes, and cells start at the core centre, inside the middle box.
Unguided cells wired into the boxes pile up against the box walls from both sides (all 93 ``u_reg_core`` cells at x = 118.7, against the wall at 120).
Below a top-level overflow of about 0.12 the density penalty throws them across a wall in one step, and the placer reports divergence (GPL-0323 and GPL-0324: overflow up 0.065 and wirelength up 28% at iteration 1181 at the default coefficient) and goes back to a snapshot.
The step coefficient only sets how soon that point comes.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - default coefficient 1.05, default overflow target 0.1
     - diverged at 0.113 and went back to a snapshot
   * - region boxes kept clear of the unit's edges
     - diverged after the second timing-driven pass
   * - no region boxes
     - reached 0.0989 without divergence, but the register core drifted east and the context buffer west
   * - coefficient 1.05 with the overflow stop of 0.19
     - no divergence, 71 s against 193 s

The overflow stop of 0.19 is what keeps the placement short of that point, and it stays, with the coefficient of 1.02.
Reaching the default target needs another guide design, which was not tried.
Note that the flow's log check does not reject a placement that the placer took back to a snapshot (GPL-0323, GPL-0324, GPL-0998, GPL-0999).

Run
===

``make signoff`` in a clone at dc55821 with ``build`` linked to an empty folder, threads as the Makefile pins them, from 06:01 to 08:20 (2 hours 19 minutes, its last 80 minutes beside run 26).
Every step passed.

.. code-block:: text

   SIGNOFF PASS rule_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   goals: bench_cycles_per_key 4 (at most 4), bench_latency_cycles 13 (at most 16), die_area_um2 1.9186e+05 (at most 1.9186e+05)
   PASS  starting utilization: 51.97% against 52% +/- 1 points
   vt_share: unit SLVT 441 of 76861 cells, 0.57% against at most 32.00%: PASS
   | all | all | setup | 15.47 | met | u_slice_se/u_ctrl.clr_we$_SDFFE_PN0N_/QN | u_slice_se/g_lane[11].u_lane.u_ram.u_macro/addr_in[2] |   (func SS)
   | all | all | hold | 1.63 | met | u_slice_ne/u_input.in_key[28]$_DFF_P_/QN | u_slice_ne/u_group0.key_q[43]$_DFF_P_/SI |   (func FF)
   | insertion, clk to the latest register (u_slice_ne/u_group0.grp_bitmap_q[6]$_DFF_P_/CLK) | 556.8 | 595 | PASS |
   | skew across partitions | 72.9 | 100 | PASS |
   == signoff: every step passed

This is the first sign-off that judged the latency goal (13 cycles against at most 16) and the outline goals; the partition's goals check, not applicable up to run 23, now passes on its die area.
The partition's databases are those of the trial above (the same stage report, setup +15.0 ps and hold +1.6 ps at the flow's final report).
At global route the unit's offset was -5.0 ps, within the balance's tolerance, so the new placement estimate of commit 9501167 was not needed in this run.
The unit's ECO round evened the trunk at SS with five SLVT swaps on the west branch (19.4 to 2.4 ps) and needed no step for the FF offset, which read 12.3 ps against its 18 ps threshold; run 23 had moved the register root to RVT for it.

The partition's setup margin fell from +31.1 to +15.0 ps on its old worst path, ``u_ctrl.clr_we`` to the lane 11 SRAM's address.
That register now hangs behind one of the new leaf repeaters and launches 23 ps after the partition's mean, where the SRAM is clocked near the mean.
Its hold at FF fell from +3.6 to +1.6 ps on the same path as before (``u_input.in_key[28]`` to ``u_group0.key_q[43]``), which the route alone moved.

The unit's port registers span 31.8 ps before the mean at SS (``u_intake.intake_key[105]``) to 19.5 ps after it, which passes sign-off's bound of 41.65 ps but misses the design plan's 30 ps by 1.8 ps.
The ECO round's port step only speeds up late port registers, and the plan's hold budgets that count on the 30 ps hold in flat timing (least port hold at FF +33.2 ps on outputs and +91.5 ps on inputs).

Figures
=======

All figures at SS for setup and FF for hold. Run 23 is d0fe0db, run 24 is dc55821.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 24
     - Limit
   * - latest partition register after the partition's mean, routed, SS
     - +44.5 ps
     - +24.9 ps
     - 
   * - partition register spread, routed, SS
     - 77.9 ps
     - 54.6 ps
     - 
   * - clock insertion from the unit pin, flat
     - 593.0 ps
     - 556.8 ps (margin 38.2)
     - 595 ps
   * - skew across partitions, flat
     - 93.6 ps
     - 72.9 ps (margin 27.1)
     - 100 ps
   * - trunk to the partition pins, flat
     - 218.6 to 219.1 ps
     - 204.6 to 207.8 ps
     - 255 ps
   * - partition means after the unit's, SS
     - 5.4 to 11.6 ps
     - 9.6 to 12.8 ps
     - 25 ps
   * - partition means after the unit's, FF
     - 4.2 to 23.0 ps
     - 1.6 to 17.8 ps
     - 25 ps
   * - partition sign-off setup, hold
     - +31.1, +3.6 ps
     - +15.0, +1.6 ps
     - 0
   * - unit sign-off setup, hold
     - +20.2, +10.2 ps
     - +26.8, +13.4 ps
     - 0
   * - flat setup, hold
     - +12.64 (``key_valid``), +3.61 ps
     - +15.47 (inside the partitions; ``key_valid`` +16.97), +1.63 ps
     - 0
   * - unit port registers from their mean
     - 28.6 ps
     - 31.8 ps
     - 41.65 ps (sign-off), 30 ps (plan)
   * - standard cells after routing, partition and unit
     - 4 x 15,461 + 15,008 = 76,852
     - 4 x 15,455 + 15,041 = 76,861
     - 
   * - hold buffers, partition and unit
     - 2,111 and 3,065
     - 2,165 and 3,030
     - 
   * - unit SLVT cells, share
     - 568, 0.74%
     - 441, 0.57%
     - 32%
   * - static IR drop, partition and unit
     - 0.563% and 0.852%
     - 0.563% and 0.852%
     - 1.0% and 1.5%

Port slack of each instance in ``func``, in ps, from flat timing (input and output setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Instance
     - Input setup, 23 / 24
     - Input hold, 23 / 24
     - Output setup, 23 / 24
     - Output hold, 23 / 24
   * - ``u_slice_nw``
     - +95.95 / +118.65
     - +116.74 / +91.52
     - +460.76 / +448.89
     - +31.43 / +35.97
   * - ``u_slice_ne``
     - +84.18 / +64.17
     - +97.35 / +91.65
     - +133.39 / +108.01
     - +59.26 / +40.79
   * - ``u_slice_sw``
     - +102.40 / +110.63
     - +105.34 / +93.87
     - +467.00 / +453.64
     - +27.77 / +33.20
   * - ``u_slice_se``
     - +86.72 / +63.80
     - +103.14 / +113.98
     - +138.44 / +109.08
     - +54.33 / +35.16

Not checked
===========

- The trunk trial ran only to global route, on run 23's partition, and the tree-stage figures of the repeated trunk were not taken through routing.
- The global placement trials stopped after global placement. The coefficient of 1.05 with the overflow stop of 0.19 was not taken through the tree and later stages, so the flow keeps 1.02.
- The new placement estimate after a clock cell change at global route has run once, in the trunk trial, where the repair that followed went through; run 24 made no such change.
- The partition's setup (+15.0 ps) and hold (+1.6 ps) margins are thinner than in run 23, and the unit's port registers miss the plan's 30 ps by 1.8 ps.
