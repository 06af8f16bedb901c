#!/usr/bin/env python3
"""Table of the kit's density rules from one density run (make density-*).

Reads the marker database and the log that the kit's run_drc.py writes with
--density_only, and prints each rule that ran with its markers and the
lowest and highest density that its markers report. Exits 1 if a rule has
markers, and 2 if the run left no log, no rule or a marker it cannot read.

    scripts/density_table.py build/density/rxfe_top rxfe_top
"""
import re
import sys
import xml.etree.ElementTree as ET
from pathlib import Path


def main(run_dir, top):
    run_dir = Path(run_dir)
    logs = list(run_dir.glob(f"*{top}*_density.log"))
    databases = list(run_dir.glob(f"*{top}*_density.lyrdb"))
    if len(logs) != 1 or len(databases) != 1:
        print(f"DENSITY ERROR {top}: expected one log and one marker database in {run_dir}")
        return 2
    log = logs[0].read_text()
    if "density table completed" not in log:
        print(f"DENSITY ERROR {top}: the run did not complete ({logs[0]})")
        return 2
    rules = re.findall(r"Executing rule (\S+)", log)
    if not rules:
        print(f"DENSITY ERROR {top}: no rule ran")
        return 2

    markers = {}
    for item in ET.parse(databases[0]).getroot().find("items"):
        rule = item.find("category").text.strip("'")
        texts = [v.text for v in item.find("values")]
        fields = dict(re.findall(r"(\w+_percent)\s*:\s*([0-9.]+ ?[^']*)", " ".join(texts)))
        if "ratio_percent" not in fields or "limit_percent" not in fields:
            print(f"DENSITY ERROR {top}: marker of {rule} without ratio or limit: {texts}")
            return 2
        markers.setdefault(rule, []).append(
            (float(fields["ratio_percent"].split()[0]), fields["limit_percent"].strip()))
    unknown = set(markers) - set(rules)
    if unknown:
        print(f"DENSITY ERROR {top}: markers of rules that did not run: {sorted(unknown)}")
        return 2

    print(f"Density rules of the SG13G2 kit on {top} (run_drc.py --density_only)")
    print(f"{'Rule':10} {'Markers':>7}  {'Density (%)':>16}  Limit (%)")
    for rule in rules:
        found = markers.get(rule, [])
        if found:
            low = min(r for r, _ in found)
            high = max(r for r, _ in found)
            span = f"{low:.1f}" if len(found) == 1 else f"{low:.1f} to {high:.1f}"
            print(f"{rule:10} {len(found):7d}  {span:>16}  {found[0][1]}")
        else:
            print(f"{rule:10} {0:7d}")
    failed = [rule for rule in rules if rule in markers]
    verdict = "FAIL" if failed else "PASS"
    print(f"DENSITY {verdict} {top}: {len(rules)} rules, {len(failed)} with markers"
          + (f" ({', '.join(failed)})" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
