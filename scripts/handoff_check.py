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
# The kit's map of LEF/DEF layers and purposes to GDS layers and data types
LAYER_MAP = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
# Purposes in that map whose GDS shapes are metal of the layer: drawn
# (routing, pins, vias) and fill
METAL_PURPOSES = {"NET", "FILL"}
SHOWN = 6

# The top's supply pins, which the chip's core ring reaches on TopMetal2 at
# the outline edge
SUPPLY_BLOCK = "rxfe_top"
SUPPLY_LAYER = "TopMetal2"
# SG13G2 Layout Rules, section 5.25 (TopMetal2), rule TM2.bR: 5.00 um between
# TopMetal2 lines if one of them is wider than 5.0 um and they run in
# parallel for more than 50.0 um
SUPPLY_CLEARANCE = 5.0
# Supply taps of the specification: three on the north edge at one sixth,
# one half and five sixths of the width, two on the south edge at one
# quarter and three quarters
TAPS = [("north", 1, 6), ("north", 1, 2), ("north", 5, 6), ("south", 1, 4), ("south", 3, 4)]
# No point of a pin shape lies farther than this from its tap
TAP_REACH = 100.0
DOC_BEGIN = ".. generated supply straps and taps"
DOC_END = ".. end of generated supply straps and taps"
DOC_HEADER = ["Net", "Layer", "Edge", "Pin x (um)", "Pin y (um)", "Tap", "Tap x (um)"]
UNITS = 1000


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
    """Pins as {name: (direction, use)}, the size and origin of the macro, and
    its shapes: {"pins": {name: [(layer, rect)]}, "obstructions": [(layer, rect)]}
    with each rect (x1, y1, x2, y2) in um."""
    pins = {}
    shapes = {"pins": {}, "obstructions": []}
    size = None
    origin = (0.0, 0.0)
    pin = None
    in_obstruction = False
    layer = None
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
            shapes["pins"][pin] = []
        elif words[0] == "DIRECTION" and pin is not None:
            pins[pin][0] = words[1].lower()
        elif words[0] == "USE" and pin is not None:
            pins[pin][1] = words[1]
        elif words[0] == "OBS" and pin is None:
            in_obstruction = True
        elif words[0] == "LAYER" and (pin is not None or in_obstruction):
            layer = words[1]
        elif words[0] == "RECT" and (pin is not None or in_obstruction):
            if len(words) != 6 or words[5] != ";":
                raise Unparsed(f"{path}:{number}: RECT not understood: {line.strip()}")
            rect = tuple(float(word) for word in words[1:5])
            if pin is not None:
                shapes["pins"][pin].append((layer, rect))
            else:
                shapes["obstructions"].append((layer, rect))
        elif words[0] in ("POLYGON", "VIA") and (pin is not None or in_obstruction):
            raise Unparsed(f"{path}:{number}: {words[0]} shapes are not read: {line.strip()}")
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "END" and len(words) > 1 and words[1] == block:
            in_macro = False
    if size is None:
        raise Unparsed(f"{path}: no SIZE for macro {block}")
    for name, (direction, _) in pins.items():
        if direction not in ("input", "output", "inout"):
            raise Unparsed(f"{path}: pin {name} has direction {direction}")
    return {name: tuple(value) for name, value in pins.items()}, size, origin, shapes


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


def dbu(value):
    """A length in um as an integer number of nm, so that lengths compare exactly."""
    return round(float(value) * UNITS)


def box_of(rect):
    return kdb.Box(*(dbu(value) for value in rect))


def region_of(rects):
    region = kdb.Region()
    for rect in rects:
        region.insert(box_of(rect))
    return region.merged()


def um(value):
    """A length in um as the LEF writes it: at most three decimals, no trailing zeros."""
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def shown(rect):
    return f"({um(rect[0])}, {um(rect[1])}) to ({um(rect[2])}, {um(rect[3])})"


def edge_touched(rect, outline):
    """The outline edge on which a shape lies with one of its sides, or None."""
    x1, y1, x2, y2 = (dbu(value) for value in rect)
    left, bottom, right, top = (dbu(value) for value in outline)
    if y2 == top:
        return "north"
    if y1 == bottom:
        return "south"
    if x1 == left:
        return "west"
    if x2 == right:
        return "east"
    return None


