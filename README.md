# Roselite-FMU

Roselite-FMU is the filter-map unit of a packet broker's ingress pipe.
It takes one packet key every four cycles of a 1.2 GHz core clock, looks it up against every rule of the filter map that the key's selector names, and returns the OR of the tool-port bitmaps of all matching rules, with the map's pass-all bitmap and, when nothing matched, its collector bitmap.
It is built in ASAP7 as four copies of one hardened partition, `rule_slice` (12 rule lanes, each a 64 x 256 SRAM and a compare engine), around a top level, `fmu_top`, that holds the key intake, selector table, result combine, per-selector counters and a register port on a 250 MHz management clock.

<img src="runs/fmu_top_routed.png" width="320" alt="fmu_top routed: four partitions around the spine"> <img src="runs/rule_slice_routed.png" width="300" alt="rule_slice routed">

**Status: both levels read SIGNOFF PASS, flat timing across both levels meets every path at SS and FF in func and shift, the flat clock targets are met, and every unit port register lies within 30 ps of the mean (run 23); `make signoff` ran from an empty build folder on commit d0fe0db and passed every step (run 23).** `rule_slice` reads SIGNOFF PASS on every check (runs 17 to 23): setup +31.1 ps at SS, hold +3.6 ps at FF. `fmu_top` reads SIGNOFF PASS on every check, DRC and LVS included (run 23): setup +20.2 ps at SS, hold +10.2 ps at FF, port-register skew 28.6 ps and register clock slew 31.3 ps. Flat timing of the pair meets every path; the least setup is +12.64 ps at SS on the unit's `key_valid` input, and the least hold +3.61 ps at FF inside the partitions. Clock insertion at SS is 593.0 ps against 595, the skew across partitions 93.6 ps against 100, and every partition's mean lies within 23.0 ps of the unit's (25 allowed). The RTL is frozen (design plan, section "RTL freeze"), with two later changes (runs 15 and 21).

## Targets and measured results

