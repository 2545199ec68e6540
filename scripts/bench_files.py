#!/usr/bin/env python3
"""Writes the simulator file list of the testbench from design.json: RTL, models, bench."""

import json
import os
import sys

design = json.load(open("design.json"))
sram_views = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")

lines = ["-DFUNCTIONAL"]
lines += design["files"]

# Kit cells and SRAMs behind the wrappers
lines.append("tb/models/sg13g2_slgcp_1.sv")
for macro in design["macros"]:
    lines.append(os.path.join(sram_views, macro + ".v"))
lines.append(os.path.join(sram_views, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
lines.append(os.path.join(sram_views, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))

lines += design["bench"]["files"]

# The root-gate check reaches inside the design, which sign-off's bench may not, so it joins only here
lines.append("tb/root_gate_checker.sv")
sys.stdout.write("\n".join(lines) + "\n")
