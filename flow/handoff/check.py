#!/usr/bin/env python3
"""Hand-off view checks"""

import argparse
import csv
import hashlib
import re
import subprocess
import sys
from pathlib import Path

INSTANCES = ["u_slice_nw", "u_slice_ne", "u_slice_sw", "u_slice_se"]
MODES = ["func", "shift"]
UNIT_GROUPS = ["key_in", "reg_in", "scan_in", "reset_in", "lk_in", "wr_in", "rs_in", "res_out", "reg_out", "scan_out",
               "lk_out", "wr_out", "rs_out"]

# Model against flat timing, in ps
KINDER_LIMIT = 5.0
PESSIMISM_LIMIT = {"setup": 30.0, "hold": 15.0}
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense", "set_sense",
    "set_input_delay", "set_output_delay", "set_input_transition", "set_driving_cell", "set_load",
    "set_timing_derate", "set_case_analysis", "set_false_path", "set_multicycle_path", "set_max_delay",
    "set_min_delay", "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_fanout_load", "set_units", "set_wire_load_model", "set_operating_conditions", "set_data_check",
    "group_path", "set_max_area", "set_ideal_network", "set_ideal_net", "set_logic_zero", "set_logic_one",
    "set_logic_dc", "set_port_fanout_number", "set_resistance", "set_min_pulse_width"}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
               "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}


class Failed(Exception):
    pass


def say(text):
    print(f"handoff check: {text}", flush=True)


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Failed(f"missing view: {path}")
    if path.stat().st_size == 0:
        raise Failed(f"empty view: {path}")
    return path


# Pins of each view

def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def lef_macro(path, macro):
    """Pins of one macro as {name: (direction, use)}, its size, and its shapes as (owner, layer, rect)."""
    pins = {}
    shapes = []
    size = None
    inside = False
    owner = layer = None
    for line in need(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            owner = words[1]
            pins[owner] = ["", "SIGNAL"]
        elif words[0] == "OBS":
            owner = None
        elif words[0] == "DIRECTION" and owner:
            pins[owner][0] = words[1]
        elif words[0] == "USE" and owner:
            pins[owner][1] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [float(word) for word in words[1:] if word not in (";", "MASK") and re.match(r"-?[\d.]+$", word)]
            shapes.append((owner, layer, tuple(numbers[-4:])))
    if not pins or size is None:
        raise Failed(f"{path} holds no macro {macro} with pins and a size")
    return {name: tuple(value) for name, value in pins.items()}, size, shapes


def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\}))', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        if not text[position:].strip():
            break
        match = token.match(text, position)
        if not match:
            raise Failed(f"unread Liberty text at offset {position}: {text[position:position + 60]!r}")
        position = match.end()
        if match.group(3) == "{":
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(4):
            stack[-1][2][match.group(4)] = match.group(5).strip('"')
        elif match.group(6):
            stack.pop()
    if len(stack) != 1:
        raise Failed("the Liberty file ends inside a group")
    return root


def liberty_cell(path, cell_name):
    """Pins of one cell as {name: direction}, buses expanded by their types."""
    root = liberty_groups(need(path).read_text())
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise Failed(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    types = {group[1]: group[2] for group in library[3] if group[0] == "type"}
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == cell_name]
    if len(cells) != 1:
        raise Failed(f"{path} holds no cell {cell_name}")
    pins = {}
    for group in cells[0][3]:
        if group[0] == "pin":
            pins[group[1]] = group[2].get("direction", "")
        elif group[0] == "bus":
            kind = types.get(group[2].get("bus_type", ""))
            if kind is None:
                raise Failed(f"{path}: bus {group[1]} has no type")
            members = {member[1]: member[2].get("direction", group[2].get("direction", ""))
                       for member in group[3] if member[0] == "pin"}
            for bit in expand(group[1], int(kind["bit_from"]), int(kind["bit_to"])):
                pins[bit] = members.get(bit, group[2].get("direction", ""))
            extra = set(members) - set(pins)
            if extra:
                raise Failed(f"{path}: bus {group[1]} holds pins outside its type: {sorted(extra)[:4]}")
    return pins


def netlist_module(path, module):
    """Ports of one module as {name: direction}, buses expanded."""
    text = need(path).read_text()
    match = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise Failed(f"{path} holds no module {module}")
    ports = {}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                             match.group(1), re.M):
        for name in names.split(","):
            for bit in expand(name.strip(), int(msb) if msb else None, int(lsb) if lsb else None):
                ports[bit] = kind
    if not ports:
        raise Failed(f"{path}: module {module} declares no ports")
    return ports


