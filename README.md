# Roselite-FMU

Roselite-FMU is the filter-map unit of a packet broker's ingress pipe.
It takes one packet key every four cycles of a 1.2 GHz core clock, looks it up against every rule of the filter map that the key's selector names, and returns the OR of the tool-port bitmaps of all matching rules, with the map's pass-all bitmap and, when nothing matched, its collector bitmap.
It is built in ASAP7 as four copies of one hardened partition, `rule_slice` (12 rule lanes, each a 64 x 256 SRAM and a compare engine), around a top level, `fmu_top`, that holds the key intake, selector table, result combine, per-selector counters and a register port on a 250 MHz management clock.

<img src="runs/39_fmu_top_routed.png" width="320" alt="fmu_top routed in run 39: four partitions around the spine"> <img src="runs/39_rule_slice_routed.png" width="300" alt="rule_slice routed in run 39">

**Status: release 1.0 (commit 05f332e, run 28) is the current release. The RTL has changed since, for short core resets (design plan, section "RTL freeze"). Main's build of it, run 39 (`make signoff` from an empty build folder on 854cd7f), has `rule_slice` at SIGNOFF PASS (28 checks); its `fmu_top` passed every check but two files that the run itself made stale (six `signoff/pending` rows of run 38 for a slew that no longer fails, and the recorded setup slack), and with those renewed (9308259) `signoff run signoff/fmu_top.toml` on run 39's databases reads SIGNOFF PASS (29 checks). Flat timing is met at SS and FF in `func` and `shift`, the skew across partitions meets its target (81.1 ps against 100), and the flat clock insertion misses (603.5 ps against 595, listed in `signoff/pending`). `make handoff` passes on run 39's databases.** The unit's placement repair holds every net to 100 loads, and its ECO round slows the early port registers' branch again after its setup swaps (run 39's record). The RTL is frozen (design plan, section "RTL freeze"), with three later changes (runs 15, 21 and 34), and both outlines are fixed in the flow's settings.

## Targets and measured results

