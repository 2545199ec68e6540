#!/usr/bin/env python3
"""Writes the scan chain lengths and clocks of a stitched netlist as plusargs for the shift bench."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def plain_name(name):
    """An instance name without the escapes of the netlist or of the database."""
    return name[1:] if name.startswith("\\") else name.replace("\\", "")


def statements(text):
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group()
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def read_netlist(path, scan_pin):
    """Scan flop names and the widths of the top ports."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    scan_flops = []
    ports = {}
    for statement in statements(text):
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output"):
            width = 1
            if statement[1] == "[":
                width = abs(int(statement[2]) - int(statement[4])) + 1
            ports[statement[-1]] = width
        elif keyword not in ("module", "endmodule", "wire", "assign") and len(statement) > 3 \
                and statement[2] == "(" and statement[3] == ".":
            pins = {statement[index + 1] for index, token in enumerate(statement) if token == "."}
            if scan_pin in pins:
                scan_flops.append(plain_name(statement[1]))
    return scan_flops, ports


def read_report(path):
    """Chain index to clock and length, from the stitch report's table."""
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit():
            chains[int(fields[0])] = (fields[1], int(fields[2]))
    return chains


def read_orders(path):
    """Chain index to the names of its flops, scan input first."""
    orders = {}
    for line in Path(path).read_text().splitlines():
        if line.strip():
            index, name = line.split(maxsplit=1)
            orders.setdefault(int(index), []).append(plain_name(name.strip()))
    return orders


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="stitch report table (scan_chains.rpt)")
    parser.add_argument("--orders", required=True, help="stitch order, one flop a line (scan_chains.txt)")
    parser.add_argument("--output", required=True, help="plusarg file for the bench")
    parser.add_argument("--scan-pin", default="SCD")
    parser.add_argument("--spare-prefix", required=True, help="instance prefix of the spare cells")
    args = parser.parse_args()

    chains = read_report(args.report)
    orders = read_orders(args.orders)
    scan_flops, ports = read_netlist(args.netlist, args.scan_pin)

    # Spare flops stay outside the chains
    spare_flops = {name for name in scan_flops if name.startswith(args.spare_prefix)}
    scan_flops = [name for name in scan_flops if name not in spare_flops]

    # The stitch report must describe this netlist
    errors = []
    if sorted(chains) != list(range(len(chains))) or not chains:
        errors.append(f"chain indexes in the report are not 0 to N-1: {sorted(chains)}")
    if sorted(orders) != sorted(chains):
        errors.append(f"the order file has chains {sorted(orders)}, the report {sorted(chains)}")
    for port in ("scan_in", "scan_out"):
        if ports.get(port) != len(chains):
            errors.append(f"{port} is {ports.get(port)} bits wide for {len(chains)} chains")
    for index, (clock, length) in chains.items():
        if len(orders.get(index, [])) != length:
            errors.append(f"chain {index}: report {length} flops, order file {len(orders.get(index, []))}")
        if clock not in ports:
            errors.append(f"chain {index}: clock {clock} is not a port")

    ordered = Counter(name for members in orders.values() for name in members)
    netlist_flops = set(scan_flops)
    twice = sorted(name for name, count in ordered.items() if count > 1)
    missing = sorted(name for name in ordered if name not in netlist_flops)
    unchained = sorted(netlist_flops - set(ordered))
    chained_spares = sorted(name for name in ordered if name in spare_flops)
    for label, names in (("in two chains", twice), ("not a scan flop of the netlist", missing),
                         ("in no chain", unchained), ("spares in a chain", chained_spares)):
        if names:
            errors.append(f"{len(names)} flops {label}, first {names[0]}")

    if errors:
        for error in errors:
            print(f"error: {error}", file=sys.stderr)
        return 1

    lines = [f"+chains={len(chains)}"]
    print(f"{'chain':<6} {'clock':<8} {'flops':>6}")
    for index in sorted(chains):
        clock, length = chains[index]
        lines.append(f"+chain_clock_{index}={clock}")
        lines.append(f"+chain_length_{index}={length}")
        print(f"{index:<6} {clock:<8} {length:>6}")
    print(f"{len(scan_flops)} scan flops in {args.netlist}, every one in exactly one chain")
    print(f"{len(spare_flops)} spare flops ({args.spare_prefix}*), in no chain")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
