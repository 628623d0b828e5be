# The router's result depends on its thread count, so each revision keeps its own
TOP_CORES ?= 8
TOP_BUILD ?= build/ndt_engine
TOP_REVISION ?= A
PYTHON ?= python3
STAGE_STAMP = scripts/stage_stamp.sh

# The flow runs from the project's root, so every path stays relative and
# each stage keeps its database in build/ndt_engine/. The stages call the
# flow's do- targets, which ignore file dates, because the stamps decide
# what is out of date (see Makefile.partitions.mk).
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/ndt_engine/config.mk TOP_BUILD=$(TOP_BUILD) \
	WORK_HOME=$(TOP_BUILD) RESULTS_DIR=$(TOP_BUILD) LOG_DIR=$(TOP_BUILD)/logs \
	REPORTS_DIR=$(TOP_BUILD)/reports OBJECTS_DIR=$(TOP_BUILD)/objects \
	NUM_CORES=$(TOP_CORES)

TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_SETTINGS = flow/ndt_engine/config.mk
TOP_VIEWS = $(TOP_BUILD)/views
TOP_LANE_VIEW ?= $(TOP_VIEWS)/ndt_lane/ndt_lane.lef
TOP_FRONTEND_VIEW ?= $(TOP_VIEWS)/ndt_frontend/ndt_frontend.lef

.PHONY: FORCE top-views top-plan top-netlist top-synth top-floorplan top-place-gp top-place top-cts top-grt \
	top-detail-route top-route top-eco top-hold top-final top-early top-clean handoff
FORCE:

# PARTITION VIEWS
# Abstracts and timing models are written in the top's own folder from
# copies of the partitions' databases, at the stage that ABSTRACT_SOURCE
# names. Each Liberty file is written in a session of its own, because with
# several corners loaded the fast view gets the slow clock-to-output. The
# copy of the SDC loses the clock's driving cell, which write_timing_model
# would otherwise count into every arc. The top is built from the final
# databases. Views of 4_cts let it start before the partitions are routed,
# but their clock latency runs about 40 ps over the routed block's, so a top
# balanced to them misses hold on the final views.
ABSTRACT_SOURCE ?= 6_final
ABSTRACT_SDC ?= $(ABSTRACT_SOURCE)
TOP_VIEW_CORNERS = slow typical fast
TOP_PARTITIONS ?= ndt_lane ndt_frontend
TOP_VIEW_LEFS = $(foreach name,$(TOP_PARTITIONS),$(TOP_VIEWS)/$(name)/$(name).lef)

# The supply pins are cut in the copy before the abstract is written.
TOP_VIEW_HOOKS = flow/ndt_engine/cut_supply_pins.tcl

# The partition stage whose stamp covers ABSTRACT_SOURCE, by its leading digit
ABSTRACT_STAGE = $(word $(firstword $(subst _, ,$(ABSTRACT_SOURCE))),synth floorplan place cts route final)

# $(call top_view,NAME,CORNER)
top_view = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=$(TOP_VIEWS)/$(1) RESULTS_DIR=$(TOP_VIEWS)/$(1) LOG_DIR=$(TOP_VIEWS)/$(1)/logs \
	REPORTS_DIR=$(TOP_VIEWS)/$(1)/reports OBJECTS_DIR=$(TOP_VIEWS)/$(1)/objects \
	NUM_CORES=$(TOP_CORES) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=$(2) \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' do-generate_abstract

# $(call view_rules,NAME)
define view_rules
$(TOP_STAMPS)/views-$(1): build/$(1)/stamps/$(ABSTRACT_STAGE) FORCE
	+@$(STAGE_STAMP) $$@ $(TOP_VIEWS)/$(1)/$(1).lef ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	    ABSTRACT_SDC=$(ABSTRACT_SDC) CORNERS="$(TOP_VIEW_CORNERS)" -- $$< $(TOP_VIEW_HOOKS)

