# Roselite-FMU

Roselite-FMU is the filter-map unit of a packet broker's ingress pipe.
It takes one packet key every four cycles of a 1.2 GHz core clock, looks it up against every rule of the filter map that the key's selector names, and returns the OR of the tool-port bitmaps of all matching rules, with the map's pass-all bitmap and, when nothing matched, its collector bitmap.
It is built in ASAP7 as four copies of one hardened partition, `rule_slice` (12 rule lanes, each a 64 x 256 SRAM and a compare engine), around a top level, `fmu_top`, that holds the key intake, selector table, result combine, per-selector counters and a register port on a 250 MHz management clock.

<img src="runs/fmu_top_routed.png" width="320" alt="fmu_top routed: four partitions around the spine"> <img src="runs/rule_slice_routed.png" width="300" alt="rule_slice routed">

**Status: both levels read SIGNOFF PASS with the specification's corrected limits, the latency and outline goals judged, flat timing across both levels meets every path at SS and FF in func and shift, and the flat clock targets are met; `make signoff` from an empty build folder passed every step on dc55821 (run 24). Release 1.0 is not made yet: its build, run 27 on 66f61d0, repeated run 24's partition and unit databases and both levels' sign-off, and stopped before its flat timing (see Release 1.0).** `rule_slice` reads SIGNOFF PASS on every check: setup +15.0 ps at SS, hold +1.6 ps at FF. `fmu_top` reads SIGNOFF PASS on every check, DRC and LVS included: setup +26.8 ps at SS, hold +13.4 ps at FF, port-register skew 31.8 ps against sign-off's 41.65 (the design plan asks for 30, see Open) and register clock slew 32.1 ps. Flat timing of the pair meets every path; the least setup is +15.47 ps at SS inside the partitions, and the least hold +1.63 ps at FF inside the partitions. Clock insertion at SS is 556.8 ps against 595, the skew across partitions 72.9 ps against 100, and every partition's mean lies within 17.8 ps of the unit's (25 allowed). The RTL is frozen (design plan, section "RTL freeze"), with two later changes (runs 15 and 21), and both outlines are fixed in the flow's settings.

## Targets and measured results

