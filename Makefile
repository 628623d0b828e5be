SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all model tables cases bench signoff clean

all: lane-place frontend-place

include Makefile.partitions.mk
include Makefile.top.mk
include Makefile.ci.mk
include Makefile.checks.mk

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
# Partitions first, because the top's levels check needs their passing runs.
signoff: lane-final frontend-final top-final
	signoff run signoff/ndt_lane.toml
	signoff run signoff/ndt_frontend.toml
	signoff run signoff/ndt_engine.toml

clean:
	rm -rf build/*
