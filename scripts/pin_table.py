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


def supply_block(pins, toml_path):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            shapes = [shape for shape in pin["shapes"] if shape[0] == layer]
            lows = sorted(shape[2] for shape in shapes)
            widths = {round(shape[4] - shape[2], 3) for shape in shapes}
            pitch = round(lows[1] - lows[0], 3) if len(lows) > 1 else 0
            spans = {(shape[1], shape[3]) for shape in shapes}
            span = ", ".join(f"x {left:g} to {right:g}" for left, right in sorted(spans))
            rows.append((pin["name"], layer, len(shapes), "/".join(f"{value:g}" for value in sorted(widths)),
                         f"{pitch:g}", f"{lows[0] + min(widths) / 2:g} to {lows[-1] + min(widths) / 2:g}", span))
    lines = table(("Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres y (um)", "Extent"), rows)

    with open(toml_path, "rb") as file:
        sources = tomllib.load(file)["power"]["sources"]
    taps = []
    for net in sorted(sources):
        for layer, x, y in sources[net]:
            taps.append((net, layer, f"{x:g}", f"{y:g}"))
    return lines + [""] + table(("Net", "Layer", "Tap x (um)", "Tap y (um)"), taps)


def obstruction_block(obstructions):
    rows = [(layer, f"({x1:g}, {y1:g}) to ({x2:g}, {y2:g})") for layer, x1, y1, x2, y2 in obstructions]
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
    parser.add_argument("--toml", default="signoff/rxfe_top.toml")
    parser.add_argument("--doc", default="doc/integration.rst")
    arguments = parser.parse_args()

    name, (width, height), pins, obstructions = read_lef(arguments.lef)
    source = f"the LEF of {name} ({width:g} x {height:g} um)"
    text = Path(arguments.doc).read_text()
    text = replace(text, "pin map", pins_block(pins, width, height), source)
    text = replace(text, "supply straps and taps", supply_block(pins, arguments.toml), source + " and " + arguments.toml)
    text = replace(text, "obstructions", obstruction_block(obstructions), source)
    Path(arguments.doc).write_text(text)
    print(f"pin_table: {len(pins)} pins of {name} written into {arguments.doc}")


if __name__ == "__main__":
    main()
