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

$(addprefix scan-shift-,$(CHECK_LEVELS)): scan-shift-%:
	$(PYTHON) tests/scan_shift/run_scan_shift.py $*

scan-shift-self-test:
	$(PYTHON) tests/scan_shift/run_scan_shift.py ndt_frontend --self-test
