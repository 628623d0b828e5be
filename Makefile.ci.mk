CI_OUT ?= build/ci
CI_MUTANTS ?= 1
ODB_PYTHON ?= openroad -python -no_splash

comma := ,
CI_BENCH_CHECKS := lock,design,bench,coverage,faults$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

# CORES
# The lane keeps its own thread count, so that CI places it as the build
# does. The short steps take one core and the bench takes the rest.
CI_CORES ?= 15
CI_LANE_CORES ?= $(ndt_lane_CORES)
CI_SIDE_CORES ?= 1
CI_BENCH_CORES ?= $(shell expr $(CI_CORES) - $(CI_LANE_CORES) - $(CI_SIDE_CORES))

# DATABASES AND NETLISTS
CI_LANE_PLACED ?= build/ndt_lane/3_3_place_gp.odb
CI_FRONTEND_NETLIST ?= build/ndt_frontend/1_2_yosys.v
CI_ENGINE_NETLIST ?= build/ndt_engine/1_2_yosys.v

# STEPS
# Three groups run side by side: the lane's flow with the checks on its
# placed database, the bench with coverage, the project's faults and
# mutants, and the short steps. The steps of a group run in turn.
CI_SIDE_STEPS := ci-lock ci-model ci-proof ci-reset-checks ci-early-ndt_frontend ci-early-ndt_engine
CI_STEPS := ci-lock ci-bench ci-lane-place \
	ci-early-ndt_lane ci-early-ndt_frontend ci-early-ndt_engine \
	ci-floorplan-ndt_lane ci-model ci-proof ci-reset-checks
CI_LOGS = $(CI_OUT)/logs

.PHONY: ci $(CI_STEPS)

# Each step writes its own log, which is printed whole when the step ends,
# under a lock so that the groups do not interleave. A step that is not run
# because the one before it failed counts as failed.
ci:
	@if ! [ "$(CI_BENCH_CORES)" -ge 1 ] 2>/dev/null; then \
		echo "CI_CORES=$(CI_CORES) leaves no core for the bench beside CI_LANE_CORES=$(CI_LANE_CORES) and CI_SIDE_CORES=$(CI_SIDE_CORES)"; \
		echo "0 passed, 1 failed"; \
		exit 1; \
	fi; \
	echo "cores: lane $(CI_LANE_CORES), bench $(CI_BENCH_CORES), short steps $(CI_SIDE_CORES)"; \
	rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	begin=$$(date +%s); \
	step() { \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$1 > $(CI_LOGS)/$$1.log 2>&1; then \
			verdict=passed; \
		else \
			verdict=failed; \
		fi; \
		end=$$(date +%s); \
		line="$$1 $$verdict after $$((end - start)) s, from $$((start - begin)) s to $$((end - begin)) s"; \
		echo "$$line" > $(CI_LOGS)/$$1.verdict; \
		( flock 9; echo "### $$1"; cat $(CI_LOGS)/$$1.log; echo "$$line" ) 9> $(CI_LOGS)/print.lock; \
		[ $$verdict = passed ]; \
	}; \
	skip() { \
		echo "$$1 failed, not run since $$2 failed" > $(CI_LOGS)/$$1.verdict; \
		( flock 9; cat $(CI_LOGS)/$$1.verdict ) 9> $(CI_LOGS)/print.lock; \
	}; \
	( \
		if step ci-lane-place; then \
			step ci-early-ndt_lane; \
			step ci-floorplan-ndt_lane; \
		else \
			skip ci-early-ndt_lane ci-lane-place; \
			skip ci-floorplan-ndt_lane ci-lane-place; \
		fi \
	) & \
	step ci-bench & \
	( for side in $(CI_SIDE_STEPS); do step $$side; done ) & \
	wait; \
	echo "### summary after $$(( $$(date +%s) - begin )) s"; \
	passed=0; failed=0; \
	for name in $(CI_STEPS); do \
		if grep -q "^$$name passed " $(CI_LOGS)/$$name.verdict 2>/dev/null; then \
			passed=$$((passed + 1)); \
			cat $(CI_LOGS)/$$name.verdict; \
		else \
			failed=$$((failed + 1)); \
			cat $(CI_LOGS)/$$name.verdict 2>/dev/null || echo "$$name failed, no verdict"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-lock:
	signoff lock

ci-bench:
	signoff run signoff/ndt_engine.toml --only $(CI_BENCH_CHECKS) -j $(CI_BENCH_CORES) --out $(CI_OUT)/bench

ci-lane-place:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lane-place-gp ndt_lane_CORES=$(CI_LANE_CORES)

ci-early-ndt_lane:
	signoff run signoff/ndt_lane.toml --early $(CI_LANE_PLACED) -j $(CI_LANE_CORES) --out $(CI_OUT)/early_ndt_lane

ci-early-ndt_frontend:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) frontend-synth ndt_frontend_CORES=$(CI_SIDE_CORES)
	signoff run signoff/ndt_frontend.toml --early $(CI_FRONTEND_NETLIST) -j $(CI_SIDE_CORES) --out $(CI_OUT)/early_ndt_frontend

ci-early-ndt_engine:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-netlist TOP_CORES=$(CI_SIDE_CORES)
	signoff run signoff/ndt_engine.toml --early $(CI_ENGINE_NETLIST) -j $(CI_SIDE_CORES) --out $(CI_OUT)/early_ndt_engine

ci-floorplan-ndt_lane:
	$(ODB_PYTHON) scripts/check_floorplan.py ndt_lane $(CI_LANE_PLACED)

ci-model:
	python3 -m model.selftest

ci-proof:
	python3 tests/proofs/run_stage_onehot.py

ci-reset-checks:
	python3 tests/reset_crossing/check_reset_enables.py
	python3 tests/reset_crossing/check_reset_enables.py --self-test
	python3 tests/reset_crossing/run_status_hold.py --out $(CI_OUT)/status_hold
	python3 tests/reset_crossing/run_status_hold.py --self-test --out $(CI_OUT)/status_hold_self_test
