# Back end of the layout flow: clock tree, repair, routing, fill and GDS

BACK_END_STAGES := cts repair route_global route_detail
FAST_LIBS := $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACROS),$(KIT)/lib/$(macro)_fast_1p32V_m55C.lib)
BACK_END_SHARED := $(FAST_LIBS) flow/back_end.mk
FINAL := $(BUILD)/final

# The released layout: the final database of the whole flow. The hand-off views, the pictures, the
# spare map and the project's own checks read it.
RELEASE_STAGE := final
RELEASE := $(BUILD)/$(RELEASE_STAGE)
export RELEASE_STAGE

# Layouts merged into the GDS
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS := $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# The router's result depends on its thread count, so every back-end stage runs at this one
BACK_END_THREADS := 4

export FAST_LIBS

.PHONY: $(BACK_END_STAGES) final gds final_picture

$(FAST_LIBS): $(KIT)/graded ;

$(eval $(call layout_stage,cts,$(BUILD)/place_detail/$(DESIGN).odb $(BACK_END_SHARED),place_detail))
$(eval $(call layout_stage,repair,$(BUILD)/cts/$(DESIGN).odb $(BACK_END_SHARED),cts))
$(eval $(call layout_stage,route_global,$(BUILD)/repair/$(DESIGN).odb $(BACK_END_SHARED),repair))
$(eval $(call layout_stage,route_detail,$(BUILD)/route_global/$(DESIGN).odb $(BACK_END_SHARED),route_global))

$(foreach stage,$(BACK_END_STAGES),$(BUILD)/$(stage)/$(DESIGN).odb): private override THREADS := $(BACK_END_THREADS)

# Fill, checks and the sign-off views
$(FINAL)/inputs.sha256: $(BUILD)/route_detail/$(DESIGN).odb flow/finish.tcl $(BACK_END_SHARED) $(FLOW_SHARED) \
  $(SDC_SOURCES) $(KIT_FILES) FORCE
	$(content_stamp)

$(FINAL)/$(DESIGN).odb: export STAGE := final
$(FINAL)/$(DESIGN).odb: export PREVIOUS := route_detail
$(FINAL)/$(DESIGN).odb: private override THREADS := $(BACK_END_THREADS)
$(FINAL)/$(DESIGN).odb: $(FINAL)/inputs.sha256
	$(call run_layout,flow/finish.tcl,$(FINAL)/final.log)
	$(call unmatched_constraints,$(FINAL)/final.log)

$(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v $(FINAL)/$(DESIGN).spef: $(FINAL)/$(DESIGN).odb ;

final: $(FINAL)/$(DESIGN).odb

# GDS, with the cell and SRAM layouts in place of their LEF views
$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --output $@ > $(FINAL)/gds.log 2>&1

gds: $(FINAL)/$(DESIGN).gds

# Picture of the routed layout
$(RELEASE)/$(DESIGN).png: $(RELEASE)/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE=$(RELEASE_STAGE) PICTURE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(RELEASE)/picture.log 2>&1

$(RELEASE)/$(DESIGN)_units.png: $(RELEASE)/$(DESIGN).def flow/picture_units.tcl
	QT_QPA_PLATFORM=offscreen STAGE=$(RELEASE_STAGE) PICTURE=$@ \
	  openroad -gui -no_init -no_splash -exit flow/picture_units.tcl > $(RELEASE)/picture_units.log 2>&1

final_picture: $(RELEASE)/$(DESIGN).png $(RELEASE)/$(DESIGN)_units.png

# Spare map of the routed block for the integration notes, which include the table from doc/
.PHONY: spare_map
spare_map: private override THREADS := $(BACK_END_THREADS)
spare_map: $(RELEASE)/$(DESIGN).odb
	STAGE=spare_map SPARE_MAP_LAYOUT=$(RELEASE_STAGE) $(call run_layout,flow/spare_map.tcl,$(BUILD)/spare_map.log)
	cp $(BUILD)/spare_map/spare_map.rst doc/spare_map.rst

# Hand-off views: GDS, LEF, a timing view per corner, netlist, SPEF, constraints per mode, pin
# order and the power reports. Every timing view is written in a session of its own.
VIEWS := $(BUILD)/views
# The model writer keeps the derates on checks but drops them on delays, so the aged views are
# written from the kit step's aged libraries, which carry the aging in their delay tables.
VIEW_CORNERS := slow_1p08V_125C slow_1p08V_125C_aged typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m40C_aged
AGED_CORNERS := slow_1p08V_125C_aged fast_1p32V_m40C_aged
AGED_LIBS := $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(KIT)/lib/sg13g2_stdcell_$(corner)_aged.lib) \
  $(foreach macro,$(MACROS),$(foreach corner,slow_1p08V_125C fast_1p32V_m55C,$(KIT)/lib/$(macro)_$(corner)_aged.lib))

