# Floorplan picture of a routed database from layout_cells.py (run with KLayout's Python)
import argparse
import re

import klayout.db as db
import klayout.lay as lay
import numpy

parser = argparse.ArgumentParser()
parser.add_argument("cells", help="output of layout_cells.py")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--font-size", type=int, choices=[2, 3], default=2, help="KLayout's font size")
parser.add_argument("--fences", help="log of the first global placement, with the fence boxes (FLW-0987)")
args = parser.parse_args()

data = numpy.load(args.cells)
die = data["die"]
core = data["core"]
LOGIC, CLOCK_TREE, PARTITION = 0, 1, 2

PALETTE = ["#4e79a7", "#f28e2b", "#e15759", "#59a14f", "#b07aa1", "#edc948", "#76b7b2",
           "#ff9da7", "#9c755f", "#8cd17d", "#a0cbe8", "#d37295", "#fabfd2", "#b6992d"]
OTHER = "#a0a0a0"
PARTITION_CELLS = "#d0d0d0"
CLOCK_MARK = "#000000"
CHANNEL = "#0050c8"
CHANNEL_TINT = "#dce6f4"
MARGIN_PX = 12


def rgb(colour):
    return numpy.array([int(colour[i:i + 2], 16) / 255.0 for i in (1, 3, 5)])


# Units in the legend
# A unit of less than 0.1% of the cell area is drawn with the other cells.
box = data["cell_box"]
area = (box[:, 2] - box[:, 0]) * (box[:, 3] - box[:, 1])
kind = data["cell_kind"]
unit = numpy.where(kind == LOGIC, data["cell_unit"], -1)
unit_area = numpy.bincount(unit[unit >= 0], weights=area[unit >= 0], minlength=len(data["units"]))
shown = [index for index in numpy.argsort(-unit_area) if unit_area[index] >= 0.001 * area[kind == LOGIC].sum()]
shown = shown[:len(PALETTE)]
group_of_unit = numpy.full(len(data["units"]) + 1, len(shown))
group_of_unit[shown] = numpy.arange(len(shown))
group = numpy.where(kind == PARTITION, len(shown) + 1, group_of_unit[unit])
colours = numpy.array([rgb(PALETTE[index]) for index in range(len(shown))] + [rgb(OTHER), rgb(PARTITION_CELLS)])

# Picture geometry
# A die more than twice as wide as it is high gets the legend below it, any
# other die to its east.
die_width = die[2] - die[0]
die_height = die[3] - die[1]
legend_below = die_width > 2 * die_height
legend_px = 0 if legend_below else 240
scale = die_width / (args.width - 2 * MARGIN_PX - legend_px)
columns = int(numpy.ceil(die_width / scale))
rows = int(numpy.ceil(die_height / scale))

# Channels, corridor and south strip of the top
partitions = sorted(list(outline) for outline, partition in zip(data["macro_box"], data["macro_partition"]) if partition)
channels = []
if partitions:
    south = min(outline[1] for outline in partitions)
    north = max(outline[3] for outline in partitions)
    channels = [[west[2], south, east[0], north] for west, east in zip(partitions, partitions[1:])]
    channels.append([core[0], north, core[2], core[3]])
    channels.append([core[0], core[1], core[2], south])

# Cell area per pixel and group
# Each cell's box is filled on a grid four times finer than the pixels, by
# corner counts that a running sum turns into cover. The fine grid is summed
# back to pixels, and a 3x3 box filter smooths the gaps between cells.
FINE = 4


def cover(boxes):
    fine = numpy.zeros((rows * FINE + 1, columns * FINE + 1), numpy.int32)
    corners = numpy.round((boxes - [die[0], die[1], die[0], die[1]]) / scale * FINE).astype(int)
    x0, x1 = (numpy.clip(corners[:, i], 0, columns * FINE) for i in (0, 2))
    y0, y1 = (numpy.clip(corners[:, i], 0, rows * FINE) for i in (1, 3))
    for y, x, count in ((y0, x0, 1), (y0, x1, -1), (y1, x0, -1), (y1, x1, 1)):
        numpy.add.at(fine, (y, x), count)
    filled = fine.cumsum(axis=0).cumsum(axis=1)[:-1, :-1]
    pixels = numpy.pad(filled.reshape(rows, FINE, columns, FINE).sum(axis=(1, 3)) / FINE ** 2, 1)
    return sum(pixels[dy:rows + dy, dx:columns + dx] for dy in range(3) for dx in range(3)) / 9


clock = kind == CLOCK_TREE
group_cover = numpy.array([cover(box[(group == index) & ~clock]) for index in range(len(colours))])
clock_cover = cover(box[clock])

