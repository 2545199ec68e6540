#!/usr/bin/env python3
"""The graded views only ever tighten the kit, and stay within the Grade 2 limits."""

import argparse
import importlib.util
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
spec = importlib.util.spec_from_file_location("grade_kit", ROOT / "scripts" / "grade_kit.py")
grade_kit = importlib.util.module_from_spec(spec)
spec.loader.exec_module(grade_kit)

TOLERANCE = 1e-9
LIMIT_NAMES = ("max_transition", "default_max_transition")


def shape(group):
    """Group heads and statements in order, leaving out transition limits."""
    found = []
    for item in group.items:
        if isinstance(item, grade_kit.Group):
            found.append(("{", grade_kit.significant(item.head)))
            found.extend(shape(item))
            found.append(("}", ""))
        elif item.name not in LIMIT_NAMES:
            text = grade_kit.significant(item.raw)
            if text:
                found.append((";", re.sub(r"\s+", " ", text)))
    return found


def unstated_pins(root):
    """Pins that state no limit of their own nor through their bus."""
    library = grade_kit.library_of(root)
    missing = []
    for cell in library.groups("cell"):
        for pin, outer in grade_kit.pin_groups(cell):
            if grade_kit.pin_direction(pin, outer) not in ("input", "output", "inout"):
                continue
            holders = [group for group in (pin, outer) if group is not None]
            if all(group.attribute("max_transition") is None for group in holders):
                missing.append(f"{cell.name}/{pin.name}")
    return missing


def check_liberty(kit_path, graded_path):
    """Failures of one graded Liberty file against its kit original."""
    if not graded_path.exists():
        return [f"{graded_path} is missing"]
    kit = grade_kit.parse_liberty(kit_path.read_text())
    graded_text = graded_path.read_text()
    graded = grade_kit.parse_liberty(graded_text)
    failures = []

    kit_unit = grade_kit.library_of(kit).attribute("time_unit").value
    graded_unit = grade_kit.library_of(graded).attribute("time_unit").value
    if kit_unit != graded_unit:
        failures.append(f"time_unit {graded_unit} differs from the kit's {kit_unit}")

    kit_limits, kit_default = grade_kit.effective_limits(kit)
    graded_limits, graded_default = grade_kit.effective_limits(graded)

    if graded_default is None:
        failures.append("no default_max_transition")
    else:
        if kit_default is not None and graded_default > kit_default + TOLERANCE:
            failures.append(f"default {graded_default:g} ns over the kit's {kit_default:g} ns")
        if graded_default > grade_kit.DATA_LIMIT_NS + TOLERANCE:
            failures.append(f"default {graded_default:g} ns over {grade_kit.DATA_LIMIT_NS} ns")

    for key, (kit_limit, kit_clock) in sorted(kit_limits.items()):
        name = "/".join(key)
        if key not in graded_limits:
            failures.append(f"{name} is missing")
            continue
        limit, clock = graded_limits[key]
        cap = grade_kit.CLOCK_LIMIT_NS if kit_clock else grade_kit.DATA_LIMIT_NS
        if clock != kit_clock:
            failures.append(f"{name} changed its clock flag")
        if limit is None:
            failures.append(f"{name} has no limit")
            continue
        if kit_limit is not None and limit > kit_limit + TOLERANCE:
            failures.append(f"{name} {limit:g} ns over the kit's {kit_limit:g} ns")
        if limit > cap + TOLERANCE:
            failures.append(f"{name} {limit:g} ns over {cap:g} ns")
    for key in sorted(set(graded_limits) - set(kit_limits)):
        failures.append(f"{'/'.join(key)} is not in the kit")

    failures.extend(f"{name} states no limit" for name in unstated_pins(graded))

    # Read with plain text matching too, apart from the parser
    scale = grade_kit.time_scale_ns(grade_kit.library_of(graded))
    for match in re.finditer(r'max_transition\s*:\s*"?\s*([-+0-9.eE]+)', graded_text):
        if float(match.group(1)) * scale > grade_kit.DATA_LIMIT_NS + TOLERANCE:
            failures.append(f"'{match.group(0)}' over {grade_kit.DATA_LIMIT_NS} ns")

    if shape(kit) != shape(graded):
        failures.append("content other than transition limits differs from the kit")
    return failures


