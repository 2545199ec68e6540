#!/usr/bin/env python3
"""Reads every hand-off view back once with the tool that a parent team uses for it."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import grade_kit  # noqa: E402

LOCATION_TOLERANCE_UM = 0.005
TOOL_PROBLEM = re.compile(r"\b(error|warning)\b", re.I)


def lef_macro(path, design):
    """Class, size and {pin: (direction, use, [(layer, x0, y0, x1, y1)])} of the block in its abstract."""
    text = path.read_text()
    body = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, re.M | re.S)
    if not body:
        raise ValueError(f"no MACRO {design} in {path}")
    body = body.group(1)
    macro_class = re.search(r"^\s*CLASS\s+(\w+)", body, re.M).group(1)
    size = tuple(float(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body).group(1)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            layer_match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            rect_match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if layer_match:
                layer = layer_match.group(1)
            elif rect_match:
                shapes.append((layer, *(float(value) for value in rect_match.groups())))
        pins[name] = (direction, use.group(1) if use else "SIGNAL", shapes)
    return macro_class, size, pins


def signal_pins(pins):
    return {name: pin for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}


def run_tool(command, script_text, work, name):
    """Runs a tool on a script and returns its problems: error and warning lines, or its exit status."""
    script = work / f"{name}.tcl"
    script.write_text(script_text)
    log = work / f"{name}.log"
    try:
        result = subprocess.run(command + [str(script)], capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        return [f"{command[0]} did not run: {error}"], ""
    text = result.stdout + result.stderr
    log.write_text(text)
    problems = [line.strip() for line in text.splitlines() if TOOL_PROBLEM.search(line)]
    if result.returncode != 0:
        problems.append(f"{command[0]} exited {result.returncode} ({log})")
    return problems, text


def wrapper_netlist(design, pins):
    """A top that holds one instance of the block, each pin on a port of its own name."""
    buses = {}
    for name, (direction, _, _) in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [direction, []])[1].append(index)
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    declarations = []
    for base, (direction, indices) in sorted(buses.items()):
        width = f"[{max(indices)}:{min(indices)}] " if indices[0] is not None else ""
        declarations.append(f"  {directions[direction]} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(buses))
    return (f"module {design}_parent (\n  " + ",\n  ".join(sorted(buses)) + "\n);\n"
            + "\n".join(declarations) + f"\n  {design} u_block (\n{connections}\n  );\nendmodule\n")


def check_abstract(args, work):
    macro_class, size, pins = lef_macro(args.views / f"{args.design}.lef", args.design)
    script = [f"read_lef {lef}" for lef in args.lef] + [f"read_lef {args.views / f'{args.design}.lef'}",
              f"set master [[ord::get_db] findMaster {args.design}]",
              'if {$master eq "NULL"} { error "no master" }',
              'puts "master [$master getName] [$master getType] [$master getWidth] [$master getHeight] '
              '[llength [$master getMTerms]]"']
    problems, text = run_tool(["openroad", "-no_init", "-no_splash", "-exit"], "\n".join(script) + "\n",
                              work, "abstract")
    found = re.search(r"^master (\S+) (\S+) (\d+) (\d+) (\d+)$", text, re.M)
    if not found:
        return problems + ["the placer gave no master for the block"]
    if found.group(2) != "BLOCK" or macro_class != "BLOCK":
        problems.append(f"class {found.group(2)}, expected BLOCK")
    if int(found.group(5)) != len(pins):
        problems.append(f"the placer holds {found.group(5)} pins, the LEF {len(pins)}")
    print(f"     placer: {found.group(1)} {found.group(2)}, {size[0]:g} x {size[1]:g} um, {found.group(5)} pins")
    return problems


def check_timing_view(args, work, corner):
    path = args.views / f"{args.design}_{corner}.lib"
    if not path.exists():
        return [f"{path} is missing"]
    _, _, pins = lef_macro(args.views / f"{args.design}.lef", args.design)
    pins = signal_pins(pins)
    library = grade_kit.library_of(grade_kit.parse_liberty(path.read_text()))
    cells = library.groups("cell")
    if [cell.name for cell in cells] != [args.design]:
        return [f"cells {[cell.name for cell in cells]}, expected {args.design}"]
    liberty_pins = {pin.name for pin, _ in grade_kit.pin_groups(cells[0]) if pin.kind == "pin"}
    problems = [f"{name} is in the LEF, not in the view" for name in sorted(set(pins) - liberty_pins)]
    problems += [f"{name} is in the view, not in the LEF" for name in sorted(liberty_pins - set(pins))]

    wrapper = work / f"parent_{corner}.v"
    wrapper.write_text(wrapper_netlist(args.design, pins))
    script = [f"read_liberty {path}", f"read_verilog {wrapper}", f"link_design {args.design}_parent",
              f"create_clock -name pix_clk -period {args.period} [get_ports pix_clk]",
              "create_clock -name hclk -period 20.0 [get_ports hclk]",
              "set_input_delay 0 -clock pix_clk [get_ports rd_*]",
              "set_output_delay 0 -clock pix_clk [get_ports px_*]",
              "report_checks -path_delay min_max -to [get_pins u_block/rd_valid] -format end",
              "report_checks -path_delay max -to [get_ports px_valid] -fields input_pins"]
    tool_problems, text = run_tool(["sta", "-no_init", "-no_splash", "-exit"], "\n".join(script) + "\n",
                                   work, f"liberty_{corner}")
    problems += tool_problems
    if len(re.findall(r"^u_block/rd_valid \(hdr_merge\)", text, re.M)) != 2:
        problems.append("the timer found no setup and hold check at rd_valid")
    if not re.search(r"u_block/px_valid \(hdr_merge\)", text):
        problems.append("the timer found no path from the view's clock to px_valid")
    return problems


def check_constraints(args, work, mode):
    path = args.views / f"{args.design}_{mode}.sdc"
    if not path.exists():
        return [f"{path} is missing"]
    script = [f"read_liberty {library}" for library in args.libs]
    script += [f"read_verilog {args.views / f'{args.design}.v'}", f"link_design {args.design}", f"read_sdc {path}",
               'puts "clocks [llength [all_clocks]]"']
    if mode == "func":
        script.append(f"read_spef {args.views / f'{args.design}.spef'}")
    problems, text = run_tool(["sta", "-no_init", "-no_splash", "-exit"], "\n".join(script) + "\n",
                              work, f"constraints_{mode}")
    clocks = re.search(r"^clocks (\d+)$", text, re.M)
    if not clocks or clocks.group(1) != "2":
        problems.append(f"the timer holds {clocks.group(1) if clocks else 'no'} clocks, expected 2")
    return problems


def check_layout(args, work):
    import klayout.db as db

    path = args.views / f"{args.design}.gds"
    if not path.exists():
        return [f"{path} is missing"]
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.design]:
        return [f"top cells {tops}, expected {args.design}"]
    top = layout.cell(args.design)
    used = {layout.cell(index).name for index in top.called_cells()}
    problems = [f"{macro} is not placed under {args.design}" for macro in args.macros if macro not in used]
    problems += [f"{macro} has no shapes" for macro in args.macros
                 if macro in used and layout.cell(macro).bbox().empty()]
    _, size, _ = lef_macro(args.views / f"{args.design}.lef", args.design)
    box = top.dbbox()
    if abs(box.width() - size[0]) > 1.0 or abs(box.height() - size[1]) > 1.0:
        problems.append(f"layout {box.width():g} x {box.height():g} um, abstract {size[0]:g} x {size[1]:g} um")
    sram_cells = [name for name in used if name.startswith("RM_IHPSG13_")]
    print(f"     layout: top {args.design}, {box.width():g} x {box.height():g} um, {len(sram_cells)} SRAM cells "
          f"below it, {', '.join(macro for macro in args.macros if macro in used)} among them")
    return problems


def check_pin_order(args, work):
    path = args.views / f"{args.design}.pins"
    if not path.exists():
        return [f"{path} is missing"]
    _, _, pins = lef_macro(args.views / f"{args.design}.lef", args.design)
    pins = signal_pins(pins)
    problems = []
    listed = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^(\S+)\s+#\s+(\S+)\s+([-\d.]+)\s+([-\d.]+)\s*$", line)
        if match:
            name, layer, x, y = match.groups()
            if name in listed:
                problems.append(f"{name} is listed twice")
            listed[name] = (layer, float(x), float(y))
        elif line.strip() and not line.startswith("#"):
            problems.append(f"cannot read '{line}'")
    problems += [f"{name} is in the LEF, not in the pin order" for name in sorted(set(pins) - set(listed))]
    problems += [f"{name} is in the pin order, not in the LEF" for name in sorted(set(listed) - set(pins))]
    for name, (layer, x, y) in sorted(listed.items()):
        if name not in pins:
            continue
        shapes = pins[name][2]
        if not any(shape[0] == layer and shape[1] - LOCATION_TOLERANCE_UM <= x <= shape[3] + LOCATION_TOLERANCE_UM
                   and shape[2] - LOCATION_TOLERANCE_UM <= y <= shape[4] + LOCATION_TOLERANCE_UM
                   for shape in shapes):
            problems.append(f"{name} on {layer} at {x:g} {y:g} is on no shape of the LEF pin")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--period", required=True, help="pixel clock period in ns")
    parser.add_argument("--lef", nargs="+", required=True, help="kit LEF files, technology first")
    parser.add_argument("--libs", nargs="+", required=True, help="cell and SRAM Liberty for the netlist")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    checks = [("abstract in the placer", lambda: check_abstract(args, args.work))]
    for corner in args.corners:
        checks.append((f"timing view {corner} in the timer", lambda corner=corner: check_timing_view(
            args, args.work, corner)))
    checks.append(("func constraints and parasitics on the netlist in the timer",
                   lambda: check_constraints(args, args.work, "func")))
    checks.append(("shift constraints on the netlist in the timer", lambda: check_constraints(args, args.work, "shift")))
    checks.append(("layout in KLayout", lambda: check_layout(args, args.work)))
    checks.append(("pin order against the abstract", lambda: check_pin_order(args, args.work)))

    passed = failed = 0
    for name, check in checks:
        try:
            problems = check()
        except Exception as error:
            problems = [f"{type(error).__name__}: {error}"]
        if problems:
            failed += 1
            print(f"FAIL {name}")
            for problem in problems[:10]:
                print(f"     {problem}")
            if len(problems) > 10:
                print(f"     and {len(problems) - 10} more")
        else:
            passed += 1
            print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