Figures from the runs recorded in `runs/` (Runs, and each run's record); the commit is the one the run was made on.
Run 39 is the latest build: `make signoff` from an empty build folder on 854cd7f, the last commit that changes a build input; the unit's sign-off on its databases was run again on 9308259, which renews only `signoff/pending` and the recorded slack. Its partition is byte for byte run 38's (same DEF).
Release 1.0's figures (run 28) are in the section Release 1.0 and in run 28's record.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock setup, slow corner | 1.2 GHz (0.833 ns) | slice, sign-off: +24.2 ps (`lk_key[83]` to `u_input.in_key[83]`); top, sign-off: +30.4 ps (`u_intake.stage[15]` to the counter SRAM's `addr_in[1]`); flat: +30.36 ps (the same path), every port path of every instance met (least input +50.52 ps, `u_slice_nw`, and output +61.16 ps, `u_slice_se`) | 39, 854cd7f |
| Management clock setup | 250 MHz | top, sign-off: no failing `mgmt_clk` path | 39, 854cd7f |
| Hold at SS and FF | no violation | slice, sign-off: +1.5 ps at FF (`rs_bitmap[13]` output; +4.3 ps inside), 2,649 hold buffers; top, sign-off: +27.0 ps at SS (`u_context.g_entry[3].word[120]` to `u_context.g_entry[0].word[59]/SI`) and +8.2 ps at FF (`u_spine.west_bitmap[59]` to `slice_rst_n[0]/SI`); flat: +4.30 ps at FF (`u_input.in_key[54]` to `u_group1.key_q[54]` in `u_slice_ne` and `u_slice_se`), least in the top +8.21 ps, least port hold +26.14 ps (`u_slice_nw` output) | 39, 854cd7f |
| Key-to-bitmap latency | at most 16 cycles | 13 cycles (sign-off goal `bench_latency_cycles`) | 39, 854cd7f |
| Throughput | one key every 4 cycles | 4 cycles per key (sign-off goal `bench_cycles_per_key`, workload) | 39, 854cd7f |
| Outline | partition at most 40,133 um2, unit at most 191,857 um2 | 224.532 x 178.740 um (40,133 um2) and 456.084 x 420.660 um (191,856 um2), fixed in the flow's settings (sign-off goal `die_area_um2`) | 39, 854cd7f |
| Clock insertion from the unit pin | at most 595 ps | **missed** (`signoff/pending`): flat at SS with derate and driver 603.5 ps, to a partition register (`u_slice_se/u_group1.wd_q[203]`), 393.2 ps after its partition's pin; trunk 209.9 to 213.6 ps against 255; the top's latest register 578.3 ps | 39, 854cd7f |
| Skew across partitions | at most 100 ps | flat at SS 81.1 ps; partition means 5.7 to 9.8 ps from the top's at SS and up to 22.1 ps at FF (against 25) | 39, 854cd7f |
| Unit port registers from the mean arrival | at most 30 ps (plan; sign-off's bound 41.65 ps) | sign-off: 25.4 ps before the mean at SS (`u_intake.intake_key[51]`), 12.7 ps after it at FF (`u_intake.intake_desc[11]`) | 39, 854cd7f |
| SLVT share | at most 32% of cells | routed: slice 0%, top 3.49%, unit 0.65% (511 cells, `make check-vt`) | 39, 854cd7f |
| Static IR drop | 1.0% slice, 1.5% top | slice 0.571%, top 0.852% (sign-off figures) | 39, 854cd7f |
| Partition starting utilization | 52% | 51.98% (`slice-check-floorplan`) | 39, 854cd7f |
| Channel between partitions | at most 12 um | 7.02 um, with all 1,862 free M6 positions open (`make handoff` in run 32; not measured since) | 32, c64eb89 |
| Cells | about 96,000; ceilings 42,000 slice and 24,000 top at synthesis | synthesis: slice 9,148, top 7,303 (sign-off figures); routed: 4 x 15,916 + 14,634 = 78,298 standard cells without taps and fill (`make check-vt`) | 39, 854cd7f |
| SRAM macros | 50 | 50 (12 per slice, 2 at the top) | 39, 854cd7f |
| Coverage | 90% lines and branches | top 100% lines, 99.13% branches; slice 100% and 100% | 39, 854cd7f |
| Mutants | 26 of 30, 14 of 20 control | top 30 / 19, slice 30 / 20 | 39, 854cd7f |

Figures that rest on the SRAMs' typical-only timing view, derated by 10%, are estimates.

## Using the repository

The design is specified in `doc/`: the design plan, the interface guide (ports, registers, table words and the outcome wherever requests meet), the partition constraint set and the design review.
RTL is in `rtl/`, the SRAM simulation models in `sim/`, the testbench in `tb/`, the Python reference model in `model/` with its tests in `tests/`, constraints by mode in `constraints/`, and the flow in `flow/`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the partition's flow through global placement with the floorplan and scan check, and the sign-off command's early constraint check on the placed partition and on the top, synthesized on views of the placed partition.

Other targets: `make slice-place` and `make top-place` build each level through detailed placement, saving a database after every stage; `make slice-cts slice-route slice-final slice-eco` take the slice on to its clock tree, routing, GDS (after a threshold ECO round on the final database) and a resizing ECO round on the routed database, and `make top-abstract-slice top-synth top-floorplan top-place top-cts top-route top-final top-eco` do the same for the top on the partition's views (the top's ECO round swaps cells on short setup paths, and on input paths short of a margin for flat timing, for their SLVT twins).
The slice's stages rerun only when their inputs' content changes; the top's targets rerun their own stages each time.
You can start the slice's ECO round alone with `make -o slice-final slice-eco`, which keeps the earlier targets' reports from running again on their 7 threads.

`make signoff` rebuilds every level from a clean checkout to GDS, runs `signoff` on the slice (beside the top's build, which needs only the slice's database) and on the top, and then the project's own checks, which cover what the sign-off command does not measure:

| Target | Check | Seen to fail on |
|---|---|---|
| `check-fourstate` | four-state Icarus simulation, no control output unknown after reset | an unreset `res_valid` (`check-own-bad`) |
| `check-scan` | scan shift simulation through every chain of both levels (placed netlists) | an open scan input (`check-own-bad`) |
| `slice-check-floorplan` | starting utilization of the fixed outline (51% to 53%), keep-outs, pin sides, macro orientation, chains, routing layers, the M6 track reservation | an open scan input and a core 40 rows short (`check-own-bad`); its other items have not been seen to fail |
| `check-vt`, `check-vt-bad` | SLVT share of the unit on the final databases | swapped levels, a limit below the share |
| `flat-timing` | flat timing of both levels at SS and FF, func and shift, with each instance's SPEF, every instance's port slack; in shift the scan flops' SE pins are held in place of the `scan_en` port, since OpenSTA passes no clock through a clock gate whose SE is held at 1 | (`check-flat-bad`) |
| `clock-insertion` | insertion from the unit pin, trunk, skew across partitions, partition offsets | (`check-flat-bad`) |
| `check-flat-bad` | both flat scripts on five bad inputs (missing or foreign SPEF, renamed or cut netlist, short SPEF) | must fail on each |

A step that fails is reported and the rest still run, so one pass shows every miss.
The top's stage log check also fails on a global placement that diverged and went back to a snapshot (GPL-0323, GPL-0324, GPL-0998, GPL-0999), and `check-own-bad` sees it fail on a placement log with such a line.
In run 39, from an empty build folder on 854cd7f (2 hours 58 minutes), the unit's sign-off failed on electrical and record, each on a file that the run's own result had made stale (run 38's slew rows in `signoff/pending`, the recorded setup slack), and `clock-insertion` failed on the listed insertion; every other step passed: `rule_slice` read SIGNOFF PASS, and four-state, scan shift, `check-vt`, `check-vt-bad`, `flat-timing`, `check-flat-bad` and `check-own-bad` passed. With those two files renewed (9308259), the unit's sign-off on run 39's databases read SIGNOFF PASS. In run 38, begun from an empty build folder on c17185a and continued in its folder on 1b92b4e (2 hours 28 minutes from the partition's final stage), the unit's sign-off (electrical) and `clock-insertion` failed, and every other step passed: `rule_slice` read SIGNOFF PASS, and four-state, scan shift, `check-vt`, `check-vt-bad`, `flat-timing`, `check-flat-bad` and `check-own-bad` passed. In run 37, from an empty build folder on 6e1b2bc (2 hours 55 minutes), every step passed but `clock-insertion`: both levels read SIGNOFF PASS, and four-state, scan shift, `check-vt`, `check-vt-bad`, `flat-timing`, `check-flat-bad` and `check-own-bad` passed; runs 35 and 36 gave the same in one build folder. In run 34, from an empty build folder on 490d120, the partition's sign-off failed on slack and record, the unit's on `levels`, and `flat-timing` and `clock-insertion` failed. In run 32, from an empty build folder (2 hours 48 minutes), every step passed but `clock-insertion`. On the release commit 05f332e in run 28 (2 hours 35 minutes) every step passed, as on dc55821 in run 24; run 26, on 88db426 before the address layout was fixed, failed the partition's `record` check.
Every build stage of both levels runs with the address layout fixed (`setarch -R`), since the partition's global-route repair orders work by memory address (run 27's record); the stage hashes include the setting, and make warns and runs with the layout randomized where the kernel refuses it.

## Hand-off views

`make handoff` writes the views of the routed databases into `build/handoff/` without rebuilding a stage, so run it after `make signoff`:

| Level | Views |
|---|---|
| `rule_slice` | GDS; LEF abstract with every pin on the spine edge and every third M6 track open; Liberty at SS and FF, the views that the unit was built and signed off on (see below); netlist; SPEF for SS and FF; plain SDC for `func` and `shift` |
| `fmu_top` | GDS with one `rule_slice` cell placed four times (checked in the GDS's cell tree); LEF abstract with the partitions' free M6 tracks open over the partitions and across the channel; Liberty at SS and FF, written in the same way on the partition's views; hierarchical netlist; SPEF for SS and FF; plain SDC for `func` and `shift` |

Each Liberty view is written in a session of its own corner from the routed database and its SPEF (`flow/lib/timing_view.tcl`).
Its check arcs hold the derates and are tabulated over the clock pin's and the data pin's slew, its clock-to-output arcs are tabulated over clock slew and load without a derate (the level above derates them), with the delay and slew at the pin timed under external loads so that they hold the pin's wire, the FF view carries the earliest output arrival and the SS view the latest, the scan outputs' arcs hold only while `scan_en` is 1, and each clock pin has the capacitance that the constraint set's driver sees through the pin's wire.
The unit's build, its sign-off and the hand-off read the same partition view; the hand-off copies it from the build and renames the library only.

It also writes the flat timing reports of both levels at SS and FF in `func` and `shift` under the hand-off SDCs, two tables that hold each level's Liberty against that flat timing, and a manifest with each file's size, SHA-256 and commit.
The first table (`abstract_vs_flat.txt`) gives each instance's port slack with the unit timed on the partition's Liberty, the second (`unit_model_vs_flat.txt`) the slack of each port group of the unit timed on its own Liberty under its hand-off SDC.
In every row a model may read at most 5 ps kinder than flat timing, and at most 30 ps (setup) or 15 ps (hold) more pessimistic.
The target fails on a missing or empty view, on LEF, Liberty and netlist pins that disagree, on a covered free M6 track over a partition or across the channel, on an SDC that is not plain or does not read back cleanly, on a GDS whose cell tree differs from the placements, and on a model row outside the bounds; `make handoff-bad` sees each of these fail on a broken copy.
After a failed table the other table and the manifest are still written.
*Roselite-FMU integration*, section "Timing models against flat timing", gives both tables.
The kit has one RC model, so the SS and FF SPEF of a level come from the same extraction.
*Roselite-FMU integration* (`doc/`) describes the views for chip integration.

## Since release 1.0

No release has been made since 1.0. Run 32 (`make signoff` from a clean clone of c64eb89 and an empty build folder) passed every step but the flat clock insertion (616.9 ps), and its views were not released.
Main's flow and RTL differ from release 1.0's as follows:

- Both levels' Liberty views are characterized by the flow (runs 31 to 33): check arcs with the derates and tables over clock and data slew, delay arcs over clock slew without a derate and timed under external loads of 0 to 40 fF, the earliest output arrival in the fast view, conditional scan outputs, and clock pins with the capacitance that the constraint set's driver sees.
- The unit is built, signed off and handed over on one partition view; the 25 fF load is gone from the build's views.
- `make handoff` bounds both models against flat timing (at most 5 ps kinder, at most 30 ps setup or 15 ps hold more pessimistic) and compares the unit's own Liberty with flat timing of its port groups.
- The unit's grid keeps M6 out of the channel, an obstruction keeps the unit's router off it, and the hand-off check of the unit abstract covers the channel (run 29).
- The unit's tree stage feeds a clock gate from the register root when the tree builder left its driver more than 90 um away, shortens a gate whose enable comes from an input port, and moves delay cells that every branch below a gate holds above the gate (run 33).
- The unit's placement repair holds every signal net to at most 100 loads (run 39).
- The unit's ECO round slows the branch of early port registers, before and again after its setup swaps (run 39), but not with a cell above the whole register tree (run 36), takes a clock gate to SLVT when its enable path has nothing left to swap (run 31), takes back an input path's swaps when they take hold at FF below zero with `scan_en` held at 0 (run 34), and at the end, with `scan_en` free, swaps input paths' cells to RVT while their hold at FF or SS is short of 5 ps (run 36) and then takes back input paths' swaps, latest first, while that hold is below zero (run 35).
- Each lane group's write-data register loads zero from the slice's reset until the clear starts, and the top's result-timing assertions wait until the slices' reset has acted (run 34, design plan, section "RTL freeze").
- The partition's clock nets route on M4 to M6, the tree builder's double-spacing rule set to single spacing on M6 alone, where no track beside the reserved ones leaves room for it (run 38; from 9e37bb2 up to 1752d48 they were held to M4 and M5).
- Each partition SRAM's clock takes up to 10 delay cells to hold its lead over the register mean to 35 ps, and the tree stage stops if one still leads by more (run 38).
- The partition's final stage ends with a threshold ECO round (run 34), which first takes the latest register's clock path to LVT while that register lies more than 30 ps after the register mean at SS (run 38).
- The hand-off SDCs are written in an OpenROAD session on each level's final database, where the constraint set's helper leaves the macros' clock pins out of the mean, and the hand-off's flat timing runs under them, so that both model tables count the unit's port budgets from the same reference pin (run 38).

| Step | Run | Result |
|---|---|---|
| `make signoff` on 490d120, new machine, empty build folder; partition routed again on 9e37bb2, the unit's ECO round and the later steps again on 31a4e62 | 34 | `rule_slice` SIGNOFF FAIL on slack and record (setup -6.1 ps, hold -4.7 ps); `fmu_top` every check but `levels`; four-state, scan shift, `check-vt`, `check-vt-bad` passed; flat timing and clock insertion failed (see the targets above) |
| the partition's ECO stage (`slice-eco`) on run 34's partition | 34 | +16.3 ps setup and +5.1 ps hold, but sign-off on it failed electrical (slew and capacitance) and routing (one M3 marker); not taken |
| the threshold ECO round on run 34's partition | 34 | +16.3 ps setup and +1.2 ps hold with both corners loaded (6 cells to LVT, 3 registers to RVT), now in the partition's final stage |
| `make signoff` on d167fc2, the partition's earlier stages skipped on unchanged inputs; the unit's ECO round again on bc9feb3 | 35 | `rule_slice` SIGNOFF PASS, 28 checks (setup +16.3 ps, hold +1.3 ps); the unit routed clean, and its ECO round stopped on its hold check at -0.1 ps with `scan_en` free, so the unit has no sign-off |
| the unit's ECO round and the later steps of `make signoff` on 6e1b2bc, in run 35's folder | 36 | `fmu_top` SIGNOFF PASS, 29 checks (setup +11.1 ps, hold +10.2 ps); four-state, scan shift, `check-vt`, `check-vt-bad`, flat timing (least setup +6.45 ps, hold +1.69 ps), `check-flat-bad` and `check-own-bad` passed; clock insertion failed (622.1 ps, skew 140.9 ps) |
| `make signoff`, clean clone of 6e1b2bc, empty build folder | 37 | every step passed but `clock-insertion` (2 hours 55 minutes); both levels SIGNOFF PASS; final databases and every figure those of runs 35 and 36 |
| the partition's tree routed again with the clock nets on M4 to M6, on run 37's tree stage | 38 | clean route, no M6 marker; latest register 28.4 ps after the mean (46.7 held to M4 and M5), setup +21.3 ps and hold +6.5 ps before the final stage's round (-6.1 and -4.7 ps) |
| `make handoff` on run 37's databases with the hand-off SDCs written on the final databases, and then with the hand-off's flat timing under them | 38 | the unit's `shift` port hold passed and the partition table's `shift` output setup rows read 9.0 to 10.9 ps kinder (outside); with both sides under the hand-off SDC every row within the bounds and `make handoff` passed |
| `make signoff`, clean clone, empty build folder, on c17185a; continued in its folder on 1b92b4e from the partition's final stage | 38 | `rule_slice` SIGNOFF PASS, 28 checks (setup +24.2 ps, hold +1.5 ps); `fmu_top` SIGNOFF FAIL on electrical (one net's slew); four-state, scan shift, `check-vt`, flat timing (least setup +17.03 ps, hold +4.30 ps) passed; clock insertion 603.4 ps (missed), skew 81.7 ps; `make handoff` and `make handoff-bad` passed |
| a trial unit on run 38's partition views, on 8cdb151 (the fanout limit also set after the tree and at global route) | 39 | the split net's two buffers; global route -6.4 ps of setup (-32.8 in run 38), routing -11.5 ps before the ECO round (-42.7), no slew violation in the flow's session on the routed SPEF; the final stage's figures session crashed in OpenSTA's fanout check on the limit carried in the stage SDCs, and the limit now stays in the placement repair (854cd7f) |
| `make signoff`, clean clone of 854cd7f, empty build folder | 39 | 2 hours 58 minutes; `rule_slice` SIGNOFF PASS (28 checks), its database byte for byte run 38's; `fmu_top` every check but electrical and record, each failing on a file the run made stale (run 38's slew rows in `signoff/pending`, the recorded setup slack); four-state, scan shift, `check-vt`, flat timing (least setup +30.36 ps, hold +4.30 ps) and the bad-input checks passed; clock insertion 603.5 ps (missed), skew 81.1 ps |
| `signoff run signoff/fmu_top.toml` on run 39's databases, on 9308259 (slew rows out of `signoff/pending`, slack recorded from run 39) | 39 | SIGNOFF PASS, 29 checks (setup +30.4 ps, hold +8.2 ps; port registers 25.4 ps from the mean), 31 minutes |
| `make handoff` and `make handoff-bad` on run 39's databases, on 9308259 | 39 | every view built and checked in 1,130 s; partition model 64 of 64 rows within the bounds, unit model 24 of 28 (4 without a path); `make handoff-bad` saw every bad case fail |

