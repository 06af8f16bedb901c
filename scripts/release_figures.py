#!/usr/bin/env python3
"""Print the figures that the release records quote, from one build folder.

Reads the sign-off reports of the partition and of the released top
(build/signoff/rxfe_antenna, build/signoff/rxfe_top_eco), the flat-timing,
scan, IR/EM and stage-time files of the same build, and, if given, the log
of the make run, whose verdict lines of the own checks it lists. Every figure
that it cannot find is printed as MISSING and makes the exit code 1, so a
record is never filled from a partial build.

    scripts/release_figures.py build [--log make.log]
"""
import argparse
import json
import re
import sys
from pathlib import Path

missing = []


def need(value, what):
    if value is None:
        missing.append(what)
        return "MISSING"
    return value


def report(build, run):
    path = build / "signoff" / run / "report.json"
    if not path.is_file():
        missing.append(str(path))
        return None
    return json.loads(path.read_text())


def items(rep, check):
    return {i["name"]: i for i in rep["checks"].get(check, {}).get("items", [])}


def signoff_lines(name, rep):
    checks = rep["checks"]
    passed = [c for c, v in checks.items() if v["status"] == "pass"]
    other = {}
    for c, v in checks.items():
        if v["status"] != "pass":
            other.setdefault(v["status"], []).append(c)
    print(f"{name}: SIGNOFF {rep['verdict']}, {len(passed)} passed; "
          + "; ".join(f"{k}: {', '.join(v)}" for k, v in sorted(other.items())))
    for item in items(rep, "lock").values():
        print(f"  lock {item['name']}: {item['status']}, {item['text']}")
    f = rep["figures"]
    print(f"  setup {need(f.get('setup_slack_ns'), name + ' setup'):+.6f} ns, "
          f"hold {need(f.get('hold_slack_ns'), name + ' hold'):+.6f} ns, "
          f"power {need(f.get('power_mw'), name + ' power'):.2f} mW, "
          f"cells {f.get('placed_cells')}, utilisation {f.get('utilisation_pct', 0):.1f}%, "
          f"DRC {f.get('drc_violations')} markers in {checks.get('drc', {}).get('seconds')} s")
    for item in items(rep, "ir").values():
        print(f"  ir {item['name']}: {item['text']}")
    for check in ("frozen", "goals", "lvs"):
        if check in checks:
            bad = [i["name"] for i in items(rep, check).values() if i["status"] != "pass"]
            print(f"  {check}: {checks[check]['status']}, {len(items(rep, check))} items"
                  + (f", not passing: {', '.join(bad)}" if bad else ""))


def clock_lines(rep):
    f = rep["figures"]
    skew = items(rep, "clocks")
    print("clock  corner  insertion (ns)  port skew (ns)  earliest port register")
    for clock in ("clk", "pclk", "tck"):
        for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
            arrival = need(f.get(f"clock_arrival_{clock}_func_{corner}_ns"), f"arrival {clock} {corner}")
            item = skew.get(f"port_skew/func/{corner}/{clock}")
            text = need(item and item["text"], f"port skew {clock} {corner}")
            m = re.match(r"([0-9.]+) ns .*, (\S+) at ([0-9.]+), mean ([0-9.]+)", text)
            if not m:
                missing.append(f"port skew text {clock} {corner}")
                print(f"{clock:5}  {corner.split('_')[0]:6}  {arrival}  UNPARSED {text}")
                continue
            print(f"{clock:5}  {corner.split('_')[0]:6}  {arrival:.3f}  {float(m[1]):.3f}  "
                  f"{m[2]} at {float(m[3]):.3f} ({float(m[3]) - float(m[4]):+.3f} from the mean)")


def flat_lines(build):
    for run in ("func_slow", "func_fast", "shift_slow", "shift_fast", "mbist_slow", "mbist_fast"):
        path = build / "flat" / f"{run}.log"
        if not path.is_file():
            missing.append(str(path))
            continue
        text = path.read_text().splitlines()
        verdict = [l for l in text if re.match(r"(PASS|FAIL) flat ", l)]
        print(need(verdict[-1] if verdict else None, f"{run} verdict"))
        if run in ("func_slow", "func_fast"):
            start = next((n for n, l in enumerate(text) if l.startswith("clock insertion delay by level")), None)
            if start is None:
                missing.append(f"{run} insertion table")
                continue
            for line in text[start + 1:]:
                if not line.strip():
                    break
                print("  " + line)


def scan_lines(build):
    for level in ("rxfe_antenna", "rxfe_top"):
        path = build / "scan" / level / "scan.log"
        if not path.is_file():
            missing.append(str(path))
            continue
        text = path.read_text().splitlines()
        chains = {}
        for line in text:
            m = re.match(r"chain\s+(\d+)\s+(\w+)\s+(\d+) flops.*\s(PASS|FAIL)$", line)
            if m:
                chains.setdefault((m[2], m[3], m[4]), []).append(int(m[1]))
        print(f"scan {level}: {need(text[-1] if text else None, level + ' scan verdict')}")
        for (clock, flops, status), numbers in chains.items():
            print(f"  chains {min(numbers)} to {max(numbers)} ({len(numbers)}): {clock}, {flops} flops, {status}")
        print("  " + next((l for l in text if l.startswith("coverage")), "coverage MISSING"))


def irem_lines(build):
    for level in ("rxfe_antenna", "rxfe_top"):
        path = build / "ir_em" / level / "report.txt"
        if not path.is_file():
            missing.append(str(path))
            continue
        print(f"irem {level}:")
        for line in path.read_text().splitlines():
            if re.match(r"(VDD|VSS|Metal|Via|TopVia|TopMetal)\S*\s", line) or line.startswith("IR EM"):
                print("  " + line.rstrip())


def time_lines(build):
    for level in ("rxfe_antenna", "rxfe_top"):
        path = build / "flow" / level / "times.txt"
        if not path.is_file():
            missing.append(str(path))
            continue
        print(f"stage times {level}: " + ", ".join(
            " ".join(l.split()[:2]) for l in path.read_text().splitlines() if l.strip()))


def own_check_lines(log):
    text = Path(log).read_text(errors="replace").splitlines()
    pattern = re.compile(r"^(SIGNOFF \w+|PASS|FAIL|IR EM|scan:|FOURSTATE|bist-gate:|handoff|check-floorplan|"
                         r"floorplan|\S+: (PASS|FAIL))")
    print(f"verdict lines of {log}:")
    for line in text:
        if pattern.match(line):
            print("  " + line.rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", type=Path)
    parser.add_argument("--log", help="log of the make run")
    args = parser.parse_args()
    for name, run in (("rxfe_antenna", "rxfe_antenna"), ("rxfe_top (released)", "rxfe_top_eco")):
        rep = report(args.build, run)
        if rep:
            signoff_lines(name, rep)
            if run == "rxfe_top_eco":
                clock_lines(rep)
    flat_lines(args.build)
    scan_lines(args.build)
    irem_lines(args.build)
    time_lines(args.build)
    if args.log:
        own_check_lines(args.log)
    if missing:
        print("MISSING: " + "; ".join(missing))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
