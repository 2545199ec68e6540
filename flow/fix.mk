# Metal-only fix stage on the released final database (release 2.1)
# It runs at the commit of the release that it fixes (release 2.2: commit 1930b57). Release 3.0's
# Makefile leaves it out, because its base record is release 2.2's, which this tree no longer builds.
# rtl/ stays the release's RTL. A fix is an RTL difference, applied to a copy of rtl/ and synthesized.
# Its logic patch comes from the two netlists, goes onto the spares of the routed base, and only the
# changed nets are routed again. FIX_STAGE gives a second difference a folder of its own, as for
# the stage's own test difference (ECO_DIFF=eco/tests/test_flag.patch FIX_STAGE=eco_test).
ECO_DIFF ?= eco/rtl.patch
FIX_STAGE ?= eco
FIX := $(BUILD)/$(FIX_STAGE)

# The base must be the release exactly, as its release record gives it. A test of the stage on
# another build names a record of its own hashes, kept outside the repository.
BASE_RECORD ?= runs/2026-12-22-release-6.rst
BASE_CHECK := $(BUILD)/base_check/passed

# The stamp names the record too, so that a check passed on one record is never taken for another
$(BUILD)/base_check/inputs.sha256: $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).gds $(BASE_RECORD) FORCE
	$(content_stamp)

$(BASE_CHECK): $(BUILD)/base_check/inputs.sha256
	@rm -f $@
	@mkdir -p $(@D)
	@sed -n 's|^ *\([0-9a-f]\{64\}\)  build/hdr_merge/final/\(hdr_merge\.[a-z]*\)$$|\1  \2|p' $(BASE_RECORD) > $(@D)/expected.sha256
	@[[ $$(wc -l < $(@D)/expected.sha256) -eq 2 ]] || { echo "the base record gives no DEF and GDS hashes"; exit 1; }
	@cd $(FINAL) && sha256sum $(DESIGN).def $(DESIGN).gds | tee $(abspath $(@D))/built.sha256
	@cmp -s $(@D)/expected.sha256 $(@D)/built.sha256 || { echo "the rebuilt base differs from the release in $(BASE_RECORD)"; exit 1; }
	@echo "base equals the release in $(BASE_RECORD)"
	@cp $(@D)/built.sha256 $@

base_check: $(BASE_CHECK)

# The fix's RTL: a copy of rtl/ with the difference applied
# A difference without a hunk leaves the copy equal to rtl/, since patch stops on such a file.
FIX_SOURCE := $(FIX)/source
FIX_RTL_FILES := $(addprefix $(FIX_SOURCE)/,$(DESIGN_RTL_FILES))

$(FIX_SOURCE)/inputs.sha256: $(DESIGN_RTL_FILES) $(ECO_DIFF) FORCE
	$(content_stamp)

$(FIX_SOURCE)/applied: $(FIX_SOURCE)/inputs.sha256
	rm -rf $(FIX_SOURCE)/rtl
	mkdir -p $(FIX_SOURCE)/rtl
	cp $(DESIGN_RTL_FILES) $(FIX_SOURCE)/rtl/
	if grep -q '^@@ ' $(ECO_DIFF); then \
	  patch -p1 -s -d $(FIX_SOURCE) < $(ECO_DIFF); \
	else \
	  echo "$(ECO_DIFF) has no hunk, so the fix's RTL is rtl/ as it stands"; \
	fi
	touch $@

$(FIX_RTL_FILES): $(FIX_SOURCE)/applied ;

fix_rtl: $(FIX_SOURCE)/applied

# The fix's RTL, synthesized by the release's synthesis script
FIX_SYNTH := $(FIX)/synth/$(DESIGN).v

$(FIX)/synth/inputs.sha256: $(FIX_RTL_FILES) $(SDC_SOURCES) $(KIT_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)

$(FIX_SYNTH): export SYNTH_NETLIST := $(FIX_SYNTH)
$(FIX_SYNTH): export SYNTH_LIBS = $(SLOW_LIBS)
$(FIX_SYNTH): export SYNTH_REPORTS = $(FIX)/synth/reports
$(FIX_SYNTH): export SYNTH_STAGES = $(FIX)/synth/stages
$(FIX_SYNTH): export SYNTH_DONT_USE := $(SYNTH_DONT_USE)
$(FIX_SYNTH): export CLOCK_GATE_CELL := $(CLOCK_GATE_CELL)
$(FIX_SYNTH): export RTL_FILES := $(FIX_RTL_FILES)
$(FIX_SYNTH): export SDC_DIR := /opt/signoff
$(FIX_SYNTH): export SIGNOFF_CORNER := slow_1p08V_125C_aged
$(FIX_SYNTH): export SDC_SYNTHESIS := 1
$(FIX_SYNTH): $(FIX)/synth/inputs.sha256
	rm -rf $(FIX)/synth/stages
	$(call synthesize,$(FIX)/synth/synth.log)

