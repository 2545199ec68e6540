#!/usr/bin/env python3
"""Holds a built block to an earlier release's pins, outline, scan ports and mean clock arrivals."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

SCAN_PORTS = [f"scan_in[{bit}]" for bit in range(8)] + [f"scan_out[{bit}]" for bit in range(8)]
SCAN_PORTS += ["scan_en", "test_mode"]
CORNERS = ["slow_1p08V_125C", "slow_1p08V_125C_aged", "typ_1p20V_25C", "fast_1p32V_m40C", "fast_1p32V_m40C_aged"]
CLOCKS = ["pix_clk", "hclk"]
REFERENCE_ARRIVALS = "clock_arrivals.txt"
RELEASE = "2.0"


class Unreadable(Exception):
    pass


def number(path, line_number, text):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{path}:{line_number}: '{text}' is no number") from None


# LEF
def read_lef(path, design):
    """The macro's outline statements and {pin: {direction, use, shape, shapes}}."""
    outline = {"ORIGIN": "0 0"}
    pins = {}
    state = "library"
    pin = None
    pin_name = None
    port_class = None
    layer = None
    found = False
    with open(path) as lef:
        for line_number, raw in enumerate(lef, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            unparsed = Unreadable(f"{path}:{line_number}: cannot read '{line}'")

            if state == "library":
                if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                    continue
                if words == ["UNITS"]:
                    state = "units"
                elif words == ["END", "LIBRARY"]:
                    state = "end"
                elif words == ["MACRO", design] and not found:
                    state = "macro"
                    found = True
                else:
                    raise unparsed
            elif state == "units":
                if words == ["END", "UNITS"]:
                    state = "library"
                elif words[0] != "DATABASE" or words[-1] != ";":
                    raise unparsed
            elif state == "macro":
                if words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE") and words[-1] == ";":
                    outline[words[0]] = " ".join(words[1:-1])
                elif words[0] == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                    outline["SIZE"] = (number(path, line_number, words[1]), number(path, line_number, words[3]))
                elif words[0] == "PIN" and len(words) == 2:
                    if words[1] in pins:
                        raise Unreadable(f"{path}:{line_number}: pin {words[1]} is given twice")
                    pin_name = words[1]
                    pin = {"DIRECTION": None, "USE": "SIGNAL", "SHAPE": None, "shapes": []}
                    pins[pin_name] = pin
                    state = "pin"
                elif words == ["OBS"]:
                    state = "obstruction"
                elif words == ["END", design]:
                    state = "library"
                else:
                    raise unparsed
            elif state == "pin":
                if words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) == 3 and words[2] == ";":
                    pin[words[0]] = words[1]
                elif words[0].startswith("ANTENNA") and words[-1] == ";":
                    continue
                elif words == ["PORT"]:
                    port_class = ""
                    layer = None
                    state = "port"
                elif words == ["END", pin_name]:
                    state = "macro"
                else:
                    raise unparsed
            elif state == "port":
                if words[0] == "CLASS" and len(words) == 3 and words[2] == ";":
                    port_class = words[1]
                elif words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                    corners = tuple(number(path, line_number, word) for word in words[1:5])
                    pin["shapes"].append((layer, port_class, corners))
                elif words == ["END"]:
                    state = "pin"
                else:
                    raise unparsed
            elif state == "obstruction":
                if words == ["END"]:
                    state = "macro"
            else:
                raise unparsed

    if not found:
        raise Unreadable(f"{path}: no MACRO {design}")
    if state != "end":
        raise Unreadable(f"{path}: ends inside {state} without END LIBRARY")
    if "SIZE" not in outline:
        raise Unreadable(f"{path}: MACRO {design} has no SIZE")
    for name, pin in pins.items():
        if pin["DIRECTION"] is None or not pin["shapes"]:
            raise Unreadable(f"{path}: pin {name} has no direction or no shape")
    return outline, pins


def rects_text(shapes):
    if not shapes:
        return "none other"
    texts = []
    for layer, port_class, corners in shapes[:2]:
        text = " ".join(format(value.normalize(), "f") for value in corners)
        texts.append(f"{layer} ({text})" + (f" class {port_class}" if port_class else ""))
    return ", ".join(texts) + (" ..." if len(shapes) > 2 else "")


