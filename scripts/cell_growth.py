# Cell growth of a partition run by stage and kind of cell

import argparse
import collections
import re
import sys

import odb

RESULTS = "build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base"
STAGES = ["1_synth", "2_floorplan", "3_3_place_gp", "3_4_place_resized", "3_place",
          "4_cts", "5_1_grt", "5_route_routed", "5_route", "6_final"]

# Kinds by instance name first, then by master
NAME_KINDS = [
    (r"^clkbuf_|^clkinv_|^eco_clock_", "clock tree buffers"),
    (r"^clkload", "clock load cells"),
    (r"^delaybuf_", "clock delay buffers"),
    (r"^hold\d", "hold cells"),
    (r"^(fanout|wire|max_cap|load_slew|max_length)\d", "repair_design buffers"),
    (r"^(input|output)\d", "port buffers"),
    (r"^(rebuffer|split)\d", "repair_timing buffers"),
    (r"^clone\d", "repair_timing clones"),
    (r"^eco_drive_", "ECO driver buffers"),
    (r"^rxfe_sram_buf_", "SRAM output buffers"),
]
MASTER_KINDS = [
    (r"^sg13g2_fill_|^sg13g2_decap_", "fill"),
    (r"tap", "tap"),
    (r"^sg13g2_antenna", "antenna diodes"),
    (r"^sg13g2_tie(hi|lo)", "tie cells"),
    (r"^sg13g2_s?lgcp", "clock gates"),
    (r"^sg13g2_s?df|^sg13g2_dl[hl]", "flops and latches"),
    (r"^sg13g2_(buf|dlygate)", "synthesis buffers"),
]
NOT_COUNTED = {"fill", "tap", "macro"}
TRACED = {"repair_design buffers", "repair_timing buffers", "hold cells", "ECO driver buffers",
          "clock tree buffers", "SRAM output buffers"}


def kind_of(name, master):
    if master.isBlock():
        return "macro"
    for pattern, kind in NAME_KINDS:
        if re.search(pattern, name):
            return kind
    for pattern, kind in MASTER_KINDS:
        if re.search(pattern, master.getName()):
            return kind
    return "logic"


def area_of(master, micron):
    return master.getWidth() * master.getHeight() / micron / micron


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def snapshot(db):
    micron = db.getTech().getDbUnitsPerMicron()
    cells = {}
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        cells[inst.getName()] = (master.getName(), kind_of(inst.getName(), master), area_of(master, micron))
    return cells


# Units as in flow/rxfe_antenna/fences.tcl: flops by name, other cells by the
# majority of their labelled neighbours over small signal nets
def label_units(block):
    unit = {}
    names = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getMaster().getType() == "CORE":
            names.append(inst.getName())
            found = re.match(r"(u_[^./]+)[./]", inst.getName())
            if found:
                unit[inst.getName()] = found.group(1)
    skip = {"CLK", "GCLK", "RESET_B", "SET_B", "SCE", "SCD"}
    neighbours = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        iterms = net.getITerms()
        if len(iterms) < 2 or len(iterms) > 40:
            continue
        if any(iterm.getMTerm().getName() in skip for iterm in iterms):
            continue
        members = [iterm.getInst().getName() for iterm in iterms]
        for name in members:
            neighbours[name].extend(other for other in members if other != name)
    for _ in range(30):
        found = {}
        for name in names:
            if name in unit or name not in neighbours:
                continue
            votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
    return unit


