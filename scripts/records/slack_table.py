#!/usr/bin/env python3
"""Worst setup and hold slack per mode and corner from sign-off reports, as a reST list-table.

Usage: slack_table.py BEFORE_LABEL BEFORE_REPORT AFTER_LABEL AFTER_REPORT

Each report is a sign-off run's report.json. Every mode and corner must have a setup and a hold
item in the slack check of both reports, with a figure in ns; otherwise the script stops with
an error.
"""
import json
import re
import sys

MODES = ("func", "shift", "bist")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
FIGURE = re.compile(r"^(-?[0-9.]+(?:e-?[0-9]+)?) ns ")


def slacks(path):
    with open(path) as handle:
        report = json.load(handle)
    items = report["checks"]["slack"]["items"]
    found = {}
    for item in items:
        kind, _, rest = item["name"].partition("/")
        if kind not in ("setup", "hold"):
            continue
        match = FIGURE.match(item["text"])
        if not match:
            sys.exit(f"slack_table: unparsed item in {path}: {item['name']}: {item['text']}")
        found[(kind, rest)] = float(match.group(1))
    return found


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    before_label, before_path, after_label, after_path = sys.argv[1:]
    before, after = slacks(before_path), slacks(after_path)
    print(".. list-table::\n   :header-rows: 1\n")
    header = ["Mode", "Corner", f"Setup, {before_label}", f"Setup, {after_label}",
              f"Hold, {before_label}", f"Hold, {after_label}"]
    print("   * - " + "\n     - ".join(header))
    for mode in MODES:
        for corner in CORNERS:
            row = [mode, corner]
            for kind in ("setup", "hold"):
                for table, path in ((before, before_path), (after, after_path)):
                    key = (kind, f"{mode}/{corner}")
                    if key not in table:
                        sys.exit(f"slack_table: no {kind}/{mode}/{corner} in {path}")
                    row.append(f"{table[key]:+.3f}")
            print("   * - " + "\n     - ".join(row))


if __name__ == "__main__":
    main()
