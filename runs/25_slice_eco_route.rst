=====================================================
Run 25: the slice's ECO round reroutes only its nets
=====================================================

The slice's ECO stage (``make slice-eco``) had stayed out of the sign-off chain since run 09.
Its hold pass dropped every signal wire and routed the partition again, and sign-off's routing check then found 11,907 ``Min_Area/M2`` and 1,188 ``Corner_Spacing/M3`` markers on its database, although the router's own last iteration had none.

Cause
=====

The hold pass wrote its database after ``extract_parasitics``, which removes the patches that the detailed router adds to meet minimum area and corner spacing.
A probe session read this run's ECO database, wrote its DEF, ran ``extract_parasitics`` and wrote the DEF and database again.
The DEF held 26,349 ``RECT`` patches before extraction and 936 after it.
Sign-off's routing check on the extracted copy finds the markers of run 09 again, and names the cause:

.. code-block:: text

   FAIL  routing      5 of 14 items passed, 677 s
           fail rules/Corner_Spacing/M3: 1160 in .../routing/violations.txt
           fail rules/Min_Area/M2: 12512 in .../routing/violations.txt
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Change (commits f9434e4 and 7ad4ba8)
====================================

- The hold pass writes ``6_1_fill.odb`` and its SDC before it extracts for its own report.
- Each pass starts an incremental global route before its repairs. A net counts as touched when its pins changed or when it reaches a new, resized or moved cell. Only the touched nets lose their wires, and the incremental global route is closed on them.
- The hold pass then runs the detailed router, which routes the nets left without wires and keeps every other wire. If it stops with DRT-1231, the nets whose pins lost their access point also lose their wires, and it runs again (three tries at most).
- The router runs ``ECO_ROUTE_ITERATIONS`` (2) iterations, and the round runs on ``ECO_CORES`` (4) threads, so that ``NUM_CORES`` and the earlier stages' hashes stay as they were.
- After legalization, only the cells that the round locked are set back to ``PLACED`` (7ad4ba8). Before, every locked cell was, the 3,356 taps among them, which are ``LOCKED`` in run 23's database.

Run
===

``make -o slice-final slice-eco`` on the build of run 23, whose stamps left every earlier stage unchanged, with the script of f9434e4 (its header comment was reworded while the run was in progress).
The ``-o`` keeps the earlier targets' reports, which run on ``NUM_CORES`` (7), from starting.
The stage took 1,973 s, about 27 minutes of it in the detailed router, two iterations of 13 minutes each on 4 threads.
A first try with the router's 64 iterations was stopped after its second, which had left the same 200 markers as its first.

.. code-block:: text

   ECO setup pass, before: WC setup worst slack 31.1 ps, TNS 0.0 ps
   [INFO RSZ-0098] No setup violations found
   ECO setup pass: 0 new or resized cells
   ECO hold pass, before: BC hold worst slack 3.6 ps, TNS 0.0 ps
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO hold pass: 1 new or resized cells
   ECO hold pass: 2 touched nets, wires of 0 dropped
   ECO: detailed route 1 on 2 nets without wires
   ECO: detailed route left 200 violations by its own count
   ECO hold pass, after: BC hold worst slack 5.8 ps, TNS 0.0 ps

The one edit is ``hold12544`` (``HB4xp67_ASAP7_75t_R``), placed at (84.834, 18.900) um in place of part of a decap cell.
The repair itself had left both of its nets without wires.
Against run 23's final DEF, only those two nets differ in their wiring apart from the mark described next. Among the cells, only the buffer and the fill beside it differ, besides the taps, which this first run left ``PLACED`` at their places.

The router's 200 markers (``Metal Spacing``, 89 on M1 and 111 on M2) all lie on 61 clock nets that carry the tree's non-default rule, at their pin connections, and stayed the same through both iterations.
Their segments in the DEF are the same as in run 23's, but those at the pins have lost their ``TAPER`` mark in the router's rewrite, so the router holds them to the rule's double spacing.
Sign-off's routing check holds such nets to the LEF's spacing, and passed.

Sign-off's drc and routing checks on the ECO variant, from a copy of ``signoff/rule_slice.toml`` whose files name ``results/asap7/rule_slice/eco``:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 280 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 860 s
           note: the deck ran on 83 of the die's 414 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - Database
     - Routing check
     - DRC check
   * - Run 09, ECO database written after extraction
     - FAIL: ``Min_Area/M2`` 11,907, ``Corner_Spacing/M3`` 1,188
     - not reported
   * - Run 25, ECO database extracted again in the probe
     - FAIL: ``Min_Area`` 12,512 (M2), 1,154 (M3), 1,339 (M4), 426 (M5); ``Corner_Spacing`` 132 (M2), 1,160 (M3), 495 (M4), 29 (M5), 2 (M6)
     - not run
   * - Run 25, ECO database as written
     - PASS, 6 of 6
     - PASS, 3 of 3

The stage ran again with the script of 7ad4ba8, in 1,671 s.
Its DEF has the same nets section as the first run's, and its taps stay as in run 23, so against run 23 only the buffer and the fill beside it differ among the cells.
The router again ended at its 200 markers, the stage report read the figures below, and sign-off's checks on this second database read:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 220 s
   PASS  drc          3 of 3 items passed, 558 s

The stage report of the ECO variant reads its own SDC, written by the hold pass with ``scan_en`` held at 0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the round
     - After the round
   * - Setup at SS, worst slack
     - +31.1 ps
     - +32.3 ps
   * - Hold at FF, worst slack
     - +3.6 ps
     - +5.8 ps
   * - Hold at SS, setup at FF
     - +30.1, +216.1 ps
     - +30.1, +216.1 ps
   * - Cells without taps and fill, hold buffers
     - 15,473, 2,111
     - 15,474, 2,112

Not checked
===========

- Only drc and routing ran on the ECO variant. Its lvs, slack, clocks, electrical and every other check have not run, and the stage is not part of ``make signoff``.
- The deck ran on 83 of 414 windows in both runs, and whether one of them covers the new buffer was not determined. No other draw (``--seed``) was run. The routing check covers the whole die.
- The round changed one cell. A larger edit, and the DRT-1231 retry, have not been exercised.
- Every router iteration visits the whole die, so the 200 markers on the clock nets cost about 13 minutes each. Restoring their ``TAPER`` mark before the route was not tried.
- ``ECO_CORES`` is not part of the stage's hash, so changing it does not rerun the stage.