## Release 1.0

Release 1.0 is commit 05f332e; the commits after it up to 8ab43eb changed only records and documents.
To rebuild it, check out 05f332e in a clean clone, run `make signoff` and then `make handoff`; the views land in `build/handoff/`.

| Step | Run | Result |
|---|---|---|
| `make signoff`, clean clone of 05f332e, empty build folder | 28 | every step passed (16:54 to 19:29): `rule_slice` SIGNOFF PASS (29 checks), `fmu_top` SIGNOFF PASS (30 checks), four-state, scan shift, `check-vt`, flat timing, clock insertion, bad-input checks |
| `make handoff` on run 28's databases | 28 | every view built and checked in 519 s; 38 of its 48 files byte for byte run 24's, the other ten (SPEF, GDS, flat timing logs) differing in dates and times only |
| `make handoff-bad` | 28 | every bad case failed for its own reason |
| `signoff run signoff/rule_slice.toml --release` (own `--out`) | 28 | SIGNOFF PASS, 29 passed, 12 minutes |
| `signoff run signoff/fmu_top.toml --release` (own `--out`) | 28 | SIGNOFF PASS, 30 passed, 30 minutes |

Run 28's partition databases are bit for bit run 24's but for the global-route one, and its unit's final database holds run 24's placement, wires and netlist (its DEF is the same); every sign-off figure, flat timing table and clock insertion table of run 28 equals run 24's. The global-route databases of both levels differ in bytes from run 24's with the same placement, guides and logs, and so do the unit's later databases with the same DEF (run 28's record).

