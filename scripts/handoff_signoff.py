#!/usr/bin/env python3
"""Sign-off record of a hand-off level."""

import hashlib
import json
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def figure(value):
    return value["value"] if isinstance(value, dict) else value


report_path, output_path, *pairs = sys.argv[1:]
with open(report_path) as source:
    report = json.load(source)

# Check that sign-off judged the layout that is handed off
# Its parasitics were extracted from that layout, so a newer one makes them stale.
faults = []
recorded = report.get("inputs", {})
for pair in pairs:
    key, path = pair.split("=", 1)
    if key not in recorded:
        faults.append(f"{report_path} records no {key}")
    elif digest(path) != recorded[key]:
        faults.append(f"{path} is not the {key} that sign-off judged; run sign-off again")
for fault in faults:
    print(f"handoff sign-off: FAIL, {fault}")
if faults:
    sys.exit(1)

# Keep the verdict and the slack figures for the README
record = {
    "name": report.get("name"),
    "verdict": report.get("verdict"),
    "figures": {name: figure(value) for name, value in report.get("figures", {}).items() if "slack" in name},
}
with open(output_path, "w") as output:
    json.dump(record, output, indent=1)
print(f"handoff sign-off: {record['name']} judged {record['verdict']} on the layout handed off")