def compare(first_name, first, second_name, second, problems):
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    if only_first:
        problems.append(f"{len(only_first)} pins in the {first_name} but not in the {second_name}: {only_first[:6]}")
    if only_second:
        problems.append(f"{len(only_second)} pins in the {second_name} but not in the {first_name}: {only_second[:6]}")
    differ = sorted(name for name in set(first) & set(second) if first[name] != second[name])
    for name in differ[:6]:
        problems.append(f"pin {name} is {first[name]} in the {first_name} and {second[name]} in the {second_name}")


def check_pins(args):
    lef_pins, _, _ = lef_macro(args.lef, args.cell)
    supply = {name for name, (direction, use) in lef_pins.items() if use in ("POWER", "GROUND")}
    if not supply:
        raise Failed(f"{args.lef}: {args.cell} has no supply pin")
    lef = {name: direction.lower() for name, (direction, use) in lef_pins.items() if name not in supply}
    netlist = netlist_module(args.netlist, args.cell)
    problems = []
    compare("LEF", lef, f"netlist {Path(args.netlist).name}", netlist, problems)
    for lib in args.lib:
        liberty = liberty_cell(lib, args.cell)
        missing_supply = sorted(supply - set(liberty))
        if missing_supply and len(missing_supply) != len(supply):
            problems.append(f"supply pins {missing_supply} in the LEF but not in {Path(lib).name}")
        signals = {name: direction for name, direction in liberty.items() if name not in supply}
        compare("LEF", lef, f"Liberty {Path(lib).name}", signals, problems)
    if problems:
        raise Failed(f"pins of {args.cell} disagree: " + "; ".join(problems))
    inputs = sum(1 for direction in lef.values() if direction == "input")
    say(f"{args.cell}: LEF, netlist and {len(args.lib)} Liberty files agree on {len(lef)} signal pins "
        f"({inputs} inputs, {len(lef) - inputs} outputs), supply {sorted(supply)}")


# Partition abstract