Closed in this release: every check of the sign-off command on both levels; the latency, throughput and outline goals; flat timing of both levels at SS and FF in `func` and `shift` with one partition constraint set on all four placements, and each instance's port slack before and after the rebudget (*Partition constraint set*); the flat clock targets; the SLVT share; the hand-off views and *Roselite-FMU integration*.
Open in this release: the items under Open below, among them the port registers' 31.8 ps against the design plan's 30 ps, the partition's 1.6 ps hold margin, and a repeatable build that rests on one whole build with the address layout fixed.

The hand-off holds, per level, GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF at SS and FF and plain SDC for `func` and `shift` (Hand-off views, above), the flat timing reports of both levels, the table of each instance's port slack with the unit timed on the partition's Liberty against flat timing, and a manifest.
Run 28's manifest is `runs/28_handoff_manifest.csv`; none of the views is committed.

## Tools

- `signoff` (1.6d), the installed sign-off command: only its `SIGNOFF PASS` signs a level off. Its configurations are `signoff/rule_slice.toml` and `signoff/fmu_top.toml`, each including the specification's locked limits.
- OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus Verilog and KLayout as installed, and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.
- Python 3.11 with pytest for the reference model.
- `setarch` (util-linux), with which every build stage runs with the address layout fixed.

## Open

