include = "signoff/hdr_merge.limits.toml"
design = "design.json"

# Graded views of the kit
[vars]
kit = "build/kit"
build = "build/hdr_merge"

# Release 2.0 is the whole flow on rtl/: its synthesized netlist and final layout
[files]
synth = "$build/synth/hdr_merge.v"
def = "$build/final/hdr_merge.def"
gds = "$build/final/hdr_merge.gds"

# Modes
# The SDC picks its clocks, budgets and case analysis from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/hdr_merge.sdc"]
vars = { KIT_DIR = "$kit" }

[[mode]]
name = "shift"
sdc = ["constraints/hdr_merge.sdc"]
vars = { KIT_DIR = "$kit" }

# Corners
# Every corner reads the graded views that the kit step writes before synthesis, so that sign-off
# holds the layout to the same transition limits as the flow. The SRAMs have fast views at -55 C only, and
# these serve both fast corners.
[[corner]]
name = "slow_1p08V_125C"
lib = ["$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "slow_1p08V_125C_aged"
lib = ["$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

[[corner]]
name = "fast_1p32V_m40C_aged"
lib = ["$kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$kit/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$kit/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$kit/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib = { slow = "$kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$kit/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$kit/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$kit/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$kit/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$kit/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$kit/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after the first global placement"

# Crossings
[[crossing]]
scheme = "other"
from = ["pix_rst_n"]
modes = ["shift"]
reason = "in test mode the port drives every pix_clk reset directly, past the synchronizer, so that shifting its flops resets nothing"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop reset synchronizer u_pix_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.req", "u_cfg.snapshot_req"]
reason = "four-phase request levels from hclk, for the configuration and the status snapshot"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.config_ack", "u_cfg.reload_request", "u_cfg.snapshot_ack"]
gated_by = ["u_regs.clear_delay"]
reason = "four-phase acknowledge and reload request levels from pix_clk; their hclk stages are cleared by the registered copy of hresetn, which also clears the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.registers", "u_cfg.clear_sticky_held"]
to = ["u_cfg.shadow", "u_cfg.shadow_clear_sticky"]
reason = "configuration fields are held while req or ack is high and loaded into the shadow only on the synchronized request; at hresetn, req and the field clear come from one registered copy of the reset two hclk cycles apart, so the pixel side has seen req fall before the fields change"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.status_hold"]
to = ["u_cfg.status_copy"]
reason = "the status word is held from its capture until the fabric side has taken it on the synchronized acknowledge"

# Inputs that the AHB-Lite slave ignores
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst", "hprot", "hmastlock"]
reason = "only word transfers are supported, so the byte address bits are not read; a register slave answers sequential and non-sequential transfers alike, and burst type, protection and locking do not change its answer"

# Power and static IR drop over the workload's full-load window, from the first frame's start to the
# end of its last beat, which the bench prints; the whole run would average in its idle stretches
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Faults of the late-gain flag that the bench must catch
[[fault]]
patch = "tests/faults/gains_late_set_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gains_late_clear_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gains_late_repeat_fetch.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gains_late_stale_fetch.patch"
fails = "bench"

# Hand-off views
# make views_commit copies the small views into views/, and make signoff writes them again before it runs
[[rebuilt]]
committed = "views/hdr_merge_slow_1p08V_125C.lib"
built = "$build/views/hdr_merge_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/hdr_merge_slow_1p08V_125C_aged.lib"
built = "$build/views/hdr_merge_slow_1p08V_125C_aged.lib"

[[rebuilt]]
committed = "views/hdr_merge_typ_1p20V_25C.lib"
built = "$build/views/hdr_merge_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/hdr_merge_fast_1p32V_m40C.lib"
built = "$build/views/hdr_merge_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/hdr_merge_fast_1p32V_m40C_aged.lib"
built = "$build/views/hdr_merge_fast_1p32V_m40C_aged.lib"

[[rebuilt]]
committed = "views/hdr_merge.lef"
built = "$build/views/hdr_merge.lef"

[[rebuilt]]
committed = "views/hdr_merge_func.sdc"
built = "$build/views/hdr_merge_func.sdc"

[[rebuilt]]
committed = "views/hdr_merge_shift.sdc"
built = "$build/views/hdr_merge_shift.sdc"

[[rebuilt]]
committed = "views/hdr_merge.pins"
built = "$build/views/hdr_merge.pins"
