# REVISION B
# Revision B gives the east strip to the voxelizer. It is an ECO of the
# base top: the top's flow runs again from the base's netlist with
# TOP_REVISION=B in a build folder of its own, on the partition views that
# the base read. The partitions and their views are never built from here.
REVB_BUILD ?= build/ndt_engine_revb
REVB_BASE ?= build/ndt_engine
REVB_CORES ?= 6
REVB_PARTITIONS = ndt_lane ndt_frontend
REVB_VIEWS = $(REVB_BASE)/views
REVB_STAGES = plan synth floorplan place-gp place cts grt detail-route route eco hold final

# TOP_PARTITIONS is emptied, so the top's view rules do not exist in this
# flow and nothing in it can write the base's views. The netlist is the
# base's, and -o keeps Yosys from making it again when the RTL is newer.
REVB_FLOW = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -o $(REVB_BUILD)/1_2_yosys.v \
	TOP_REVISION=B TOP_BUILD=$(REVB_BUILD) TOP_CORES=$(REVB_CORES) TOP_PARTITIONS= \
	TOP_VIEWS=$(REVB_VIEWS) LANE_VIEWS=$(REVB_VIEWS)/ndt_lane FRONTEND_VIEWS=$(REVB_VIEWS)/ndt_frontend

.PHONY: revb-import revb-bumps $(addprefix revb-,$(REVB_STAGES)) revb-clean

# BASE NETLIST
# A file is copied only when it differs, which keeps later stages current.
REVB_IMPORTS = 1_2_yosys.v 1_2_yosys.sdc

revb-import:
	mkdir -p $(REVB_BUILD)
	for file in $(REVB_IMPORTS); do \
		test -f $(REVB_BASE)/$$file || { echo "revb-import: no $(REVB_BASE)/$$file"; exit 1; }; \
		cmp -s $(REVB_BASE)/$$file $(REVB_BUILD)/$$file || cp -p $(REVB_BASE)/$$file $(REVB_BUILD)/$$file || exit 1; \
	done

$(addprefix revb-,$(REVB_STAGES)): revb-%: revb-import
	+$(REVB_FLOW) top-$*

revb-bumps:
	+$(REVB_FLOW) signoff/ndt_engine_revb.bumps.toml

# RULES INSIDE THE REVISION B FLOW
# The base's view stamps stand in the plan and synthesis stamps for the
# view stamps that the emptied TOP_PARTITIONS leaves out. The partitions'
# layouts are merged in the final stage, whose stamp no longer lists them.
ifeq ($(TOP_BUILD),$(REVB_BUILD))
$(TOP_STAMPS)/plan $(TOP_STAMPS)/synth: $(foreach name,$(REVB_PARTITIONS),$(REVB_BASE)/stamps/views-$(name))

$(TOP_BUILD)/6_final.odb: $(foreach name,$(REVB_PARTITIONS),build/$(name)/6_final.gds)

# Sign-off feeds the grid from the bumps over the narrower die.
signoff/ndt_engine_revb.bumps.toml: $(TOP_STAMPS)/plan $(TOP_LANE_VIEW) $(TOP_FRONTEND_VIEW)
	$(PYTHON) flow/ndt_engine/floorplan.py --lane $(TOP_LANE_VIEW) --frontend $(TOP_FRONTEND_VIEW) \
		--revision B --bumps $@ >/dev/null
endif

# FROZEN TABLE
# The scan links that revision B stitches anew, from both final databases.
.PHONY: revb-frozen
revb-frozen:
	$(ODB_PYTHON) scripts/revb_frozen_links.py $(REVB_BASE)/6_final.odb $(REVB_BUILD)/6_final.odb \
		signoff/ndt_engine_revb.frozen.toml

# SIGN-OFF
.PHONY: signoff-build-ndt_engine_revb signoff-run-ndt_engine_revb signoff-revb

signoff-build-ndt_engine_revb: revb-import
	+$(REVB_FLOW) top-final signoff/ndt_engine_revb.bumps.toml

