#!/usr/bin/env python3
"""Terms between a channel view and flat timing"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import merge_views  # noqa: E402

VARIANTS = {
    "release13": "release 1.3's view: flow extraction, derates on every arc",
    "on": "sign-off extraction, derates on every arc",
    "off": "sign-off extraction, no derates",
    "drivers": "sign-off extraction, derates on every arc, driving cells kept",
    "new": "release 1.4's view: checks with derates, delays without",
}


def fail(message):
    print(f"view terms: FAIL, {message}")
    sys.exit(1)


def read_pins(path):
    """Return slacks by pin and check, and slews by pin, of one session."""
    if not path.exists():
        fail(f"missing {path}")
    slacks, slews = {}, {}
    with open(path) as source:
        next(source)
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "#slew":
                if all(fields[2:6]):
                    slews[fields[1]] = [float(value) for value in fields[2:6]]
            elif not fields[0].startswith("#") and fields[3]:
                slacks[(fields[0], fields[2])] = float(fields[3])
    return slacks, slews


def view_tables(path):
    """Return the view's pins by name, and its templates by name."""
    root = merge_views.read_groups(path)
    library = merge_views.find(root, "library")[0]
    cell = merge_views.find(library, "cell")[0]
    templates = {template["argument"]: template for template in merge_views.find(library, "lu_table_template")}
    return {pin["argument"]: pin for pin in merge_views.find_pins(cell)}, templates


def table_values(table, templates):
    """Return a table's variables, indices and values as rows along index_2."""
    match = merge_views.TEMPLATE_USE.match(table["open"])
    variables, indices = merge_views.template_axes(templates[match.group(2)])
    numbers = [float(value) for line in table["body"] if merge_views.is_value_line(line)
               for value in merge_views.NUMBER.findall(line)]
    width = len(indices.get(2, [0]))
    rows = [numbers[start:start + width] for start in range(0, len(numbers), width)]
    return variables, indices, rows


def lookup(table, templates, values):
    """Interpolate a table at the given value of each variable, by name."""
    variables, indices, rows = table_values(table, templates)
    first = values[variables[1]]
    if len(variables) == 1:
        return merge_views.interpolate(indices[1], rows[0], first)
    second = values[variables[2]]
    column = [merge_views.interpolate(indices[2], row, second) for row in rows]
    return merge_views.interpolate(indices[1], column, first)


def arc_term(pin, templates, kind, variable, held, slews):
    """Return the largest change of an arc over both edges when one slew goes from 0 to its value."""
    largest = 0.0
    for timing in merge_views.find(pin, "timing"):
        timing_type = merge_views.attribute(timing, "timing_type")
        if not timing_type.startswith(kind) or (kind == "rising" and merge_views.attribute(timing, "sdf_cond")):
            continue
        for table in timing["children"]:
            if table["name"] not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                continue
            values = dict(held)
            at_slew = lookup(table, templates, {**values, variable: slews})
            at_zero = lookup(table, templates, {**values, variable: 0.0})
            if abs(at_slew - at_zero) > abs(largest):
                largest = at_slew - at_zero
    return largest


def main():
    parser = argparse.ArgumentParser(description="Split the difference between views and flat timing into its terms")
    parser.add_argument("--folder", type=Path, required=True, help="folder with one subfolder of session files a view")
    parser.add_argument("--view", required=True, help="release 1.4's view, with CORNER in its name")
    parser.add_argument("--pins", nargs="+", required=True)
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    lines = ["# slack on a view less flat slack at u_channel0, in ps; a term is the part of the",
             "# release 1.3 difference that one change of the view takes out",
             "# release13 = extraction + twice + left",
             "#   extraction: release 1.3's view less the same view on sign-off's extraction",
             "#   twice: delay arcs derated in the view and again by the top's timer",
             "#   left: release 1.4's view less flat timing",
             "#   in_checks: what the writing session's derates put into the check arcs",
             "#   driver: a view written with the clock port's driving cell less one without",
             "#   clk_slew, data_slew: change of the arc between an ideal edge and the slew at the pin,",
             "#   carried by the view's tables; clk_slew for copy 0 and the spread over the four copies",
             ""]
    header = (f"{'pin':<18} {'corner':<6} {'check':<6} {'release13':>9} {'extraction':>10} {'twice':>7} "
              f"{'left':>7} {'in_checks':>9} {'driver':>7} {'clk_slew':>9} {'spread':>7} {'data_slew':>9}")
    lines.append(header)
    for corner in ("slow", "fast"):
        sessions = {name: read_pins(arguments.folder / name / f"views_func_{corner}.pins") for name in VARIANTS}
        flat, _ = read_pins(arguments.folder / "new" / f"flat_channel_func_{corner}.pins")
        slews = sessions["new"][1]
        pins, templates = view_tables(arguments.view.replace("CORNER", corner))
        taps = [slews.get(f"u_channel{copy}/clk") for copy in range(4)]
        if None in taps:
            fail(f"no clock slew at a partition's clk pin at {corner}")
        for name in arguments.pins:
            full = f"u_channel0/{name}"
            if name not in pins:
                fail(f"no pin {name} in the view")
            for check in ("setup", "hold"):
                values = {variant: sessions[variant][0].get((full, check)) for variant in VARIANTS}
                if None in values.values() or (full, check) not in flat:
                    continue
                slack = {variant: 1000 * value for variant, value in values.items()}
                flat_slack = 1000 * flat[(full, check)]
                late = check == "hold"
                data = slews.get(full)
                direction = merge_views.attribute(pins[name], "direction")
                if direction == "input":
                    kind = "setup" if check == "setup" else "hold"
                    tap = [tap_slews[0 if late else 2] for tap_slews in taps]
                    data_slew = data[0 if not late else 2]
                    # A larger check value takes the same from the slack
                    clock_terms = [-1000 * arc_term(pins[name], templates, kind, "related_pin_transition",
                                                    {"constrained_pin_transition": data_slew}, slew) for slew in tap]
                    data_term = -1000 * arc_term(pins[name], templates, kind, "constrained_pin_transition",
                                                 {"related_pin_transition": tap[0]}, data_slew)
                else:
                    tap = [tap_slews[0 if not late else 2] for tap_slews in taps]
                    delays = [1000 * arc_term(pins[name], templates, "rising", "input_net_transition",
                                              {"total_output_net_capacitance": 0.02}, slew) for slew in tap]
                    # A later output lowers setup slack and raises hold slack
                    clock_terms = [-delay if check == "setup" else delay for delay in delays]
                    data_term = None
                lines.append(
                    f"{name:<18} {corner:<6} {check:<6} {slack['release13'] - flat_slack:>+9.1f} "
                    f"{slack['release13'] - slack['on']:>+10.1f} {slack['on'] - slack['new']:>+7.1f} "
                    f"{slack['new'] - flat_slack:>+7.1f} {slack['on'] - slack['off']:>+9.1f} "
                    f"{slack['drivers'] - slack['on']:>+7.1f} {clock_terms[0]:>+9.1f} "
                    f"{max(clock_terms) - min(clock_terms):>7.1f} "
                    f"{'-' if data_term is None else format(data_term, '+.1f'):>9}")
    arguments.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"view terms: table in {arguments.output}")


if __name__ == "__main__":
    main()
