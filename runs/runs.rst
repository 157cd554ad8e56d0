====
Runs
====

Each row is a run that decided something; its record is in this folder under the run's number.
Slack is at the slow corner with the constraint set of its level, in ps; a dash is a figure the run did not reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Die (um)
   * - 01
     - ``rule_slice``
     - detailed placement
     - 0 (+38.5 worst)
     - 0
     - -77.8 (unrepaired)
     - 0 (scratch global route)
     - -
     - 224.532 x 178.74
   * - 02
     - ``fmu_top``
     - detailed placement
     - -1589.5 (+0.7 with ``scan_en`` held)
     - -2,938,996
     - -
     - -
     - -
     - 457.272 x 420.660
   * - 03
     - ``rule_slice``
     - detailed placement
     - 0 (+106.8 worst)
     - 0
     - -77.8 (unrepaired)
     - -
     - -
     - 224.532 x 178.74
   * - 03
     - ``fmu_top``
     - detailed placement
     - 0 (+3.0 worst)
     - 0
     - -
     - -
     - -
     - 456.084 x 420.660

   * - 06
     - ``rule_slice``
     - global route
     - 0 (+0.78 worst)
     - 0
     - +9.15 (fast corner)
     - 0
     - -
     - 224.532 x 178.74

   * - 07
     - ``rule_slice``
     - GDS, full sign-off
     - -2.3
     - -0.006
     - -10.3 (FF)
     - 0
     - 0
     - 224.532 x 178.74

   * - 08
     - ``rule_slice``
     - GDS, sign-off slack, clocks and electrical
     - +9.1
     - 0
     - -10.9 (FF, outputs)
     - 0
     - 0
     - 224.532 x 178.74
   * - 09
     - ``rule_slice``
     - GDS, full sign-off (ECO set aside)
     - -3.5
     - -0.008
     - -12.3 (FF, outputs)
     - 0
     - 0
     - 224.532 x 178.74
   * - 10
     - ``fmu_top``
     - GDS, full sign-off
     - -282.9 (scan ports)
     - -1.3
     - -7.6 (FF)
     - 0
     - 0
     - 456.084 x 420.660
   * - 11
     - unit, flat
     - flat timing and clock insertion
     - -364.8 (scan ports), +40.2 otherwise
     - -
     - -11.8 (FF, a unit port)
     - -
     - -
     - 456.084 x 420.660
   * - 12
     - ``rule_slice``
     - GDS, full sign-off
     - -2.7
     - -
     - -1.7 (FF, outputs)
     - 0
     - 0
     - 224.532 x 178.74
   * - 13
     - ``rule_slice``
     - GDS, full sign-off
     - -0.3
     - -0.0003
     - +2.0 (FF)
     - 0
     - 0
     - 224.532 x 178.74
   * - 13
     - ``fmu_top``
     - GDS (flow figures only)
     - +11.6 (flow)
     - 0
     - +2.3 (FF, flow)
     - 0
     - 0 (router)
     - 456.084 x 420.660

   * - 14
     - ``rule_slice``
     - GDS, SIGNOFF PASS
     - +20.1
     - 0
     - +1.8 (FF)
     - 0
     - 0
     - 224.532 x 178.74
   * - 14
     - ``fmu_top``
     - GDS, sign-off
     - -12.4
     - -12.4
     - met
     - 0
     - see record
     - 456.084 x 420.660
   * - 15
     - ``fmu_top``
     - GDS, ECO, sign-off
     - +11.6
     - 0
     - +6.3
     - 0
     - 0 (DRC clean)
     - 456.084 x 420.660
   * - 16
     - ``fmu_top``
     - GDS, SIGNOFF PASS
     - +16.7
     - 0
     - +15.5
     - 0
     - 0
     - 456.084 x 420.660
   * - 17
     - ``rule_slice``
     - GDS, SIGNOFF PASS
     - +31.1
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 224.532 x 178.74
   * - 17
     - ``fmu_top``
     - GDS, ECO, SIGNOFF PASS
     - +8.5
     - 0
     - +14.5 (FF)
     - 0
     - 0
     - 456.084 x 420.660
   * - 17
     - unit, flat
     - flat timing and clock insertion
     - -6.26 (a unit key input), +40.2 in the partitions
     - -
     - +3.61 (FF, in the partitions)
     - -
     - -
     - 456.084 x 420.660
   * - 18
     - ``fmu_top``
     - ECO on run 17's unit, SIGNOFF PASS
     - +24.2
     - 0
     - +14.5 (FF)
     - 0
     - 0
     - 456.084 x 420.660
   * - 18
     - unit, flat
     - flat timing and clock insertion
     - +9.52 (a unit key input), +40.2 in the partitions
     - -
     - +3.61 (FF, in the partitions)
     - -
     - -
     - 456.084 x 420.660
   * - 18
     - both, ``make signoff``
     - from an empty build folder, every step passed
     - +31.1 slice, +24.2 top, +9.52 flat
     - 0
     - +3.6 slice, +14.5 top, +3.61 flat (FF)
     - 0
     - 0
     - 224.532 x 178.74, 456.084 x 420.660
   * - 19
     - ``fmu_top``
     - ECO (port registers) on run 17's unit, SIGNOFF PASS
     - +24.5
     - 0
     - +13.4 (FF)
     - 0
     - 0
     - 456.084 x 420.660
   * - 19
     - unit, flat
     - flat timing and clock insertion
     - +10.36 (a unit key input), +40.2 in the partitions
     - -
     - +3.61 (FF, in the partitions)
     - -
     - -
     - 456.084 x 420.660
   * - 20
     - both, ``make signoff``
     - from an empty build folder on 817d885, every step passed
     - +31.1 slice, +24.5 top, +10.36 flat
     - 0
     - +3.6 slice, +13.4 top, +3.61 flat (FF)
     - 0
     - 0
     - 224.532 x 178.74, 456.084 x 420.660
   * - 21
     - ``fmu_top``, flat
     - counter writes under traffic, new unit build, SIGNOFF PASS, flat timing and clock targets met
     - +7.6 top, +12.64 flat
     - 0
     - +10.2 top, +3.61 flat (FF)
     - 0
     - 0
     - 456.084 x 420.660
   * - 22
     - both, ``make signoff``
     - from an empty build folder on 64dfe82, every step passed, figures as run 21
     - +31.1 slice, +7.6 top, +12.64 flat
     - 0
     - +3.6 slice, +10.2 top, +3.61 flat (FF)
     - 0
     - 0
     - 224.532 x 178.74, 456.084 x 420.660
   * - 23
     - both, ``make signoff``
     - shared clock-cell procedures and ECO setup margin 12 ps, from an empty build folder on d0fe0db, every step passed
     - +31.1 slice, +20.2 top, +12.64 flat
     - 0
     - +3.6 slice, +10.2 top, +3.61 flat (FF)
     - 0
     - 0
     - 224.532 x 178.74, 456.084 x 420.660
   * - 24
     - both, ``make signoff``
     - register leaves within 50 um of their drivers, fixed outlines, from an empty build folder on dc55821, every step passed; insertion 556.8 ps, skew 72.9 ps
     - +15.0 slice, +26.8 top, +15.47 flat
     - 0
     - +1.6 slice, +13.4 top, +1.63 flat (FF)
     - 0
     - 0
     - 224.532 x 178.74, 456.084 x 420.660
   * - 25
     - ``rule_slice``, ``make slice-eco``
     - ECO variant with only the touched nets rerouted and the database written before extraction, sign-off drc and routing pass
     - +32.3 (stage report)
     - 0
     - +5.8 (FF)
     - -
     - 0 (sign-off drc and routing)
     - 224.532 x 178.74
   * - 26
     - both, ``make signoff``
     - release attempt from an empty build folder on 88db426; the partition's global route repaired differently from run 24 on the same inputs; record failed at both levels, unit slew 0.347 ns on two pins, flat ``key_valid`` -1.67 ps; hand-off and release bars passed on run 24's build
     - +7.8 slice, +2.9 top, -1.67 flat
     - -1.67 flat
     - +5.9 slice, +18.5 top (FF)
     - 0
     - 0
     - 224.532 x 178.74, 456.084 x 420.660
   * - 27
     - both, ``make signoff`` (stopped after the unit's sign-off)
     - the partition's global route repeated 21 times from run 24's tree database: it differs between runs with several threads and a randomized address layout, and repeats with the layout fixed or one thread; release build from an empty build folder on 66f61d0 repeated every partition database and the unit's routed and final databases of run 24; partition SIGNOFF PASS and ``--release`` PASS, unit SIGNOFF PASS; its remaining steps, run afterwards as separate make targets on its build folder, and ``make handoff`` passed (run 28's record)
     - +15.0 slice, +26.8 top
     - 0
     - +1.6 slice, +13.4 top (FF)
     - 0
     - 0
     - 224.532 x 178.74, 456.084 x 420.660
   * - 28
     - both, ``make signoff``, ``make handoff``, ``--release``
     - release 1.0 on 05f332e, every build stage with the address layout fixed; ``make signoff`` from an empty build folder passed every step; databases hold run 24's placement, wires and netlists (global-route databases differ in bytes); both levels SIGNOFF PASS; ``make handoff`` and ``make handoff-bad`` pass; ``--release`` PASS on both levels
     - +15.0 slice, +26.8 top, +15.47 flat
     - 0
     - +1.6 slice, +13.4 top (FF), +1.63 flat
     - 0
     - 0
     - 224.532 x 178.74, 456.084 x 420.660
   * - 29
     - ``fmu_top``, grid step on run 28's floorplan database
     - floorplan grid with no M6 in the channel: 0 of 1,862 free channel positions covered (266 in run 28); the drop of run 28's routed unit moves by at most 6 uV with the channel cleared; not routed
     - -
     - -
     - -
     - -
     - -
     - 456.084 x 420.660
   * - 30
     - ``fmu_top``, tree stage and global route from run 28's placement
     - cause of the early port registers (key gate's unsplit leaves, long ``BUFx12`` stages that the clock wire estimate reads slow); trials of delay cells on early port subtrees at 15 and 18 ps: tree stage -25.8 to -16.4 and -18.3 ps at SS, global route -27.4 to -29.0 and -26.1 ps (setup -8.6 and -26.9), taken back out
     - -8.6 and -26.9 (global route, trials; -2.9 for run 28's tree on the same route)
     - -17.0 and -26.9
     - +21.0 and +18.0 (FF, global route)
     - 0
     - -
     - 456.084 x 420.660
   * - 31
     - both, views on run 28's databases; ``fmu_top`` to GDS on run 28's partition
     - characterized views: partition table within 1.2 ps of flat in 64 of 64 rows (16 before), unit model in 23 of 28 (4 before); the unit on them stopped at global route (-36.7 ps, floor -30), then to GDS with the floor at -40; ECO round with the early-port and clock-gate steps: setup +12.5 ps, port registers 26.6 ps early
     - +12.5 top (ECO round)
     - 0
     - +8.5 top (FF)
     - 0
     - 0
     - 456.084 x 420.660
   * - 32
     - both, ``make signoff``, ``--record``, ``--release``, ``make handoff``
     - release 1.1 build on c64eb89, ECO round of 5eba855; every step passed but ``clock-insertion`` (616.9 ps against 595, trunk 262 to 264 ps against 255); partition databases run 28's but for global route; both levels SIGNOFF PASS; 1,862 free channel positions open
     - +15.0 slice, +11.7 top, +0.68 flat
     - 0
     - +1.6 slice, +9.0 top (FF), +1.63 flat
     - 0
     - 0
     - 224.532 x 178.74, 456.084 x 420.660
   * - 33
     - both, ``make signoff`` twice in one build folder (bb2c413, then ae662cd for the unit)
     - causes of run 32's trunk found (key gate fed 141 um away; trunk nets on M4 since M6 is kept free over the channel); far gates fed from the root, delay cells above gates, key gate shortened; views timed under load (model rows within the bounds on run 32's databases); the wide trunk left 2 M4 markers and read as run 32's once routed; insertion 619.8 ps, east offsets 40.8 and 37.8 ps against 25; unit sign-off failed slack and routing
     - +15.0 slice, -5.2 top, -18.06 flat (``key_valid``)
     - -5.2 top
     - +1.6 slice (FF)
     - 0
     - 2 (top, M4 spacing)
     - 224.532 x 178.74, 456.084 x 420.660
   * - 34
     - both, ``make signoff`` on 490d120 and 9e37bb2, unit ECO round again on 31a4e62
     - short-reset RTL; partition clock nets kept off M6 after 23 M6 markers; partition sign-off failed slack (setup -6.1 ps on ``clr_we`` to ``wd_q[185]``, hold -4.7 ps FF); unit ECO round stopped on a stale path, mended and run again; unit sign-off passed but for ``levels``; trunk 222.6 to 224.1 ps, insertion 638.0 ps and skew 144.0 ps (a late unit register); flat hold -5.53 ps on ``scan_in[1]``; threshold ECO tried on the partition (+16.3 ps setup, +1.2 ps hold)
     - -6.1 slice, +15.5 top, -5.53 flat
     - -6.1 slice
     - -4.7 slice (FF), +3.4 top, -5.53 flat
     - 0
     - 0
     - 224.532 x 178.74, 456.084 x 420.660
   * - 35
     - both, ``make signoff`` on d167fc2, the partition's stages skipped on unchanged inputs
     - threshold ECO round in the partition's final stage (6 cells to LVT, 3 registers to RVT); ``rule_slice`` SIGNOFF PASS, 28 checks; the unit routed clean on its views (+19.4 ps before its ECO round), whose hold check stopped it at -0.1 ps with ``scan_en`` free; no unit sign-off
     - +16.3 slice
     - 0
     - +1.3 slice (FF)
     - 0
     - 0
     - 224.532 x 178.74, 456.084 x 420.660
   * - 36
     - ``fmu_top``, its ECO round and the later steps of ``make signoff`` on 6e1b2bc in run 35's folder
     - run 35's stop traced to ``scan_in[0]`` to ``scan_head[0]/SI`` under early-port swaps, and four delay cells above the register tree slowed with the mean; the early-port step no longer takes such a cell, and input paths short of 5 ps of hold with ``scan_en`` free get RVT cells (11); ``fmu_top`` SIGNOFF PASS, 29 checks; flat timing met; partition offsets 5.4 to 7.3 ps; insertion 622.1 ps and skew 140.9 ps inside the partitions
     - +11.1 top, +6.45 flat
     - 0
     - +10.2 top (FF), +1.69 flat (FF)
     - 0
     - 0
     - 224.532 x 178.74, 456.084 x 420.660
   * - 37
     - both, ``make signoff`` from an empty build folder on 6e1b2bc
     - 2 hours 55 minutes; both levels SIGNOFF PASS (28 and 29 checks); every step passed but ``clock-insertion``; final databases of both levels byte for byte those of runs 35 and 36, and every sign-off, flat timing and clock figure the same; ``make handoff`` afterwards failed on the unit's port hold in ``shift`` at FF under its hand-off SDC (-0.95 ps)
     - +16.3 slice, +11.1 top, +6.45 flat
     - 0
     - +1.3 slice (FF), +10.2 top (FF), +1.69 flat (FF)
     - 0
     - 0
     - 224.532 x 178.74, 456.084 x 420.660
   * - 38
     - ``rule_slice``, its tree stage of run 37 routed again with the clock nets on M4 to M6
     - detailed route, no M6 marker; register mean 588.5 ps, latest register 28.4 ps after it (46.7 in run 37), 2,310 hold buffers
     - +21.3 (route)
     - 0
     - +6.5 (FF, route)
     - 0
     - 0
     - 224.532 x 178.74
   * - 38
     - both, ``make signoff`` begun from an empty build folder on c17185a, continued in its folder on 1b92b4e from the partition's final stage
     - ``rule_slice`` SIGNOFF PASS (28 checks); ``fmu_top`` SIGNOFF FAIL on electrical (one net's slew, 86 pins at FF); four-state, scan shift, ``check-vt`` and flat timing passed; insertion 603.4 ps (missed), skew across partitions 81.7 ps; ``make handoff`` and ``make handoff-bad`` passed
     - +24.2 slice, +22.4 top, +17.03 flat
     - 0
     - +1.5 slice (FF), +10.6 top (FF), +4.30 flat (FF)
     - 0
     - 0
     - 224.532 x 178.74, 456.084 x 420.660
   * - 39
     - ``fmu_top``, trial on run 38's partition views on 8cdb151 (fanout limit of 100 in every repair session)
     - global route without overflow, -6.4 ps setup (run 38: -32.8); detailed route 0 violations, -11.5 ps before the ECO round, no slew violation in the flow's session; the final stage's figures session crashed in OpenSTA's fanout check; the ECO round ended at +30.4 and +8.2 ps, port registers 25.4 ps before the mean
     - +30.4 (ECO round)
     - 0
     - +8.2 (FF, ECO round)
     - 0
     - 0
     - 456.084 x 420.660
   * - 39
     - both, ``make signoff`` from an empty build folder on 854cd7f; the unit's sign-off again on 9308259
     - 2 hours 58 minutes; ``rule_slice`` SIGNOFF PASS (28 checks), database byte for byte run 38's; ``fmu_top`` failed electrical and record on two stale files only, and read SIGNOFF PASS (29 checks) on 9308259; four-state, scan shift, ``check-vt`` and flat timing passed; insertion 603.5 ps (missed), skew across partitions 81.1 ps; ``make handoff`` (64 of 64 and 24 of 28 rows, 4 without a path) and ``make handoff-bad`` passed
     - +24.2 slice, +30.4 top, +30.36 flat
     - 0
     - +1.5 slice (FF), +8.2 top (FF), +4.30 flat (FF)
     - 0
     - 0
     - 224.532 x 178.74, 456.084 x 420.660

.. list-table:: Function runs
   :header-rows: 1

   * - Run
     - Check
     - Result
   * - 04
     - bench, twelve runs, ``fmu_top``
     - one fail (``mgmt_reset_ack``), then all pass after the front-end fix; 15 s
   * - 04
     - coverage, ``fmu_top``
     - lines 100%, branches 98.1%
   * - 05
     - mutants, ``fmu_top`` / ``rule_slice``
     - 23 of 30 and 22 of 30 at first; 30 of 30 (control 19 of 20) and 30 of 30 (control 20 of 20) after the boundary sweep
   * - 34
     - bench, short core resets in the ``core_reset_window`` run, both levels
     - fails on the RTL before the mend (stale bitmap 8000000000008000 after a one-edge slice reset; ``east_result_timing``), passes after it; coverage and mutants as before (top 100% / 99.13%, 30 of 30 and 19 of 20; slice 100% / 100%, 30 of 30 and 20 of 20)
