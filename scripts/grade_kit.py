#!/usr/bin/env python3
"""Grade 2 views of the installed IHP SG13G2 kit, written under one output folder."""

import argparse
import os
import re
import sys
from pathlib import Path

DATA_LIMIT_NS = 0.8
CLOCK_LIMIT_NS = 0.4
OCV_LATE = 1.05
AGING_LATE = 1.06

STDCELL_CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SRAM_CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m55C"]
SRAMS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
]

# Graded views that the aged corners read, and the delay tables that aging scales
AGED_STDCELL_CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
AGED_SRAM_CORNERS = ["slow_1p08V_125C", "fast_1p32V_m55C"]
DELAY_TABLES = ("cell_rise", "cell_fall")
UNSCALED_DELAY_FORMS = ("rise_propagation", "fall_propagation", "intrinsic_rise", "intrinsic_fall")

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CLOCK_TRUNK_LAYERS = ["Metal4", "Metal5"]
CLOCK_RULE = "clock_2w2s"

TIME_UNITS_NS = {"1ns": 1.0, "100ps": 0.1, "10ps": 0.01, "1ps": 0.001}
CLOCK_FLAGS = ("clock", "clock_gate_clock_pin", "clock_gate_out_pin")
PIN_GROUPS = ("pin", "bus", "bundle")