# Pixel colours
# A pixel takes the colour of the group with the most area in it, faded in
# four steps to the background where cells cover less than 40% of it. A
# clock buffer adds to the cover but not to the colour, and is marked by a
# dot at its centre. The few colours keep the PNG small.
grouped = group_cover.sum(axis=0)
mix = colours[group_cover.argmax(axis=0)]
mix[grouped == 0] = rgb(OTHER)
covered = (numpy.round(numpy.clip((grouped + clock_cover) / 0.4, 0, 1) * 4) / 4)[:, :, None]
background = numpy.ones((rows, columns, 3))
for x0, y0, x1, y1 in channels:
    background[int((y0 - die[1]) / scale):int(numpy.ceil((y1 - die[1]) / scale)),
               int((x0 - die[0]) / scale):int(numpy.ceil((x1 - die[0]) / scale))] = rgb(CHANNEL_TINT)
pixels = background * (1 - covered) + mix * covered
centre_x = numpy.clip(((box[:, 0] + box[:, 2]) / 2 - die[0]) / scale, 0, columns - 1).astype(int)
centre_y = numpy.clip(((box[:, 1] + box[:, 3]) / 2 - die[1]) / scale, 0, rows - 1).astype(int)
pixels[centre_y[clock], centre_x[clock]] = rgb(CLOCK_MARK)

# Layers of outlines, labels and legend, from the bottom up
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
view = lay.LayoutView()
dashed = view.add_line_style("dashed", "******...")
layers = []


def add_layer(name, fill=None, frame=None, width=1, line_style=0):
    properties = lay.LayerProperties()
    properties.source = f"{name}@1"
    properties.dither_pattern = 0 if fill else 1
    properties.fill_color = int((fill or "#ffffff")[1:], 16)
    properties.frame_color = int((frame or fill)[1:], 16)
    properties.width = width
    properties.line_style = line_style
    layers.append(properties)
    return layout.layer(db.LayerInfo(name))


die_layer = add_layer("die", frame="#000000")
channel_layer = add_layer("channel", frame=CHANNEL, width=2, line_style=dashed)
fence_layer = add_layer("fence", frame="#000000", width=2, line_style=dashed)
sram_layer = add_layer("sram", fill="#f0f0f0", frame="#000000", width=2)
partition_layer = add_layer("partition", frame="#000000", width=2)
swatch_layers = [add_layer(f"unit{index}", fill=PALETTE[index]) for index in range(len(shown))]
swatch_layers += [add_layer("other", fill=OTHER), add_layer("partition_cells", fill=PARTITION_CELLS)]
clock_layer = add_layer("clock", fill=CLOCK_MARK)
channel_swatch_layer = add_layer("channel_swatch", fill=CHANNEL_TINT, frame=CHANNEL, width=2, line_style=dashed)
label_layer = add_layer("label", fill="#ffffff")
text_layer = add_layer("text", frame="#000000", width=0)

# Labels
# KLayout's own font keeps its pixel size at any scale, so the width of a
# label is estimated from the font's advance. A text layer with a frame
# would also get a dot at each text's origin.
ADVANCE_PX, TEXT_PX = {2: (10.8, 17), 3: (12.8, 21)}[args.font_size]
ALIGN = {"left": db.Text.HAlignLeft, "centre": db.Text.HAlignCenter, "right": db.Text.HAlignRight}


def micron_box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)


def text_width(string):
    return len(string) * ADVANCE_PX * scale


def text(string, x, y, anchor="left", background=False):
    label = db.DText(string, db.DTrans(db.DVector(x, y)), TEXT_PX * scale, 0)
    label.halign = ALIGN[anchor]
    label.valign = db.Text.VAlignCenter
    top.shapes(text_layer).insert(label)
    if background:
        width = text_width(string)
        x0 = {"left": x, "centre": x - width / 2, "right": x - width}[anchor]
        pad = 4 * scale
        top.shapes(label_layer).insert(micron_box(x0 - pad, y - TEXT_PX * scale / 2, x0 + width + pad,
                                                  y + TEXT_PX * scale / 2))


top.shapes(die_layer).insert(micron_box(*die))
for outline in channels:
    top.shapes(channel_layer).insert(micron_box(*outline))