def opening_of(rect, outline, clearance):
    """The opening that the LEF's obstruction leaves at a supply pin shape, in
    nm, as scripts/lef_supply_access.py cuts it: from the shape's inner end
    (the end away from the edge that it touches) to that edge, and along the
    edge the shape grown by clearance on each side, cut at the outline. None
    for a shape that touches no edge."""
    edge = edge_touched(rect, outline)
    if edge is None:
        return None
    x1, y1, x2, y2 = (dbu(value) for value in rect)
    left, bottom, right, top = (dbu(value) for value in outline)
    if edge in ("north", "south"):
        x1, x2 = max(x1 - clearance, left), min(x2 + clearance, right)
    else:
        y1, y2 = max(y1 - clearance, bottom), min(y2 + clearance, top)
    return kdb.Box(*{"north": (x1, y1, x2, top), "south": (x1, bottom, x2, y2),
                     "west": (left, y1, x2, y2), "east": (x1, y1, right, y2)}[edge])


def metal_layers(pdk, layer):
    """GDS (layer, data type) pairs that hold the metal of a layer, from the kit's layer map."""
    path = pdk / LAYER_MAP
    found = set()
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] != layer:
            continue
        if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
            raise Unparsed(f"{path}:{number}: line not understood: {line.strip()}")
        if METAL_PURPOSES & set(words[1].split(",")):
            found.add((int(words[2]), int(words[3])))
    if not found:
        raise Unparsed(f"{path}: no {' or '.join(sorted(METAL_PURPOSES))} purpose for {layer}")
    return sorted(found)


def read_gds_metal(path, block, pairs):
    """The merged shapes of the given GDS layers under the block's cell, in nm."""
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    layer_map = kdb.LayerMap()
    for index, (layer, datatype) in enumerate(pairs):
        layer_map.map(kdb.LayerInfo(layer, datatype), index)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout.read(str(path), options)
    cell = layout.cell(block)
    if cell is None:
        raise Unparsed(f"{path}: no cell {block}")
    if round(layout.dbu * UNITS, 9) != 1:
        raise Unparsed(f"{path}: grid of {layout.dbu} um")
    region = kdb.Region()
    for index in layout.layer_indexes():
        region += kdb.Region(cell.begin_shapes_rec(index))
    return region.merged()


def first(region):
    """The lowest, then leftmost, polygon of a region."""
    return min(region.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left))


def scaled(box):
    """A box in nm as (x1, y1, x2, y2) in um."""
    return [value / UNITS for value in (box.left, box.bottom, box.right, box.top)]


def simple_tables(lines):
    """reStructuredText simple tables among lines: each as (header, rows), with
    the columns taken from the rule line."""
    tables = []
    index = 0
    while index < len(lines):
        if not re.fullmatch(r"=+( +=+)*", lines[index]):
            index += 1
            continue
        starts = [match.start() for match in re.finditer(r"=+", lines[index])]
        rules = [index]
        index += 1
        while index < len(lines) and len(rules) < 3:
            if lines[index] == lines[rules[0]]:
                rules.append(index)
            index += 1
        if len(rules) < 3:
            raise Unparsed(f"table at line {rules[0] + 1} of the supply section is not closed")

        def cells(line):
            return [line[start:end].strip() for start, end in zip(starts, starts[1:] + [None])]
        tables.append((cells(lines[rules[0] + 1]), [cells(line) for line in lines[rules[1] + 1:rules[2]] if line.strip()]))
    return tables


def read_doc_supply(path):
    """Rows of the generated supply table of pin shapes and taps in the document."""
    text = Path(path).read_text()
    begin = text.find(DOC_BEGIN)
    end = text.find(DOC_END)
    if begin < 0 or end < begin:
        raise Unparsed(f"{path}: no section between '{DOC_BEGIN}' and '{DOC_END}'")
    lines = text[begin:end].splitlines()
    for header, rows in simple_tables(lines):
        if header[:len(DOC_HEADER)] == DOC_HEADER:
            break
    else:
        raise Unparsed(f"{path}: the supply section has no table headed {', '.join(DOC_HEADER)}")
    parsed = []
    for row in rows:
        net, layer, edge, pin_x, pin_y, tap, tap_x = row[:len(DOC_HEADER)]
        span_x = re.fullmatch(r"(\S+) to (\S+)", pin_x)
        span_y = re.fullmatch(r"(\S+) to (\S+)", pin_y)
        fraction = re.fullmatch(r"(\d+)/(\d+)", tap)
        if not (span_x and span_y and fraction):
            raise Unparsed(f"{path}: supply table row not understood: {'  '.join(row)}")
        rect = tuple(dbu(value) for value in (span_x.group(1), span_y.group(1), span_x.group(2), span_y.group(2)))
        parsed.append({"net": net, "layer": layer, "edge": edge, "rect": rect,
                       "tap": (edge, int(fraction.group(1)), int(fraction.group(2))), "tap_x": dbu(tap_x)})
    return parsed


