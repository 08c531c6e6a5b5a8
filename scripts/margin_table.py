#!/usr/bin/env python3
"""Repair margins of each layout stage from the estimator errors"""

import argparse
import csv
import json
import math
import re
import subprocess
import statistics
import sys
from pathlib import Path

STAGES = [
    ("place", "placement", "placement"),
    ("clock", "placement", "placement"),
    ("route", "global_route", "global route"),
    ("eco", "extraction", "flow extraction"),
]
ESTIMATORS = [("placement", "Placement"), ("global_route", "Global route"), ("extraction", "Extraction")]
LEVELS = ["ec_channel", "dahlgren_ec"]
FLOOR = 0.025
SETUP = ("setup", "slow")
HOLD = ("hold", "fast")

# Modes whose sample bounds each margin
# Mode shift's 40 ns clock leaves every setup endpoint with several ns of slack, so only
# mode func bounds setup. Scan shift holds as narrowly as mode func, so both bound hold.
BINDING_MODES = {"setup": ("func",), "hold": ("func", "shift")}
TABLES = [
    ("func", "setup", "slow"),
    ("func", "hold", "fast"),
    ("func", "hold", "slow"),
    ("shift", "setup", "slow"),
    ("shift", "setup", "fast"),
    ("shift", "hold", "slow"),
    ("shift", "hold", "fast"),
]