def kit_files(pdk_root):
    """Pairs of (kit Liberty, name of its graded copy)."""
    ref = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    files = []
    for corner in STDCELL_CORNERS:
        files.append(ref / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{corner}.lib")
    for macro in SRAMS:
        for corner in SRAM_CORNERS:
            files.append(ref / "sg13g2_sram" / "lib" / f"{macro}_{corner}.lib")
    return files


def aged_files():
    """Pairs of (graded Liberty name, name of its aged copy)."""
    names = [f"sg13g2_stdcell_{corner}.lib" for corner in AGED_STDCELL_CORNERS]
    names += [f"{macro}_{corner}.lib" for macro in SRAMS for corner in AGED_SRAM_CORNERS]
    return [(name, name[:-len(".lib")] + "_aged.lib") for name in names]


def tech_lef(pdk_root):
    return Path(pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"


# Liberty reading

class Group:
    def __init__(self, head, parent):
        self.head = head
        self.parent = parent
        self.items = []
        match = re.match(r"(\w+)\s*\((.*)\)\s*\{$", significant(head), re.S)
        self.kind = match.group(1) if match else ""
        self.name = match.group(2).strip().strip('"') if match else ""

    def groups(self, *kinds):
        return [item for item in self.items if isinstance(item, Group) and item.kind in kinds]

    def attribute(self, name):
        """The last statement that sets this simple attribute, or None."""
        found = None
        for item in self.items:
            if isinstance(item, Statement) and item.name == name:
                found = item
        return found

    def text(self):
        return self.head + "".join(item.text() for item in self.items) + "}"


class Statement:
    def __init__(self, raw):
        self.raw = raw

    def _parts(self):
        match = re.match(r"(\w+)\s*:\s*(.*?)\s*;?\s*$", significant(self.raw), re.S)
        return (match.group(1), match.group(2).strip().strip('"').strip()) if match else ("", "")

    @property
    def name(self):
        return self._parts()[0]

    @property
    def value(self):
        return self._parts()[1]

    def text(self):
        return self.raw


def significant(text):
    """The text without comments, line continuations and surrounding blanks."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return text.strip()


def complete_attribute(text):
    """True where a chunk that ends at a newline is a whole attribute without its semicolon."""
    body = significant(text)
    if not body or body.endswith(("\\", ",", ":")):
        return False
    if body.count("(") != body.count(")") or body.count('"') % 2:
        return False
    return bool(re.match(r"\w+\s*(:\s*\S|\(.*\)$)", body, re.S))


def parse_liberty(text):
    """A tree of groups and statements that gives the text back exactly."""
    root = Group("", None)
    current = root
    start = 0
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == '"':
            index += 1
            while index < length and text[index] != '"':
                index += 2 if text[index] == "\\" else 1
        elif text.startswith("/*", index):
            end = text.find("*/", index + 2)
            if end < 0:
                raise ValueError("comment never closed")
            index = end + 1
        elif char == "{":
            group = Group(text[start:index + 1], current)
            current.items.append(group)
            current = group
            start = index + 1
        elif char == "}":
            if text[start:index]:
                current.items.append(Statement(text[start:index]))
            if current.parent is None:
                raise ValueError(f"unbalanced brace at character {index}")
            current = current.parent
            start = index + 1
        elif char == ";":
            current.items.append(Statement(text[start:index + 1]))
            start = index + 1
        elif char == "\n" and complete_attribute(text[start:index]):
            following = text[index:].lstrip()
            if not following.startswith("{"):
                current.items.append(Statement(text[start:index]))
                start = index
        index += 1
    if current is not root:
        raise ValueError("group never closed")
    if text[start:]:
        root.items.append(Statement(text[start:]))
    return root


def emit_liberty(root):
    return "".join(item.text() for item in root.items)


def library_of(root):
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise ValueError("expected exactly one library group")
    return libraries[0]


def time_scale_ns(library):
    """How many ns one time unit of the library is."""
    unit = library.attribute("time_unit")
    if unit is None:
        raise ValueError("library states no time_unit")
    key = unit.value.replace(" ", "")
    if key not in TIME_UNITS_NS:
        raise ValueError(f"unknown time_unit {unit.value}")
    return TIME_UNITS_NS[key]


def is_true(statement):
    return statement is not None and statement.value.lower() == "true"


def pin_groups(cell):
    """Every pin, bus and bundle group of a cell with its enclosing bus or bundle (None at cell level)."""
    found = []
    for group in cell.groups(*PIN_GROUPS):
        found.append((group, None))
        for inner in group.groups("pin"):
            found.append((inner, group))
    return found


def pin_direction(pin, outer):
    for group in (pin, outer):
        if group is not None and group.attribute("direction") is not None:
            return group.attribute("direction").value
    return ""


def pin_is_clock(pin, outer):
    for group in (pin, outer):
        if group is not None and any(is_true(group.attribute(flag)) for flag in CLOCK_FLAGS):
            return True
    return False


def number(statement):
    return float(statement.value)


def effective_limits(root):
    """{(cell, pin): (limit in ns, clock pin)} as a tool reads it, and the library default in ns."""
    library = library_of(root)
    scale = time_scale_ns(library)
    default = library.attribute("default_max_transition")
    default_ns = number(default) * scale if default is not None else None
    limits = {}
    for cell in library.groups("cell"):
        cell_limit = cell.attribute("max_transition")
        for pin, outer in pin_groups(cell):
            if pin_direction(pin, outer) not in ("input", "output", "inout"):
                continue
            limit = None
            for holder in (pin, outer):
                if holder is not None and holder.attribute("max_transition") is not None:
                    limit = number(holder.attribute("max_transition")) * scale
                    break
            if limit is None and cell_limit is not None:
                limit = number(cell_limit) * scale
            if limit is None:
                limit = default_ns
            limits[(cell.name, pin.name)] = (limit, pin_is_clock(pin, outer))
    return limits, default_ns


# Grading

def format_limit(value):
    return f"{value:.6g}"


def tighten(group, cap, inherited, counts, attribute="max_transition"):
    """Give the group its own limit of at most cap; never raise what the kit states."""
    statement = group.attribute(attribute)
    if statement is not None:
        if number(statement) > cap:
            statement.raw = re.sub(rf'({attribute}\s*:\s*"?)\s*[-+0-9.eE]+',
                                   lambda match: match.group(1) + format_limit(cap), statement.raw)
            counts["tightened"] += 1
        else:
            counts["kept"] += 1
        return min(number(statement), cap)
    value = cap if inherited is None else min(inherited, cap)
    first = group.items[0].raw if group.items and isinstance(group.items[0], Statement) else ""
    indent = re.match(r"\s*\n([ \t]*)", first)
    if indent:
        spacing = indent.group(1)
    else:
        head_line = group.head.rsplit("\n", 1)[-1]
        spacing = re.match(r"[ \t]*", head_line).group(0) + "  "
    group.items.insert(0, Statement(f"\n{spacing}{attribute} : {format_limit(value)} ;"))
    counts["added"] += 1
    return value


def grade_liberty(text):
    """The graded text and a count of what changed."""
    root = parse_liberty(text)
    if emit_liberty(root) != text:
        raise ValueError("the reader does not give the file back unchanged")
    library = library_of(root)
    scale = time_scale_ns(library)
    data_cap = DATA_LIMIT_NS / scale
    clock_cap = CLOCK_LIMIT_NS / scale
    counts = {"tightened": 0, "added": 0, "kept": 0}

    default = library.attribute("default_max_transition")
    if default is None:
        library.items.insert(0, Statement(f"\n  default_max_transition : {format_limit(data_cap)} ;"))
        default_value = data_cap
        counts["added"] += 1
    else:
        default_value = tighten(library, data_cap, None, counts, "default_max_transition")

    for cell in library.groups("cell"):
        cell_level = None
        if cell.attribute("max_transition") is not None:
            cell_level = tighten(cell, data_cap, None, counts)
        for pin, outer in pin_groups(cell):
            if pin_direction(pin, outer) not in ("input", "output", "inout"):
                continue
            cap = clock_cap if pin_is_clock(pin, outer) else data_cap
            inherited = default_value if cell_level is None else cell_level
            if outer is not None and outer.attribute("max_transition") is not None:
                inherited = number(outer.attribute("max_transition"))
            tighten(pin, cap, inherited, counts)
    return emit_liberty(root), counts


# Aging

def scale_numbers(text, factor):
    return re.sub(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?",
                  lambda match: f"{float(match.group(0)) * factor:.10g}", text)


def is_values(statement):
    return re.match(r"values\s*\(", significant(statement.raw)) is not None


def delay_tables(group):
    """Every cell_rise and cell_fall group below a timing group."""
    found = []
    for item in group.items:
        if isinstance(item, Group):
            if item.kind in UNSCALED_DELAY_FORMS:
                raise ValueError(f"{item.kind} in {group.kind} {group.name} is a delay form that aging does not scale")
            if item.kind in DELAY_TABLES and group.kind == "timing":
                found.append(item)
            else:
                found.extend(delay_tables(item))
        elif item.name in UNSCALED_DELAY_FORMS:
            raise ValueError(f"{item.name} in {group.kind} {group.name} is a delay form that aging does not scale")
    return found


def age_liberty(text, graded_name):
    """The aged copy of a graded file and the number of tables scaled."""
    root = parse_liberty(text)
    library = library_of(root)
    tables = delay_tables(library)
    for table in tables:
        for item in table.items:
            if isinstance(item, Statement) and is_values(item):
                item.raw = re.sub(r'"[^"]*"', lambda match: scale_numbers(match.group(0), AGING_LATE), item.raw)

    # Own library name and a note above the library group, below the kit's licence
    head_match = list(re.finditer(r"library\s*\(\s*\"?([^\"\s)]+)", library.head))[-1]
    note = (f"/* Aged copy of {graded_name}, written by scripts/grade_kit.py.\n"
            f"   Every cell_rise and cell_fall table holds the graded values times {AGING_LATE}, the Grade 2\n"
            f"   aging of late cell delays. Timing checks, transitions and limits are as graded. */\n")
    library.head = (library.head[:head_match.start()] + note + library.head[head_match.start():head_match.end()]
                    + "_aged" + library.head[head_match.end():])
    return emit_liberty(root), len(tables)


# Technology rules

def layer_rules(lef_text, layer):
    """Minimum width and spacing of a routing layer in um."""
    match = re.search(rf"^LAYER\s+{layer}\s*$(.*?)^END\s+{layer}\s*$", lef_text, re.M | re.S)
    if not match:
        raise ValueError(f"layer {layer} not in the technology LEF")
    body = match.group(1)
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
    spacing = re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
    if spacing:
        minimum_spacing = min(float(value) for value in spacing)
    else:
        table = re.search(r"SPACINGTABLE.*?^\s*WIDTH\s+[\d.]+\s+([\d.]+)", body, re.M | re.S)
        if not table:
            raise ValueError(f"no spacing rule on {layer}")
        minimum_spacing = float(table.group(1))
    if not width:
        raise ValueError(f"no width on {layer}")
    return float(width.group(1)), minimum_spacing


def clock_rule_tcl(lef_text):
    widths = []
    spacings = []
    for layer in ROUTING_LAYERS:
        width, spacing = layer_rules(lef_text, layer)
        factor = 2 if layer in CLOCK_TRUNK_LAYERS else 1
        widths.append(f"{layer} {round(width * factor, 3):g}")
        spacings.append(f"{layer} {round(spacing * factor, 3):g}")
    return (
        "# Grade 2 clock routing rule, doubled on the trunk layers\n"
        f"create_ndr -name {CLOCK_RULE} \\\n"
        f"  -width {{{' '.join(widths)}}} \\\n"
        f"  -spacing {{{' '.join(spacings)}}}\n"
    )


def aged_derate_tcl():
    late = round(OCV_LATE * AGING_LATE, 4)
    return (
        f"# Grade 2 end of life: {OCV_LATE} OCV times {AGING_LATE} aging on late cell delays\n"
        f"set_timing_derate -late -cell_delay {late:g}\n"
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder for the graded views")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    lib_dir = args.out / "lib"
    lib_dir.mkdir(parents=True, exist_ok=True)
    for source in kit_files(args.pdk_root):
        text = source.read_text()
        graded, counts = grade_liberty(text)
        (lib_dir / source.name).write_text(graded)
        print(f"{source.name}: {counts['tightened']} tightened, {counts['added']} added, "
              f"{counts['kept']} kept")

    for graded_name, aged_name in aged_files():
        aged, count = age_liberty((lib_dir / graded_name).read_text(), graded_name)
        (lib_dir / aged_name).write_text(aged)
        print(f"{aged_name}: {count} delay tables aged")

    lef_text = tech_lef(args.pdk_root).read_text()
    (args.out / "clock_ndr.tcl").write_text(clock_rule_tcl(lef_text))
    (args.out / "aged_derate.tcl").write_text(aged_derate_tcl())
    print(f"wrote {lib_dir}, {args.out / 'clock_ndr.tcl'}, {args.out / 'aged_derate.tcl'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