Figures from the runs recorded in `runs/` (Runs, and each run's record); the commit is the one the run was made on.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock setup, slow corner | 1.2 GHz (0.833 ns) | slice, sign-off: +15.0 ps (+31.1 in run 23); top, sign-off: +26.8 ps (`key_valid`); flat: every path met, least +15.47 ps inside the partitions (`u_ctrl.clr_we` to the lane 11 SRAM's address), +16.97 ps inside the top (`key_valid`); every port path of every instance (least input +63.8 ps, `u_slice_se`, and output +108.0 ps, `u_slice_ne`) | 24, dc55821 |
| Management clock setup | 250 MHz | top, sign-off: no failing `mgmt_clk` path | 24, dc55821 |
| Hold at SS and FF | no violation | slice, sign-off: met, +1.6 ps at FF (+3.6 in run 23), 2,165 hold buffers; top, sign-off: met, +13.4 ps at FF, 3,030 hold buffers; flat: every path met, least +1.63 ps at FF inside the partitions, the same as the slice alone | 24, dc55821 |
| Key-to-bitmap latency | at most 16 cycles | 13 cycles (sign-off goal `bench_latency_cycles`, judged from run 24 on; the earlier goal named a figure that the testbench does not print, so no run before judged it) | 24, dc55821 |
| Throughput | one key every 4 cycles | 4 cycles per key (sign-off goal `bench_cycles_per_key`, workload) | 24, dc55821 |
| Outline | partition at most 40,133 um2, unit at most 191,857 um2 | 224.532 x 178.740 um (40,133 um2) and 456.084 x 420.660 um (191,856 um2), fixed in the flow's settings (sign-off goal `die_area_um2`) | 24, dc55821 |
| Clock insertion from the unit pin | at most 595 ps | flat at SS with derate and driver: 556.8 ps (593.0 in run 23); trunk 204.6 to 207.8 ps against 255 | 24, dc55821 |
| Skew across partitions | at most 100 ps | flat at SS: 72.9 ps (93.6 in run 23); partition means 9.6 to 12.8 ps from the top's at SS and 1.6 to 17.8 ps at FF, against 25 | 24, dc55821 |
| Unit port registers from the mean arrival | at most 30 ps (plan; sign-off's bound 41.65 ps) | sign-off: 31.8 ps, over the plan's 30 (28.6 in run 23) | 24, dc55821 |
| SLVT share | at most 32% of cells | routed: slice 0%, top 2.93%, unit 0.57% (441 cells, `make check-vt`) | 24, dc55821 |
| Static IR drop | 1.0% slice, 1.5% top | slice 0.563%, top 0.852% (sign-off figures) | 24, dc55821 |
| Partition starting utilization | 52% | 51.97% (`slice-check-floorplan`) | 24, dc55821 |
| Channel between partitions | at most 12 um | 7.02 um | 24, dc55821 |
| Cells | about 96,000; ceilings 42,000 slice and 24,000 top at synthesis | synthesis: slice 9,197, top 7,282 (sign-off figures); routed: 4 x 15,455 + 15,041 = 76,861 standard cells without taps and fill (`make check-vt`) | 24, dc55821 |
| SRAM macros | 50 | 50 (12 per slice, 2 at the top) | 03, 6b932ae |
| Coverage | 90% lines and branches | 100% lines, 99.1% branches (98.1% in run 04) | 21, 4103281 |
| Mutants | 26 of 30, 14 of 20 control | top 30 / 19, slice 30 / 20 | 05, 6b932ae |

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
`make signoff` ran from an empty build folder on commit dc55821 in run 24 (2 hours 19 minutes) and every step passed: both sign-offs, four-state, scan shift, `check-vt`, flat timing, clock insertion and the bad-input checks (run 24's record). Run 26 repeated it on 88db426 and failed one step, the partition's `record` check (see Release 1.0).

## Hand-off views

`make handoff` writes the views of the routed databases into `build/handoff/` without rebuilding a stage, so run it after `make signoff`:

| Level | Views |
|---|---|
| `rule_slice` | GDS; LEF abstract with every pin on the spine edge and every third M6 track open; Liberty at SS and FF, each from a session with only that corner loaded and without the clock port's driving cell; netlist; SPEF for SS and FF; plain SDC for `func` and `shift` |
| `fmu_top` | GDS with one `rule_slice` cell placed four times (checked in the GDS's cell tree); LEF abstract with the partitions' free M6 tracks open; Liberty at SS and FF on the partition's views; hierarchical netlist; SPEF for SS and FF; plain SDC for `func` and `shift` |

It also writes the flat timing reports of both levels at SS and FF in `func` and `shift`, a table of each instance's port slack with the unit timed on the partition's Liberty against flat timing, and a manifest with each file's size, SHA-256 and commit.
The target fails on a missing or empty view, on LEF, Liberty and netlist pins that disagree, on a covered free M6 track, on an SDC that is not plain or does not read back cleanly, and on a GDS whose cell tree differs from the placements; `make handoff-bad` sees each of these fail on a broken copy.
The kit has one RC model, so the SS and FF SPEF of a level come from the same extraction.
*Roselite-FMU integration* (`doc/`) describes the views for chip integration.

## Release 1.0

Release 1.0 is not made yet.
Run 26's rebuild on 88db426 differed from run 24 from the partition's global route on (run 26's record). Run 27 found why: that stage's repair orders something by memory address, so with several threads and a randomized address layout it can differ between runs on the same inputs. In 21 trials from run 24's tree database it repeated whenever the layout was fixed (`setarch -R`, 5 of 5) or one thread ran (3 of 3), and gave four different databases otherwise (run 27's record). The flow does not fix the layout yet.
Run 27 is the release build: `make signoff` from an empty build folder on 66f61d0. Every partition database came out bit for bit as run 24's, and so did the unit's routed and final databases; the partition read SIGNOFF PASS (+15.0 ps setup, +1.6 ps hold), and `signoff run --release` on it passed; the unit read SIGNOFF PASS (+26.8 ps, +13.4 ps).
The work stopped after the unit's sign-off, so four-state, scan shift, `check-vt`, flat timing, clock insertion, `make handoff` and the unit's `signoff run --release` on run 27 have not run; they are what the release still needs.

What stands for the release (run 26's record):

- `make signoff` passed every step on dc55821 (run 24), and `signoff run --release` passes on both levels of that build.
- `make handoff` on run 24's databases wrote and checked every view, and `make handoff-bad` saw each of its checks fail on a broken copy. The manifest is `runs/26_handoff_manifest.csv`.
- *Roselite-FMU integration* (`doc/integration.rst`) gives the chip team the views, outline, pins, free M6 tracks, power, clocks, scan and port environment, with run 24's figures, and *Partition constraint set* gives each instance's port slack of the design handed over beside the rebudget of run 12.

To build the hand-off from a clean checkout, run `make signoff` and then `make handoff`; the views land in `build/handoff/`.

## Tools

- `signoff` (1.6d), the installed sign-off command: only its `SIGNOFF PASS` signs a level off. Its configurations are `signoff/rule_slice.toml` and `signoff/fmu_top.toml`, each including the specification's locked limits.
- OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus Verilog and KLayout as installed, and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.
- Python 3.11 with pytest for the reference model.

## Open

`signoff/pending` is empty: every check of the sign-off command passes on both levels.

- The build does not always repeat: the partition's global-route repair orders something by memory address, so with several threads and a randomized address layout a rebuild from the same inputs can differ (run 26's partition did, and its unit then missed flat setup by 1.67 ps and the slew limit on two pins). Fixing the layout (`setarch -R`) made the stage repeat in 5 of 5 trials (run 27's record), but it has not been tried on a whole build or in CI's container, so the flow does not use it yet. Runs 22, 23, 24 and 27 repeated their routed databases.
- Release 1.0 waits for run 27's four-state, scan shift, `check-vt`, flat timing and clock insertion, `make handoff` and the unit's `signoff run --release` on its build.
- The unit's port registers span 31.8 ps before the mean at SS, which passes sign-off's bound of 41.65 ps but misses the design plan's 30 ps by 1.8 ps (run 24). The ECO round only speeds up late port registers. The hold budgets that count on the 30 ps hold in flat timing, with at least +33.2 ps of output hold and +91.5 ps of input hold at FF on every instance.
- Thin margins (run 24): the partition's hold at FF passes by 1.6 ps, alone and in flat timing, on `u_input.in_key[28]` to `u_group0.key_q[43]`; its setup by 15.0 ps on `u_ctrl.clr_we` to the lane 11 SRAM's address, a register that the new leaf repeaters put 23 ps after the partition's mean.
- The east branch of the unit's trunk is one buffer over a 122 um wire. Repeated once, it met the west branch at FF on global-route parasitics but left the west pins 27.6 ps late at SS and the trunk 14.5 ps longer, and global route stopped on setup (run 24's record), so it stays as the tree builder makes it. The ECO round evens the branches at SS with SLVT swaps; the FF offsets stayed within 17.8 ps in run 24 without its register-root step.
- Global placement of the unit runs at a step coefficient of 1.02 and stops at an overflow of 0.19. The placer blocks each region box for the cells outside it, so unguided cells wired into the boxes pile against their walls and are thrown across in one step below an overflow of about 0.12, where it diverges (run 24's record). Reaching the default target needs another guide design, which has not been tried.
- The slice's ECO stage (`make slice-eco`) reroutes only the nets that its edits touch, and its GDS passed sign-off's drc and routing checks (run 25, one hold buffer, on run 23's partition). It is not part of `make signoff`, and no other sign-off check has run on its database. A larger edit has not been routed by it yet. Its detailed route spends about 13 minutes per iteration on 4 threads and reports 200 spacing markers of its own on unchanged clock wires (run 25's record). The top's ECO round only swaps thresholds; a round that resized and rerouted stopped on DRT-1231 (run 15).
- The partition's views on which the unit is built and signed off keep the partition's 25 fF output load under every output arc, so the unit sees the partitions' output setup 57 to 82 ps worse at SS and their output hold 34 to 37 ps kinder at FF than flat timing does (run 24, run 26's record). The hand-off views drop that load. The unit timed on the hand-off Liberty still reads input setup 19 to 83 ps kinder than flat, because the model's checks are taken at one input slew and without the derate; flat timing stays the judge of every port path.
- The free M6 tracks are not continuous across the unit: 133 short M6 straps of the unit's grid in the channel block 266 of their 1,862 positions, and the track at each partition's pin edge, 16 nm from the spine, stays covered in the unit's abstract.
- The full design comes to 76,861 (4 x 15,455 + 15,041) standard cells after routing (`make check-vt`) against the plan's estimate of 96,000; no logic is added to reach a size.
- `duplicates` still lists the two SRAM wrappers and their simulation models, which differ only in the macro and its sizes and stay as the frozen RTL has them, port lists and instance patterns that the RTL modules and benches share, the Python checks' common entry code and argument parsers, the hand-off's per-corner view recipes, and settings of the same shape in the two levels' flow files.
