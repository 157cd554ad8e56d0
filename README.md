# Roselite-FMU

Roselite-FMU is the filter-map unit of a packet broker's ingress pipe.
It takes one packet key every four cycles of a 1.2 GHz core clock, looks it up against every rule of the filter map that the key's selector names, and returns the OR of the tool-port bitmaps of all matching rules, with the map's pass-all bitmap and, when nothing matched, its collector bitmap.
It is built in ASAP7 as four copies of one hardened partition, `rule_slice` (12 rule lanes, each a 64 x 256 SRAM and a compare engine), around a top level, `fmu_top`, that holds the key intake, selector table, result combine, per-selector counters and a register port on a 250 MHz management clock.

<img src="runs/fmu_top_routed.png" width="320" alt="fmu_top routed: four partitions around the spine"> <img src="runs/rule_slice_routed.png" width="300" alt="rule_slice routed">

**Status: both levels read SIGNOFF PASS; the unit still misses the flat clock targets (insertion, skew across partitions, partition offsets) and one flat input path by 2.1 ps, and `make signoff` has not yet been run from a clean checkout in one piece.** `rule_slice` reads SIGNOFF PASS on every check (run 14, commit e45369c; signed off again on the same database after the top's RTL change, run 15). `fmu_top` reads SIGNOFF PASS on every check, DRC and LVS included (run 16, commit 1ca60e2): setup +16.7 ps at SS, hold +15.5 ps, port-register skew 30.4 ps and register clock slew 39.8 ps. Flat timing of the pair meets every port path of every instance and every path inside the partitions at SS and FF in func and shift; the top's own key input misses by 2.1 ps at SS when its budget is counted from the flat session's mean. Clock insertion at SS misses by 1.5 ps (596.5 against 595) and the skew across partitions by 17.4 ps (117.4 against 100). The RTL is frozen (design plan, section "RTL freeze"), with one later change (run 15).

## Targets and measured results

Figures from the runs recorded in `runs/` (Runs, and each run's record); the commit is the one the run was made on.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock setup, slow corner | 1.2 GHz (0.833 ns) | slice, sign-off: +20.1 ps (run 14); top, sign-off: +16.7 ps (run 16; -12.4 ps in run 14, +11.6 ps in run 15 after its ECO round); flat: every port path of every instance met (least +103.1 ps, into `u_slice_ne`), inside the partitions +21.1 ps, inside the top -2.1 ps (`key_data[1]`; -11.3 ps in run 15) | slice 14, e45369c; top and flat 16, 1ca60e2 |
| Management clock setup | 250 MHz | top, sign-off: no failing `mgmt_clk` path | 16, 1ca60e2 |
| Hold at SS and FF | no violation | slice, sign-off: met, +1.8 ps at FF, outputs +8.2 ps, 2,066 hold buffers (run 14); top, sign-off: met, +15.5 ps, 2,870 hold buffers (run 16); flat: every path met at FF, least +1.84 ps inside the partitions, the same as the slice alone | slice 14, e45369c; top and flat 16, 1ca60e2 |
| Key-to-bitmap latency | at most 16 cycles | 13 cycles, every map | 04, 6b932ae |
| Throughput | one key every 4 cycles | 4.00 cycles per key (workload) | 04, 6b932ae |
| Clock insertion from the unit pin | at most 595 ps | flat at SS with derate and driver: 596.5 ps (miss; 643.8 in run 14, 609.1 in run 15); trunk 212.1 to 228.5 ps against 255 (met) | 16, 1ca60e2 |
| Skew across partitions | at most 100 ps | flat at SS: 117.4 ps (miss; 135.0 in run 14); partition means 18.4 to 27.9 ps from the top's against 25 (miss on the west pair) | 16, 1ca60e2 |
| SLVT share | at most 32% of cells | routed: slice 0%, top 3.11%, unit 0.58% (`make check-vt`) | 16, 1ca60e2 |
| Static IR drop | 1.0% slice, 1.5% top | slice 0.563% on VDD, 0.542% on VSS (sign-off, run 14); top: passes sign-off (run 16) | slice 14, e45369c; top 16, 1ca60e2 |
| Partition starting utilization | 52% | 51.98% | 03, 6b932ae |
| Channel between partitions | at most 12 um | 7.02 um | 03, 6b932ae |
| Cells | about 96,000; ceilings 42,000 slice and 24,000 top at synthesis | synthesis: slice 9,197 (run 14), top 7,111 (sign-off figure, run 15); routed: 4 x 15,368 + 14,126 = 75,598 standard cells without taps and fill (`make check-vt`) | slice 14, e45369c; top 16, 1ca60e2 |
| SRAM macros | 50 | 50 (12 per slice, 2 at the top) | 03, 6b932ae |
| Coverage | 90% lines and branches | 100% lines, 98.1% branches | 04, 2a1523f |
| Mutants | 26 of 30, 14 of 20 control | top 30 / 19, slice 30 / 20 | 05, 6b932ae |

Figures that rest on the SRAMs' typical-only timing view, derated by 10%, are estimates.

## Using the repository

The design is specified in `doc/`: the design plan, the interface guide (ports, registers, table words and the outcome wherever requests meet), the partition constraint set and the design review.
RTL is in `rtl/`, the SRAM simulation models in `sim/`, the testbench in `tb/`, the Python reference model in `model/` with its tests in `tests/`, constraints by mode in `constraints/`, and the flow in `flow/`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the partition's flow through global placement with the floorplan and scan check, and the sign-off command's early constraint check on the placed partition and on the top, synthesized on views of the placed partition.

Other targets: `make slice-place` and `make top-place` build each level through detailed placement, saving a database after every stage; `make slice-cts slice-route slice-final slice-eco` take the slice on to its clock tree, routing, GDS and the ECO round on the routed database, and `make top-abstract-slice top-synth top-floorplan top-place top-cts top-route top-final top-eco` do the same for the top on the partition's views (the top's ECO round swaps cells on short setup paths for their SLVT twins).
The slice's stages rerun only when their inputs' content changes; the top's targets rerun their own stages each time.

`make signoff` rebuilds every level from a clean checkout to GDS, runs `signoff` on the slice and the top, and then the project's own checks, which cover what the sign-off command does not measure:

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
`make signoff` has not yet been run from a clean checkout in one piece: each level's stages were run as separate targets (runs 09, 10 and 14).

## Tools

- `signoff` (1.6d), the installed sign-off command: only its `SIGNOFF PASS` signs a level off. Its configurations are `signoff/rule_slice.toml` and `signoff/fmu_top.toml`, each including the specification's locked limits.
- OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus Verilog and KLayout as installed, and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.
- Python 3.11 with pytest for the reference model.

## Open

Each miss stands in `signoff/pending` with its figure and run.

- Clock insertion (run 16, flat at SS): 596.5 ps against 595 at `u_slice_sw/u_group1.key_q[68]`, skew across partitions 117.4 ps against 100, offsets of the west pair 27.7 and 27.9 ps against 25. The partition's tree spans about 107 ps inside each instance, and the top's trunk 212 to 228 ps.
- Flat timing (run 16): the top's own key input `key_data[1]` misses setup by 2.1 ps at SS when its budget is counted from the flat session's mean, which covers the partitions' registers too; after routing the partitions' registers sit 16 ps after the unit's (3.2 ps at global route), because the unit's register tree reads slower on global-route parasitics than after routing.
- The partition's hold at FF passes by 1.8 ps, alone and in flat timing; a later partition run may need more hold margin at global route.
- The slice's ECO stage (`make slice-eco`) stays out of the sign-off chain: its route left minimum-area and corner-spacing violations (run 09). The top's ECO round only swaps thresholds; a round that resized and rerouted stopped on DRT-1231 (run 15).
- `make signoff` has not been run from a clean checkout in one piece: each level's stages were run as separate targets, and run 16's top was routed in a scratch folder from run 15's clock tree and copied into the build folder.
- The counter-table write waits for a gap of more than four cycles between keys (the interface guide states it), where the plan expected every register access to the counters within a few cycles.
- The full design comes to 75,598 standard cells after routing (4 x 15,368 + 14,126, `make check-vt`) against the plan's estimate of 96,000; no logic is added to reach a size.
