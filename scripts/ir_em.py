"""IR drop and current density of one level at 1.25 times peak power, through scripts/ir_em.tcl."""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
SRAMS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
SUPPLY = 1.2
RAILS = {"VDD": SUPPLY, "VSS": 0.0}


def results_dir(level):
    return ROOT / "build/flow" / level / "results/ihp-sg13g2" / level / "base"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def workload_power(report_path, database, database_sha256, power_file):
    """Each instance's power from a sign-off run, or None with the reason."""
    if not report_path.exists():
        return None, f"no sign-off power report at {report_path}"
    report = json.loads(report_path.read_text())
    total_mw = report.get("figures", {}).get("power_mw")
    if total_mw is None:
        return None, f"{report_path} has no power_mw"
    recorded = {(ROOT / name).resolve(): value for name, value in report.get("inputs", {}).items()}
    if database.resolve() not in recorded:
        return None, f"{report_path} does not name {database}"
    if recorded[database.resolve()] != database_sha256:
        return None, f"{report_path} is for another {database.name}"

    with open(report_path.parent / "power/instances.tsv") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    with open(power_file, "w") as stream:
        for row in rows:
            stream.write(f"{{{row['instance']}}} {float(row['total_w']):.6e}\n")
    return f"sign-off workload ({report_path}, power_mw {total_mw:.3f})", None


def configured_taps(configuration):
    """Feed points of the sign-off configuration's [power] table, as a Tcl list."""
    power = tomllib.loads(configuration.read_text()).get("power", {})
    taps = []
    for net, points in power.get("sources", {}).items():
        for layer, x, y in points:
            taps.append(f"{{{net} {layer} {x} {y}}}")
    return " ".join(taps)


