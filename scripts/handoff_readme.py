#!/usr/bin/env python3
"""Hand-off README of one level."""

import argparse
import json
import re
import subprocess
import sys
import textwrap
from pathlib import Path


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=90)


def git(*words):
    result = subprocess.run(["git", "--no-optional-locks", *words], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"handoff readme: FAIL, git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def capacitance_scale(spef):
    with open(spef) as source:
        for line in source:
            match = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                return float(match.group(1)), match.group(2)
            if line.startswith("*NAME_MAP"):
                break
    return None, None


def liberty_conditions(liberty):
    found = {}
    with open(liberty) as source:
        for line in source:
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2:
                break
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--about", required=True)
parser.add_argument("--folder", type=Path, required=True)
parser.add_argument("--work", type=Path, required=True)
parser.add_argument("--signoff", type=Path, required=True)
parser.add_argument("--corners", nargs="+", required=True, help="ROLE=SIGN-OFF CORNER")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--files", nargs="+", type=Path, required=True)
parser.add_argument("--flat", nargs="*", type=Path, default=[])
args = parser.parse_args()
level = args.level
folder = args.folder
corners = dict(pair.split("=", 1) for pair in args.corners)

# Remove what an earlier hand-off left and this one does not write
expected = {path.resolve() for path in args.files} | {(folder / "README.rst").resolve()}
for path in sorted(folder.rglob("*")):
    if path.is_file() and path.resolve() not in expected:
        path.unlink()
        print(f"handoff readme: removed {path}, which this hand-off does not write")

# Record the commit and whether the work tree was clean
commit = git("rev-parse", "HEAD").strip()
changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
if changes:
    tree = f"the work tree then had {len(changes)} uncommitted or untracked files"
else:
    tree = "the work tree was then clean"

signoff = json.loads(args.signoff.read_text())
figures = signoff["figures"]

# Describe each file
names = [path.relative_to(folder).as_posix() for path in args.files]
roles = list(corners)
rows = []
for name in sorted(names):
    role = next((role for role in roles if re.search(rf"_{role}\.(lib|spef|rpt)$", name)), "")
    mode = next((mode for mode in args.modes if re.search(rf"(\.|_){mode}(\.sdc|_)", name)), "")
    if name.endswith(".gds"):
        what = "layout, streamed with the layouts of the cells and macros"
    elif name.endswith(".lef"):
        what = "abstract: outline, pins and blockages"
    elif name.endswith(".lib"):
        what = "timing view (Liberty) of the mode"
    elif name.endswith(".v"):
        fill = re.search(r"^\s*sg13g2_fill", (folder / name).read_text(), re.M)
        what = "final netlist, fill cells included" if fill else "final netlist"
    elif name.endswith(".spef"):
        what = "parasitics of sign-off's extraction"
    elif name.endswith(".sdc"):
        what = "constraints, loadable alone"
    elif name.endswith("scan_chains.txt"):
        what = "scan chains: ports, length and lockup latches"
    elif "htree_" in name:
        what = "H-tree tap arrivals"
    elif name.endswith("flat_timing.txt"):
        what = "flat timing of both levels: setup, TNS and hold"
    elif "flat_" in name:
        what = "flat timing of both levels: worst setup and hold paths"
    else:
        what = "other"
    rows.append([f"``{name}``", what, ", ".join(filter(None, [mode, role])) or "all"])
file_table = table(["File", "Contents", "Corner or mode"], rows)

# Describe the corners
corner_rows = []
for role, corner in corners.items():
    conditions = liberty_conditions(folder / f"{level}_func_{role}.lib")
    scale, unit = capacitance_scale(folder / f"{level}_{role}.spef")
    wires = "nominal" if scale == 1 else f"capacitance times {scale:g}"
    corner_rows.append([role, corner, f"{conditions.get('voltage', 0):.2f} V", f"{conditions.get('temperature', 0):g} C",
                        wires])
corner_table = table(["Corner", "Sign-off name", "Supply", "Temperature", "Wires"], corner_rows)

# Collect the reference pins and their offsets from the mean
reference_rows = []
pins = {}
for mode in args.modes:
    for line in (args.work / f"{level}.{mode}.reference").read_text().splitlines():
        words = line.split()
        if words[0] == "reference":
            pins[mode] = words[2]
        else:
            role, mean, arrival = words[1], float(words[2]), float(words[3])
            reference_rows.append([mode, role, f"{mean:.3f}", f"{arrival:.3f}", f"{(arrival - mean) * 1000:.1f}"])
reference_table = table(["Mode", "Corner", "Mean arrival (ns)", "Reference pin (ns)", "Offset (ps)"], reference_rows)
pin_lines = "\n".join(f"* {mode}: ``{pin}``" for mode, pin in pins.items())


# Compare the standalone loads with sign-off
def shown(value):
    return "none" if value is None else f"{value:.3f}"


load_rows = []
largest = (0.0, "", "")
for mode in args.modes:
    for role, corner in corners.items():
        words = (args.work / "load" / f"{level}.{mode}.{role}.result").read_text().split()
        setup, hold = float(words[3]), float(words[5])
        signoff_setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
        signoff_hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
        for own, theirs in ((setup, signoff_setup), (hold, signoff_hold)):
            if theirs is not None and abs(own - theirs) > largest[0]:
                largest = (abs(own - theirs), mode, role)
        load_rows.append([mode, role, f"{setup:.3f}", shown(signoff_setup), f"{hold:.3f}", shown(signoff_hold)])
load_table = table(["Mode", "Corner", "Setup (ns)", "Sign-off setup", "Hold (ns)", "Sign-off hold"], load_rows)

sections = [
    f"{level} hand-off\n{'=' * (len(level) + 9)}",
    paragraph(f"""This folder holds the views of ``{level}``, {args.about}, for chip integration.
        The hand-off was made at commit ``{commit}``, and {tree}. Sign-off's verdict on the layout
        handed off is SIGNOFF {signoff["verdict"]}."""),
    "Files\n-----",
    file_table,
    "Corners\n-------",
    paragraph("""Each timing view was written from sign-off's netlist and extraction of its corner,
        in sessions with only that corner's libraries loaded. Its check arcs carry the 5% derates
        of the constraints and its delay arcs do not, since a timer derates a view's delay arcs
        but not its checks. The views of mode func hold ``test_mode`` at 0 and leave ``scan_en``
        free; those of mode shift hold both at 1."""
        + (""" The arcs of each input and of the clock are moved for the constraints' driver,
        by the difference between its delay into the view's lumped pin and into the port's
        extracted wire.""" if level == "dahlgren_ec" else "")
        + """ *Dahlgren-EC integration* says what each arc holds and how to derate around it. The SPEF
        files are sign-off's extraction, scaled for the corner in their ``*C_UNIT`` line, so read
        them with a timer that honours that unit."""),
    corner_table,
    "Constraints\n-----------",
    paragraph("""The SDC of each mode needs nothing beyond the netlist, the Liberty views and the
        SPEF. It is the view that sign-off times: the test controls are held by case analysis,
        and the clock is propagated. The port budgets count from one register clock pin, the one
        nearest the mean clock arrival at every corner:"""),
    pin_lines,
    reference_table,
    paragraph("""Each SDC was loaded alone in a fresh session of the layout tool's timer, with the
        netlist, the corner's Liberty views and SPEF, and timed. Sign-off picks its reference pin
        at each corner on its own, so the figures differ by that pin's offset from the mean."""),
    load_table,
]
if largest[0] > 0.010:
    sections.append(paragraph(f"""The largest difference, {largest[0] * 1000:.0f} ps, is in {largest[1]}
        mode at the {largest[2]} corner. A difference of that size is expected on paths to ports:
        for their setup check the layout tool's timer takes the reference pin's early clock
        arrival, and sign-off's timer the late one, so they differ by up to the derate spread of
        that arrival."""))

# Add the top's clock, flat timing and scan reports
htree = {path.stem.split("_", 1)[1]: path for path in folder.glob("reports/htree_*.rpt")}
if htree:
    rows = []
    for role in roles:
        if role in htree:
            spreads = dict(re.findall(r"htree: (early|late) tap spread ([0-9.]+) ps", htree[role].read_text()))
            rows.append([role, spreads.get("early", "none"), spreads.get("late", "none")])
    sections += [
        "Clock tree\n----------",
        paragraph("""The H-tree reports give the clock arrival at each partition's clock pin and the
            spread of the four taps."""),
        table(["Corner", "Early spread (ps)", "Late spread (ps)"], rows),
    ]
if args.flat:
    rows = [path.read_text().split() for path in args.flat]
    sections += [
        "Flat timing\n-----------",
        paragraph("""Both levels were timed flat, with each partition's own netlist and parasitics
            under its instance and the project's own constraints, at the slow and fast corners."""),
        table(["Mode", "Corner", "Setup (ns)", "TNS (ns)", "Hold (ns)"], rows),
    ]
chains = folder / "reports" / "scan_chains.txt"
if chains.exists():
    lines = [line.split() for line in chains.read_text().splitlines() if line.strip()]
    column = {name: lines[0].index(name) for name in ("chain", "scan_in", "scan_out", "flops", "lockup_latches")}
    rows = [[row[column["chain"]], f"``{row[column['scan_in']]}``", f"``{row[column['scan_out']]}``",
             row[column["flops"]], row[column["lockup_latches"]]] for row in lines[1:]]
    sections += [
        "Scan chains\n-----------",
        paragraph(f"""The chains were traced on the final layout from each ``scan_in`` port to its
            ``scan_out`` port. The lengths count the scan flops{
            ", those of the partitions included" if "partition" in lines[0] else ""}."""),
        table(["Chain", "Input", "Output", "Flops", "Lockup latch"], rows),
    ]

(folder / "README.rst").write_text("\n\n".join(sections) + "\n")
print(f"handoff readme: wrote {folder / 'README.rst'}")
