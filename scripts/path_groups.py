#!/usr/bin/env python3
"""Failing setup endpoints grouped by start and end register"""

import argparse
import json
import re
import sys

from path_breakdown import breakdown, short


def group_name(name):
    name = short(name)
    name = re.sub(r"^u_channel[0-3]([./])", r"u_channel*\1", name)
    name = re.sub(r"/[A-Za-z_0-9]+$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"_reg$", "", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--limit", type=int, default=20000, help="endpoint count at which a list may be cut short")
    arguments = parser.parse_args()
    failed = False
    for name in arguments.reports:
        try:
            with open(name) as source:
                checks = json.load(source)["checks"]
        except (OSError, ValueError, KeyError) as error:
            print(f"path groups: FAIL, {name}: {error}")
            failed = True
            continue
        label = name.rsplit("/", 1)[-1].removesuffix(".json")
        if len(checks) >= arguments.limit:
            print(f"path groups: FAIL, {label} reached the limit of {arguments.limit} endpoints")
            failed = True
        groups = {}
        for check in checks:
            key = (group_name(check["startpoint"]), group_name(check["endpoint"]))
            entry = groups.setdefault(key, {"count": 0, "worst": None, "total": 0.0})
            entry["count"] += 1
            entry["total"] += check["slack"]
            if entry["worst"] is None or check["slack"] < entry["worst"]["slack"]:
                entry["worst"] = check
        tns = sum(check["slack"] for check in checks)
        print(f"path groups: {label}, {len(checks)} endpoints under zero, total {tns * 1e9:.3f} ns, {len(groups)} groups")
        if not groups:
            continue
        print(f"{'startpoint group':44} {'endpoint group':40} {'ends':>5} {'slack':>7} {'cell':>6} {'wire':>6} {'skew':>6}  worst start / end")
        for key, entry in sorted(groups.items(), key=lambda item: item[1]["worst"]["slack"]):
            check = entry["worst"]
            cell, wire, skew = breakdown(check)
            skew_text = f"{skew * 1e9:6.3f}" if skew is not None else "   -  "
            print(f"{key[0][:44]:44} {key[1][:40]:40} {entry['count']:5d} {check['slack'] * 1e9:7.3f} "
                  f"{cell * 1e9:6.3f} {wire * 1e9:6.3f} {skew_text}  {short(check['startpoint'])} / {short(check['endpoint'])}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
