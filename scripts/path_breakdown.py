#!/usr/bin/env python3
"""Worst paths table"""

import argparse
import json
import sys


def pin_kind(point):
    return "output" if "capacitance" in point else "input"


def latency(path):
    if not path:
        return None
    return path[-1]["arrival"] - path[0]["arrival"]


def breakdown(check):
    launch_path = check.get("source_clock_path")
    start = check["source_path"][0]["arrival"]
    # Count the launch register's clock-to-output, or an SRAM's access, as cell delay
    cell = start - launch_path[-1]["arrival"] if launch_path else 0.0
    wire = 0.0
    previous = None
    for point in check["source_path"]:
        if previous is not None:
            step = point["arrival"] - previous["arrival"]
            if pin_kind(point) == "input":
                wire += step
            else:
                cell += step
        previous = point
    launch = latency(launch_path)
    capture = latency(check.get("target_clock_path"))
    skew = None
    if capture is not None:
        skew = capture - (launch or 0.0) + check.get("crpr", 0.0)
    return cell, wire, skew


def dominant(cell, wire, skew, kind):
    parts = {"cell": cell, "wire": wire}
    if skew is not None:
        # Late capture costs hold and helps setup
        parts["clock"] = skew if kind == "hold" else -skew
    return max(parts, key=parts.get)


def short(name):
    return name.replace("$_DFF_P_", "").replace("$_DFF_PN0_", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    print(f"{'report':34} {'startpoint':44} {'endpoint':44} {'slack':>7} {'cell':>6} {'wire':>6} {'skew':>6}  dominant")
    failed = False
    for name in arguments.reports:
        try:
            with open(name) as source:
                checks = json.load(source)["checks"]
        except (OSError, ValueError, KeyError) as error:
            print(f"path breakdown: FAIL, {name}: {error}")
            failed = True
            continue
        if not checks:
            print(f"path breakdown: FAIL, {name} holds no path")
            failed = True
            continue
        kind = "hold" if name.endswith("_hold.json") else "setup"
        label = name.rsplit("/", 1)[-1].removesuffix(".json")
        for check in checks:
            cell, wire, skew = breakdown(check)
            skew_text = f"{skew * 1e9:6.3f}" if skew is not None else "   -  "
            print(f"{label:34} {short(check['startpoint'])[:44]:44} {short(check['endpoint'])[:44]:44} "
                  f"{check['slack'] * 1e9:7.3f} {cell * 1e9:6.3f} {wire * 1e9:6.3f} {skew_text}  "
                  f"{dominant(cell, wire, skew, kind)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