`signoff/pending` lists the flat clock insertion (`clock-insertion`). Run 39's `rule_slice` reads SIGNOFF PASS, and its `fmu_top` reads SIGNOFF PASS on 9308259, once the run's own result had taken run 38's slew rows out of `signoff/pending` and renewed the recorded slack (run 39's record).

- The unit's placement repair holds every signal net to 100 loads (run 39). The limit is set in that session alone: set after the tree and at global route it went into the stage SDCs, and OpenSTA's fanout check crashed (signal 11) in the final stage's session on the routed SPEF, in a trial build. Later timing repair keeps the split only because it takes out no buffer whose removal would give a net more loads than its own default limit, which is how OpenROAD's source describes it and was not probed further; the stage reports count the nets over 100 loads (none in run 39). No session of the flow or of sign-off sets a fanout limit, and sign-off notes that neither Liberty nor the SDC limits fanout.
- The partition's margins rest on the threshold round in its final stage. In run 38 routing left hold at -2.6 ps at FF (`u_input.in_key[54]` to `u_group1.key_q[54]`), and the round took three launching registers to RVT; the partition signs off at +24.2 ps setup and +1.5 ps hold (the `rs_bitmap[13]` output). With the clock nets held to M4 and M5 (runs 34 to 37) routing had read -6.1 ps setup and -4.7 ps hold, and the same tree routed with M6 open read +21.3 and +6.5 ps with 2,310 hold buffers against 2,666 (run 38's record). The partition holds 2,649 hold buffers in runs 38 and 39 (2,165 in run 32): followed to the pins they feed, 1,633 feed scan inputs alone, 64 scan inputs and other pins, 846 the `u_input` registers behind the partition's input ports, whose hold counts from the input budget's minimum of -35 ps, 23 other registers' `D`, 81 other logic and 2 SRAM pins (run 39's record); why one build takes more than another (339 more than the trial on run 37's tree) was not examined per endpoint.
- Flat clock insertion in run 39: 603.5 ps at SS against 595, to `u_slice_se/u_group1.wd_q[203]`, 393.2 ps after its partition's pin (`signoff/pending`); run 38 read 603.4 ps to the same register in `u_slice_ne`. The skew across partitions meets its target (81.1 ps), and so do the trunks (209.9 to 213.6 ps) and the partition offsets (5.7 to 9.8 ps at SS, up to 22.1 ps at FF, against 25); the top's latest register lies at 578.3 ps. The latest register sits behind lane group 1's write-data gate, whose root nets routed well past the tree's estimate (the gate's stage 93.8 ps at SS against 63.7 ps, run 38); the final stage's threshold round took the gate to LVT (62.0 to 39.0 ps after the mean, stand-alone), and no RVT cell is left on that clock path. Which branch routes late changed from build to build: lane group 0's bitmap gate in run 37, this one in runs 38 and 39, whose tree differs from run 37's by the SRAM delay cells alone (run 38's record).
- The partition's clock step in the final stage speeds only the latest register's path, and only by RVT to LVT swaps; the partition's libraries hold no SLVT, and its clock buffers are LVT already. How far a branch's routed clock wires run past the tree's estimate changes from build to build (up to about 80 ps at SS on one register in run 38), and the tree stage's balance rests on that estimate.
- The unit's port registers lie from 25.4 ps before the mean at SS to 12.7 ps after it at FF in run 39, inside the design plan's 30. The ECO round's setup swaps take the key intake's clock gate to SLVT when its enable path is short, which clocks the `u_intake` key registers about 20 ps earlier (39.0 ps before the mean in run 38, which sign-off and the round's own session both read); the round now slows their branch again afterwards, with two RVT swaps in run 39. The round's port tolerance is 29 ps, so a build can end with port registers up to that far from the mean.
- The bench's short-reset tests (run 34's record) have limits. The assertion fault is caught by the assertion alone: with the assertion off, every result matched the bench's model. The lone partition in the bench takes no lookup in flight at its resets, so the interface guide's sentence on lookups in flight at a partition reset is not exercised. The unit sweep assumes a fixed delay from `reg_req` to the core's access, with the front end idle for six cycles first, and an RTL change that moved the send edge outside edges 3 to 16 would need the range widened. The bench requires every result due before the third edge after `rst_n` falls, which the guide allows but does not require. The lone partition sits in reset without a clock in the other runs, so the partition's sign-off reads `rst_n` low for 0.123% to 100% of a run, and it is one of five `rule_slice` instances in the bench that sign-off names.
- The unit's control mutant 113 (`u_slice_se`'s lookup sequence not cleared by reset) survives; the stray results it makes fall about 140 edges before any key can reach the combine, and mutants run without assertions. That no port can show it is reasoning, not a proof.
- The global-route databases still differ in bytes between builds with the address layout fixed (runs 24, 27, 28 and 32 gave three versions of the partition's). Every differing byte lies in the block's table of pin access points, in each point's list of the pins that have used it: 4 of its 12,481 points differ, by a repeated or stale entry in that history, while instances, nets, every pin's current access point, all 166,312 route guides, `write_def` and `write_guides` agree (run 33's record). Detailed routing builds pin access again, and the routed databases are bit for bit the same. Why the incremental pin-access rounds of global route's repair touch a few cells more or less from one build to the next was not found. Whether CI's machine lets `setarch -R` set the flag is seen only in CI's log, where make warns if it does not.
- The east branch of the unit's trunk is one buffer over a 122 um wire. Repeated once, it met the west branch at FF on global-route parasitics but left the west pins 27.6 ps late at SS and the trunk 14.5 ps longer, and global route stopped on setup (run 24's record), so it stays as the tree builder makes it. The ECO round evens the branches at SS with SLVT swaps; the FF offsets stayed within 17.8 ps in run 24 without its register-root step.
- Global placement of the unit runs at a step coefficient of 1.02 and stops at an overflow of 0.19. The placer blocks each region box for the cells outside it, so unguided cells wired into the boxes pile against their walls and are thrown across in one step below an overflow of about 0.12, where it diverges (run 24's record). Reaching the default target needs another guide design, which has not been tried.
- The slice's ECO stage (`make slice-eco`) resizes, buffers and reroutes the nets that its edits touch, and is not part of `make signoff`. It last ran on run 34's partition at 9e37bb2. On that partition (3 cells resized, 21 hold cells) its detailed route left 194 markers by its own count, and sign-off on its database failed electrical (slew 0.4505 ns against 0.32, capacitance 23.46 fF against 23.04) and routing (one M3 spacing marker), so the threshold round replaced it in the flow. The top's ECO round only swaps thresholds; a round that resized and rerouted stopped on DRT-1231 (run 15).
- Run 39 is a whole `make signoff` from an empty build folder on 854cd7f, and its only failed steps were the unit's sign-off, on two files that its own result made stale, and the listed clock insertion. The unit's sign-off passed on the same databases on 9308259, which changes only those two files; `make signoff` was not run again from an empty folder on 9308259. `make handoff` passed on its databases on 9308259, with both model tables within the bounds, and `make handoff-bad` saw every bad case fail. No hand-off has been released from main.
- The timing models against flat timing: run 32's three rows outside the bounds came from output load tables that left out the wire to the pin, and with the views timed under load (run 33) both tables are within the bounds on run 32's databases, the partition's in 64 of 64 rows and the unit's in 24 of 28, 4 rows having no path on either side. Both tables now compare with flat timing under the hand-off SDCs; flat timing under the constraint set (`make flat-timing`) counts the port budgets from a mean over the partitions' registers as well, about 11 ps from the hand-off SDC's reference in `shift` at SS on run 37's databases, so its port slacks differ from the hand-off's by that much. In `shift` an OpenSTA or OpenROAD session that holds `scan_en` at 1 passes no clock through a clock gate (seen in both on run 37's unit, where 61 registers kept a clock), so the `shift` SDCs count their port budgets from a mean over the ungated registers alone; how sign-off's own session treats the gates was not examined. The project's own timing runs in `shift` hold the scan flops' SE pins at 1 instead, so that they time the gated registers. Arcs from `scan_en` to the scan outputs keep the driving cell's load tables, and loads above 40 fF are extrapolated, which no path in the tables reaches. The clock pins' capacitance is fitted to the constraint set's `BUFx4` driver, the FF views carry the earliest output arrival (so setup read from them and hold read from the SS views are optimistic by up to about 10 ps), and the unit's hand-off SDC counts its port delays from register pins inside the unit, which the unit's Liberty alone does not have. Flat timing stays the judge of every port path.
- The track at each partition's pin edge, 16 nm from the spine, stays covered in the unit's abstract. Every other free M6 track runs open across the unit.
- The full design comes to 78,298 (4 x 15,916 + 14,634) standard cells after routing in run 39 (`make check-vt`) against the plan's estimate of 96,000; no logic is added to reach a size.
- `duplicates` still lists the two SRAM wrappers and their simulation models, which differ only in the macro and its sizes and stay as the frozen RTL has them, port lists and instance patterns that the RTL modules and benches share, the Python checks' common entry code and argument parsers, the hand-off's per-corner view recipes, and settings of the same shape in the two levels' flow files. Since release 1.0 it also lists the unit model's and the abstract's timing sessions (same opening steps), the ECO round's walk up a clock branch (early and late port registers), the Liberty table writer's two table forms, and the port-path trace's clock walk against the tree stage's. Run 33 added three more: the timing views' two output-timing loops (at each clock slew and under each load), the tree stage's walk to a gate's topmost delay cells against the balance's tree walk, and the two collections of the register tree's clock gates in `clock_drive.tcl`. Run 34 added the short-reset tasks' declaration lists in the bench, which have the shape of other declaration lists in the bench and the RTL, and run 36 the unit ECO round's walk over a hold path's cells, which has the shape of the partition threshold round's walk over a setup path. Run 39 moved the unit ECO round's early-port step into a procedure, and its search for the earliest port register has the shape of the round's loop over the port extremes, as it had before.
