"""Placed antenna partition against its floorplan and scan targets.

Run inside OpenROAD: openroad -python -exit check_floorplan.py --database DB --config CONFIG.
"""

import argparse
import re
import sys
from collections import deque

from openroad import Design, Tech

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Role, master, name part and the edge that its pins must face
SRAMS = [
    ("reorder", "RM_IHPSG13_1P_512x64_c2_bm_bist", "u_reorder_sram", "north"),
    ("odd", "RM_IHPSG13_1P_64x64_c2_bm_bist", "u_odd_sram", "north"),
    ("even", "RM_IHPSG13_1P_64x64_c2_bm_bist", "u_even_sram", "south"),
]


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
    args = parser.parse_args()

    settings = read_settings(args.config)
    halo_um = read_halo(args.config.replace("config.mk", "setup.tcl"))

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    if args.fault:
        break_floorplan(block, args.fault)
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    report = Report()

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
