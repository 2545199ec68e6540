#!/usr/bin/env python3
"""Holds the placed design and the layout settings to the floorplan and scan targets."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ASPECT_TOLERANCE = 0.01
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_settings(path):
    """The scalar settings and lists of the layout, read by Tcl itself."""
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name] || $name in {env argv argv0 argc tcl_interactive auto_path "
        "tcl_library tcl_patchLevel tcl_version tcl_pkgPath tcl_platform errorInfo errorCode}} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.strip()
    return settings


def words(value):
    return value.split()


def read_lef(paths):
    """Sizes, classes and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "MACRO":
                master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                masters[tokens[1]] = master
                pin = None
            elif master is None:
                continue
            elif tokens[0] == "CLASS" and pin is None:
                master["class"] = tokens[1]
            elif tokens[0] == "SIZE":
                master["size"] = (float(tokens[1]), float(tokens[3]))
            elif tokens[0] == "PIN":
                pin = tokens[1]
                master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif tokens[0] == "DIRECTION" and pin:
                master["pins"][pin]["direction"] = tokens[1]
            elif tokens[0] == "USE" and pin:
                master["pins"][pin]["use"] = tokens[1]
            elif tokens[0] == "END" and pin and tokens[1:2] == [pin]:
                pin = None
    return masters


class Def:
    """The parts of a DEF file that the checks read, in microns."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = []
        self.site_width = None
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count_x * step_x) / self.units))
            self.site_width = step_x / self.units
        self.components = {}
        for statement in self.statements(text, "COMPONENTS"):
            tokens = statement.split()
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            self.components[tokens[1]] = {
                "master": tokens[2],
                "status": placed.group(1) if placed else "UNPLACED",
                "x": int(placed.group(2)) / self.units if placed else None,
                "y": int(placed.group(3)) / self.units if placed else None,
                "orient": placed.group(4) if placed else None,
            }
        self.pins = {}
        for statement in self.statements(text, "PINS"):
            tokens = statement.split()
            if "+ SPECIAL" in statement:
                continue
            layer = re.search(r"\+ LAYER (\S+)", statement)
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            net = re.search(r"\+ NET (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            self.pins[tokens[1]] = {
                "direction": direction.group(1) if direction else "INPUT",
                "layer": layer.group(1) if layer else None,
                "x": int(placed.group(2)) / self.units if placed else None,
                "y": int(placed.group(3)) / self.units if placed else None,
                "net": net.group(1) if net else None,
            }
        self.soft_blockages = []
        for statement in self.statements(text, "BLOCKAGES"):
            if "PLACEMENT" in statement and "SOFT" in statement:
                for box in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                    self.soft_blockages.append(tuple(int(value) / self.units for value in box.groups()))
        self.nets = {}
        self.net_layers = defaultdict(set)
        for statement in self.statements(text, "NETS"):
            tokens = statement.split()
            name = tokens[1]
            head = statement.split("+", 1)[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
                self.net_layers[name].add(layer)

    @staticmethod
    def statements(text, section):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not match:
            return []
        return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]

    def row_height(self):
        heights = sorted({row[1] for row in self.rows})
        return min(upper - lower for lower, upper in zip(heights, heights[1:]))

    def core(self):
        """The box of the rows, which fill the core."""
        heights = sorted({row[1] for row in self.rows})
        return (min(row[0] for row in self.rows), heights[0], max(row[2] for row in self.rows),
                heights[-1] + self.row_height())


def read_pending(path):
    """Rows of the pending list that belong to the project's own scripts (keys without a colon)."""
    rows = {}
    for line in path.read_text().splitlines():
        key, _, reason = line.strip().partition(" ")
        if key and not key.startswith("#") and ":" not in key:
            rows[key] = reason.strip()
    return rows


class Checks:
    def __init__(self, pending):
        self.failures = []
        self.open = []
        self.passes = 0
        self.pending = pending

    def expect(self, condition, text, key=None):
        # A miss listed in the pending list is open, not failed; a listed item that passes fails,
        # so that its row is removed.
        listed = key is not None and key in self.pending
        if condition and listed:
            self.failures.append(f"{key} is listed as pending but passes: remove its row")
            print(f"FAIL {self.failures[-1]}")
        elif condition:
            self.passes += 1
        elif listed:
            self.open.append(text)
            print(f"OPEN {text} (pending: {key})")
        else:
            self.failures.append(text)
            print(f"FAIL {text}")
        return condition