synth_fix: $(FIX_SYNTH)

# Logic patch: the new registers' and changed outputs' fan-in cones of the new netlist, cut where
# they meet the base's own nets and mapped onto the spare masters. A changed next state of an
# existing register is refused, since the patch would have to cut that register's own input.
ECO_PATCH := $(FIX)/patch.json

$(FIX)/patch_inputs.sha256: $(BASE_CHECK) $(FIX_SYNTH) $(FINAL)/$(DESIGN).v scripts/eco_patch.py \
  $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib FORCE
	$(content_stamp)

$(ECO_PATCH): $(FIX)/patch_inputs.sha256
	python3 scripts/eco_patch.py --base $(FINAL)/$(DESIGN).v --new $(FIX_SYNTH) \
	  --liberty $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --spare-prefix $(SPARE_PREFIX) \
	  --constant scan_en=0 --constant test_mode=0 --work $(FIX)/patch_work \
	  --output $@ --summary $(FIX)/patch_summary.txt > $(FIX)/patch.log 2>&1 \
	  || { tail -n 20 $(FIX)/patch.log; exit 1; }

patch: $(ECO_PATCH)

# The patch on the spares of the routed base, with only the changed nets routed again
# An empty patch uses no spare and routes nothing, so its DEF, GDS, netlist and timing are the base's.
# The router hook of this step is also an input of every layout stage (FLOW_SHARED), so a change to
# it reruns the whole flow from the floorplan.
$(FIX)/inputs.sha256: $(ECO_PATCH) $(FINAL)/$(DESIGN).odb flow/eco.tcl flow/eco_spares.tcl scripts/eco_json.py \
  $(BACK_END_SHARED) $(FLOW_SHARED) $(SDC_SOURCES) $(KIT_FILES) FORCE
	$(content_stamp)

$(FIX)/$(DESIGN).odb: export STAGE := $(FIX_STAGE)
$(FIX)/$(DESIGN).odb: export PREVIOUS := final
$(FIX)/$(DESIGN).odb: export ECO_PATCH := $(ECO_PATCH)
$(FIX)/$(DESIGN).odb: private override THREADS := $(BACK_END_THREADS)
$(FIX)/$(DESIGN).odb: $(FIX)/inputs.sha256
	@mkdir -p $(FIX)
	$(call run_layout,flow/eco.tcl,$(FIX)/eco.log)
	$(call unmatched_constraints,$(FIX)/eco.log)

$(FIX)/$(DESIGN).def $(FIX)/$(DESIGN).v $(FIX)/$(DESIGN).spef $(FIX)/reports/eco_spares.tsv: $(FIX)/$(DESIGN).odb ;

# Patch report: every spare used, the nets cut and joined, and every other net that the router moved
$(FIX)/reports/patch.rst: $(FIX)/$(DESIGN).odb scripts/eco_report.py
	python3 scripts/eco_report.py --patch $(ECO_PATCH) --reports $(FIX)/reports --base-reports $(FINAL)/reports \
	  --base-def $(FINAL)/$(DESIGN).def --eco-def $(FIX)/$(DESIGN).def \
	  --output $@ --rerouted $(FIX)/reports/rerouted_nets.txt

eco: $(FIX)/$(DESIGN).odb

$(FIX)/$(DESIGN).gds: $(FIX)/$(DESIGN).def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --output $@ > $(FIX)/gds.log 2>&1

# Masks that a metal-only order must make: the two GDS compared layer by layer, in about seven minutes
$(FIX)/reports/masks.rst: $(FINAL)/$(DESIGN).gds $(FIX)/$(DESIGN).gds scripts/gds_masks.py
	python3 scripts/gds_masks.py --base $(FINAL)/$(DESIGN).gds --fix $(FIX)/$(DESIGN).gds --threads $(BACK_END_THREADS) \
	  --output $@ > $(FIX)/masks.log 2>&1 || { tail -n 20 $(FIX)/masks.log; exit 1; }

masks: $(FIX)/reports/masks.rst

# The fix's layout, its patch report and its changed masks
fix: $(FIX)/$(DESIGN).gds $(FIX)/reports/patch.rst $(FIX)/reports/masks.rst

.PHONY: base_check fix_rtl synth_fix patch eco masks fix