def compare_pin(label, name, reference, built):
    if built is None:
        return [f"{label} {name}: missing"]
    differences = []
    for key in ("DIRECTION", "USE", "SHAPE"):
        if reference[key] != built[key]:
            differences.append(f"{label} {name}: {key} {reference[key]} in {RELEASE}, {built[key]} now")
    reference_layers = sorted({shape[0] for shape in reference["shapes"]})
    built_layers = sorted({shape[0] for shape in built["shapes"]})
    if reference_layers != built_layers:
        differences.append(f"{label} {name}: LAYER {' '.join(reference_layers)} in {RELEASE}, {' '.join(built_layers)} now")
    reference_rects = sorted(reference["shapes"])
    built_rects = sorted(built["shapes"])
    same_geometry = sorted(shape[1:] for shape in reference_rects) == sorted(shape[1:] for shape in built_rects)
    if reference_rects != built_rects and not (reference_layers != built_layers and same_geometry):
        gone = [shape for shape in reference_rects if shape not in built_rects]
        new = [shape for shape in built_rects if shape not in reference_rects]
        counts = ""
        if len(reference_rects) != len(built_rects):
            counts = f" ({len(reference_rects)} rectangles in {RELEASE}, {len(built_rects)} now)"
        differences.append(f"{label} {name}: RECT {rects_text(gone)} in {RELEASE}, {rects_text(new)} now{counts}")
    return differences


def outline_text(key, value):
    if value is None:
        return "none"
    if key == "SIZE":
        return " BY ".join(str(length) for length in value)
    return value


def compare_lef(reference_path, built_path, design):
    reference_outline, reference_pins = read_lef(reference_path, design)
    built_outline, built_pins = read_lef(built_path, design)
    differences = []

    # Outline
    for key in sorted(set(reference_outline) | set(built_outline)):
        before = reference_outline.get(key)
        after = built_outline.get(key)
        if before != after:
            differences.append(f"OUTLINE {key}: {outline_text(key, before)} in {RELEASE}, {outline_text(key, after)} now")

    # Pins
    for name in sorted(reference_pins):
        if name not in SCAN_PORTS:
            differences += compare_pin("PIN", name, reference_pins[name], built_pins.get(name))
    for name in sorted(set(built_pins) - set(reference_pins)):
        if name not in SCAN_PORTS:
            differences.append(f"PIN {name}: not in release {RELEASE}")

    # Scan ports
    for name in SCAN_PORTS:
        if name not in reference_pins:
            differences.append(f"SCAN PORT {name}: not in release {RELEASE}'s LEF {reference_path}")
            continue
        differences += compare_pin("SCAN PORT", name, reference_pins[name], built_pins.get(name))
    return differences, len(reference_pins)


# Pin order
def read_pins(path):
    """{edge: [pin]} in the file's order."""
    edges = {}
    edge = None
    with open(path) as pins:
        for line_number, raw in enumerate(pins, 1):
            line = raw.strip()
            marker = re.fullmatch(r"#([NSEW])", line)
            if marker:
                if marker.group(1) in edges:
                    raise Unreadable(f"{path}:{line_number}: edge {marker.group(1)} is given twice")
                edge = marker.group(1)
                edges[edge] = []
            elif not line or line.startswith("#"):
                continue
            else:
                entry = re.fullmatch(r"(\S+)\s+#\s+(\S+)\s+-?\d+\.\d+\s+-?\d+\.\d+", line)
                if not entry or edge is None:
                    raise Unreadable(f"{path}:{line_number}: cannot read '{line}'")
                edges[edge].append(entry.group(1))
    if not edges:
        raise Unreadable(f"{path}: no edge")
    return edges


def compare_pins(reference_path, built_path):
    reference = read_pins(reference_path)
    built = read_pins(built_path)
    differences = []
    for edge in "NSWE":
        before = len(reference.get(edge, []))
        after = len(built.get(edge, []))
        if before != after:
            differences.append(f"EDGE {edge}: {before} pins in {RELEASE}, {after} now")
    return differences