$(TOP_VIEWS)/$(1)/$(1).lef: $(TOP_STAMPS)/views-$(1) build/$(1)/$(ABSTRACT_SOURCE).odb
	rm -rf $(TOP_VIEWS)/$(1)
	mkdir -p $(TOP_VIEWS)/$(1)
	cp build/$(1)/$(ABSTRACT_SOURCE).odb $(TOP_VIEWS)/$(1)/
	sed '/^set_driving_cell .*get_ports {core_clk}/d' build/$(1)/$(ABSTRACT_SDC).sdc \
		> $(TOP_VIEWS)/$(1)/$(ABSTRACT_SDC).sdc
	if [ -f build/$(1)/$(ABSTRACT_SOURCE).spef ]; then cp build/$(1)/$(ABSTRACT_SOURCE).spef $(TOP_VIEWS)/$(1)/; fi
	CUT_DATABASE=$(TOP_VIEWS)/$(1)/$(ABSTRACT_SOURCE).odb openroad -no_init -no_splash -exit \
		flow/ndt_engine/cut_supply_pins.tcl > $(TOP_VIEWS)/$(1)/cut_supply_pins.log
	$$(foreach corner,$$(TOP_VIEW_CORNERS),$$(call top_view,$(1),$$(corner)) && ) true
endef

$(foreach name,$(TOP_PARTITIONS),$(eval $(call view_rules,$(name))))

top-views: $(TOP_VIEW_LEFS)

# FLOORPLAN PLAN
$(TOP_STAMPS)/plan: $(addprefix $(TOP_STAMPS)/views-,$(TOP_PARTITIONS)) FORCE
	+@$(STAGE_STAMP) $@ $(TOP_BUILD)/plan.tcl TOP_REVISION=$(TOP_REVISION) -- \
	    $(filter-out FORCE,$^) flow/ndt_engine/floorplan.py

$(TOP_BUILD)/plan.tcl: $(TOP_STAMPS)/plan $(TOP_LANE_VIEW) $(TOP_FRONTEND_VIEW)
	mkdir -p $(TOP_BUILD)
	$(PYTHON) flow/ndt_engine/floorplan.py --lane $(TOP_LANE_VIEW) --frontend $(TOP_FRONTEND_VIEW) \
		--revision $(TOP_REVISION) --tcl $@ | tee $(TOP_BUILD)/plan.txt

# The feed points follow the die, which follows the partitions' outlines,
# so this committed file is made again whenever the plan's inputs change.
signoff/ndt_engine.bumps.toml: $(TOP_STAMPS)/plan $(TOP_LANE_VIEW) $(TOP_FRONTEND_VIEW)
	$(PYTHON) flow/ndt_engine/floorplan.py --lane $(TOP_LANE_VIEW) --frontend $(TOP_FRONTEND_VIEW) \
		--bumps $@ >/dev/null

top-plan: $(TOP_BUILD)/plan.tcl

# STAGE INPUTS
# Each hook script in config.mk belongs to the stage that runs it. The final
# layout merges the partitions' GDS that exist, as config.mk does.
TOP_SYNTH_HOOKS = flow/ndt_engine/blackboxes.tcl
TOP_FLOORPLAN_HOOKS = $(addprefix flow/ndt_engine/,die.tcl pins.tcl post_floorplan.tcl scan_replace.tcl regions.tcl \
	macros.tcl pdn.tcl feed_points.tcl)
