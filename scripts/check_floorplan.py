"""Placed antenna partition, or with --top the placed top, against its floorplan targets.

With --supply-database, the top check also judges the supply pins of the
released top (the database after the metal-only ECO of the supply taps)
against the specification's taps and the [power] table of its sign-off
configuration.

Run inside OpenROAD: openroad -python -exit check_floorplan.py --database DB --config CONFIG
[--top [--supply-database DB [--supply-signoff CONFIG]]].
"""

import argparse
import os
import re
import sys
import tomllib
from collections import deque

import odb
from openroad import Design, Tech

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Role, master, name part and the edge that its pins must face
SRAMS = [
    ("reorder", "RM_IHPSG13_1P_512x64_c2_bm_bist", "u_reorder_sram", "north"),
    ("odd", "RM_IHPSG13_1P_64x64_c2_bm_bist", "u_odd_sram", "north"),
    ("even", "RM_IHPSG13_1P_64x64_c2_bm_bist", "u_even_sram", "south"),
]

PARTITIONS = ["u_ant0", "u_ant1", "u_ant2", "u_ant3"]
APB_PORTS = {"pclk", "presetn", "paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"}
TAP_PORTS = {"tck", "trst_n"}

# Supply taps of the core ring by the specification: the edge and the
# position along it as a fraction of the die width, the same for both rails
SUPPLY_TAPS = [("north", 1, 6), ("north", 1, 2), ("north", 5, 6), ("south", 1, 4), ("south", 3, 4)]
SUPPLY_NETS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal2"
SUPPLY_FAULTS = {"vss_pin_behind_strap", "vdd_strap_over_vss_pin", "vss_stub_short"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_halo(path):
    match = re.search(r"set ::sram_halo\s+([\d.]+)", open(path).read())
    return float(match.group(1))


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def find_sram(block, master, part):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master and part in inst.getName()]
    return found[0] if len(found) == 1 else None


def pin_side(inst):
    """Edge of the macro that its signal pins lie on, from their shapes."""
    box = inst.getBBox()
    middle = (box.yMin() + box.yMax()) / 2
    above = below = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        shape = iterm.getBBox()
        if (shape.yMin() + shape.yMax()) / 2 > middle:
            above += 1
        else:
            below += 1
    return "north" if above > below else "south"


def overlaps(a, b, margin=0):
    return (a.xMin() - margin < b.xMax() and a.xMax() + margin > b.xMin()
            and a.yMin() - margin < b.yMax() and a.yMax() + margin > b.yMin())


def is_buffer(inst):
    master = inst.getMaster()
    return master.getName().startswith("sg13g2_buf_") or master.getName().startswith("sg13g2_dlygate")


def scan_loads(net):
    """SCD pins and scan outputs that a net reaches through buffers."""
    found = []
    queue = deque([net])
    while queue:
        current = queue.popleft()
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
                if output.getNet():
                    queue.append(output.getNet())
            elif iterm.getMTerm().getName() == "SCD":
                found.append(("flop", inst))
    return found


def clock_root(inst):
    """Port that drives a flop's clock pin, through buffers, inverters and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        inputs = [term for term in driver.getITerms()
                  if term.isInputSignal() and term.getMTerm().getName() in ("A", "CLK")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def enable_root(net):
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers or not is_buffer(drivers[0].getInst()):
            return None
        inputs = [term for term in drivers[0].getInst().getITerms() if term.isInputSignal()]
        net = inputs[0].getNet()
    return None


def break_floorplan(block, fault):
    """A deliberate fault, made in memory, that the check must catch."""
    if fault == "partitions_swapped":
        second, third = block.findInst(PARTITIONS[1]), block.findInst(PARTITIONS[2])
        where = second.getLocation()
        for inst in (second, third):
            inst.setPlacementStatus("PLACED")
        second.setLocation(*third.getLocation())
        third.setLocation(*where)
        print(f"note: floorplan broken on purpose ({fault})")
        return
    if fault != "odd_sram_pins_south":
        sys.exit(f"unknown fault {fault}")
    inst = find_sram(block, SRAMS[1][1], SRAMS[1][2])
    before = inst.getBBox()
    west, south = before.xMin(), before.yMin()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0")
    after = inst.getBBox()
    x, y = inst.getLocation()
    inst.setLocation(x + west - after.xMin(), y + south - after.yMin())
    print(f"note: floorplan broken on purpose ({fault})")


def edge_of(box, die):
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


def signal_layers(net):
    """Layers of a net's routed wire."""
    layers = set()
    wire = net.getWire()
    if wire is None:
        return layers
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    shapes = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE,
              odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA,
              odb.dbWireDecoder.RECT)
    while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if step in shapes:
            layers.add(decoder.getLayer().getName())
    return layers


