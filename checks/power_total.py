#!/usr/bin/env python3
# Workload power over both levels

import argparse
import json
import sys

GROUPS = ["clock", "sequential", "combinational", "macro", "leakage"]


def level_figures(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        raise ValueError(f"{path}: the power check did not pass")
    figures = report.get("figures", {})
    values = {}
    for key in ["power"] + [f"{group}_power" for group in GROUPS]:
        entry = figures.get(f"{key}_mw")
        value = entry.get("value") if isinstance(entry, dict) else entry
        if not isinstance(value, (int, float)):
            raise ValueError(f"{path}: no figure {key}_mw")
        values[key] = float(value)
    return values


parser = argparse.ArgumentParser()
parser.add_argument("--channel", required=True, help="sign-off report of ec_channel")
parser.add_argument("--top", required=True, help="sign-off report of dahlgren_ec")
parser.add_argument("--channels", type=int, default=4)
parser.add_argument("--max-mw", type=float, required=True)
args = parser.parse_args()

# Read both levels
try:
    channel = level_figures(args.channel)
    top = level_figures(args.top)
except (OSError, ValueError) as error:
    print(f"power: FAIL, {error}")
    sys.exit(1)

# The top's run counts each channel as a macro with the channel run's power
own = {key: top[key] for key in top}
own["macro_power"] -= args.channels * channel["power"]
own["power"] -= args.channels * channel["power"]
if own["macro_power"] < 0:
    print(f"power: FAIL, the top's macros ({top['macro_power']:.3f} mW) hold less than "
          f"{args.channels} channels of {channel['power']:.3f} mW")
    sys.exit(1)

print(f"power: {'group':14s} {'channel':>9s} {'top own':>9s} {'total':>9s}  (mW)")
for key in [f"{group}_power" for group in GROUPS] + ["power"]:
    total = args.channels * channel[key] + own[key]
    name = key.replace("_power", "") if key != "power" else "all"
    print(f"power: {name:14s} {channel[key]:9.3f} {own[key]:9.3f} {total:9.3f}")

total = top["power"]
if total > args.max_mw:
    print(f"power: FAIL, {total:.2f} mW over both levels, limit {args.max_mw:.1f} mW")
    sys.exit(1)
print(f"power: pass, {total:.2f} mW over both levels, limit {args.max_mw:.1f} mW")