def bits(names, pins):
    """Port bits of each name, in bus order."""
    ordered = []
    for name in names:
        members = []
        for pin in pins:
            if pin == name:
                members.append((-1, pin))
            else:
                match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)
                if match:
                    members.append((int(match.group(1)), pin))
        ordered.extend(pin for _, pin in sorted(members))
    return ordered


def macro_instances(design, masters, settings):
    found = {}
    plan = words(settings["macro_plan"])
    for wrapper in plan[0::3]:
        matches = [name for name, component in design.components.items()
                   if masters.get(component["master"], {}).get("class") == "BLOCK"
                   and wrapper in name and settings["macro_cell_name"] in name]
        found[wrapper] = matches
    return found


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_floorplan(checks, start, placed, masters, settings):
    core = start.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization at the start of placement
    area = 0.0
    for component in start.components.values():
        master = masters.get(component["master"])
        checks.expect(master is not None, f"no LEF for {component['master']}")
        if master and not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            area += master["size"][0] * master["size"][1]
    utilization = 100.0 * area / core_area
    target = float(settings["core_utilization"])

    # The core snaps to whole rows and sites, so the target holds within one row and one site
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    tolerance = target * (start.row_height() / core_height + start.site_width / core_width)
    print(f"utilization at the start of placement {utilization:.2f}% (target {target:.1f}% within {tolerance:.2f})")
    checks.expect(abs(utilization - target) <= tolerance,
                  f"utilization {utilization:.2f}% is not within {tolerance:.2f} of {target}%",
                  key="utilization")

    # Spare cells come after global placement and do not count toward the target
    prefix = settings["spare_prefix"]
    spares = [c for name, c in placed.components.items() if name.startswith(prefix)]
    spare_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in spares)
    print(f"spare cells {len(spares)}, {spare_area:.0f} um2, {100.0 * spare_area / core_area:.2f}% of the core")
    checks.expect(not any(c["master"] not in masters for c in spares), "spare cells without LEF")
    checks.expect(len(spares) > 0, f"no spare cells ({prefix}*) in the placed design")

    die_width = placed.die[2] - placed.die[0]
    die_height = placed.die[3] - placed.die[1]
    aspect = float(settings["outline_aspect"])
    print(f"outline {die_width:.2f} x {die_height:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    checks.expect(abs(die_width / die_height - aspect) <= ASPECT_TOLERANCE * aspect,
                  f"outline {die_width:.2f} x {die_height:.2f} is not {aspect}:1")
    if settings.get("frozen_outline"):
        frozen = [float(value) for value in words(settings["frozen_outline"])]
        checks.expect(abs(die_width - frozen[0]) < 0.005 and abs(die_height - frozen[1]) < 0.005,
                      f"outline {die_width:.2f} x {die_height:.2f} is not the frozen {frozen[0]:.2f} x {frozen[1]:.2f}")

    # Macros: row, orientation, halos and channels
    plan = words(settings["macro_plan"])
    halo = float(settings["macro_halo"])
    pin_halo = float(settings["pin_edge_halo"])
    pin_channel = float(settings["pin_channel"])
    instances = macro_instances(placed, masters, settings)
    boxes = {}
    for wrapper, row, orient in zip(plan[0::3], plan[1::3], plan[2::3]):
        names = instances[wrapper]
        if not checks.expect(len(names) == 1, f"{wrapper}: {len(names)} macro instances match"):
            continue
        component = placed.components[names[0]]
        checks.expect(component["status"] in ("FIXED", "FIRM"), f"{wrapper} is {component['status']}")
        checks.expect(component["orient"] == orient,
                      f"{wrapper} is {component['orient']}, planned {orient}")
        box = box_of(component, masters)
        boxes[wrapper] = (box, orient)
        if row != "pair":
            edge = {"north": core[3] - box[3], "south": box[1] - core[1], "east": core[2] - box[2]}[row]
            checks.expect(halo - 0.01 <= edge <= halo + 4.0,
                          f"{wrapper} is {edge:.1f} um from the {row} edge of the core")
        print(f"{wrapper:8} {component['orient']:3} at {box[0]:8.2f} {box[1]:8.2f}")

    for wrapper, (box, orient) in boxes.items():
        pin_side = "bottom" if orient == "N" else "top"
        keepout = {side: pin_channel if side == pin_side else halo for side in ("left", "right", "bottom", "top")}
        reach = (box[0] - keepout["left"], box[1] - keepout["bottom"],
                 box[2] + keepout["right"], box[3] + keepout["top"])
        checks.expect(reach[0] >= core[0] - 0.01 and reach[1] >= core[1] - 0.01
                      and reach[2] <= core[2] + 0.01 and reach[3] <= core[3] + 0.01,
                      f"{wrapper}'s keep-out leaves the core")
        for other, (other_box, _) in boxes.items():
            if other != wrapper:
                overlap = (reach[0] < other_box[2] - 0.01 and reach[2] > other_box[0] + 0.01
                           and reach[1] < other_box[3] - 0.01 and reach[3] > other_box[1] + 0.01)
                checks.expect(not overlap, f"{other} lies inside the keep-out of {wrapper}")

        # The halo itself is a soft blockage: full width on closed edges, a strip on the pin edge
        pin_bottom = orient == "N"
        strips = {
            "left": (max(box[0] - halo, core[0]), box[1], box[0], box[3]),
            "right": (box[2], box[1], min(box[2] + halo, core[2]), box[3]),
            "bottom": (box[0], max(box[1] - (pin_halo if pin_bottom else halo), core[1]), box[2], box[1]),
            "top": (box[0], box[3], box[2], min(box[3] + (halo if pin_bottom else pin_halo), core[3])),
        }
        for side, strip in strips.items():
            if strip[2] - strip[0] < 0.01 or strip[3] - strip[1] < 0.01:
                continue
            covered = any(b[0] <= strip[0] + 0.01 and b[1] <= strip[1] + 0.01 and b[2] >= strip[2] - 0.01
                          and b[3] >= strip[3] - 0.01 for b in placed.soft_blockages)
            checks.expect(covered, f"{wrapper} has no soft halo on its {side} edge")

    # Soft blockages stay in halos: none reaches into a pin channel past the pin-edge strip
    for blockage in placed.soft_blockages:
        inside = False
        for box, orient in boxes.values():
            pin_bottom = orient == "N"
            ring = (box[0] - halo, box[1] - (pin_halo if pin_bottom else halo),
                    box[2] + halo, box[3] + (halo if pin_bottom else pin_halo))
            if (blockage[0] >= ring[0] - 0.01 and blockage[1] >= ring[1] - 0.01
                    and blockage[2] <= ring[2] + 0.01 and blockage[3] <= ring[3] + 0.01):
                inside = True
        checks.expect(inside, f"soft blockage {blockage} lies outside every halo")

    channel = float(settings["data_channel"])
    for name, left, right in (("rd", "u_lb_hg.u_bank_0", "u_lb_lg.u_bank_0"), ("px", "u_wb_0", "u_wb_1")):
        if left in boxes and right in boxes:
            width = boxes[right][0][0] - boxes[left][0][2]
            print(f"{name} channel {width:.1f} um")
            checks.expect(width >= channel - 0.01, f"{name} channel {width:.1f} um is under {channel} um")

    # Line-buffer pairs: bank 1 right under bank 0, the two pin edges facing across their channel
    pair_channel = float(settings["pair_channel"])
    for wrapper, row in zip(plan[0::3], plan[1::3]):
        partner = wrapper.replace("u_bank_1", "u_bank_0")
        if row != "pair" or wrapper not in boxes or partner not in boxes:
            continue
        (box, orient), (partner_box, partner_orient) = boxes[wrapper], boxes[partner]
        gap = partner_box[1] - box[3]
        print(f"{wrapper.split('.')[0]} pair channel {gap:.1f} um")
        checks.expect(orient == "FS" and partner_orient == "N", f"{wrapper} and {partner} do not face each other")
        checks.expect(abs(box[0] - partner_box[0]) < 0.01, f"{wrapper} is not right under {partner}")
        checks.expect(gap >= pair_channel - 0.01, f"{wrapper} pair channel {gap:.1f} um is under {pair_channel} um")

    # Pins on their sides, in bus order
    die = placed.die
    for side in ("north", "south", "west"):
        ports = bits(words(settings[f"pins_{side}"]), placed.pins)
        checks.expect(len(ports) > 0, f"no ports for the {side} edge")
        along = []
        for port in ports:
            pin = placed.pins[port]
            if not checks.expect(pin["x"] is not None, f"{port} is not placed"):
                continue
            on_edge = {"north": abs(pin["y"] - die[3]) < 2.0, "south": abs(pin["y"] - die[1]) < 2.0,
                       "west": abs(pin["x"] - die[0]) < 2.0}[side]
            checks.expect(on_edge, f"{port} at ({pin['x']:.2f}, {pin['y']:.2f}) is not on the {side} edge")
            along.append(pin["y"] if side == "west" else pin["x"])
        checks.expect(along == sorted(along), f"{side} pins are not in bus order")
    listed = set()
    for side in ("north", "south", "west"):
        listed.update(bits(words(settings[f"pins_{side}"]), placed.pins))
    checks.expect(listed == set(placed.pins), f"ports on no edge: {sorted(set(placed.pins) - listed)[:5]}")

    # Routing layers
    low, high = words(settings["signal_layers"])
    checks.expect((low, high) == ("Metal1", "Metal5"), f"signal layers are {low} to {high}, not Metal1 to Metal5")
    allowed = ROUTING_LAYERS[ROUTING_LAYERS.index(low):ROUTING_LAYERS.index(high) + 1]
    for port, pin in placed.pins.items():
        checks.expect(pin["layer"] in allowed, f"port {port} is on {pin['layer']}")
    for net, layers in placed.net_layers.items():
        checks.expect(layers <= set(allowed), f"net {net} is routed on {sorted(layers - set(allowed))}")


