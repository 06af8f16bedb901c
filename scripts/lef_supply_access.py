"""Open the top's TopMetal2 obstruction over its supply pins, in its abstract LEF.

write_abstract_lef -bloat_occupied_layers obstructs every layer over the
whole block, TopMetal2 included, and so covers the supply pins that the
chip's core ring must reach on TopMetal2 at the outline edge. This script
replaces the macro's TopMetal2 obstruction by rectangles that cover the same
area less an opening at each supply pin shape (USE POWER or GROUND) on
TopMetal2. Each such shape touches one edge of the outline; its opening runs
from the shape's inner end (the end away from that edge) to the edge, and
along the edge it spans the shape grown by CLEARANCE on each side, cut at
the outline. The opening stops at the inner end, because there the pin joins
the block's own TopMetal2 (its straps), which the obstruction must keep
covering. The pin shapes are read from the LEF itself. The other layers'
obstructions stay as they are. The LEF is then read back with OpenROAD's LEF
reader on top of the kit's technology LEF, and the macro's TopMetal2
obstruction and supply pins as read there must be those written.

Run: openroad -python -no_splash -exit scripts/lef_supply_access.py
     --tech-lef TECH_LEF LEF [--output LEF]
"""

import argparse
import re
import sys
from pathlib import Path

import odb

LAYER = "TopMetal2"
# SG13G2 Layout Rules, section 5.25 (TopMetal2), rule TM2.bR: 5.00 um between
# TopMetal2 lines if one of them is wider than 5.0 um and they run in
# parallel for more than 50.0 um (TM2.b, 2.00 um, is met with it)
CLEARANCE = 5.0


def fail(message):
    sys.exit(f"lef_supply_access: {message}")


def rect_words(line):
    """The four coordinates of a RECT line, or None for any other line."""
    words = line.replace(";", " ").split()
    if words[:1] != ["RECT"]:
        return None
    if len(words) != 5:
        fail(f"RECT not understood: {line.strip()}")
    return [float(word) for word in words[1:]]


def read_macro(lines):
    """Units, outline, supply pin shapes on each layer and the TopMetal2
    obstruction's lines of the one macro of the LEF."""
    units = None
    macros = []
    outline = None
    origin = (0.0, 0.0)
    supplies = []
    obstruction_lines = []
    pin = None
    use = None
    pin_shapes = []
    section = None
    layer = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "DATABASE" and words[1:2] == ["MICRONS"]:
            units = int(words[2])
        elif words[0] == "MACRO":
            macros.append(words[1])
        elif words[0] == "SIZE" and pin is None and section is None:
            outline = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN" and pin is None and section is None:
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin, use, pin_shapes = words[1], "SIGNAL", []
        elif words[0] == "USE" and pin is not None:
            use = words[1]
        elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
            if use in ("POWER", "GROUND"):
                supplies += [(pin, shape_layer, rect) for shape_layer, rect in pin_shapes]
            pin = None
        elif words[0] == "OBS":
            section = "OBS"
            layer = None
        elif words[0] == "END" and len(words) == 1 and section == "OBS":
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = rect_words(line)
            if pin is not None:
                pin_shapes.append((layer, rect))
            elif section == "OBS" and layer == LAYER:
                obstruction_lines.append(number)
        elif words[0] in ("POLYGON", "VIA") and (pin is not None or section == "OBS"):
            fail(f"line {number + 1}: {words[0]} shapes are not handled: {line.strip()}")
    if len(macros) != 1:
        fail(f"{len(macros)} macros in the LEF, expected one")
    if units is None or outline is None:
        fail("no DATABASE MICRONS or no SIZE")
    if not obstruction_lines:
        fail(f"no {LAYER} obstruction")
    return macros[0], units, origin, outline, supplies, obstruction_lines


def opening(pin, die, clearance, units):
    """The opening of the obstruction at a pin shape (x1, y1, x2, y2) that
    touches one edge of the die: from the shape's inner end to that edge,
    the shape grown by clearance on each side along the edge, cut at the die.
    All in integer units."""
    x1, y1, x2, y2 = pin
    left, bottom, right, top = die
    edges = [edge for edge, touched in (("north", y2 == top), ("south", y1 == bottom),
                                        ("west", x1 == left), ("east", x2 == right)) if touched]
    if len(edges) != 1:
        fail(f"supply pin shape {' '.join(microns(value, units) for value in pin)} touches "
             f"{' and '.join(edges) or 'no'} edge of the outline {' '.join(microns(value, units) for value in die)},"
             f" expected one")
    if edges[0] in ("north", "south"):
        x1, x2 = max(x1 - clearance, left), min(x2 + clearance, right)
    else:
        y1, y2 = max(y1 - clearance, bottom), min(y2 + clearance, top)
    return {"north": (x1, y1, x2, top), "south": (x1, bottom, x2, y2),
            "west": (left, y1, x2, y2), "east": (x1, y1, right, y2)}[edges[0]]