signoff-run-ndt_engine_revb:
	$(SIGNOFF) run signoff/ndt_engine_revb.toml -j $(SIGNOFF_CORES) --out build/signoff/ndt_engine_revb $(SIGNOFF_FLAGS)

signoff-revb: signoff-build-ndt_engine_revb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-run-ndt_engine_revb

# OWN CHECKS
# The revision check compares both final layouts, and the partition files
# with the hashes that the base's sign-off runs and that of revision B
# recorded, so it runs after them.
.PHONY: revision-b revision-b-cost floorplan-final-ndt_engine_revb scan-shift-ndt_engine_revb revision-b-self-test \
	revision-b-cost-self-test flat-timing-revb clock-skew-revb slvt-share-revb ir-split-revb

revision-b:
	$(ODB_PYTHON) scripts/check_revision_b.py --base $(REVB_BASE)/6_final.odb --revision-b $(REVB_BUILD)/6_final.odb \
		--base-gds $(REVB_BASE)/6_final.gds --revision-b-gds $(REVB_BUILD)/6_final.gds \
		--record build/signoff/ndt_engine/report.json --record build/signoff/ndt_lane/report.json \
		--record build/signoff/ndt_frontend/report.json --revision-b-record build/signoff/ndt_engine_revb/report.json

# The strip's cost for the run records, as a table of both revisions'
# figures. It gives no verdict, so it is not one of the own checks. Revision
# B's flat timing is run by hand into its own folder beside the base's.
revision-b-cost:
	$(PYTHON) scripts/revision_cost.py --base-report build/signoff/ndt_engine/report.json \
		--revb-report build/signoff/ndt_engine_revb/report.json \
		--base-flat $(CHECKS_OUT)/flat_timing --revb-flat $(CHECKS_OUT)/flat_timing_revb \
		--base-build $(REVB_BASE) --revb-build $(REVB_BUILD) --out build/signoff/revision_b_cost.rst

floorplan-final-ndt_engine_revb:
	$(ODB_PYTHON) scripts/check_floorplan.py ndt_engine $(REVB_BUILD)/6_final.odb --final --revision B

# Revision B stitches the top's chains again on its placement, so they are
# shifted through on its own final database.
scan-shift-ndt_engine_revb:
	$(PYTHON) tests/scan_shift/run_top_scan_shift.py --database $(REVB_BUILD)/6_final.odb \
		--out build/scan_shift/ndt_engine_revb

# The base's own checks of the top, on revision B's sign-off run. Each
# reports under a name of its own, so that signoff/pending keeps the
# revisions apart.
flat-timing-revb:
	$(PYTHON) scripts/flat_timing.py --top build/signoff/ndt_engine_revb --out $(CHECKS_OUT)/flat_timing_revb \
		--jobs $(FLAT_JOBS) --threads $(FLAT_THREADS) --check flat-timing-revb

clock-skew-revb:
	$(PYTHON) scripts/check_clock_skew.py --ndt_engine build/signoff/ndt_engine_revb --flat $(CHECKS_OUT)/flat_timing_revb \
		--out $(CHECKS_OUT)/clock_skew_revb --check clock-skew-revb

slvt-share-revb:
	$(PYTHON) scripts/check_slvt.py --ndt_engine build/signoff/ndt_engine_revb --check slvt-share-revb

ir-split-revb:
	$(PYTHON) scripts/check_ir_split.py --ndt_engine build/signoff/ndt_engine_revb --check ir-split-revb

revision-b-self-test:
	$(ODB_PYTHON) tests/check_revision_b_bad_input.py

revision-b-cost-self-test:
	$(PYTHON) tests/revision_cost_bad_input.py

OWN_CHECKS += revision-b floorplan-final-ndt_engine_revb scan-shift-ndt_engine_revb flat-timing-revb clock-skew-revb \
	slvt-share-revb ir-split-revb

# HAND-OFF
.PHONY: handoff-revb

handoff: handoff-revb

handoff-revb:
	+$(REVB_FLOW) handoff-files HANDOFF=$(HANDOFF_ROOT)/revb HANDOFF_BUILD=$(REVB_BUILD)

revb-clean:
	rm -rf $(REVB_BUILD)
