#!/usr/bin/env python3
"""Timing view merge"""

import argparse
import re
import sys

CHECK_TYPES = re.compile(r"^(setup|hold|recovery|removal|skew|non_seq_setup|non_seq_hold)_|^(min_pulse_width|minimum_period|nochange_)")
GROUP_START = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(([^)]*)\)\s*\{\s*$")
TEMPLATE_USE = re.compile(r"^(\s*[a-z_]+)\((\w+)\)(\s*\{\s*)$")


def fail(message):
    print(f"merge views: FAIL, {message}")
    sys.exit(1)


def read_groups(path):
    """Split a view into its header lines and a tree of groups of lines."""
    with open(path) as source:
        lines = source.read().split("\n")

    # Build a nested list of groups, each with its name, argument and lines
    root = {"name": "", "argument": "", "lines": [], "children": [], "body": []}
    stack = [root]
    for line in lines:
        match = GROUP_START.match(line)
        if match:
            group = {"name": match.group(1), "argument": match.group(2).strip().strip('"'),
                     "open": line, "children": [], "body": []}
            stack[-1]["body"].append(group)
            stack[-1]["children"].append(group)
            stack.append(group)
            continue
        if line.strip() == "}" and len(stack) > 1:
            stack[-1]["close"] = line
            stack.pop()
            continue
        stack[-1]["body"].append(line)
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups left open")
    return root


def attribute(group, name):
    for item in group["body"]:
        if isinstance(item, str):
            match = re.match(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", item)
            if match:
                return match.group(1).strip()
    return ""


def write_group(group, out):
    if "open" in group:
        out.append(group["open"])
    for item in group["body"]:
        if isinstance(item, str):
            out.append(item)
        else:
            write_group(item, out)
    if "close" in group:
        out.append(group["close"])


def find(group, name):
    return [child for child in group["children"] if child["name"] == name]


def find_pins(cell):
    """Return the pins of a cell, those inside its buses included."""
    pins = []
    for child in cell["children"]:
        if child["name"] == "pin":
            pins.append(child)
        elif child["name"] == "bus":
            pins.extend(find(child, "pin"))
    return pins


def timing_key(timing):
    return (attribute(timing, "related_pin"), attribute(timing, "timing_type"), attribute(timing, "sdf_cond"))


def is_check(timing):
    return bool(CHECK_TYPES.match(attribute(timing, "timing_type")))


def templates_used(group, used):
    for item in group["body"]:
        if isinstance(item, str):
            continue
        match = TEMPLATE_USE.match(item["open"])
        if match and match.group(2) != "scalar":
            used.add(match.group(2))
        templates_used(item, used)


def rename_templates(group, names):
    for item in group["body"]:
        if isinstance(item, str):
            continue
        match = TEMPLATE_USE.match(item["open"])
        if match and match.group(2) in names:
            item["open"] = f"{match.group(1)}({names[match.group(2)]}){match.group(3)}"
        rename_templates(item, names)


def read_port_shifts(path):
    """Read the move of each input's check arcs and the clock's delay and slews."""
    ports, clock = {}, None
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}: cannot read '{line.strip()}'")
            if fields[0] == "port" and len(values) == 4:
                ports[fields[1]] = values
            elif fields[0] == "clock" and len(values) == 6:
                clock = values
            else:
                fail(f"{path}: cannot read '{line.strip()}'")
    if clock is None:
        fail(f"{path}: no clock line")
    return ports, clock


def template_axes(template):
    """Return a template's variables and indices by position."""
    variables, indices = {}, {}
    for line in template["body"]:
        if not isinstance(line, str):
            continue
        match = re.match(r"^\s*variable_(\d)\s*:\s*(\w+)\s*;", line)
        if match:
            variables[int(match.group(1))] = match.group(2)
        match = re.match(r'^\s*index_(\d)\s*\("([^"]*)"\)', line)
        if match:
            indices[int(match.group(1))] = [float(value) for value in match.group(2).split(",")]
    return variables, indices


def interpolate(axis, values, point):
    """Linear interpolation along one axis, extrapolated past its ends."""
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


NUMBER = re.compile(r"-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


def is_value_line(line):
    return isinstance(line, str) and ("values" in line or line.strip().startswith('"'))


def shift_for_slew(group, table, templates, slew_view, slew_wire, variable="constrained_pin_transition"):
    """Move each row of a table by its change from the view pin's slew to the wire's."""
    for item in group["children"]:
        if item["name"] != table:
            continue
        match = TEMPLATE_USE.match(item["open"])
        if not match or match.group(2) not in templates:
            fail(f"table {table} has no template of the check view")
        variables, indices = template_axes(templates[match.group(2)])
        data = [position for position, name in variables.items() if name == variable]
        if not data:
            continue
        numbers = [float(value) for line in item["body"] if is_value_line(line) for value in NUMBER.findall(line)]
        axis = indices[data[0]]

        # Take the rows along the data slew, one for each index of the other variable
        if len(variables) == 1:
            rows = [numbers]
            row_of = [0] * len(numbers)
        elif data[0] == 2:
            rows = [numbers[start:start + len(axis)] for start in range(0, len(numbers), len(axis))]
            row_of = [position // len(axis) for position in range(len(numbers))]
        else:
            count = len(numbers) // len(axis)
            rows = [numbers[column::count] for column in range(count)]
            row_of = [position % count for position in range(len(numbers))]
        if any(len(row) != len(axis) for row in rows):
            fail(f"table {table} under {item['open'].strip()} has {len(numbers)} values, which do not fit its template {variables} {indices}")
        deltas = [interpolate(axis, row, slew_wire) - interpolate(axis, row, slew_view) for row in rows]

        # Write the moved values back in their own order
        moved = iter(value + deltas[row_of[position]] for position, value in enumerate(numbers))
        item["body"] = [NUMBER.sub(lambda _: f"{next(moved):.5f}", line) if is_value_line(line) else line
                        for line in item["body"]]


def shift_values(group, table, delta):
    """Add delta in ns to every value of the named tables below a timing group."""
    for item in group["children"]:
        if item["name"] == table:
            item["body"] = [NUMBER.sub(lambda match: f"{float(match.group(0)) + delta:.5f}", line)
                            if is_value_line(line) else line for line in item["body"]]


def main():
    parser = argparse.ArgumentParser(description="Take the check arcs of one view and the rest of another")
    parser.add_argument("--checks", required=True, help="view whose check arcs are kept")
    parser.add_argument("--delays", required=True, help="view whose delay arcs, pins and limits are kept")
    parser.add_argument("--output", required=True)
    parser.add_argument("--library", required=True, help="library name of the merged view")
    parser.add_argument("--note", default="", help="line on how the two views were written")
    parser.add_argument("--port-shifts", help="move of each input's check arcs and the clock's delay and slews")
    arguments = parser.parse_args()

    # Read both views and find their one cell
    views = {}
    for role, path in (("checks", arguments.checks), ("delays", arguments.delays)):
        root = read_groups(path)
        libraries = find(root, "library")
        if len(libraries) != 1:
            fail(f"{path}: {len(libraries)} library groups")
        cells = find(libraries[0], "cell")
        if len(cells) != 1:
            fail(f"{path}: {len(cells)} cells")
        views[role] = (root, libraries[0], cells[0])
    _, check_library, check_cell = views["checks"]
    delay_root, delay_library, delay_cell = views["delays"]
    if check_cell["argument"] != delay_cell["argument"]:
        fail(f"cells {check_cell['argument']} and {delay_cell['argument']} differ")

    # Give the check view's templates names of their own in the merged view
    check_templates = {template["argument"]: template for template in find(check_library, "lu_table_template")}
    renamed = {name: f"check_{name}" for name in check_templates}

    # Swap each pin's check arcs for those of the check view
    check_pins = {pin["argument"]: pin for pin in find_pins(check_cell)}
    delay_pins = {pin["argument"]: pin for pin in find_pins(delay_cell)}
    if set(check_pins) != set(delay_pins):
        fail(f"pins differ: {sorted(set(check_pins) ^ set(delay_pins))}")
    swapped = 0
    used = set()
    for name, pin in delay_pins.items():
        checks = {timing_key(timing): timing for timing in find(check_pins[name], "timing") if is_check(timing)}
        kept = {timing_key(timing) for timing in find(pin, "timing") if is_check(timing)}
        if set(checks) != kept:
            fail(f"pin {name}: check arcs differ between the views: {sorted(set(checks) ^ kept)}")
        body = []
        for item in pin["body"]:
            if not isinstance(item, str) and item["name"] == "timing" and is_check(item):
                replacement = checks[timing_key(item)]
                templates_used(replacement, used)
                rename_templates(replacement, renamed)
                body.append(replacement)
                swapped += 1
            else:
                body.append(item)
        pin["body"] = body
        pin["children"] = [item for item in body if not isinstance(item, str)]

    # Move each input's check arcs by the time the view puts its data earlier than the wire
    # A view pin is one lumped capacitance, so the level above gives the driver of a long,
    # resistive port wire too much delay. Setup arcs grow and hold arcs shrink by that time.
    moved = []
    if arguments.port_shifts:
        ports, clock = read_port_shifts(arguments.port_shifts)
        missing = set(ports) - set(delay_pins)
        if missing:
            fail(f"port moves name pins that the view lacks: {sorted(missing)}")
        for name, values in ports.items():
            for timing in find(delay_pins[name], "timing"):
                kind = attribute(timing, "timing_type")
                if kind.startswith(("setup_", "recovery_")):
                    deltas = values[0:2]
                elif kind.startswith(("hold_", "removal_")):
                    deltas = values[2:4]
                else:
                    continue
                for table, delta in zip(("rise_constraint", "fall_constraint"), deltas):
                    shift_values(timing, table, delta)
            moved.append((max(abs(value) for value in values), name))

        # A later clock on the view makes setup optimistic, hold pessimistic and every
        # clock-to-output arc late, so each arc takes the clock's difference out, and
        # moves along its clock slew from the view pin's slew to the wire's.
        clock_late, clock_early, view_late, wire_late, view_early, wire_early = clock
        templates = {template["argument"]: template for template in find(delay_library, "lu_table_template")}
        templates.update({renamed[name]: template for name, template in check_templates.items()})
        for name, pin in delay_pins.items():
            for timing in find(pin, "timing"):
                kind = attribute(timing, "timing_type")
                if kind.startswith(("setup_", "recovery_")):
                    late, sign, variable = False, 1, "related_pin_transition"
                    tables = ("rise_constraint", "fall_constraint")
                elif kind.startswith(("hold_", "removal_")):
                    late, sign, variable = True, -1, "related_pin_transition"
                    tables = ("rise_constraint", "fall_constraint")
                elif kind in ("rising_edge", "falling_edge"):
                    late, sign, variable = not attribute(timing, "sdf_cond"), -1, "input_net_transition"
                    tables = ("cell_rise", "cell_fall")
                else:
                    continue
                delta, slew_view, slew_wire = (clock_late, view_late, wire_late) if late else (clock_early, view_early, wire_early)
                for table in tables:
                    shift_values(timing, table, sign * delta)
                    shift_for_slew(timing, table, templates, slew_view, slew_wire, variable)
        moved.append((max(abs(clock_late), abs(clock_early)), "clk"))
        moved.sort(reverse=True)

    # Add the check view's templates after the delay view's own
    missing = used - set(check_templates)
    if missing:
        fail(f"templates {sorted(missing)} are used but not defined in {arguments.checks}")
    body = []
    last_template = max(index for index, item in enumerate(delay_library["body"])
                        if not isinstance(item, str) and item["name"] == "lu_table_template")
    for index, item in enumerate(delay_library["body"]):
        body.append(item)
        if index == last_template:
            for name in sorted(used):
                template = dict(check_templates[name])
                template["open"] = template["open"].replace(f"({name})", f"({renamed[name]})")
                body.append(template)
    delay_library["body"] = body

    # Name the library and write the merge beneath a generated-file note
    delay_library["open"] = re.sub(r"\(.*\)", f"({arguments.library})", delay_library["open"], count=1)
    lines = []
    write_group(delay_root, lines)
    header = [f"/* Generated by scripts/merge_views.py: check arcs from {arguments.checks}, other arcs from {arguments.delays}. */"]
    if arguments.note:
        header.append(f"/* {arguments.note} */")
    with open(arguments.output, "w") as output:
        output.write("\n".join(header + lines))
    print(f"merge views: {arguments.output}, {swapped} check arcs from {arguments.checks}, "
          f"{len(used)} templates added, {len(delay_pins)} pins")
    if moved:
        largest = ", ".join(f"{name} {1000 * size:.1f} ps" for size, name in moved[:4])
        print(f"merge views: arcs of {len(moved)} pins moved for the driver at the level above, largest {largest}")


if __name__ == "__main__":
    main()
