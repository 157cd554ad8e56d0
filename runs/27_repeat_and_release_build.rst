==================================================
Run 27: the repeat of run 24 and the release build
==================================================

Run 26 rebuilt the design from an empty build folder and its partition's global route came out unlike run 24's on the same inputs (run 26's record).
Run 27 finds why, and is the release build: ``make signoff`` in a clean clone of 66f61d0 with ``build`` linked to an empty folder, with the global-route trials below running beside its partition stages.

Why run 26's partition differed
===============================

Run 26 built the partition's clock tree database bit for bit as run 24 did (SHA-256 3fa529d9...), and its global-route stage then wrote another database (916ffb80... against 1c93dada...).
The two logs agree line for line through the first global route and the counts of the first repair (29 cells resized, 364 buffers on 206 nets), and part at the placement that this repair leaves: its wire length before the first legalization is 310,653.7 um in run 26 and 310,717.6 um in run 24, and the timing repair then starts from 22 and 27 failing endpoints.

``scripts/repeat_grt.sh`` runs that stage again from a build's clock tree database into a scratch folder, with the Makefile's settings, and prints the database's SHA-256 and that wire length.
Every trial started from run 24's ``4_cts.odb`` and ``4_cts.sdc``, on this machine, while other builds ran beside some of them:

.. list-table::
   :header-rows: 1

   * - Trials
     - Project folder
     - Threads
     - Address layout
     - Results (database SHA-256, wire length before the first legalization)
   * - 7
     - the working checkout
     - 7 (two side by side, one pinned to 2 cores, one with a 20 kB environment variable, one with glibc's ``MALLOC_PERTURB_``, one with the build folder in the clone's link), 1
     - randomized
     - 7 of 7 as run 24 (1c93dada, 310,717.6 um)
   * - 6
     - a clone at 88db426 (run 26's commit, the same flow files), with the build folder in its link as in run 26 or elsewhere
     - 7 (2), 4 (2), 2 (2)
     - randomized
     - 2 as run 24; 1 as run 26 (916ffb80, 310,653.7 um); 2 with run 26's wire length and another database (9fc324d9); 1 with run 24's wire length and a database 4 bytes from run 24's (4900be7e)
   * - 3
     - the same clone
     - 1
     - randomized
     - 3 of 3 the same (4900be7e, 310,717.6 um)
   * - 5
     - the clone (3), the working checkout (2)
     - 2 (4), 7 (1)
     - fixed (``setarch -R``)
     - 5 of 5 as run 24

The stage does not repeat with several threads and a randomized address layout: the same command in the same folder gave different databases, twice.
With one thread it repeated (3 of 3), and with the address layout fixed it repeated run 24 in both folders (5 of 5).
The repair at global route thus orders something by memory address: objects that the threads allocate lie in per-thread heaps whose addresses change from run to run when the layout is randomized, and their order changes with them, while one thread or a fixed layout keeps it.
Which container in OpenROAD does this was not looked for.
Load, the thread count on its own, the environment's size and the contents of freed memory did not change the result in these trials. With one thread the folder's name did (4900be7e in the clone, 1c93dada in the working checkout), since it moves the layout of the main heap.
Why every randomized trial in the working checkout repeated run 24 while four of six in the clone did not was not found; runs 22 and 23 repeated their databases in the same way, and run 24 and this run did too, so a repeat is likely but not assured.

What the release does about it
------------------------------

Run 27 (below) ran with the flow unchanged, as ``make signoff`` runs from a clean checkout, and its partition global route came out as run 24's (1c93dada).
A flow that repeats exactly would run each stage with the layout fixed (``setarch -R``). That has been tried on the global-route stage only, not on a whole build, and whether CI's container lets ``setarch`` set the flag has not been tried, so it was not part of the flow at run 27; commit 05f332e made it so, and run 28 built the release with it.

Run 27
======

``make signoff`` on 66f61d0 started at 14:10. The work stopped after the unit's sign-off, while the later steps ran, so this record holds what had run by then:

- Every partition database up to the final one (``6_final.odb``) is bit for bit run 24's, the global route's (1c93dada) included. The GDS files differ in bytes and were not compared further.
- The partition's sign-off repeats run 24's figures: SIGNOFF PASS, 29 checks passed, setup +14.98 ps at SS, hold +1.63 ps at FF, latency 13 cycles, 4 cycles per key, die area 40,133 um\ :sup:`2`.
- ``signoff run signoff/rule_slice.toml --release`` on that partition, under its own ``--out``: SIGNOFF PASS, 29 passed, in 637 s.
- The unit's databases through the tree are run 24's. Its global-route database differs in bytes from run 24's with a log that agrees line for line; its routed database, the one before its ECO round and the final one (``5_2_route.odb``, ``6_final_pre_eco.odb``, ``6_final.odb``) are again bit for bit run 24's.
- The unit's ECO round read setup -3.8 ps before and +21.8 ps after, and hold +13.4 ps at FF, as in run 24.
- The unit's sign-off (``make signoff``'s step): SIGNOFF PASS, 30 checks passed, setup +26.79 ps at SS, hold +13.37 ps at FF, as in run 24.
- Not reached when the work stopped: four-state, scan shift, ``check-vt``, flat timing, clock insertion and the bad-input checks of ``make signoff``, then ``make handoff`` and the unit's ``signoff run --release``. The build folder of run 27 is kept for them. They ran later, each as its own make target on that folder, and passed, and so did ``make handoff`` (run 28's record); the unit's ``--release`` run was not made on run 27, since run 28 became the release build.

.. code-block:: text

   SIGNOFF PASS rule_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.014982 hold_slack_ns=0.001633 ...
   SIGNOFF PASS fmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... setup_slack_ns=0.026788 hold_slack_ns=0.013372 ...
