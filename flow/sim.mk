# BICHIR-DFE scan shift and reset X simulations

SIM_BUILD = build/sim
SIM_MODELS = $(wildcard rtl/models/*.v)

.PHONY: scan-sim xcheck

# Cell models from the slow Liberty of every flavour. Yosys leaves out the
# clock gates, which have no function there, so the model in rtl/models and
# the models written below stand in for them.
LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY = $(foreach flavour,L R SL, \
	$(foreach group,AO OA SIMPLE,$(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(flavour)VT_SS_nldm_211120.lib.gz) \
	$(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(flavour)VT_SS_nldm_220122.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_220123.lib)

$(SIM_BUILD)/cells.v: $(CELL_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -l $(SIM_BUILD)/cells.log -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Models of the other clock gate sizes and flavours that the clock tree uses
CLOCK_GATE_MODELS = $(SIM_BUILD)/clock_gates.v

$(CLOCK_GATE_MODELS): rtl/models/ICGx1_ASAP7_75t_L.v $(CELL_LIBERTY) scripts/clock_gate_models.py
	@mkdir -p $(@D)
	python3 scripts/clock_gate_models.py $@ rtl/models/ICGx1_ASAP7_75t_L.v $(CELL_LIBERTY)

# Scan chains and netlist of a stage database, by default the final one
# The database is read as it stands and is not a prerequisite, so that a
# simulation never starts a flow stage.
SCAN_STAGE ?= 6_final
SCAN_ODB = $(FLOW_BUILD)/$(SCAN_STAGE).odb
SCAN_DIR = $(SIM_BUILD)/$(SCAN_STAGE)
SCAN_CHAINS ?= $(SCAN_DIR)/scan_chains.txt
SCAN_NETLIST ?= $(SCAN_DIR)/bichir_dfe.v
SCAN_MODEL = $(dir $(SCAN_NETLIST))model/scan_shift
SCAN_LEADS = 0 2000

$(SCAN_DIR)/scan.md5: scripts/scan_chains.tcl FORCE
	@mkdir -p $(@D)
	@test -f $(SCAN_ODB) || { echo "scan-sim: no database $(SCAN_ODB)"; exit 1; }
	$(call update_stamp,$(SCAN_ODB) scripts/scan_chains.tcl)

$(SCAN_DIR)/scan_chains.txt: $(SCAN_DIR)/scan.md5
	SCAN_ODB=$(SCAN_ODB) SCAN_DIR=$(SCAN_DIR) \
	  openroad -threads 4 -no_init -exit scripts/scan_chains.tcl 2>&1 | tee $(SCAN_DIR)/scan_chains.log

$(SCAN_DIR)/bichir_dfe.v: $(SCAN_DIR)/scan_chains.txt ;

# Verilate the netlist with the shift testbench
SCAN_SOURCES = tb/scan_shift_tb.sv $(SCAN_NETLIST) $(SIM_BUILD)/cells.v $(CLOCK_GATE_MODELS) $(SIM_MODELS)

$(dir $(SCAN_NETLIST))model.md5: $(SCAN_SOURCES) FORCE
	$(call update_stamp,$(SCAN_SOURCES))

$(SCAN_MODEL): $(dir $(SCAN_NETLIST))model.md5
	@echo "scan-sim: verilating $(SCAN_NETLIST)"
	verilator --binary --timing --no-sched-zero-delay -Wno-fatal -Wno-lint -Wno-style \
	  --top-module scan_shift_tb --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  -Mdir $(@D) -o $(@F) $(SCAN_SOURCES) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

# Shift through every chain with both clocks in phase, then with pclk ahead
scan-sim: $(SCAN_MODEL) $(SCAN_CHAINS)
	@for lead in $(SCAN_LEADS); do \
	  $(SCAN_MODEL) +chains=$(SCAN_CHAINS) +pclk_lead=$$lead || exit 1; \
	done 2>&1 | tee $(dir $(SCAN_NETLIST))scan_sim.log
	@test $$(grep -c "^scan shift: PASS" $(dir $(SCAN_NETLIST))scan_sim.log) -eq $(words $(SCAN_LEADS)) || \
	  { echo "scan-sim: a run ended without its verdict"; exit 1; }
	@echo "scan-sim: passed, $(SCAN_NETLIST)"

# Four-state simulation of the RTL from both resets, at several pclk phases
XCHECK_RTL ?= $(RTL)
XCHECK_DIR ?= $(SIM_BUILD)/xcheck
XCHECK_PHASES = 0 1300 2600

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@echo "xcheck: compiling the RTL in Icarus"
	iverilog -g2012 -s reset_xcheck_tb -o $(XCHECK_DIR)/reset_xcheck.vvp \
	  $(XCHECK_RTL) $(SIM_MODELS) tb/reset_xcheck_tb.sv > $(XCHECK_DIR)/compile.log 2>&1 || { tail -20 $(XCHECK_DIR)/compile.log; exit 1; }
	@for phase in $(XCHECK_PHASES); do \
	  vvp -n $(XCHECK_DIR)/reset_xcheck.vvp +pclk_phase_ps=$$phase || exit 1; \
	done 2>&1 | tee $(XCHECK_DIR)/xcheck.log
	@test $$(grep -c "^reset xcheck: PASS" $(XCHECK_DIR)/xcheck.log) -eq $(words $(XCHECK_PHASES)) || \
	  { echo "xcheck: a run ended without its verdict"; exit 1; }
	@echo "xcheck: passed"