def check_abstract(args):
    pins, (width, height), shapes = lef_macro(args.lef, "rule_slice")
    tolerance = 0.0005

    # Every signal pin touches the spine edge, the die's south edge
    off_edge = []
    for name, (direction, use) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        rects = [rect for owner, layer, rect in shapes if owner == name]
        if not rects or any(rect[1] > tolerance or rect[0] < -tolerance or rect[2] > width + tolerance
                            for rect in rects):
            off_edge.append(name)
    if off_edge:
        raise Failed(f"{len(off_edge)} pins off the spine edge (y = 0): {off_edge[:6]}")
    say(f"rule_slice: every one of {sum(1 for p in pins.values() if p[1] not in ('POWER', 'GROUND'))} signal pins "
        f"lies on the spine edge (y = 0)")

    # Reserved M6 tracks, from the database's record and from the DEF's track grid
    record = need(args.reserved).read_text().split()
    values = dict(zip(record[0::2], record[1::2]))
    dbu = int(values["dbu"])
    origin, period, clearance = (int(values[key]) for key in ("origin", "period", "clearance"))
    track = None
    with open(need(args.def_file)) as def_file:
        for line in def_file:
            match = re.match(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER M6 ;", line)
            if match:
                track = tuple(int(value) for value in match.groups())
                break
            if line.startswith("COMPONENTS"):
                break
    if track is None:
        raise Failed(f"{args.def_file} has no M6 track grid in y")
    grid = [track[0] + index * track[2] for index in range(track[1])]
    reserved = grid[::args.every]
    if origin != track[0] or period != track[2] * args.every:
        raise Failed(f"the database records M6 tracks every {period} from {origin}, the DEF every "
                     f"{track[2] * args.every} from {track[0]}")
    die_top = round(height * dbu)
    reserved = [y for y in reserved if y <= die_top]

    # No M6 shape of the abstract comes within a wire's clearance of a reserved track
    m6 = sorted((round(rect[1] * dbu), round(rect[3] * dbu), owner) for owner, layer, rect in shapes if layer == "M6")
    if not m6:
        raise Failed("the abstract has no M6 shape, so the M6 obstruction was lost")
    reserved_set = set(reserved)
    blocked = []
    for low, high, owner in m6:
        first = -((origin - low + clearance) // period)
        last = (high + clearance - origin) // period
        for index in range(first, last + 1):
            y = origin + index * period
            if y in reserved_set and low < y + clearance and high > y - clearance:
                blocked.append((y / dbu, owner or "OBS"))
    if blocked:
        raise Failed(f"{len(blocked)} M6 shapes reach into reserved tracks, first at y = {blocked[0][0]:.3f} um "
                     f"({blocked[0][1]})")

    # Every gap in the M6 obstruction holds one reserved track
    obstructions = sorted((low, high) for low, high, owner in m6 if owner is None)
    widths = {round(rect[2] - rect[0], 3) for owner, layer, rect in shapes if layer == "M6" and owner is None}
    if widths != {round(width, 3)}:
        raise Failed(f"the M6 obstruction stripes are not all {width} um wide: {sorted(widths)[:4]}")
    gaps = [(obstructions[index][1], obstructions[index + 1][0]) for index in range(len(obstructions) - 1)
            if obstructions[index + 1][0] > obstructions[index][1]]
    if obstructions[0][0] > 0:
        gaps.insert(0, (0, obstructions[0][0]))
    if obstructions[-1][1] < die_top:
        gaps.append((obstructions[-1][1], die_top))
    open_tracks = []
    for low, high in gaps:
        inside = [y for y in reserved if low <= y <= high]
        if len(inside) != 1:
            raise Failed(f"the M6 gap {low / dbu:.3f} to {high / dbu:.3f} um holds {len(inside)} reserved tracks")
        open_tracks.extend(inside)
    if sorted(open_tracks) != reserved:
        raise Failed(f"{len(reserved) - len(open_tracks)} reserved M6 tracks lie under the obstruction")
    say(f"rule_slice: {len(reserved)} reserved M6 tracks (every {args.every}, pitch {period / dbu:.3f} um from "
        f"{origin / dbu:.3f} um) lie each in its own gap of {len(obstructions)} obstruction stripes, "
        f"clear by {clearance / dbu:.3f} um either side")


def def_placements_and_m6(path, master):
    """Placements of one master as (x, y, orient), the die, the M6 wire segments of the nets, and the M6
    shapes of the supply nets as rectangles."""
    placements = []
    die = None
    segments = []
    supply = []
    section = None
    statement = ""
    with open(need(path)) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.match(r"-?\d+$", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not line.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.search(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                  statement)
                if match and match.group(2) == master:
                    placements.append((match.group(1), int(match.group(3)), int(match.group(4)), match.group(5)))
            elif section == "NETS":
                for match in re.finditer(r"(?:ROUTED|NEW)\s+M6\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)"
                                         r"\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)[^)]*\)", statement):
                    x0, y0 = int(match.group(1)), int(match.group(2))
                    x1 = x0 if match.group(3) == "*" else int(match.group(3))
                    y1 = y0 if match.group(4) == "*" else int(match.group(4))
                    segments.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            else:
                supply.extend(special_m6(statement))
            statement = ""
    if die is None:
        raise Failed(f"{path} has no DIEAREA")
    return placements, die, segments, supply


def special_m6(statement):
    """M6 rectangles of one special net: its M6 paths at their width, and its vias to M6 at the size that
    the grid generator writes into their names."""
    rects = []
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(?:\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)|(\S+))",
                             statement):
        layer, width, x0, y0 = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        if match.group(7):
            via = re.match(r"via(\d)_(\d)_(\d+)_(\d+)_", match.group(7))
            if not via or "6" not in via.group(1, 2):
                continue
            half_x, half_y = int(via.group(3)) // 2, int(via.group(4)) // 2
            rects.append((x0 - half_x, y0 - half_y, x0 + half_x, y0 + half_y))
        elif layer == "M6":
            x1 = x0 if match.group(5) == "*" else int(match.group(5))
            y1 = y0 if match.group(6) == "*" else int(match.group(6))
            half = width // 2
            if y0 == y1:
                rects.append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
            else:
                rects.append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
    return rects


def check_unit_abstract(args):
    pins, (width, height), shapes = lef_macro(args.lef, "fmu_top")
    record = need(args.reserved).read_text().split()
    values = dict(zip(record[0::2], record[1::2]))
    dbu = int(values["dbu"])
    origin, period, clearance = (int(values[key]) for key in ("origin", "period", "clearance"))
    slice_top = int(record[-1])
    slice_width = round(float(args.slice_width) * dbu)
    placements, die, segments, supply = def_placements_and_m6(args.def_file, "rule_slice")
    if len(placements) != 4:
        raise Failed(f"{args.def_file} places rule_slice {len(placements)} times, not 4")

    # Reserved tracks over each placement, in the unit's coordinates
    # A track closer to the placement's edge than a wire's clearance stays covered
    windows = []
    edge_tracks = 0
    pair_tracks = {}
    for name, x, y, orient in placements:
        for track in range(origin, slice_top + 1, period):
            if orient == "N":
                unit_y = y + track
            elif orient == "FS":
                unit_y = y + slice_top - track
            else:
                raise Failed(f"{name} is placed {orient}, not N or FS")
            if unit_y - clearance < y or unit_y + clearance > y + slice_top:
                edge_tracks += 1
                continue
            windows.append((name, x, x + slice_width, unit_y))
            pair_tracks.setdefault(y, {}).setdefault((x, name), []).append(unit_y)

    # The same tracks across the channel between each pair
    channel_windows = 0
    for y, members in sorted(pair_tracks.items()):
        if len(members) != 2:
            raise Failed(f"{len(members)} rule_slice placements stand at y = {y / dbu:.3f} um, not a pair")
        (west_x, west), (east_x, east) = sorted(members)
        if members[(west_x, west)] != members[(east_x, east)]:
            raise Failed(f"{west} and {east} leave different M6 tracks free")
        if east_x - (west_x + slice_width) <= 0:
            raise Failed(f"{west} and {east} leave no channel between them")
        for unit_y in members[(west_x, west)]:
            windows.append((f"the channel between {west} and {east}", west_x + slice_width, east_x, unit_y))
            channel_windows += 1

    # No M6 shape of the abstract and no M6 wire or strap of the unit reaches into a window
    def blocking(rects):
        found = []
        for x0, y0, x1, y1, owner in rects:
            for name, wx0, wx1, wy in windows:
                if x0 < wx1 and x1 > wx0 and y0 < wy + clearance and y1 > wy - clearance:
                    found.append((name, wy / dbu, owner))
                    break
        return found
    m6 = [(round(rect[0] * dbu), round(rect[1] * dbu), round(rect[2] * dbu), round(rect[3] * dbu), owner or "OBS")
          for owner, layer, rect in shapes if layer == "M6"]
    if not m6:
        raise Failed("the unit abstract has no M6 shape, so the M6 obstruction was lost")
    blocked = blocking(m6)
    if blocked:
        raise Failed(f"{len(blocked)} M6 shapes of the unit abstract cover reserved tracks, first over {blocked[0][0]} "
                     f"at y = {blocked[0][1]:.3f} um ({blocked[0][2]})")
    routed = blocking([segment + ("wire",) for segment in segments])
    if routed:
        raise Failed(f"{len(routed)} M6 wires of the unit lie on reserved tracks, first over {routed[0][0]} "
                     f"at y = {routed[0][1]:.3f} um")
    if not supply:
        raise Failed(f"{args.def_file} has no M6 supply shape, so its special nets were not read")
    straps = blocking([rect + ("supply",) for rect in supply])
    if straps:
        raise Failed(f"{len(straps)} M6 supply shapes of the unit lie on reserved tracks, first over {straps[0][0]} "
                     f"at y = {straps[0][1]:.3f} um")
    say(f"fmu_top: {len(windows) - channel_windows} reserved M6 tracks over the four placements and "
        f"{channel_windows} across the channels between the pairs lie open in the abstract ({len(m6)} M6 shapes), "
        f"and none of the unit's {len(segments)} M6 wire segments or {len(supply)} M6 supply shapes reaches into one; "
        f"{edge_tracks} tracks at the placements' edges stay covered")


# Constraints

def sdc_statements(path):
    text = need(path).read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]


