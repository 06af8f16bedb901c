# Cells and macros of a routed database by RTL unit, for layout_image.py (run with openroad -python)
import argparse
import re

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("output")
parser.add_argument("--partition", action="append", default=[], help="routed database of a hardened block")
args = parser.parse_args()

UNIT = re.compile(r"(u_[^./]+)[./]")
SKIP_PINS = {"CLK", "GCLK", "RESET_B", "SET_B", "SCE", "SCD"}
LOGIC, CLOCK_TREE, PARTITION = 0, 1, 2


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, rect):
    scale = block.getDbUnitsPerMicron()
    return [rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale]


# Unit of every cell
# A cell whose name carries no unit takes the majority unit of its neighbours
# over signal nets, a round at a time, as the partition's fences do. Clock,
# reset and scan nets and nets of more than 40 pins are left out, because
# they would join every unit that they reach.
def label_cells(block, cells):
    unit_of = {}
    for inst in cells:
        match = UNIT.match(inst.getName())
        if match:
            unit_of[inst.getId()] = match.group(1)

    neighbours = {}
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        iterms = net.getITerms()
        if len(iterms) < 2 or len(iterms) > 40:
            continue
        if any(iterm.getMTerm().getName() in SKIP_PINS for iterm in iterms):
            continue
        members = [iterm.getInst().getId() for iterm in iterms]
        for member in members:
            neighbours.setdefault(member, []).extend(other for other in members if other != member)

    for _ in range(30):
        found = {}
        for member, others in neighbours.items():
            if member in unit_of:
                continue
            votes = {}
            for other in others:
                if other in unit_of:
                    votes[unit_of[other]] = votes.get(unit_of[other], 0) + 1
            if votes:
                found[member] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
        if not found:
            break
        unit_of.update(found)
    return unit_of


# Clock tree
# Buffers that the flow added on clock nets, and the clock tree's dummy
# loads. The clock gates keep the unit of their name.
def in_clock_tree(inst):
    if UNIT.match(inst.getName()):
        return False
    pins = [(iterm, iterm.getNet()) for iterm in inst.getITerms() if iterm.getNet()]
    signals = [(iterm, net) for iterm, net in pins if net.getSigType() in ("SIGNAL", "CLOCK")]
    clock = [net.getSigType() == "CLOCK" for iterm, net in signals]
    drives_clock = any(iterm.isOutputSignal() and net.getSigType() == "CLOCK" for iterm, net in signals)
    return drives_clock or (len(clock) > 0 and all(clock))


# Placement of a block's contents in a parent, by the instance's orientation
ORIENTATIONS = {
    "R0": lambda x, y, w, h: (x, y),
    "R90": lambda x, y, w, h: (h - y, x),
    "R180": lambda x, y, w, h: (w - x, h - y),
    "R270": lambda x, y, w, h: (y, w - x),
    "MX": lambda x, y, w, h: (x, h - y),
    "MY": lambda x, y, w, h: (w - x, y),
    "MXR90": lambda x, y, w, h: (y, x),
    "MYR90": lambda x, y, w, h: (h - y, w - x),
}


def place_boxes(boxes, inst_box, orientation, size):
    move = ORIENTATIONS[orientation]
    x0, y0 = move(boxes[:, 0], boxes[:, 1], *size)
    x1, y1 = move(boxes[:, 2], boxes[:, 3], *size)
    placed = numpy.stack([numpy.minimum(x0, x1), numpy.minimum(y0, y1), numpy.maximum(x0, x1), numpy.maximum(y0, y1)], 1)
    return placed + [inst_box[0], inst_box[1], inst_box[0], inst_box[1]]


block = read_block(args.database)
cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
unit_of = label_cells(block, cells)

units = sorted(set(unit_of.values()))
cell_box = [microns(block, inst.getBBox()) for inst in cells]
cell_unit = [units.index(unit_of[inst.getId()]) if inst.getId() in unit_of else -1 for inst in cells]
cell_kind = [CLOCK_TREE if in_clock_tree(inst) else LOGIC for inst in cells]

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_name = [inst.getName() for inst in macros]
macro_master = [inst.getMaster().getName() for inst in macros]
macro_box = [microns(block, inst.getBBox()) for inst in macros]
macro_partition = [False] * len(macros)

# Contents of the hardened blocks
for path in args.partition:
    partition = read_block(path)
    die = microns(partition, partition.getDieArea())
    origin = [die[0], die[1], die[0], die[1]]
    size = (die[2] - die[0], die[3] - die[1])
    inner_cells = numpy.array([microns(partition, inst.getBBox()) for inst in partition.getInsts()
                               if inst.getMaster().getType() == "CORE"]).reshape(-1, 4) - origin
    inner_macros = [inst for inst in partition.getInsts() if inst.getMaster().isBlock()]
    inner_boxes = numpy.array([microns(partition, inst.getBBox()) for inst in inner_macros]).reshape(-1, 4) - origin
    for index, inst in enumerate(macros):
        if macro_master[index] != partition.getName():
            continue
        macro_partition[index] = True
        orientation = inst.getOrient()
        cell_box.extend(place_boxes(inner_cells, macro_box[index], orientation, size).tolist())
        cell_unit.extend([-1] * len(inner_cells))
        cell_kind.extend([PARTITION] * len(inner_cells))
        macro_box.extend(place_boxes(inner_boxes, macro_box[index], orientation, size).tolist())
        macro_name.extend(f"{inst.getName()}/{inner.getName()}" for inner in inner_macros)
        macro_master.extend(inner.getMaster().getName() for inner in inner_macros)
        macro_partition.extend([False] * len(inner_macros))

numpy.savez_compressed(
    args.output,
    die=microns(block, block.getDieArea()),
    core=microns(block, block.getCoreArea()),
    units=numpy.array(units, dtype=str),
    cell_box=numpy.array(cell_box, dtype=numpy.float32).reshape(-1, 4),
    cell_unit=numpy.array(cell_unit, dtype=numpy.int16),
    cell_kind=numpy.array(cell_kind, dtype=numpy.int8),
    macro_name=numpy.array(macro_name, dtype=str),
    macro_master=numpy.array(macro_master, dtype=str),
    macro_box=numpy.array(macro_box, dtype=numpy.float64).reshape(-1, 4),
    macro_partition=numpy.array(macro_partition, dtype=bool),
)
print(f"{len(cells)} cells, {len(unit_of)} with a unit, {sum(kind == CLOCK_TREE for kind in cell_kind)} in the clock tree, "
      f"{len(macros)} macros, to {args.output}")