TOP_PLACE_GP_HOOKS = flow/ndt_engine/scan_stitch.tcl
TOP_PLACE_HOOKS = flow/ndt_engine/scan_stitch.tcl flow/ndt_engine/corridor_repeaters.tcl flow/common/post_detail_place.tcl
TOP_CTS_HOOKS = flow/ndt_engine/pre_cts.tcl flow/ndt_engine/post_cts.tcl constraints/ndt_engine.sdc
TOP_PIN_REPAIR_HOOKS = flow/ndt_engine/pin_repair.tcl
TOP_ECO_HOOKS = flow/ndt_engine/eco_extract.tcl flow/ndt_engine/eco.tcl flow/ndt_engine/eco_constraints.tcl flow/ndt_engine/eco_route.tcl flow/ndt_engine/eco_read_spef.tcl flow/common/eco.tcl flow/common/eco_route.tcl $(TOP_PIN_REPAIR_HOOKS)
TOP_HOLD_HOOKS = flow/ndt_engine/hold_extract.tcl flow/ndt_engine/hold.tcl flow/ndt_engine/route_slew.tcl flow/ndt_engine/gate_delay.tcl
TOP_FINAL_HOOKS = flow/ndt_engine/pre_final_report.tcl
# Both revisions set the read mux's last gates by their pins before global
# placement and free them after it (read_mux.tcl, global_place.tcl, which
# runs the scan stitching of config.mk's hook too). They are given here, not
# in config.mk, which is in every stage's stamp.
TOP_READ_MUX_HOOKS = flow/ndt_engine/read_mux.tcl flow/ndt_engine/global_place.tcl
TOP_PLACE_GP_HOOKS += $(TOP_READ_MUX_HOOKS)
TOP_PLACE_HOOKS += $(TOP_READ_MUX_HOOKS)
TOP_ORFS += PRE_GLOBAL_PLACE_SKIP_IO_TCL=$(CURDIR)/flow/ndt_engine/read_mux.tcl \
	POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/ndt_engine/global_place.tcl
TOP_PARTITION_GDS = $(wildcard $(foreach name,$(TOP_PARTITIONS),build/$(name)/6_final.gds))

