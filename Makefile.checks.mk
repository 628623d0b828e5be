# FOUR-STATE AND SCAN SHIFT SIMULATIONS
# The four-state run reads the RTL from design.json. A scan shift run writes
# the netlist of a level's latest stitched database (the top's with both
# partitions') and fails when there is none.
CHECK_LEVELS := ndt_lane ndt_frontend ndt_engine

.PHONY: four-state four-state-self-test scan-shift-self-test $(addprefix scan-shift-,$(CHECK_LEVELS))

four-state:
	$(PYTHON) tests/four_state/run_four_state.py

four-state-self-test:
	$(PYTHON) tests/four_state/run_four_state.py --self-test

$(addprefix scan-shift-,ndt_lane ndt_frontend): scan-shift-%:
	$(PYTHON) tests/scan_shift/run_scan_shift.py $*

scan-shift-ndt_engine:
	$(PYTHON) tests/scan_shift/run_top_scan_shift.py

scan-shift-self-test:
	$(PYTHON) tests/scan_shift/run_scan_shift.py ndt_frontend --self-test

# OPERAND SELECT PROOF
.PHONY: stage-onehot-proof-self-test

stage-onehot-proof:
	$(PYTHON) tests/proofs/run_stage_onehot.py

stage-onehot-proof-self-test:
	$(PYTHON) tests/proofs/run_stage_onehot.py --self-test

# RESET CROSSING CHECKS
# The status hold check runs the bench's reset tests with an assertion that
# no status field changes while the fabric can take it. The enable check
# finds registers without reset whose inputs read an internal reset level
# that is not registered first.
.PHONY: reset-enables reset-enables-self-test status-hold status-hold-self-test

reset-enables:
	$(PYTHON) tests/reset_crossing/check_reset_enables.py

reset-enables-self-test:
	$(PYTHON) tests/reset_crossing/check_reset_enables.py --self-test

status-hold:
	$(PYTHON) tests/reset_crossing/run_status_hold.py

status-hold-self-test:
	$(PYTHON) tests/reset_crossing/run_status_hold.py --self-test

# PIN REPAIR CHECK
# The pin-reach check of the top's pin repair stage runs on a copy of a
# routed partition with SRAMs, once as routed, where it must pass, and once
# with the wire over one SRAM pin removed, where it must name that pin and
# fail. Nothing is written into the partition's build folder.
PIN_REPAIR_TEST_DESIGN ?= ndt_lane
PIN_REPAIR_TEST_CORES ?= 4
PIN_REPAIR_TEST_OUT = $(CHECKS_OUT)/pin_repair

# $(call pin_repair_check,FOLDER)
pin_repair_check = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(PIN_REPAIR_TEST_DESIGN)/config.mk WORK_HOME=$(1) RESULTS_DIR=$(1) \
	LOG_DIR=$(1)/logs REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects NUM_CORES=$(PIN_REPAIR_TEST_CORES) \
	RUN_SCRIPT=flow/ndt_engine/pin_repair.tcl RUN_LOG_NAME_STEM=pin_repair PIN_REPAIR_CHECK_ONLY=1 run

.PHONY: pin-repair-self-test

pin-repair-self-test:
	rm -rf $(PIN_REPAIR_TEST_OUT)
	mkdir -p $(PIN_REPAIR_TEST_OUT)/routed $(PIN_REPAIR_TEST_OUT)/opened
	cp build/$(PIN_REPAIR_TEST_DESIGN)/5_2_route.odb $(PIN_REPAIR_TEST_OUT)/routed/5_2_route_drt.odb
	cp build/$(PIN_REPAIR_TEST_DESIGN)/5_1_grt.sdc $(PIN_REPAIR_TEST_OUT)/routed/
	cp build/$(PIN_REPAIR_TEST_DESIGN)/5_1_grt.sdc $(PIN_REPAIR_TEST_OUT)/opened/
	PIN_REPAIR_TEST_INPUT=$(PIN_REPAIR_TEST_OUT)/routed/5_2_route_drt.odb \
	PIN_REPAIR_TEST_OUTPUT=$(PIN_REPAIR_TEST_OUT)/opened/5_2_route_drt.odb \
	PIN_REPAIR_TEST_PIN=$(PIN_REPAIR_TEST_OUT)/opened/pin.txt \
		openroad -exit -no_init -no_splash tests/pin_repair_bad_input.tcl
	$(call pin_repair_check,$(PIN_REPAIR_TEST_OUT)/routed)
	grep -qx 'open pins before: 0' $(PIN_REPAIR_TEST_OUT)/routed/reports/pin_repair.rpt
	if $(call pin_repair_check,$(PIN_REPAIR_TEST_OUT)/opened); then \
		echo "pin-reach check passed a database with an open pin"; exit 1; \
	fi
	grep -F "  $$(cat $(PIN_REPAIR_TEST_OUT)/opened/pin.txt) " $(PIN_REPAIR_TEST_OUT)/opened/reports/pin_repair.rpt
	@echo "pin-reach check passes the routed $(PIN_REPAIR_TEST_DESIGN) and fails on $$(cat $(PIN_REPAIR_TEST_OUT)/opened/pin.txt) opened"

# OWN SIGN-OFF CHECKS
# Each reads the final databases or the sign-off runs under build/signoff
# and fails when an input is missing. The skew check reads the clock pins
# that the flat timing run writes, so it runs after it.
ODB_PYTHON ?= openroad -python -no_splash
CHECKS_OUT ?= build/checks
FLAT_JOBS ?= 2
FLAT_THREADS ?= 2
FLAT_ARGS ?=
OWN_CHECKS := four-state reset-enables status-hold $(addprefix scan-shift-,$(CHECK_LEVELS)) stage-onehot-proof flat-timing clock-skew slvt-share ir-split $(addprefix floorplan-final-,$(CHECK_LEVELS))

.PHONY: own-checks own-checks-self-test $(OWN_CHECKS)

own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed failed"; \
	[ $$failed -eq 0 ]

flat-timing:
	$(PYTHON) scripts/flat_timing.py --out $(CHECKS_OUT)/flat_timing --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS) $(FLAT_ARGS)

clock-skew:
	$(PYTHON) scripts/check_clock_skew.py --flat $(CHECKS_OUT)/flat_timing

slvt-share:
	$(PYTHON) scripts/check_slvt.py

ir-split:
	$(PYTHON) scripts/check_ir_split.py

$(addprefix floorplan-final-,$(CHECK_LEVELS)): floorplan-final-%:
	$(ODB_PYTHON) scripts/check_floorplan.py $* build/$*/6_final.odb --final

own-checks-self-test:
	$(PYTHON) tests/flat_timing_bad_input.py
	$(PYTHON) tests/check_clock_skew_bad_input.py
	$(PYTHON) tests/check_slvt_bad_input.py
	$(PYTHON) tests/check_ir_split_bad_input.py
	$(ODB_PYTHON) tests/check_floorplan_bad_input.py
	$(ODB_PYTHON) tests/check_revision_b_bad_input.py
	$(PYTHON) tests/revision_cost_bad_input.py
	$(PYTHON) tests/proofs/run_stage_onehot.py --self-test
	$(PYTHON) tests/reset_crossing/check_reset_enables.py --self-test
	$(PYTHON) tests/reset_crossing/run_status_hold.py --self-test
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pin-repair-self-test