def check_sdc(args):
    problems = []
    statements = sdc_statements(args.sdc)
    for statement in statements:
        bare = re.sub(r"\{[^{}]*\}", "{}", statement)
        command = bare.split()[0]
        if command not in SDC_COMMANDS:
            problems.append(f"'{command}' is no SDC command: {statement[:80]}")
            continue
        queries = set(re.findall(r"\[\s*(\w+)", bare))
        if queries - SDC_QUERIES:
            problems.append(f"calls {sorted(queries - SDC_QUERIES)}: {statement[:80]}")
        if "$" in bare:
            problems.append(f"reads a variable: {statement[:80]}")
    if not any(statement.startswith("create_clock") for statement in statements):
        problems.append("defines no clock")
    if problems:
        raise Failed(f"{args.sdc} is not plain SDC: " + "; ".join(problems[:4]))
    clocks = sum(1 for statement in statements if statement.startswith("create_clock"))
    say(f"{Path(args.sdc).name}: {len(statements)} plain SDC statements, {clocks} clocks")

    # Read it back on the netlist
    script = Path(args.out).with_suffix(".tcl")
    log = Path(args.out).with_suffix(".log")
    lines = [f"read_liberty {lib}" for lib in args.lib]
    lines += [f"read_verilog {netlist}" for netlist in args.netlist]
    lines += [f"link_design {args.cell}", 'puts "READ_SDC_START"', f"read_sdc {args.sdc}", 'puts "READ_SDC_END"',
              "puts \"clocks [llength [all_clocks]]\""]
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    log.write_text(output)
    if "READ_SDC_START" not in output:
        raise Failed(f"sta stopped before reading {args.sdc} (log {log})")
    if "READ_SDC_END" not in output or result.returncode != 0:
        raise Failed(f"sta could not read {args.sdc} back (log {log})")
    section = output.split("READ_SDC_START", 1)[1].split("READ_SDC_END", 1)[0]
    warnings = [line for line in section.splitlines() if re.match(r"\s*(Warning|Error)", line)]
    if warnings:
        raise Failed(f"reading {Path(args.sdc).name} back gave {len(warnings)} warnings, first: {warnings[0]}")
    read_clocks = re.search(r"^clocks (\d+)", output, re.M)
    if not read_clocks or int(read_clocks.group(1)) != clocks:
        raise Failed(f"{args.sdc} read back with other than {clocks} clocks (log {log})")
    say(f"{Path(args.sdc).name}: read back on {args.cell} with no warning, {clocks} clocks")


