#!/usr/bin/env python3
# Area table by unit

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

# Registers that an area change must leave as they are
# A latency that Dahlgren-EC interface states or the locked testbench holds runs
# through these, or they are partition boundary, top port, SRAM capture or
# accumulator registers. The first pattern that fits a register gives the reason.
FIXED_REGISTERS = [
    ("dahlgren_ec", "spine_frame_start", "frame_start path"),
    ("dahlgren_ec", "spine_link_fetch", "link_fetch path"),
    ("dahlgren_ec", "spine_link_block", "link_fetch path"),
    ("dahlgren_ec", "spine_chain_*", "chain hop"),
    ("dahlgren_ec", "spine_cancel_*", "cancel path"),
    ("dahlgren_ec", "spine_*", "partition boundary"),
    ("ec_reset_pipe", "*", "reset pipe"),
    ("ec_output_stage", "*", "cancel path, top port"),
    ("ec_frame_timer", "frame_*", "frame_start path"),
    ("ec_frame_timer", "slot_*", "link_fetch path"),
    ("ec_frame_timer", "*", "T0 timing"),
    ("ec_constraint_engine", "link_fetch", "link_fetch path"),
    ("ec_constraint_engine", "link_block", "link_fetch path"),
    ("ec_config_decoder", "data", "decoder to chain, top port"),
    ("ec_config_decoder", "state", "decoder to chain"),
    ("ec_config_decoder", "chain_out_*", "decoder to chain"),
    ("ec_config_decoder", "chain_return_*", "chain hop"),
    ("ec_config_decoder", "header", "top port"),
    ("ec_config_decoder", "cfg_ready", "top port"),
    ("ec_config_decoder", "rsp_*", "top port"),
    ("ec_chain_node", "in_*", "chain hop, partition boundary"),
    ("ec_chain_node", "chain_out_*", "chain hop, partition boundary"),
    ("ec_chain_node", "status", "STATUS timing"),
    ("ec_chain_node", "*_staging", "CONTROL timing"),
    ("ec_sequencer", "frame_start_q", "frame_start path, partition boundary"),
    ("ec_sequencer", "frame_offset", "cancel path"),
    ("ec_sequencer", "error_start", "cancel path"),
    ("ec_sequencer", "step_shift", "CONTROL timing"),
    ("ec_sequencer", "freeze", "CONTROL timing"),
    ("ec_error", "cancel_*", "cancel path, partition boundary"),
    ("ec_error", "estimate_word", "cancel path"),
    ("ec_error", "pair_issued", "cancel path"),
    ("ec_error", "pair_ready", "cancel path"),
    ("ec_error", "error_ready", "cancel path"),
    ("ec_error", "active", "cancel path, overrange set"),
    ("ec_error", "cycle", "cancel path, overrange set"),
    ("ec_error", "magnitude", "overrange set"),
    ("ec_mac", "g_lane[[]*].lane_*", "MAC accumulator, 44 bits"),
    ("ec_link_port", "fetch_q", "link_fetch path, partition boundary"),
    ("ec_link_port", "block_q", "link_fetch path, partition boundary"),
    ("ec_link_port", "dn_*_q", "partition boundary"),
    ("ec_link_port", "link_up_*", "partition boundary"),
    ("ec_sample_stream", "in_*", "partition boundary"),
    ("ec_sram_coef", "read_*", "SRAM capture"),
    ("ec_sram_spectrum", "read_*", "SRAM capture"),
    ("ec_sram_work", "*read_*", "SRAM capture"),
]


