"""IR drop and current density of one level at 1.25 times peak power, through scripts/ir_em.tcl."""

import argparse
import csv
import hashlib
import json
import os
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAMS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]


def results_dir(level):
    return ROOT / "build/flow" / level / "results/ihp-sg13g2" / level / "base"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def workload_power(report_path, database, power_file):
    """Each instance's power from a sign-off run, or None with the reason."""
    if not report_path.exists():
        return None, f"no sign-off power report at {report_path}"
    report = json.loads(report_path.read_text())
    total_mw = report.get("figures", {}).get("power_mw")
    if total_mw is None:
        return None, f"{report_path} has no power_mw"
    recorded = {Path(name).name: value for name, value in report.get("inputs", {}).items()}
    if database.name in recorded and recorded[database.name] != sha256(database):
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["rxfe_antenna", "rxfe_top"])
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--power-report", type=Path, required=True)
    parser.add_argument("--partition-summary", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    results = results_dir(args.level)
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

    environment = dict(os.environ)
    environment.update({
        "IR_EM_LEVEL": args.level,
        "IR_EM_DATABASE": str(database),
        "IR_EM_SCALE": str(args.scale),
        "IR_EM_OUT": str(args.out),
        "IR_EM_TECH_LEF": str(flow / "lef/sg13g2_tech.lef"),
        "IR_EM_LIBERTY": " ".join(str(path) for path in liberty),
        "IR_EM_SDC": str(results / f"{args.stage}.sdc"),
    })
    spef = results / f"{args.stage}.spef"
    if spef.exists():
        environment["IR_EM_SPEF"] = str(spef)

    for stale in ("report.txt", "summary.txt"):
        (args.out / stale).unlink(missing_ok=True)

    power_file = args.out / "instance_power.txt"
    try:
        source, reason = workload_power(args.power_report, database, power_file)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL the sign-off power report can't be read: {error!r}")
        return 1
    if source:
        environment["IR_EM_POWER_FILE"] = str(power_file)
        environment["IR_EM_POWER_SOURCE"] = source
    else:
        print(f"note: {reason}, so power comes from OpenSTA")

    if args.level == "rxfe_top":
        if not args.partition_summary:
            print("FAIL the top needs the partition's result (--partition-summary)")
            return 1
        environment["IR_EM_PARTITION_SUMMARY"] = str(args.partition_summary)
        environment["IR_EM_TAPS"] = configured_taps(ROOT / "signoff/rxfe_top.toml")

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
