#!/usr/bin/env python3
"""Power of the routed netlist by group, by unit and by instance, from the timer's instance tables.

Each table comes from scripts/power_breakdown.tcl over one window of make power. The clock network
is traced from the clock ports through buffers and clock gates, so that each clock cell falls in one
part of the tree, and each other cell is given the unit of the nearest register or macro that it feeds.
"""

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")
MACRO = re.compile(r"^RM_IHPSG13")
CLOCK_PORTS = ("pix_clk", "hclk")
SRAM_WRAPPERS = ("u_lb_", "u_wb_", "u_fb_", "u_rt_")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_instances(path):
    power = {}
    row = re.compile(r"^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)\s*$")
    with open(path) as table:
        for line in table:
            match = row.match(line)
            if match:
                internal, switching, leakage, total = (1e3 * float(match.group(k)) for k in range(1, 5))
                power[match.group(5).replace("\\", "")] = (internal, switching, leakage, total)
    if not power:
        fail(f"{path} holds no instance rows")
    return power


def read_netlist(path):
    """Instances as name -> (master, {pin: net}) and nets as net -> [(instance, pin)]."""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    instances = {}
    nets = collections.defaultdict(list)
    for match in statement.finditer(body):
        master, name, pins = match.group(1), match.group(2).lstrip("\\").strip(), match.group(3)
        if master in ("wire", "input", "output", "assign", "module"):
            continue
        pin_nets = {}
        for pin, net in connection.findall(pins):
            net = net.lstrip("\\").strip()
            pin_nets[pin] = net
            nets[net].append((name, pin))
        instances[name] = (master, pin_nets)
    if not instances:
        fail(f"{path} holds no instances")
    return instances, nets


def read_liberty(path):
    """Input pin capacitance and output pin names of every cell."""
    capacitance = collections.defaultdict(dict)
    outputs = collections.defaultdict(set)
    cell = pin = direction = None
    for line in open(path):
        stripped = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
        if match and cell:
            pin, direction = match.group(1), None
            continue
        match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
        if match and cell and pin:
            direction = match.group(1)
            if direction == "output":
                outputs[cell].add(pin)
            continue
        match = re.match(r"capacitance\s*:\s*([0-9.eE+-]+)", stripped)
        if match and cell and pin and direction == "input":
            capacitance[cell][pin] = float(match.group(1))
    if not capacitance:
        fail(f"{path} gives no pin capacitance")
    return capacitance, outputs


def read_wire_capacitance(path):
    """Each net's capacitance in pF from the parasitics, with the name map resolved."""
    names = {}
    wire = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
                if line.startswith("*PORTS") or line.startswith("*D_NET"):
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                wire[names.get(fields[1], fields[1])] = float(fields[2])
    if not wire:
        fail(f"{path} holds no nets")
    return wire


