SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all model tables cases bench signoff clean

all: lane-place frontend-place

include Makefile.partitions.mk
include Makefile.top.mk
include Makefile.ci.mk
include Makefile.checks.mk
include Makefile.revb.mk

# MODEL AND GENERATED SOURCES
model:
	$(PYTHON) -m model.selftest

tables:
	$(PYTHON) scripts/gen_tables.py

cases:
	$(PYTHON) scripts/gen_cases.py

bench:
	signoff run signoff/ndt_engine.toml --only lock,design,bench --out build/signoff/bench

# SIGN-OFF
# Every level is built to GDS, and the top of each revision reads views of
# the partitions' final databases. The two partitions are built side by
# side, and their sign-off runs go on while the tops are built. The top's
# run waits for them, since it reads their reports, and revision B's top is
# built beside the base's run. The project's own checks follow. A failed
# build skips the runs that need it, while a failed run or check stops
# nothing, and the target fails at the end with a summary in
# build/signoff/summary.txt. A phony check without a recipe would pass
# silently, so it counts as failed.
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_PARTITIONS = ndt_lane ndt_frontend
SIGNOFF_SUMMARY = build/signoff/summary.txt
OWN_CHECKS ?= four-state $(addprefix scan-shift-,$(CHECK_LEVELS))

.PHONY: $(addprefix signoff-build-,$(SIGNOFF_PARTITIONS) ndt_engine) \
	$(addprefix signoff-run-,$(SIGNOFF_PARTITIONS) ndt_engine)

signoff-build-ndt_lane: lane-final
signoff-build-ndt_frontend: frontend-final
signoff-build-ndt_engine: top-final signoff/ndt_engine.bumps.toml

$(addprefix signoff-run-,$(SIGNOFF_PARTITIONS) ndt_engine): signoff-run-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --out build/signoff/$* $(SIGNOFF_FLAGS)

signoff:
	@mkdir -p build/signoff; : > $(SIGNOFF_SUMMARY); \
	step() { \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) "$$@"; then verdict=passed; \
		else verdict=failed; fi; \
		echo "$$1 $$verdict after $$(( $$(date +%s) - start )) s" >> $(SIGNOFF_SUMMARY); \
		[ $$verdict = passed ]; \
	}; \
	skip() { echo "$$1 not run, $$2" >> $(SIGNOFF_SUMMARY); }; \
	built() { grep -q "^signoff-build-$$1 passed" $(SIGNOFF_SUMMARY); }; \
	step signoff-build-ndt_lane & lane_build=$$!; \
	step signoff-build-ndt_frontend & frontend_build=$$!; \
	wait $$lane_build $$frontend_build; \
	runs=""; \
	for level in $(SIGNOFF_PARTITIONS); do \
		if built $$level; then step signoff-run-$$level & runs="$$runs $$!"; \
		else skip signoff-run-$$level "its build failed"; fi; \
	done; \
	if built ndt_lane && built ndt_frontend; then \
		step signoff-build-ndt_engine; \
	else \
		skip signoff-build-ndt_engine "a partition failed to build"; \
	fi; \
	wait $$runs; \
	if built ndt_engine; then \
		step signoff-run-ndt_engine & top_run=$$!; \
		step signoff-build-ndt_engine_revb && step signoff-run-ndt_engine_revb; \
		built ndt_engine_revb || skip signoff-run-ndt_engine_revb "its build failed"; \
		wait $$top_run; \
	else \
		skip signoff-build-ndt_engine_revb "the base top failed to build"; \
		skip signoff-run-ndt_engine "its build failed"; \
		skip signoff-run-ndt_engine_revb "its build failed"; \
	fi; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) -n --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check 2>&1 | grep -q 'Nothing to be done'; then \
			skip $$check "it has no recipe"; \
		else \
			step $$check; \
		fi; \
	done; \
	failed=$$(grep -c -v ' passed after ' $(SIGNOFF_SUMMARY)); \
	echo "$$failed failed" >> $(SIGNOFF_SUMMARY); \
	cat $(SIGNOFF_SUMMARY); \
	[ $$failed -eq 0 ]

clean:
	rm -rf build/*
