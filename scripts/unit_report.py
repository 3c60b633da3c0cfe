#!/usr/bin/python3
# ============================================================================
# unit_report.py  Cells and area per unit from the synthesis report
# ============================================================================

import argparse
import re
import sys

MODULE_LINE = re.compile(r"^=== (\S+) ===$")
CELLS_LINE = re.compile(r"^\s+(\d+)\s+(\S+) cells$")
AREA_LINE = re.compile(r"^\s+Chip area for module '\\?(\S+)': ([0-9.]+)$")
MACROS = ("fakeram", "fakeregfile")


def unit_name(module):
    """Base module name of a uniquified module, with its instance."""
    base, _, path = module.lstrip("\\").partition("$")
    return base, path


def read_report(path):
    units = {}
    module = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            match = MODULE_LINE.match(line)
            if match:
                module = match.group(1)
                units[module] = {"cells": None, "area": None, "macro_cells": 0, "macro_area": 0.0}
                continue
            if module is None:
                continue
            match = CELLS_LINE.match(line)
            if match and units[module]["cells"] is None:
                units[module]["cells"] = int(match.group(1))
                continue
            if any(name in line for name in MACROS) and line.strip()[:1].isdigit() and " cells" not in line:
                units[module]["macro_cells"] += int(line.split()[0])
                units[module]["macro_area"] += float(line.split()[1])
            match = AREA_LINE.match(line)
            if match:
                units[module]["area"] = float(match.group(2))
                module = None
    if not units:
        sys.exit(f"unit_report: no module in {path}")
    for module, figures in units.items():
        if figures["cells"] is None or figures["area"] is None:
            sys.exit(f"unit_report: no cell count or area for {module} in {path}")
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="synth_units.txt of a synthesis run")
    args = parser.parse_args()

    units = read_report(args.report)
    totals = {}
    for module, figures in units.items():
        base, path = unit_name(module)
        total = totals.setdefault(base, {"instances": 0, "cells": 0, "area": 0.0})
        total["instances"] += 1
        total["cells"] += figures["cells"] - figures["macro_cells"]
        # Macro areas are printed with three digits, so a module of macros
        # alone counts no standard-cell area
        if figures["cells"] > figures["macro_cells"]:
            total["area"] += figures["area"] - figures["macro_area"]

    print(f"{'Module':28s} {'Copies':>6s} {'Cells':>8s} {'Area um2':>10s}")
    for base, total in sorted(totals.items(), key=lambda item: -item[1]["area"]):
        if not total["cells"]:
            continue
        print(f"{base:28s} {total['instances']:6d} {total['cells']:8d} {total['area']:10.1f}")
    print(f"{'standard cells':28s} {'':6s} {sum(t['cells'] for t in totals.values()):8d} "
          f"{sum(t['area'] for t in totals.values()):10.1f}")


if __name__ == "__main__":
    main()
