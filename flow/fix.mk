# Release 1.2: the metal-only fix on release 1.1's final database

RELEASE_STAGE := eco
RELEASE := $(BUILD)/$(RELEASE_STAGE)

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
