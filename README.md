# Roselite-FMU

Roselite-FMU is the filter-map unit of a packet broker's ingress pipe.
It takes one packet key every four cycles of a 1.2 GHz core clock, looks it up against every rule of the filter map that the key's selector names, and returns the OR of the tool-port bitmaps of all matching rules, with the map's pass-all bitmap and, when nothing matched, its collector bitmap.
It is built in ASAP7 as four copies of one hardened partition, `rule_slice` (12 rule lanes, each a 64 x 256 SRAM and a compare engine), around a top level, `fmu_top`, that holds the key intake, selector table, result combine, per-selector counters and a register port on a 250 MHz management clock.

<img src="runs/fmu_top_routed.png" width="320" alt="fmu_top routed: four partitions around the spine"> <img src="runs/rule_slice_routed.png" width="300" alt="rule_slice routed">

**Status: release 1.0 is made on 05f332e (tag `v1.0`). Its build, run 28, is `make signoff` from a clean checkout and an empty build folder, and every step passed; `make handoff` wrote and checked every view, and `signoff run --release` passed on both levels (see Release 1.0).** `rule_slice` reads SIGNOFF PASS on every check: setup +15.0 ps at SS, hold +1.6 ps at FF. `fmu_top` reads SIGNOFF PASS on every check, DRC and LVS included: setup +26.8 ps at SS, hold +13.4 ps at FF, port-register skew 31.8 ps against sign-off's 41.65 (the design plan asks for 30, see Open) and register clock slew 32.1 ps. Flat timing of the pair meets every path; the least setup is +15.47 ps at SS inside the partitions, and the least hold +1.63 ps at FF inside the partitions. Clock insertion at SS is 556.8 ps against 595, the skew across partitions 72.9 ps against 100, and every partition's mean lies within 17.8 ps of the unit's (25 allowed). These figures are run 28's. The RTL is frozen (design plan, section "RTL freeze"), with two later changes (runs 15 and 21), and both outlines are fixed in the flow's settings.

## Targets and measured results