def read_lef_klayout(path, block):
    """The macro's shapes as KLayout's LEF reader reads them: a merged region
    in nm for each of its layers, named like TopMetal2.PIN and TopMetal2.OBS."""
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    options.lefdef_config.produce_obstructions = True
    options.lefdef_config.produce_pins = True
    layout.read(str(path), options)
    cell = layout.cell(block)
    if cell is None:
        raise Unparsed(f"KLayout read no cell {block} from {path}")
    if round(layout.dbu * UNITS, 9) != 1:
        raise Unparsed(f"KLayout read {path} on a grid of {layout.dbu} um")
    return {layout.get_info(index).name: kdb.Region(cell.begin_shapes_rec(index)).merged()
            for index in layout.layer_indexes()}


def check_supply_access(report, block, lef_path, pins, shapes, outline, die, doc, results, pdk):
    """The top's supply pins at the outline edge on TopMetal2, reachable
    through the TopMetal2 obstruction, the layout's TopMetal2 under that
    obstruction or in those pins, and the pins as the document's supply
    table gives them."""
    supplies = sorted(name for name, (_, use) in pins.items() if use in ("POWER", "GROUND"))
    pin_shapes = [(name, layer, rect) for name in supplies for layer, rect in shapes["pins"][name]]

    # Layer and edge
    elsewhere = [f"{name} on {layer} at {shown(rect)}" for name, layer, rect in pin_shapes if layer != SUPPLY_LAYER]
    counts = ", ".join(f"{name} {sum(1 for item in pin_shapes if item[0] == name)}" for name in supplies)
    report.check(f"{block} LEF supply pin layers", pin_shapes and not elsewhere,
                 f"shapes off {SUPPLY_LAYER}: {'; '.join(elsewhere[:SHOWN])}" if elsewhere else
                 f"{len(pin_shapes)} shapes ({counts}), all on {SUPPLY_LAYER}" if pin_shapes else "no supply pin shapes")
    inside = [f"{name} at {shown(rect)}" for name, _, rect in pin_shapes if edge_touched(rect, outline) is None]
    edges = sorted({edge_touched(rect, outline) for _, _, rect in pin_shapes} - {None})
    report.check(f"{block} LEF supply pins at the edge", pin_shapes and not inside,
                 f"touching no edge of the outline {shown(outline)}: {'; '.join(inside[:SHOWN])}" if inside else
                 f"each of the {len(pin_shapes)} shapes touches the outline on the {' or '.join(edges)} edge")

    # Access through the obstruction: none of it in the opening at a supply
    # pin shape, which runs from the shape's inner end to the edge that it
    # touches, SUPPLY_CLEARANCE wider than the shape on each side
    obstruction_rects = [rect for layer, rect in shapes["obstructions"] if layer == SUPPLY_LAYER]
    obstruction = region_of(obstruction_rects)
    clearance = dbu(SUPPLY_CLEARANCE)
    openings = kdb.Region()
    blocked = []
    for name, layer, rect in pin_shapes:
        box = opening_of(rect, outline, clearance)
        if layer != SUPPLY_LAYER or box is None:
            continue  # failed above: off the layer or at no edge
        openings.insert(box)
        inside = obstruction & kdb.Region(box)
        if not inside.is_empty():
            blocked.append(f"{name} at {shown(rect)}: {inside.area() / UNITS ** 2:.1f} um2 of obstruction in its"
                           f" opening {shown(scaled(box))}, first at {shown(scaled(first(inside).bbox()))}")
    report.check(f"{block} LEF supply access", not obstruction.is_empty() and not openings.is_empty() and not blocked,
                 f"{SUPPLY_LAYER} obstruction over or within {SUPPLY_CLEARANCE:g} um of a supply pin, in its opening"
                 f" from its inner end to the edge: {'; '.join(blocked[:SHOWN])}"
                 if blocked else f"no {SUPPLY_LAYER} obstruction" if obstruction.is_empty() else
                 f"no {SUPPLY_LAYER} supply pin shape at an edge" if openings.is_empty() else
                 f"no {SUPPLY_LAYER} obstruction in the openings at the {openings.count()} supply pin shapes, each"
                 f" from the shape's inner end to the edge and {SUPPLY_CLEARANCE:g} um wider on each side")

    # TopMetal2 obstructed wherever the other layers are, but at the openings
    others = region_of([rect for layer, rect in shapes["obstructions"] if layer != SUPPLY_LAYER])
    uncovered = (others - openings) - obstruction
    report.check(f"{block} LEF {SUPPLY_LAYER} obstruction", not others.is_empty() and uncovered.is_empty(),
                 "no obstruction on the other layers" if others.is_empty() else
                 f"{uncovered.area() / UNITS ** 2:.1f} um2 left open beside the supply openings, first at "
                 f"{shown(scaled(first(uncovered).bbox()))}" if not uncovered.is_empty() else
                 f"{len(obstruction_rects)} rectangles cover the other layers' obstruction but for the"
                 f" {openings.merged().count()} openings at the supply pins")

    # Every piece of TopMetal2 in the layout of the released database is
    # under the LEF's obstruction or in one of its supply pin shapes:
    # elsewhere the chip could route a wire of another net over it
    gds = results / "6_final.gds"
    pairs = metal_layers(pdk, SUPPLY_LAYER)
    metal = read_gds_metal(gds, block, pairs)
    supply_rects = [rect for _, layer, rect in pin_shapes if layer == SUPPLY_LAYER]
    supply_pins = region_of(supply_rects)
    bare = metal - obstruction - supply_pins
    pieces = sorted((scaled(polygon.bbox()) for polygon in bare.each()), key=lambda rect: (rect[1], rect[0]))
    report.check(f"{block} layout {SUPPLY_LAYER} under the LEF", not metal.is_empty() and bare.is_empty(),
                 f"no {SUPPLY_LAYER} in {gds}" if metal.is_empty() else
                 f"{bare.area() / UNITS ** 2:.1f} um2 of {SUPPLY_LAYER} in {gds} in {len(pieces)} pieces outside the"
                 f" LEF's obstruction and supply pins, first {', '.join(shown(rect) for rect in pieces[:SHOWN])}"
                 if pieces else
                 f"{metal.area() / UNITS ** 2:.1f} um2 of {SUPPLY_LAYER} in {gds} (GDS "
                 f"{', '.join(f'{layer}/{datatype}' for layer, datatype in pairs)}), all under the LEF's obstruction"
                 f" or in its {len(supply_rects)} supply pin shapes")

    # KLayout reads the LEF back with the same TopMetal2 pins and obstruction
    read = read_lef_klayout(lef_path, block)
    differ = []
    for kind, written in (("PIN", [rect for name in pins for layer, rect in shapes["pins"][name]
                                   if layer == SUPPLY_LAYER]),
                          ("OBS", [rect for layer, rect in shapes["obstructions"] if layer == SUPPLY_LAYER])):
        found = read.get(f"{SUPPLY_LAYER}.{kind}", kdb.Region())
        if not (found ^ region_of(written)).is_empty():
            differ.append(f"{SUPPLY_LAYER}.{kind} {found.area() / UNITS ** 2:.1f} um2 read,"
                          f" {region_of(written).area() / UNITS ** 2:.1f} um2 in the text")
    report.check(f"{block} LEF read by KLayout", not differ, "; ".join(differ) or
                 f"{SUPPLY_LAYER} pins and obstruction read as the text gives them")

    # The document's table: the same shapes, each at a tap of the specification
    rows = read_doc_supply(doc)
    lef_rows = sorted((name, layer, edge_touched(rect, outline) or "inside", tuple(dbu(value) for value in rect))
                      for name, layer, rect in pin_shapes)
    doc_rows = sorted((row["net"], row["layer"], row["edge"], row["rect"]) for row in rows)
    only_lef = [f"{net} {layer} {edge} {shown([v / UNITS for v in rect])}" for net, layer, edge, rect in lef_rows
                if (net, layer, edge, rect) not in doc_rows]
    only_doc = [f"{net} {layer} {edge} {shown([v / UNITS for v in rect])}" for net, layer, edge, rect in doc_rows
                if (net, layer, edge, rect) not in lef_rows]
    report.check(f"{block} supply table of {doc}", not only_lef and not only_doc,
                 "; ".join(([f"only in the LEF: {', '.join(only_lef[:SHOWN])}"] if only_lef else []) +
                           ([f"only in the document: {', '.join(only_doc[:SHOWN])}"] if only_doc else [])) or
                 f"{len(doc_rows)} pin shapes agree with the LEF")

    width = die[2] - die[0]
    positions = {tap: dbu(round(die[0] + width * tap[1] / tap[2], 3)) for tap in TAPS}
    wrong = []
    for row in rows:
        x1, _, x2, _ = row["rect"]
        if row["tap"] not in positions or row["tap_x"] != positions[row["tap"]]:
            wrong.append(f"{row['net']} {shown([v / UNITS for v in row['rect']])} at tap {row['tap'][0]} "
                         f"{row['tap'][1]}/{row['tap'][2]} x {um(row['tap_x'] / UNITS)}, not a tap of the specification")
        elif max(abs(x1 - row["tap_x"]), abs(x2 - row["tap_x"])) > dbu(TAP_REACH):
            wrong.append(f"{row['net']} {shown([v / UNITS for v in row['rect']])} more than {TAP_REACH:g} um from"
                         f" its tap at x {um(row['tap_x'] / UNITS)}")
    unfed = [f"{tap[0]} {tap[1]}/{tap[2]} {net}" for tap in TAPS for net in ("VDD", "VSS")
             if not any(row["tap"] == tap and row["net"] == net for row in rows)]
    report.check(f"{block} supply pins at the taps", rows and not wrong and not unfed,
                 "; ".join(wrong[:SHOWN] + ([f"taps without a pin: {', '.join(unfed)}"] if unfed else [])) or
                 f"{len(rows)} shapes, each within {TAP_REACH:g} um of its tap, both nets at all {len(TAPS)} taps"
                 f" ({', '.join(f'{tap[0]} {um(positions[tap] / UNITS)}' for tap in TAPS)})")


