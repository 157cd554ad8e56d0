#!/usr/bin/env python3
"""Flat timing and clock insertion across both levels"""

import argparse
import csv
import os
import re
import subprocess
import sys
import time
from pathlib import Path

INSTANCES = ["u_slice_nw", "u_slice_ne", "u_slice_sw", "u_slice_se"]
LIBRARY_FAMILIES = ["AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                    "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
                    "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
MACRO_LIBRARIES = ["fakeram7_64x256.lib", "fakeram7_128x64.lib"]
EXCEPTION_COMMANDS = ("set_multicycle_path", "set_false_path", "set_max_delay", "set_min_delay",
                      "set_disable_timing", "set_case_analysis", "set_clock_groups", "set_data_check")
CSV_FIELDS = ["run", "mode", "corner", "instance", "input_setup_ps", "input_hold_ps", "output_setup_ps",
              "output_hold_ps", "func_input_setup_ps", "func_input_hold_ps", "func_output_setup_ps",
              "func_output_hold_ps", "inside_setup_ps", "inside_hold_ps"]
PORT_KINDS = ("input", "output", "func_input", "func_output")

# Clock tree limits in ps, from Roselite-FMU design plan, section "Clock tree",
# and Partition constraint set, section "Clock offset"
INSERTION_LIMIT = 595.0
SKEW_LIMIT = 100.0
TRUNK_LIMIT = 255.0
OFFSET_LIMIT = 25.0


class CannotRun(Exception):
    pass


def say(text):
    print(f"flat_run: {text}", flush=True)


def need_file(path, what):
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"missing input: {what} {path}")


def spef_design(path):
    with open(path, errors="replace") as spef:
        for number, line in enumerate(spef):
            match = re.match(r'\*DESIGN\s+"([^"]*)"', line)
            if match:
                return match.group(1)
            if number > 50:
                break
    raise CannotRun(f"{path} has no *DESIGN line in its header")


def netlist_modules(path):
    with open(path, errors="replace") as netlist:
        return set(re.findall(r"^\s*module\s+(\w+)", netlist.read(), re.MULTILINE))


def check_inputs(args):
    need_file(args.top_netlist, "top netlist")
    need_file(args.top_spef, "top SPEF")
    need_file(args.slice_netlist, "partition netlist")
    need_file(args.slice_spef, "partition SPEF")
    need_file(args.top_sdc, "top constraints")
    need_file(args.slice_sdc, "partition constraints")

    # Catch swapped or stale files before the long load
    for path, design in [(args.top_spef, "fmu_top"), (args.slice_spef, "rule_slice")]:
        found = spef_design(path)
        if found != design:
            raise CannotRun(f"{path} is the SPEF of {found}, not {design}")
    if "fmu_top" not in netlist_modules(args.top_netlist):
        raise CannotRun(f"{args.top_netlist} holds no module fmu_top")
    if "rule_slice" not in netlist_modules(args.slice_netlist):
        raise CannotRun(f"{args.slice_netlist} holds no module rule_slice")


def liberty_files(lib_dir, corner):
    files = []
    for family in LIBRARY_FAMILIES:
        for vt in THRESHOLDS:
            files.append(lib_dir / ("asap7sc7p5t_" + family.format(vt=vt, corner=corner)))
    files += [lib_dir / name for name in MACRO_LIBRARIES]
    for path in files:
        need_file(path, "Liberty")
    return files


def sdc_statements(path):
    """Statements of an SDC with comments dropped and continuations joined, each with its branch."""
    statements = []
    text = path.read_text()
    lines = []
    for line in text.splitlines():
        if lines and lines[-1].endswith("\\"):
            lines[-1] = lines[-1][:-1] + " " + line.strip()
        else:
            lines.append(line)
    depth = 0
    flow_only_depth = None
    held_branch_depth = None
    for line in lines:
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if re.match(r"if\s*\{\s*\[info exists ::env\(SCAN_EN_HELD\)\]\s*\}\s*\{$", stripped):
            held_branch_depth = depth
        elif held_branch_depth is not None and re.match(r"\}\s*else\s*\{$", stripped) and depth == held_branch_depth + 1:
            flow_only_depth = held_branch_depth
        statements.append((stripped, flow_only_depth is not None))
        depth += stripped.count("{") - stripped.count("}")
        if flow_only_depth is not None and depth <= flow_only_depth:
            flow_only_depth = None
            held_branch_depth = None
    return statements


