#!/usr/bin/env python3
"""Table of the aged timing views against the routed block's own port timing at the same corners."""

import argparse
import bisect
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import grade_kit  # noqa: E402

OUTPUT_LOAD_PF = 0.020
TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "output": "rising_edge"}
ARC_NAMES = {"setup": "setup, readout input", "output": "clock to output, merged output",
             "hold": "hold, AHB input"}
PORT_GROUPS = {"setup": "rd_", "output": "px_", "hold": "h"}

# The model writer keeps the constraints' derates on checks and drops them on delays
MATCHING_SESSION = {"setup": "constrained", "hold": "constrained", "output": "underated"}


def read_runs(path):
    """{label: {(check, port): fields}} and {label: {max|min: worst slack}} of one session."""
    values = {}
    worst = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[1] == "worst_slack":
            worst.setdefault(fields[0], {})[fields[2]] = float(fields[3])
        elif len(fields) == 9:
            label, check, port, value, slack, clock, clock_slew, rise_slew, fall_slew = fields
            values.setdefault(label, {})[(check, port)] = {
                "value": float(value), "slack": float(slack), "clock": clock,
                "clock_slew": float(clock_slew), "slews": {"rise": float(rise_slew), "fall": float(fall_slew)}}
        elif fields:
            raise ValueError(f"{path}: cannot read '{line}'")
    return values, worst


def numbers(text):
    quoted = "".join(re.findall(r'"[^"]*"', text))
    return [float(value) for value in re.findall(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?", quoted)]


def statement_numbers(group, name):
    for item in group.items:
        if isinstance(item, grade_kit.Statement) and re.match(rf"{name}\s*\(", grade_kit.significant(item.raw)):
            return numbers(item.raw)
    return None


def interpolate(axis, value):
    """Index below and weight, with linear extrapolation past either end."""
    if len(axis) == 1:
        return 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def table_value(table, templates, point):
    """A table's value at point, a dict of Liberty axis variables."""
    template = templates[table.name]
    variables = [template.attribute(f"variable_{number}").value for number in (1, 2)
                 if template.attribute(f"variable_{number}") is not None]
    axes = []
    for number, variable in enumerate(variables, 1):
        axis = statement_numbers(table, f"index_{number}") or statement_numbers(template, f"index_{number}")
        axes.append((axis, point[variable]))
    values = statement_numbers(table, "values")
    if not axes:
        return values[0]
    first, first_weight = interpolate(*axes[0])
    if len(axes) == 1:
        return values[first] + first_weight * (values[first + 1] - values[first])
    second, second_weight = interpolate(*axes[1])
    columns = len(axes[1][0])

    def at(row, column):
        return values[row * columns + column]

    low = at(first, second) + second_weight * (at(first, second + 1) - at(first, second))
    high = at(first + 1, second) + second_weight * (at(first + 1, second + 1) - at(first + 1, second))
    return low + first_weight * (high - low)


def view_value(library, templates, check, port, block):
    """The view's late value for a port at the slews and load that the block session saw."""
    cell = library.groups("cell")[0]
    pin = next((pin for pin, _ in grade_kit.pin_groups(cell) if pin.name == port), None)
    if pin is None:
        raise ValueError(f"{port} is not in the view")
    found = []
    for timing in pin.groups("timing"):
        if (timing.attribute("timing_type").value != TIMING_TYPES[check]
                or timing.attribute("related_pin").value != block["clock"]
                or timing.attribute("sdf_cond") is not None):
            continue
        for table in timing.groups("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            edge = "rise" if "rise" in table.kind else "fall"
            point = {"related_pin_transition": block["clock_slew"], "input_net_transition": block["clock_slew"],
                     "constrained_pin_transition": block["slews"][edge],
                     "total_output_net_capacitance": OUTPUT_LOAD_PF}
            found.append(table_value(table, templates, point))
    if not found:
        raise ValueError(f"no {TIMING_TYPES[check]} arc of {port} to {block['clock']} in the view")
    return max(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--runs", type=Path, required=True, help="folder of the timing sessions' values")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    rows = []
    spreads = []
    slacks = []
    for corner in args.corners:
        signoff, signoff_worst = read_runs(args.runs / f"{corner}_fresh.txt")
        aged, aged_worst = read_runs(args.runs / f"{corner}_aged.txt")
        root = grade_kit.parse_liberty((args.views / f"{args.design}_{corner}.lib").read_text())
        library = grade_kit.library_of(root)
        templates = {template.name: template for template in library.groups("lu_table_template")}
        slacks.append((corner, signoff_worst["constrained"], aged_worst["constrained"]))

        for check in ("setup", "output", "hold"):
            ports = [key[1] for key in signoff["constrained"]
                     if key[0] == check and key[1].startswith(PORT_GROUPS[check])]
            if not ports:
                raise ValueError(f"{corner}: no {check} value of any {PORT_GROUPS[check]}* port")
            matching = aged[MATCHING_SESSION[check]]
            differences = []
            for port in ports:
                block = matching[(check, port)]
                differences.append(view_value(library, templates, check, port, block) - block["value"])
            spreads.append((corner, check, len(ports), min(differences), max(differences)))

            port = min(ports, key=lambda name: signoff["constrained"][(check, name)]["slack"])
            view = view_value(library, templates, check, port, matching[(check, port)])
            rows.append((corner, ARC_NAMES[check], port, view, aged["underated"][(check, port)]["value"],
                         aged["constrained"][(check, port)]["value"], signoff["constrained"][(check, port)]["value"]))

    lines = [
        f"Written by scripts/views_compare.py from the views in {args.views} and the sessions in {args.runs}.",
        "Values in ns, the worst port of each group by sign-off slack, the view at the session's port slews",
        f"and {OUTPUT_LOAD_PF * 1000:g} fF.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - corner",
        "     - arc",
        "     - port",
        "     - view",
        "     - block, aged libraries, no derate",
        "     - block, aged libraries, OCV",
        "     - block, sign-off session",
        "     - sign-off minus view",
    ]
    for corner, arc, port, view, underated, constrained, signoff in rows:
        lines += [f"   * - ``{corner}``", f"     - {arc}", f"     - ``{port}``", f"     - {view:.3f}",
                  f"     - {underated:.3f}", f"     - {constrained:.3f}", f"     - {signoff:.3f}",
                  f"     - {signoff - view:+.3f}"]
    lines += ["", "View minus the block with the aged libraries, with OCV for checks and without for delays,",
              "over every port of the group:", "",
              ".. list-table::", "   :header-rows: 1", "", "   * - corner", "     - arc", "     - ports",
              "     - least", "     - most"]
    for corner, check, count, least, most in spreads:
        lines += [f"   * - ``{corner}``", f"     - {ARC_NAMES[check]}", f"     - {count}",
                  f"     - {least:+.3f}", f"     - {most:+.3f}"]
    lines += ["", "Worst slack of the whole block, setup and hold, with the aged derate and with the aged libraries:", "",
              ".. list-table::", "   :header-rows: 1", "", "   * - corner", "     - derate, setup",
              "     - libraries, setup", "     - derate, hold", "     - libraries, hold"]
    for corner, derate, libraries in slacks:
        lines += [f"   * - ``{corner}``", f"     - {derate['max']:.3f}", f"     - {libraries['max']:.3f}",
                  f"     - {derate['min']:.3f}", f"     - {libraries['min']:.3f}"]
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
