# BICHIR-DFE build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
THREADS ?= 8
LANES ?= 1
# Scan chain order in the clock tree stage: leaf (doc/plan.rst, Modes and
# scan) or location (the scan stage's chains, as release 1.0 was built)
SCAN_ORDER ?= leaf
export FLOW_HOME FLOW_BUILD SCAN_ORDER

LOGS = $(FLOW_BUILD)/logs
OPENROAD = openroad -threads $(THREADS) -no_init -exit

# Detailed routing peaked at 38 to 41 GB at 10 and 12 threads on the 48 GB
# machine (run n1), and its memory barely follows the thread count, so the
# routing stages keep 10 threads and leave the rest of the memory free.
ROUTE_THREADS ?= 10
ROUTE_OPENROAD = openroad -threads $(ROUTE_THREADS) -no_init -exit
SIGNOFF = signoff run signoff/bichir_dfe.toml

# Synthesis through ORFS. DFFHQx4 has no scan twin, so it joins the kit's
# barred cells here, where the platform can't overwrite the list.
ORFS_WORK = $(abspath $(FLOW_BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/bichir_dfe/lanes$(LANES)
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/bichir_dfe/lanes$(LANES)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=lanes$(LANES) LANES=$(LANES) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STAGE_SCRIPTS = flow/setup.tcl constraints/func.sdc

# Content stamps
# A checkout gives every file a new date, so each stage depends on a stamp
# that changes only when the content of the stage's inputs changes.
STAMPS = $(FLOW_BUILD)/stamps
define update_stamp
@mkdir -p $(STAMPS)
@cat $(1) | md5sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

.DELETE_ON_ERROR:

.PHONY: synth floorplan pdn scan global-place place cts grt route swap reroute swap2 repair eco ci ci-flow ci-signoff signoff clean-flow FORCE

# Power grid stage: 2_floorplan.odb to 3_pdn.odb
include flow/power.mk

# Scan shift simulation of a stage's netlist, reset X check of the RTL
include flow/sim.mk

# Layout targets that the sign-off leaves to the project
include flow/checks.mk

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/4_scan.odb
global-place: $(FLOW_BUILD)/5_1_global_place.odb
place: $(FLOW_BUILD)/5_place.odb
cts: $(FLOW_BUILD)/6_1_cts.odb
grt: $(FLOW_BUILD)/6_2_grt.odb
route: $(FLOW_BUILD)/6_3_route.odb
swap: $(FLOW_BUILD)/6_4_swap.odb
reroute: $(FLOW_BUILD)/6_5_reroute.odb
swap2: $(FLOW_BUILD)/6_6_swap.odb
repair: $(FLOW_BUILD)/6_7_repair.odb
eco: $(FLOW_BUILD)/6_final.odb

$(STAMPS)/synth.md5: $(RTL) design.json flow/config.mk constraints/func.sdc FORCE
	$(call update_stamp,$(RTL) design.json flow/config.mk constraints/func.sdc)

$(FLOW_BUILD)/1_synth.v: $(STAMPS)/synth.md5
	@mkdir -p $(LOGS)
	rm -f $(ORFS_RESULTS)/1_2_yosys.v
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt

$(STAMPS)/floorplan.md5: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(STAGE_SCRIPTS) FORCE
	$(call update_stamp,$(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(STAGE_SCRIPTS))

$(FLOW_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(STAMPS)/scan.md5: $(FLOW_BUILD)/3_pdn.odb flow/scan.tcl flow/scan_order.tcl $(STAGE_SCRIPTS) FORCE
	$(call update_stamp,$(FLOW_BUILD)/3_pdn.odb flow/scan.tcl flow/scan_order.tcl $(STAGE_SCRIPTS))

$(FLOW_BUILD)/4_scan.odb: $(STAMPS)/scan.md5
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/4_scan.log

# Fails on an unconstrained endpoint, an illegal macro or an open supply
$(STAMPS)/global_place.md5: $(FLOW_BUILD)/4_scan.odb flow/global_place.tcl $(STAGE_SCRIPTS) FORCE
	$(call update_stamp,$(FLOW_BUILD)/4_scan.odb flow/global_place.tcl $(STAGE_SCRIPTS))

$(FLOW_BUILD)/5_1_global_place.odb: $(STAMPS)/global_place.md5
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/5_1_global_place.log

$(STAMPS)/place.md5: $(FLOW_BUILD)/5_1_global_place.odb flow/place.tcl $(STAGE_SCRIPTS) FORCE
	$(call update_stamp,$(FLOW_BUILD)/5_1_global_place.odb flow/place.tcl $(STAGE_SCRIPTS))

$(FLOW_BUILD)/5_place.odb: $(STAMPS)/place.md5
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/5_place.log

# The scan order's setting, as a file whose content the clock tree stamp reads
$(STAMPS)/scan_order.txt: FORCE
	@mkdir -p $(STAMPS)
	@echo "$(SCAN_ORDER)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/cts.md5: $(FLOW_BUILD)/5_place.odb flow/cts.tcl flow/clock_leaves.tcl flow/scan_order.tcl flow/test_controls.tcl $(STAMPS)/scan_order.txt $(STAGE_SCRIPTS) FORCE
	$(call update_stamp,$(FLOW_BUILD)/5_place.odb flow/cts.tcl flow/clock_leaves.tcl flow/scan_order.tcl flow/test_controls.tcl $(STAMPS)/scan_order.txt $(STAGE_SCRIPTS))

$(FLOW_BUILD)/6_1_cts.odb: $(STAMPS)/cts.md5
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/6_1_cts.log

$(STAMPS)/grt.md5: $(FLOW_BUILD)/6_1_cts.odb flow/global_route.tcl flow/test_controls.tcl $(STAGE_SCRIPTS) FORCE
	$(call update_stamp,$(FLOW_BUILD)/6_1_cts.odb flow/global_route.tcl flow/test_controls.tcl $(STAGE_SCRIPTS))

$(FLOW_BUILD)/6_2_grt.odb: $(STAMPS)/grt.md5
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/6_2_grt.log

$(STAMPS)/route.md5: $(FLOW_BUILD)/6_2_grt.odb flow/detail_route.tcl flow/test_controls.tcl $(STAGE_SCRIPTS) FORCE
	$(call update_stamp,$(FLOW_BUILD)/6_2_grt.odb flow/detail_route.tcl flow/test_controls.tcl $(STAGE_SCRIPTS))

$(FLOW_BUILD)/6_3_route.odb: $(STAMPS)/route.md5
	$(ROUTE_OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/6_3_route.log

# Threshold swaps on the routed database, which move no wire (flow/eco.tcl),
# in three rounds: on the routed database and after each of two passes of
# the repair ECO (flow/route_eco.tcl), which repairs slew and hold on the
# extracted parasitics and routes its changes. The second pass repairs what
# the first pass's estimates of its own changes missed.
$(STAMPS)/swap.md5: $(FLOW_BUILD)/6_3_route.odb flow/extract.tcl flow/eco.tcl flow/parasitics.tcl flow/test_controls.tcl $(STAGE_SCRIPTS) FORCE
	$(call update_stamp,$(FLOW_BUILD)/6_3_route.odb flow/extract.tcl flow/eco.tcl flow/parasitics.tcl flow/test_controls.tcl $(STAGE_SCRIPTS))

$(FLOW_BUILD)/6_4_swap.odb: $(STAMPS)/swap.md5
	ECO_INPUT=$(FLOW_BUILD)/6_3_route.odb $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/6_4_extract.log
	ECO_INPUT=$(FLOW_BUILD)/6_3_route.odb ECO_OUTPUT=$@ $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_4_swap.log

$(STAMPS)/reroute.md5: $(FLOW_BUILD)/6_4_swap.odb flow/route_eco.tcl flow/clock_leaves.tcl flow/parasitics.tcl flow/test_controls.tcl $(STAGE_SCRIPTS) FORCE
	$(call update_stamp,$(FLOW_BUILD)/6_4_swap.odb flow/route_eco.tcl flow/clock_leaves.tcl flow/parasitics.tcl flow/test_controls.tcl $(STAGE_SCRIPTS))

$(FLOW_BUILD)/6_5_reroute.odb: $(STAMPS)/reroute.md5
	ROUTE_ECO_INPUT=$(FLOW_BUILD)/6_4_swap.odb ROUTE_ECO_OUTPUT=$@ $(ROUTE_OPENROAD) flow/route_eco.tcl 2>&1 | tee $(LOGS)/6_5_reroute.log

$(STAMPS)/swap2.md5: $(FLOW_BUILD)/6_5_reroute.odb flow/extract.tcl flow/eco.tcl flow/parasitics.tcl flow/test_controls.tcl $(STAGE_SCRIPTS) FORCE
	$(call update_stamp,$(FLOW_BUILD)/6_5_reroute.odb flow/extract.tcl flow/eco.tcl flow/parasitics.tcl flow/test_controls.tcl $(STAGE_SCRIPTS))

$(FLOW_BUILD)/6_6_swap.odb: $(STAMPS)/swap2.md5
	ECO_INPUT=$(FLOW_BUILD)/6_5_reroute.odb $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/6_6_extract.log
	ECO_INPUT=$(FLOW_BUILD)/6_5_reroute.odb ECO_OUTPUT=$@ $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_6_swap.log

$(STAMPS)/repair.md5: $(FLOW_BUILD)/6_6_swap.odb flow/route_eco.tcl flow/clock_leaves.tcl flow/parasitics.tcl flow/test_controls.tcl $(STAGE_SCRIPTS) FORCE
	$(call update_stamp,$(FLOW_BUILD)/6_6_swap.odb flow/route_eco.tcl flow/clock_leaves.tcl flow/parasitics.tcl flow/test_controls.tcl $(STAGE_SCRIPTS))

$(FLOW_BUILD)/6_7_repair.odb: $(STAMPS)/repair.md5
	ROUTE_ECO_INPUT=$(FLOW_BUILD)/6_6_swap.odb ROUTE_ECO_OUTPUT=$@ $(ROUTE_OPENROAD) flow/route_eco.tcl 2>&1 | tee $(LOGS)/6_7_repair.log

# The final stage ends with hold swaps at FF read as the sign-off reads the
# port constraints, one corner with the parasitics first, and a setup check
# at SS read the same way (flow/eco_hold.tcl)
$(STAMPS)/eco.md5: $(FLOW_BUILD)/6_7_repair.odb flow/extract.tcl flow/eco.tcl flow/eco_hold.tcl flow/parasitics.tcl flow/test_controls.tcl $(STAGE_SCRIPTS) FORCE
	$(call update_stamp,$(FLOW_BUILD)/6_7_repair.odb flow/extract.tcl flow/eco.tcl flow/eco_hold.tcl flow/parasitics.tcl flow/test_controls.tcl $(STAGE_SCRIPTS))

$(FLOW_BUILD)/6_final.odb: $(STAMPS)/eco.md5
	ECO_INPUT=$(FLOW_BUILD)/6_7_repair.odb $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/6_8_extract.log
	ECO_INPUT=$(FLOW_BUILD)/6_7_repair.odb ECO_OUTPUT=$(FLOW_BUILD)/6_8_swap.odb $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_8_eco.log
	ECO_INPUT=$(FLOW_BUILD)/6_8_swap.odb ECO_OUTPUT=$@ $(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(LOGS)/6_9_hold.log
	ECO_INPUT=$@ ECO_HOLD_CHECK=setup $(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(LOGS)/6_9_setup.log

# Continuous integration: the sign-off's function checks beside the flow
# through global placement, its early sign-off and its floorplan and scan
# targets, with the own checks that each side can run. -k lets each side
# finish after the other has failed, so that one run shows every failure.
CI_FLOW_THREADS ?= 6

ci:
	$(MAKE) --no-print-directory -k -j 2 THREADS=$(CI_FLOW_THREADS) ci-signoff ci-flow

# Run the function checks as three sign-off runs at once, because each
# builds its own bench and one large compile dominates every build. With
# the flow's 6 threads the jobs fill the CI machine's 15 cores.
CI_SIGNOFF = build/signoff/ci
CI_BENCH_JOBS ?= 1
CI_COVERAGE_JOBS ?= 2
CI_MUTANT_JOBS ?= 6

ci-signoff:
	@status=0; \
	$(SIGNOFF) --only lock,design,bench -j $(CI_BENCH_JOBS) --out $(CI_SIGNOFF)/bench & bench=$$!; \
	$(SIGNOFF) --only coverage -j $(CI_COVERAGE_JOBS) --out $(CI_SIGNOFF)/coverage & coverage=$$!; \
	$(SIGNOFF) --only mutants -j $(CI_MUTANT_JOBS) --out $(CI_SIGNOFF)/mutants & mutants=$$!; \
	scripts/own_checks.sh xcheck || status=1; \
	for job in $$bench $$coverage $$mutants; do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then echo "ci-signoff: failed"; exit 1; fi; \
	echo "ci-signoff: passed"

# The flow through global placement, failing also on a constraint that
# matches nothing in a stage that read the constraints (the kit's own
# Liberty warnings name no object in quotes, so they pass), then the early
# sign-off and the floorplan and scan targets on the placed database
ci-flow: $(FLOW_BUILD)/5_1_global_place.odb sram-liberty
	@status=0; \
	if grep -E "(WARNING|ERROR) STA-[0-9]+\] .*'.*' .*not found" $(LOGS)/4_scan.log $(LOGS)/5_1_global_place.log; then \
	  echo "ci-flow: a constraint matches nothing"; status=1; fi; \
	$(SIGNOFF) -j $(THREADS) --early $(FLOW_BUILD)/5_1_global_place.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=5_1_global_place || status=1; \
	scripts/own_checks.sh check-bump-sources || status=1; \
	if [ $$status -ne 0 ]; then echo "ci-flow: failed"; exit 1; fi; \
	echo "ci-flow: passed"

# Whole sign-off from the committed files: the flow to GDS, the hand-off
# views, the project's own checks and the sign-off command
OWN_CHECKS = bench-misses bench-lane-checks xcheck check-layout check-clock-slew scan-sim power-compare ir-maps

# The own checks read only build results that the sign-off does not write, so
# both run at once, the own checks mostly on one core each
signoff: gds views sram-liberty
	@status=0; \
	scripts/own_checks.sh $(OWN_CHECKS) > $(LOGS)/own_checks.log 2>&1 & own=$$!; \
	$(SIGNOFF) -j $(THREADS) || status=1; \
	wait $$own || status=1; \
	grep "^own checks:" $(LOGS)/own_checks.log; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_BUILD)

# GDS and hand-off views
include flow/final.mk

# Bench runs that fail on a known miss
include flow/bench.mk
