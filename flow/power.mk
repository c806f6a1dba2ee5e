# BICHIR-DFE power grid, bump sources, IR estimate and SRAM views

SRAM_MASTERS = fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64
PDN_BUILD = build/pdn
BUMP_COPY ?= signoff/bump_sources.toml
IR_STAGE ?= 5_place
CHECK_STAGE ?= 5_1_global_place

.PHONY: pdn bump-sources update-bump-sources check-bump-sources ir-estimate sram-liberty check-floorplan

pdn: $(FLOW_BUILD)/3_pdn.odb
bump-sources: $(PDN_BUILD)/bumps/sources.toml
sram-liberty: $(SRAM_MASTERS:%=build/lib/%.lib)

# Global grid, built once on the floorplan
$(STAMPS)/pdn.md5: $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl flow/setup.tcl FORCE
	$(call update_stamp,$(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl flow/setup.tcl)

$(FLOW_BUILD)/3_pdn.odb: $(STAMPS)/pdn.md5
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

# Feed points of each rail under the bump pads
$(PDN_BUILD)/bumps/sources.toml: $(FLOW_BUILD)/3_pdn.odb scripts/bump_sources.tcl
	@mkdir -p $(LOGS)
	BUMP_ODB=$< BUMP_OUT=$(@D) $(OPENROAD) scripts/bump_sources.tcl 2>&1 | tee $(LOGS)/bump_sources.log

# Copy the feed points into the sign-off configuration
update-bump-sources: $(PDN_BUILD)/bumps/sources.toml
	{ echo "# Written by scripts/bump_sources.tcl from $(FLOW_BUILD)/3_pdn.odb (make bump-sources); refresh with make update-bump-sources"; cat $<; } > $(BUMP_COPY)
	@echo "bump sources: $(BUMP_COPY) updated"

# Fail when the committed copy is not the grid's own
check-bump-sources: $(PDN_BUILD)/bumps/sources.toml
	@echo "bump sources: comparing $(BUMP_COPY) with $<"
	@if tail -n +2 $(BUMP_COPY) | cmp -s - $<; then echo "bump sources: $(BUMP_COPY) matches"; \
	else echo "bump sources: $(BUMP_COPY) differs from $<, run make update-bump-sources"; exit 1; fi

# Static drop at 1.25 times the estimated virus power, from the placed
# database or, with IR_STAGE=3_pdn, from the floorplan
ir-estimate: $(FLOW_BUILD)/$(IR_STAGE).odb flow/ir_power.tcl flow/ir_estimate.tcl flow/ir_grid.tcl scripts/bump_sources.tcl
	@mkdir -p $(LOGS)
	IR_STAGE=$(IR_STAGE) $(OPENROAD) flow/ir_power.tcl 2>&1 | tee $(LOGS)/ir_power_$(IR_STAGE).log
	IR_STAGE=$(IR_STAGE) $(OPENROAD) flow/ir_estimate.tcl 2>&1 | tee $(LOGS)/ir_estimate_$(IR_STAGE).log

# Run-time SRAM Liberty for sign-off, never committed
build/lib/%.lib: scripts/sram_liberty.tcl
	tclsh scripts/sram_liberty.tcl $(@D) $*

# Floorplan and scan targets on the placed database, by default the one
# that CI builds
check-floorplan: $(FLOW_BUILD)/$(CHECK_STAGE).odb scripts/check_floorplan.tcl
	@mkdir -p $(LOGS)
	CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Bench runs on a stage's netlist, their cell power and their IR maps
POWER_BUILD = build/power
POWER_STAGE ?= 6_final
POWER_SIM = $(POWER_BUILD)/$(POWER_STAGE)
POWER_DIR ?= $(POWER_SIM)
POWER_ACTIVITY ?= $(POWER_SIM)/activity
POWER_RUNS = virus workload
POWER_STAMPS = $(POWER_BUILD)/stamps
POWER_TAG = $(subst /,_,$(POWER_DIR))
SRAM_MODELS = $(SRAM_MASTERS:%=rtl/models/%.v) rtl/models/ICGx1_ASAP7_75t_L.v
BENCH_FILES = tb/dfe_reference_pkg.sv tb/bichir_dfe_tb.sv
CELL_MODELS = build/sim/cells.v build/sim/clock_gates.v

.PHONY: power-activity power-runs power-compare ir-maps power-breakdown

power-activity: $(POWER_RUNS:%=$(POWER_ACTIVITY)/%.saif)
power-runs: $(POWER_RUNS:%=$(POWER_DIR)/%/power.txt)

$(POWER_STAMPS):
	mkdir -p $@

# Keep the stamps of the pattern rules, which make would take for intermediates
.PRECIOUS: $(POWER_RUNS:%=$(POWER_STAMPS)/$(POWER_TAG)_%.md5)

# Netlist of the stage
$(POWER_STAMPS)/$(POWER_STAGE)_netlist.md5: $(FLOW_BUILD)/$(POWER_STAGE).odb flow/power_netlist.tcl FORCE | $(POWER_STAMPS)
	$(call update_stamp,$(FLOW_BUILD)/$(POWER_STAGE).odb flow/power_netlist.tcl)

$(POWER_SIM)/netlist.v: $(POWER_STAMPS)/$(POWER_STAGE)_netlist.md5
	POWER_STAGE=$(POWER_STAGE) POWER_DIR=$(POWER_SIM) $(OPENROAD) flow/power_netlist.tcl

# Bench on the netlist, with the cell models that sim.mk makes for the scan
# simulation and the dump module bound in. The C++ of a traced netlist is large, so it compiles
# without optimisation for the few runs.
$(POWER_SIM)/bench/bench: $(POWER_SIM)/netlist.v $(CELL_MODELS) $(SRAM_MODELS) $(BENCH_FILES) scripts/power_window.sv
	rm -rf $(POWER_SIM)/bench
	verilator --cc --main --exe --timing --trace-saif --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module bichir_dfe_tb --Mdir $(POWER_SIM)/bench -o bench --output-groups 16 --output-split-cfuncs 1000 \
	  $(CELL_MODELS) $(SRAM_MODELS) $(POWER_SIM)/netlist.v $(BENCH_FILES) scripts/power_window.sv \
	  > $(POWER_SIM)/bench.log 2>&1
	$(MAKE) -s -C $(POWER_SIM)/bench -f Vbichir_dfe_tb.mk -j $(THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 >> $(POWER_SIM)/bench.log 2>&1

$(POWER_ACTIVITY)/%.saif: $(POWER_SIM)/bench/bench scripts/bench_activity.sh
	scripts/bench_activity.sh $< $* $(POWER_ACTIVITY)

# Cell power of each run, with its simulated activity
$(POWER_STAMPS)/$(POWER_TAG)_%.md5: $(FLOW_BUILD)/$(POWER_STAGE).odb $(POWER_ACTIVITY)/%.saif flow/power_run.tcl scripts/activity_saif.py FORCE | $(POWER_STAMPS)
	$(call update_stamp,$(FLOW_BUILD)/$(POWER_STAGE).odb $(POWER_ACTIVITY)/$*.saif flow/power_run.tcl scripts/activity_saif.py)

$(POWER_DIR)/%/power.txt: $(POWER_STAMPS)/$(POWER_TAG)_%.md5 $(SRAM_MASTERS:%=build/lib/%.lib)
	@mkdir -p $(@D)
	POWER_STAGE=$(POWER_STAGE) POWER_RUN=$* POWER_DIR=$(POWER_DIR) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  $(OPENROAD) flow/power_run.tcl 2>&1 | tee $(@D)/power_run.log

# The virus must draw more cell switching power than the sustained workload
power-compare: $(POWER_RUNS:%=$(POWER_DIR)/%/power.txt) scripts/power_compare.py
	python3 scripts/power_compare.py $(POWER_DIR)/virus/power.txt $(POWER_DIR)/workload/power.txt

# Static IR maps of both runs at 1.25 times their power, judged against the
# specification's limit (IR_LIMIT_MV overrides it). IR_DIR takes the solver's
# output elsewhere, for a power folder that must not be written.
IR_DIR ?= $(POWER_DIR)/ir
IR_LABEL ?= $(POWER_STAGE)

$(IR_DIR)/ir_maps.log: $(POWER_RUNS:%=$(POWER_DIR)/%/power.txt) flow/ir_maps.tcl flow/ir_grid.tcl scripts/bump_sources.tcl
	@mkdir -p $(@D)
	POWER_STAGE=$(POWER_STAGE) POWER_DIR=$(POWER_DIR) IR_DIR=$(IR_DIR) IR_RUNS="$(POWER_RUNS)" $(OPENROAD) flow/ir_maps.tcl 2>&1 | tee $@.new
	mv $@.new $@

ir-maps: $(IR_DIR)/ir_maps.log scripts/ir_map.py signoff/bichir_dfe.limits.toml
	IR_LABEL="$(IR_LABEL)" python3 scripts/ir_map.py $(IR_DIR) "$(POWER_RUNS)" signoff/bichir_dfe.limits.toml

# Copy the maps and the bump table of a run into runs/ as ir_NAME_*, for
# example make ir-record IR_RECORD=m2 IR_LABEL="run m2 (commit 8f0bc2e)"
.PHONY: ir-record
ir-record: ir-maps
	@test -n "$(IR_RECORD)" || { echo "ir-record: give the run's name as IR_RECORD"; exit 1; }
	for run in $(POWER_RUNS); do for net in VDD VSS; do \
	  cp $(IR_DIR)/$$run.$$net.png runs/ir_$(IR_RECORD)_$${run}_$$(echo $$net | tr A-Z a-z).png; done; done
	cp $(IR_DIR)/bumps.csv runs/ir_$(IR_RECORD)_bumps.csv

# Power and area of the stage by group, with the cell count of every stage
# before it. BREAKDOWN_LABEL names the run in the tables.
BREAKDOWN_STAGES ?= 4_scan 5_1_global_place 5_place 6_0_tree 6_1_cts 6_2_grt 6_3_route 6_4_swap 6_5_reroute 6_6_swap 6_7_repair 6_final
BREAKDOWN_DIR = $(POWER_DIR)/breakdown
BREAKDOWN_LABEL ?= $(POWER_STAGE)

# Keep the databases that only a stage's script writes, which make would
# otherwise take for intermediates and delete
.PRECIOUS: $(BREAKDOWN_STAGES:%=$(FLOW_BUILD)/%.odb)

$(BREAKDOWN_DIR)/cells/%.txt: $(FLOW_BUILD)/%.odb scripts/cell_list.tcl
	@mkdir -p $(@D)
	CELL_LIST_ODB=$< CELL_LIST_TEXT=$@ $(OPENROAD) scripts/cell_list.tcl

$(BREAKDOWN_DIR)/layout.txt: $(FLOW_BUILD)/$(POWER_STAGE).odb scripts/placement_dump.tcl scripts/bump_sources.tcl
	@mkdir -p $(@D)
	PICTURE_ODB=$< PICTURE_TEXT=$@ $(OPENROAD) scripts/placement_dump.tcl

power-breakdown: $(BREAKDOWN_DIR)/layout.txt $(POWER_DIR)/workload/power.txt $(BREAKDOWN_STAGES:%=$(BREAKDOWN_DIR)/cells/%.txt) scripts/power_breakdown.py scripts/design_units.py
	python3 scripts/power_breakdown.py $(BREAKDOWN_DIR)/layout.txt $(POWER_DIR)/workload/instance_power.tsv \
	  $(BREAKDOWN_STAGES:%=$(BREAKDOWN_DIR)/cells/%.txt) --label "$(BREAKDOWN_LABEL), workload" | tee $(BREAKDOWN_DIR)/breakdown.txt
