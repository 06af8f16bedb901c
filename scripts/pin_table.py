"""Pin map, supply straps and taps, and obstructions of the top from its hand-off LEF, into doc/integration.rst."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

EDGES = ["north", "south", "west", "east"]
CLUSTER_GAP = 500.0


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.S | re.M)
    if not macro:
        sys.exit(f"pin_table: no macro in {path}")
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        sys.exit(f"pin_table: no SIZE in {path}")
    pins = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        use = re.search(r"USE (\w+)", pin.group(2))
        shapes = shapes_by_layer(pin.group(2))
        if not direction or not shapes:
            sys.exit(f"pin_table: pin {pin.group(1)} has no direction or no shape")
        pins.append({"name": pin.group(1), "direction": direction.group(1).lower(),
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    obstructions = shapes_by_layer(obstruction.group(1)) if obstruction else []
    return name, (float(size.group(1)), float(size.group(2))), pins, obstructions


def shapes_by_layer(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, *map(float, words[1:5])))
    return shapes


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    if y2 == height:
        return "north", (x1 + x2) / 2
    if y1 == 0:
        return "south", (x1 + x2) / 2
    if x1 == 0:
        return "west", (y1 + y2) / 2
    if x2 == width:
        return "east", (y1 + y2) / 2
    return None, None


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def ranges(indices):
    """[7:0] style ranges of a set of bit indices, highest first."""
    runs = []
    for index in sorted(indices, reverse=True):
        if runs and runs[-1][1] == index + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ", ".join(f"[{high}:{low}]" if high != low else f"[{high}]" for high, low in runs)


def pin_rows(pins, width, height):
    """Rows of (edge, position, port, bits, direction, layer, from, to) for signal pins."""
    groups = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, position = edge_of(pin["shapes"][0], width, height)
        if edge is None:
            sys.exit(f"pin_table: pin {pin['name']} lies on no edge")
        base, index = split_name(pin["name"])
        key = (edge, base, pin["direction"], pin["shapes"][0][0])
        groups.setdefault(key, []).append((position, index))

    # A bus whose pins lie far apart on its edge gets a row for each cluster
    rows = []
    for (edge, base, direction, layer), members in groups.items():
        members.sort()
        cluster = [members[0]]
        for member in members[1:] + [None]:
            if member is not None and member[0] - cluster[-1][0] <= CLUSTER_GAP:
                cluster.append(member)
                continue
            indices = [index for _, index in cluster if index is not None]
            rows.append((EDGES.index(edge), cluster[0][0], base, ranges(indices) if indices else "",
                         direction, layer, cluster[0][0], cluster[-1][0]))
            cluster = [member]
    return sorted(rows)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def pins_block(pins, width, height):
    rows = []
    for edge_index, _, base, bits, direction, layer, first, last in pin_rows(pins, width, height):
        span = f"{first:.2f}" if first == last else f"{first:.2f} to {last:.2f}"
        rows.append((EDGES[edge_index], f"``{base}{bits}``", direction, layer, span))
    empty = [edge for edge in EDGES if edge not in {row[0] for row in rows}]
    lines = table(("Edge", "Port", "Dir", "Layer", "Position (um)"), rows)
    if empty:
        lines += ["", f"No pin lies on the {' or '.join(empty)} edge."]
    return lines


# Supply taps of the chip's core ring, from the specification: three on the
# north edge at one sixth, one half and five sixths of the width, two on the
# south edge at one quarter and three quarters
TAPS = [("north", 1, 6), ("north", 1, 2), ("north", 5, 6), ("south", 1, 4), ("south", 3, 4)]
# The ECO moves a tap's group of stubs at most about 40 um off its position,
# off a channel between two partitions; no point of a pin shape may lie
# farther than this from its tap
TAP_REACH = 100.0
SUPPLY_LAYER = "TopMetal2"


def number(value):
    """A length in um as the LEF writes it: at most three decimals, no trailing zeros."""
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def supply_straps(def_path, layer):
    """Horizontal straps of VDD and VSS on a layer, from the SPECIALNETS of
    a DEF: {net: [(y centre, width, x1, x2)]} in um."""
    units = None
    straps = {"VDD": [], "VSS": []}
    net = None
    segment = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
    in_special = False
    with open(def_path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
                continue
            match = segment.search(line)
            if not match and re.search(r"(?:ROUTED|NEW)\s+" + re.escape(layer) + r"\s", line) and line.count("(") != 1:
                sys.exit(f"pin_table: {layer} wire of {net} not understood in {def_path}: {line.strip()}")
            if not match or match.group(1) != layer or net not in straps:
                continue
            width, x1, y1 = (int(value) for value in match.group(2, 3, 4))
            x2 = x1 if match.group(5) == "*" else int(match.group(5))
            y2 = y1 if match.group(6) == "*" else int(match.group(6))
            if y1 == y2 and x1 != x2:
                straps[net].append((y1 / units, width / units, min(x1, x2) / units, max(x1, x2) / units))
    if units is None or not all(straps.values()):
        sys.exit(f"pin_table: no {layer} straps of VDD and VSS in {def_path}")
    return straps


def supply_block(pins, toml_path, width, height):
    """Supply pin shapes with their taps and feed points, the straps under the
    obstruction, and the openings of the edge straps at the taps."""
    with open(toml_path, "rb") as file:
        configuration = tomllib.load(file)
    sources = configuration["power"]["sources"]
    database = Path(configuration["files"]["odb"])

    # Pin shapes and the tap that each belongs to
    taps = [(edge, numerator, denominator, round(width * numerator / denominator, 3))
            for edge, numerator, denominator in TAPS]
    used = set()
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for shape in pin["shapes"]:
            layer, x1, y1, x2, y2 = shape
            edge, _ = edge_of(shape, width, height)
            if layer != SUPPLY_LAYER or edge is None:
                sys.exit(f"pin_table: {pin['name']} shape on {layer} at ({x1:g}, {y1:g}) to ({x2:g}, {y2:g})"
                         f" is not a {SUPPLY_LAYER} shape at the edge")
            reach, tap = min((max(abs(x1 - tap[3]), abs(x2 - tap[3])), tap) for tap in taps if tap[0] == edge)
            if reach > TAP_REACH:
                sys.exit(f"pin_table: {pin['name']} shape x {x1:g} to {x2:g} lies {reach:g} um from the nearest"
                         f" {edge} tap, more than {TAP_REACH:g} um")
            points = [(x, y) for point_layer, x, y in sources.get(pin["name"], [])
                      if point_layer == layer and x1 <= x <= x2 and y1 <= y <= y2]
            if len(points) != 1:
                sys.exit(f"pin_table: {len(points)} feed points of {toml_path} on the {pin['name']} shape"
                         f" x {x1:g} to {x2:g}, y {y1:g} to {y2:g}")
            used.add((pin["name"], layer, *points[0]))
            rows.append((EDGES.index(edge), tap[3], x1, pin["name"], layer, edge,
                         f"{number(x1)} to {number(x2)}", f"{number(y1)} to {number(y2)}",
                         f"{tap[1]}/{tap[2]}", number(tap[3]), f"({number(points[0][0])}, {number(points[0][1])})"))
    stray = [(net, *point) for net in sorted(sources) for point in sources[net]
             if (net, *point) not in used]
    if stray:
        sys.exit(f"pin_table: feed points of {toml_path} on no supply pin shape: {stray}")
    missing = [f"{edge} {numerator}/{denominator}" for edge, numerator, denominator, x in taps
               for net in ("VDD", "VSS") if not any(row[3] == net and row[1] == x for row in rows)]
    if missing:
        sys.exit(f"pin_table: taps without a pin shape of each net: {', '.join(missing)}")
    lines = table(("Net", "Layer", "Edge", "Pin x (um)", "Pin y (um)", "Tap", "Tap x (um)", "Feed point (um)"),
                  [row[3:] for row in sorted(rows)])

    # Straps, now under the TopMetal2 obstruction, from the database that the
    # configuration names (its DEF, written beside it)
    straps_path = database.with_suffix(".def")
    straps = supply_straps(straps_path, SUPPLY_LAYER)
    strap_rows = []
    opening_rows = []
    for net in ("VSS", "VDD"):
        centres = sorted({strap[0] for strap in straps[net]})
        widths = sorted({strap[1] for strap in straps[net]})
        pitch = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        extent = (min(strap[2] for strap in straps[net]), max(strap[3] for strap in straps[net]))
        strap_rows.append((net, SUPPLY_LAYER, len(centres), "/".join(number(value) for value in widths),
                           "/".join(number(value) for value in sorted(pitch)) or "-",
                           f"{number(centres[0])} to {number(centres[-1])}",
                           f"x {number(extent[0])} to {number(extent[1])}"))
        for centre in centres:
            pieces = sorted((strap[2], strap[3]) for strap in straps[net] if strap[0] == centre)
            covered = pieces[0][1]
            for start, stop in pieces[1:]:
                if start > covered:
                    opening_rows.append((net, number(centre), f"{number(covered)} to {number(start)}"))
                covered = max(covered, stop)
    lines += ["", f"The straps are not pins: the {SUPPLY_LAYER} obstruction of the LEF covers them. As the",
              f"database that {toml_path} names has them (its DEF,",
              f"``{straps_path}``):", ""]
    lines += table(("Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres y (um)", "Extent"), strap_rows)
    lines += ["", "Each edge strap of the outer rail is opened around the inner rail's stub:", ""]
    lines += table(("Net", "Strap centre y (um)", "Opened x (um)"), opening_rows)
    return lines


def obstruction_block(obstructions):
    rows = [(layer, f"({number(x1)}, {number(y1)}) to ({number(x2)}, {number(y2)})")
            for layer, x1, y1, x2, y2 in obstructions]
    return table(("Layer", "Obstruction"), rows)


def replace(text, name, lines, source):
    begin = f".. generated {name}, scripts/pin_table.py"
    end = f".. end of generated {name}"
    pattern = re.compile(re.escape(begin) + r".*?" + re.escape(end), re.S)
    if not pattern.search(text):
        sys.exit(f"pin_table: no block for {name} in the document")
    body = "\n".join([begin + f" from {source}", ""] + lines + ["", end])
    return pattern.sub(lambda _: body, text, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", default="build/handoff/rxfe_top/rxfe_top.lef")
    parser.add_argument("--toml", default="signoff/rxfe_top_eco.toml")
    parser.add_argument("--doc", default="doc/integration.rst")
    arguments = parser.parse_args()

    name, (width, height), pins, obstructions = read_lef(arguments.lef)
    source = f"the LEF of {name} ({width:g} x {height:g} um)"
    text = Path(arguments.doc).read_text()
    text = replace(text, "pin map", pins_block(pins, width, height), source)
    text = replace(text, "supply straps and taps", supply_block(pins, arguments.toml, width, height),
                   source + " and " + arguments.toml)
    text = replace(text, "obstructions", obstruction_block(obstructions), source)
    Path(arguments.doc).write_text(text)
    print(f"pin_table: {len(pins)} pins of {name} written into {arguments.doc}")


if __name__ == "__main__":
    main()