$(AGED_LIBS): $(KIT)/graded ;

# $(call write_view,VIEW,CORNER)
write_view = STAGE=views VIEW=$(1) VIEW_CORNER=$(2) $(call run_layout,flow/views.tcl,$(VIEWS)/$(1)_$(2).log)

.PHONY: views
views: private override THREADS := $(BACK_END_THREADS)
views: gds $(AGED_LIBS)
	@mkdir -p $(VIEWS)
	$(foreach corner,$(VIEW_CORNERS),$(call write_view,liberty,$(corner)) &&) true
	$(call write_view,abstract,typ_1p20V_25C)
	$(call write_view,shift,typ_1p20V_25C)
	cp $(RELEASE)/$(DESIGN).gds $(RELEASE)/$(DESIGN).v $(RELEASE)/$(DESIGN).spef $(VIEWS)/
	python3 scripts/pin_order.py --def $(RELEASE)/$(DESIGN).def --design $(DESIGN) --output $(VIEWS)/$(DESIGN).pins
	$(MAKE) --no-print-directory power NETLIST=$(RELEASE)/$(DESIGN).v SPEF=$(RELEASE)/$(DESIGN).spef
	cp $(POWER_DIR)/idle.rpt $(VIEWS)/$(DESIGN)_power_idle.rpt
	cp $(POWER_DIR)/full.rpt $(VIEWS)/$(DESIGN)_power_full.rpt
	@ls $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) $(VIEWS)/$(DESIGN).lef \
	  $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN).pins

# Committed copies of the small views, which sign-off's rebuilt check holds against the ones just built.
# The GDS, netlist and SPEF stay out of the repository, since make views writes them again from the layout.
COMMITTED_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) $(DESIGN).lef \
  $(DESIGN)_func.sdc $(DESIGN)_shift.sdc $(DESIGN).pins

.PHONY: views_commit
views_commit: views
	@mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/

# Timing views against the routed block at the same corners. The block is timed as sign-off times it and,
# at an aged corner, with the aged libraries in place of the aged derate. A third session times a parent
# that holds the view alone, with sign-off's port drivers and loads.
VIEWS_COMPARE_DIR := build/views_compare
VIEWS_COMPARE_CORNERS ?= $(VIEW_CORNERS)

.PHONY: views_compare
views_compare: views
	@mkdir -p $(VIEWS_COMPARE_DIR)
	@for corner in $(VIEWS_COMPARE_CORNERS); do \
	  sessions="signoff view"; [[ $$corner == *_aged ]] && sessions="signoff aged view"; \
	  for session in $$sessions; do \
	    run=$(VIEWS_COMPARE_DIR)/$${corner}_$$session; \
	    COMPARE_CORNER=$$corner COMPARE_SESSION=$$session COMPARE_VIEW=$(VIEWS)/$(DESIGN)_$$corner.lib \
	      COMPARE_OUTPUT=$$run.txt PIX_PERIOD_NS=$(PIX_PERIOD_NS) sta -no_splash -threads $(THREADS) -exit scripts/views_compare.tcl > $$run.log 2>&1 \
	      || { tail -n 20 $$run.log; exit 1; }; \
	  done; \
	done
	python3 scripts/views_compare.py --runs $(VIEWS_COMPARE_DIR) --corners $(VIEWS_COMPARE_CORNERS) \
	  --output $(VIEWS_COMPARE_DIR)/table.rst

# Every view read back once by the tool that a parent team uses for it. VIEW_DIR may name a copy.
VIEW_DIR ?= $(VIEWS)

.PHONY: views_check
views_check: $(KIT)/graded
	python3 scripts/views_check.py --views $(VIEW_DIR) --design $(DESIGN) --corners $(VIEW_CORNERS) --period $(PIX_PERIOD_NS) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --libs $(TYPICAL_LIBS) --macros $(MACROS) \
	  --work build/views_check
