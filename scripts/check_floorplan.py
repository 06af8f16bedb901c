"""Placed antenna partition, or with --top the placed top, against its floorplan targets.

Run inside OpenROAD: openroad -python -exit check_floorplan.py --database DB --config CONFIG [--top].
"""

import argparse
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
    args = parser.parse_args()

    settings = read_settings(args.config)

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    if args.fault:
        break_floorplan(block, args.fault)
    report = Report()
    if args.top:
        check_top(block, settings, args, report)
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
