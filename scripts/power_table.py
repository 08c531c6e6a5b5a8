#!/usr/bin/env python3
# Power table by unit

import argparse
import hashlib
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

LEVELS = ("ec_channel", "dahlgren_ec")
GROUPS = ("clock", "sequential", "combinational", "macro")
TOLERANCE = 0.005
SCAN_PINS = {"SCD", "SCE"}
ROOT = "clock tree from clk"
SCAN = "scan and test inputs"
SPARE = "fill, diodes and spare cells"
UNASSIGNED = "unassigned"

# Channel that sign-off's channel activity comes from
CHANNEL_RUN = "u_channel0"
CHANNELS = ("u_channel0", "u_channel1", "u_channel2", "u_channel3")


class Refused(Exception):
    pass


def progress(text):
    print(f"power table: {text}", file=sys.stderr, flush=True)


def milliwatts(value):
    return f"{value:,.3f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def table(header, rows, right=None):
    right = right if right is not None else set(range(1, len(header)))
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        lines.append("  ".join(value.rjust(width) if column in right and index else value.ljust(width)
                               for column, (value, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def literal(name):
    return f"``{name}``"


# Liberty: pin directions, clock pins, macro cells and clock gating cells
def read_liberty(paths):
    cells = {}
    macros = set()
    for index, path in enumerate(paths):
        cell = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found[1]
                cells[cell] = {"pins": {}, "clocks": set(), "gate": False}
                if index:
                    macros.add(cell)
                continue
            if cell is None:
                continue
            found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w$]+)', line)
            if found:
                pin = found[1]
                continue
            found = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
            if found and pin:
                cells[cell]["pins"].setdefault(pin, found[1])
                continue
            if re.match(r'\s*clock\s*:\s*"?true', line) and pin:
                cells[cell]["clocks"].add(pin)
            elif re.match(r'\s*clock_gating_integrated_cell\s*:', line):
                cells[cell]["gate"] = True
    return cells, macros


# Gate-level netlist: instances with their pin nets, and the ports
def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    instances = {}
    ports = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire", "assign")):
            if statement.startswith("endmodule"):
                break
            continue
        declared = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        if declared:
            for name in re.split(r"\s*,\s*", declared[4].strip()):
                name = name.lstrip("\\").strip()
                if declared[2] is None:
                    ports[name] = declared[1]
                else:
                    high, low = int(declared[2]), int(declared[3])
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = declared[1]
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise Refused(f"{path}: cannot read the statement '{statement[:80]}'")
        pins = []
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", found[3]):
            nets = [net.strip().lstrip("\\").strip() for net in value.strip("{}").split(",")]
            pins.append((pin, [net for net in nets if net and "'" not in net]))
        instances[found[2].lstrip("\\")] = (found[1], pins)
    if not instances:
        raise Refused(f"{path}: no instances")
    return instances, ports


def fold(name):
    return re.sub(r"\[\d+\]", "[*]", name.split("$")[0])


def unit_of_name(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0].startswith("g_") and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def gate_instance(cell_name):
    return cell_name[:-len(".u_cell")] if cell_name.endswith(".u_cell") else cell_name


def digest(data):
    return hashlib.sha256(data).hexdigest()


# Sign-off build named by the commit and the make target that built it
class Build:
    def __init__(self, folder, runs, commit, target):
        self.folder = Path(folder)
        self.runs = dict(zip(LEVELS, runs))
        self.target = target
        found = subprocess.run(["git", "rev-parse", "--verify", "--short", f"{commit}^{{commit}}"],
                               capture_output=True, text=True)
        if not commit or found.returncode:
            raise Refused(f"'{commit}' is not a commit of this repository")
        self.commit = found.stdout.strip()

    def describe(self):
        runs = " and ".join(literal(run) for run in self.runs.values())
        return f"the sign-off runs {runs} of commit {self.commit}, built by ``{self.target}``"

    def committed(self, name):
        found = subprocess.run(["git", "show", f"{self.commit}:{name}"], capture_output=True)
        return digest(found.stdout) if found.returncode == 0 else None

    # Every input that sign-off hashed must be the named commit's file, or the build
    # folder's file for what the build made, so that the record names what it read
    def verify(self, run, report):
        inputs = report.get("inputs")
        if not inputs:
            raise Refused(f"{run}: the report lists no inputs, so its commit cannot be checked")
        for name, expected in sorted(inputs.items()):
            if name.startswith("build/"):
                path = self.folder / name[len("build/"):]
                found = digest(path.read_bytes()) if path.is_file() else None
                where = str(path)
            else:
                found = self.committed(name)
                where = f"commit {self.commit}"
            if found != expected:
                state = "is missing" if found is None else "differs"
                raise Refused(f"{run}: {name} {state} in {where} against the file that sign-off read")
        if ("--release" in self.target) != bool(report.get("release")):
            state = "with" if report.get("release") else "without"
            raise Refused(f"{run}: sign-off ran {state} --release, which '{self.target}' does not say")

    # Layout folder of a level, from the synthesized netlist that its sign-off read
    def layout(self, run, level, report):
        for name in report.get("inputs", {}):
            if re.fullmatch(rf"build/(.+/)?{level}/synth\.v", name):
                return (self.folder / name[len("build/"):]).parent
        raise Refused(f"{run}: sign-off read no synthesized netlist of {level} under build/")


class Level:
    def __init__(self, build, level):
        self.level = level
        self.own = "spine registers" if level == "dahlgren_ec" else f"own registers of {level}"
        signoff = build.folder / "signoff" / build.runs[level]
        progress(f"reading {signoff}")
        report = json.loads((signoff / "report.json").read_text())
        build.verify(build.runs[level], report)
        layout = build.layout(build.runs[level], level, report)
        check = report["checks"]["power"]
        self.figures = {name: figure["value"] for name, figure in check["figures"].items()}
        self.notes = check.get("notes", [])
        self.items = {item["name"]: item["text"] for item in check.get("items", [])}

        power = signoff / "power"
        self.rows = {}
        for line in (power / "instances.tsv").read_text().splitlines()[1:]:
            fields = line.split("\t")
            if len(fields) != 6:
                raise Refused(f"{power / 'instances.tsv'}: a line of {len(fields)} fields: '{line[:80]}'")
            self.rows[fields[0]] = (fields[1], *map(float, fields[2:]))
        self.group = {}
        for group, name in re.findall(r"^GROUP (\w+) (\S+)$", (power / "clocks.log").read_text(), re.M):
            self.group[name] = group
        libraries = re.search(r"set ::so::libs \[list (.*)\]", (power / "power.tcl").read_text())
        self.cells, self.macros = read_liberty(re.findall(r'"([^"]+)"', libraries[1]))

        self.instances, self.ports = read_netlist(layout / "final.v")
        self.synth, _ = read_netlist(layout / "synth.v")
        self.activity = self.read_activity(signoff / "activity" / "activity.tcl")
        self.connect()

    @staticmethod
    def read_activity(path):
        activity = {}
        for name, rate, probability in re.findall(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', path.read_text(), re.M):
            activity[name.replace("\\", "")] = (float(rate), float(probability))
        return activity

    def direction(self, cell, pin):
        return self.cells.get(cell, {"pins": {}})["pins"].get(pin)

    def connect(self):
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins:
                for net in nets:
                    if self.direction(cell, pin) == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.sinks[net].append((name, pin))

    def is_gate(self, name):
        return self.cells.get(self.instances[name][0], {}).get("gate", False)

    def pin_nets(self, name, wanted):
        return [net for pin, nets in self.instances[name][1] if wanted(pin) for net in nets]

    # Clock source of an instance: the gate cell it sits behind, or the root
    def clock_source(self, name, memo):
        if name in memo:
            return memo[name]
        memo[name] = ROOT
        cell = self.instances[name][0]
        clocks = self.cells.get(cell, {}).get("clocks", set())
        if self.group.get(name) == "clock" and not clocks:
            wanted = lambda pin: self.direction(cell, pin) == "input"
        else:
            wanted = lambda pin: pin in clocks
        source = ROOT
        for net in self.pin_nets(name, wanted):
            driver = self.driver.get(net)
            if driver is None:
                continue
            if self.is_gate(driver[0]):
                source = driver[0]
                break
            if self.group.get(driver[0]) == "clock":
                source = self.clock_source(driver[0], memo)
                break
        memo[name] = source
        return source

    def group_of(self, name):
        cell = self.instances[name][0] if name in self.instances else self.rows[name][0]
        if cell in self.macros:
            return "macro"
        return self.group.get(name, "combinational")

    def physical(self, name):
        cell, pins = self.instances[name]
        if name.startswith("spare_"):
            return True
        return not any(self.direction(cell, pin) == "output" and nets for pin, nets in pins)

    # Unit of every instance, as {unit: weight}
    def assign(self):
        units = {}
        anonymous = []
        for name, (cell, _) in self.instances.items():
            group = self.group_of(name)
            if self.physical(name) and group != "macro":
                units[name] = {SPARE: 1.0}
            elif group == "clock":
                continue
            elif unit_of_name(name):
                units[name] = {unit_of_name(name): 1.0}
            elif group == "macro":
                units[name] = {name: 1.0}
            elif group == "sequential" and name.startswith("scan_"):
                units[name] = {SCAN: 1.0}
            elif group == "sequential":
                units[name] = {self.own: 1.0}
            else:
                anonymous.append(name)

        memo = {}
        for name, (cell, _) in self.instances.items():
            if self.group_of(name) == "clock":
                source = name if self.is_gate(name) else self.clock_source(name, memo)
                unit = unit_of_name(source) if source != ROOT else ROOT
                # A gate of the level's own RTL serves the level's own registers
                if unit != ROOT and (unit is None or unit == gate_instance(source)):
                    unit = self.own
                units[name] = {unit: 1.0}
        self.sources = memo

        forward = {}
        backward = {}
        self.shared = defaultdict(float)
        for name in anonymous:
            found = self.reach(name, units, forward)
            reached = found - {"port", SCAN}
            if not reached:
                reached = self.reach_back(name, units, backward)
            if not reached:
                reached = {SCAN} if SCAN in found else {UNASSIGNED}
            units[name] = {unit: 1.0 / len(reached) for unit in reached}
        return units

    def reach(self, name, units, forward):
        if name in forward:
            return forward[name]
        forward[name] = set()
        cell = self.instances[name][0]
        reached = set()
        for net in self.pin_nets(name, lambda pin: self.direction(cell, pin) == "output"):
            if net in self.ports:
                reached.add("port")
            for sink, pin in self.sinks.get(net, []):
                if pin in SCAN_PINS:
                    reached.add(SCAN)
                elif sink in units:
                    if SPARE not in units[sink]:
                        reached |= set(units[sink])
                else:
                    reached |= self.reach(sink, units, forward)
        forward[name] = reached
        return reached

    def reach_back(self, start, units, backward):
        if start in backward:
            return backward[start]
        backward[start] = set()
        cell = self.instances[start][0]
        reached = set()
        for net in self.pin_nets(start, lambda pin: self.direction(cell, pin) == "input"):
            driver = self.driver.get(net)
            if driver is None:
                continue
            if driver[0] in units and SPARE not in units[driver[0]]:
                reached |= set(units[driver[0]]) - {ROOT, SCAN, UNASSIGNED}
            elif driver[0] not in units:
                reached |= self.reach_back(driver[0], units, backward)
        backward[start] = reached
        return reached

    def measure(self, channel_power):
        missing = sorted(set(self.instances) - set(self.rows))
        extra = sorted(set(self.rows) - set(self.instances))
        self.problems = []
        if missing or extra:
            self.problems.append(f"{self.level}: {len(missing)} instances of final.v have no power row and "
                                 f"{len(extra)} power rows no instance (first: {(missing + extra)[0]})")
        self.power = {name: (0.0, 0.0, 0.0, 0.0) for name in missing}
        for name, (cell, internal, switching, leakage, total) in self.rows.items():
            if name not in self.instances:
                continue
            if cell in self.macros and total == 0 and channel_power and cell == "ec_channel":
                total = channel_power
            self.power[name] = (internal, switching, leakage, total)
        self.units = self.assign()
        self.by_unit = defaultdict(lambda: defaultdict(float))
        for name, weights in self.units.items():
            group = self.group_of(name)
            leakage, total = self.power[name][2], self.power[name][3]
            for unit, weight in weights.items():
                self.by_unit[unit][group] += weight * total
                self.by_unit[unit]["leakage"] += weight * leakage
                self.by_unit[unit]["total"] += weight * total
                if len(weights) > 1:
                    self.shared[unit] += weight * total
        self.sums = defaultdict(float)
        self.rows = {name: row for name, row in self.rows.items() if name in self.instances}
        for name, (internal, switching, leakage, total) in self.power.items():
            self.sums[self.group_of(name)] += total
            self.sums["internal"] += internal
            self.sums["switching"] += switching
            self.sums["leakage"] += leakage
            self.sums["total"] += total
        progress(f"{self.level}: {len(self.power)} instances, {self.sums['total'] * 1e3:.3f} mW")

    def registers(self):
        memo = self.sources
        groups = defaultdict(lambda: {"bits": 0, "gates": set(), "free": 0, "power": 0.0})
        for name in self.instances:
            if self.group_of(name) != "sequential" or name.startswith(("spare_", "scan_")):
                continue
            entry = groups[fold(name)]
            entry["bits"] += 1
            entry["power"] += self.power[name][3]
            source = self.clock_source(name, memo)
            if source == ROOT:
                entry["free"] += 1
            else:
                entry["gates"].add(fold(gate_instance(source)))
        return groups

    # Register bits that each gate's output drives directly in the synthesized netlist
    def gate_bits(self):
        gate_of_net = {}
        for name, (cell, pins) in self.synth.items():
            if self.cells.get(cell, {}).get("gate"):
                for pin, nets in pins:
                    if self.direction(cell, pin) == "output":
                        gate_of_net.update({net: gate_instance(name) for net in nets})
        bits = {gate: 0 for gate in gate_of_net.values()}
        for name, (cell, pins) in self.synth.items():
            library = self.cells.get(cell, {})
            if library.get("gate") or cell in self.macros:
                continue
            for pin, nets in pins:
                if pin in library.get("clocks", set()):
                    for net in nets:
                        if net in gate_of_net:
                            bits[gate_of_net[net]] += 1
        return bits


# Monitor counts by level and channel: {(scope, kind): {path: fields}}, with the
# commit and clock period of the run
def read_monitor(path):
    counts = defaultdict(dict)
    text = Path(path).read_text()
    if "BENCH PASS" not in text:
        raise Refused(f"{path}: the monitored workload did not pass")
    source = re.search(r"^MONITOR commit (\w+) period_ns (\S+)$", text, re.M)
    if not source:
        raise Refused(f"{path}: the log does not name the commit and the period of its run")
    for kind, where, rest in re.findall(r"^POWER (\w+) (\S+) (.*)$", text, re.M):
        where = re.sub(r"\.u_power(_use)?_probe(\..*)?$", "", where)
        where = re.sub(r"^[^.]+\.dut\.?", "", where)
        scope, _, inner = where.partition(".")
        if scope not in CHANNELS:
            scope, inner = "top", where
        words = rest.split()
        fields = {words[index]: words[index + 1] for index in range(0, len(words) - 1, 2)}
        key = inner
        if "port" in fields:
            key = f"{inner}:{fields.pop('port')}"
        if "user" in fields:
            key = f"{inner}:{fields.pop('user')}"
        if rest.startswith("any"):
            key = f"{inner}:any"
            fields = {name: value for name, value in zip(words[1::2], words[2::2])}
        counts[(scope, kind)][key] = {name: int(value) for name, value in fields.items()}
    if not counts:
        raise Refused(f"{path}: no monitor counts")
    return counts, source[1], source[2]


def share(count, cycles):
    return f"{100 * count / cycles:.1f}%" if cycles else "-"


class Record:
    def __init__(self, levels, monitor, arguments, period=None):
        self.levels = levels
        self.monitor = monitor
        self.period = period
        self.arguments = arguments
        self.lines = []
        self.failures = []

    def add(self, *paragraphs):
        for paragraph in paragraphs:
            self.lines.extend([paragraph, ""])

    def heading(self, text, mark="-"):
        self.add(f"{text}\n{mark * len(text)}")

    def write(self):
        channel, top = self.levels["ec_channel"], self.levels["dahlgren_ec"]
        self.failures.extend(problem for level in self.levels.values() for problem in level.problems)
        title = f"Power by unit, release {self.arguments.release.replace('-', '.')}"
        if self.arguments.grade:
            title += f", {self.arguments.grade} MHz grade"
        self.add(f"{title}\n{'=' * len(title)}")
        self.add(
            "Dahlgren-EC has four hardened ``ec_channel`` partitions around the top ``dahlgren_ec``, "
            "whose constraint engine holds four SRAM banks in the spine. This record gives the power of "
            "both levels on the testbench's sustained workload, split by group, by unit, by register group, "
            "with the activity of the clock gates, SRAMs and multipliers behind it. "
            f"It is generated by scripts/power_table.py (make power-record) from {self.arguments.build.describe()}.",
            "The figures are sign-off's power check: the final netlist with its extracted parasitics at the "
            "typical corner (typ_1p20V_25C), mode func, and the activity of every net from sign-off's "
            "zero-delay gate-level run of the bench's test=workload. Glitch power is therefore not counted. "
            f"The channel's activity comes from the run of ``{CHANNEL_RUN}``, and the top counts each channel "
            "with that channel's own figure.")
        self.totals()
        self.groups()
        self.by_unit()
        self.register_groups()
        if self.monitor:
            self.gates()
            self.srams()
            self.multipliers()
        else:
            self.add("No monitor run was given, so the clock gate, SRAM and multiplier activity is left out.")
        if self.arguments.before_levels:
            self.before_after()
        self.checks()
        return "\n".join(self.lines).rstrip() + "\n"

    def totals(self):
        channel, top = self.levels["ec_channel"], self.levels["dahlgren_ec"]
        own = top.figures["power_mw"] - len(CHANNELS) * channel.figures["power_mw"]
        self.heading("Totals")
        rows = [
            ["``ec_channel``, each", milliwatts(channel.figures["power_mw"])],
            ["``dahlgren_ec``, own logic and SRAM banks", milliwatts(own)],
            ["``dahlgren_ec`` with four channels", milliwatts(top.figures["power_mw"])],
        ]
        self.add(table(["Level", "Power (mW)"], rows))
        for level in (channel, top):
            named = sorted(((values["total"], unit) for unit, values in level.by_unit.items()
                            if unit not in CHANNELS), reverse=True)[:3]
            parts = ", ".join(f"{literal(unit) if unit not in (ROOT, SCAN, SPARE) else unit} "
                              f"({milliwatts(power * 1e3)} mW)" for power, unit in named)
            where = " outside the channels" if level is top else ""
            self.add(f"The largest parts of ``{level.level}``{where} are {parts}.")

    def groups(self):
        self.heading("Power by group")
        self.add(
            "Sign-off puts every register (``all_registers``) in the sequential group, then every instance "
            "with an output pin that carries a clock in the clock group (clock buffers and clock gates), and "
            "every macro in the macro group. All other instances are combinational. The table takes these "
            "lists from sign-off's clock session log, and the macros from the macro Liberty files of its power "
            "run, and sums the instance power under them. Leakage is a part of every group's power and is "
            "shown apart as well. At the top, each channel instance counts with the channel's own power, as "
            "sign-off adds it.")
        for level in self.levels.values():
            rows = []
            for name in GROUPS + ("total", "internal", "switching", "leakage"):
                figure = level.figures[f"power_mw" if name == "total" else (
                    f"{name}_power_mw" if name in GROUPS or name in ("internal", "switching", "leakage") else name)]
                measured = level.sums[name] * 1e3
                difference = measured - figure
                rows.append([name, milliwatts(figure), milliwatts(measured), f"{difference:+.4f}"])
                if abs(difference) > TOLERANCE * max(figure, 1e-3) and abs(difference) > 1e-4:
                    self.failures.append(f"{level.level}: the {name} sum is {measured:.4f} mW against sign-off's {figure:.4f} mW")
            self.add(f"``{level.level}``:", table(["Group", "Sign-off (mW)", "Instance sum (mW)", "Difference (mW)"], rows))

    def by_unit(self):
        self.heading("Power by unit")
        self.add(
            "A named instance belongs to the first level of its RTL path (``u_update``, ``u_mac``, "
            "``g_multiplier1.u_multiplier1``, ``u_engine`` and so on, a generate block taking the instance "
            "inside it). Registers of the level's own RTL form a row of their own (the spine registers at the "
            "top). The synthesized netlist is flat, so combinational cells and the buffers that placement "
            "and repair added have no path. Each of them is given the units of the named cells that its "
            "output reaches first, walking forward through other unnamed cells. A cell that reaches several "
            "units is split evenly among them, and the split part of each unit is shown. Scan inputs (SCD, SCE) "
            "are not followed. A cell whose output reaches only ports or nothing takes the units of the named "
            "cells that drive it, and one that reaches only scan inputs goes to the scan row.",
            "Clock buffers and clock gates go to the unit of the clock gate they serve: a gate counts in its "
            "own unit, and a clock buffer counts with the gate whose output it buffers. Buffers between the "
            "clk port and the gates or ungated registers form the clock tree row. Fill, decap, antenna diode "
            "and spare cells form a row of their own. The spare flops are on the clock tree, so that row "
            "holds their clock pin power as well as leakage. Cells that neither walk reaches are unassigned.")
        for level in self.levels.values():
            whole = level.sums["total"]
            special = [ROOT, SCAN, SPARE, UNASSIGNED]
            units = sorted((unit for unit in level.by_unit if unit not in special),
                           key=lambda unit: -level.by_unit[unit]["total"])
            rows = []
            for unit in units + [unit for unit in special if unit in level.by_unit]:
                values = level.by_unit[unit]
                name = unit if unit in special else literal(unit)
                rows.append([name] + [milliwatts(values[group] * 1e3) for group in GROUPS] +
                            [milliwatts(values["total"] * 1e3), percent(values["total"], whole),
                             milliwatts(level.shared.get(unit, 0) * 1e3)])
            totals = [sum(level.by_unit[unit][group] for unit in level.by_unit) for group in GROUPS + ("total",)]
            rows.append(["total"] + [milliwatts(value * 1e3) for value in totals] + ["100.0%", ""])
            left = level.by_unit.get(UNASSIGNED, {}).get("total", 0)
            spare = level.by_unit.get(SPARE, {}).get("total", 0)
            self.add(f"``{level.level}``, with {milliwatts(left * 1e3)} mW ({percent(left, whole)}) unassigned and "
                     f"{milliwatts(spare * 1e3)} mW ({percent(spare, whole)}) in fill, diode and spare cells:",
                     table(["Unit", "Clock", "Sequential", "Combinational", "Macro", "Total (mW)", "Share", "Of it split"],
                           rows, right=set(range(1, 8))))
            level.unit_total = totals[-1]
            level.unassigned = left + spare

    def register_groups(self):
        self.heading("Register groups")
        self.add(
            "Registers are grouped by RTL name with every index folded to ``[*]``. The clock of each bit is "
            "traced in the final netlist from its clock pin through the clock buffers to a clock gate or to "
            "the clk port (free). Power is that of the flops alone.")
        for level in self.levels.values():
            groups = level.registers()
            bits = sum(entry["bits"] for entry in groups.values())
            gated = sum(entry["bits"] - entry["free"] for entry in groups.values())
            rows = []
            for name, entry in sorted(groups.items(), key=lambda item: -item[1]["power"]):
                gates = ", ".join(literal(gate) for gate in sorted(entry["gates"]))
                if not entry["gates"]:
                    clock = "free"
                elif entry["free"]:
                    clock = f"{gates}, {entry['free']} bits free"
                else:
                    clock = gates
                rows.append([literal(name), entry["bits"], clock, milliwatts(entry["power"] * 1e3)])
            self.add(f"``{level.level}``: {gated:,} of {bits:,} register bits ({percent(gated, bits)}) are behind a clock gate.",
                     table(["Register", "Bits", "Clock", "Power (mW)"], rows, right={1, 3}))

    def monitor_counts(self, scope, kind):
        return self.monitor.get((scope, kind), {})

    def gates(self):
        self.heading("Clock gates")
        self.add(
            "The monitor (tests/power/power_monitor.sv) is bound into every ``ec_clock_gate``, SRAM wrapper "
            "and multiplier of the RTL by module, and counts on each clock edge over the whole workload run. "
            "Open is the share of cycles whose enable is high. Bits are the flops whose clock pin the gate's "
            "output net drives in the synthesized netlist. The probability is the static probability of the "
            "gate cell's enable pin in sign-off's gate-level activity, which must agree with the open share of "
            f"``{CHANNEL_RUN}``. Power is the gate cell with the clock buffers behind it. The spread is the largest "
            "difference in open share between the four channels.")
        cycles = {count["cycles"] for count in self.monitor_counts("top", "gate").values()}
        self.add(f"The monitored run counts {', '.join(f'{value:,}' for value in sorted(cycles))} clock cycles "
                 f"of test=workload at +period_ns={self.period}, on the RTL and testbench of commit "
                 f"{self.arguments.build.commit} (make power-monitor).")
        for level in self.levels.values():
            scope = CHANNEL_RUN if level.level == "ec_channel" else "top"
            counts = self.monitor_counts(scope, "gate")
            bits = level.gate_bits()
            self.compare_sets(level.level, "clock gates", set(bits), set(counts))
            power = defaultdict(float)
            for name in level.instances:
                if level.group_of(name) == "clock":
                    source = name if level.is_gate(name) else level.clock_source(name, level.sources)
                    if source != ROOT:
                        power[gate_instance(source)] += level.power[name][3]
            rows = []
            for gate in sorted(bits, key=lambda gate: -power.get(gate, 0)):
                count = counts.get(gate)
                if count is None:
                    continue
                probability = level.activity.get(f"{gate}.u_cell.GATE", (None, None))[1]
                row = [literal(gate), bits[gate], share(count["open"], count["cycles"])]
                if level.level == "ec_channel":
                    shares = [self.monitor_counts(other, "gate").get(gate) for other in CHANNELS]
                    values = [item["open"] / item["cycles"] for item in shares if item]
                    row.append(f"{100 * (max(values) - min(values)):.2f}%" if len(values) == len(CHANNELS) else "missing")
                row += [f"{100 * probability:.1f}%" if probability is not None else "-", milliwatts(power.get(gate, 0) * 1e3)]
                rows.append(row)
                if probability is not None and abs(probability - count["open"] / count["cycles"]) > 0.01:
                    self.failures.append(f"{level.level}: {gate} is open {share(count['open'], count['cycles'])} in the "
                                         f"monitor and {100 * probability:.1f}% in the gate-level activity")
            header = ["Gate", "Bits", "Open"] + (["Spread"] if level.level == "ec_channel" else []) + ["Probability", "Power (mW)"]
            self.add(f"``{level.level}``:", table(header, rows))

    # Every gate or SRAM of the netlist must have been counted; one that only the RTL has
    # was removed by synthesis and is listed
    def compare_sets(self, level, what, expected, seen):
        if expected - seen:
            raise Refused(f"{level}: the monitor counted none of the {what} {sorted(expected - seen)[:5]}, "
                          "which the netlist has")
        if seen - expected:
            names = ", ".join(literal(name) for name in sorted(seen - expected))
            self.add(f"The RTL of ``{level}`` also has the {what} {names}, which the synthesized "
                     "netlist does not have, so they carry no power.")

    def srams(self):
        self.heading("SRAMs")
        self.add(
            "Shares of the workload's cycles in which each SRAM port is enabled, reads (enabled, write low) and "
            "writes. The probability is that of the macro's chip-enable pin (A_MEN or B_MEN) in sign-off's "
            "gate-level activity. Power is the macro's own.")
        for level in self.levels.values():
            scope = CHANNEL_RUN if level.level == "ec_channel" else "top"
            counts = self.monitor_counts(scope, "sram")
            macros = {name[:-len(".u_macro")]: name for name in level.synth if level.synth[name][0] in level.macros
                      and name.endswith(".u_macro")}
            self.compare_sets(level.level, "SRAM wrappers", set(macros), {key.split(":")[0] for key in counts})
            rows = []
            for key in sorted(counts):
                wrapper, port = key.split(":")
                count = counts[key]
                pin = f"{'AB'[int(port)]}_MEN"
                probability = level.activity.get(f"{macros[wrapper]}.{pin}", (None, None))[1]
                same = all(self.monitor_counts(other, "sram").get(key) == count for other in CHANNELS) \
                    if level.level == "ec_channel" else None
                row = [literal(wrapper), "AB"[int(port)], share(count["enabled"], count["cycles"]),
                       share(count["read"], count["cycles"]), share(count["written"], count["cycles"]),
                       f"{100 * probability:.1f}%" if probability is not None else "-",
                       milliwatts(level.power[macros[wrapper]][3] * 1e3) if port == "0" else ""]
                rows.append(row)
                if probability is not None and abs(probability - count["enabled"] / count["cycles"]) > 0.01:
                    self.failures.append(f"{level.level}: {wrapper} port {port} is enabled "
                                         f"{share(count['enabled'], count['cycles'])} in the monitor and "
                                         f"{100 * probability:.1f}% in the gate-level activity")
            self.add(f"``{level.level}``:", table(["Wrapper", "Port", "Enabled", "Read", "Written", "Probability", "Power (mW)"],
                                                rows, right={2, 3, 4, 5, 6}))
            if level.level == "ec_channel":
                self.channel_spread("sram", ("enabled", "read", "written"))

    def channel_spread(self, kind, fields):
        spread = 0.0
        for key, count in self.monitor_counts(CHANNEL_RUN, kind).items():
            for other in CHANNELS:
                item = self.monitor_counts(other, kind).get(key)
                if item is None:
                    raise Refused(f"{other}: the monitor has no {kind} count of {key}")
                for field in fields:
                    spread = max(spread, abs(item[field] - count[field]) / count["cycles"])
        self.add(f"The four channels differ by at most {100 * spread:.2f}% of the cycles in these counts.")

    def multipliers(self):
        self.heading("Multipliers")
        self.add(
            "A multiplier's inputs change in a cycle when any operand bit (and the separate flag of the "
            "channel's multipliers) differs from the cycle before. Its product is used in a cycle when a "
            "consumer takes it: in the channel, the MAC's product step flag (``u_mac.product_valid``, both "
            "lanes) and the transform's output bank enable (``u_transform.out_enable``, multiplier 0 only), "
            "and at the top the engine datapath's third stage valid (``u_engine.u_datapath.valid_c``). "
            "Enabled is the multiplier's own enable (the product stage enable at the top). Power is the unit's "
            "from the table by unit, where the multiplier is a unit.")
        rows = []
        channel_uses = self.monitor_counts(CHANNEL_RUN, "use")
        for name, users in (("u_multiplier0", ("0", "1")), ("g_multiplier1.u_multiplier1", ("0",))):
            count = self.monitor_counts(CHANNEL_RUN, "multiplier").get(name)
            if count is None:
                raise Refused(f"{CHANNEL_RUN}: the monitor has no count of {name}")
            used = channel_uses[":any"]["used"] if len(users) > 1 else channel_uses[":0"]["used"]
            power = self.levels["ec_channel"].by_unit.get(name, {}).get("total", 0)
            rows.append(["``ec_channel``", literal(name), share(count["enabled"], count["cycles"]),
                         share(count["changed"], count["cycles"]), share(used, count["cycles"]), milliwatts(power * 1e3)])
        for name, count in sorted(self.monitor_counts("top", "multiplier").items()):
            uses = self.monitor_counts("top", "use")
            used = uses.get("u_engine.u_datapath:0", {}).get("used")
            if used is None:
                raise Refused("top: the monitor has no product use of the engine multiplier")
            rows.append(["``dahlgren_ec``", literal(name), share(count["enabled"], count["cycles"]),
                         share(count["changed"], count["cycles"]), share(used, count["cycles"]), "-"])
        self.add(table(["Level", "Multiplier", "Enabled", "Inputs change", "Product used", "Power (mW)"], rows,
                       right={2, 3, 4, 5}))
        mac, transform = channel_uses[":0"]["used"], channel_uses[":1"]["used"]
        self.add(f"In ``{CHANNEL_RUN}`` the MAC takes products in {mac:,} cycles and the transform in {transform:,}, "
                 f"{channel_uses[':any']['used']:,} cycles together.")
        self.channel_spread("multiplier", ("enabled", "changed"))

    def before_after(self):
        self.heading("Before and after")
        before = f"release {self.arguments.before_release.replace('-', '.')}, " if self.arguments.before_release else ""
        self.add(f"Against {before}{self.arguments.before.describe()}, by unit and by group, in mW.")
        for name, level in self.levels.items():
            before = self.arguments.before_levels[name]
            units = sorted(set(level.by_unit) | set(before.by_unit),
                           key=lambda unit: -max(level.by_unit.get(unit, {}).get("total", 0), before.by_unit.get(unit, {}).get("total", 0)))
            rows = []
            for unit in units:
                old = before.by_unit.get(unit, {}).get("total", 0) * 1e3
                new = level.by_unit.get(unit, {}).get("total", 0) * 1e3
                label = unit if unit in (ROOT, SCAN, SPARE, UNASSIGNED) else literal(unit)
                rows.append([label, milliwatts(old), milliwatts(new), f"{new - old:+.3f}"])
            for group in GROUPS + ("total",):
                old, new = before.sums[group] * 1e3, level.sums[group] * 1e3
                rows.append([group, milliwatts(old), milliwatts(new), f"{new - old:+.3f}"])
            self.add(f"``{name}``:", table(["Unit or group", "Before", "After", "Change"], rows))
            self.changes = getattr(self, "changes", 0) + sum(1 for row in rows if float(row[3]) != 0)

    def checks(self):
        self.heading("Checks")
        channel, top = self.levels["ec_channel"], self.levels["dahlgren_ec"]
        rows = []
        for level, figure in ((channel, channel.figures["power_mw"]),
                              (top, top.figures["power_mw"])):
            total = level.unit_total * 1e3
            rows.append([f"``{level.level}`` units", milliwatts(total), milliwatts(figure), f"{100 * (total - figure) / figure:+.3f}%"])
            if abs(total - figure) > TOLERANCE * figure:
                self.failures.append(f"{level.level}: the units sum to {total:.3f} mW against sign-off's {figure:.3f} mW")
        own_units = (top.unit_total - sum(top.power[name][3] for name in CHANNELS)) * 1e3
        own = top.figures["power_mw"] - len(CHANNELS) * channel.figures["power_mw"]
        rows.append(["``dahlgren_ec`` own units", milliwatts(own_units), milliwatts(own), f"{100 * (own_units - own) / own:+.3f}%"])
        if abs(own_units - own) > TOLERANCE * own:
            self.failures.append(f"dahlgren_ec: the own units sum to {own_units:.3f} mW against {own:.3f} mW")
        for level in (channel, top):
            if level.unassigned > 0.01 * level.sums["total"]:
                self.failures.append(f"{level.level}: {100 * level.unassigned / level.sums['total']:.2f}% of the power is unassigned")
        self.add(
            f"The units must add up to sign-off's total within {100 * TOLERANCE:.1f}%, and the unassigned "
            "cells with the fill, diode and spare cells must stay under 1% of a level, or the generator exits "
            "with an error. Every instance of the final netlist must have a power row, and every group sum "
            "must match sign-off's figure.",
            table(["Sum", "Units (mW)", "Sign-off (mW)", "Difference"], rows))
        self.add(
            "Not checked here: the split of shared cells, which is a convention and not a measurement, and any "
            "glitch power, which sign-off's zero-delay activity leaves out. The top's SRAM banks and "
            "engine multiplier have no gate-level cross-check beyond the chip-enable and gate probabilities. "
            "The engine multiplier sits inside ``u_engine`` and has no power row of its own.")


def load(build):
    levels = {}
    channel_power = None
    for name in LEVELS:
        level = Level(build, name)
        level.measure(channel_power)
        if name == "ec_channel":
            channel_power = level.figures["power_mw"] / 1e3
        levels[name] = level
    return levels


def main():
    parser = argparse.ArgumentParser(description="Power by unit from a sign-off build")
    parser.add_argument("build", help="build folder with the sign-off runs in signoff/")
    parser.add_argument("--runs", nargs=2, default=list(LEVELS), metavar=("CHANNEL", "TOP"),
                        help="sign-off run of each level, such as ec_channel-150 dahlgren_ec-150")
    parser.add_argument("--commit", required=True, help="commit that the build was made from")
    parser.add_argument("--target", required=True, help="make command line that built it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", required=True, help="release name, such as 2-0")
    parser.add_argument("--grade", help="clock frequency in MHz of a grade other than the mission grade")
    parser.add_argument("--monitor", help="log of the monitored workload run")
    parser.add_argument("--before", help="an earlier sign-off build to compare with")
    parser.add_argument("--before-runs", nargs=2, metavar=("CHANNEL", "TOP"))
    parser.add_argument("--before-commit", help="commit that the earlier build was made from")
    parser.add_argument("--before-target", help="make command line that built the earlier build")
    parser.add_argument("--before-release", help="release name of the earlier build")
    parser.add_argument("--expect-same", action="store_true", help="fail unless every before and after row is equal")
    arguments = parser.parse_args()
    if arguments.before and not (arguments.before_commit and arguments.before_target):
        parser.error("--before needs --before-commit and --before-target")
    sys.setrecursionlimit(200000)
    try:
        arguments.build = Build(arguments.build, arguments.runs, arguments.commit, arguments.target)
        levels = load(arguments.build)
        if arguments.before:
            arguments.before = Build(arguments.before, arguments.before_runs or arguments.runs,
                                     arguments.before_commit, arguments.before_target)
        arguments.before_levels = load(arguments.before) if arguments.before else None
        monitor, period = None, None
        if arguments.monitor:
            monitor, commit, period = read_monitor(arguments.monitor)
            if commit != arguments.build.commit:
                raise Refused(f"{arguments.monitor}: the monitor ran on commit {commit}, not on {arguments.build.commit}")
        record = Record(levels, monitor, arguments, period)
        text = record.write()
    except (Refused, OSError, KeyError, ValueError) as error:
        print(f"power table: FAIL, {error}", file=sys.stderr)
        return 1
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    progress(f"wrote {arguments.out}")
    for level in levels.values():
        progress(f"{level.level}: units {level.unit_total * 1e3:.3f} mW, sign-off {level.figures['power_mw']:.3f} mW, "
                 f"unassigned with fill and spares {100 * level.unassigned / level.sums['total']:.2f}%")
    if arguments.expect_same and getattr(record, "changes", 1):
        record.failures.append(f"{record.changes} rows differ between the build and the earlier one")
    if record.failures:
        for failure in record.failures:
            print(f"power table: FAIL, {failure}", file=sys.stderr)
        return 1
    progress("PASS, the units add up to sign-off's totals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