# SRAMs and partitions
# An SRAM is labelled with its instance and size, or with its size alone
# where the name does not fit.
for name, master, outline, partition in zip(data["macro_name"], data["macro_master"], data["macro_box"],
                                            data["macro_partition"]):
    x0, y0, x1, y1 = outline
    if partition:
        top.shapes(partition_layer).insert(micron_box(*outline))
        text(str(name), (x0 + x1) / 2, (y0 + y1) / 2, "centre", background=True)
        continue
    top.shapes(sram_layer).insert(micron_box(*outline))
    if y1 - y0 < 1.2 * TEXT_PX * scale:
        continue
    size = re.search(r"_(\d+x\d+)_", str(master))
    size = size.group(1) if size else str(master)
    instance = re.sub(r"\.u_macro$", "", str(name).split("/")[-1])
    for label in (f"{instance} {size}", size):
        if text_width(label) < 0.9 * (x1 - x0):
            text(label, (x0 + x1) / 2, (y0 + y1) / 2, "centre")
            break

# Placement fences
# The fences are dropped before resizing, so their boxes come from the log
# of the global placement that made them.
fences = []
if args.fences:
    pattern = re.compile(r"FLW-0987\] (\S+): .* \(([-\d.]+) ([-\d.]+)\) \(([-\d.]+) ([-\d.]+)\)")
    with open(args.fences) as log:
        fences = [(match.group(1), [float(value) for value in match.groups()[1:]])
                  for match in map(pattern.search, log) if match]
for name, outline in fences:
    top.shapes(fence_layer).insert(micron_box(*outline))
    text(name, outline[2] - 8 * scale, outline[3] - (TEXT_PX / 2 + 8) * scale, "right", background=True)

# Legend
entries = [(swatch_layers[index], str(data["units"][shown[index]])) for index in range(len(shown))]
entries.append((swatch_layers[len(shown)], "other cells"))
if (kind == PARTITION).any():
    entries.append((swatch_layers[len(shown) + 1], "partition cells"))
entries.append((clock_layer, "clock tree buffer"))
entries.append((sram_layer, "SRAM"))
if partitions:
    entries.append((partition_layer, "partition"))
    entries.append((channel_swatch_layer, "channel or strip"))
if fences:
    entries.append((fence_layer, "placement fence"))

swatch = 0.8 * TEXT_PX * scale
step = 1.5 * TEXT_PX * scale
if legend_below:
    label_widths = [text_width(label) + swatch + 2 * TEXT_PX * scale for _, label in entries]
    for per_row in range(len(entries), 0, -1):
        column_widths = [max(label_widths[column::per_row]) for column in range(per_row)]
        if sum(column_widths) <= die_width:
            break
    column_x = die[0] + numpy.concatenate([[0], numpy.cumsum(column_widths)[:-1]])
    legend_rows = -(-len(entries) // per_row)
    first_y = die[1] - (MARGIN_PX + TEXT_PX) * scale
    positions = [(column_x[index % per_row], first_y - (index // per_row) * step) for index in range(len(entries))]
    picture = db.DBox(die[0] - MARGIN_PX * scale, first_y - (legend_rows - 0.5) * step - MARGIN_PX * scale,
                      die[2] + MARGIN_PX * scale, die[3] + MARGIN_PX * scale)
else:
    legend_x = die[2] + 2 * MARGIN_PX * scale
    positions = [(legend_x, die[3] - (index + 0.5) * step) for index in range(len(entries))]
    picture = db.DBox(die[0] - MARGIN_PX * scale, die[1] - MARGIN_PX * scale,
                      die[2] + (MARGIN_PX + legend_px) * scale, die[3] + MARGIN_PX * scale)
for (layer, label), (x, y) in zip(entries, positions):
    if layer == clock_layer:
        top.shapes(layer).insert(micron_box(x + 0.3 * swatch, y - 0.2 * swatch, x + 0.7 * swatch, y + 0.2 * swatch))
    else:
        top.shapes(layer).insert(micron_box(x, y - swatch / 2, x + swatch, y + swatch / 2))
    text(label, x + swatch + 0.6 * TEXT_PX * scale, y)

# Rendering
# The cell raster is a background image on the pixel grid of the PNG, so it
# is not resampled.
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", str(args.font_size))
view.show_layout(layout, False)
view.clear_layers()
for properties in layers:
    view.insert_layer(view.end_layers(), properties)
view.insert_image(lay.Image(columns, rows, db.DCplxTrans(scale, 0, False, db.DVector(die[0], die[1])),
                            pixels[:, :, 0].ravel().tolist(), pixels[:, :, 1].ravel().tolist(),
                            pixels[:, :, 2].ravel().tolist()))
view.max_hier()
view.save_image_with_options(args.png_file, int(round(picture.width() / scale)), int(round(picture.height() / scale)),
                             1, 1, 1, picture, False)
