"""Cell tree of the hand-off GDS"""

import argparse
import re
import sys

import klayout.db as db

INSTANCES = ["u_slice_nw", "u_slice_ne", "u_slice_sw", "u_slice_se"]
DEF_ORIENTATIONS = {"N": "R0", "FS": "MX"}
GDS_ORIENTATIONS = {0: "R0", 4: "MX"}


def say(text):
    print(f"gds_tree: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def read_def(path, pattern=None):
    """Units, die height and the placements whose names match the pattern."""
    units = height = None
    found = {}
    with open(path) as def_file:
        for line in def_file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                height = int(match.group(4)) - int(match.group(2))
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
            if match and pattern and re.fullmatch(pattern, match.group(1)):
                name, master, x, y, orientation = match.groups()
                found[name] = (master, int(x), int(y), orientation)
            if line.startswith("NETS") or (pattern is None and height is not None and units is not None):
                break
    if units is None or height is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    return units, height, found


def own_shapes(layout, cell):
    """Shapes of the cell itself, per layer, as sorted lists."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = sorted(str(shape) for shape in cell.shapes(index).each())
        if found:
            shapes[f"{info.layer}/{info.datatype}"] = found
    return shapes


def placements_of(layout, cell):
    return sorted(f"{instance.cell.name} {instance.trans}" for instance in cell.each_inst())


def compare_partition(part, unit, name):
    """Compare the partition cell and its children in both files; return the children merged twice."""
    own = part.cell(name)
    merged = unit.cell(name)
    if own_shapes(part, own) != own_shapes(unit, merged):
        fail(f"the shapes of rule_slice itself differ between the two files")
    if placements_of(part, own) != placements_of(unit, merged):
        fail(f"the cell placements inside rule_slice differ between the two files")
    doubled = []
    for index in own.called_cells():
        child = part.cell(index)
        other = unit.cell(child.name)
        if other is None:
            fail(f"the unit lacks the cell {child.name}")
        mine = own_shapes(part, child)
        theirs = own_shapes(unit, other)
        if {key: sorted(set(value)) for key, value in mine.items()} != \
                {key: sorted(set(value)) for key, value in theirs.items()}:
            fail(f"the cell {child.name} differs between the two files")
        if mine != theirs:
            doubled.append(child.name)
        if placements_of(part, child) != placements_of(unit, other):
            fail(f"the placements inside {child.name} differ between the two files")
    return len(list(own.called_cells())), doubled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit-gds", required=True)
    parser.add_argument("--unit-def", required=True)
    parser.add_argument("--slice-gds", required=True)
    parser.add_argument("--slice-def", required=True)
    args = parser.parse_args()

    # Read the partition on its own
    part = db.Layout()
    part.read(args.slice_gds)
    tops = [cell.name for cell in part.top_cells()]
    if tops != ["rule_slice"]:
        fail(f"{args.slice_gds} has top cells {tops}, not rule_slice alone")
    say(f"{args.slice_gds}: top cell rule_slice")

    # Find exactly one partition cell in the unit, placed only in fmu_top
    unit = db.Layout()
    unit.read(args.unit_gds)
    tops = [cell.name for cell in unit.top_cells()]
    if tops != ["fmu_top"]:
        fail(f"{args.unit_gds} has top cells {tops}, not fmu_top alone")
    names = [unit.cell(index).name for index in range(unit.cells())]
    slices = [name for name in names if "rule_slice" in name]
    if slices != ["rule_slice"]:
        fail(f"{args.unit_gds} holds the partition cells {slices}, not one rule_slice")
    top = unit.top_cells()[0]
    cell = unit.cell("rule_slice")
    parents = sorted(unit.cell(index).name for index in cell.each_parent_cell())
    if parents != ["fmu_top"]:
        fail(f"rule_slice is placed under {parents}, not under fmu_top alone")
    placed = []
    for instance in top.each_inst():
        if instance.cell.name != "rule_slice":
            continue
        if instance.is_regular_array() or instance.cplx_trans.is_complex():
            fail(f"a rule_slice placement is an array or scaled: {instance.cplx_trans}")
        placed.append(instance.trans)
    if len(placed) != len(INSTANCES):
        fail(f"fmu_top places rule_slice {len(placed)} times, not {len(INSTANCES)}")
    say(f"{args.unit_gds}: one rule_slice cell, placed {len(placed)} times in fmu_top")

    # Match each placement to its DEF instance by orientation and offset
    # A mirrored copy (FS) sits with its cell origin at the top of its box.
    units, _, placements = read_def(args.unit_def, r"u_slice_\w+")
    slice_units, slice_height, _ = read_def(args.slice_def)
    if sorted(placements) != sorted(INSTANCES):
        fail(f"{args.unit_def} places {sorted(placements)}, not {INSTANCES}")
    to_gds = 1.0 / (unit.dbu * units)
    height = round(slice_height / (unit.dbu * slice_units))
    unmatched = list(placed)
    for name in INSTANCES:
        master, x, y, orientation = placements[name]
        if master != "rule_slice" or orientation not in DEF_ORIENTATIONS:
            fail(f"{name} is {master} at {orientation} in the DEF")
        want = DEF_ORIENTATIONS[orientation]
        offset = db.Vector(round(x * to_gds), round(y * to_gds) + (height if want == "MX" else 0))
        match = [trans for trans in unmatched if GDS_ORIENTATIONS.get(trans.rot) == want and trans.disp == offset]
        if len(match) != 1:
            fail(f"no rule_slice placement in {want} at {offset} for {name}; placements: {[str(t) for t in placed]}")
        unmatched.remove(match[0])
        say(f"{name}: rule_slice in {want} at {offset.x * unit.dbu:.3f} {offset.y * unit.dbu:.3f} um")

    # Compare the partition and its cells in both files
    # The merge adds a partition's cell into the kit's cell of the same name, so a standard
    # cell can hold each shape twice. Shapes are compared as sets for the cells below.
    children, doubled = compare_partition(part, unit, "rule_slice")
    say(f"rule_slice and its {children} cells have the same shapes and placements as in {args.slice_gds}")
    if doubled:
        say(f"note: {len(doubled)} of those cells hold each shape twice in the unit, as the merge adds the partition's copy "
            f"to the kit's (first {doubled[0]})")
    say("PASS")


if __name__ == "__main__":
    main()
