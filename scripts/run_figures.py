#!/usr/bin/env python3
"""Run figures: print one row of the run table for each build folder."""

import re
import sys
from pathlib import Path

STAGES = ["synth", "floorplan", "pdn", "place", "abstract", "clock", "route", "eco"]


def read_figures(folder):
    figures = {}
    for path in sorted(folder.glob("reports/*.figures")):
        for line in path.read_text().splitlines():
            key, _, value = line.partition(" ")
            figures[key] = value
    return figures


def stage_reached(folder):
    reached = "none"
    for stage in STAGES:
        if (folder / f"{stage}.odb").exists() or (folder / f"{stage}.v").exists():
            reached = stage
    if reached == "place" and (folder / "abstract" / f"{folder.name}.lef").exists():
        reached = "abstract"
    return reached


def last_overflow(folder):
    log = folder / "place.log"
    if not log.exists():
        return "-"
    found = re.findall(r"GPL-1019\] Final overflow: ([0-9.]+)", log.read_text())
    return found[-1] if found else "-"


def main():
    folders = [Path(name) for name in sys.argv[1:]]
    if not folders:
        print("usage: run_figures.py BUILD_FOLDER...", file=sys.stderr)
        return 2
    header = ["level", "stage", "WNS ns", "TNS ns", "hold ns", "overflow", "DRC", "synth cells", "placed cells",
              "cell area um2", "core area um2"]
    rows = []
    for folder in folders:
        if not folder.is_dir():
            print(f"run_figures: no build folder {folder}", file=sys.stderr)
            return 1
        print(f"run_figures: reading {folder}", file=sys.stderr)
        figures = read_figures(folder)
        rows.append([folder.name, stage_reached(folder), figures.get("setup_wns_ns", "-"),
                     figures.get("setup_tns_ns", "-"), figures.get("hold_wns_ns", "-"), last_overflow(folder),
                     "-", figures.get("synth_cells", "-"), figures.get("cells", "-"),
                     figures.get("cell_area_um2", "-"), figures.get("core_area_um2", "-")])
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(name.ljust(width) for name, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