# RC corners of the kit

def check_rc(args):
    text = need(args.rules).read_text(errors="replace")
    match = re.search(r"^DensityRate\s+(\d+)\s+(.*)$", text, re.M)
    if not match:
        raise Failed(f"{args.rules} has no DensityRate line, so its RC models cannot be counted")
    models = int(match.group(1))
    if models != 1:
        raise Failed(f"{args.rules} holds {models} RC models; this hand-off takes SS and FF from one")
    for spef, design in zip(args.spef, args.design):
        header = need(spef).read_text(errors="replace")[:2000]
        found = re.search(r'\*DESIGN\s+"([^"]+)"', header)
        if not found or found.group(1) != design:
            raise Failed(f"{spef} is not the SPEF of {design}")
    note = Path(args.note)
    note.write_text(
        f"The ASAP7 extraction rules ({args.rules}) hold one RC model (DensityRate {models}, model 0).\n"
        "The SS and FF SPEF of each level are therefore the same extraction, which the flow's final report\n"
        "made with that model, and neither is a maximum or a minimum RC corner.\n")
    say(f"{args.rules}: one RC model, so the SS and FF SPEF come from the same rules ({note})")


# Views and manifest

def check_views(args):
    root = Path(args.root)
    for name in args.views:
        need(root / name)
    say(f"{len(args.views)} views present and not empty")
    if not args.manifest:
        return
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                           check=True).stdout.strip()
    if dirty:
        commit += "-dirty"
    files = sorted(path for path in root.rglob("*") if path.is_file()
                   and path.relative_to(root).parts[0] not in ("work", "bad") and path.name != Path(args.manifest).name)
    with open(args.manifest, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["file", "bytes", "sha256", "commit"])
        for path in files:
            digest = hashlib.sha256()
            with open(path, "rb") as source:
                for block in iter(lambda: source.read(1 << 20), b""):
                    digest.update(block)
            writer.writerow([path.relative_to(root), path.stat().st_size, digest.hexdigest(), commit])
    say(f"wrote {args.manifest}: {len(files)} files at {commit}")


# Abstract against flat timing

def read_records(path):
    rows = [line.split("\t") for line in need(path).read_text().splitlines() if line.strip()]
    if not rows or rows[-1] != ["end"]:
        raise Failed(f"{path} stops before its end")
    found = {}
    for row in rows:
        if row[0] == "slack":
            found[(row[1], row[2], row[3])] = (float(row[4]), row[5], row[6])
        elif row[0] == "nopath":
            found[(row[1], row[2], row[3])] = None
    return found


