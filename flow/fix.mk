# Release 1.2: the metal-only fix on release 1.1's final database

# The base must be release 1.1 exactly, as the release-2 record gives it
BASE_RECORD := runs/2026-12-21-release-2.rst
BASE_CHECK := $(BUILD)/base_check/passed

$(BASE_CHECK): $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).gds $(BASE_RECORD)
	@mkdir -p $(@D)
	@sed -n 's|^ *\([0-9a-f]\{64\}\)  build/hdr_merge/final/\(hdr_merge\.[a-z]*\)$$|\1  \2|p' $(BASE_RECORD) > $(@D)/expected.sha256
	@[[ $$(wc -l < $(@D)/expected.sha256) -eq 2 ]] || { echo "the base record gives no DEF and GDS hashes"; exit 1; }
	@cd $(FINAL) && sha256sum $(DESIGN).def $(DESIGN).gds | tee $(abspath $(@D))/built.sha256
	@cmp -s $(@D)/expected.sha256 $(@D)/built.sha256 || { echo "the rebuilt base differs from release 1.1"; exit 1; }
	@echo "base equals release 1.1"
	@cp $(@D)/built.sha256 $@

base_check: $(BASE_CHECK)

# The new RTL, synthesized by the release's synthesis script
FIX_SYNTH := $(BUILD)/synth_fix/$(DESIGN).v

$(BUILD)/synth_fix/inputs.sha256: $(DESIGN_RTL_FILES) $(SDC_SOURCES) $(KIT_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)

$(FIX_SYNTH): export SYNTH_NETLIST := $(FIX_SYNTH)
$(FIX_SYNTH): export SYNTH_LIBS = $(SLOW_LIBS)
$(FIX_SYNTH): export SYNTH_REPORTS = $(BUILD)/synth_fix/reports
$(FIX_SYNTH): export SYNTH_STAGES = $(BUILD)/synth_fix/stages
$(FIX_SYNTH): export SYNTH_DONT_USE := $(SYNTH_DONT_USE)
$(FIX_SYNTH): export CLOCK_GATE_CELL := $(CLOCK_GATE_CELL)
$(FIX_SYNTH): export RTL_FILES := $(DESIGN_RTL_FILES)
$(FIX_SYNTH): export SDC_DIR := /opt/signoff
$(FIX_SYNTH): export SIGNOFF_CORNER := slow_1p08V_125C_aged
$(FIX_SYNTH): export SDC_SYNTHESIS := 1
$(FIX_SYNTH): $(BUILD)/synth_fix/inputs.sha256
	rm -rf $(BUILD)/synth_fix/stages
	$(call synthesize,$(BUILD)/synth_fix/synth.log)

synth_fix: $(FIX_SYNTH)

.PHONY: base_check synth_fix next_gds

# The whole flow on the new RTL, for a later base-layer revision. It is not signed off.
next_gds:
	$(MAKE) gds FLOW_RTL=design BUILD=build/$(DESIGN)_next

# Logic patch: the changed registers' and outputs' fan-in cones of the new netlist, cut where they
# meet the base's own nets and mapped onto the spare masters
ECO_PATCH := $(RELEASE)/patch.json

$(RELEASE)/patch_inputs.sha256: $(BASE_CHECK) $(FIX_SYNTH) $(FINAL)/$(DESIGN).v scripts/eco_patch.py \
  $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib FORCE
	$(content_stamp)

$(ECO_PATCH): $(RELEASE)/patch_inputs.sha256
	python3 scripts/eco_patch.py --base $(FINAL)/$(DESIGN).v --new $(FIX_SYNTH) \
	  --liberty $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --spare-prefix $(SPARE_PREFIX) \
	  --constant scan_en=0 --constant test_mode=0 --work $(RELEASE)/patch_work \
	  --output $@ --summary $(RELEASE)/patch_summary.txt > $(RELEASE)/patch.log 2>&1 \
	  || { tail -n 20 $(RELEASE)/patch.log; exit 1; }

patch: $(ECO_PATCH)

# The patch on the spares of the routed base, with only the changed nets routed again
$(RELEASE)/inputs.sha256: $(ECO_PATCH) $(FINAL)/$(DESIGN).odb flow/eco.tcl flow/eco_spares.tcl scripts/eco_json.py \
  $(BACK_END_SHARED) $(FLOW_SHARED) $(SDC_SOURCES) $(KIT_FILES) FORCE
	$(content_stamp)

$(RELEASE)/$(DESIGN).odb: export STAGE := $(RELEASE_STAGE)
$(RELEASE)/$(DESIGN).odb: export PREVIOUS := final
$(RELEASE)/$(DESIGN).odb: export ECO_PATCH := $(ECO_PATCH)
$(RELEASE)/$(DESIGN).odb: private override THREADS := $(BACK_END_THREADS)
$(RELEASE)/$(DESIGN).odb: $(RELEASE)/inputs.sha256
	@mkdir -p $(RELEASE)
	$(call run_layout,flow/eco.tcl,$(RELEASE)/eco.log)
	$(call unmatched_constraints,$(RELEASE)/eco.log)

$(RELEASE)/$(DESIGN).def $(RELEASE)/$(DESIGN).v $(RELEASE)/$(DESIGN).spef $(RELEASE)/reports/eco_spares.tsv: \
  $(RELEASE)/$(DESIGN).odb ;

# Patch report: every spare used, the nets cut and joined, and every other net that the router moved
$(RELEASE)/reports/patch.rst: $(RELEASE)/$(DESIGN).odb scripts/eco_report.py
	python3 scripts/eco_report.py --patch $(ECO_PATCH) --reports $(RELEASE)/reports --base-reports $(FINAL)/reports \
	  --base-def $(FINAL)/$(DESIGN).def --eco-def $(RELEASE)/$(DESIGN).def \
	  --output $@ --rerouted $(RELEASE)/reports/rerouted_nets.txt

eco: $(RELEASE)/$(DESIGN).odb

$(RELEASE)/$(DESIGN).gds: $(RELEASE)/$(DESIGN).def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --output $@ > $(RELEASE)/gds.log 2>&1

# Masks that a metal-only order must make: the two GDS compared layer by layer. The comparison takes
# about five minutes, so CI leaves it to make signoff.
$(RELEASE)/reports/masks.rst: $(FINAL)/$(DESIGN).gds $(RELEASE)/$(DESIGN).gds scripts/gds_masks.py
	python3 scripts/gds_masks.py --base $(FINAL)/$(DESIGN).gds --fix $(RELEASE)/$(DESIGN).gds --threads $(BACK_END_THREADS) \
	  --output $@ > $(RELEASE)/masks.log 2>&1 || { tail -n 20 $(RELEASE)/masks.log; exit 1; }

masks: $(RELEASE)/reports/masks.rst

# The fix's layout and its patch report
fix: $(RELEASE)/$(DESIGN).gds $(RELEASE)/reports/patch.rst

# The generated reports committed under eco/
.PHONY: fix_reports
fix_reports: $(RELEASE)/reports/patch.rst $(RELEASE)/reports/masks.rst
	cp $(RELEASE)/reports/patch.rst eco/patch_report.rst
	cp $(RELEASE)/reports/masks.rst eco/masks.rst

.PHONY: patch eco fix masks