def map_exceptions(slice_sdc, out_path):
    """Write the partition's sign-off exceptions, placed on each instance's pins."""
    mapped = []
    for statement, flow_only in sdc_statements(slice_sdc):
        command = statement.split()[0]
        if command not in EXCEPTION_COMMANDS or flow_only:
            continue
        if command == "set_case_analysis" and re.fullmatch(
                r"set_case_analysis \$::env\(SCAN_EN_HELD\) \[get_ports scan_en\]", statement):
            # The top holds its own scan_en, and the record shows the value reaching each partition
            continue
        if re.search(r"get_ports|get_clocks|all_inputs|all_outputs|get_nets", statement):
            raise CannotRun(f"{slice_sdc}: cannot place this exception on the instances: {statement}")
        patterns = re.findall(r"\[get_pins \{([^}]*)\}\]", statement)
        if not patterns or re.search(r"\[get_cells", statement):
            raise CannotRun(f"{slice_sdc}: cannot place this exception on the instances: {statement}")
        for instance in INSTANCES:
            mapped.append(re.sub(r"\[get_pins \{([^}]*)\}\]",
                                 lambda match: f"[instance_pins {{{instance}/{match.group(1)}}}]", statement))
    if not mapped:
        raise CannotRun(f"{slice_sdc}: no exception found to place on the instances")
    out_path.write_text("".join(line + "\n" for line in mapped))
    return mapped


def run_sta(args, script, record, log):
    env = dict(os.environ)
    env.update({
        "FLAT_CORNER": args.corner,
        "FLAT_MODE": args.mode,
        "FLAT_LIBS": " ".join(str(path) for path in liberty_files(args.lib_dir, args.corner)),
        "FLAT_TOP_NETLIST": str(args.top_netlist),
        "FLAT_TOP_SPEF": str(args.top_spef),
        "FLAT_SLICE_NETLIST": str(args.slice_netlist),
        "FLAT_SLICE_SPEF": str(args.slice_spef),
        "FLAT_TOP_SDC": str(args.top_sdc),
        "FLAT_EXCEPTIONS": str(args.out / f"exceptions_{args.mode}.tcl"),
        "FLAT_OUT": str(args.out),
        "FLAT_RECORD": str(record),
    })
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script)]
    say(f"running {' '.join(command)}")
    start = time.time()
    errors = []
    with open(log, "w") as log_file:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=env, cwd=args.root)
        for line in process.stdout:
            log_file.write(line)
            if line.startswith("flat:"):
                print(line, end="", flush=True)
            elif line.startswith("Error") or "Error:" in line:
                errors.append(line.strip())
                print(line, end="", flush=True)
            if time.time() - start > args.timeout:
                process.kill()
                raise CannotRun(f"sta ran over {args.timeout} s, see {log}")
        status = process.wait()
    say(f"sta took {time.time() - start:.0f} s, exit status {status}")
    if errors:
        raise CannotRun(f"sta reported an error: {errors[0]} (log {log})")
    if status != 0:
        raise CannotRun(f"sta ended with status {status}, see {log}")


def read_record(record):
    if not record.is_file():
        raise CannotRun(f"sta wrote no record {record}")
    rows = [line.rstrip("\n").split("\t") for line in record.read_text().splitlines() if line.strip()]
    if not rows or rows[-1] != ["end"]:
        raise CannotRun(f"{record} stops before its end: the sta run broke off")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"unread figure '{text}' in {where}")