def judge(rows):
    """Mark each row against the bounds and return the rows outside them."""
    outside = []
    for row in rows:
        if row["flat_ps"] == "" and row["model_ps"] == "":
            row["result"] = "no path"
            continue
        if row["flat_ps"] == "" or row["model_ps"] == "":
            row["result"] = "outside"
            row["why"] = "no flat path" if row["flat_ps"] == "" else "no model path"
            outside.append(row)
            continue
        difference = round(float(row["model_ps"]) - float(row["flat_ps"]), 2)
        row["model_minus_flat_ps"] = f"{difference:+.2f}"
        if difference > KINDER_LIMIT:
            row["why"] = f"{difference:+.2f} ps, kinder than flat by more than {KINDER_LIMIT:.0f} ps"
        elif difference < -PESSIMISM_LIMIT[row["check"]]:
            row["why"] = (f"{difference:+.2f} ps, more pessimistic than flat by more than "
                          f"{PESSIMISM_LIMIT[row['check']]:.0f} ps")
        row["result"] = "outside" if "why" in row else "ok"
        if "why" in row:
            outside.append(row)
    return outside


def write_tables(rows, columns, titles, head, csv_path, text_path):
    with open(csv_path, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=columns + ["flat_ps", "model_ps", "model_minus_flat_ps", "result",
                                                           "model_start", "model_end"], extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)
    widths = [max(len(title), *(len(row[column]) for row in rows)) for column, title in zip(columns, titles)]
    lines = head + ["", " ".join(f"{title:<{width}}" for title, width in zip(titles, widths))
                    + f" {'Flat':>9} {'Model':>9} {'Diff':>8}  Result"]
    for row in rows:
        lines.append(" ".join(f"{row[column]:<{width}}" for column, width in zip(columns, widths))
                     + f" {row['flat_ps'] or 'none':>9} {row['model_ps'] or 'none':>9} "
                     f"{row.get('model_minus_flat_ps', ''):>8}  {row['result']}")

    # List the rows outside the bounds and those without a path
    outside = [row for row in rows if row["result"] == "outside"]
    unjudged = [row for row in rows if row["result"] == "no path"]
    lines += ["", f"{len(rows) - len(outside) - len(unjudged)} of {len(rows)} rows within the bounds, "
              f"{len(outside)} outside, {len(unjudged)} without a path in either timing."]
    for row in outside:
        lines.append(f"  outside: {' '.join(row[column] for column in columns)}, {row['why']}")
    for row in unjudged:
        lines.append(f"  not judged: {' '.join(row[column] for column in columns)}, no path in flat timing or on the model")
    Path(text_path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    say(f"wrote {csv_path} and {text_path}")
    if outside:
        first = outside[0]
        raise Failed(f"{len(outside)} of {len(rows)} rows outside the bounds, first "
                     f"{' '.join(first[column] for column in columns)}: {first['why']} "
                     f"(model {first['model_ps'] or 'none'} ps, flat {first['flat_ps'] or 'none'} ps)")


def check_timing(args):
    flat = {}
    with open(need(args.flat_csv)) as table:
        for row in csv.DictReader(table):
            if row["run"] == args.run:
                flat[(row["mode"], row["corner"], row["instance"])] = row
    rows = []
    for mode in MODES:
        records = {corner: read_records(Path(args.abstract) / f"abstract_{mode}_{corner}.rec") for corner in ("SS", "FF")}
        for instance in INSTANCES:
            for kind in ("input", "output", "func_input", "func_output"):
                for corner, side in (("SS", "setup"), ("FF", "hold")):
                    if (mode, corner, instance) not in flat:
                        raise Failed(f"{args.flat_csv} has no {args.run} {mode} row for {instance} at {corner}")
                    found = records[corner].get((instance, kind, side))
                    rows.append({"mode": mode, "instance": instance, "ports": kind, "check": side, "corner": corner,
                                 "flat_ps": f"{float(flat[(mode, corner, instance)][f'{kind}_{side}_ps']):.2f}",
                                 "model_ps": f"{found[0]:.2f}" if found else "",
                                 "model_start": found[1] if found else "", "model_end": found[2] if found else ""})
    judge(rows)
    columns = ["mode", "instance", "ports", "check", "corner"]
    head = ["Worst port slack of each instance, flat timing against the unit timed on the partition's hand-off",
            "Liberty (Model), setup at SS and hold at FF, in ps. Diff is model minus flat, positive where the model",
            f"reads kinder. Bounds: at most {KINDER_LIMIT:.0f} ps kinder, and at most {PESSIMISM_LIMIT['setup']:.0f} ps "
            f"(setup) or {PESSIMISM_LIMIT['hold']:.0f} ps (hold)", "more pessimistic."]
    write_tables(rows, columns, ["Mode", "Instance", "Ports", "Check", "Corner"], head, args.csv, args.text)


def unit_records(path):
    rows = [line.split("\t") for line in need(path).read_text().splitlines() if line.strip()]
    if not rows or rows[-1] != ["end"]:
        raise Failed(f"{path} stops before its end")
    groups = [row[2] for row in rows if row[0] == "ports" and row[1] == "unit"]
    if not groups:
        raise Failed(f"{path} records no unit port group")
    found = {}
    for row in rows:
        if row[0] == "slack" and row[1] == "unit":
            found[(row[2], row[3])] = (float(row[4]), row[5], row[6])
        elif row[0] == "nopath" and row[1] == "unit":
            found[(row[2], row[3])] = None
    return groups, found


def check_unit_timing(args):
    rows = []
    for mode in MODES:
        for corner, side in (("SS", "setup"), ("FF", "hold")):
            flat_groups, flat = unit_records(Path(args.flat) / f"flat_unit_{mode}_{corner}.rec")
            model_groups, model = unit_records(Path(args.model) / f"model_{mode}_{corner}.rec")
            if sorted(flat_groups) != sorted(model_groups):
                raise Failed(f"flat timing groups the unit ports as {sorted(flat_groups)}, the model run as "
                             f"{sorted(model_groups)} ({mode} at {corner})")
            for group in sorted(flat_groups, key=UNIT_GROUPS.index):
                for name, records in (("flat", flat), ("model", model)):
                    if (group, side) not in records:
                        raise Failed(f"the {name} run records no {side} figure for {group} in {mode} at {corner}")
                found = model[(group, side)]
                rows.append({"mode": mode, "ports": group, "check": side, "corner": corner,
                             "flat_ps": f"{flat[(group, side)][0]:.2f}" if flat[(group, side)] else "",
                             "model_ps": f"{found[0]:.2f}" if found else "",
                             "model_start": found[1] if found else "", "model_end": found[2] if found else ""})
    judge(rows)
    columns = ["mode", "ports", "check", "corner"]
    head = ["Worst slack of each port group of the unit, flat timing of both levels against the unit's hand-off",
            "Liberty (Model), both under the unit's hand-off SDC, setup at SS and hold at FF, in ps. Diff is model",
            f"minus flat, positive where the model reads kinder. Bounds: at most {KINDER_LIMIT:.0f} ps kinder, and at most",
            f"{PESSIMISM_LIMIT['setup']:.0f} ps (setup) or {PESSIMISM_LIMIT['hold']:.0f} ps (hold) more pessimistic."]
    write_tables(rows, columns, ["Mode", "Ports", "Check", "Corner"], head, args.csv, args.text)


# Unit on its own Liberty

def port_declarations(path, module):
    text = need(path).read_text()
    match = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise Failed(f"{path} holds no module {module}")
    found = []
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(1), re.M):
        found += [(kind, width, name.strip()) for name in names.split(",")]
    return found