def values_numbers(statement):
    quoted = "".join(re.findall(r'"[^"]*"', statement.raw))
    return [float(number) for number in re.findall(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?", quoted)]


def compare_aged(graded, aged, in_delay_table, name, counts):
    """Failures where the aged group is not the graded one with its delay values times the aging factor."""
    graded_items = [item for item in graded.items
                    if isinstance(item, grade_kit.Group) or grade_kit.significant(item.raw)]
    aged_items = [item for item in aged.items
                  if isinstance(item, grade_kit.Group) or grade_kit.significant(item.raw)]
    if len(graded_items) != len(aged_items):
        return [f"{name}: {len(aged_items)} items, graded has {len(graded_items)}"]
    failures = []
    for graded_item, aged_item in zip(graded_items, aged_items):
        if isinstance(graded_item, grade_kit.Group) != isinstance(aged_item, grade_kit.Group):
            failures.append(f"{name}: a group and a statement stand in the same place")
        elif isinstance(graded_item, grade_kit.Group):
            if (graded_item.kind, graded_item.name) != (aged_item.kind, aged_item.name):
                failures.append(f"{name}: {aged_item.kind} {aged_item.name} in place of "
                                f"{graded_item.kind} {graded_item.name}")
                continue
            delay_table = graded.kind == "timing" and graded_item.kind in grade_kit.DELAY_TABLES
            failures.extend(compare_aged(graded_item, aged_item, delay_table,
                                         f"{name}/{graded_item.kind}({graded_item.name})", counts))
        elif in_delay_table and grade_kit.is_values(graded_item):
            expected = [value * grade_kit.AGING_LATE for value in values_numbers(graded_item)]
            found = values_numbers(aged_item)
            counts["tables"] += 1
            if len(found) != len(expected):
                failures.append(f"{name}: {len(found)} values, graded has {len(expected)}")
            elif any(abs(value - want) > 1e-9 * max(1.0, abs(want)) for value, want in zip(found, expected)):
                value, want = next((value, want) for value, want in zip(found, expected)
                                   if abs(value - want) > 1e-9 * max(1.0, abs(want)))
                failures.append(f"{name}: {value:g} where the graded value times {grade_kit.AGING_LATE} is {want:g}")
        else:
            graded_text = re.sub(r"\s+", " ", grade_kit.significant(graded_item.raw))
            aged_text = re.sub(r"\s+", " ", grade_kit.significant(aged_item.raw))
            if graded_text != aged_text:
                failures.append(f"{name}: '{aged_text[:60]}' differs from the graded '{graded_text[:60]}'")
    return failures


def check_aged_liberty(kit_path, graded_path, aged_path):
    """Failures of one aged copy against its graded file and the kit."""
    if not aged_path.exists():
        return [f"{aged_path} is missing"]
    aged_text = aged_path.read_text()
    graded_library = grade_kit.library_of(grade_kit.parse_liberty(graded_path.read_text()))
    aged_root = grade_kit.parse_liberty(aged_text)
    aged_library = grade_kit.library_of(aged_root)
    failures = []

    if not re.search(rf"/\*[^*]*grade_kit\.py[^*]*times {re.escape(str(grade_kit.AGING_LATE))}", aged_library.head):
        failures.append("no note above the library of what wrote the copy and by what factor")
    if aged_library.name != graded_library.name + "_aged":
        failures.append(f"library {aged_library.name}, expected {graded_library.name}_aged")

    kit_limits, kit_default = grade_kit.effective_limits(grade_kit.parse_liberty(kit_path.read_text()))
    aged_limits, aged_default = grade_kit.effective_limits(aged_root)
    if aged_default is None or (kit_default is not None and aged_default > kit_default + TOLERANCE):
        failures.append(f"default limit {aged_default} looser than the kit's {kit_default}")
    for key, (kit_limit, kit_clock) in sorted(kit_limits.items()):
        limit = aged_limits.get(key, (None, kit_clock))[0]
        cap = grade_kit.CLOCK_LIMIT_NS if kit_clock else grade_kit.DATA_LIMIT_NS
        name = "/".join(key)
        if limit is None:
            failures.append(f"{name} has no limit")
            continue
        if kit_limit is not None and limit > kit_limit + TOLERANCE:
            failures.append(f"{name} {limit:g} ns over the kit's {kit_limit:g} ns")
        if limit > cap + TOLERANCE:
            failures.append(f"{name} {limit:g} ns over {cap:g} ns")

    counts = {"tables": 0}
    failures.extend(compare_aged(graded_library, aged_library, False, aged_library.name, counts))
    if counts["tables"] == 0:
        failures.append("no delay table found")
    return failures


def check_derate(path):
    if not path.exists():
        return [f"{path} is missing"]
    text = path.read_text()
    failures = []
    late = re.findall(r"set_timing_derate\s+-late\s+-cell_delay\s+([\d.]+)", text)
    expected = grade_kit.OCV_LATE * grade_kit.AGING_LATE
    if len(late) != 1:
        failures.append("expected one late cell derate")
    elif float(late[0]) < expected - 1e-6:
        failures.append(f"late cell derate {late[0]} under {expected:.4f}")
    for value in re.findall(r"set_timing_derate\s+-early\s+\S*\s*([\d.]+)", text):
        if float(value) > 0.95:
            failures.append(f"early derate {value} above 0.95")
    return failures


def check_clock_rule(path, lef_path):
    if not path.exists():
        return [f"{path} is missing"]
    text = path.read_text()
    lef_text = lef_path.read_text()
    failures = []
    for option in ("width", "spacing"):
        match = re.search(rf"-{option}\s+\{{([^}}]*)\}}", text)
        if not match:
            failures.append(f"no -{option} list")
            continue
        values = dict(zip(match.group(1).split()[0::2], map(float, match.group(1).split()[1::2])))
        for layer in grade_kit.CLOCK_TRUNK_LAYERS:
            width, spacing = grade_kit.layer_rules(lef_text, layer)
            minimum = 2 * (width if option == "width" else spacing)
            if values.get(layer, 0.0) < minimum - 1e-6:
                failures.append(f"{layer} {option} {values.get(layer)} under twice the kit's ({minimum:g})")
    if not re.search(rf"create_ndr\s+-name\s+{grade_kit.CLOCK_RULE}\b", text):
        failures.append(f"no create_ndr for {grade_kit.CLOCK_RULE}")
    return failures


def check_timer_reads(paths):
    """OpenSTA reads every graded file without a warning or an error."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        for path in paths:
            script.write(f"read_liberty {path}\n")
        script.write("exit\n")
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return [f"sta did not run: {error}"]
    finally:
        os.unlink(script.name)
    lines = [line for line in (result.stdout + result.stderr).splitlines()
             if re.search(r"error|warning", line, re.I)]
    if result.returncode != 0:
        lines.append(f"sta exited {result.returncode}")
    return lines


def loosen(kit_dir, work_dir):
    """A copy of the graded views with the SRAM write enable limit raised to 0.8 ns (the kit has 0.5952)."""
    shutil.copytree(kit_dir, work_dir, dirs_exist_ok=True)
    path = work_dir / "lib" / "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
    root = grade_kit.parse_liberty(path.read_text())
    cell = grade_kit.library_of(root).groups("cell")[0]
    pin = next(group for group in cell.groups("pin") if group.name == "A_WEN")
    statement = pin.attribute("max_transition")
    statement.raw = re.sub(r'("?)[-+0-9.eE]+("?\s*;)', r"\g<1>0.8\2", statement.raw, count=1)
    path.write_text(grade_kit.emit_liberty(root))
    print(f"loosened {path.name} A_WEN to 0.8 ns")
    return work_dir


def misage(kit_dir, work_dir):
    """A copy with one aged delay table scaled by 1.05 and one aged SRAM limit raised to 0.8 ns."""
    shutil.copytree(kit_dir, work_dir, dirs_exist_ok=True)
    path = work_dir / "lib" / "sg13g2_stdcell_slow_1p08V_125C_aged.lib"
    root = grade_kit.parse_liberty(path.read_text())
    table = grade_kit.delay_tables(grade_kit.library_of(root))[0]
    statement = next(item for item in table.items
                     if isinstance(item, grade_kit.Statement) and grade_kit.is_values(item))
    statement.raw = re.sub(r'"[^"]*"', lambda match: grade_kit.scale_numbers(match.group(0), 1.05 / 1.06),
                           statement.raw)
    path.write_text(grade_kit.emit_liberty(root))
    print(f"scaled the first delay table of {path.name} by 1.05 in place of 1.06")

    path = work_dir / "lib" / "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C_aged.lib"
    root = grade_kit.parse_liberty(path.read_text())
    cell = grade_kit.library_of(root).groups("cell")[0]
    pin = next(group for group in cell.groups("pin") if group.name == "A_WEN")
    statement = pin.attribute("max_transition")
    statement.raw = re.sub(r'("?)[-+0-9.eE]+("?\s*;)', r"\g<1>0.8\2", statement.raw, count=1)
    path.write_text(grade_kit.emit_liberty(root))
    print(f"raised A_WEN of {path.name} to 0.8 ns")
    return work_dir


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kit", nargs="?", type=Path, default=ROOT / "build" / "kit")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--loosen", action="store_true",
                        help="run on a copy with one SRAM limit loosened, which must fail")
    parser.add_argument("--misage", action="store_true",
                        help="run on a copy with one aged table and one aged limit wrong, which must fail")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as scratch:
        kit_dir = args.kit
        if args.loosen:
            kit_dir = loosen(args.kit, Path(scratch))
        elif args.misage:
            kit_dir = misage(args.kit, Path(scratch))
        checks = []
        kit_paths = {source.name: source for source in grade_kit.kit_files(args.pdk_root)}
        for source in kit_paths.values():
            graded = kit_dir / "lib" / source.name
            checks.append((source.name, lambda source=source, graded=graded: check_liberty(source, graded)))
        for graded_name, aged_name in grade_kit.aged_files():
            checks.append((aged_name, lambda kit=kit_paths[graded_name], graded=kit_dir / "lib" / graded_name,
                           aged=kit_dir / "lib" / aged_name: check_aged_liberty(kit, graded, aged)))
        checks.append(("aged_derate.tcl", lambda: check_derate(kit_dir / "aged_derate.tcl")))
        checks.append(("clock_ndr.tcl", lambda: check_clock_rule(kit_dir / "clock_ndr.tcl",
                                                                 grade_kit.tech_lef(args.pdk_root))))
        libraries = [kit_dir / "lib" / source.name for source in grade_kit.kit_files(args.pdk_root)]
        libraries += [kit_dir / "lib" / aged_name for _, aged_name in grade_kit.aged_files()]
        checks.append(("timer reads the graded Liberty", lambda: check_timer_reads(libraries)))

        passed = failed = 0
        for name, check in checks:
            try:
                failures = check()
            except Exception as error:
                failures = [f"{type(error).__name__}: {error}"]
            if failures:
                failed += 1
                print(f"FAIL {name}")
                for failure in failures[:10]:
                    print(f"     {failure}")
                if len(failures) > 10:
                    print(f"     and {len(failures) - 10} more")
            else:
                passed += 1
                print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
