========================================================
Run 28: release 1.0, built with the address layout fixed
========================================================

Run 27 found that the partition's global-route repair orders work by memory address, so that with several threads and a randomized address layout the same inputs can give another database (run 27's record).
Commit 05f332e runs every build stage of both levels with address-space layout randomization off (``setarch -R``, set by the Makefile on the flow's ``make`` and on the sessions that write the partition's views for the unit, and inherited by every process they start); the stage hashes include the setting, and make warns and goes on with the layout randomized where the kernel refuses it.
Run 28 is ``make signoff`` on 05f332e in a clean clone, at the same path as runs 24 and 27, with ``build`` linked to an empty folder, then ``make handoff``, ``make handoff-bad`` and ``signoff run --release`` on both levels, each under its own ``--out``.
Beside it, the steps of run 27 that had not run (on 66f61d0, in run 27's build folder) were run to their end.

The build against run 24
========================

``make signoff`` started at 16:54 and ended at 19:29 (2 hours 35 minutes) with every step passed.
Every database was compared with run 24's by SHA-256:

- Partition: the synthesis netlist and the floorplan, placement and clock tree databases are bit for bit run 24's. The global-route database (``5_1_grt.odb``) is not: fe0bad89... against 1c93dada..., 8 bytes shorter, with a log that agrees line for line with run 24's (the first legalization starts from 310,717.6 um in both). Its placement and nets (written out as DEF) and every net's routing guides, in their stored order, are the same as run 24's, so the bytes that differ hold neither. The routed and final databases (``5_2_route.odb``, ``6_final.odb``) and the final netlist are again bit for bit run 24's; the final SPEF differs only in its date line.
- Unit: the synthesis netlist and the floorplan, placement and clock tree databases are run 24's. Its global-route database differs in bytes from run 24's and from run 27's (4318b578..., 81565ac9..., 311d0601...), as in run 27, yet its placement and nets (as DEF), every net's routing guides in their stored order, and its log but for times and memory, are run 24's. Its routed, pre-ECO and final databases differ in bytes from run 24's too; the final one written as DEF is run 24's line for line, and its netlist is bit for bit run 24's and its SPEF but for the date line. The ECO round read setup -3.8 ps before and +21.8 ps after, hold +13.4 ps at FF, 11 cells swapped, as in run 24.

So the fixed layout did not make the global-route databases repeat byte for byte in a whole build, though the partition's did in five trials of that stage alone (run 27's record); what the stage decides (placement, nets, guides and the log) repeated, and the later databases' contents with it.
One whole build with the layout fixed has repeated run 24; that does not prove that every build will, and it is listed open (README, "Open").
Which bytes differ was not looked for.

Sign-off and the project's checks
=================================

The partition's sign-off, beside the unit's build: SIGNOFF PASS, 29 checks passed, with run 24's figures: setup +14.982 ps at SS, hold +1.633 ps at FF, latency 13 cycles, 4 cycles per key, 9,197 cells at synthesis, die area 40,133 um\ :sup:`2`, IR drop and power as in run 24.
The unit's sign-off: SIGNOFF PASS, 30 checks passed, DRC (258 rules) and LVS included: setup +26.788 ps at SS, hold +13.372 ps at FF, register clock slew 32.06 ps. Every item and figure of its report equals run 24's but for times, folder names and the ``record`` check's recorded values, which ``signoff.csv`` renewed after run 24.
Four-state: pass. Scan shift: partition chains of 1,093 and 1,092 flops, unit chains as in run 24, pass. ``check-vt``: unit SLVT 441 of 76,861 cells (0.57% against at most 32%), and ``check-vt-bad`` failed on both bad inputs.
Flat timing at SS and FF in ``func`` and ``shift``: every path met; each table (``flat_timing_*.md``, ``flat_timing.csv``) equals run 24's but for the folder lines. Least setup +15.47 ps inside the partitions (``u_slice_se``), +16.97 ps inside the top; least input port setup +63.8 ps (``u_slice_se``), output +108.0 ps (``u_slice_ne``).
Clock insertion at SS and FF: the tables equal run 24's (556.8 ps at SS against 595, skew across partitions 72.9 ps against 100).
``check-flat-bad`` and ``check-own-bad``: every bad input failed for its own reason.

``signoff run signoff/rule_slice.toml --release -j 6``, under its own ``--out``, 18:10 to 18:22: SIGNOFF PASS, 29 passed.
``signoff run signoff/fmu_top.toml --release -j 8``, under its own ``--out``: 19:29 to 19:59: SIGNOFF PASS, 30 passed, with the same setup and hold figures.

.. code-block:: text

   SIGNOFF PASS rule_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.014982 hold_slack_ns=0.001633 ...
   SIGNOFF PASS fmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... setup_slack_ns=0.026788 hold_slack_ns=0.013372 ...
   == signoff: every step passed
   SIGNOFF PASS rule_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (--release)
   SIGNOFF PASS fmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults    (--release)

Hand-off
========

``make handoff`` on run 28's databases, 19:29 to 19:38: every view built and checked (519 s), 48 files in the manifest, kept here as ``28_handoff_manifest.csv`` as the target wrote it.
``make handoff-bad``: every bad case failed for its own reason.
Against run 24's hand-off (run 26's manifest), 38 of the 48 files have the same SHA-256: every LEF, Liberty, netlist, SDC, path report, annotation report and the abstract table. Of the other ten, the four SPEF files differ only in their date lines, the four flat timing logs only in the seconds they print, and the two GDS files have the same SHA-256 as run 24's once the dates of their library and cell records are zeroed (a one-off comparison, not a script of the repository).
So the abstract check's table in *Roselite-FMU integration* stands for run 28 as it is.

The end of run 27
=================

Run 27's build folder (66f61d0) was kept. Its remaining ``make signoff`` steps, run one after another as separate make targets in a clean clone of 66f61d0 in place of the stopped ``make signoff``, all passed: four-state, scan shift (partition chains of 1,093 and 1,092 flops, unit chains as in run 24), ``check-vt`` and ``check-vt-bad`` (unit SLVT 441 of 76,861 cells, 0.57%), flat timing at SS and FF in ``func`` and ``shift`` (least setup +15.47 ps inside the partitions, as in run 24), clock insertion at SS and FF, ``check-flat-bad`` and ``check-own-bad``.
``make handoff`` on that folder wrote and checked every view in 537 s. Its manifest against run 24's (run 26's manifest): every Liberty, LEF, netlist, SDC, path report and abstract table has the same SHA-256; the SPEF files differ in their date lines, the flat timing logs and tables in the folder names and times that they print, and the GDS files were not compared further.
Since run 27 did not end in one ``make signoff``, it is not the release build; run 28 is.
