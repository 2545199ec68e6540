#!/usr/bin/env python3
"""Report of a metal-only fix: the spares it uses, the pins it moves, its nets, and every other net
that the router moved, from the fix stage's tables and the DEF before and after."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    rows = []
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            rows.append(line.rstrip("\n").split("\t"))
    return rows


def read_def(path):
    """Each net's wiring as a set of statements, a digest of the other sections that a fix keeps, and the
    database units per micron."""
    wiring = {}
    units = None
    digests = {section: hashlib.sha256() for section in SECTIONS if section != "NETS"}
    section = None
    net = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                if words[0] in SECTIONS and len(words) > 1:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section != "NETS":
                digests[section].update(line.encode())
                continue
            if words[0] == "-":
                net = plain(words[1])
                wiring[net] = set()
                continue
            text = line.strip().rstrip(";").strip()
            for keyword in ("+ ROUTED ", "+ FIXED ", "+ COVER ", "NEW "):
                if text.startswith(keyword):
                    wiring[net].add(text[len(keyword):].strip())
                    break
    if section is not None:
        sys.exit(f"{path}: section {section} does not end")
    if units is None:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS")
    return wiring, {name: digest.hexdigest() for name, digest in digests.items()}, units


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layers(statements):
    names = set()
    for statement in statements:
        words = statement.split()
        names.add(words[0])
        for word in words[1:]:
            if word.startswith("Via"):
                names.add(re.sub(r"_.*", "", word))
    return names


def wire_points(statements):
    """End points of a net's wire and via statements."""
    found = []
    for statement in statements:
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            if last is None and "*" in (x, y):
                continue
            try:
                last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            except (ValueError, TypeError):
                continue
            found.append(last)
    return found


def nearest(changed, fix_points):
    """The fix net nearest to a changed wire, and the distance in database units."""
    best, best_distance = None, None
    for name in sorted(fix_points):
        for fx, fy in fix_points[name]:
            for x, y in changed:
                distance = abs(fx - x) + abs(fy - y)
                if best_distance is None or distance < best_distance:
                    best, best_distance = name, distance
    return best, best_distance