Figures from the runs recorded in `runs/` (Runs, and each run's record); the commit is the one the run was made on.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock setup, slow corner | 1.2 GHz (0.833 ns) | slice, sign-off: +31.1 ps (+20.1 in run 14); top, sign-off: +20.2 ps (`key_valid`; +7.6 ps in runs 21 and 22 on `u_slice_ne` to `u_combine.combined_bitmap[36]`); flat: every path met, least +12.64 ps inside the top (`key_valid`; +10.36 in run 20), every port path of every instance (least input +84.2 ps and output +133.4 ps, `u_slice_ne`), inside the partitions +40.2 ps | 23, d0fe0db |
| Management clock setup | 250 MHz | top, sign-off: no failing `mgmt_clk` path | 23, d0fe0db |
| Hold at SS and FF | no violation | slice, sign-off: met, +3.6 ps at FF (+1.8 in run 14), 2,111 hold buffers; top, sign-off: met, +10.2 ps at FF (+13.4 in run 20), 3,065 hold buffers; flat: every path met, least +3.61 ps at FF inside the partitions, the same as the slice alone | 23, d0fe0db |
| Key-to-bitmap latency | at most 16 cycles | 13 cycles, every map | 04, 6b932ae |
| Throughput | one key every 4 cycles | 4.00 cycles per key (workload) | 04, 6b932ae |
| Clock insertion from the unit pin | at most 595 ps | flat at SS with derate and driver: 593.0 ps (588.4 in run 20, 596.5 in run 16); trunk 218.6 to 219.1 ps against 255 (run 21) | 23, d0fe0db |
| Skew across partitions | at most 100 ps | flat at SS: 93.6 ps (92.7 in run 20, 117.4 in run 16); partition means 5.4 to 11.6 ps from the top's at SS and 4.2 to 23.0 ps at FF, against 25 | 23, d0fe0db |
| Unit port registers from the mean arrival | at most 30 ps (plan; sign-off's bound 41.65 ps) | sign-off: 28.6 ps (27.3 in run 20, 32.8 in run 18) | 23, d0fe0db |
| SLVT share | at most 32% of cells | routed: slice 0%, top 3.78%, unit 0.74% (568 cells, `make check-vt`) | 23, d0fe0db |
| Static IR drop | 1.0% slice, 1.5% top | slice 0.563%, top 0.852% (sign-off figures) | 23, d0fe0db |
| Partition starting utilization | 52% | 51.98% | 03, 6b932ae |
| Channel between partitions | at most 12 um | 7.02 um | 03, 6b932ae |
| Cells | about 96,000; ceilings 42,000 slice and 24,000 top at synthesis | synthesis: slice 9,197, top 7,282 (sign-off figures); routed: 4 x 15,461 + 15,008 = 76,852 standard cells without taps and fill (`make check-vt`) | 23, d0fe0db |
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
| `slice-check-floorplan` | starting utilization, keep-outs, pin sides, macro orientation, chains, routing layers, the M6 track reservation | an open scan input (`check-own-bad`); its other items have not been seen to fail |
| `check-vt`, `check-vt-bad` | SLVT share of the unit on the final databases | swapped levels, a limit below the share |
| `flat-timing` | flat timing of both levels at SS and FF, func and shift, with each instance's SPEF, every instance's port slack; in shift the scan flops' SE pins are held in place of the `scan_en` port, since OpenSTA passes no clock through a clock gate whose SE is held at 1 | (`check-flat-bad`) |
| `clock-insertion` | insertion from the unit pin, trunk, skew across partitions, partition offsets | (`check-flat-bad`) |
| `check-flat-bad` | both flat scripts on five bad inputs (missing or foreign SPEF, renamed or cut netlist, short SPEF) | must fail on each |

A step that fails is reported and the rest still run, so one pass shows every miss.
`make signoff` ran from an empty build folder on commit d0fe0db in run 23 (2 hours 14 minutes) and every step passed: both sign-offs, four-state, scan shift, `check-vt`, flat timing, clock insertion and the bad-input checks (run 23's record). Run 22 did the same on 64dfe82, the commit before it (2 hours 4 minutes).

## Tools

- `signoff` (1.6d), the installed sign-off command: only its `SIGNOFF PASS` signs a level off. Its configurations are `signoff/rule_slice.toml` and `signoff/fmu_top.toml`, each including the specification's locked limits.
- OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus Verilog and KLayout as installed, and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.
- Python 3.11 with pytest for the reference model.

## Open

Each miss stands in `signoff/pending` with its figure and run; the list is empty.

- Thin margins (run 23): clock insertion 593.0 ps against 595; flat `key_valid` +12.64 ps with no cell left to swap (the unit's own sign-off reads it at +20.2 ps); port registers 28.6 ps against 30; the east pair's mean 23.0 ps after the unit's at FF against 25, where their trunk branch is one buffer over a long wire and the ECO round holds it by slowing the unit's register tree root.
- Global placement of the unit diverges at the flow's default step coefficient; it runs at 1.02 and stops at an overflow of 0.19 (run 21), which the next netlist change may need to revisit.
- The partition's hold at FF passes by 3.6 ps (run 17), alone and in flat timing.
- The partition's latest registers, three of `u_group1.key_q` on a split leaf 83 um from its repeater, arrive about 47 ps after the partition's mean after routing, against 25 on the tree's estimates; they now set the insertion (593.0 ps) and, with the earliest registers, most of the skew across partitions (93.6 ps).
- The slice's ECO stage (`make slice-eco`) reroutes only the nets that its edits touch, and its GDS passed sign-off's drc and routing checks (run 25, one hold buffer, on run 23's partition). It is not part of `make signoff`, and no other sign-off check has run on its database. A larger edit has not been routed by it yet. Its detailed route spends about 13 minutes per iteration on 4 threads and reports 200 spacing markers of its own on unchanged clock wires (run 25's record). The top's ECO round only swaps thresholds; a round that resized and rerouted stopped on DRT-1231 (run 15).
- The full design comes to 76,852 (4 x 15,461 + 15,008) standard cells after routing (`make check-vt`) against the plan's estimate of 96,000; no logic is added to reach a size.
- `duplicates` still lists the two SRAM wrappers and their simulation models, which differ only in the macro and its sizes and stay as the frozen RTL has them, port lists and instance patterns that the RTL modules and benches share, the Python checks' common entry code, and settings of the same shape in the two levels' flow files. The flow's repeated delay-cell insertion, repeater loop and ECO candidate loop became one procedure each in run 23, which left every partition database and the unit's databases up to the ECO round as they were.