class ReportError(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise ReportError(f"{path}: report missing")
    return path.read_text().splitlines()


def refuse(path, number, line):
    raise ReportError(f"{path}:{number}: cannot read the line {line.strip()!r}")


def read_figure(path, key):
    figures = {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if len(words) != 2:
            refuse(path, number, line)
        try:
            figures[words[0]] = float(words[1])
        except ValueError:
            refuse(path, number, line)
    if key not in figures:
        raise ReportError(f"{path}: no figure {key}")
    return figures[key]


CELL_CLASSES = ("register", "macro", "logic")


def read_cell_list(path):
    cells = []
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if len(words) != 4 or words[2] not in CELL_CLASSES:
            refuse(path, number, line)
        try:
            cells.append((words[0], words[1], words[2], float(words[3])))
        except ValueError:
            refuse(path, number, line)
    if not cells:
        raise ReportError(f"{path}: no cells")
    return cells


def read_instances(path):
    """Path and module of every kept instance, and the count of library cells in each module."""
    if not path.is_file():
        raise ReportError(f"{path}: report missing")
    try:
        modules = json.loads(path.read_text())["modules"]
        kept = {name for name, module in modules.items() if not module.get("attributes", {}).get("blackbox")}
        held = {child["type"] for name in kept for child in modules[name]["cells"].values()}
        tops = [name for name in kept if name not in held]
        if len(tops) != 1:
            raise ReportError(f"{path}: {len(tops)} top modules")
        top = tops[0]
        own_cells = {name: sum(1 for cell in modules[name]["cells"].values() if cell["type"] not in kept)
                     for name in kept}
        instances = {"": top}
        pending = [""]
        while pending:
            parent = pending.pop()
            for name, cell in modules[instances[parent]]["cells"].items():
                if cell["type"] in kept:
                    child = f"{parent}/{name}" if parent else name
                    instances[child] = cell["type"]
                    pending.append(child)
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise ReportError(f"{path}: cannot read the netlist ({error!r})")
    return top, instances, own_cells


def unit_of(module):
    """Module name without the suffix of a variant (m__1a2b3c4d, m$1)."""
    return re.sub(r"(__[0-9a-f]+)?(\$v?\d+)?$", "", module)


def parameter_set(module):
    return re.sub(r"\$v?\d+$", "", module)


def register_name(leaf):
    """Register of a flop cell, without its kind and bit index; g_lane[1].lane_re becomes g_lane[*].lane_re."""
    name = re.sub(r"(\[\d+\])+$", "", leaf.split("$", 1)[0])
    return re.sub(r"\[\d+\]\.", "[*].", name)


def fixed_reason(unit, name):
    for rule_unit, pattern, reason in FIXED_REGISTERS:
        if rule_unit == unit and fnmatch.fnmatchcase(name, pattern):
            return reason
    return ""


def measure_level(folder):
    print(f"area table: reading {folder}")
    top, instances, own_cells = read_instances(folder / "hierarchy.json")
    cells = read_cell_list(folder / "cell_list.rpt")

    # Sum the cells of every kept instance into its unit
    units = {}
    for path, module in instances.items():
        unit = units.setdefault(unit_of(module), {"instances": 0, "cells": 0, "area": 0.0, "macro_area": 0.0,
                                                  "parameter_sets": set(), "registers": {}})
        unit["instances"] += 1
        unit["parameter_sets"].add(parameter_set(module))
    listed = {}
    paths = {}
    for name, _, kind, area in cells:
        path, _, leaf = name.rpartition("/")
        if path not in instances:
            raise ReportError(f"{folder / 'cell_list.rpt'}: {name} lies in no kept instance")
        listed[path] = listed.get(path, 0) + 1
        unit_name = unit_of(instances[path])
        unit = units[unit_name]
        if kind == "macro":
            unit["macro_area"] += area
            continue
        unit["cells"] += 1
        unit["area"] += area
        paths.setdefault(path, [0, 0.0])
        paths[path][0] += 1
        paths[path][1] += area
        if kind != "register":
            continue

        # Group the register bits by name, by instance where the instances differ in parameters
        register = register_name(leaf)
        shown = register
        if len(unit["parameter_sets"]) > 1:
            shown = f"{path.rpartition('/')[2]}/{register}"
        group = unit["registers"].setdefault(shown, {"bits": 0, "area": 0.0, "paths": set(),
                                                     "fixed": fixed_reason(unit_name, register)})
        group["bits"] += 1
        group["area"] += area
        group["paths"].add(path)

    # Check the list against the netlist and the area report
    for path, module in instances.items():
        if listed.get(path, 0) != own_cells[module]:
            raise ReportError(f"{folder}: {path or top} holds {own_cells[module]} cells in the netlist, "
                              f"{listed.get(path, 0)} in the list")
    logic_area = sum(unit["area"] for unit in units.values())
    macro_area = sum(unit["macro_area"] for unit in units.values())
    kept_area = read_figure(folder / "area.rpt", "area")
    if abs(logic_area + macro_area - kept_area) > 0.01:
        raise ReportError(f"{folder}: the cells add up to {logic_area + macro_area:.3f} um², "
                          f"the area report gives {kept_area:.3f} um²")
    flat_area = read_figure(folder / "flat" / "area.rpt", "area")
    figures = folder / "reports" / "synth.figures"
    flat_figures = folder / "flat" / "reports" / "synth.figures"
    return {
        "top": top,
        "units": units,
        "instances": instances,
        "paths": paths,
        "logic_area": logic_area,
        "macro_area": macro_area,
        "kept": {"cells": read_figure(figures, "synth_cells"), "registers": read_figure(figures, "synth_registers"),
                 "area": kept_area, "logic_area": kept_area - macro_area},
        "flat": {"cells": read_figure(flat_figures, "synth_cells"),
                 "registers": read_figure(flat_figures, "synth_registers"),
                 "area": flat_area, "logic_area": flat_area - macro_area},
    }


def table(header, rows, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = [str(cell).rjust(width) if side == "r" else str(cell).ljust(width)
                for cell, width, side in zip(cells, widths, align)]
        return "  ".join(text).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def share(area, level):
    return f"{100.0 * area / level['logic_area']:.1f}%"


def unit_fixed(unit):
    bits = sum(group["bits"] for group in unit["registers"].values())
    fixed_bits = sum(group["bits"] for group in unit["registers"].values() if group["fixed"])
    if fixed_bits and fixed_bits == bits:
        return "all registers"
    if fixed_bits:
        return f"{fixed_bits} of {bits} register bits"
    return ""


def write_level(level, largest):
    top = level["top"]
    lines = [f"``{top}``", "-" * (len(top) + 4), ""]

    kept, flat = level["kept"], level["flat"]
    lines += ["The kept run against the flat run of the same sources. Cells and area include the "
              "macros and black boxes, as the flat run counts them.", ""]
    rows = []
    for label, key, digits in (("cells", "cells", 0), ("registers", "registers", 0), ("area (um²)", "area", 1),
                               ("standard-cell area (um²)", "logic_area", 1)):
        rows.append((label, number(flat[key], digits), number(kept[key], digits),
                     f"{100.0 * (kept[key] - flat[key]) / flat[key]:+.2f}%"))
    lines += table(("Figure", "Flat", "Kept", "Difference"), rows, "lrrr")

    units = level["units"]
    order = sorted(units, key=lambda name: -units[name]["area"])
    lines += [f"Standard cells by unit. The macros ({number(level['macro_area'], 1)} um²) are left out, and "
              f"the share is of the level's {number(level['logic_area'], 1)} um² of standard cells.", ""]
    rows = [(f"``{name}``", units[name]["instances"], number(units[name]["cells"]),
             number(units[name]["area"], 1), share(units[name]["area"], level), unit_fixed(units[name]))
            for name in order]
    lines += table(("Unit", "Instances", "Cells", "Cell area (um²)", "Share", "Fixed"), rows, "lrrrrl")

    lines += ["Kept instances of at least 1% of the level, with their own cells only.", ""]
    rows = []
    for path, (cells, area) in level["paths"].items():
        if area >= 0.01 * level["logic_area"]:
            rows.append((area, f"``{path or top}``", f"``{unit_of(level['instances'][path])}``", number(cells),
                         number(area, 1), share(area, level)))
    rows = [row[1:] for row in sorted(rows, key=lambda row: (-row[0], row[1]))]
    lines += table(("Instance", "Unit", "Cells", "Cell area (um²)", "Share"), rows, "llrrr")

    shown = order[:largest] if largest else order
    lines += [f"Register groups of {'the ' + str(len(shown)) + ' largest' if largest else 'every'} unit"
              f"{'s' if largest else ''}, by area. Bits and area are summed over the unit's instances.", ""]
    rows = []
    for name in shown:
        groups = units[name]["registers"]
        for group in sorted(groups, key=lambda group: (-groups[group]["area"], group)):
            entry = groups[group]
            rows.append((f"``{name}``", f"``{group}``", len(entry["paths"]), entry["bits"],
                         number(entry["area"], 1), entry["fixed"]))
    lines += table(("Unit", "Register", "Instances", "Bits", "Area (um²)", "Fixed"), rows, "llrrrl")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the area of every unit as an RST table")
    parser.add_argument("levels", nargs="+", type=Path, help="report folder of a level")
    parser.add_argument("--out", type=Path, required=True, help="RST file")
    parser.add_argument("--sources", default="", help="RTL folder, named in the text")
    parser.add_argument("--title", default="Area by unit", help="title of the table")
    parser.add_argument("--largest", type=int, default=0, help="list the registers of so many units, 0 for all")
    arguments = parser.parse_args()

    try:
        levels = [measure_level(folder) for folder in arguments.levels]
    except ReportError as error:
        print(f"area table: FAIL {error}", file=sys.stderr)
        return 1

    lines = [arguments.title, "=" * len(arguments.title), ""]
    text = ("Cell area of every unit of Dahlgren-EC, from synthesis with each module kept as a cell "
            "of its own and otherwise the settings of the build.")
    if arguments.sources:
        text += f" The sources are those of {arguments.sources}."
    text += " This file is generated by scripts/area_table.py (make area-report or make area-records)."
    lines += [text, ""]
    for level in levels:
        lines += write_level(level, arguments.largest)
        print(f"area table: {level['top']} has {len(level['units'])} units in "
              f"{number(level['logic_area'], 1)} um² of standard cells")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines))
    print(f"area table: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
