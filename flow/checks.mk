# BICHIR-DFE layout targets

LAYOUT_STAGE ?= 6_final
LAYOUT_CORNERS = slow fast typical
LAYOUT_OPENROAD = openroad -threads 4 -no_init -exit

.PHONY: check-layout check-clock-slew

# SLVT share, utilization, the grid against the power grid stage's, the
# core clock skew at each corner and the decision loop at SS, on the final
# database by default. Every
# session runs even after a failure, so that one run shows all the figures.
check-layout: $(FLOW_BUILD)/$(LAYOUT_STAGE).odb $(FLOW_BUILD)/3_pdn.odb scripts/check_layout.tcl scripts/check_skew.tcl
	@mkdir -p $(LOGS)
	@failed=0; \
	LAYOUT_STAGE=$(LAYOUT_STAGE) $(LAYOUT_OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(LOGS)/check_layout_$(LAYOUT_STAGE).log || failed=1; \
	for corner in $(LAYOUT_CORNERS); do \
	  LAYOUT_STAGE=$(LAYOUT_STAGE) LAYOUT_CORNER=$$corner $(LAYOUT_OPENROAD) scripts/check_skew.tcl 2>&1 | tee $(LOGS)/check_skew_$(LAYOUT_STAGE)_$$corner.log || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-layout: failed on $(LAYOUT_STAGE)"; exit 1; fi; \
	echo "check-layout: all checks passed on $(LAYOUT_STAGE)"

# Clock slew at every pin of both clock trees, on the stage's extracted
# parasitics, at each corner in each mode, a session each
CLOCK_SLEW_MODES = func shift

check-clock-slew: $(FLOW_BUILD)/$(LAYOUT_STAGE).odb scripts/check_clock_slew.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(LOGS)
	@failed=0; \
	for corner in $(LAYOUT_CORNERS); do \
	  for mode in $(CLOCK_SLEW_MODES); do \
	    LAYOUT_STAGE=$(LAYOUT_STAGE) LAYOUT_CORNER=$$corner LAYOUT_MODE=$$mode $(LAYOUT_OPENROAD) scripts/check_clock_slew.tcl 2>&1 \
	      | tee $(LOGS)/check_clock_slew_$(LAYOUT_STAGE)_$${corner}_$$mode.log || failed=1; \
	  done; \
	done; \
	for corner in $(LAYOUT_CORNERS); do \
	  for mode in $(CLOCK_SLEW_MODES); do \
	    grep -h "^check clock slew: \(PASS\|FAIL\) " $(LOGS)/check_clock_slew_$(LAYOUT_STAGE)_$${corner}_$$mode.log \
	      || { echo "check clock slew: FAIL $$mode $$corner, no verdict"; failed=1; }; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-clock-slew: failed on $(LAYOUT_STAGE)"; exit 1; fi; \
	echo "check-clock-slew: all corners and modes passed on $(LAYOUT_STAGE)"