def subtract(areas, holes):
    """Rectangles (x1, y1, x2, y2) covering the union of areas less the union
    of holes, in integer units: horizontal bands between all y coordinates,
    the free x intervals of each band, and bands with the same interval
    joined upwards."""
    ys = sorted({y for rect in areas + holes for y in (rect[1], rect[3])})
    if not areas:
        return []
    open_rects = {}
    done = []
    for y1, y2 in zip(ys, ys[1:]):
        covered = merge([(r[0], r[2]) for r in areas if r[1] <= y1 and r[3] >= y2])
        cut = merge([(r[0], r[2]) for r in holes if r[1] <= y1 and r[3] >= y2])
        intervals = []
        for x1, x2 in covered:
            pieces = [(x1, x2)]
            for h1, h2 in cut:
                pieces = [part for a, b in pieces
                          for part in ((a, min(b, h1)), (max(a, h2), b)) if part[1] > part[0]]
            intervals += pieces
        still_open = {}
        for interval in intervals:
            if interval in open_rects:
                still_open[interval] = open_rects.pop(interval)
            else:
                still_open[interval] = y1
        for (x1, x2), start in open_rects.items():
            done.append((x1, start, x2, y1))
        open_rects = still_open
    for (x1, x2), start in open_rects.items():
        done.append((x1, start, x2, ys[-1]))
    return sorted(done, key=lambda rect: (rect[1], rect[0]))


def merge(intervals):
    merged = []
    for a, b in sorted(intervals):
        if merged and a <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], b))
        else:
            merged.append((a, b))
    return merged


def area(rects):
    """Area of a union of rectangles, from the same band decomposition."""
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in subtract(list(rects), []))


def microns(value, units):
    text = f"{value / units:.{len(str(units)) - 1}f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def read_back(path, tech_lef, macro, units, expected_obstruction, supplies):
    """The LEF as OpenROAD reads it: the macro's TopMetal2 obstruction and its
    supply pin shapes, compared with what was written."""
    db = odb.dbDatabase.create()
    odb.read_lef(db, str(tech_lef))
    library = odb.read_lef(db, str(path))
    if library is None:
        fail(f"OpenROAD did not read {path}")
    master = library.findMaster(macro)
    if master is None:
        fail(f"OpenROAD read no macro {macro} from {path}")
    scale = db.getTech().getDbUnitsPerMicron() / units

    def box(shape):
        return tuple(round(value / scale) for value in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

    obstruction = sorted(box(shape) for shape in master.getObstructions()
                         if shape.getTechLayer() is not None and shape.getTechLayer().getName() == LAYER)
    if obstruction != sorted(expected_obstruction):
        fail(f"OpenROAD reads {len(obstruction)} {LAYER} obstruction rectangles from {path}, "
             f"{len(expected_obstruction)} were written")
    pins = sorted((mterm.getName(), shape.getTechLayer().getName(), box(shape))
                  for mterm in master.getMTerms() if mterm.getSigType() in ("POWER", "GROUND")
                  for mpin in mterm.getMPins() for shape in mpin.getGeometry())
    if pins != sorted(supplies):
        fail(f"OpenROAD reads {len(pins)} supply pin shapes from {path}, the LEF has {len(supplies)}")
    return len(obstruction), len(pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--output", type=Path, help="write here instead of over the input")
    arguments = parser.parse_args()
    output = arguments.output or arguments.lef

    lines = arguments.lef.read_text().splitlines(keepends=True)
    macro, units, origin, size, supplies, obstruction_lines = read_macro(lines)

    def to_units(values):
        return tuple(round(value * units) for value in values)

    die = to_units((origin[0], origin[1], origin[0] + size[0], origin[1] + size[1]))
    clearance = round(CLEARANCE * units)
    supplies = [(name, layer, to_units(rect)) for name, layer, rect in supplies]
    pins = [rect for _, layer, rect in supplies if layer == LAYER]
    if not pins:
        fail(f"no supply pin shape on {LAYER}")
    openings = [opening(pin, die, clearance, units) for pin in pins]
    obstruction = [to_units(rect_words(lines[number])) for number in obstruction_lines]
    opened = subtract(obstruction, openings)
    removed = area(obstruction) - area(opened)
    if removed <= 0:
        fail(f"the {LAYER} obstruction covers none of the supply pins")

    # The new rectangles take the place of the old ones, in the same indent
    indent = re.match(r"\s*", lines[obstruction_lines[0]]).group(0)
    new_lines = [f"{indent}RECT  {' '.join(microns(value, units) for value in rect)} ;\n" for rect in opened]
    text = lines[:obstruction_lines[0]] + new_lines + \
        [line for number, line in enumerate(lines) if number > obstruction_lines[0] and number not in obstruction_lines]
    output.write_text("".join(text))

    count, pin_count = read_back(output, arguments.tech_lef, macro, units, opened, supplies)
    print(f"lef_supply_access: {macro}: {LAYER} obstruction of {len(obstruction)} rectangles replaced by {count}, "
          f"{removed / units ** 2:.1f} um2 opened at {len(pins)} supply pin shapes, from each shape's inner end "
          f"to the edge with {CLEARANCE:g} um beside it; {output} read back by OpenROAD with {pin_count} supply pin shapes")


if __name__ == "__main__":
    main()