def flat_reference_arrivals(path):
    rows = [line.split("\t") for line in need(path).read_text().splitlines() if line.strip()]
    if not rows or rows[-1] != ["end"]:
        raise Failed(f"{path} stops before its end")
    return {row[1]: {"-min": float(row[2]), "-max": float(row[3])} for row in rows if row[0] == "refpin"}


def model_inputs(args):
    ports = netlist_module(args.netlist, "fmu_top")
    model = {name: direction for name, direction in liberty_cell(args.lib, "fmu_top").items()
             if name not in ("VDD", "VSS")}
    problems = []
    compare(f"netlist {Path(args.netlist).name}", ports, f"Liberty {Path(args.lib).name}", model, problems)
    if problems:
        raise Failed("the unit's model and netlist disagree: " + "; ".join(problems))

    # Write the wrapper
    declarations = port_declarations(args.netlist, "fmu_top")
    lines = [f"module {args.wrapper} ({', '.join(name for _, _, name in declarations)});"]
    lines += [f"  {kind} {width + ' ' if width else ''}{name};" for kind, width, name in declarations]
    lines.append(f"  fmu_top u_model ({', '.join(f'.{name}({name})' for _, _, name in declarations)});")
    lines.append("endmodule")
    Path(args.out_netlist).write_text("\n".join(lines) + "\n")

    # Count each port delay from its reference pin's flat clock arrival
    # The model holds none of the unit's register pins, so the reference pin goes and its clock arrival in
    # flat timing of the same SDC and corner moves the delay, later for an input and earlier for an output.
    arrivals = flat_reference_arrivals(args.flat_record)
    option = re.compile(r"\s-reference_pin \[get_pins \{([^}]+)\}\]")
    moved = 0
    out = []
    for number, line in enumerate(need(args.sdc).read_text().splitlines(), 1):
        words = line.split()
        if words[:2] == ["current_design", "fmu_top"]:
            line = f"current_design {args.wrapper}"
        elif words and words[0] in ("set_input_delay", "set_output_delay") and option.search(line):
            pin = option.search(line).group(1)
            side = [word for word in words if word in ("-min", "-max")]
            if pin not in arrivals:
                raise Failed(f"{args.flat_record} holds no clock arrival at {pin}")
            if len(side) != 1:
                raise Failed(f"{args.sdc} line {number} sets no single -min or -max: {line}")
            shift = arrivals[pin][side[0]] if words[0] == "set_input_delay" else -arrivals[pin][side[0]]
            delay = float(words[1]) + shift
            line = option.sub("", f"{words[0]} {delay:.4f} {' '.join(words[2:])}")
            moved += 1
        elif "get_pins" in line:
            raise Failed(f"{args.sdc} line {number} names a pin inside the unit, which its model lacks: {line}")
        out.append(line)
    Path(args.out_sdc).write_text("\n".join(out) + "\n")
    say(f"wrote {args.out_netlist} ({len(ports)} ports) and {args.out_sdc} ({moved} port delays counted from "
        f"{len(arrivals)} reference pin arrivals)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--cell", required=True)
    pins.add_argument("--lef", required=True)
    pins.add_argument("--lib", action="append", required=True)
    pins.add_argument("--netlist", required=True)
    abstract = commands.add_parser("abstract")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--reserved", required=True)
    abstract.add_argument("--def", dest="def_file", required=True)
    abstract.add_argument("--every", type=int, required=True)
    unit_abstract = commands.add_parser("unit-abstract")
    unit_abstract.add_argument("--lef", required=True)
    unit_abstract.add_argument("--reserved", required=True)
    unit_abstract.add_argument("--def", dest="def_file", required=True)
    unit_abstract.add_argument("--slice-width", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--cell", required=True)
    sdc.add_argument("--lib", nargs="+", required=True)
    sdc.add_argument("--netlist", nargs="+", required=True)
    sdc.add_argument("--out", required=True)
    rc = commands.add_parser("rc")
    rc.add_argument("--rules", required=True)
    rc.add_argument("--spef", nargs="+", required=True)
    rc.add_argument("--design", nargs="+", required=True)
    rc.add_argument("--note", required=True)
    views = commands.add_parser("views")
    views.add_argument("--root", required=True)
    views.add_argument("--manifest")
    views.add_argument("views", nargs="+")
    timing = commands.add_parser("timing")
    timing.add_argument("--flat-csv", required=True)
    timing.add_argument("--run", required=True)
    timing.add_argument("--abstract", required=True, help="folder of the abstract runs' records")
    timing.add_argument("--csv", required=True)
    timing.add_argument("--text", required=True)
    unit_timing = commands.add_parser("unit-timing")
    unit_timing.add_argument("--flat", required=True, help="folder of the flat unit runs' records")
    unit_timing.add_argument("--model", required=True, help="folder of the model runs' records")
    unit_timing.add_argument("--csv", required=True)
    unit_timing.add_argument("--text", required=True)
    inputs = commands.add_parser("model-inputs")
    inputs.add_argument("--netlist", required=True)
    inputs.add_argument("--lib", required=True)
    inputs.add_argument("--sdc", required=True)
    inputs.add_argument("--flat-record", required=True)
    inputs.add_argument("--wrapper", default="fmu_top_model")
    inputs.add_argument("--out-netlist", required=True)
    inputs.add_argument("--out-sdc", required=True)
    args = parser.parse_args()
    handlers = {"model-inputs": model_inputs, "pins": check_pins, "abstract": check_abstract, "unit-abstract": check_unit_abstract, "sdc": check_sdc, "rc": check_rc,
                "views": check_views, "timing": check_timing,
                "unit-timing": check_unit_timing}
    try:
        handlers[args.command](args)
    except Failed as problem:
        say(f"FAIL: {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
