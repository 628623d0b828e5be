CI_OUT ?= build/ci
CI_CORES ?= 8
CI_MUTANTS ?= 1
ODB_PYTHON ?= openroad -python -no_splash

comma := ,
CI_BENCH_CHECKS := lock,design,bench$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

# DATABASES AND NETLISTS
CI_LANE_PLACED ?= build/ndt_lane/3_3_place_gp.odb
CI_FRONTEND_NETLIST ?= build/ndt_frontend/1_2_yosys.v
CI_ENGINE_NETLIST ?= build/ndt_engine/1_2_yosys.v

# STEPS
# Expected times on 8 cores: lock 5 s, bench 3 min (mutants add about 8 min),
# lane synthesis and placement 10 min, early checks 1 min on the lane and
# 3 min each on the front end and the top with their syntheses, floorplan
# check 20 s, model 5 s, proof 5 s.
CI_STEPS := ci-lock ci-bench ci-lane-place \
	ci-early-ndt_lane ci-early-ndt_frontend ci-early-ndt_engine \
	ci-floorplan-ndt_lane ci-model ci-proof

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; then \
			passed=$$((passed + 1)); verdict=passed; \
		else \
			failed=$$((failed + 1)); verdict=failed; \
		fi; \
		echo "$$step $$verdict after $$(( $$(date +%s) - start )) s"; \
		[ $$failed -eq 0 ] || break; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-lock:
	signoff lock

ci-bench:
	signoff run signoff/ndt_engine.toml --only $(CI_BENCH_CHECKS) -j $(CI_CORES) --out $(CI_OUT)/bench

ci-lane-place:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lane-place-gp ndt_lane_CORES=$(CI_CORES)

ci-early-ndt_lane:
	signoff run signoff/ndt_lane.toml --early $(CI_LANE_PLACED) -j $(CI_CORES) --out $(CI_OUT)/early_ndt_lane

ci-early-ndt_frontend:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) frontend-synth ndt_frontend_CORES=$(CI_CORES)
	signoff run signoff/ndt_frontend.toml --early $(CI_FRONTEND_NETLIST) -j $(CI_CORES) --out $(CI_OUT)/early_ndt_frontend

ci-early-ndt_engine:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-netlist TOP_CORES=$(CI_CORES)
	signoff run signoff/ndt_engine.toml --early $(CI_ENGINE_NETLIST) -j $(CI_CORES) --out $(CI_OUT)/early_ndt_engine

ci-floorplan-ndt_lane:
	$(ODB_PYTHON) scripts/check_floorplan.py ndt_lane $(CI_LANE_PLACED)

ci-model:
	python3 -m model.selftest

ci-proof:
	python3 tests/proofs/run_stage_onehot.py