def check_load(rows, args, lines):
    """Judge the common load records; a shortfall stops the run."""
    known = {"corner", "mode", "threads", "input", "blackbox", "annotation", "reference", "exception_pins", "scan_en",
             "se_held", "end"}
    problems = []
    annotated_levels = set()
    for row in rows:
        kind = row[0]
        if kind == "annotation":
            level, unannotated, partial, dangling = row[1], *(int(value) for value in row[2:5])
            annotated_levels.add(level)
            lines.append(f"Parasitics of {level}: {unannotated} unannotated drivers, {partial} partially annotated, "
                         f"{dangling} drivers without loads (not counted)")
        elif kind == "blackbox":
            lines.append(f"Physical-only cells without a Liberty view: {row[2]} {row[1]}")
        elif kind == "reference":
            lines.append(f"The SDC counts {row[1]} port budgets from {row[2]} ({row[3]})")
            if row[3] != "top":
                problems.append(f"note: the {row[1]} reference pin lies in {row[3]}, because in a flat session the "
                                "mean arrival covers the partitions' registers as well")
        elif kind == "exception_pins":
            lines.append(f"Partition exception on {row[1]}: {row[2]} pins")
        elif kind == "scan_en":
            held = "1" if args.mode == "shift" else "0"
            if row[2:] != [held]:
                raise CannotRun(f"scan_en inside {row[1]} reads {row[2:]}, not the held {held}")
            lines.append(f"scan_en held at {held} inside {row[1]}")
        elif kind == "se_held":
            lines.append(f"shift: {row[1]} scan flop SE pins held at 1 in place of the scan_en port, so that the clock "
                         "gates pass the clock (OpenSTA passes no edge through a gate whose SE is held at 1); paths from the "
                         "scan_en port, a constant of the mode, are not timed")
        elif kind == "threads":
            lines.append(f"sta threads: {row[1]}")
    if annotated_levels != set(["top"] + INSTANCES):
        raise CannotRun(f"no annotation count for {sorted(set(['top'] + INSTANCES) - annotated_levels)}")
    missing = sum(int(row[2]) + int(row[3]) for row in rows if row[0] == "annotation")
    if missing > args.max_unannotated:
        raise CannotRun(f"the SPEFs leave {missing} drivers with loads unannotated, over the {args.max_unannotated} "
                        "allowed")
    counts = [row[2] for row in rows if row[0] == "exception_pins"]
    if len(counts) != len(INSTANCES) * len(set(row[1].split("/", 1)[1] for row in rows if row[0] == "exception_pins")):
        raise CannotRun("the partition exception was not placed on every instance")
    if len(set(counts)) > 1:
        raise CannotRun(f"the partition exception matched different pin counts on the instances: {counts}")
    for row in rows:
        if row[0] not in known and row[0] not in args.own_records:
            raise CannotRun(f"unread record line: {' '.join(row)}")
    return problems


def timing_results(args, rows, lines):
    slacks = {}
    missing = []
    for row in rows:
        if row[0] == "slack":
            scope, kind, side, slack, start, end = row[1:7]
            slacks[(scope, kind, side)] = (number(slack, "slack"), start, end)
        elif row[0] == "nopath":
            missing.append(" ".join(row[1:4]))
    if missing:
        raise CannotRun(f"no path found for: {', '.join(missing)}")
    wanted = [("all", "all", side) for side in ("setup", "hold")]
    wanted += [(scope, "inside", side) for scope in ["top"] + INSTANCES for side in ("setup", "hold")]
    wanted += [(scope, kind, side) for scope in INSTANCES for kind in PORT_KINDS for side in ("setup", "hold")]
    absent = [" ".join(key) for key in wanted if key not in slacks]
    if absent:
        raise CannotRun(f"no figure recorded for: {', '.join(absent)}")

    misses = []
    lines.append("")
    lines.append(f"| Scope | Paths | Check | Slack (ps) | Result | Startpoint | Endpoint |")
    lines.append(f"|---|---|---|---|---|---|---|")
    for key in wanted:
        slack, start, end = slacks[key]
        result = "met" if slack >= 0 else "MISS"
        if slack < 0:
            misses.append(f"{' '.join(key)} {slack:.2f} ps")
        lines.append(f"| {key[0]} | {key[1]} | {key[2]} | {slack:.2f} | {result} | {start} | {end} |")

    arrival_results(rows, lines)
    update_csv(args, slacks)
    return misses