def tcl_words(line):
    return [braced if braced else bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", line)]


def pin_drops(voltage_file, nominal):
    """Location and drop in mV of every instance pin of one rail."""
    names, points = [], []
    with open(voltage_file) as stream:
        next(stream)
        for line in stream:
            instance, _, _, x, y, volts = line.rstrip("\n").rsplit(",", 5)
            names.append(instance)
            points.append((float(x), float(y), abs(float(volts) - nominal) * 1e3))
    return names, numpy.array(points).reshape(-1, 3)


def nice_step(value):
    exponent = math.floor(math.log10(value))
    for mantissa in (1, 2, 2.5, 5, 10):
        if mantissa * 10 ** exponent >= value:
            return mantissa * 10 ** exponent


def draw_drop_map(level, out, png_file):
    """Worst drop of each rail per pixel, from the voltage files of a run."""
    import klayout.db as db
    import klayout.lay as lay

    die = None
    macros = []
    for line in (out / "outline.txt").read_text().splitlines():
        words = tcl_words(line)
        if words[0] == "die":
            die = [float(value) for value in words[1:5]]
        elif words[0] == "macro":
            macros.append((words[1], words[2], [float(value) for value in words[3:7]]))
    summary = dict(tcl_words(line)[:2] for line in (out / "summary.txt").read_text().splitlines())
    rails = {name: pin_drops(out / f"{name}.voltage.csv", nominal) for name, nominal in RAILS.items()}
    if die is None or any(len(points) == 0 for _, points in rails.values()):
        print(f"FAIL {out} holds no complete run to draw")
        return 1

    # Colour scale
    # Eight or fewer steps of a round size up to the worst drop of both rails
    worst = max(points[:, 2].max() for _, points in rails.values())
    step = nice_step(worst / 8)
    steps = max(1, math.ceil(worst / step - 1e-9))
    anchors = numpy.array([[255, 255, 204], [254, 217, 118], [253, 141, 60], [227, 26, 28], [128, 0, 38]]) / 255
    position = numpy.linspace(0, 1, steps) * (len(anchors) - 1)
    colours = numpy.array([numpy.interp(position, numpy.arange(len(anchors)), anchors[:, channel])
                           for channel in range(3)]).T

    # Panels
    # A die more than twice as wide as it is high gets its rails one above
    # the other, any other die side by side.
    width_px = 960
    margin_px = 12
    text_px = 13
    character_px = 7.6
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    stacked = die_width > 2 * die_height
    panel_px = width_px - 2 * margin_px if stacked else (width_px - 3 * margin_px) / 2
    scale = die_width / panel_px
    columns = math.ceil(die_width / scale)
    rows = math.ceil(die_height / scale)
    title_height = 2 * text_px * scale
    if stacked:
        origins = [(0.0, die_height + title_height + margin_px * scale), (0.0, 0.0)]
    else:
        origins = [(0.0, 0.0), (die_width + margin_px * scale, 0.0)]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drop_map")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    layers = []

    def add_layer(name, fill=None, frame=None, dither=0):
        index = layout.layer(db.LayerInfo(name))
        properties = lay.LayerProperties()
        properties.source = f"{name}@1"
        properties.dither_pattern = dither if fill else 1
        properties.fill_color = int((fill or "#ffffff")[1:], 16)
        properties.frame_color = int((frame or fill or "#ffffff")[1:], 16)
        properties.width = 1 if frame else 0
        layers.append(properties)
        return index

    def hex_colour(colour):
        return "#" + "".join(f"{round(channel * 255):02x}" for channel in colour)

    frame_layer = add_layer("frame", frame="#000000")
    text_layer = add_layer("text", fill="#000000")
    swatch_layers = [add_layer(f"step{index}", fill=hex_colour(colour), frame="#606060")
                     for index, colour in enumerate(colours)]
    hatch_layers = [add_layer(f"hatch{index}", fill=hex_colour(colour), frame="#000000", dither=5)
                    for index, colour in enumerate(colours)]

    def micron_box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)

    # The view's own bitmap font, which has lower case for the units
    def text(string, x, y):
        top.shapes(text_layer).insert(db.DText(string, x, y))
        return len(string) * character_px * scale

    def step_of(drop):
        return min(int(drop / step), steps - 1)

    images = []
    for (rail, (names, points)), (origin_x, origin_y) in zip(rails.items(), origins):
        pixels = numpy.full((rows, columns), -1.0)
        column = numpy.clip(((points[:, 0] - die[0]) / scale).astype(int), 0, columns - 1)
        row = numpy.clip(((points[:, 1] - die[1]) / scale).astype(int), 0, rows - 1)
        numpy.maximum.at(pixels, (row, column), points[:, 2])

        # Pins are sparser than pixels, so an empty pixel takes the worst of
        # its neighbours.
        padded = numpy.pad(pixels, 1, constant_values=-1.0)
        neighbours = numpy.max([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                                for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        pixels = numpy.where(pixels < 0, neighbours, pixels)
        index = numpy.minimum((numpy.maximum(pixels, 0) / step).astype(int), steps - 1)
        rgb = numpy.where((pixels < 0)[:, :, None], 1.0, colours[index])
        trans = db.DCplxTrans(scale, 0, False, db.DVector(origin_x, origin_y))
        images.append(lay.Image(columns, rows, trans, rgb[:, :, 0].ravel().tolist(),
                                rgb[:, :, 1].ravel().tolist(), rgb[:, :, 2].ravel().tolist()))

        def shifted(box):
            return (box[0] - die[0] + origin_x, box[1] - die[1] + origin_y,
                    box[2] - die[0] + origin_x, box[3] - die[1] + origin_y)

        top.shapes(frame_layer).insert(micron_box(*shifted(die)))
        drop_of = dict(zip(names, points[:, 2]))
        for name, master, box in macros:
            if master == "rxfe_antenna" and name in drop_of:
                top.shapes(hatch_layers[step_of(drop_of[name])]).insert(micron_box(*shifted(box)))
                x0, y0, x1, y1 = shifted(box)
                text(f"{name} {drop_of[name]:.2f} mV", x0 + 6 * scale, y1 - (text_px + 6) * scale)
            else:
                top.shapes(frame_layer).insert(micron_box(*shifted(box)))
        # The last of equal worst pins, as in the report
        worst_row = len(points) - 1 - int(points[::-1, 2].argmax())
        worst_x, worst_y, worst_drop = points[worst_row]
        text(f"{level} {rail}: worst {worst_drop:.2f} mV ({worst_drop / 10 / SUPPLY:.3f}%) "
             f"at ({worst_x:.0f}, {worst_y:.0f})", origin_x, origin_y + die_height + 0.6 * text_px * scale)
        mark_x, mark_y = worst_x - die[0] + origin_x, worst_y - die[1] + origin_y
        top.shapes(frame_layer).insert(micron_box(mark_x - 4 * scale, mark_y - 4 * scale,
                                                  mark_x + 4 * scale, mark_y + 4 * scale))

    # Legend
    legend_y = -(margin_px + 1.5 * text_px) * scale
    x = 0.0
    swatch = text_px * scale
    for index in range(steps):
        top.shapes(swatch_layers[index]).insert(micron_box(x, legend_y, x + swatch, legend_y + swatch))
        x += 1.4 * swatch
        x += text(f"{index * step:g}-{(index + 1) * step:g}", x, legend_y) + swatch
    x += text(f"mV at {summary.get('scale', '?')} x peak power", x, legend_y) + 2 * swatch
    if any(master == "rxfe_antenna" for _, master, _ in macros):
        top.shapes(hatch_layers[0]).insert(micron_box(x, legend_y, x + swatch, legend_y + swatch))
        x += 1.4 * swatch
        text("partition pins", x, legend_y)
    else:
        top.shapes(frame_layer).insert(micron_box(x, legend_y, x + swatch, legend_y + swatch))
        x += 1.4 * swatch
        text("SRAM", x, legend_y)

    # Rendering
    # The rasters go in as images on the pixel grid of the PNG, so that no
    # pixel is resampled.
    view.show_layout(layout, False)
    view.clear_layers()
    for properties in reversed(layers):
        view.insert_layer(view.end_layers(), properties)
    for image in images:
        view.insert_image(image)
    view.max_hier()
    right, upper = origins[0][0] + die_width, origins[0][1] + die_height + title_height
    if not stacked:
        right = origins[1][0] + die_width
    picture = db.DBox(-margin_px * scale, legend_y - margin_px * scale, right + margin_px * scale,
                      upper + margin_px * scale)
    png_file.parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(str(png_file), round(picture.width() / scale), round(picture.height() / scale),
                                 1, 1, 1, picture, False)
    print(f"drop map of {out} in {png_file}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["rxfe_antenna", "rxfe_top"])
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--power-report", type=Path)
    parser.add_argument("--partition-summary", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--results", type=Path,
                        help="folder of the database (default: the level's flow results)")
    parser.add_argument("--config", type=Path, default=ROOT / "signoff/rxfe_top.toml",
                        help="sign-off configuration whose [power] sources feed the top")
    parser.add_argument("--break", dest="fault", choices=["single_cut_via"],
                        help="plant a fault in the grid in memory, as a bad input that must fail")
    parser.add_argument("--drop-map", type=Path, metavar="PNG",
                        help="draw the drop map of the run in --out instead of running")
    args = parser.parse_args()

    if args.drop_map:
        return draw_drop_map(args.level, args.out, args.drop_map)
    if not args.power_report:
        print("FAIL no sign-off power report given (--power-report)")
        return 1

    results = args.results.resolve() if args.results else results_dir(args.level)
    database = results / f"{args.stage}.odb"
    if not database.exists():
        print(f"FAIL no database {database}")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)

    flow = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    sram_libs = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    liberty = [flow / "lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    liberty += [sram_libs / f"{sram}_typ_1p20V_25C.lib" for sram in SRAMS]
    if args.level == "rxfe_top":
        liberty.append(results_dir("rxfe_antenna") / "rxfe_antenna_typ.lib")

    database_sha256 = sha256(database)
    environment = dict(os.environ)
    environment.update({
        "IR_EM_LEVEL": args.level,
        "IR_EM_DATABASE": str(database),
        "IR_EM_DATABASE_SHA256": database_sha256,
        "IR_EM_SCALE": str(args.scale),
        "IR_EM_OUT": str(args.out),
        "IR_EM_TECH_LEF": str(flow / "lef/sg13g2_tech.lef"),
        "IR_EM_LIBERTY": " ".join(str(path) for path in liberty),
        "IR_EM_SDC": str(results / f"{args.stage}.sdc"),
        "IR_EM_BREAK": args.fault or "",
    })
    spef = results / f"{args.stage}.spef"
    if spef.exists():
        environment["IR_EM_SPEF"] = str(spef)

    for stale in ("report.txt", "summary.txt", "outline.txt"):
        (args.out / stale).unlink(missing_ok=True)

    # Peak power is the workload's, so a missing or stale power report fails
    # the check rather than falling back to a default activity.
    power_file = args.out / "instance_power.txt"
    try:
        source, reason = workload_power(args.power_report, database, database_sha256, power_file)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL the sign-off power report can't be read: {error!r}")
        return 1
    if not source:
        print(f"FAIL {reason}, so there is no workload power (make irem-power-{args.level.removeprefix('rxfe_')})")
        return 1
    environment["IR_EM_POWER_FILE"] = str(power_file)
    environment["IR_EM_POWER_SOURCE"] = source

    if args.level == "rxfe_top":
        if not args.partition_summary:
            print("FAIL the top needs the partition's result (--partition-summary)")
            return 1
        environment["IR_EM_PARTITION_SUMMARY"] = str(args.partition_summary)
        environment["IR_EM_TAPS"] = configured_taps(args.config)

    command = ["openroad", "-exit", "-no_splash", "-threads", str(args.threads),
               str(ROOT / "scripts/ir_em.tcl")]
    with open(args.out / "ir_em.log", "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if not line.startswith(("[WARNING", "[INFO")):
                sys.stdout.write(line)
        status = process.wait()

    report = args.out / "report.txt"
    verdict = report.read_text().splitlines()[-1] if report.exists() else ""
    if status == 0 and not verdict.startswith("IR EM PASS"):
        print("FAIL the run ended without a verdict")
        return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
