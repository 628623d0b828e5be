TOP_CORES ?= 4
TOP_BUILD ?= build/ndt_engine
TOP_REVISION ?= A
PYTHON ?= python3

# The flow runs from the project's root, so every path stays relative and
# each stage keeps its database in build/ndt_engine/.
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/ndt_engine/config.mk TOP_BUILD=$(TOP_BUILD) \
	WORK_HOME=$(TOP_BUILD) RESULTS_DIR=$(TOP_BUILD) LOG_DIR=$(TOP_BUILD)/logs \
	REPORTS_DIR=$(TOP_BUILD)/reports OBJECTS_DIR=$(TOP_BUILD)/objects \
	NUM_CORES=$(TOP_CORES)

TOP_VIEWS = $(TOP_BUILD)/views
TOP_LANE_VIEW ?= $(TOP_VIEWS)/ndt_lane/ndt_lane.lef
TOP_FRONTEND_VIEW ?= $(TOP_VIEWS)/ndt_frontend/ndt_frontend.lef

.PHONY: top-views top-plan top-netlist top-synth top-floorplan top-place-gp top-place top-cts top-grt top-route \
	top-final top-early top-clean

# PARTITION VIEWS
# Abstracts and timing models are written in the top's own folder from
# copies of the partitions' databases, at the stage that ABSTRACT_SOURCE
# names. Each Liberty file is written in a session of its own, because with
# several corners loaded the fast view gets the slow clock-to-output. The
# copy of the SDC loses the clock's driving cell, which write_timing_model
# would otherwise count into every arc.
ABSTRACT_SOURCE ?= 4_cts
ABSTRACT_SDC ?= $(ABSTRACT_SOURCE)
TOP_VIEW_CORNERS = slow typical fast
TOP_PARTITIONS ?= ndt_lane ndt_frontend

# $(call top_view,NAME,CORNER)
top_view = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=$(TOP_VIEWS)/$(1) RESULTS_DIR=$(TOP_VIEWS)/$(1) LOG_DIR=$(TOP_VIEWS)/$(1)/logs \
	REPORTS_DIR=$(TOP_VIEWS)/$(1)/reports OBJECTS_DIR=$(TOP_VIEWS)/$(1)/objects \
	NUM_CORES=$(TOP_CORES) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=$(2) \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' do-generate_abstract

top-views:
	for name in $(TOP_PARTITIONS); do \
		mkdir -p $(TOP_VIEWS)/$$name && \
		cp build/$$name/$(ABSTRACT_SOURCE).odb $(TOP_VIEWS)/$$name/ && \
		sed '/^set_driving_cell .*get_ports {core_clk}/d' build/$$name/$(ABSTRACT_SDC).sdc \
			> $(TOP_VIEWS)/$$name/$(ABSTRACT_SDC).sdc || exit 1; \
		if [ -f build/$$name/$(ABSTRACT_SOURCE).spef ]; then \
			cp build/$$name/$(ABSTRACT_SOURCE).spef $(TOP_VIEWS)/$$name/ || exit 1; \
		fi; \
	done
	$(foreach name,$(TOP_PARTITIONS),$(foreach corner,$(TOP_VIEW_CORNERS),$(call top_view,$(name),$(corner)) && )) true

# FLOORPLAN PLAN
$(TOP_BUILD)/plan.tcl: flow/ndt_engine/floorplan.py $(TOP_LANE_VIEW) $(TOP_FRONTEND_VIEW)
	mkdir -p $(TOP_BUILD)
	$(PYTHON) flow/ndt_engine/floorplan.py --lane $(TOP_LANE_VIEW) --frontend $(TOP_FRONTEND_VIEW) \
		--revision $(TOP_REVISION) --tcl $@ | tee $(TOP_BUILD)/plan.txt

# The feed points follow the die, which follows the partitions' outlines,
# so this committed file is made again whenever their abstracts change.
signoff/ndt_engine.bumps.toml: flow/ndt_engine/floorplan.py $(TOP_LANE_VIEW) $(TOP_FRONTEND_VIEW)
	$(PYTHON) flow/ndt_engine/floorplan.py --lane $(TOP_LANE_VIEW) --frontend $(TOP_FRONTEND_VIEW) \
		--bumps $@ >/dev/null

top-plan: $(TOP_BUILD)/plan.tcl

# STAGES
# The netlist alone needs no partition views, so CI's early check can run
# on a fresh build.
top-netlist:
	$(TOP_ORFS) $(TOP_BUILD)/1_2_yosys.v

top-synth:
	$(TOP_ORFS) synth

top-floorplan: top-plan
	$(TOP_ORFS) floorplan

top-place-gp: top-plan
	$(TOP_ORFS) $(TOP_BUILD)/3_3_place_gp.odb

top-place: top-plan
	$(TOP_ORFS) place

top-cts: top-plan
	$(TOP_ORFS) cts

top-grt: top-plan
	$(TOP_ORFS) grt

top-route: top-plan
	$(TOP_ORFS) route

top-final: top-plan
	$(TOP_ORFS) finish

# EARLY SIGN-OFF
top-early: top-place-gp
	signoff run signoff/ndt_engine.toml --early $(TOP_BUILD)/3_3_place_gp.odb \
		-j $(TOP_CORES) --out build/signoff/ndt_engine.early

top-clean:
	rm -rf $(TOP_BUILD)
