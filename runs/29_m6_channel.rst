===================================================
Run 29: the unit's grid leaves the channel M6 free
===================================================

The chip's packet bus crosses the unit from east to west on the partitions' free M6 tracks (one in three, at y = 0.016 + 0.192 *k* um).
In run 28's unit the core grid drew 133 short M6 straps (0.288 um wide, x = 227.040 to 229.904) in the 7.02 um channel between the west and east partitions, and they covered 266 of the 1,862 free track positions in the channel beside the two pairs.
A bus wire on one of those tracks had to change track or layer in the channel.

Cause
=====

The channel holds no rows and no cells (``channel_rows.tcl``), so its grid carries no load of its own.
Its straps are what pdngen leaves of the core grid between the partitions' macro grids: M5 straps at x = 227.040 and 227.232 um that feed the spine's rows, M7 straps at x = 228.528 and 229.360 um that are joined to M8 along the whole height, and the short M6 straps between them every 5.4 um.
The M6 pitch of 5.4 um is no multiple of the free-track period of 0.192 um, so each 0.288 um strap lands across two free positions somewhere.

Fix
===

The floorplan stage removes every M6 strap of the grid that lies inside the channel beside a pair, with its vias to M5 and M7, right after pdngen (``channel_grid.tcl``, the stage's ``POST_PDN_TCL``).
Narrow straps between the free tracks were not taken, because the 5.4 um pitch would have to change to a multiple of 0.192 um and the V6 arrays would have to fit a 0.096 um strap.
The channel's M5 and M7 straps stay; they are joined through the spine's M6 straps, which run across the full width, and through M8.
The rest of the grid is unchanged.
The stage's floorplan checks then fail (FLW-0267) if any M6 supply shape covers a free position in the channel, the pin-edge track of each pair included.

The unit abstract (``unit_views.tcl``) now opens each pair's free tracks from the west partition's west edge to the east partition's east edge, across the channel.
``check.py unit-abstract`` adds windows across the channel and reads the unit's M6 supply shapes from the DEF's special nets as well as its signal wires.
``make handoff-bad`` has a new case, one M6 rectangle over a free channel position in a copy of the unit abstract.

Grid
====

The floorplan stage's grid step (``do-2_4_floorplan_pdn``, 4 threads) ran on a copy of run 28's ``2_3_floorplan_tapcell.odb``.
With the unchanged grid it wrote a database with the same SHA-1 prefix as run 28's (c9f9c77b6da8700bfa2f), so the copy reproduces the release flow.
With the new step:

.. code-block:: text

   Channel grid: removed 133 M6 straps and 267 vias to M6 between x 224.532 and 231.552 um
   Channel tracks: 1862 free positions open between x 224.532 and 231.552 um
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   Floorplan checks: 6 macros legal, supplies connected

pdngen printed no warning in either run, and ``check_power_grid -floorplanning`` found every shape of both nets connected.
The new floorplan check, run on run 28's own ``2_4_floorplan_pdn.odb``, failed as it should:

.. code-block:: text

   [ERROR FLW-0267] Supply shapes on M6 cover 266 of 1862 free track positions in the channel, first at y 0.400 um.

A probe session that counted the covered positions separately read the same 266 of 1,862 on run 28's database and 0 of 1,862 on the new one.

.. list-table::
   :header-rows: 1

   * - Channel beside the pairs
     - Run 28's grid
     - New grid
   * - M6 straps
     - 133
     - 0
   * - Vias to M6
     - 267
     - 0
   * - Free positions covered
     - 266 of 1,862
     - 0 of 1,862

Static drop
===========

The drop analysis cannot run on the floorplan database, even with the unplaced cells left out: it stops with PSM-0069 on VDD (123 pieces of the selector SRAM's supply pins and three other cells unconnected) with the old and the new grid alike.
So the comparison uses run 28's routed unit (``6_final.odb`` with its SPEF) in the flow's own analysis (``analyze_power_grid`` with the final report's layer resistances and sources), once as it is and once after ``channel_grid.tcl`` on the session's copy of the grid (``scripts/channel_drop.sh``, which compares the two runs pin by pin from their voltage files).
The current is the flow's own cell power at WC (13.7 mW), and then again with each partition drawing the 101.5 mW of the partition's own sign-off run (420 mW in all).

.. list-table::
   :header-rows: 1

   * - Current
     - Net
     - Run 28's grid
     - New grid
     - Largest change at one pin
   * - cells
     - VDD
     - 7.199 mV (1.143%)
     - 7.199 mV (1.143%)
     - 0.005 mV
   * - cells
     - VSS
     - 4.895 mV (0.777%)
     - 4.895 mV (0.777%)
     - 0.006 mV
   * - cells and partitions
     - VDD
     - 7.199 mV (1.143%)
     - 7.199 mV (1.143%)
     - 0.005 mV
   * - cells and partitions
     - VSS
     - 6.265 mV (0.994%)
     - 6.265 mV (0.994%)
     - 0.006 mV

The worst VDD point is a register of ``u_reg_frontend`` at (46.899, 235.170) in both cases; with the partitions' current their own worst VDD pin, on ``u_slice_se``, drops 5.933 mV with either grid. The worst VSS point with the partitions' current is ``u_slice_se`` at (343.818, 89.936), the same place as in the sign-off's run 24 report.
The worst drop within 214 to 242 um in x, around the channel, is 1.677 mV on VDD and 1.689 mV on VSS with either grid.
The flow's analysis does not use the sign-off command's sources, so its figures are not the sign-off's 0.852%; the grid change moves them by at most 6 uV.

Abstract
========

Run 28's unit abstract covers the channel, and the extended check fails on it:

.. code-block:: text

   handoff check: FAIL: 2 M6 shapes of the unit abstract cover reserved tracks, first over the channel between u_slice_sw and u_slice_se at y = 178.576 um (OBS)

The new writer was run on the floorplan database with the new grid (SS, the partition's hand-off Liberty of run 28), and the check was run on that abstract against DEF written from the floorplan databases:

.. code-block:: text

   Unit views: wrote fmu_top.lef, 3720 reserved M6 tracks open over the partitions, 1860 of them across the channel, 1864 M6 obstruction rectangles
   handoff check: fmu_top: 3720 reserved M6 tracks over the four placements and 1860 across the channels between the pairs lie open in the abstract (1910 M6 shapes), and none of the unit's 0 M6 wire segments or 15521 M6 supply shapes reaches into one; 4 tracks at the placements' edges stay covered

With that abstract and run 28's grid (its floorplan DEF or its routed DEF) the check fails on the straps, and it reads no signal wire of run 28's routed unit on a free channel track before it gets there:

.. code-block:: text

   handoff check: FAIL: 400 M6 supply shapes of the unit lie on reserved tracks, first over the channel between u_slice_nw and u_slice_ne at y = 416.656 um

The new writer was also run at SS on run 28's routed unit, as ``make handoff`` runs it.
Its Liberty is byte for byte run 28's hand-off Liberty, its abstract differs from run 28's only in the M6 obstruction rectangles, and ``check.py pins`` passes on it (427 signal pins).
``unit-abstract`` fails on that abstract with run 28's DEF, on the 400 M6 shapes (133 straps, 267 vias) of the old grid in the channel, as above.

``make handoff-bad`` on a copy of run 28's hand-off, with the new abstract in place of the unit's and the floorplan DEF with the new grid as the unit's DEF, failed every case for its own reason, the new one included:

.. code-block:: text

   == bad case unit_blocked_channel: expect exit 1 and 'M6 shapes of the unit abstract cover reserved tracks, first over the channel between u_slice_nw and u_slice_ne at y = 242.128 um (OBS)'
      exit 1: handoff check: FAIL: 1 M6 shapes of the unit abstract cover reserved tracks, first over the channel between u_slice_nw and u_slice_ne at y = 242.128 um (OBS)
      failed for the right reason

Not checked
===========

- No unit was placed, routed or signed off with the new grid. The sign-off command's DRC and IR drop, and the flow's drop on a unit built with it, are still to run; the drop figures above come from run 28's routed unit with the channel step applied in the analysis session.
- The abstract that passed was written from the floorplan database, which has no pins placed and no signal wires, so ``make handoff`` and its pin check have not run on a unit with the new grid. Release 1.0's hand-off still has the covered channel.
- The check reads a via's M6 extent from the size that pdngen writes into the via's name, not from the DEF's via definitions.
- The unit's router is not kept off the free channel tracks by an obstruction, as it is over the partitions. Run 28's routed unit has no M6 wire on one, and the hand-off check fails if a later route puts one there.
- The track at each partition's pin edge, 0.016 um from the spine, stays covered in the unit's abstract over the partitions and across the channel, though the grid no longer covers it in the channel.
