#!/usr/bin/env python3
"""Port groups of two view checks side by side"""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\S+)\s+(input|output)\s+(setup|hold)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)$")


def read_groups(path):
    """Return the largest optimism and pessimism of each group, check and direction."""
    if not path.exists():
        print(f"view groups: FAIL, missing {path}")
        sys.exit(1)
    groups = {}
    inside = False
    for line in path.read_text().splitlines():
        if line.startswith("# port groups"):
            inside = True
            continue
        if inside and not line.strip():
            break
        match = ROW.match(line)
        if inside and match:
            group, direction, check, _, optimism, pessimism = match.groups()
            groups[(group, check)] = (float(optimism), float(pessimism))
    if not groups:
        print(f"view groups: FAIL, no port groups in {path}")
        sys.exit(1)
    return groups


def main():
    parser = argparse.ArgumentParser(description="Compare the port groups of two runs of the view check")
    parser.add_argument("--before", type=Path, required=True, help="report folder of the first run")
    parser.add_argument("--after", type=Path, required=True, help="report folder of the second run")
    parser.add_argument("--half", required=True, choices=["channel", "top"])
    arguments = parser.parse_args()

    # One line a group and check: optimism/pessimism before and after, at each mode and corner
    scenes = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]
    tables = {}
    for label, folder in (("before", arguments.before), ("after", arguments.after)):
        for mode, corner in scenes:
            tables[(label, mode, corner)] = read_groups(folder / f"compare_{arguments.half}_{mode}_{corner}.txt")
    keys = sorted({key for table in tables.values() for key in table})
    print("# largest optimism / pessimism in ps, before -> after")
    print(f"{'group':<16} {'check':<6} " + " ".join(f"{mode + ' ' + corner:>23}" for mode, corner in scenes))
    for key in keys:
        cells = []
        for mode, corner in scenes:
            before = tables[("before", mode, corner)].get(key)
            after = tables[("after", mode, corner)].get(key)
            text = lambda pair: "-" if pair is None else f"{pair[0]:.1f}/{pair[1]:.1f}"
            cells.append(f"{text(before) + ' -> ' + text(after):>23}")
        print(f"{key[0]:<16} {key[1]:<6} " + " ".join(cells))


if __name__ == "__main__":
    main()