def endpoint_slacks(path):
    """Worst slack of each endpoint in a report of path ends, by max or min delay."""
    slacks = {}
    delay = None
    with open(path) as report:
        for line in report:
            heading = re.match(r"(max|min)_delay/(setup|hold) group", line)
            if heading:
                delay = heading.group(1)
                continue
            end = re.match(r"(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
            if end and delay:
                key = (delay, end.group(1))
                slacks[key] = min(slacks.get(key, float("inf")), float(end.group(4)))
    return slacks


def summary(path):
    with open(path) as report:
        return dict(line.split() for line in report if len(line.split()) == 2)


def rst_table(titles, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [titles] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    return lines + [""]


def literal(name):
    return f"``{name}``" if name else "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="logic patch (JSON)")
    parser.add_argument("--reports", required=True, help="report folder of the fix stage")
    parser.add_argument("--base-reports", required=True, help="report folder of the released layout's final stage")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--output", required=True, help="report (reStructuredText)")
    parser.add_argument("--rerouted", required=True, help="list of every net whose wiring changed")
    args = parser.parse_args()

    with open(args.patch) as source:
        patch = json.load(source)
    spares = read_table(f"{args.reports}/eco_spares.tsv")
    edits = read_table(f"{args.reports}/eco_edits.tsv")
    nets = read_table(f"{args.reports}/eco_nets.tsv")
    clocks = read_table(f"{args.reports}/eco_clocks.tsv")
    final = summary(f"{args.reports}/final.rpt")
    base_final = summary(f"{args.base_reports}/final.rpt")
    empty = not patch["changed"]
    if empty and (spares or edits or nets):
        sys.exit("the patch is empty, but the fix stage used spares or moved pins")
    if not empty and (not spares or not edits):
        sys.exit("the fix stage used no spare")

    base_wiring, base_digests, units = read_def(args.base_def)
    eco_wiring, eco_digests, _ = read_def(args.eco_def)
    kept = [section for section in base_digests if base_digests[section] != eco_digests[section]]
    if kept:
        sys.exit(f"the fix's DEF differs from the base in {', '.join(kept)}")

    fix_nets = {row[0] for row in nets}
    rerouted = sorted(name for name in set(base_wiring) | set(eco_wiring)
                      if base_wiring.get(name, set()) != eco_wiring.get(name, set()))
    others = [name for name in rerouted if name not in fix_nets]
    fix_points = {name: wire_points(eco_wiring.get(name, set())) for name in fix_nets}
    reasons = {}
    for name in others:
        changed = base_wiring.get(name, set()) ^ eco_wiring.get(name, set())
        fix, distance = nearest(wire_points(changed), fix_points)
        where = ", ".join(sorted(layers(changed)))
        reasons[name] = f"{where}, {distance / units:.1f} um from {literal(fix)}" if fix else where

    with open(args.rerouted, "w") as listing:
        listing.write("# Generated by scripts/eco_report.py: nets whose wiring differs between the base and the fix"
                      " (net, fix or other, layers changed)\n")
        for name in rerouted:
            changed = base_wiring.get(name, set()) ^ eco_wiring.get(name, set())
            kind = "fix" if name in fix_nets else "other"
            listing.write(f"{name}\t{kind}\t{' '.join(sorted(layers(changed)))}\n")

    timing_rows = [[key, base_final.get(key, ""), final.get(key, "")] for key in base_final
                   if key.startswith(("setup_", "hold_")) or key in ("cells", "router_violations", "antenna_violations")]
    header = [
        ".. Generated by scripts/eco_report.py from the fix stage's tables and the DEF before and after; "
        "not edited by hand.",
        "",
        "Spare cells of the fix",
        "======================",
        "",
    ]

    # An empty patch: nothing but the comparison with the base
    if empty:
        if file_digest(args.base_def) == file_digest(args.eco_def):
            same = "The fix's DEF is the base's, byte for byte."
        elif not rerouted:
            same = "The fix's DEF holds the base's cells, pins and wiring, though the two files differ."
        else:
            same = f"The fix's DEF differs from the base's in the wiring of {len(rerouted)} nets."
        lines = header + [
            f"The logic patch from ``{patch['generator']}`` changes no point, so the fix uses no spare and moves "
            f"no pin. {same} The checks found {final.get('router_violations', '?')} router violations and "
            f"{final.get('antenna_violations', '?')} antenna violations.",
            "",
        ]
        lines += rst_table(["figure", "base", "fix"], timing_rows)
        with open(args.output, "w") as report:
            report.write("\n".join(lines))
        print(f"{args.output}: empty patch, no spare used, {len(rerouted)} nets rerouted")
        return

    banks = sorted({row[2] for row in spares})
    points = ", ".join(f"{item['point']} ({item['status']} {item['kind']})" for item in patch["changed"])
    lines = header + [
        f"The logic patch from ``{patch['generator']}`` changes {points}. It takes {len(spares)} spares in "
        f"{len(banks)} banks ({', '.join(banks)}), and the router left {final.get('router_violations', '?')} "
        f"violations and {final.get('antenna_violations', '?')} antenna violations.",
        "",
        "Spares used",
        "-----------",
        "",
    ]
    rows = []
    for instance, master, bank, role, function, pins in spares:
        pin_nets = ", ".join(f"{pin.split('=')[0]} {literal(pin.split('=')[1])}" for pin in pins.split())
        rows.append([literal(instance), master, bank, function, pin_nets])
    lines += rst_table(["instance", "master", "bank", "use", "pins and their nets"], rows)

    lines += ["Pins moved", "----------", "",
              "Each pin below left the net it had in the base for the net of the fix. An input of a spare leaves "
              "its tie, and a driver that the patch replaces moves to a new net.", ""]
    rows = [[literal(f"{instance}/{pin}"), literal(old), literal(new)] for instance, pin, old, new in edits]
    lines += rst_table(["pin", "left", "joined"], rows)

    lines += ["New nets", "--------", ""]
    rows = [[literal(name), loads, length] for name, kind, loads, length in nets if kind == "new"]
    lines += rst_table(["net", "loads", "routed length (um)"], rows)
    lines += ["Base nets that the fix joins or leaves are routed anew as well:", ""]
    rows = [[literal(name), loads, length] for name, kind, loads, length in nets if kind == "base"]
    lines += rst_table(["net", "loads", "routed length (um)"], rows)

    lines += ["Clocks and resets", "-----------------", ""]
    rows = []
    for bank, net, root, distance, kind in clocks:
        gate = next((row for row in spares if row[2] == bank and row[1] == "sg13g2_slgcp_1"), None)
        enable = next((pin.split("=")[1] for pin in gate[5].split() if pin.startswith("GATE=")), "") if gate else ""
        rows.append([bank, literal(gate[0] if gate else ""), literal(net), root, f"{distance} um",
                     "split by the bank's clock buffer" if kind == "full" else "free load", literal(enable)])
    lines += rst_table(["bank", "clock gate", "clock net joined", "root", "distance", "load", "enable (GATE)"], rows)
    rows = []
    for instance, master, bank, role, function, pins in spares:
        register = re.match(r"\S+ register (\S+)$", function)
        if not register:
            continue
        pin_nets = dict(pin.split("=") for pin in pins.split())
        reset = pin_nets.get("RESET_B", "")
        rows.append([literal(instance), literal(register.group(1)), literal(pin_nets.get("CLK", "")),
                     "tied high" if reset.startswith("spare_") else literal(reset)])
    lines += rst_table(["flop", "register", "clock", "reset"], rows)

    lines += ["Timing", "------", "",
              "The fix is timed on its extracted wires at the layout flow's corners, as the final stage times "
              "the release.", ""]
    lines += rst_table(["figure", "base", "fix"], timing_rows)
    corners = sorted(re.sub(r"^fix_paths_(.*)\.rpt$", r"\1", path.name)
                     for path in Path(args.reports).glob("fix_paths_*.rpt"))
    if not corners:
        sys.exit(f"no fix_paths_CORNER.rpt in {args.reports}")
    ends = {}
    for corner in corners:
        for (delay, endpoint), slack in endpoint_slacks(f"{args.reports}/fix_paths_{corner}.rpt").items():
            ends.setdefault(endpoint, {})[(corner, delay)] = slack
    lines += ["Every path through an input of a used spare or out of a new flop, by endpoint (worst slack "
              "in ns; an endpoint without a figure has no such path at that corner or check):", ""]
    titles = ["endpoint"] + [f"{'setup' if delay == 'max' else 'hold'}, {corner}"
                             for corner in corners for delay in ("max", "min")]
    rows = [[literal(endpoint)] + [f"{ends[endpoint][(corner, delay)]:.2f}" if (corner, delay) in ends[endpoint] else ""
                                   for corner in corners for delay in ("max", "min")]
            for endpoint in sorted(ends)]
    lines += rst_table(titles, rows)

    lines += ["Other nets moved by the router", "------------------------------", ""]
    if not others:
        lines += ["The router moved no other net.", ""]
    else:
        lines += [f"The router moved the wiring of {len(others)} other nets to make room for the fix. "
                  "Each is listed with the layers of its changed wiring and the distance from that wiring "
                  "to the nearest fix net.", ""]
        rows = [[literal(name), reasons[name]] for name in others]
        lines += rst_table(["net", "layers changed, nearest fix net"], rows)

    with open(args.output, "w") as report:
        report.write("\n".join(lines))
    print(f"{args.output}: {len(spares)} spares in {len(banks)} banks, {len(edits)} pins moved, "
          f"{len(rerouted) - len(others)} fix nets and {len(others)} other nets rerouted")


if __name__ == "__main__":
    main()