class Netlist:
    """Connectivity of the placed design, for tracing chains and clocks."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net

    def direction(self, inst, pin):
        """Direction as seen from the net: an input port drives it."""
        if inst == "PIN":
            return "OUTPUT" if self.design.pins[pin]["direction"] == "INPUT" else "INPUT"
        master = self.masters[self.design.components[inst]["master"]]
        return master["pins"].get(pin, {}).get("direction", "INPUT")

    def inputs(self, inst):
        master = self.masters[self.design.components[inst]["master"]]
        return [pin for pin, data in master["pins"].items()
                if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND")]

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def is_buffer(self, inst):
        master = self.design.components[inst]["master"]
        return master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")) and len(self.inputs(inst)) == 1

    def loads(self, net, seen=None):
        """Input pins on a net, through buffers."""
        seen = seen or set()
        found = []
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                found.append((inst, pin))
            elif self.direction(inst, pin) == "INPUT":
                if self.is_buffer(inst) and inst not in seen:
                    seen.add(inst)
                    output = [p for p, d in self.masters[self.design.components[inst]["master"]]["pins"].items()
                              if d["direction"] == "OUTPUT"][0]
                    found.extend(self.loads(self.net_of.get((inst, output)), seen))
                else:
                    found.append((inst, pin))
        return found

    def source(self, net):
        """The port or cell that drives a net, through buffers."""
        while net is not None:
            driver = self.driver(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN" or not self.is_buffer(inst):
                return driver
            net = self.net_of.get((inst, self.inputs(inst)[0]))
        return None

    def clock_port(self, inst, gates):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            source = self.source(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            if self.design.components[source[0]]["master"] in gates:
                net = self.net_of.get((source[0], "CLK"))
            else:
                return None
        return None


def check_scan(checks, placed, masters, settings):
    netlist = Netlist(placed, masters)
    twins = words(settings["scan_twins"])
    plain_flops, scan_flops = set(twins[0::2]), set(twins[1::2])
    gates = set(words(settings["clock_gate_cells"]))
    chain_plan = words(settings["scan_chains"])
    chain_clocks = dict(zip((int(index) for index in chain_plan[0::2]), chain_plan[1::2]))
    first_stage = re.compile(settings["synchronizer_first_stage"])
    scan_enable = settings["scan_enable_port"]

    # Spare flops and spare clock gates are known by their prefix and stay outside the chains
    prefix = settings["spare_prefix"]
    spare_flops = {name for name, c in placed.components.items()
                   if c["master"] in scan_flops | plain_flops and name.startswith(prefix)}
    spare_gates = {name for name, c in placed.components.items()
                   if c["master"] in gates and name.startswith(prefix)}
    print(f"spare flops {len(spare_flops)} and spare clock gates {len(spare_gates)}, outside the scan rules")
    flops = {name for name, c in placed.components.items()
             if c["master"] in scan_flops and name not in spare_flops}
    leftover = [name for name, c in placed.components.items()
                if c["master"] in plain_flops and name not in spare_flops]
    checks.expect(not leftover, f"{len(leftover)} flops have no scan twin, such as {leftover[:3]}")

    domain = {flop: netlist.clock_port(flop, gates) for flop in flops}

    def is_first_stage(flop):
        if first_stage.search(flop.replace("\\", "")):
            return True
        source = netlist.source(netlist.net_of.get((flop, "D")))
        if source is None or source[0] == "PIN":
            return False
        if not netlist.inputs(source[0]):
            return True
        return source[0] in flops and domain[source[0]] != domain[flop]

    in_chain = {}
    lengths = {}
    for index, clock in sorted(chain_clocks.items()):
        port = placed.pins.get(f"scan_in[{index}]")
        if not checks.expect(port is not None, f"no port scan_in[{index}]"):
            continue
        net = port["net"]
        chain = []
        ended = False
        for _ in range(len(flops) + 1):
            loads = netlist.loads(net)
            if ("PIN", f"scan_out[{index}]") in loads:
                ended = True
                break
            scan_data = [inst for inst, pin in loads if pin == "SCD" and (inst in flops or inst in spare_flops)]
            if not checks.expect(len(scan_data) == 1,
                                 f"chain {index} branches or stops after {len(chain)} flops ({len(scan_data)} next)"):
                break
            flop = scan_data[0]
            if not checks.expect(flop not in in_chain, f"{flop} is in chains {in_chain.get(flop)} and {index}"):
                break
            in_chain[flop] = index
            chain.append(flop)
            net = netlist.net_of.get((flop, "Q"))
        checks.expect(ended, f"chain {index} does not reach scan_out[{index}]")
        lengths[index] = len(chain)
        clocks = {domain[flop] for flop in chain if flop in flops}
        checks.expect(clocks == {clock}, f"chain {index} holds flops of {sorted(map(str, clocks))}, planned {clock}")
        if chain:
            checks.expect(not is_first_stage(chain[-1]),
                          f"chain {index} ends on the synchronizer first stage {chain[-1]}")
        print(f"chain {index}: {clock:8} {len(chain):6} flops")

    chained_spares = spare_flops & set(in_chain)
    checks.expect(not chained_spares, f"{len(chained_spares)} spare flops are in a chain")
    missing = flops - set(in_chain)
    checks.expect(not missing, f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[:3]}")
    for clock in set(chain_clocks.values()):
        counts = [lengths[index] for index, c in chain_clocks.items() if c == clock and index in lengths]
        if len(counts) > 1:
            checks.expect(max(counts) - min(counts) <= 1, f"{clock} chains are not balanced: {counts}")

    # Scan enable on every scan flop and on every clock gate but those of the macros
    enable_net = placed.pins.get(scan_enable, {}).get("net")
    enabled = {inst for inst, pin in netlist.loads(enable_net)}
    off = [flop for flop in flops if flop not in enabled]
    checks.expect(not off, f"{len(off)} scan flops miss {scan_enable}, such as {off[:3]}")
    for name, component in placed.components.items():
        if component["master"] not in gates or name in spare_gates:
            continue
        gated = netlist.net_of.get((name, "GCLK"))
        feeds_macro = any(inst != "PIN" and masters[placed.components[inst]["master"]]["class"] == "BLOCK"
                          for inst, _ in netlist.loads(gated))
        if feeds_macro:
            checks.expect(name not in enabled, f"SRAM clock gate {name} opens with {scan_enable}")
        else:
            checks.expect(name in enabled, f"clock gate {name} misses {scan_enable}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, type=Path)
    parser.add_argument("--start", required=True, type=Path, help="DEF at the start of placement")
    parser.add_argument("--placed", required=True, type=Path, help="DEF with stitched chains")
    parser.add_argument("--lef", required=True, nargs="+", type=Path)
    parser.add_argument("--pending", required=True, type=Path, help="the pending list of sign-off")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef(args.lef)
    start = Def(args.start)
    placed = Def(args.placed)

    checks = Checks(read_pending(args.pending))
    check_floorplan(checks, start, placed, masters, settings)
    check_scan(checks, placed, masters, settings)
    print(f"{checks.passes} passed, {len(checks.open)} open, {len(checks.failures)} failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
