# project checks beside signoff

VDC_FINAL_ODB ?= $(BUILD_DIR)/6_final.odb
VDC_FINAL_NETLIST ?= $(VDC_FINAL_ODB)
VDC_PLACE_ODB ?= $(BUILD_DIR)/3_1_global_place.odb
VDC_SCAN_DEF ?= $(BUILD_DIR)/scan_chains.def
VDC_SKEW_SPEF ?=
VDC_CHECK_DIR ?= build/checks
VDC_CHECK_THREADS ?= 4
export VDC_CHECK_DIR VDC_CHECK_THREADS

.PHONY: checks checks-reset-x checks-scan-shift checks-skew checks-slvt checks-outline

# every check runs, and the target fails at the end if any of them failed
checks: $(PLATFORM_DIR)/platform.tcl
	@status=0; \
	checks/reset_x.sh design.json || status=1; \
	checks/scan_shift.sh $(VDC_FINAL_NETLIST) $(VDC_SCAN_DEF) || status=1; \
	checks/skew.sh $(VDC_FINAL_ODB) $(VDC_SKEW_SPEF) || status=1; \
	checks/slvt.sh $(VDC_FINAL_ODB) || status=1; \
	checks/outline.sh $(VDC_PLACE_ODB) $(VDC_FINAL_ODB) || status=1; \
	checks/model_check.sh $(VIEWS) || status=1; \
	if [ $$status -ne 0 ]; then echo "CHECKS FAIL"; exit 1; fi; \
	echo "CHECKS PASS"

checks-reset-x:
	checks/reset_x.sh design.json

checks-scan-shift:
	checks/scan_shift.sh $(VDC_FINAL_NETLIST) $(VDC_SCAN_DEF)

checks-skew: $(PLATFORM_DIR)/platform.tcl
	checks/skew.sh $(VDC_FINAL_ODB) $(VDC_SKEW_SPEF)

checks-slvt:
	checks/slvt.sh $(VDC_FINAL_ODB)

checks-outline: $(PLATFORM_DIR)/platform.tcl
	checks/outline.sh $(VDC_PLACE_ODB) $(VDC_FINAL_ODB)

# timing models of the hand-off set against the flat netlist at each corner
.PHONY: check-model
check-model: $(PLATFORM_DIR)/platform.tcl
	checks/model_check.sh $(VIEWS)

# the control mutants that the sign-off mutation run leaves alive must be proven equal at the
# ports, and for each model a mutant with a visible effect must be told apart by the same flow
.PHONY: check-mutant
check-mutant:
	checks/mutant_equivalence/run.sh slot
	checks/mutant_equivalence/run.sh parse_valid
	@for visible in error clock_enable; do \
	  status=0; checks/mutant_equivalence/run.sh $$visible || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "CHECK_MUTANT FAIL: the flow did not tell the visible mutant $$visible apart"; exit 1; fi; \
	done; \
	echo "CHECK_MUTANT PASS"