# Arrivals
def read_arrivals(paths):
    """{(clock, corner): ns} from lines 'arrival CLOCK CORNER NS'."""
    arrivals = {}
    for path in paths:
        with open(path) as text:
            for line_number, raw in enumerate(text, 1):
                line = raw.strip()
                if not line or line.startswith("#"):
                    continue
                words = line.split()
                if len(words) != 4 or words[0] != "arrival":
                    raise Unreadable(f"{path}:{line_number}: cannot read '{line}'")
                key = (words[1], words[2])
                if key in arrivals:
                    raise Unreadable(f"{path}:{line_number}: {words[1]} at {words[2]} is given twice")
                arrivals[key] = number(path, line_number, words[3])
    return arrivals


def compare_arrivals(reference_path, built_dir, clocks, corners, tolerance):
    if not Path(built_dir).is_dir():
        raise Unreadable(f"{built_dir}: no such folder")
    built_paths = sorted(Path(built_dir).glob("*.txt"))
    if not built_paths:
        raise Unreadable(f"{built_dir}: no arrival file")
    reference = read_arrivals([reference_path])
    built = read_arrivals(built_paths)
    differences = []
    rows = []
    for clock in clocks:
        for corner in corners:
            key = (clock, corner)
            before = reference.get(key)
            after = built.get(key)
            if before is None:
                differences.append(f"ARRIVAL {clock} {corner}: not in the reference {reference_path}")
            if after is None:
                differences.append(f"ARRIVAL {clock} {corner}: not in {built_dir}")
            if before is None or after is None:
                rows.append((clock, corner, before, after, None))
                continue
            rows.append((clock, corner, before, after, after - before))
            if abs(after - before) > tolerance:
                differences.append(f"ARRIVAL {clock} {corner}: {after} ns now, {before} ns in {RELEASE}, "
                                   f"{abs(after - before)} ns apart, more than {tolerance} ns")
    for clock, corner in sorted(set(built) - {(clock, corner) for clock in clocks for corner in corners}):
        differences.append(f"ARRIVAL {clock} {corner}: not a clock and corner of the check")
    return differences, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="built abstract")
    parser.add_argument("--pins", required=True, help="built pin order")
    parser.add_argument("--arrivals", required=True, help="folder of arrival files, *.txt")
    parser.add_argument("--reference", required=True, help="folder of the earlier release's files")
    parser.add_argument("--release", required=True, help="its name in the report, such as 2.0")
    parser.add_argument("--design", default="hdr_merge")
    parser.add_argument("--clocks", nargs="+", default=CLOCKS)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--tolerance", default="0.050", help="ns")
    args = parser.parse_args()

    global RELEASE
    RELEASE = args.release
    reference = Path(args.reference)
    tolerance = Decimal(args.tolerance)
    unreadable = (OSError, UnicodeDecodeError, Unreadable)
    differences = []
    pin_count = None
    rows = []

    try:
        found, pin_count = compare_lef(reference / f"{args.design}.lef", args.lef, args.design)
        differences += found
    except unreadable as error:
        differences.append(f"UNREADABLE LEF: {error}")

    try:
        differences += compare_pins(reference / f"{args.design}.pins", args.pins)
    except unreadable as error:
        differences.append(f"UNREADABLE pin order: {error}")

    try:
        found, rows = compare_arrivals(reference / REFERENCE_ARRIVALS, args.arrivals, args.clocks, args.corners,
                                       tolerance)
        differences += found
    except unreadable as error:
        differences.append(f"UNREADABLE arrivals: {error}")

    # Table
    print(f"{'clock':<8} {'corner':<21} {RELEASE + ' (ns)':>9} {'now (ns)':>9} {'difference':>11}")
    for clock, corner, before, after, change in rows:
        before, after = ("-" if value is None else f"{value:.4f}" for value in (before, after))
        change = "-" if change is None else f"{change:+.4f}"
        print(f"{clock:<8} {corner:<21} {before:>9} {after:>9} {change:>11}")
    if pin_count is not None:
        print(f"{pin_count} pins of release {RELEASE} compared, {len(SCAN_PORTS)} of them scan ports; "
              f"arrival tolerance {tolerance} ns")

    for line in differences:
        print(line)
    print("DROPIN FAIL" if differences else "DROPIN PASS")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
