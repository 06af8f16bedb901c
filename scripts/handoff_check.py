"""Hand-off views of both levels against each other, run with KLayout's Python."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

BLOCKS = ["rxfe_antenna", "rxfe_top"]
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift", "mbist"]
SRAM_GDS = "ihp-sg13g2/libs.ref/sg13g2_sram/gds"
SHOWN = 6


class Unparsed(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def bits(name, first, last):
    step = 1 if last >= first else -1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def read_lef(path, block):
    """Pins as {name: (direction, use)}, and the size and origin of the macro."""
    pins = {}
    size = None
    origin = (0.0, 0.0)
    pin = None
    in_macro = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if words[1] != block:
                raise Unparsed(f"{path}:{number}: macro {words[1]}, expected {block}")
            in_macro = True
        elif not in_macro:
            continue
        elif words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN" and pin is None:
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
            if pin in pins:
                raise Unparsed(f"{path}:{number}: pin {pin} twice")
            pins[pin] = [None, "SIGNAL"]
        elif words[0] == "DIRECTION" and pin is not None:
            pins[pin][0] = words[1].lower()
        elif words[0] == "USE" and pin is not None:
            pins[pin][1] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == block:
            in_macro = False
    if size is None:
        raise Unparsed(f"{path}: no SIZE for macro {block}")
    for name, (direction, _) in pins.items():
        if direction not in ("input", "output", "inout"):
            raise Unparsed(f"{path}: pin {name} has direction {direction}")
    return {name: tuple(value) for name, value in pins.items()}, size, origin


def read_verilog(path, block):
    """Ports as {bit: direction}, and the number of instances of each cell."""
    text = open(path).read()
    header = re.search(r"^module\s+" + re.escape(block) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise Unparsed(f"{path}: no module {block}")
    listed = {name.strip() for name in header.group(1).split(",")}
    body = text[header.end():text.index("endmodule", header.end())]
    ports = {}
    declared = set()
    cells = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)", statement)
        if match:
            direction, high, low, name = match.groups()
            declared.add(name)
            for bit in (bits(name, int(high), int(low)) if high else [name]):
                ports[bit] = direction
            continue
        if re.match(r"(input|output|inout)\b", statement):
            raise Unparsed(f"{path}: port declaration not understood: {statement[:80]}")
        if re.match(r"(wire|assign)\b", statement):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        if not match:
            raise Unparsed(f"{path}: statement not understood: {statement[:80]}")
        cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    if declared != listed:
        raise Unparsed(f"{path}: header lists {len(listed)} ports, {len(declared)} declared")
    return ports, cells


def read_liberty(path, block):
    """Pins of the block's cell as {bit: direction}, and the pins that have timing arcs."""
    groups = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{\s*$")
    simple = re.compile(r"^\s*(\w+)\s*:\s*([^;{}]+?)\s*;?\s*$")
    complex_attribute = re.compile(r"^\s*\w+\s*\(.*\)\s*;\s*$")
    stack = []
    types = {}
    entries = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or complex_attribute.match(line):
            continue
        match = groups.match(line)
        if match:
            stack.append({"kind": match.group(1), "name": match.group(2).strip().strip('"'), "line": number})
            continue
        if re.match(r"^\s*\}\s*$", line):
            if not stack:
                raise Unparsed(f"{path}:{number}: unbalanced brace")
            group = stack.pop()
            if group["kind"] == "timing" and stack and stack[-1]["kind"] == "pin":
                stack[-1]["timed"] = True
            if group["kind"] == "type":
                types[group["name"]] = (int(group["bit_from"]), int(group["bit_to"]))
            elif group["kind"] in ("pin", "bus") and len(stack) == 2 and stack[1]["kind"] == "cell" \
                    and stack[1]["name"] == block:
                entries.append(group)
            elif group["kind"] == "pin" and len(stack) == 3 and stack[2]["kind"] == "bus":
                stack[2].setdefault("members", []).append(group)
            continue
        match = simple.match(line)
        if match and stack:
            stack[-1][match.group(1)] = match.group(2).strip().strip('"')
            continue
        raise Unparsed(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    if stack:
        raise Unparsed(f"{path}: {len(stack)} groups left open")
    pins = {}
    timed = set()
    for group in entries:
        direction = group.get("direction")
        if direction not in ("input", "output", "inout"):
            raise Unparsed(f"{path}:{group['line']}: {group['kind']} {group['name']} has direction {direction}")
        if group["kind"] == "pin":
            pins[group["name"]] = direction
            if group.get("timed"):
                timed.add(group["name"])
            continue
        if group.get("bus_type") not in types:
            raise Unparsed(f"{path}:{group['line']}: bus {group['name']} has no type")
        expanded = bits(group["name"], *types[group["bus_type"]])
        for bit in expanded:
            pins[bit] = direction
        for member in group.get("members", []):
            if member["name"] not in expanded or member.get("direction") != direction:
                raise Unparsed(f"{path}:{member['line']}: {member['name']} does not fit bus {group['name']}")
            if member.get("timed"):
                timed.add(member["name"])
    if not pins:
        raise Unparsed(f"{path}: no pins for cell {block}")
    return pins, timed


def read_die(path):
    units = None
    for line in open(path):
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match and units:
            return tuple(round(int(value) / units, 3) for value in match.groups())
        if line.startswith("COMPONENTS"):
            break
    raise Unparsed(f"{path}: no DIEAREA")


def compare(report, name, reference, other, label):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(bit for bit in set(reference) & set(other) if reference[bit] != other[bit])
    problems = []
    if missing:
        problems.append(f"{len(missing)} missing in {label} ({', '.join(missing[:SHOWN])})")
    if extra:
        problems.append(f"{len(extra)} only in {label} ({', '.join(extra[:SHOWN])})")
    if turned:
        problems.append(f"{len(turned)} of other direction in {label} (" +
                        ", ".join(f"{bit} {reference[bit]}/{other[bit]}" for bit in turned[:SHOWN]) + ")")
    report.check(name, not problems, "; ".join(problems) or f"{len(reference)} pins agree with {label}")


def empty_cells(layout):
    return {cell.name for cell in layout.each_cell()
            if cell.child_instances() == 0 and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes())}


def check_block(report, handoff, block, lef_path, flow, pdk, netlists):
    directory = handoff / block
    files = [f"{block}.{suffix}" for suffix in ("gds", "lef", "v")] + [f"{block}_power.v"] + \
        [f"{block}_{corner}.{suffix}" for corner in CORNERS for suffix in ("lib", "spef")] + \
        [f"{block}_{mode}.sdc" for mode in MODES]
    missing = [name for name in files if not (directory / name).is_file() or (directory / name).stat().st_size == 0]
    report.check(f"{block} files", not missing, f"missing or empty: {', '.join(missing)}" if missing
                 else f"{len(files)} files")
    if missing:
        return

    # Pins by name and direction
    lef_pins, size, origin = read_lef(lef_path, block)
    signals = {name: direction for name, (direction, use) in lef_pins.items() if use not in ("POWER", "GROUND")}
    supplies = {name: direction for name, (direction, use) in lef_pins.items() if use in ("POWER", "GROUND")}
    ports, cells = read_verilog(directory / f"{block}.v", block)
    netlists[block] = cells
    compare(report, f"{block} netlist ports", signals, ports, "the netlist")
    power_ports, _ = read_verilog(directory / f"{block}_power.v", block)
    compare(report, f"{block} supply netlist ports", {**signals, **supplies}, power_ports, "the supply netlist")
    report.check(f"{block} supply pins", bool(supplies), ", ".join(f"{name} {direction}" for name, direction
                                                                   in sorted(supplies.items())) or "none in the LEF")

    # OpenSTA's timing model writes each supply as an input pin without arcs,
    # so a supply is only required there without arcs, and its direction is
    # not compared.
    for corner in CORNERS:
        library, timed = read_liberty(directory / f"{block}_{corner}.lib", block)
        compare(report, f"{block} liberty {corner} pins", signals,
                {bit: direction for bit, direction in library.items() if bit not in supplies}, f"the {corner} Liberty")
        wrong = sorted(name for name in supplies if name not in library or name in timed)
        report.check(f"{block} liberty {corner} supplies", not wrong,
                     f"absent or timed: {', '.join(wrong)}" if wrong else
                     ", ".join(f"{name} as {library[name]} without arcs" for name in sorted(supplies)))

    # Outline
    die = read_die(flow / block / "results/ihp-sg13g2" / block / "base/6_final.def")
    outline = tuple(round(value, 3) for value in (origin[0], origin[1], origin[0] + size[0], origin[1] + size[1]))
    report.check(f"{block} LEF outline", outline == die,
                 f"LEF {outline[2] - outline[0]:g} x {outline[3] - outline[1]:g} um at ({origin[0]:g}, {origin[1]:g}),"
                 f" die ({die[0]:g}, {die[1]:g}) to ({die[2]:g}, {die[3]:g}) um")

    # Layout holds every cell that the netlists instantiate
    layout = kdb.Layout()
    layout.read(str(directory / f"{block}.gds"))
    top = layout.top_cells()
    box = top[0].dbbox() if len(top) == 1 else None
    report.check(f"{block} GDS top cell", len(top) == 1 and top[0].name == block and
                 tuple(round(value, 3) for value in (box.left, box.bottom, box.right, box.top)) == die,
                 f"{', '.join(cell.name for cell in top)} with bounding box {box}")
    needed = dict(cells)
    for master in cells:
        needed.update({name: 0 for name in netlists.get(master, {}) if name not in needed})
    kit_empty = set()
    for path in sorted((pdk / SRAM_GDS).glob("*.gds")):
        kit = kdb.Layout()
        kit.read(str(path))
        kit_empty |= empty_cells(kit)
    empty = empty_cells(layout)
    absent = sorted(name for name in needed if layout.cell(name) is None or name in empty)
    report.check(f"{block} GDS cells", not absent, f"absent or empty: {', '.join(absent[:SHOWN])}" if absent
                 else f"all {len(needed)} cell types of the netlists present with content")
    stray = sorted(empty - kit_empty)
    report.check(f"{block} GDS empty cells", not stray, f"empty here but not in the kit's SRAMs: {', '.join(stray[:SHOWN])}"
                 if stray else f"{len(empty)} empty cells, all empty in the kit's SRAM layouts too")
    for master in cells:
        if master in netlists:
            placed = sum(instance.cell_inst.size() for instance in top[0].each_inst()
                         if instance.cell.name == master)
            report.check(f"{block} GDS {master} instances", placed == cells[master],
                         f"{placed} in the layout, {cells[master]} in the netlist")

    # Parasitics
    counts = {}
    for corner in CORNERS:
        path = directory / f"{block}_{corner}.spef"
        design = None
        counts[corner] = 0
        with open(path) as spef:
            for line in spef:
                if line.startswith("*DESIGN "):
                    design = line.split('"')[1]
                elif line.startswith("*D_NET "):
                    counts[corner] += 1
        report.check(f"{block} SPEF {corner}", design == block and counts[corner] > 0,
                     f"design {design}, {counts[corner]} nets")
    report.check(f"{block} SPEF corners", len(set(counts.values())) == 1,
                 ", ".join(f"{corner} {count}" for corner, count in counts.items()) + " nets")

    # Constraints, whole and without the helpers that they sourced
    for mode in MODES:
        text = (directory / f"{block}_{mode}.sdc").read_text()
        clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
        sourced = re.findall(r"^\s*source\b.*", text, re.M)
        report.check(f"{block} SDC {mode}", clocks and not sourced,
                     f"clocks {' '.join(clocks) or 'none'}" + (f", still sources {sourced[0]}" if sourced else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, default=Path("build/handoff"))
    parser.add_argument("--flow", type=Path, default=Path("build/flow"))
    parser.add_argument("--pdk", type=Path, required=True)
    parser.add_argument("--lef", action="append", default=[], metavar="BLOCK=PATH",
                        help="read this LEF for the block instead of the hand-off's")
    arguments = parser.parse_args()
    lefs = {block: arguments.handoff / block / f"{block}.lef" for block in BLOCKS}
    for entry in arguments.lef:
        block, path = entry.split("=", 1)
        if block not in lefs:
            parser.error(f"no block {block}")
        lefs[block] = Path(path)
        print(f"note: {block} LEF from {path}")

    report = Report()
    netlists = {}
    for block in BLOCKS:
        try:
            check_block(report, arguments.handoff, block, lefs[block], arguments.flow, arguments.pdk, netlists)
        except (Unparsed, OSError, ValueError) as error:
            report.check(f"{block} read", False, str(error))

    # The partition's views are the ones that the top was built with
    partition = arguments.flow / "rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base"
    for name in ["rxfe_antenna.lef"] + [f"rxfe_antenna_{corner}.lib" for corner in CORNERS]:
        handed = lefs["rxfe_antenna"] if name.endswith(".lef") else arguments.handoff / "rxfe_antenna" / name
        same = handed.is_file() and (partition / name).is_file() and handed.read_bytes() == (partition / name).read_bytes()
        report.check(f"rxfe_antenna {name} as the top used it", same,
                     "identical" if same else f"{handed} differs from {partition / name}")

    print(f"handoff check: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