TOP_UNSTAMPED = $(filter-out $(TOP_VIEW_HOOKS) $(TOP_SYNTH_HOOKS) $(TOP_FLOORPLAN_HOOKS) $(TOP_PLACE_HOOKS) $(TOP_CTS_HOOKS) \
	$(TOP_PIN_REPAIR_HOOKS) $(TOP_ECO_HOOKS) $(TOP_HOLD_HOOKS) $(TOP_FINAL_HOOKS),$(wildcard flow/ndt_engine/*.tcl))
ifneq ($(TOP_UNSTAMPED),)
$(warning $(TOP_UNSTAMPED) in no stage's stamp of the top)
endif

# NETLIST
# The netlist alone needs no partition views, so CI's early check can run
# on a fresh build.
$(TOP_STAMPS)/netlist: FORCE
	+@$(STAGE_STAMP) $@ $(TOP_BUILD)/1_2_yosys.v -- \
	    $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/lane/*.sv rtl/frontend/*.sv)) \
	    constraints/ndt_engine.sdc $(TOP_SYNTH_HOOKS) $(TOP_SETTINGS)

$(TOP_BUILD)/1_2_yosys.v: $(TOP_STAMPS)/netlist
	$(TOP_ORFS) do-yosys-canonicalize do-yosys

# SYNTHESIS DATABASE
$(TOP_STAMPS)/synth: $(TOP_STAMPS)/netlist $(addprefix $(TOP_STAMPS)/views-,$(TOP_PARTITIONS)) FORCE
	+@$(STAGE_STAMP) $@ $(TOP_BUILD)/1_synth.odb -- $(filter-out FORCE,$^) $(TOP_SETTINGS)

$(TOP_BUILD)/1_synth.odb: $(TOP_STAMPS)/synth $(TOP_BUILD)/1_2_yosys.v $(TOP_VIEW_LEFS)
	$(TOP_ORFS) do-1_synth

# FLOORPLAN
$(TOP_STAMPS)/floorplan: $(TOP_STAMPS)/synth $(TOP_STAMPS)/plan FORCE
	+@$(STAGE_STAMP) $@ $(TOP_BUILD)/2_floorplan.odb -- $(filter-out FORCE,$^) $(TOP_FLOORPLAN_HOOKS) $(TOP_SETTINGS)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/floorplan $(TOP_BUILD)/1_synth.odb $(TOP_BUILD)/plan.tcl
	$(TOP_ORFS) do-floorplan

# LATER STAGES
# $(call top_stage,STAGE,UPSTREAM STAGE,DATABASE,UPSTREAM DATABASE,INPUTS,FLOW TARGETS)
define top_stage
$(TOP_STAMPS)/$(1): $(TOP_STAMPS)/$(2) FORCE
	+@$(STAGE_STAMP) $$@ $(TOP_BUILD)/$(3) -- $$< $(5) $(TOP_SETTINGS)

$(TOP_BUILD)/$(3): $(TOP_STAMPS)/$(1) $(TOP_BUILD)/$(4)
	$$(TOP_ORFS) $(6)
endef

$(eval $(call top_stage,place-gp,floorplan,3_3_place_gp.odb,2_floorplan.odb,$(TOP_PLACE_GP_HOOKS), \
	do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call top_stage,place,floorplan,3_place.odb,2_floorplan.odb,$(TOP_PLACE_HOOKS),do-place))
$(eval $(call top_stage,cts,place,4_cts.odb,3_place.odb,$(TOP_CTS_HOOKS),do-cts))
$(eval $(call top_stage,grt,cts,5_1_grt.odb,4_cts.odb,,do-grt))

# ROUTING AND PIN REPAIR
# The detailed router can leave a partition's or SRAM's pin without wire
# and count no violation, so its database is kept as 5_2_route_drt.odb and
# the repair stage checks every signal pin of a block on it, mends the open
# ones and writes the 5_2_route.odb that fill reads. Each output is removed
# first and must exist afterwards, so a run that stops early never passes.
$(TOP_STAMPS)/route: $(TOP_STAMPS)/grt FORCE
	+@$(STAGE_STAMP) $@ $(TOP_BUILD)/5_2_route_drt.odb -- $< $(TOP_SETTINGS)

$(TOP_BUILD)/5_2_route_drt.odb: $(TOP_STAMPS)/route $(TOP_BUILD)/5_1_grt.odb
	rm -f $@ $(TOP_BUILD)/5_2_route.odb
	$(TOP_ORFS) do-5_2_route
	mv $(TOP_BUILD)/5_2_route.odb $@

# The stamp is taken against the repair's report, which only this stage
# writes, so a 5_route.odb that was routed before the stage existed is never
# adopted as repaired.
$(TOP_STAMPS)/pin-repair: $(TOP_STAMPS)/route FORCE
	+@$(STAGE_STAMP) $@ $(TOP_BUILD)/reports/pin_repair.rpt -- $< $(TOP_PIN_REPAIR_HOOKS) $(TOP_SETTINGS)

$(TOP_BUILD)/5_3_fillcell.odb: $(TOP_STAMPS)/pin-repair $(TOP_BUILD)/5_2_route_drt.odb
	rm -f $(TOP_BUILD)/reports/pin_repair.rpt $(TOP_BUILD)/5_2_route.odb $@
	$(TOP_ORFS) RUN_SCRIPT=flow/ndt_engine/pin_repair.tcl RUN_LOG_NAME_STEM=5_2_pin_repair run
	test -f $(TOP_BUILD)/5_2_route.odb
	$(TOP_ORFS) do-5_3_fillcell
	test -f $@

# ECO
# TOP_ECO = 1 extracts the routed and filled top in a session of its own
# (flow/ndt_engine/eco_extract.tcl), repairs it on that extraction with the
# partitions' ECO script (slew, then setup, then hold; through
# flow/ndt_engine/eco.tcl, which removes only the wires of the nets that the
# repair touched), routes those nets over the kept wires,
# and checks and mends the block pins of that route as the stage above does,
# writing 5_6_eco.odb. On a copy of run engine-closure-route the repair read
# sign-off's figures before it and setup +10.5 ps, hold +10.2 ps and no slew
# miss after it. With TOP_ECO = 0 the stage copies the filled database, as
# the stock flow does. Each output is removed first and must exist
# afterwards.
TOP_ECO ?= 1

$(TOP_STAMPS)/eco: $(TOP_STAMPS)/pin-repair FORCE
	+@$(STAGE_STAMP) $@ $(TOP_BUILD)/5_6_eco.odb TOP_ECO=$(TOP_ECO) -- $< $(TOP_ECO_HOOKS) $(TOP_SETTINGS)

$(TOP_BUILD)/5_6_eco.odb: $(TOP_STAMPS)/eco $(TOP_BUILD)/5_3_fillcell.odb
	rm -f $@ $(TOP_BUILD)/5_4_eco.odb $(TOP_BUILD)/5_5_eco_route.odb $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/reports/eco_pin_repair.rpt \
		$(TOP_BUILD)/5_4_eco_before.spef
ifeq ($(TOP_ECO),1)
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/ndt_engine/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run
	test -s $(TOP_BUILD)/5_4_eco_before.spef
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/ndt_engine/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $(TOP_BUILD)/5_4_eco.odb
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/ndt_engine/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route \
		ECO_ROUTE_LOG=$(CURDIR)/$(TOP_BUILD)/logs/5_5_eco_route.log run
	mv $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/5_5_eco_route.odb
	$(TOP_ORFS) RUN_SCRIPT=flow/ndt_engine/pin_repair.tcl RUN_LOG_NAME_STEM=5_6_eco_pin_repair \
		PIN_REPAIR_INPUT=5_5_eco_route.odb PIN_REPAIR_OUTPUT=5_6_eco.odb PIN_REPAIR_REPORT=eco_pin_repair.rpt run
	test -f $(TOP_BUILD)/reports/eco_pin_repair.rpt
	test -f $@
	grep -h '^eco' $(TOP_BUILD)/logs/5_4_eco.log $(TOP_BUILD)/logs/5_5_eco_route.log
else
	cp $(TOP_BUILD)/5_3_fillcell.odb $@
endif
	$(TOP_ORFS) do-5_route.sdc
	test -f $(TOP_BUILD)/5_route.sdc

# HOLD ROUND
# The ECO's route of every net moves hold at the inputs (flow/ndt_engine/
# hold.tcl gives the case). The routed top after the ECO is extracted in a
# session of its own (hold_extract.tcl) and hold.tcl repairs hold alone to
# TOP_HOLD_MARGIN ps on it, routing only the nets of the cells that it adds
# or resizes over the kept wires of the rest, and writes 5_route.odb, which
# the final stage reads. With nothing to change it copies the ECO's
# database. Before the repair it takes back the hold buffers that a
# path under TOP_HOLD_SETUP_MARGIN ps of setup does not need, the ECO's
# setup margin (hold.tcl gives the case). Ahead of the repair it puts delay
# stages in front of the clock gate of any gated tree of core_clk that lies
# more than 20 ps before the clock's mean at SS (gate_delay.tcl gives the
# case). After the repair it buffers each load of a long net that reads
# more than 288 ps of slew on that extraction, at the middle of the net's
# routed way (route_slew.tcl gives the case).
# The output is removed first and must exist afterwards.
# hold.tcl repeats the legalization and the route, antenna and fill steps
# of flow/common/eco.tcl and eco_route.tcl: those files are in the stamps of
# the partitions' signed-off ECO stages, which a shared file would make run
# again, so the steps stay written out until those stages are next rebuilt.
TOP_HOLD_MARGIN ?= 5
TOP_HOLD_SETUP_MARGIN ?= 25

$(TOP_STAMPS)/hold: $(TOP_STAMPS)/eco FORCE
	+@$(STAGE_STAMP) $@ $(TOP_BUILD)/5_route.odb TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
		TOP_HOLD_SETUP_MARGIN=$(TOP_HOLD_SETUP_MARGIN) -- $< $(TOP_HOLD_HOOKS) $(TOP_SETTINGS)

$(TOP_BUILD)/5_route.odb: $(TOP_STAMPS)/hold $(TOP_BUILD)/5_6_eco.odb
	rm -f $@ $(TOP_BUILD)/5_7_hold_before.spef
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/ndt_engine/hold_extract.tcl RUN_LOG_NAME_STEM=5_7_hold_extract run
	test -s $(TOP_BUILD)/5_7_hold_before.spef
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/ndt_engine/hold.tcl RUN_LOG_NAME_STEM=5_7_hold \
		TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) TOP_HOLD_SETUP_MARGIN=$(TOP_HOLD_SETUP_MARGIN) run
	test -f $@
	grep -h '^hold\|^route slew' $(TOP_BUILD)/logs/5_7_hold.log

$(eval $(call top_stage,final,hold,6_final.odb,5_route.odb,$(TOP_FINAL_HOOKS) $(TOP_PARTITION_GDS),do-finish do-gds))

top-netlist: $(TOP_BUILD)/1_2_yosys.v
top-synth: $(TOP_BUILD)/1_synth.odb
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place-gp: $(TOP_BUILD)/3_3_place_gp.odb
top-place: $(TOP_BUILD)/3_place.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-detail-route: $(TOP_BUILD)/5_2_route_drt.odb
top-route: $(TOP_BUILD)/5_3_fillcell.odb
top-eco: $(TOP_BUILD)/5_6_eco.odb
top-hold: $(TOP_BUILD)/5_route.odb
top-final: $(TOP_BUILD)/6_final.odb

# EARLY SIGN-OFF
top-early: top-place-gp
	signoff run signoff/ndt_engine.toml --early $(TOP_BUILD)/3_3_place_gp.odb \
		-j $(TOP_CORES) --out build/signoff/ndt_engine.early

# HAND-OFF
# Chip integration receives each revision's layout, abstract, Liberty for
# each corner, netlist, parasitics for each corner and SDC for each mode,
# the base's in build/handoff/base and revision B's in build/handoff/revb
# (Makefile.revb.mk). As for the partitions' views, each Liberty file is
# written in a session of its own from the flow's SDC without the clocks'
# driving cells. The SDC of a mode is written by the timer from the
# committed constraints, so it stands alone. ASAP7 has one set of
# extraction rules, so the flow's one SPEF serves every corner.
HANDOFF_ROOT ?= build/handoff
HANDOFF ?= $(HANDOFF_ROOT)/base
HANDOFF_DESIGN ?= ndt_engine
HANDOFF_BUILD ?= $(TOP_BUILD)
HANDOFF_SOURCE ?= 6_final
HANDOFF_SDC ?= $(HANDOFF_SOURCE)
HANDOFF_CLOCKS ?= core_clk fabric_clk
HANDOFF_MODES ?= func shift
HANDOFF_CORNERS = slow typical fast
HANDOFF_PARTITION_NETLISTS ?= build/ndt_lane/6_final.v build/ndt_frontend/6_final.v
HANDOFF_TYPICAL_LIBS ?= $$(TC_NLDM_LIB_FILES) $$(SCAN_BUFFER_LIB) \
	$$(LANE_VIEWS)/ndt_lane_typical.lib $$(FRONTEND_VIEWS)/ndt_frontend_typical.lib
# The database is named by its absolute path, which no rule builds, so the
# hand-off is written from the top as built by make signoff and never starts
# the top's flow with other views.
HANDOFF_DATABASE = $(abspath $(HANDOFF_BUILD)/$(HANDOFF_SOURCE).odb)
HANDOFF_WORK = $(HANDOFF_BUILD)/handoff
HANDOFF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(HANDOFF_DESIGN)/config.mk TOP_BUILD=$(TOP_BUILD) \
	WORK_HOME=$(HANDOFF_WORK) RESULTS_DIR=$(HANDOFF_WORK) LOG_DIR=$(HANDOFF_WORK)/logs \
	REPORTS_DIR=$(HANDOFF_WORK)/reports OBJECTS_DIR=$(HANDOFF_WORK)/objects \
	NUM_CORES=$(TOP_CORES)

.PHONY: handoff-base handoff-files

handoff: handoff-base

handoff-base: handoff-files

handoff-files: $(HANDOFF)/$(HANDOFF_DESIGN).gds $(HANDOFF)/$(HANDOFF_DESIGN).lef $(HANDOFF)/$(HANDOFF_DESIGN).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_DESIGN)_$(corner).lib $(HANDOFF)/$(HANDOFF_DESIGN)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(HANDOFF_DESIGN)_$(mode).sdc)

# Every clock's driving cell must be gone from the copy of the SDC.
$(HANDOFF_WORK)/$(HANDOFF_SOURCE).odb: $(HANDOFF_DATABASE)
	rm -rf $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK)
	sed $(foreach clock,$(HANDOFF_CLOCKS),-e '/^set_driving_cell .*get_ports {$(clock)}/d') \
		$(HANDOFF_BUILD)/$(HANDOFF_SDC).sdc > $(HANDOFF_WORK)/$(HANDOFF_SDC).sdc
	test $$(grep -c '^set_driving_cell' $(HANDOFF_BUILD)/$(HANDOFF_SDC).sdc) -eq \
		$$(( $$(grep -c '^set_driving_cell' $(HANDOFF_WORK)/$(HANDOFF_SDC).sdc) + $(words $(HANDOFF_CLOCKS)) ))
	if [ -f $(HANDOFF_BUILD)/$(HANDOFF_SOURCE).spef ]; then cp $(HANDOFF_BUILD)/$(HANDOFF_SOURCE).spef $(HANDOFF_WORK)/; fi
	cp $(HANDOFF_DATABASE) $@

$(HANDOFF_WORK)/$(HANDOFF_DESIGN).lef: $(HANDOFF_WORK)/$(HANDOFF_SOURCE).odb
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ORFS) ABSTRACT_SOURCE=$(HANDOFF_SOURCE) CORNERS=$(corner) \
		TYPICAL_LIB_FILES='$(HANDOFF_TYPICAL_LIBS)' do-generate_abstract && test -s $(HANDOFF_WORK)/$(HANDOFF_DESIGN)_$(corner).lib && ) true
	test -s $@

$(HANDOFF)/$(HANDOFF_DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_DESIGN)_$(corner).lib): \
		$(HANDOFF_WORK)/$(HANDOFF_DESIGN).lef
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_WORK)/$(notdir $@) $@

$(HANDOFF)/$(HANDOFF_DESIGN).gds: $(HANDOFF_DATABASE)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_BUILD)/$(HANDOFF_SOURCE).gds $@

$(HANDOFF)/$(HANDOFF_DESIGN)_%.spef: $(HANDOFF_DATABASE)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_BUILD)/$(HANDOFF_SOURCE).spef $@

# The partitions are cells of the top's netlist, so their own final
# netlists follow it in the same file, which then stands alone for LVS and
# gate-level simulation. Both revisions carry the same partition netlists.
$(HANDOFF)/$(HANDOFF_DESIGN).v: $(HANDOFF_WORK)/$(HANDOFF_SOURCE).odb scripts/write_handoff.tcl $(HANDOFF_PARTITION_NETLISTS)
	mkdir -p $(HANDOFF)
	rm -f $@ $(HANDOFF_WORK)/$(HANDOFF_DESIGN).v
	$(HANDOFF_ORFS) RUN_SCRIPT=scripts/write_handoff.tcl RUN_LOG_NAME_STEM=netlist \
		HANDOFF_ODB=$(HANDOFF_SOURCE).odb HANDOFF_NETLIST=$(abspath $(HANDOFF_WORK)/$(HANDOFF_DESIGN).v) run
	test -s $(HANDOFF_WORK)/$(HANDOFF_DESIGN).v
	cat $(HANDOFF_WORK)/$(HANDOFF_DESIGN).v $(HANDOFF_PARTITION_NETLISTS) > $@

$(HANDOFF)/$(HANDOFF_DESIGN)_%.sdc: $(HANDOFF_WORK)/$(HANDOFF_SOURCE).odb constraints/$(HANDOFF_DESIGN).sdc \
		scripts/write_handoff.tcl
	mkdir -p $(HANDOFF)
	rm -f $@
	$(HANDOFF_ORFS) RUN_SCRIPT=scripts/write_handoff.tcl RUN_LOG_NAME_STEM=sdc_$* \
		HANDOFF_ODB=$(HANDOFF_SOURCE).odb HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=constraints/$(HANDOFF_DESIGN).sdc \
		HANDOFF_MODE_SDC=$(abspath $@) run
	test -s $@

top-clean:
	rm -rf $(TOP_BUILD)