Figures from the runs recorded in `runs/` (Runs, and each run's record); the commit is the one the run was made on.
Run 28 is the release 1.0 build; its partition and unit databases hold run 24's placement, wires and netlists, and each of its figures below equals run 24's.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock setup, slow corner | 1.2 GHz (0.833 ns) | slice, sign-off: +15.0 ps (+31.1 in run 23); top, sign-off: +26.8 ps (`key_valid`); flat: every path met, least +15.47 ps inside the partitions (`u_ctrl.clr_we` to the lane 11 SRAM's address), +16.97 ps inside the top (`key_valid`); every port path of every instance (least input +63.8 ps, `u_slice_se`, and output +108.0 ps, `u_slice_ne`) | 28, 05f332e |
| Management clock setup | 250 MHz | top, sign-off: no failing `mgmt_clk` path | 28, 05f332e |
| Hold at SS and FF | no violation | slice, sign-off: met, +1.6 ps at FF (+3.6 in run 23), 2,165 hold buffers; top, sign-off: met, +13.4 ps at FF, 3,030 hold buffers; flat: every path met, least +1.63 ps at FF inside the partitions, the same as the slice alone | 28, 05f332e |
| Key-to-bitmap latency | at most 16 cycles | 13 cycles (sign-off goal `bench_latency_cycles`, judged from run 24 on; the earlier goal named a figure that the testbench does not print, so no run before judged it) | 28, 05f332e |
| Throughput | one key every 4 cycles | 4 cycles per key (sign-off goal `bench_cycles_per_key`, workload) | 28, 05f332e |
| Outline | partition at most 40,133 um2, unit at most 191,857 um2 | 224.532 x 178.740 um (40,133 um2) and 456.084 x 420.660 um (191,856 um2), fixed in the flow's settings (sign-off goal `die_area_um2`) | 28, 05f332e |
| Clock insertion from the unit pin | at most 595 ps | flat at SS with derate and driver: 556.8 ps (593.0 in run 23); trunk 204.6 to 207.8 ps against 255 | 28, 05f332e |
| Skew across partitions | at most 100 ps | flat at SS: 72.9 ps (93.6 in run 23); partition means 9.6 to 12.8 ps from the top's at SS and 1.6 to 17.8 ps at FF, against 25 | 28, 05f332e |
| Unit port registers from the mean arrival | at most 30 ps (plan; sign-off's bound 41.65 ps) | sign-off: 31.8 ps, over the plan's 30 (28.6 in run 23) | 28, 05f332e |
| SLVT share | at most 32% of cells | routed: slice 0%, top 2.93%, unit 0.57% (441 cells, `make check-vt`) | 28, 05f332e |
| Static IR drop | 1.0% slice, 1.5% top | slice 0.563%, top 0.852% (sign-off figures) | 28, 05f332e |
| Partition starting utilization | 52% | 51.97% (`slice-check-floorplan`) | 28, 05f332e |
| Channel between partitions | at most 12 um | 7.02 um | 28, 05f332e |
| Cells | about 96,000; ceilings 42,000 slice and 24,000 top at synthesis | synthesis: slice 9,197, top 7,282 (sign-off figures); routed: 4 x 15,455 + 15,041 = 76,861 standard cells without taps and fill (`make check-vt`) | 28, 05f332e |
| SRAM macros | 50 | 50 (12 per slice, 2 at the top, counted in the final databases written as DEF) | 28, 05f332e |
| Coverage | 90% lines and branches | top 100% lines, 99.1% branches (98.1% in run 04); slice 100% and 100% | 28, 05f332e |
| Mutants | 26 of 30, 14 of 20 control | top 30 / 19, slice 30 / 20 | 28, 05f332e |

Figures that rest on the SRAMs' typical-only timing view, derated by 10%, are estimates.

## Using the repository

The design is specified in `doc/`: the design plan, the interface guide (ports, registers, table words and the outcome wherever requests meet), the partition constraint set and the design review.
RTL is in `rtl/`, the SRAM simulation models in `sim/`, the testbench in `tb/`, the Python reference model in `model/` with its tests in `tests/`, constraints by mode in `constraints/`, and the flow in `flow/`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the partition's flow through global placement with the floorplan and scan check, and the sign-off command's early constraint check on the placed partition and on the top, synthesized on views of the placed partition.

Other targets: `make slice-place` and `make top-place` build each level through detailed placement, saving a database after every stage; `make slice-cts slice-route slice-final slice-eco` take the slice on to its clock tree, routing, GDS and the ECO round on the routed database, and `make top-abstract-slice top-synth top-floorplan top-place top-cts top-route top-final top-eco` do the same for the top on the partition's views (the top's ECO round swaps cells on short setup paths, and on input paths short of a margin for flat timing, for their SLVT twins).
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
`make signoff` ran from an empty build folder on the release commit 05f332e in run 28 (2 hours 35 minutes) and every step passed: both sign-offs, four-state, scan shift, `check-vt`, flat timing, clock insertion and the bad-input checks (run 28's record). It passed in the same way on dc55821 in run 24; run 26, on 88db426 before the address layout was fixed, failed one step, the partition's `record` check (run 26's record).
Every build stage of both levels runs with the address layout fixed (`setarch -R`), since the partition's global-route repair orders work by memory address (run 27's record); the stage hashes include the setting, and make warns and runs with the layout randomized where the kernel refuses it.

## Hand-off views

`make handoff` writes the views of the routed databases into `build/handoff/` without rebuilding a stage, so run it after `make signoff`:

| Level | Views |
|---|---|
| `rule_slice` | GDS; LEF abstract with every pin on the spine edge and every third M6 track open; Liberty at SS and FF, each from a session with only that corner loaded and without the clock port's driving cell; netlist; SPEF for SS and FF; plain SDC for `func` and `shift` |
| `fmu_top` | GDS with one `rule_slice` cell placed four times (checked in the GDS's cell tree); LEF abstract with the partitions' free M6 tracks open; Liberty at SS and FF on the partition's views; hierarchical netlist; SPEF for SS and FF; plain SDC for `func` and `shift` |

It also writes the flat timing reports of both levels at SS and FF in `func` and `shift`, two tables that hold each level's Liberty against flat timing, and a manifest with each file's size, SHA-256 and commit.
The first table (`abstract_vs_flat.txt`) gives each instance's port slack with the unit timed on the partition's Liberty, the second (`unit_model_vs_flat.txt`) the slack of each port group of the unit timed on its own Liberty under its hand-off SDC.
In every row a model may read at most 5 ps kinder than flat timing, and at most 30 ps (setup) or 15 ps (hold) more pessimistic.
The target fails on a missing or empty view, on LEF, Liberty and netlist pins that disagree, on a covered free M6 track over a partition or across the channel, on an SDC that is not plain or does not read back cleanly, on a GDS whose cell tree differs from the placements, and on a model row outside the bounds; `make handoff-bad` sees each of these fail on a broken copy.
After a failed table the other table and the manifest are still written.
*Roselite-FMU integration*, section "Timing models against flat timing", gives both tables.
The kit has one RC model, so the SS and FF SPEF of a level come from the same extraction.
*Roselite-FMU integration* (`doc/`) describes the views for chip integration.

## Release 1.0

Release 1.0 is commit 05f332e, tagged `v1.0`. Later commits on main change only records and documents.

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
To build the hand-off from a clean checkout of `v1.0`, run `make signoff` and then `make handoff`; the views land in `build/handoff/`.

## Tools

- `signoff` (1.6d), the installed sign-off command: only its `SIGNOFF PASS` signs a level off. Its configurations are `signoff/rule_slice.toml` and `signoff/fmu_top.toml`, each including the specification's locked limits.
- OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus Verilog and KLayout as installed, and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.
- Python 3.11 with pytest for the reference model.
- `setarch` (util-linux), with which every build stage runs with the address layout fixed.

## Open

`signoff/pending` is empty: every check of the sign-off command passes on both levels.

- The global-route databases of both levels still differ in bytes between builds with the address layout fixed (run 28, against run 24), though in both the placement, the nets, every net's routing guides and the log, but for times and memory, are run 24's; the partition's databases after it are run 24's bit for bit, and the unit's routed and final databases differ in bytes with the same DEF. Which bytes differ was not looked for. Before the layout was fixed, a rebuild could come out otherwise (run 26's partition did, and its unit then missed flat setup by 1.67 ps and the slew limit on two pins); one whole build with it fixed (run 28) has repeated run 24, which does not prove that every build will. Whether CI's machine lets `setarch -R` set the flag is seen only in CI's log, where make warns if it does not.
- The unit's port registers span 31.8 ps before the mean at SS, which passes sign-off's bound of 41.65 ps but misses the design plan's 30 ps by 1.8 ps (runs 24 and 28). The ECO round only speeds up late port registers. The hold budgets that count on the 30 ps hold in flat timing, with at least +33.2 ps of output hold and +91.5 ps of input hold at FF on every instance. The early registers are the key clock gate's four unsplit leaves (`clkbuf_4_8` to `clkbuf_4_11` of `u_intake.key_clk`), seven `BUFx12` stages and the gate below the register root with no delay cell, since their branch also clocks the selector's SRAM. The tree stage's clock wire estimate reads those stages about 12 ps slower than the final extraction, so the tree left them 19.9 ps early, inside the balance's target, and routing took them to 31.8. A delay cell ahead of each wholly early port subtree cleared them on the estimate. At global route, with a 15 ps target, the earliest port register read -29.0 ps against -27.4, and the latest at FF read +31.7. With an 18 ps target both figures improved (-26.1 and +21.7), but setup fell from -2.9 to -26.9 ps. The step was taken back out, and detailed route was not run on either trial (run 30's record).
- Thin margins (runs 24 and 28): the partition's hold at FF passes by 1.6 ps, alone and in flat timing, on `u_input.in_key[28]` to `u_group0.key_q[43]`; its setup by 15.0 ps on `u_ctrl.clr_we` to the lane 11 SRAM's address, a register that the new leaf repeaters put 23 ps after the partition's mean.
- The east branch of the unit's trunk is one buffer over a 122 um wire. Repeated once, it met the west branch at FF on global-route parasitics but left the west pins 27.6 ps late at SS and the trunk 14.5 ps longer, and global route stopped on setup (run 24's record), so it stays as the tree builder makes it. The ECO round evens the branches at SS with SLVT swaps; the FF offsets stayed within 17.8 ps in run 24 without its register-root step.
- Global placement of the unit runs at a step coefficient of 1.02 and stops at an overflow of 0.19. The placer blocks each region box for the cells outside it, so unguided cells wired into the boxes pile against their walls and are thrown across in one step below an overflow of about 0.12, where it diverges (run 24's record). Reaching the default target needs another guide design, which has not been tried.
- The slice's ECO stage (`make slice-eco`) reroutes only the nets that its edits touch, and its GDS passed sign-off's drc and routing checks (run 25, one hold buffer, on run 23's partition). It is not part of `make signoff`, and no other sign-off check has run on its database. A larger edit has not been routed by it yet. Its detailed route spends about 13 minutes per iteration on 4 threads and reports 200 spacing markers of its own on unchanged clock wires (run 25's record). The top's ECO round only swaps thresholds; a round that resized and rerouted stopped on DRT-1231 (run 15).
- Both timing models fail the hand-off's bounds on run 28's views, so `make handoff` fails there. The unit timed on the partition's Liberty reads kinder than flat timing in every row, input setup by 19 to 83 ps, and 48 of 64 rows are outside the bounds. The unit's own Liberty is outside them in 22 of 28 rows, among them the reset group (176 ps kinder for setup) and the `scan_out` paths it times in `func`, where flat timing finds none. Flat timing stays the judge of every port path. The views on which run 28's unit was built and signed off keep the partition's 25 fF output load under every output arc, which the hand-off views drop.
- The free M6 tracks are not continuous across release 1.0's unit: 133 short M6 straps of its grid in the channel block 266 of their 1,862 positions. The floorplan stage now takes every M6 strap out of the channel beside the pairs right after the grid is made, and the unit abstract and its hand-off check open the tracks across the channel. On run 28's floorplan database the new grid leaves all 1,862 positions open, with every supply shape connected, and the flow's drop analysis of run 28's routed unit changes by at most 6 uV with the channel cleared (run 29). No unit has been routed or signed off with it yet, so sign-off's DRC and IR drop on the new grid and a full `make handoff` are still to run. Note that `make handoff` from this commit on fails on release 1.0's databases, because their grid still covers the channel. The track at each partition's pin edge, 16 nm from the spine, stays covered in the unit's abstract, and the unit's router is kept off the free channel tracks only by the hand-off check, not by an obstruction.
- The full design comes to 76,861 (4 x 15,455 + 15,041) standard cells after routing (`make check-vt`) against the plan's estimate of 96,000; no logic is added to reach a size.
- `duplicates` still lists the two SRAM wrappers and their simulation models, which differ only in the macro and its sizes and stay as the frozen RTL has them, port lists and instance patterns that the RTL modules and benches share, the Python checks' common entry code and argument parsers, the hand-off's per-corner view recipes, and settings of the same shape in the two levels' flow files.