def check_block(report, handoff, block, lef_path, results, pdk, netlists, doc):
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
    lef_pins, size, origin, lef_shapes = read_lef(lef_path, block)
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

    # The views that are copies of the final database's files
    copies = [(f"{block}.gds", "6_final.gds"), (f"{block}.v", "6_final.v"), (f"{block}_typ.spef", "6_final.spef")]
    differ = [name for name, source in copies if not (results / source).is_file() or
              (directory / name).read_bytes() != (results / source).read_bytes()]
    report.check(f"{block} views from {results}", not differ,
                 f"differ from the database's files: {', '.join(differ)}" if differ else
                 f"{', '.join(name for name, _ in copies)} identical to its 6_final files")

    # Outline
    die = read_die(results / "6_final.def")
    outline = tuple(round(value, 3) for value in (origin[0], origin[1], origin[0] + size[0], origin[1] + size[1]))
    report.check(f"{block} LEF outline", outline == die,
                 f"LEF {outline[2] - outline[0]:g} x {outline[3] - outline[1]:g} um at ({origin[0]:g}, {origin[1]:g}),"
                 f" die ({die[0]:g}, {die[1]:g}) to ({die[2]:g}, {die[3]:g}) um")
    if block == SUPPLY_BLOCK:
        try:
            check_supply_access(report, block, lef_path, lef_pins, lef_shapes, outline, die, doc, results, pdk)
        except (Unparsed, OSError, ValueError, RuntimeError) as error:
            report.check(f"{block} supply pins read", False, str(error))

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
    parser.add_argument("--top-results", type=Path, default=Path("build/eco/rxfe_top/results/ihp-sg13g2/rxfe_top/base"),
                        help="folder of the released top's final database (the ECO's)")
    parser.add_argument("--doc", type=Path, default=Path("doc/integration.rst"),
                        help="document whose generated supply table gives the top's supply pins")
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

    # The partition's views come from its flow's final database, the top's
    # from the database of the released top
    results = {block: arguments.flow / block / "results/ihp-sg13g2" / block / "base" for block in BLOCKS}
    results[SUPPLY_BLOCK] = arguments.top_results

    report = Report()
    netlists = {}
    for block in BLOCKS:
        try:
            check_block(report, arguments.handoff, block, lefs[block], results[block], arguments.pdk, netlists,
                        arguments.doc)
        except (Unparsed, OSError, ValueError, RuntimeError) as error:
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