def arrival_results(rows, lines):
    means = {row[1]: number(row[2], "mean") for row in rows if row[0] == "mean"}
    worst = {}
    for row in rows:
        if row[0] != "arrival":
            continue
        instance, port, side, time, leaf = row[1:6]
        time = number(time, leaf)
        if instance not in worst or (time < worst[instance][0] if side == "min" else time > worst[instance][0]):
            worst[instance] = (time, port, side)
    missing = [instance for instance in INSTANCES if instance not in means or instance not in worst]
    if missing:
        raise CannotRun(f"no input arrival measured for {', '.join(missing)}")
    side = worst[INSTANCES[0]][2]
    lines.append("")
    lines.append(f"Input arrivals against each instance's mean clock arrival ({'earliest' if side == 'min' else 'latest'}, "
                 "first cell behind each functional input pin):")
    lines.append("")
    lines.append("| Instance | Mean clock arrival (ps) | Arrival (ps) | Port |")
    lines.append("|---|---|---|---|")
    for instance in INSTANCES:
        time, port, _ = worst[instance]
        lines.append(f"| {instance} | {means[instance]:.1f} | {time:+.1f} | {port} |")


def unit_results(rows, lines):
    groups = {row[2]: int(row[3]) for row in rows if row[0] == "ports" and row[1] == "unit"}
    if not groups:
        raise CannotRun("no unit port group recorded")
    found = {}
    for row in rows:
        if row[0] == "slack" and row[1] == "unit":
            found[(row[2], row[3])] = (number(row[4], "slack"), row[5], row[6])
        elif row[0] == "nopath" and row[1] == "unit":
            found[(row[2], row[3])] = None
    absent = [f"{group} {side}" for group in groups for side in ("setup", "hold") if (group, side) not in found]
    if absent:
        raise CannotRun(f"no figure recorded for: {', '.join(absent)}")

    misses = []
    lines.append("")
    lines.append("| Ports | Count | Check | Slack (ps) | Result | Startpoint | Endpoint |")
    lines.append("|---|---|---|---|---|---|---|")
    for group, count in groups.items():
        for side in ("setup", "hold"):
            if found[(group, side)] is None:
                lines.append(f"| {group} | {count} | {side} | | no path | | |")
                continue
            slack, start, end = found[(group, side)]
            if slack < 0:
                misses.append(f"{group} {side} {slack:.2f} ps")
            lines.append(f"| {group} | {count} | {side} | {slack:.2f} | {'met' if slack >= 0 else 'MISS'} | {start} | {end} |")

    references = [row for row in rows if row[0] == "refpin"]
    if not references:
        raise CannotRun("no reference pin arrival recorded")
    lines += ["", "Clock arrival at the reference pins of the port delays:", "",
              "| Pin | Earliest (ps) | Latest (ps) |", "|---|---|---|"]
    lines += [f"| {row[1]} | {number(row[2], row[1]):.2f} | {number(row[3], row[1]):.2f} |" for row in references]
    return misses


def update_csv(args, slacks):
    table = args.out / "flat_timing.csv"
    kept = []
    if table.is_file():
        with open(table) as existing:
            reader = csv.DictReader(existing)
            if reader.fieldnames != CSV_FIELDS:
                raise CannotRun(f"{table} has other columns than {CSV_FIELDS}")
            kept = [row for row in reader
                    if (row["run"], row["mode"], row["corner"]) != (args.run, args.mode, args.corner)]
    for instance in INSTANCES:
        row = {"run": args.run, "mode": args.mode, "corner": args.corner, "instance": instance}
        for kind in PORT_KINDS + ("inside",):
            for side in ("setup", "hold"):
                row[f"{kind}_{side}_ps"] = f"{slacks[(instance, kind, side)][0]:.2f}"
        kept.append(row)
    kept.sort(key=lambda row: (row["run"] != "before", row["run"], row["mode"], row["corner"],
                               INSTANCES.index(row["instance"])))
    with open(table, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=CSV_FIELDS)
        writer.writeheader()
        writer.writerows(kept)
    say(f"wrote {table}")