def read_sample(path):
    with open(path) as source:
        lines = [line for line in source if not line.startswith("#")]
    rows = list(csv.DictReader(lines, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} holds no endpoints")
    for row in rows:
        for key in ("signoff", "placement", "global_route", "extraction", "signoff_views", "signoff_report"):
            row[key] = float(row[key])
        row["grade"] = int(row["grade"])
    return rows


def figures(errors):
    """Count, worst optimistic error, mean, spread and margin of a set of errors"""
    if not errors:
        return None
    worst = max(errors)
    spread = statistics.stdev(errors) if len(errors) > 1 else 0.0
    margin = max(FLOOR, max(worst, 0.0) + spread)
    return {
        "count": len(errors),
        "worst_ns": round(worst, 4),
        "mean_ns": round(statistics.fmean(errors), 4),
        "spread_ns": round(spread, 4),
        "margin_ns": math.ceil(round(margin, 6) * 1000) / 1000,
    }


def select(rows, **keys):
    return [row for row in rows if all(row[key] == value for key, value in keys.items())]


def errors_of(rows, estimator):
    return [row[estimator] - row["signoff"] for row in rows]


def flow_margins(root):
    """Setup and hold margins that each stage's repair uses today, from the flow scripts

    Where the flow keeps its margins by group (flow/lib/margins.tcl), the lowest and the
    highest of a stage's groups are given."""
    found = {}
    table_file = root / "flow" / "lib" / "margins.tcl"
    if table_file.exists():
        script = f"source {{{table_file}}}\n" + """
foreach level [dict keys $repair_margins] {
  dict for {stage kinds} [dict get $repair_margins $level] {
    dict for {kind groups} $kinds { puts "$level $stage $kind [lsort -real [dict values $groups]]" }
  }
}"""
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
        for line in result.stdout.splitlines():
            level, stage, kind, *values = line.split()
            setup, hold = found.get((stage, level), ([], []))
            picked = [float(values[0]), float(values[-1])]
            found[(stage, level)] = (picked, hold) if kind == "setup" else (setup, picked)
        return found
    for level in LEVELS:
        for stage, _, _ in STAGES:
            path = root / "flow" / level / f"{stage}.tcl"
            text = path.read_text() if path.exists() else ""
            setup = sorted({float(value) for value in re.findall(r"-setup_margin\s+([0-9.]+)", text)})
            hold = sorted({float(value) for value in re.findall(r"-hold_margin\s+([0-9.]+)", text)})
            found[(stage, level)] = (setup, hold)
    return found


def margin_text(values):
    if len(values) == 2 and values[0] != values[1]:
        return f"{values[0]:.3f} to {values[1]:.3f}"
    return " / ".join(f"{value:.3f}" for value in sorted(set(values))) if values else "none"


def table(header, rows):
    """A reStructuredText simple table"""
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("samples", nargs="+", help="sample files of scripts/estimator_errors.tcl")
    parser.add_argument("--rst", required=True, help="reStructuredText tables to write")
    parser.add_argument("--json", required=True, help="machine-readable summary to write")
    parser.add_argument("--worst", type=int, default=5, help="endpoints listed by name for each level and check")
    parser.add_argument("--root", default=".", help="project folder, for the margins of the flow scripts")
    arguments = parser.parse_args()

    rows = []
    summaries = []
    for name in arguments.samples:
        path = Path(name)
        try:
            rows.extend(read_sample(path))
            summary_path = path.with_name(path.name.replace(".sample.tsv", ".summary.json"))
            summaries.append(json.loads(summary_path.read_text()))
        except (OSError, ValueError, KeyError) as error:
            print(f"margin table: FAIL, {name}: {error}")
            return 1
    print(f"margin table: {len(rows)} sampled endpoints from {len(arguments.samples)} configurations")
    levels = [level for level in LEVELS if select(rows, level=level)]
    grades = sorted({row["grade"] for row in rows})
    today = flow_margins(Path(arguments.root))

    # Margins of each stage and level, over both grades, from the sample of each mode
    derived = []
    for stage, estimator, label in STAGES:
        for level in levels:
            entry = {"stage": stage, "level": level, "estimator": estimator}
            for kind, corner in (SETUP, HOLD):
                by_mode = {}
                for mode in ("func", "shift"):
                    sample = select(rows, level=level, mode=mode, check=kind, corner=corner)
                    by_mode[mode] = figures(errors_of(sample, estimator))
                binding = [mode for mode in BINDING_MODES[kind] if by_mode[mode]]
                if not binding:
                    print(f"margin table: FAIL, no {kind} endpoints of {level} at the {corner} corner")
                    return 1
                bound = max(binding, key=lambda mode: by_mode[mode]["margin_ns"])
                entry[kind] = {"margin_ns": by_mode[bound]["margin_ns"], "bound_by": bound, "modes": by_mode}
            entry["today_setup_ns"], entry["today_hold_ns"] = today[(stage, level)]
            derived.append(entry)

    # Figures of every group, level, grade and check
    groups = []
    for mode, kind, corner in TABLES:
        for level in levels:
            for grade in grades:
                sample = select(rows, level=level, grade=grade, mode=mode, check=kind, corner=corner)
                names = list(dict.fromkeys(row["group"] for row in sample)) + ["all"]
                for group in names:
                    members = sample if group == "all" else select(sample, group=group)
                    entry = {"mode": mode, "check": kind, "corner": corner, "level": level, "grade": grade,
                             "group": group, "count": len(members)}
                    for estimator, _ in ESTIMATORS:
                        entry[estimator] = figures(errors_of(members, estimator))
                    groups.append(entry)

    # Groups without endpoints, from the full counts of each run
    empty = []
    for summary in summaries:
        for counts in summary["endpoints"]:
            for group, count in counts["groups"].items():
                if count == 0:
                    empty.append(f"{summary['config']} {counts['mode']} {counts['corner']} {counts['check']}: {group}")

    text = [
        ".. Generated by scripts/margin_table.py from the sample files of scripts/estimator_errors.tcl",
        "",
        "Each error is the estimator's slack minus the slack on sign-off's extraction at the same endpoint,",
        "so a positive error is optimistic. A margin is the worst optimistic error plus the sample",
        f"standard deviation of the errors, and at least {FLOOR:.3f} ns. Setup margins come from the slow",
        "corner in mode func, whose clock binds, and hold margins from the fast corner in the mode that",
        "needs more.",
        "",
        "Stage margins",
        "-------------",
        "",
    ]
    header = ["Stage", "Level", "Estimator", "Setup today", "Setup func", "Setup shift", "Setup derived",
              "Hold today", "Hold func", "Hold shift", "Hold derived"]
    lines = []
    for entry in derived:
        label = dict((stage, name) for stage, _, name in STAGES)[entry["stage"]]
        cells = [entry["stage"], entry["level"], label, margin_text(entry["today_setup_ns"])]
        cells += [f"{entry['setup']['modes'][mode]['margin_ns']:.3f}" for mode in ("func", "shift")]
        cells += [f"{entry['setup']['margin_ns']:.3f}", margin_text(entry["today_hold_ns"])]
        cells += [f"{entry['hold']['modes'][mode]['margin_ns']:.3f}" for mode in ("func", "shift")]
        cells += [f"{entry['hold']['margin_ns']:.3f}"]
        lines.append(cells)
    text += [table(header, lines), ""]

    header = ["Level", "Estimator", "Check", "Mode", "Ends", "Worst", "Mean", "Spread", "Margin"]
    lines = []
    for level in levels:
        for estimator, label in ESTIMATORS:
            entry = next(item for item in derived if item["level"] == level and item["estimator"] == estimator)
            for kind in ("setup", "hold"):
                for mode in ("func", "shift"):
                    item = entry[kind]["modes"][mode]
                    lines.append([level, label, kind, mode, item["count"], number(item["worst_ns"]),
                                  number(item["mean_ns"]), f"{item['spread_ns']:.3f}", f"{item['margin_ns']:.3f}"])
    text += ["The figures behind them, over both grades:", "", table(header, lines), ""]

    for mode, kind, corner in TABLES:
        title = f"{kind.capitalize()} at the {corner} corner, mode {mode}"
        text += [title, "-" * len(title), ""]
        header = ["Level", "Grade", "Group", "Ends"]
        for _, label in ESTIMATORS:
            header += [f"{label} worst", "mean", "spread", "margin"]
        lines = []
        for entry in groups:
            if (entry["mode"], entry["check"], entry["corner"]) != (mode, kind, corner):
                continue
            cells = [entry["level"], entry["grade"], entry["group"], entry["count"]]
            for estimator, _ in ESTIMATORS:
                item = entry[estimator]
                cells += [number(item["worst_ns"]), number(item["mean_ns"]), f"{item['spread_ns']:.3f}",
                          f"{item['margin_ns']:.3f}"]
            lines.append(cells)
        text += [table(header, lines), ""]

    title = "Worst endpoints"
    text += [title, "-" * len(title), "",
             f"The {arguments.worst} endpoints of each level, grade and check with the largest optimistic error",
             "of any estimator, with their slacks in ns.", ""]
    header = ["Level", "Grade", "Check", "Group", "Endpoint", "Sign-off", "Placement", "Global route", "Extraction"]
    lines = []
    worst_list = []
    for level in levels:
        for grade in grades:
            for kind, corner in (SETUP, HOLD):
                sample = select(rows, level=level, grade=grade, mode="func", check=kind, corner=corner)
                ranked = sorted(sample, key=lambda row: -max(row[estimator] - row["signoff"] for estimator, _ in ESTIMATORS))
                for row in ranked[:arguments.worst]:
                    lines.append([level, grade, f"{kind} {corner}", row["group"], row["endpoint"],
                                  f"{row['signoff']:.3f}", f"{row['placement']:.3f}", f"{row['global_route']:.3f}",
                                  f"{row['extraction']:.3f}"])
                    worst_list.append({key: row[key] for key in ("config", "mode", "corner", "check", "group", "endpoint",
                                                                 "startpoint", "signoff", "placement", "global_route",
                                                                 "extraction")})
    text += [table(header, lines), ""]

    title = "Groups"
    text += [title, "-" * len(title), "",
             "An endpoint of a check falls in the first group of its level whose rule its worst path on",
             "sign-off's extraction meets. A path is named by its endpoint's instance, whose name gives",
             "the RTL unit, and by its startpoint's instance or port.", ""]
    lines = []
    for level in levels:
        summary = next(item for item in summaries if item["level"] == level)
        lines += [[level, item["name"], item["rule"]] for item in summary["groups"]]
    text += [table(["Level", "Group", "Rule"], lines), ""]

    title = "Measurement"
    text += [title, "-" * len(title), "",
             "Nets without a guide were made or rewired after the route stage and take their placement",
             "estimate. Reproduction compares the slack on sign-off's extraction, with sign-off's own views",
             "of the partitions, against sign-off's report, without the paths of ports.", ""]
    header = ["Configuration", "Guided nets", "Unguided", "Off their guides", "Worst func setup", "Worst func hold",
              "Sample within", "Port paths"]
    lines = []
    for summary in summaries:
        checks = {(item["mode"], item["corner"], item["check"]): item for item in summary["reproduction"]}
        setup = checks[("func", "slow", "setup")]
        hold = checks[("func", "fast", "hold")]
        sample_largest = max(item["sample_largest_difference_ns"] for item in summary["reproduction"])
        low = min(item["port_offset_low_ns"] for item in summary["reproduction"])
        high = max(item["port_offset_high_ns"] for item in summary["reproduction"])
        lines.append([summary["config"], summary["guided_nets"], summary["unguided_nets"], summary["stale_guided_nets"],
                      f"{setup['worst_here_ns']:.4f} / {setup['worst_report_ns']:.4f}",
                      f"{hold['worst_here_ns']:.4f} / {hold['worst_report_ns']:.4f}",
                      f"{sample_largest:.4f}", f"{low:+.3f} to {high:+.3f}"])
    text += [table(header, lines), ""]
    if empty:
        text += ["Groups without endpoints: " + "; ".join(empty) + ".", ""]
    else:
        text += ["Every group has endpoints in every check.", ""]

    top = select(rows, level="dahlgren_ec")
    if top:
        title = "Partition views"
        text += [title, "-" * len(title), "",
                 "The top's stages time the partitions on the abstract views, sign-off on the views written after",
                 "the channel's sign-off. On sign-off's extraction, the abstract views' slack minus that of",
                 "sign-off's views, over the top's sample:", ""]
        header = ["Grade", "Check", "Ends", "Worst", "Mean", "Spread"]
        lines = []
        for grade in grades:
            for mode, kind, corner in TABLES:
                sample = select(top, grade=grade, mode=mode, check=kind, corner=corner)
                item = figures([row["signoff"] - row["signoff_views"] for row in sample])
                if item:
                    lines.append([grade, f"{mode} {kind} {corner}", item["count"], number(item["worst_ns"]),
                                  number(item["mean_ns"]), f"{item['spread_ns']:.3f}"])
        text += [table(header, lines), ""]

    Path(arguments.rst).write_text("\n".join(text))
    Path(arguments.json).write_text(json.dumps({
        "generator": "scripts/margin_table.py",
        "samples": arguments.samples,
        "floor_ns": FLOOR,
        "stages": derived,
        "groups": groups,
        "worst_endpoints": worst_list,
        "empty_groups": empty,
        "runs": summaries,
    }, indent=1) + "\n")
    for entry in derived:
        print(f"margin table: {entry['stage']:5} {entry['level']:11} setup {entry['setup']['margin_ns']:.3f} ns "
              f"({entry['setup']['bound_by']}), hold {entry['hold']['margin_ns']:.3f} ns ({entry['hold']['bound_by']}); "
              f"today setup {margin_text(entry['today_setup_ns'])}, hold {margin_text(entry['today_hold_ns'])}")
    print(f"margin table: {arguments.rst} and {arguments.json}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