def ports_of(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return (inputs[0] if inputs else None), (outputs[0] if outputs else None)


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Each new buffer is traced up through the other new buffers to the net of
# the first driver that is not one; the tree's sinks are the loads of its
# buffers that are not new buffers themselves
def buffer_trees(block, names, units, micron):
    trees = collections.defaultdict(lambda: {"buffers": [], "sinks": []})
    for name in names:
        inst = block.findInst(name)
        current = inst
        net = driver = None
        for _ in range(200):
            pin, _ = ports_of(current)
            net = pin.getNet() if pin else None
            driver = driver_of(net) if net else None
            if driver is None or driver.getInst().getName() not in names:
                break
            current = driver.getInst()
        if net is None:
            continue
        if driver is None:
            root, root_unit = "port " + net.getName(), "port"
        else:
            root = driver.getInst().getName() + "/" + driver.getMTerm().getName()
            root_unit = units.get(driver.getInst().getName(), "?")
        trees[(net.getName(), root, root_unit)]["buffers"].append(inst)
    for tree in trees.values():
        members = {inst.getName() for inst in tree["buffers"]}
        for inst in tree["buffers"]:
            _, out = ports_of(inst)
            if out is None or out.getNet() is None:
                continue
            for iterm in out.getNet().getITerms():
                if iterm.isInputSignal() and iterm.getInst().getName() not in members:
                    box = iterm.getInst().getBBox()
                    tree["sinks"].append((iterm.getMTerm().getName(), (box.xMin() + box.xMax()) / 2 / micron,
                                          (box.yMin() + box.yMax()) / 2 / micron))
            tree["sinks"].extend(("port", None, None) for _ in out.getNet().getBTerms())
    return trees


# What a buffer tree is for, from its sinks
def tree_class(tree):
    pins = collections.Counter(pin for pin, _, _ in tree["sinks"])
    count = len(tree["sinks"])
    if count and pins["SCE"] * 2 >= count:
        return "scan enable"
    if count and pins["RESET_B"] * 2 >= count:
        return "reset"
    if count > 64:
        return "fanout over 64"
    if count > 8:
        return "fanout 9 to 64"
    return "8 sinks or fewer"


def print_kinds(stages, snapshots):
    kinds = sorted({kind for cells in snapshots.values() for _, kind, _ in cells.values()})
    print("cells by kind at each stage (count, um2)")
    print("%-24s" % "kind" + "".join("%22s" % stage for stage in stages))
    for kind in kinds + ["counted"]:
        row = []
        for stage in stages:
            if kind == "counted":
                areas = [area for _, k, area in snapshots[stage].values() if k not in NOT_COUNTED]
            else:
                areas = [area for _, k, area in snapshots[stage].values() if k == kind]
            row.append("%8d %12.0f" % (len(areas), sum(areas)))
        print("%-24s" % kind + "".join("%22s" % cell for cell in row))


def print_changes(before, after, old, new):
    added = collections.defaultdict(lambda: [0, 0.0])
    removed = collections.defaultdict(lambda: [0, 0.0])
    resized = collections.defaultdict(lambda: [0, 0.0])
    swaps = collections.Counter()
    for name, (master, kind, area) in new.items():
        if name not in old:
            added[(kind, master)][0] += 1
            added[(kind, master)][1] += area
        elif old[name][0] != master:
            resized[kind][0] += 1
            resized[kind][1] += area - old[name][2]
            swaps[(old[name][0], master)] += 1
    for name, (master, kind, area) in old.items():
        if name not in new:
            removed[(kind, master)][0] += 1
            removed[(kind, master)][1] += area
    print(f"\n{before} -> {after}")
    for label, table in (("added", added), ("removed", removed)):
        for (kind, master), (count, area) in sorted(table.items()):
            print(f"  {label:8s} {kind:24s} {master:32s} {count:7d} {area:11.1f}")
    for kind, (count, delta) in sorted(resized.items()):
        print(f"  resized  {kind:24s} {'':32s} {count:7d} {delta:+11.1f}")
    for (was, now), count in swaps.most_common(8):
        print(f"    {was} -> {now}: {count}")


def print_trees(stage, db, names, top):
    block = db.getChip().getBlock()
    micron = db.getTech().getDbUnitsPerMicron()
    trees = buffer_trees(block, names, label_units(block), micron)
    print(f"\nbuffer trees added in {stage}: {len(trees)} nets, {len(names)} cells")

    # By unit of the root driver
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0])
    by_class = collections.defaultdict(lambda: [0, 0.0, 0])
    for (net, root, root_unit), tree in trees.items():
        first = tree["buffers"][0]
        kind = kind_of(first.getName(), first.getMaster())
        area = sum(area_of(inst.getMaster(), micron) for inst in tree["buffers"])
        for table, key in ((by_unit, (root_unit, kind)), (by_class, (kind, tree_class(tree)))):
            table[key][0] += len(tree["buffers"])
            table[key][1] += area
            table[key][2] += 1
    for (unit, kind), (count, area, nets) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        print(f"  {unit:16s} {kind:24s} {nets:6d} nets {count:6d} cells {area:10.1f} um2")

    # By what the tree drives
    for (kind, label), (count, area, nets) in sorted(by_class.items(), key=lambda item: -item[1][1]):
        if kind not in ("clock tree buffers", "hold cells"):
            print(f"  {kind:24s} {label:18s} {nets:6d} nets {count:6d} cells {area:10.1f} um2")

    print("  largest trees: net, root driver, unit, cells, sinks, sink box (um)")
    ranked = sorted(trees.items(), key=lambda item: -len(item[1]["buffers"]))
    for (net, root, root_unit), tree in ranked[:top]:
        xs = [x for _, x, _ in tree["sinks"] if x is not None]
        ys = [y for _, _, y in tree["sinks"] if y is not None]
        span = f"{max(xs) - min(xs):.0f} x {max(ys) - min(ys):.0f}" if xs else "-"
        print(f"    {net:40s} {root:44s} {root_unit:14s} {len(tree['buffers']):5d} {len(tree['sinks']):6d}  {span}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", default=RESULTS)
    parser.add_argument("--stages", default=",".join(STAGES))
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args(sys.argv[1:])
    stages = args.stages.split(",")

    snapshots = {stage: snapshot(load(f"{args.results}/{stage}.odb")) for stage in stages}
    print_kinds(stages, snapshots)
    for before, after in zip(stages, stages[1:]):
        print_changes(before, after, snapshots[before], snapshots[after])

    # Buffer trees of each stage that adds any
    for before, after in zip(stages, stages[1:]):
        names = {name for name, (_, kind, _) in snapshots[after].items()
                 if name not in snapshots[before] and kind in TRACED}
        if names:
            print_trees(after, load(f"{args.results}/{after}.odb"), names, args.top)


main()
