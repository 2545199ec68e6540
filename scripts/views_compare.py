#!/usr/bin/env python3
"""Tables of the timing views, as a parent times them, against the routed block's own port timing."""

import argparse
import sys
from pathlib import Path

# Port groups in table order: name, direction, name prefixes
GROUPS = [
    ("readout inputs", "input", ("rd_",)),
    ("AHB inputs", "input", ("h",)),
    ("merged outputs", "output", ("px_",)),
    ("AHB outputs", "output", ("h",)),
    ("scan ports", None, ("scan_",)),
    ("other ports", None, ("",)),
]


def read_session(path):
    """{(check, port): fields} and {max|min: worst slack} of one session."""
    values = {}
    worst = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "worst_slack":
            worst[fields[1]] = float(fields[2])
        elif len(fields) == 9:
            check, direction, port, value, slack, clock, clock_slew, rise_slew, fall_slew = fields
            values[(check, port)] = {"direction": direction, "value": float(value), "slack": float(slack),
                                     "clock": clock, "clock_slew": float(clock_slew),
                                     "slews": (float(rise_slew), float(fall_slew))}
        elif fields:
            raise ValueError(f"{path}: cannot read '{line}'")
    if not values or set(worst) != {"max", "min"}:
        raise ValueError(f"{path}: no port values or no worst slacks")
    return values, worst


def group_of(port, direction):
    for name, group_direction, prefixes in GROUPS:
        if group_direction in (None, direction) and port.startswith(prefixes):
            return name
    raise ValueError(f"{port} is in no group")


def slack_gain(check, direction, view, block):
    """Slack that the view gives the parent beyond the block's own, in ns: a positive figure is optimistic.
    A larger setup or hold value and a later output take slack, except an early output for hold."""
    if check == "hold" and direction == "output":
        return view - block
    return block - view


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", type=Path, required=True, help="folder of the timing sessions' values")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    spread_rows = []
    worst_rows = []
    slack_rows = []
    for corner in args.corners:
        signoff, signoff_worst = read_session(args.runs / f"{corner}_signoff.txt")
        view, _ = read_session(args.runs / f"{corner}_view.txt")
        aged_path = args.runs / f"{corner}_aged.txt"
        if aged_path.exists():
            block, block_worst = read_session(aged_path)
            slack_rows.append([f"``{corner}``", f"{signoff_worst['max']:.3f}", f"{block_worst['max']:.3f}",
                               f"{signoff_worst['min']:.3f}", f"{block_worst['min']:.3f}"])
        else:
            block = signoff

        missing = sorted(set(block) - set(view))
        if missing:
            raise ValueError(f"{corner}: the view has no {missing[0][0]} value at {missing[0][1]}"
                             f" ({len(missing)} missing)")

        groups = {}
        for (check, port), fields in block.items():
            group = group_of(port, fields["direction"])
            gain = slack_gain(check, fields["direction"], view[(check, port)]["value"], fields["value"])
            groups.setdefault((group, check), []).append((gain, port))

        for name, _, _ in GROUPS:
            for check in ("setup", "hold"):
                gains = sorted(groups.get((name, check), []))
                if not gains:
                    continue
                least, most = gains[0], gains[-1]
                spread_rows.append([f"``{corner}``", name, check, str(len(gains)),
                                    f"{least[0] * 1000:+.1f} (``{least[1]}``)",
                                    f"{most[0] * 1000:+.1f} (``{most[1]}``)"])
                port = min((port for _, port in gains), key=lambda port: signoff[(check, port)]["slack"])
                worst_rows.append([f"``{corner}``", name, check, f"``{port}``",
                                   f"{view[(check, port)]['value']:.4f}", f"{block[(check, port)]['value']:.4f}",
                                   f"{signoff[(check, port)]['value']:.4f}"])

    lines = [f"Written by scripts/views_compare.py from the sessions in {args.runs}.", "",
             "Slack that each view gives a parent beyond the block's own, over every port of a group, in ps.",
             "A positive figure is optimistic. The parent drives the view's inputs with sign-off's driver and",
             "loads its outputs as sign-off does, under the OCV alone, and the block is timed with the aged",
             "libraries at an aged corner. Setup of an output is its late clock to output, and hold its early one.",
             ""]
    lines += list_table(["corner", "ports", "check", "ports timed", "least", "most"], spread_rows)
    lines += ["Values of the port with the least sign-off slack in each group, in ns: setup and hold from the",
              "input's delay against the clock's, clock to output from the launching edge.", ""]
    lines += list_table(["corner", "ports", "check", "port", "view in the parent", "block", "block, sign-off session"],
                        worst_rows)
    if slack_rows:
        lines += ["Worst slack of the whole block, setup and hold, with the aged derate and with the aged libraries:",
                  ""]
        lines += list_table(["corner", "derate, setup", "libraries, setup", "derate, hold", "libraries, hold"],
                            slack_rows)
    args.output.write_text("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"VIEWS COMPARE ERROR: {error}")
        sys.exit(2)