def check_top(block, settings, args, report):
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()

    def um(value):
        return value / micron

    # Partitions in a row under the north corridor
    partitions = [block.findInst(name) for name in PARTITIONS]
    others = [inst.getName() for inst in block.getInsts()
              if inst.getMaster().getName() == "rxfe_antenna" and inst.getName() not in PARTITIONS]
    if None in partitions or any(inst.getMaster().getName() != "rxfe_antenna" for inst in partitions if inst) or others:
        report.check("partitions", False, f"need exactly {', '.join(PARTITIONS)} as rxfe_antenna, other copies {others}")
        return
    boxes = [inst.getBBox() for inst in partitions]
    report.check("partition row", len({box.yMin() for box in boxes}) == 1 and len({box.yMax() for box in boxes}) == 1,
                 "south edges at " + ", ".join(f"{um(box.yMin()):.2f}" for box in boxes) + " um")
    order = [inst.getName() for inst in sorted(partitions, key=lambda inst: inst.getBBox().xMin())]
    report.check("partition order", order == PARTITIONS, f"west to east {', '.join(order)}")
    orients = {inst.getOrient() for inst in partitions}
    report.check("partition orientation", len(orients) == 1, f"{', '.join(sorted(orients))}")
    ordered = sorted(boxes, key=lambda box: box.xMin())
    channels = [um(east.xMin() - west.xMax()) for west, east in zip(ordered, ordered[1:])]
    report.check("channels", all(0 < width <= args.channel for width in channels),
                 f"{', '.join(f'{width:.2f}' for width in channels)} um, plan at most {args.channel:.0f}")
    corridor = um(core.yMax() - max(box.yMax() for box in boxes))
    report.check("corridor", abs(corridor - args.corridor) <= args.corridor_tolerance,
                 f"{corridor:.2f} um from the partitions to the core's north edge, "
                 f"{um(die.yMax() - max(box.yMax() for box in boxes)):.2f} um to the die's, "
                 f"plan {args.corridor:.0f} +- {args.corridor_tolerance:.0f} um to the core")

    # The top's own cells, by region
    bottom = min(box.yMin() for box in boxes)
    top = max(box.yMax() for box in boxes)
    strip_area = um(core.dx()) * um(bottom - core.yMin())
    counts = {"strip": 0, "channel": 0, "corridor": 0, "partition": 0, "outside": 0, "unplaced": 0}
    found = {key: [] for key in counts}
    strip_cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller():
            continue
        if not inst.isPlaced():
            region = "unplaced"
        else:
            box = inst.getBBox()
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
            if any(overlaps(box, partition) for partition in boxes):
                region = "partition"
            elif not (core.xMin() <= x <= core.xMax() and core.yMin() <= y <= core.yMax()):
                region = "outside"
            elif y < bottom:
                region = "strip"
                strip_cells += master.getWidth() * master.getHeight() / micron ** 2
            elif y > top:
                region = "corridor"
            else:
                region = "channel"
        counts[region] += 1
        found[region].append(inst.getName())
    wrong = counts["partition"] + counts["outside"] + counts["unplaced"]
    first = next((found[key][0] for key in ("partition", "outside", "unplaced") if found[key]), None)
    report.check("top cells", wrong == 0 and counts["strip"] > 0,
                 f"{counts['strip']} in the south strip, {counts['channel']} in the channels, "
                 f"{counts['corridor']} in the corridor, {counts['partition']} on a partition, "
                 f"{counts['outside']} outside the core, {counts['unplaced']} unplaced"
                 + (f", first wrong {first}" if first else ""))
    for region, place in (("channel", "channels"), ("corridor", "corridor")):
        if found[region]:
            print(f"note: {counts[region]} cells in the {place}, first {', '.join(found[region][:5])}")
    utilization = 100 * strip_cells / strip_area
    limit = args.strip_utilization or 100 * float(settings["PLACE_DENSITY"])
    report.check("strip utilization", 0 < utilization <= limit,
                 f"{utilization:.1f}% ({strip_cells:.0f} um2 cells over {um(core.dx()):.1f} x {um(bottom - core.yMin()):.1f} um),"
                 f" at most {limit:.0f}%")

    # Pin sides
    middle, half = (die.xMin() + die.xMax()) / 2, die.dx() * args.centre / 200
    misplaced = []
    checked = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        port = name.split("[")[0]
        antenna = re.match(r"ant(\d)_", name)
        if antenna:
            partition = boxes[int(antenna.group(1))]
            rule = ("north", partition.xMin(), partition.xMax())
        elif name.startswith(("lte_", "gsm_")):
            rule = ("south", middle - half, middle + half)
        elif port in APB_PORTS or port in TAP_PORTS or name.startswith("tap_"):
            rule = ("west", die.yMin(), die.yMax())
        else:
            continue
        checked += 1
        pins = [bpin for bpin in bterm.getBPins() if bpin.getPlacementStatus() != "NONE"]
        for box in [bpin.getBBox() for bpin in pins] or [None]:
            if box is None:
                misplaced.append(f"{name} unplaced")
                continue
            side, low, high = rule
            along = (box.xMin() + box.xMax()) / 2 if side != "west" else (box.yMin() + box.yMax()) / 2
            if edge_of(box, die) != side or not low <= along <= high:
                misplaced.append(f"{name} {edge_of(box, die)} at {um(box.xMin()):.1f}, {um(box.yMin()):.1f}")
    report.check("pin sides", checked > 0 and not misplaced,
                 f"{checked} ports: ant<N>_* north above u_ant<N>, lte_* and gsm_* south in the middle {args.centre:.0f}%,"
                 f" APB and TAP west" + (f"; wrong: {', '.join(misplaced[:6])}" if misplaced else ""))

    # Routing layers, TopMetal2 for power only
    allowed = LAYERS[:LAYERS.index("TopMetal1") + 1]
    configured = [settings.get(key) for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V")]
    on_top_metal = set()
    routed = 0
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        if not supply:
            layers = signal_layers(net)
            routed += bool(layers)
            if "TopMetal2" in layers:
                on_top_metal.add(net.getName())
            for bterm in net.getBTerms():
                for bpin in bterm.getBPins():
                    if any(box.getTechLayer().getName() == "TopMetal2" for box in bpin.getBoxes()):
                        on_top_metal.add(net.getName())
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not supply and wire.getTechLayer().getName() == "TopMetal2":
                    on_top_metal.add(net.getName())
    report.check("routing layers", all(layer in allowed for layer in configured) and not on_top_metal,
                 f"signals on {configured[0]} to {configured[1]}, pins on {configured[2]} and {configured[3]}, "
                 f"{routed} nets routed, {len(on_top_metal)} signal nets on TopMetal2"
                 + (f", first {sorted(on_top_metal)[0]}" if on_top_metal else ""))

    # Supply taps of the core ring, three north and two south a rail, each on
    # a TopMetal2 strap of its net
    try:
        sources = tomllib.load(open(args.signoff, "rb")).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        sources = {}
        print(f"note: cannot read {args.signoff}: {error}")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        taps = sources.get(name, [])
        straps = [wire for swire in (net.getSWires() if net else []) for wire in swire.getWires()
                  if not wire.isVia() and wire.getTechLayer().getName() == "TopMetal2"]
        faults = []
        north = south = 0
        for tap in taps:
            if len(tap) != 3 or tap[0] != "TopMetal2":
                faults.append(f"{tap} is not on TopMetal2")
                continue
            x, y = int(round(tap[1] * micron)), int(round(tap[2] * micron))
            if not any(wire.xMin() <= x <= wire.xMax() and wire.yMin() <= y <= wire.yMax() for wire in straps):
                faults.append(f"({tap[1]}, {tap[2]}) on no {name} strap")
            north += y >= top
            south += y <= bottom
        report.check(f"taps {name}", len(taps) == 5 and north == 3 and south == 2 and not faults,
                     f"{len(taps)} taps in the sign-off configuration, {north} north and {south} south of the partitions, "
                     f"{len(straps)} TopMetal2 straps" + (f"; {faults[0]}" if faults else ""))


def read_power_sources(path, parents=()):
    """[power] sources of a sign-off configuration and of the files that it includes, by net."""
    if os.path.abspath(path) in parents:
        raise ValueError(f"{path} includes itself")
    with open(path, "rb") as file:
        config = tomllib.load(file)
    included = config.get("include", [])
    tables = [(other, read_power_sources(other, (*parents, os.path.abspath(path))))
              for other in ([included] if isinstance(included, str) else included)]
    tables.append((path, config.get("power", {}).get("sources", {})))
    sources = {}
    for source, table in tables:
        for net, points in table.items():
            if net in sources and sources[net] != points:
                raise ValueError(f"{source}: power.sources.{net} is already set, to other points, by an included file")
            sources[net] = points
    return sources


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def meets(a, b):
    """Rectangles that share area, an edge or a corner."""
    return a[0] <= b[2] and a[2] >= b[0] and a[1] <= b[3] and a[3] >= b[1]


def crosses(a, b):
    """Rectangles that share area."""
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def within(a, b):
    return b[0] <= a[0] and a[2] <= b[2] and b[1] <= a[1] and a[3] <= b[3]


def supply_metal(net):
    """TopMetal2 shapes of a supply net's special wires: the wires, and the via enclosures on the layer."""
    wires, vias = [], []
    enclosures = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                if box.getTechLayer().getName() == SUPPLY_LAYER:
                    wires.append(rect(box))
                continue
            via = box.getBlockVia() or box.getTechVia()
            if via.getName() not in enclosures:
                enclosures[via.getName()] = [rect(shape) for shape in via.getBoxes()
                                             if shape.getTechLayer() and shape.getTechLayer().getName() == SUPPLY_LAYER]
            x, y = box.getViaXY()
            vias.extend((x + a, y + b, x + c, y + d) for a, b, c, d in enclosures[via.getName()])
    return wires, vias


def supply_pins(block, name):
    """Pins of a supply port, each as its shapes (layer name, rectangle)."""
    bterm = block.findBTerm(name)
    return [[(box.getTechLayer().getName() if box.getTechLayer() else "no layer", rect(box)) for box in bpin.getBoxes()]
            for bpin in (bterm.getBPins() if bterm else [])]


def north_vss_shape(block, fault):
    """The westernmost north VSS pin shape, with its pin: (pin, box)."""
    die = rect(block.getDieArea())
    bterm = block.findBTerm("VSS")
    north = sorted(((box.xMin(), index, bpin, box) for index, bpin in enumerate(bterm.getBPins() if bterm else [])
                    for box in bpin.getBoxes() if box.yMax() == die[3]), key=lambda entry: entry[:2])
    if not north:
        sys.exit(f"cannot make the fault {fault}: no VSS pin shape at the north edge")
    return north[0][2], north[0][3]


def north_edge_strap(block, name, fault):
    """The TopMetal2 strap of a net nearest the north edge, as the rectangle of its first piece."""
    core = rect(block.getCoreArea())
    net = block.findNet(name)
    straps = [wire for wire in (supply_metal(net)[0] if net else []) if within(wire, core)]
    if not straps:
        sys.exit(f"cannot make the fault {fault}: no {name} {SUPPLY_LAYER} strap")
    return max(straps, key=lambda wire: (wire[3], -wire[0]))


def break_supply(block, fault, args):
    """A deliberate fault in the released top's supply pins, made in memory, that the check must catch.

    vss_pin_behind_strap: the westernmost north VSS pin shape goes back to
    where 1.0 had its tap (the VSS point of the 1.0 sign-off configuration
    nearest it), onto the VSS strap nearest the north edge: on the core side
    of the VDD edge strap, away from the edge.

    vdd_strap_over_vss_pin: a VDD TopMetal2 wire, as wide as the VDD edge
    strap, lies across the westernmost north VSS pin shape at the north
    edge, reaching one strap width past each side of the shape: a strap of
    the other rail left in front of the pin.

    vss_stub_short: the VSS stub under the westernmost north VSS pin shape
    ends at the foot of the pin shape, above the VDD edge strap, so that it
    no longer reaches the VSS strap below.
    """
    if fault not in SUPPLY_FAULTS:
        sys.exit(f"unknown fault {fault}")
    micron = block.getDbUnitsPerMicron()
    die, core = rect(block.getDieArea()), rect(block.getCoreArea())
    layer = block.getDataBase().getTech().findLayer(SUPPLY_LAYER)
    bpin, box = north_vss_shape(block, fault)
    shape = rect(box)

    def span(piece):
        return (f"x {piece[0] / micron:.2f} to {piece[2] / micron:.2f}, "
                f"y {piece[1] / micron:.2f} to {piece[3] / micron:.2f} um")

    if fault == "vdd_strap_over_vss_pin":
        strap = north_edge_strap(block, "VDD", fault)
        width = strap[3] - strap[1]
        piece = (shape[0] - width, die[3] - width, shape[2] + width, die[3])
        swire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
        odb.dbSBox_create(swire, layer, *piece, "STRIPE")
        print(f"note: supply pins broken on purpose ({fault}): VDD {SUPPLY_LAYER} wire {span(piece)} "
              f"across the VSS pin shape {span(shape)}")
        return

    if fault == "vss_stub_short":
        edge_strap = north_edge_strap(block, "VDD", fault)
        if shape[1] < edge_strap[3]:
            sys.exit(f"cannot make the fault {fault}: the VSS pin shape {span(shape)} reaches down into "
                     f"the VDD edge strap {span(edge_strap)}")
        own = [wire for wire in supply_metal(block.findNet("VSS"))[0] if within(wire, core)]
        stubs = [(swire, wire) for swire in block.findNet("VSS").getSWires() for wire in swire.getWires()
                 if not wire.isVia() and wire.getTechLayer().getName() == SUPPLY_LAYER
                 and within(shape, rect(wire)) and any(crosses(rect(wire), strap) for strap in own)]
        if not stubs:
            sys.exit(f"cannot make the fault {fault}: no VSS stub to a VSS strap under the VSS pin shape {span(shape)}")
        for swire, wire in stubs:
            before = rect(wire)
            after = (before[0], shape[1], before[2], before[3])
            kind = wire.getWireShapeType()
            odb.dbSBox_destroy(wire)
            odb.dbSBox_create(swire, layer, *after, kind)
            print(f"note: supply pins broken on purpose ({fault}): VSS stub {span(before)} cut to {span(after)}, "
                  f"above the VDD edge strap at y {edge_strap[1] / micron:.2f} to {edge_strap[3] / micron:.2f} um")
        return

    bterm = block.findBTerm("VSS")
    moved = shape
    centre = (moved[0] + moved[2]) / 2
    taps = [tap for tap in read_power_sources(args.signoff).get("VSS", [])
            if tap[2] * micron > (die[1] + die[3]) / 2]
    if not taps:
        sys.exit(f"cannot make the fault {fault}: no north VSS point in {args.signoff}")
    tap = min(taps, key=lambda tap: abs(tap[1] * micron - centre))
    x = round(tap[1] * micron)
    straps = [wire for wire in supply_metal(block.findNet("VSS"))[0] if within(wire, core) and wire[0] <= x <= wire[2]]
    if not straps:
        sys.exit(f"cannot make the fault {fault}: no VSS strap at x {tap[1]}")
    strap = max(straps, key=lambda wire: wire[3])
    width = moved[2] - moved[0]
    place = (x - width // 2, strap[1], x - width // 2 + width, strap[3])
    # The pin is made again with the one shape moved
    shapes = [(piece.getTechLayer(), rect(piece)) for piece in bpin.getBoxes()]
    status = bpin.getPlacementStatus()
    odb.dbBPin_destroy(bpin)
    again = odb.dbBPin_create(bterm)
    for piece_layer, piece in shapes:
        odb.dbBox_create(again, piece_layer, *(place if piece == moved else piece))
    again.setPlacementStatus(status)
    print(f"note: supply pins broken on purpose ({fault}): VSS pin shape {span(moved)} moved to {span(place)}")


def check_supply(block, args, report):
    """Supply pins of the released top: ten taps of the core ring on TopMetal2 at the die edge."""
    micron = block.getDbUnitsPerMicron()
    die, core = rect(block.getDieArea()), rect(block.getCoreArea())
    window = round(args.tap_window * micron)

    def um(value):
        return value / micron

    def span(shape):
        return f"x {um(shape[0]):.2f} to {um(shape[2]):.2f}, y {um(shape[1]):.2f} to {um(shape[3]):.2f}"

    def edge(shape):
        north, south = shape[3] == die[3], shape[1] == die[1]
        return "north" if north and not south else "south" if south and not north else "none"

    def other(name):
        return next(rail for rail in SUPPLY_NETS if rail != name)

    # Ports: five pins a rail, three at the north edge and two at the south,
    # all on TopMetal2
    wanted = {side: sum(tap[0] == side for tap in SUPPLY_TAPS) for side in ("north", "south")}
    pins = {}
    for name, use in SUPPLY_NETS.items():
        bterm, net = block.findBTerm(name), block.findNet(name)
        pins[name] = supply_pins(block, name)
        if bterm is None or net is None or bterm.getNet() is None or bterm.getNet().getName() != name:
            report.check(f"supply pins {name}", False, f"no port {name} on a net {name}")
            continue
        sides = {"north": 0, "south": 0, "elsewhere": 0}
        layers = set()
        faults = []
        for bpin, shapes in zip(bterm.getBPins(), pins[name]):
            edges = {edge(shape) for _, shape in shapes}
            side = edges.pop() if len(edges) == 1 and "none" not in edges else "elsewhere"
            sides[side] += 1
            layers.update(layer for layer, _ in shapes)
            if side == "elsewhere":
                faults.append(f"a pin not at one edge, its first shape {span(shapes[0][1])}" if shapes
                              else "a pin without shapes")
            if bpin.getPlacementStatus() in ("NONE", "UNPLACED"):
                faults.append(f"a pin {bpin.getPlacementStatus()}")
        count = len(pins[name])
        report.check(f"supply pins {name}",
                     bterm.getSigType() == use and count == len(SUPPLY_TAPS) and sides["north"] == wanted["north"]
                     and sides["south"] == wanted["south"] and layers == {SUPPLY_LAYER} and not faults,
                     f"port of use {bterm.getSigType()} with {count} pins: {sides['north']} at the north edge, "
                     f"{sides['south']} at the south, {sides['elsewhere']} elsewhere; "
                     f"{sum(map(len, pins[name]))} shapes on {', '.join(sorted(layers)) or 'no layer'}; "
                     f"plan {use}, {wanted['north']} north and {wanted['south']} south on {SUPPLY_LAYER}"
                     + (f"; {faults[0]}" if faults else ""))

    # Tap positions: one pin of each rail near each, every shape at the edge
    for side, numerator, denominator in SUPPLY_TAPS:
        x = die[0] + (die[2] - die[0]) * numerator / denominator
        found, faults = [], []
        for name in SUPPLY_NETS:
            near = [shapes for shapes in pins[name]
                    if shapes and all(x - window <= shape[0] and shape[2] <= x + window for _, shape in shapes)]
            if len(near) != 1:
                faults.append(f"{len(near)} {name} pins within {args.tap_window:.0f} um")
                continue
            found.append(f"{name} pin x " + " and ".join(f"{um(shape[0]):.2f} to {um(shape[2]):.2f}"
                                                         for _, shape in near[0]))
            faults.extend(f"{name} shape {span(shape)} does not touch the {side} edge"
                          for _, shape in near[0] if edge(shape) != side)
        report.check(f"supply tap {side} {numerator}/{denominator}", not faults,
                     f"x {um(x):.2f} um: {', '.join(found) or 'no pin'}"
                     + (f"; {'; '.join(faults)}" if faults else f", every shape at the {side} edge, "
                        f"within {args.tap_window:.0f} um"))

    # Clearance: no metal of the other rail between a pin shape and its edge,
    # nor on the pin shape
    metal = {}
    for name in SUPPLY_NETS:
        net = block.findNet(name)
        metal[name] = supply_metal(net) if net else ([], [])
    for name in SUPPLY_NETS:
        rival = other(name)
        theirs = (metal[rival][0] + metal[rival][1]
                  + [shape for shapes in pins[rival] for layer, shape in shapes if layer == SUPPLY_LAYER])
        behind, touched = [], []
        count = 0
        for shapes in pins[name]:
            for layer, shape in shapes:
                if layer != SUPPLY_LAYER:
                    continue
                count += 1
                north = shape[1] + shape[3] > die[1] + die[3]
                gap = (shape[0], shape[3], shape[2], die[3]) if north else (shape[0], die[1], shape[2], shape[1])
                between = [piece for piece in theirs if crosses(gap, piece)]
                if between:
                    behind.append(f"{rival} {span(between[0])} between {name} shape {span(shape)} and the "
                                  f"{'north' if north else 'south'} edge")
                on = [piece for piece in theirs if meets(shape, piece)]
                if on:
                    touched.append(f"{rival} {span(on[0])} on {name} shape {span(shape)}")
        report.check(f"supply clearance {name}", count > 0 and not behind and not touched,
                     f"{count} {name} pin shapes on {SUPPLY_LAYER}: {len(behind)} with {rival} {SUPPLY_LAYER} between "
                     f"it and its edge, {len(touched)} touched by {rival} {SUPPLY_LAYER} "
                     f"({len(metal[rival][0])} wires, {len(metal[rival][1])} via enclosures and the pins)"
                     + "".join(f"; {fault}" for fault in (behind + touched)[:2]))

    # Each pin shape on a stub of its net that overlaps a strap of its net
    for name in SUPPLY_NETS:
        wires = metal[name][0]
        straps = [wire for wire in wires if within(wire, core)]
        faults = []
        reached = set()
        count = 0
        for shapes in pins[name]:
            for layer, shape in shapes:
                if layer != SUPPLY_LAYER:
                    continue
                count += 1
                stubs = [wire for wire in wires if within(shape, wire)]
                held = [strap for stub in stubs for strap in straps if stub == strap or crosses(stub, strap)]
                if not stubs:
                    faults.append(f"shape {span(shape)} lies on no {name} {SUPPLY_LAYER} wire")
                elif not held:
                    faults.append(f"the stub under shape {span(shape)} overlaps no {name} strap")
                reached.update(f"{um(strap[1]):.2f}" for strap in held)
        report.check(f"supply straps {name}", count > 0 and not faults,
                     f"{count - len(faults)} of {count} {name} pin shapes on a stub that overlaps a {name} "
                     f"{SUPPLY_LAYER} strap, straps at y {', '.join(sorted(reached, key=float)) or 'none'} um"
                     + (f"; {faults[0]}" if faults else ""))

    # Feed points of the sign-off configuration: one in each pin shape
    try:
        sources, problem = read_power_sources(args.supply_signoff), None
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        sources, problem = {}, f"cannot read {args.supply_signoff}: {error}"
    for name in SUPPLY_NETS:
        points = sources.get(name)
        shapes = [shape for pin in pins[name] for layer, shape in pin if layer == SUPPLY_LAYER]
        if not points:
            report.check(f"supply sources {name}", False, problem or f"no [power] sources.{name} in {args.supply_signoff}")
            continue
        held = [0] * len(shapes)
        faults = []
        for point in points:
            if not (isinstance(point, list) and len(point) == 3 and point[0] == SUPPLY_LAYER
                    and all(isinstance(value, (int, float)) for value in point[1:])):
                faults.append(f"{point} is not a point on {SUPPLY_LAYER}")
                continue
            x, y = round(point[1] * micron), round(point[2] * micron)
            holders = [index for index, shape in enumerate(shapes) if shape[0] <= x <= shape[2] and shape[1] <= y <= shape[3]]
            if not holders:
                faults.append(f"({point[1]}, {point[2]}) in no {name} pin shape")
            for index in holders:
                held[index] += 1
        faults.extend(f"{name} shape {span(shape)} holds {number} points"
                      for shape, number in zip(shapes, held) if number != 1)
        report.check(f"supply sources {name}", bool(shapes) and not faults,
                     f"{len(points)} points in {args.supply_signoff}, {held.count(1)} of {len(shapes)} {name} pin shapes "
                     f"hold one" + (f"; {faults[0]}" if faults else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--utilization", type=float, help="target in percent; default UTILIZATION_TARGET of the config")
    parser.add_argument("--below", type=float, default=6.0,
                        help="points below the target allowed before the tree and timing repair")
    parser.add_argument("--above", type=float, default=2.0)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--break", dest="fault")
    parser.add_argument("--top", action="store_true", help="check the top instead of the partition")
    parser.add_argument("--signoff", default="signoff/rxfe_top.toml", help="top: the sign-off configuration with the taps")
    parser.add_argument("--channel", type=float, default=40.0, help="top: widest channel in um")
    parser.add_argument("--corridor", type=float, default=40.0, help="top: corridor in um")
    parser.add_argument("--corridor-tolerance", type=float, default=2.0)
    parser.add_argument("--centre", type=float, default=30.0,
                        help="top: share of the die width in percent, about its middle, for the stream pins")
    parser.add_argument("--strip-utilization", type=float, help="top: ceiling in percent; default PLACE_DENSITY")
    parser.add_argument("--supply-database",
                        help="top: also check the supply pins of this database, the released top after the ECO")
    parser.add_argument("--supply-signoff", default="signoff/rxfe_top_eco.toml",
                        help="top: the released top's sign-off configuration with the feed points")
    parser.add_argument("--tap-window", type=float, default=100.0,
                        help="top: farthest a supply pin shape may lie from its tap position, in um along the edge")
    args = parser.parse_args()
    if args.supply_database and not args.top:
        parser.error("--supply-database needs --top")
    if args.fault in SUPPLY_FAULTS and not args.supply_database:
        parser.error(f"the fault {args.fault} needs --supply-database")

    settings = read_settings(args.config)

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    if args.fault and args.fault not in SUPPLY_FAULTS:
        break_floorplan(block, args.fault)
    report = Report()
    if args.top:
        check_top(block, settings, args, report)
        if args.supply_database:
            supply = None
            if os.path.isfile(args.supply_database):
                database = odb.dbDatabase.create()
                odb.read_db(database, args.supply_database)
                supply = database.getChip().getBlock() if database.getChip() else None
            if supply is None:
                report.check("supply database", False, f"cannot read {args.supply_database}")
            else:
                if args.fault in SUPPLY_FAULTS:
                    break_supply(supply, args.fault, args)
                check_supply(supply, args, report)
        print(f"{'top floorplan check passed' if not report.failures else f'{report.failures} top floorplan checks failed'}")
        sys.exit(1 if report.failures else 0)

    halo_um = read_halo(args.config.replace("config.mk", "setup.tcl"))
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()

    # Utilization: cells and SRAMs over the core
    core_area = core.dx() * core.dy() / micron ** 2
    cell_area = macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / micron ** 2
        if master.isBlock():
            macro_area += area
        elif not master.isFiller():
            cell_area += area
    utilization = 100 * (cell_area + macro_area) / core_area
    target = args.utilization or float(settings["UTILIZATION_TARGET"])
    low, high = target - args.below, target + args.above
    report.check("utilization", low <= utilization <= high,
                 f"{utilization:.1f}% ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 SRAM, "
                 f"{core.dx() / micron:.1f} x {core.dy() / micron:.1f} um core), allowed {low:.0f} to {high:.0f}%")
    ratio = core.dx() / core.dy()
    report.check("aspect", abs(ratio - 1.5) < 0.02, f"core width over height {ratio:.3f}, plan 1.5")

    # SRAM column, orientation and halos
    srams = {role: find_sram(block, master, part) for role, master, part, _ in SRAMS}
    for role, master, part, facing in SRAMS:
        inst = srams[role]
        if inst is None:
            report.check(f"sram {role}", False, f"no single {master} named *{part}*")
            continue
        box = inst.getBBox()
        report.check(f"sram {role} west", box.xMin() == core.xMin(),
                     f"{inst.getName()} at x {box.xMin() / micron:.2f}, core edge {core.xMin() / micron:.2f}")
        side = pin_side(inst)
        report.check(f"sram {role} pins", side == facing, f"{inst.getName()} {inst.getOrient()}, pins {side}, plan {facing}")
        halo = int(halo_um * micron)
        intruders = [other.getName() for other in block.getInsts()
                     if not other.getMaster().isBlock() and overlaps(box, other.getBBox(), halo)]
        report.check(f"sram {role} halo", not intruders,
                     f"{len(intruders)} cells within {halo_um} um" + (f", first {intruders[0]}" if intruders else ""))
    if all(srams.values()):
        heights = [srams[role].getBBox().yMin() for role in ("reorder", "odd", "even")]
        report.check("sram column", heights == sorted(heights) and heights[0] == core.yMin(),
                     "from the south: 512x64, odd 64x64, even 64x64, the first on the core's south edge")

    # Pin sides
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge = {"INPUT": die.yMax(), "OUTPUT": die.yMin()}.get(bterm.getIoType())
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            if edge is None or not box.yMin() <= edge <= box.yMax():
                misplaced.append(bterm.getName())
    report.check("pin sides", not misplaced,
                 "inputs north, outputs south" + (f"; wrong: {', '.join(misplaced[:8])}" if misplaced else ""))

    # Scan chains
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().findMTerm("SCD") and inst.getMaster().findMTerm("SCE")]
    chained = set()
    lengths = []
    faults = []
    for chain in range(args.chains):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        length = 0
        while net is not None:
            loads = scan_loads(net)
            if len(loads) != 1:
                faults.append(f"chain {chain} forks or stops after {length} flops at {net.getName()}")
                break
            kind, target = loads[0]
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {target}")
                break
            if target.getName() in chained:
                faults.append(f"chain {chain} loops at {target.getName()}")
                break
            chained.add(target.getName())
            length += 1
            if clock_root(target) != args.clock:
                faults.append(f"{target.getName()} is not clocked by {args.clock}")
            if enable_root(target.findITerm("SCE").getNet()) != "scan_en":
                faults.append(f"{target.getName()} is not enabled by scan_en")
            net = target.findITerm("Q").getNet()
        lengths.append(length)
    missing = len(flops) - len(chained)
    report.check("scan chains", not faults and missing == 0,
                 f"{args.chains} chains of {min(lengths)} to {max(lengths)} flops, {missing} of {len(flops)} flops left out"
                 + (f"; {faults[0]}" if faults else ""))

    # Routing and grid layers
    low_layer = settings.get("MIN_ROUTING_LAYER")
    high_layer = settings.get("MAX_ROUTING_LAYER")
    allowed = LAYERS[:LAYERS.index("TopMetal1") + 1]
    report.check("routing layers", low_layer in allowed and high_layer in allowed
                 and allowed.index(low_layer) <= allowed.index(high_layer),
                 f"signals on {low_layer} to {high_layer}, plan within Metal1 to TopMetal1")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        layers = set()
        crossing = set()
        for swire in net.getSWires() if net else []:
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer().getName()
                layers.add(layer)
                if layer == "Metal5":
                    for role, inst in srams.items():
                        if inst and overlaps(wire, inst.getBBox()):
                            crossing.add(role)
        pins = {box.getTechLayer().getName() for bterm in (net.getBTerms() if net else [])
                for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        report.check(f"grid {name}", layers == {"Metal1", "Metal5", "TopMetal1"} and pins == {"TopMetal1"}
                     and crossing == set(srams),
                     f"straps on {', '.join(sorted(layers))}, pins on {', '.join(sorted(pins))}, "
                     f"Metal5 over {len(crossing)} of {len(srams)} SRAMs")

    print(f"{'floorplan check passed' if not report.failures else f'{report.failures} floorplan checks failed'}")
    sys.exit(1 if report.failures else 0)


main()
