# HDR merge engine: graded kit, synthesis and layout

DESIGN := hdr_merge
BUILD := build/$(DESIGN)
KIT := build/kit
THREADS := 4

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

# Sources
# rtl/ holds release 2.0's RTL, frozen at the release 1.2 design, and the whole layout flow runs on it
DESIGN_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES := $(DESIGN_RTL_FILES)
SDC_FILE ?= constraints/hdr_merge.sdc

# Pixel clock period of the bench runs, the views and the 115 MHz timing, from the design description
PIX_PERIOD_NS ?= $(shell python3 -c 'import json; print("%.2f" % json.load(open("design.json"))["clocks"][0]["period_ns"])')
SDC_SOURCES ?= $(wildcard constraints/*)

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist
MACRO_LEFS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SLOW_LIBS := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT)/lib/$(macro)_slow_1p08V_125C.lib)
KIT_FILES := $(SLOW_LIBS) $(KIT)/aged_derate.tcl $(KIT)/clock_ndr.tcl

# Synthesis settings
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold
CLOCK_GATE_CELL := sg13g2_slgcp_1

# Layout stages in order; each reads the database of the one before
LAYOUT_STAGES := floorplan scan_swap pdn place_global spares scan_stitch place_detail
FLOW_SHARED := flow/settings.tcl flow/common.tcl tools/tools.mk $(LAYOUT_HOOK_FILES)

export DESIGN THREADS SDC_FILE PLATFORM_DIR TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS SYNTH_NETLIST
export BUILD_DIR := $(BUILD)
export KIT_DIR := $(KIT)
export TMPDIR := /tmp

# A stage reruns when the content of its inputs changes: the stamp is rewritten only then.
define content_stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A constraint that matches nothing fails the stage that read it
unmatched_constraints = ! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1)

.PHONY: all kit synth picture check_floorplan equiv equiv_layout early check bench_four_state signoff test_model test_kit signoff_ci tool_versions clean FORCE \
  $(LAYOUT_STAGES)
all: place_detail

# Kit grading
$(KIT)/inputs.sha256: scripts/grade_kit.py FORCE
	$(content_stamp)

$(KIT)/graded: $(KIT)/inputs.sha256
	python3 scripts/grade_kit.py $(KIT)
	touch $@

$(KIT_FILES): $(KIT)/graded ;

kit: $(KIT)/graded

# Synthesis
# The constraints are read without a mode, as in layout: scan_en stays free and test_mode off.
$(BUILD)/synth/inputs.sha256: $(RTL_FILES) $(SDC_SOURCES) $(KIT_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)

$(SYNTH_NETLIST): export SYNTH_LIBS = $(SLOW_LIBS)
$(SYNTH_NETLIST): export SYNTH_REPORTS = $(BUILD)/synth/reports
$(SYNTH_NETLIST): export SYNTH_STAGES = $(BUILD)/synth/stages
$(SYNTH_NETLIST): export SYNTH_DONT_USE := $(SYNTH_DONT_USE)
$(SYNTH_NETLIST): export CLOCK_GATE_CELL := $(CLOCK_GATE_CELL)
$(SYNTH_NETLIST): export RTL_FILES := $(RTL_FILES)
$(SYNTH_NETLIST): export SDC_DIR := /opt/signoff
$(SYNTH_NETLIST): export SIGNOFF_CORNER := slow_1p08V_125C_aged
$(SYNTH_NETLIST): export SDC_SYNTHESIS := 1
$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages
	$(call synthesize,$(BUILD)/synth/synth.log)

synth: $(SYNTH_NETLIST)

# Layout
# $(call layout_stage,STAGE,INPUT,PREVIOUS): a stage, the file whose content it follows, the stage before it
# A stage follows the database of the one before, not its DEF, which leaves out the cells held from repair.
define layout_stage
$(BUILD)/$(1)/inputs.sha256: $(2) flow/$(1).tcl $(FLOW_SHARED) $(SDC_SOURCES) $(KIT_FILES) FORCE
	$$(content_stamp)

$(BUILD)/$(1)/$(DESIGN).odb: export STAGE := $(1)
$(BUILD)/$(1)/$(DESIGN).odb: export PREVIOUS := $(3)
$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha256
	$$(call run_layout,flow/$(1).tcl,$(BUILD)/$(1)/$(1).log)
	$$(call unmatched_constraints,$(BUILD)/$(1)/$(1).log)

$(BUILD)/$(1)/$(DESIGN).def: $(BUILD)/$(1)/$(DESIGN).odb ;

$(1): $(BUILD)/$(1)/$(DESIGN).odb
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST),synth))
$(eval $(call layout_stage,scan_swap,$(BUILD)/floorplan/$(DESIGN).odb,floorplan))
$(eval $(call layout_stage,pdn,$(BUILD)/scan_swap/$(DESIGN).odb,scan_swap))
$(eval $(call layout_stage,place_global,$(BUILD)/pdn/$(DESIGN).odb,pdn))
$(eval $(call layout_stage,spares,$(BUILD)/place_global/$(DESIGN).odb,place_global))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/spares/$(DESIGN).odb,spares))
$(eval $(call layout_stage,place_detail,$(BUILD)/scan_stitch/$(DESIGN).odb,scan_stitch))

# Placement times the constraints at release 2.0's target (see the constraints' synthesis branch)
$(foreach stage,$(LAYOUT_STAGES),$(BUILD)/$(stage)/$(DESIGN).odb): export SDC_PLACEMENT := 1

# The layout picture comes from OpenROAD's viewer, since the router draws none
$(BUILD)/picture/inputs.sha256: $(BUILD)/place_detail/$(DESIGN).def flow/picture.tcl FORCE
	$(content_stamp)

$(BUILD)/picture/$(DESIGN).png: $(BUILD)/picture/inputs.sha256
	QT_QPA_PLATFORM=offscreen STAGE=place_detail PICTURE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture/picture.log 2>&1

# Unit colours are highlight groups, which exist only with the GUI running (offscreen here)
$(BUILD)/picture/units_inputs.sha256: $(BUILD)/place_detail/$(DESIGN).def flow/picture_units.tcl FORCE
	$(content_stamp)

$(BUILD)/picture/$(DESIGN)_units.png: $(BUILD)/picture/units_inputs.sha256
	QT_QPA_PLATFORM=offscreen STAGE=place_detail PICTURE=$@ \
	  openroad -gui -no_init -no_splash -exit flow/picture_units.tcl > $(BUILD)/picture/picture_units.log 2>&1

place_detail: $(BUILD)/picture/$(DESIGN).png
picture: $(BUILD)/picture/$(DESIGN).png $(BUILD)/picture/$(DESIGN)_units.png

# Floorplan and scan targets, held against the placed design
# CI holds the stitched placement to them, and make signoff the final layout, whose chains also
# pass the hold buffers of the repair step.
PLACED ?= $(BUILD)/scan_stitch/$(DESIGN).def

check_floorplan: $(PLACED)
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --start $(BUILD)/pdn/$(DESIGN).def --placed $(PLACED) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --pending signoff/pending

# Equivalence of the stitched netlist and the RTL
# The equivalence checker proves a synthesized or placed netlist of this block in about a minute,
# and left a routed one undecided after 25 minutes, so sign-off's own equivalence check takes the
# routed netlist. Scan is held off, and the scan outputs, which the RTL ties low until the chains
# are stitched, are left out of both. The reference is written from the RTL alone, so that no
# synthesis result enters it.
EQUIV_CLOCKS := $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')
EQUIV_CONSTANTS := scan_en=0
EQUIV_REMOVED_PORTS := scan_out
EQUIV_BUDGET_S := 900

$(BUILD)/equiv/reference/inputs.sha256: $(RTL_FILES) $(SLOW_LIBS) tools/tools.mk FORCE
	$(content_stamp)

$(BUILD)/equiv/reference/$(DESIGN).v: $(BUILD)/equiv/reference/inputs.sha256
	$(call write_reference,$@,$(EQUIV_REMOVED_PORTS),$(@D)/reference.log)

equiv: scan_stitch $(BUILD)/equiv/reference/$(DESIGN).v
	$(call equiv_job,$(BUILD)/equiv/job/equiv.yaml,$(BUILD)/equiv/reference/$(DESIGN).v,$(BUILD)/scan_stitch/$(DESIGN).v,$(BUILD)/synth/stages)
	$(call prove_equal,$(BUILD)/equiv/job/equiv.yaml)

# Sign-off's equivalence check of the final netlist, on its own
equiv_layout: gds
	signoff run signoff/$(DESIGN).toml --only equiv --out build/signoff_equiv -j $(THREADS)

# Constraints and taps on the stitched placement, in every mode and corner
early: scan_stitch
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/scan_stitch/$(DESIGN).def --out build/signoff_early -j $(THREADS)

# Every bench run in the four-state simulator, as a second simulator beside sign-off's
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(arg.replace(" ", ",") for arg in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_DIR := build/bench_four_state

bench_four_state:
	@mkdir -p $(BENCH_DIR)
	python3 scripts/bench_files.py > $(BENCH_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$${run#+test=}.log; \
	  $(call simulate,$(BENCH_DIR)/files.f,hdr_merge_tb,1) $${run//,/ } +period_ns=$(PIX_PERIOD_NS) > $$log 2>&1 || true; \
	  if tail -n 1 $$log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS  $$run"; \
	  else \
	    echo "FAIL  $$run ($$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[[ $$failed -eq 0 ]]

# Scan shift through every chain of a stitched netlist
# The chain lengths come from the stitch report of the build that wrote the netlist. The target
# reads the netlist as it is and never reruns the flow.
NETLIST ?= $(BUILD)/scan_stitch/$(DESIGN).v
SCAN_REPORTS ?= $(BUILD)/scan_stitch/reports
SCAN_SHIFT_DIR ?= build/scan_shift
CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
SRAM_MODELS := $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

SPARE_PREFIX := $(shell echo 'source flow/settings.tcl; puts $$spare_prefix' | tclsh)

.PHONY: scan_shift
scan_shift:
	@mkdir -p $(SCAN_SHIFT_DIR)
	python3 scripts/scan_chains.py --netlist $(NETLIST) --report $(SCAN_REPORTS)/scan_chains.rpt \
	  --orders $(SCAN_REPORTS)/scan_chains.txt --output $(SCAN_SHIFT_DIR)/chains.f --spare-prefix $(SPARE_PREFIX)
	@printf '%s\n' -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(NETLIST) tb/scan_shift_tb.sv \
	  -f $(SCAN_SHIFT_DIR)/chains.f > $(SCAN_SHIFT_DIR)/files.f
	@log=$(SCAN_SHIFT_DIR)/scan_shift.log; status=0; \
	$(call simulate_netlist,$(SCAN_SHIFT_DIR)/files.f,scan_shift_tb,1) > $$log 2>&1 || status=$$?; \
	grep -E '^(shift|chain|BENCH)' $$log || tail -n 20 $$log; \
	[[ $$status -eq 0 ]] && tail -n 1 $$log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log

# Short four-state runs of the bench on a netlist, which start every cell from X
# The bench fails any run in which a merged-output or AHB response control is unknown once the
# first resets have acted. The resets of both domains alone are in these runs.
FOUR_STATE_RUNS := reset_pix reset_fabric ahb
FOUR_STATE_DIR ?= build/four_state

.PHONY: four_state
four_state: NETLIST = $(RELEASE)/$(DESIGN).v
four_state:
	@mkdir -p $(FOUR_STATE_DIR)
	@ls $(NETLIST) > /dev/null
	@printf '%s\n' -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(NETLIST) $(BENCH_FILES) > $(FOUR_STATE_DIR)/files.f
	@failed=0; \
	for run in $(FOUR_STATE_RUNS); do \
	  log=$(FOUR_STATE_DIR)/$$run.log; \
	  $(call simulate_netlist,$(FOUR_STATE_DIR)/files.f,hdr_merge_tb,1) +test=$$run +period_ns=$(PIX_PERIOD_NS) > $$log 2>&1 || true; \
	  if tail -n 1 $$log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS  $$run"; \
	  else \
	    grep -m 3 -E 'unknown|FAIL|Error' $$log; echo "FAIL  $$run ($$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[[ $$failed -eq 0 ]]

# Every bench run on a netlist, such as the final one at another pixel clock period
# (make bench_netlist PIX_PERIOD_NS=8.70 for the 115 MHz grade)
BENCH_NETLIST_DIR ?= build/bench_netlist

.PHONY: bench_netlist
bench_netlist: NETLIST = $(RELEASE)/$(DESIGN).v
bench_netlist:
	@mkdir -p $(BENCH_NETLIST_DIR)
	@ls $(NETLIST) > /dev/null
	@printf '%s\n' -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(NETLIST) $(BENCH_FILES) > $(BENCH_NETLIST_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_NETLIST_DIR)/$${run#+test=}.log; \
	  $(call simulate_netlist,$(BENCH_NETLIST_DIR)/files.f,hdr_merge_tb,1) $${run//,/ } +period_ns=$(PIX_PERIOD_NS) \
	    > $$log 2>&1 || true; \
	  if tail -n 1 $$log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS  $$run at $(PIX_PERIOD_NS) ns"; \
	  else \
	    grep -m 3 -E 'FAIL|Error' $$log; echo "FAIL  $$run ($$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[[ $$failed -eq 0 ]]

# Idle and full-load power of the routed netlist at the typical corner
# A miss of the idle limit is open, not failed, while the pending list has its row idle_power.
# Each run is simulated twice: the first gives its window in the bench's figures, and the second
# dumps the activity over exactly that window. Idle is the blanking run's whole blanking, the solve
# after its frame included, and full load is the first frame of the workload run.
SPEF ?= $(RELEASE)/$(DESIGN).spef
POWER_DIR ?= build/power
POWER_LIMIT_PCT ?= 15
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
TYPICAL_LIBS := $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),$(KIT)/lib/$(macro)_typ_1p20V_25C.lib)

# $(call power_run,NAME,BENCH_RUN,START_FIGURE,END_FIGURE)
power_run = \
  $(call simulate_netlist_vcd,$(POWER_DIR)/files.f,hdr_merge_tb,power_dump,1) +test=$(2) +period_ns=$(PIX_PERIOD_NS) \
    > $(POWER_DIR)/$(1)_window.log 2>&1 || { tail -n 5 $(POWER_DIR)/$(1)_window.log; false; }; \
  window=$$(python3 scripts/power_window.py --log $(POWER_DIR)/$(1)_window.log --start $(3) --end $(4)); \
  $(call simulate_netlist_vcd,$(POWER_DIR)/files.f,hdr_merge_tb,power_dump,1) +test=$(2) +period_ns=$(PIX_PERIOD_NS) \
    +power_vcd=$(POWER_DIR)/$(1)_run.vcd $$window > $(POWER_DIR)/$(1)_run.log 2>&1 \
    || { tail -n 5 $(POWER_DIR)/$(1)_run.log; false; }; \
  python3 scripts/power_window.py --log $(POWER_DIR)/$(1)_run.log --start $(3) --end $(4) \
    --vcd $(POWER_DIR)/$(1)_run.vcd --output $(POWER_DIR)/$(1).vcd; \
  rm $(POWER_DIR)/$(1)_run.vcd; \
  POWER_VCD=$(POWER_DIR)/$(1).vcd POWER_REPORT=$(POWER_DIR)/$(1).rpt \
    sta -no_splash -threads $(THREADS) -exit scripts/power.tcl > $(POWER_DIR)/$(1)_power.log 2>&1 \
    || { tail -n 5 $(POWER_DIR)/$(1)_power.log; false; }; \
  ! grep -E 'Warning 145[0-3]' $(POWER_DIR)/$(1)_power.log

# Summary of one report, which fails when a figure is missing
power_summary = awk '$$1 ~ /^(total|macro|standard_cell)_power_mw$$|^annotated_pins_pct$$/ { value[$$1] = $$2 } \
  END { if (length(value) != 4) { print FILENAME ": summary incomplete"; exit 1 } \
    printf "%-5s total %8.3f mW, macros %8.3f mW, standard cells %8.3f mW, %.1f%% of pins annotated\n", \
      "$(1)", value["total_power_mw"], value["macro_power_mw"], value["standard_cell_power_mw"], \
      value["annotated_pins_pct"] }' $(POWER_DIR)/$(1).rpt

.PHONY: power
power: NETLIST = $(RELEASE)/$(DESIGN).v
power: export POWER_NETLIST = $(NETLIST)
power: export POWER_SPEF = $(SPEF)
power: export POWER_LIBS = $(TYPICAL_LIBS)
power: export POWER_SCOPE = hdr_merge_tb/dut
power: $(KIT)/graded
	@mkdir -p $(POWER_DIR)
	@ls $(NETLIST) $(SPEF) $(TYPICAL_LIBS) > /dev/null
	@printf '%s\n' -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(NETLIST) $(BENCH_FILES) tb/power_dump.sv \
	  > $(POWER_DIR)/files.f
	$(call power_run,idle,blanking,idle_start_ns,idle_end_ns)
	$(call power_run,full,workload,load_start_ns,load_end_ns)
	@$(call power_summary,idle)
	@$(call power_summary,full)
	@idle=$$(awk '$$1 == "standard_cell_power_mw" { print $$2 }' $(POWER_DIR)/idle.rpt); \
	full=$$(awk '$$1 == "standard_cell_power_mw" { print $$2 }' $(POWER_DIR)/full.rpt); \
	listed=$$(awk '$$1 == "idle_power"' signoff/pending | wc -l); \
	awk -v idle=$$idle -v full=$$full -v limit=$(POWER_LIMIT_PCT) -v listed=$$listed 'BEGIN { ratio = 100 * idle / full; \
	  printf "idle over full-load standard-cell power %.1f%%, limit %s%%\n", ratio, limit; \
	  if (ratio <= limit && listed) { print "idle_power is listed as pending but passes: remove its row"; exit 1 } \
	  if (ratio > limit && listed) { print "OPEN idle power over the limit (pending: idle_power)"; exit 0 } \
	  exit !(ratio <= limit) }'

# Power by group, unit and instance, over the windows that make power leaves, on the same netlist
.PHONY: power_breakdown
power_breakdown: NETLIST = $(RELEASE)/$(DESIGN).v
power_breakdown: export POWER_NETLIST = $(NETLIST)
power_breakdown: export POWER_SPEF = $(SPEF)
power_breakdown: export POWER_LIBS = $(TYPICAL_LIBS)
power_breakdown: export POWER_SCOPE = hdr_merge_tb/dut
power_breakdown: $(KIT)/graded
	@ls $(POWER_DIR)/idle.vcd $(POWER_DIR)/full.vcd > /dev/null
	@for window in full idle; do \
	  POWER_VCD=$(POWER_DIR)/$$window.vcd POWER_INSTANCES=$(POWER_DIR)/$${window}_instances.txt \
	    sta -no_splash -threads $(THREADS) -exit scripts/power_breakdown.tcl > $(POWER_DIR)/$${window}_breakdown.log 2>&1 \
	    || { tail -n 5 $(POWER_DIR)/$${window}_breakdown.log; exit 1; }; \
	done
	python3 scripts/power_breakdown.py --netlist $(NETLIST) --liberty $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --spef $(SPEF) --window full=$(POWER_DIR)/full_instances.txt --window idle=$(POWER_DIR)/idle_instances.txt \
	  > $(POWER_DIR)/breakdown.txt
	@head -n 20 $(POWER_DIR)/breakdown.txt

# Power of the global-routed layout on the router's estimated parasitics, by the same windows as make
# power, to judge a layout before detailed routing
ROUTE_POWER := $(BUILD)/route_power
.PHONY: power_route_global
power_route_global: private override THREADS = $(BACK_END_THREADS)
power_route_global: $(BUILD)/route_global/$(DESIGN).odb
	@mkdir -p $(ROUTE_POWER)
	STAGE=route_power PREVIOUS=route_global $(call run_layout,flow/stage_spef.tcl,$(ROUTE_POWER)/stage_spef.log)
	$(MAKE) power NETLIST=$(ROUTE_POWER)/$(DESIGN).v SPEF=$(ROUTE_POWER)/$(DESIGN).spef POWER_DIR=$(ROUTE_POWER)

# Tests of every landing
# Each step logs to build/check. The layout checks need the flow, so they are failed unrun when it fails.
SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants
CHECK_STEPS := test_model test_kit signoff_ci bench_four_state scan_stitch check_floorplan scan_shift equiv early
FLOW_STEPS := check_floorplan scan_shift equiv early
CHECK_LOGS := build/check

test_model:
	python3 model/test_model.py

test_kit: kit
	python3 tests/test_grade_kit.py $(KIT)

signoff_ci:
	signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff_ci -j $(THREADS)

check:
	@mkdir -p $(CHECK_LOGS)
	@passed=0; failed=0; flow=passed; check_start=$$SECONDS; \
	for step in $(CHECK_STEPS); do \
	  start=$$SECONDS; log=$(CHECK_LOGS)/$$step.log; \
	  if [[ $$flow == failed && " $(FLOW_STEPS) " == *" $$step "* ]]; then \
	    echo "not run, because the flow failed" > $$log; result=FAIL; \
	  elif $(MAKE) --no-print-directory $$step > $$log 2>&1; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	  fi; \
	  printf '%-4s  %-16s %5d s\n' $$result $$step $$((SECONDS - start)); \
	  if [[ $$result == PASS ]]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    tail -n 20 $$log | sed 's/^/      /'; \
	  fi; \
	  if [[ $$step == scan_stitch && $$result == FAIL ]]; then flow=failed; fi; \
	done; \
	printf 'total %d s\n' $$((SECONDS - check_start)); \
	echo "$$passed passed, $$failed failed"; \
	[[ $$failed -eq 0 ]]

# Clock tree, repair, routing, fill and GDS
include flow/back_end.mk

# Clock trunk layers and routing rule on a routed DEF, which the target reads as it is
DEF ?= $(RELEASE)/$(DESIGN).def
TRUNK_CLOCKS := pix_clk hclk

.PHONY: trunk_layers
trunk_layers:
	python3 scripts/check_trunk_layers.py --def $(DEF) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --clocks $(TRUNK_CLOCKS)

# Whole sign-off of a clean build, with the project's own scripts on the final netlist and layout
# The views come first, because sign-off holds the committed ones against them. Their target also
# runs the power step on the final netlist, so it is not repeated here.
# SIGNOFF_ARGS=--record renews the record of figures on a build whose figures moved on purpose.
SIGNOFF_ARGS ?=
signoff: views
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory scan_shift NETLIST=$(RELEASE)/$(DESIGN).v
	$(MAKE) --no-print-directory four_state NETLIST=$(RELEASE)/$(DESIGN).v
	$(MAKE) --no-print-directory trunk_layers DEF=$(RELEASE)/$(DESIGN).def
	$(MAKE) --no-print-directory spare_map
	$(MAKE) --no-print-directory check_floorplan PLACED=$(RELEASE)/$(DESIGN).def

# Setup slack by path class at every corner, from sign-off's extracted parasitics of the final layout.
# PIX_PERIOD_NS times the same layout at another period.
CLASS_DIR ?= build/timing_classes
CLASS_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics

.PHONY: timing_classes
timing_classes: $(KIT)/graded
	@mkdir -p $(CLASS_DIR)
	@for corner in $(VIEW_CORNERS); do \
	  DESIGN=$(DESIGN) CLASS_CORNER=$$corner CLASS_OUTPUT=$(CLASS_DIR)/$$corner.txt MACROS="$(MACROS)" \
	    CLASS_NETLIST=$(RELEASE)/$(DESIGN).v CLASS_SPEF=$(CLASS_SPEF_DIR)/$$corner.spef PIX_PERIOD_NS=$(PIX_PERIOD_NS) \
	    sta -no_splash -threads $(THREADS) -exit scripts/timing_classes.tcl > $(CLASS_DIR)/$$corner.log 2>&1 \
	    || { tail -n 5 $(CLASS_DIR)/$$corner.log; exit 1; }; \
	  head -n 1 $(CLASS_DIR)/$$corner.txt; \
	done

tool_versions:
	@$(tool_versions)

clean:
	rm -rf $(BUILD)

FORCE:
