#!/usr/bin/env python3
"""Writes the pin order file of a routed block from its DEF."""

import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = tuple(int(value) / units for value in die.groups())
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no PINS section")
    pins = []
    for statement in section.group(1).split(";"):
        tokens = statement.split()
        if not tokens or "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if not layer or not placed:
            raise ValueError(f"pin {tokens[1]} has no layer or location")
        pins.append((tokens[1], layer.group(1), int(placed.group(1)) / units, int(placed.group(2)) / units))
    return die, pins


def edge_of(die, x, y):
    x_low, y_low, x_high, y_high = die
    distances = {"W": x - x_low, "E": x_high - x, "S": y - y_low, "N": y_high - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        die, pins = read_pins(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"PIN ORDER ERROR: {error}")
        return 2

    edges = {"N": [], "S": [], "W": [], "E": []}
    for name, layer, x, y in pins:
        edges[edge_of(die, x, y)].append((name, layer, x, y))

    # North and south run west to east, west and east run south to north
    lines = [
        f"# Pin order of {args.design}, written by scripts/pin_order.py from the routed DEF",
        "# Each edge lists its pins in order with layer and location (um) as comments",
    ]
    for edge in ("N", "S", "W", "E"):
        along = 2 if edge in ("N", "S") else 3
        members = sorted(edges[edge], key=lambda pin: pin[along])
        if not members:
            continue
        lines.append(f"#{edge}")
        for name, layer, x, y in members:
            lines.append(f"{name:<16} # {layer} {x:.2f} {y:.2f}")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    counts = ", ".join(f"{edge} {len(edges[edge])}" for edge in ("N", "S", "W", "E"))
    print(f"{len(pins)} pins written to {args.output}: {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