def clock_results(args, rows, lines):
    sinks = {"register": {}, "sram": {}}
    trunk = {}
    untimed = []
    for row in rows:
        if row[0] == "sink":
            kind, level, name, edge, early, late = row[1:7]
            sinks[kind].setdefault(level, []).append((name, number(early, name), number(late, name)))
        elif row[0] == "trunk":
            if len(row) != 5:
                raise CannotRun(f"no latency at the partition clock pin load {row[2]}")
            trunk.setdefault(row[1], []).append((row[2], number(row[3], row[2]), number(row[4], row[2])))
        elif row[0] == "untimed":
            untimed.append(row[1])
        elif row[0] == "gates":
            lines.append(f"Clock gates passed over as sinks: {row[1]}")
    if untimed:
        raise CannotRun(f"{len(untimed)} clock pins have no clk arrival, first {untimed[0]}")
    registers = sinks["register"]
    for level in ["top"] + INSTANCES:
        if not registers.get(level):
            raise CannotRun(f"no register clock pin of clk found in {level}")
        if level in INSTANCES and not trunk.get(level):
            raise CannotRun(f"no load found on the clock pin of {level}")

    pins_table = args.out / f"clock_{args.mode}_{args.corner}_pins.csv"
    with open(pins_table, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["kind", "level", "pin", "early_ps", "late_ps"])
        for kind, levels in sinks.items():
            for level, pins in levels.items():
                for name, early, late in pins:
                    writer.writerow([kind, level, name, f"{early:.2f}", f"{late:.2f}"])

    judged = args.corner == "SS"
    misses = []

    def judge(figure, value, limit, applies=True):
        if not applies:
            return "reported"
        if value > limit:
            misses.append(f"{figure} {value:.1f} ps over {limit:.0f} ps")
            return "MISS"
        return "PASS"

    lines.append("")
    lines.append("| Level | Registers | Late min (ps) | Late mean (ps) | Late max (ps) | Mean of early and late (ps) |")
    lines.append("|---|---|---|---|---|---|")
    middles = {}
    for level in ["top"] + INSTANCES:
        late = [pin[2] for pin in registers[level]]
        middles[level] = sum((pin[1] + pin[2]) / 2 for pin in registers[level]) / len(late)
        lines.append(f"| {level} | {len(late)} | {min(late):.1f} | {sum(late) / len(late):.1f} | {max(late):.1f} "
                     f"| {middles[level]:.1f} |")
    lines.append("")
    lines.append("| Macro | Late (ps) |")
    lines.append("|---|---|")
    for level, pins in sinks["sram"].items():
        for name, early, late in pins:
            lines.append(f"| {name} | {late:.1f} |")

    worst = max((pin for pins in registers.values() for pin in pins), key=lambda pin: pin[2])
    insertion = worst[2]
    skew = max(max(pin[2] for pin in registers[first]) - min(pin[2] for pin in registers[second])
               for first in INSTANCES for second in INSTANCES if first != second)
    means = {level: sum(pin[2] for pin in registers[level]) / len(registers[level]) for level in INSTANCES}
    spread = max(means.values()) - min(means.values())

    lines.append("")
    lines.append("| Figure | Value (ps) | Limit (ps) | Result |")
    lines.append("|---|---|---|---|")
    lines.append(f"| insertion, clk to the latest register ({worst[0]}) | {insertion:.1f} | {INSERTION_LIMIT:.0f} "
                 f"| {judge('insertion', insertion, INSERTION_LIMIT, judged)} |")
    lines.append(f"| skew across partitions | {skew:.1f} | {SKEW_LIMIT:.0f} "
                 f"| {judge('skew across partitions', skew, SKEW_LIMIT, judged)} |")
    lines.append(f"| spread of the partition means | {spread:.1f} | | reported |")
    for instance in INSTANCES:
        arrival = max(load[2] for load in trunk[instance])
        lines.append(f"| trunk to {instance}/clk | {arrival:.1f} | {TRUNK_LIMIT:.0f} "
                     f"| {judge(f'trunk to {instance}', arrival, TRUNK_LIMIT, judged)} |")
    for instance in INSTANCES:
        offset = abs(middles[instance] - middles["top"])
        lines.append(f"| offset of {instance} mean from the top's | {offset:.1f} | {OFFSET_LIMIT:.0f} "
                     f"| {judge(f'offset of {instance}', offset, OFFSET_LIMIT)} |")
    if not judged:
        lines.append("")
        lines.append(f"Insertion, skew and trunk are judged at SS only, so at {args.corner} they are reported.")
    say(f"wrote {pins_table}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Exit status: 0 when every figure is met, 1 when "
                                     "the run completed with misses, 2 when it could not run.")
    parser.add_argument("check", choices=["timing", "clock", "unit"])
    parser.add_argument("--corner", required=True, choices=["SS", "FF"])
    parser.add_argument("--mode", default="func", choices=["func", "shift"])
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path, required=True)
    parser.add_argument("--slice-netlist", type=Path, required=True)
    parser.add_argument("--slice-spef", type=Path, required=True)
    parser.add_argument("--top-sdc", type=Path, default=Path("constraints/fmu_top.sdc"))
    parser.add_argument("--slice-sdc", type=Path, default=Path("constraints/rule_slice.sdc"))
    parser.add_argument("--lib-dir", type=Path, default=Path("/opt/orfs/flow/platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", type=Path, default=Path("build/flat"))
    parser.add_argument("--run", default="before", help="label of the rows in flat_timing.csv")
    parser.add_argument("--max-unannotated", type=int, default=10)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.root = Path(__file__).resolve().parent.parent
    for name in ("top_netlist", "top_spef", "slice_netlist", "slice_spef", "top_sdc", "slice_sdc", "out"):
        path = getattr(args, name)
        setattr(args, name, path if path.is_absolute() else (Path.cwd() / path).resolve())
    args.out.mkdir(parents=True, exist_ok=True)

    stem = {"timing": "flat_timing", "clock": "clock_insertion", "unit": "flat_unit"}[args.check]
    stem = f"{stem}_{args.mode}_{args.corner}"
    report = args.out / f"{stem}.md"
    record = args.out / f"{stem}.rec"
    log = args.out / f"{stem}.log"
    for stale in (report, record):
        stale.unlink(missing_ok=True)
    title = {"timing": "Flat timing", "clock": "Clock insertion", "unit": "Flat timing of the unit ports"}[args.check]
    lines = [f"# {title}, {args.mode} at {args.corner}", ""]
    try:
        say(f"{title.lower()}, mode {args.mode}, corner {args.corner}")
        check_inputs(args)
        lines += [f"Top netlist {args.top_netlist}", f"Top SPEF {args.top_spef}",
                  f"Partition netlist {args.slice_netlist}", f"Partition SPEF {args.slice_spef}", ""]
        mapped = map_exceptions(args.slice_sdc, args.out / f"exceptions_{args.mode}.tcl")
        say(f"placed {len(mapped) // len(INSTANCES)} partition exception(s) on each instance")
        script = args.root / "scripts" / {"timing": "flat_timing.tcl", "clock": "clock_insertion.tcl",
                                          "unit": "flat_unit.tcl"}[args.check]
        run_sta(args, script, record, log)
        rows = read_record(record)
        args.own_records = {"timing": {"slack", "nopath", "ports", "func_ports", "mean", "arrival"},
                            "clock": {"sink", "trunk", "untimed", "gates"},
                            "unit": {"slack", "nopath", "ports", "refpin"}}[args.check]
        notes = check_load(rows, args, lines)
        if args.check == "timing":
            misses = timing_results(args, rows, lines)
        elif args.check == "unit":
            misses = unit_results(rows, lines)
        else:
            misses = clock_results(args, rows, lines)
    except CannotRun as problem:
        lines += ["", f"COULD NOT RUN: {problem}"]
        report.write_text("\n".join(lines) + "\n")
        say(f"COULD NOT RUN: {problem}")
        return 2

    lines.append("")
    lines += [note.replace("note: ", "Note: ") for note in notes]
    if misses:
        lines += ["", f"{len(misses)} MISSES:"] + [f"- {miss}" for miss in misses]
    else:
        lines += ["", "Every figure is met."]
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:]), flush=True)
    say(f"wrote {report}")
    if misses:
        say(f"RAN WITH MISSES: {len(misses)}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