def unit_of(name):
    head = name.split(".")[0]
    if head.startswith("spare_"):
        return "spares"
    if re.fullmatch(r"_\d+_|rebuffer\d+|hold\d+|fanout\d+|load_slew\d+|remap\d+|input\d+|output\d+|"
                    r"clkbuf.*|clkload\d+|sram_clock_tap_\d+|ANTENNA.*|net\d+|split\d+|wire\d+|"
                    r"max_length\d+|place\d+|clone\d+|clockgate\$_\d+|FILLER.*", head):
        return None
    return head


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--window", action="append", required=True, help="NAME=instance table")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    instances, nets = read_netlist(args.netlist)
    pin_capacitance, outputs = read_liberty(args.liberty)
    wire = read_wire_capacitance(args.spef)

    def output_net(name):
        master, pins = instances[name]
        for pin in outputs.get(master, ()):
            if pin in pins:
                return pins[pin]
        return None

    def driver(net):
        for name, pin in nets.get(net, ()):
            master = instances[name][0]
            if pin in outputs.get(master, ()):
                return name
        return None

    # Clock network: every cell is ungated until a clock gate has been passed
    clock_part = {}
    register_clock = {}
    clock_nets = {}
    pending = [(port, "ungated", None) for port in CLOCK_PORTS]
    while pending:
        net, state, gate = pending.pop()
        if net in clock_nets:
            continue
        clock_nets[net] = state
        for name, pin in nets.get(net, ()):
            master, _ = instances[name]
            if name.startswith("spare_"):
                continue
            if CLOCK_GATE.match(master) and pin == "CLK":
                if name.startswith("clockgate$"):
                    clock_part[name] = "register-level gates"
                elif name.startswith(SRAM_WRAPPERS):
                    clock_part[name] = "SRAM gates"
                else:
                    clock_part[name] = "root and unit gates"
                pending.append((output_net(name), "gated", name))
            elif BUFFER.match(master) and pin == "A" and output_net(name):
                if name.startswith("sram_clock_tap_"):
                    clock_part[name] = "SRAM taps"
                else:
                    clock_part[name] = "ungated tree buffers" if state == "ungated" else "gated tree buffers"
                pending.append((output_net(name), state, gate))
            elif SEQUENTIAL.match(master) and pin in ("CLK", "GATE", "GATE_N"):
                register_clock[name] = state

    # Unit of each cell: the nearest register or macro downstream, found backwards from them
    unit = {}
    queue = collections.deque()
    for name, (master, pins) in instances.items():
        own = unit_of(name)
        if own and (SEQUENTIAL.match(master) or MACRO.match(master) or CLOCK_GATE.match(master)):
            unit[name] = own
            queue.append(name)
    while queue:
        name = queue.popleft()
        master, pins = instances[name]
        for pin, net in pins.items():
            if pin in outputs.get(master, ()) or net in clock_nets:
                continue
            source = driver(net)
            if source and source not in unit and not SEQUENTIAL.match(instances[source][0]):
                unit[source] = unit[name]
                queue.append(source)

    # Clock cells take the unit of what they clock, or "clock, shared" for more than one
    def clock_units(name, seen):
        net = output_net(name)
        found = set()
        for load, pin in nets.get(net, ()):
            if load in seen:
                continue
            seen.add(load)
            if load in clock_part:
                found |= clock_units(load, seen)
            elif load in unit:
                found.add(unit[load])
        return found

    for name in clock_part:
        if clock_part[name] in ("SRAM gates", "root and unit gates", "register-level gates") and name in unit:
            continue
        below = clock_units(name, set())
        unit[name] = below.pop() if len(below) == 1 else "clock, shared"

    def group(name, master):
        if name in clock_part:
            return "clock: " + clock_part[name]
        if MACRO.match(master):
            return "macros"
        if name.startswith("spare_"):
            return "spares"
        if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")) or name.startswith("FILLER"):
            return "fill, tie and antenna"
        if name.startswith("hold"):
            return "combinational: hold buffers"
        if SEQUENTIAL.match(master):
            return "registers, ungated clock" if register_clock.get(name) == "ungated" else "registers, gated clock"
        if name.startswith("rebuffer"):
            return "combinational: repair buffers"
        if re.match(r"(fanout|load_slew|input|output|split|wire|max_length)\d", name):
            return "combinational: other buffers"
        return "combinational: logic"

    windows = []
    for item in args.window:
        label, path = item.split("=", 1)
        windows.append((label, read_instances(path)))

    # Net switching split into wire and pin capacitance, for the clock nets
    def wire_share(net):
        pins = sum(pin_capacitance.get(instances[name][0], {}).get(pin, 0.0) for name, pin in nets.get(net, ())
                   if pin not in outputs.get(instances[name][0], ()))
        wire_pf = wire.get(net, 0.0)
        return wire_pf / (wire_pf + pins) if wire_pf + pins > 0 else 0.0, wire_pf, pins

    for label, power in windows:
        missing = [name for name in instances if name not in power and not name.startswith("FILLER")]
        if missing:
            fail(f"window {label}: {len(missing)} instances without power, for example {missing[0]}")
        total = sum(value[3] for value in power.values())
        print(f"Window {label}: {total:.3f} mW in all")
        print()

        by_group = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for name, (master, pins) in instances.items():
            if name not in power:
                continue
            internal, switching, leakage, value = power[name]
            entry = by_group[group(name, master)]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += value
            kind = group(name, master)
            if kind in ("fill, tie and antenna", "spares"):
                unit_entry = by_unit[kind]
            elif MACRO.match(master):
                unit_entry = by_unit["macros"]
            else:
                unit_entry = by_unit[unit.get(name, "unassigned")]
            unit_entry[0] += 1
            unit_entry[1] += value
            if name in clock_part or SEQUENTIAL.match(master):
                unit_entry[2] += value

        print(f"{'group':36s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s} {'share':>6s}")
        for name in sorted(by_group, key=lambda key: -by_group[key][4]):
            count, internal, switching, leakage, value = by_group[name]
            print(f"{name:36s} {count:7d} {internal:9.4f} {switching:9.4f} {leakage:8.4f} {value:9.4f} {100 * value / total:5.1f}%")
        print()

        print(f"{'unit':24s} {'cells':>7s} {'total mW':>9s} {'of it clock and registers':>26s} {'share':>6s}")
        for name in sorted(by_unit, key=lambda key: -by_unit[key][1]):
            count, value, clocked = by_unit[name]
            print(f"{name:24s} {count:7d} {value:9.4f} {clocked:26.4f} {100 * value / total:5.1f}%")
        print()

        # Wire capacitance of the clock nets, by part of the tree
        wire_power = collections.defaultdict(float)
        wire_pf = collections.defaultdict(float)
        for net, state in clock_nets.items():
            source = driver(net)
            if not source or source not in power:
                part = "clock ports"
                switching = 0.0
            else:
                part = clock_part.get(source, "other")
                switching = power[source][1]
            share, pf, _ = wire_share(net)
            wire_power[part] += share * switching
            wire_pf[part] += pf
        print("Clock wire capacitance by driving part (switching power of the wire's share)")
        for part in sorted(wire_power, key=lambda key: -wire_power[key]):
            print(f"  {part:34s} {wire_pf[part]:8.3f} pF {wire_power[part]:8.4f} mW {100 * wire_power[part] / total:5.1f}%")
        print()

        print(f"Top {args.top} instances")
        for name in sorted(power, key=lambda key: -power[key][3])[:args.top]:
            master = instances.get(name, ("?", {}))[0]
            print(f"  {power[name][3]:8.4f} mW  {name}  {master}  {group(name, master)}")
        print()

        print(f"Top {args.top} nets by switching power of their driver")
        drivers = [name for name in power if name in instances and output_net(name)]
        for name in sorted(drivers, key=lambda key: -power[key][1])[:args.top]:
            net = output_net(name)
            share, pf, pins = wire_share(net)
            print(f"  {power[name][1]:8.4f} mW  {net}  ({len(nets[net]) - 1} loads, wire {pf:.3f} pF, pins {pins:.3f} pF)")
        print()


if __name__ == "__main__":
    main()
