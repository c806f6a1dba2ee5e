# BICHIR-DFE GDS and hand-off views from the routed database

KIT = $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
VIEWS ?= build/views
VIEW_CORNERS = slow typical fast
VIEW_MODES = $(basename $(notdir $(wildcard constraints/*.sdc)))
FINAL_ODB = $(FLOW_BUILD)/6_final.odb

.PHONY: gds views check-views

gds: $(FLOW_BUILD)/6_final.gds
VIEW_FILES = $(VIEWS)/bichir_dfe.gds $(VIEWS)/bichir_dfe.lef $(VIEWS)/bichir_dfe.v $(VIEWS)/bichir_dfe_lvs.v \
	$(VIEW_CORNERS:%=$(VIEWS)/bichir_dfe_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/bichir_dfe_%.spef) \
	$(VIEW_MODES:%=$(VIEWS)/bichir_dfe_%.sdc)
views: $(VIEW_FILES) flow/check_views.tcl
	$(check_views)

# Layouts of the three threshold flavours and the kit's SRAM-threshold cells.
# The kit has no layout of the memory macros, so they stay empty cells.
GDS_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(SRAM_MASTERS:%=$(KIT)/lef/%.lef)
GDS_LAYOUTS = $(foreach flavour,L R SL SRAM,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# Stream the DEF of the final database with the cells' layouts merged
$(STAMPS)/gds.md5: $(FINAL_ODB) flow/final_def.tcl flow/gds.py flow/setup.tcl FORCE
	$(call update_stamp,$(FINAL_ODB) flow/final_def.tcl flow/gds.py flow/setup.tcl)

$(FLOW_BUILD)/6_final.gds: $(STAMPS)/gds.md5
	$(call stream_gds,6_final)

# DEF and GDS of a stage's database; `make gds-STAGE` streams another stage,
# such as the routed database before the ECO, without stamps
define stream_gds
	@mkdir -p $(LOGS)
	GDS_STAGE=$(1) $(OPENROAD) flow/final_def.tcl 2>&1 | tee $(LOGS)/$(1)_def.log
	$(PYTHON_EXE) flow/gds.py --tech $(KIT)/KLayout/asap7.lyt --top bichir_dfe \
	  --def $(FLOW_BUILD)/$(1).def --lef $(GDS_LEFS) --gds $(GDS_LAYOUTS) \
	  --empty $(SRAM_MASTERS) --out $(FLOW_BUILD)/$(1).gds 2>&1 | tee $(LOGS)/$(1)_gds.log
endef

gds-%: FORCE
	$(call stream_gds,$*)

# Abstract and netlists in one session, the constraints in a session for
# each mode, the timing model and parasitics in a session for each corner
$(STAMPS)/views.md5: $(FINAL_ODB) flow/views.tcl flow/sdc_view.tcl flow/timing_view.tcl flow/setup.tcl $(wildcard constraints/*.sdc) FORCE
	$(call update_stamp,$(FINAL_ODB) flow/views.tcl flow/sdc_view.tcl flow/timing_view.tcl flow/setup.tcl $(wildcard constraints/*.sdc))

$(VIEWS)/bichir_dfe.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/bichir_dfe.lef: $(STAMPS)/views.md5
	@mkdir -p $(LOGS) $(VIEWS)
	VIEWS=$(VIEWS) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views.log

$(VIEWS)/bichir_dfe.v $(VIEWS)/bichir_dfe_lvs.v: $(VIEWS)/bichir_dfe.lef

$(VIEW_MODES:%=$(VIEWS)/bichir_dfe_%.sdc): $(VIEWS)/bichir_dfe_%.sdc: $(STAMPS)/views.md5
	@mkdir -p $(LOGS) $(VIEWS)
	VIEWS=$(VIEWS) VIEW_MODE=$* $(OPENROAD) flow/sdc_view.tcl 2>&1 | tee $(LOGS)/views_$*_sdc.log

$(VIEWS)/bichir_dfe_%.lib: $(STAMPS)/views.md5
	@mkdir -p $(LOGS) $(VIEWS)
	VIEWS=$(VIEWS) VIEW_CORNER=$* $(OPENROAD) flow/timing_view.tcl 2>&1 | tee $(LOGS)/views_$*.log

$(VIEWS)/bichir_dfe_%.spef: $(VIEWS)/bichir_dfe_%.lib ;

# Read every view back: the abstract against the database, each timing
# model and the netlists in the timer, and each model's port timing against
# the flat timing at SS
define check_views
	@mkdir -p $(LOGS)
	for check in flat netlist abstract; do \
	  VIEWS=$(VIEWS) VIEW_CHECK=$$check VIEW_CORNERS="$(VIEW_CORNERS)" $(OPENROAD) flow/check_views.tcl 2>&1 \
	    | tee $(LOGS)/check_views_$$check.log || exit 1; done
endef

check-views: $(VIEW_FILES) flow/check_views.tcl
	$(check_views)

# Pin tables of the integration notes, from the abstract
PIN_LABEL ?= the final database
.PHONY: pin-tables
pin-tables: $(VIEWS)/bichir_dfe.lef scripts/lef_pins.py
	python3 scripts/lef_pins.py $< doc/pin_summary.rst doc/pins.rst "$(PIN_LABEL)"

# Layout picture by design unit from the final database (runs/layout.png is
# committed). Give LAYOUT_LABEL the run's name for the title.
LAYOUT_LABEL ?= final database
PICTURE_DIR ?= build/picture
.PHONY: picture picture-gds
picture: $(FINAL_ODB) scripts/placement_dump.tcl scripts/bump_sources.tcl scripts/unit_picture.py scripts/drawing.py
	@mkdir -p $(PICTURE_DIR)
	PICTURE_ODB=$< PICTURE_TEXT=$(PICTURE_DIR)/layout.txt $(OPENROAD) scripts/placement_dump.tcl 2>&1 | tee $(PICTURE_DIR)/dump.log
	$(PYTHON_EXE) scripts/unit_picture.py $(PICTURE_DIR)/layout.txt $(PICTURE_DIR)/bumps/bumps.tsv runs/layout.png \
	  "$(LAYOUT_LABEL)" 2>&1 | tee $(PICTURE_DIR)/picture.log

# Render of the streamed GDS, whole and a detail
picture-gds: $(FLOW_BUILD)/6_final.gds scripts/layout_render.py
	$(PYTHON_EXE) scripts/layout_render.py $< $(KIT)/KLayout/asap7.lyp runs/layout_gds.png
	$(PYTHON_EXE) scripts/layout_render.py $< $(KIT)/KLayout/asap7.lyp runs/layout_detail.png 50 65 62 73
