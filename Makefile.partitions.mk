# PARTITIONS
# Each partition runs OpenROAD-flow-scripts one stage at a time, and every
# stage keeps its database in build/NAME/.

# Each partition runs at a fixed thread count, since the placer and the
# router give the same result only at the same count.
ndt_lane_CORES ?= 8
ndt_frontend_CORES ?= 4
PARTITION_COMMON = flow/common/partition.mk
STAGE_STAMP = scripts/stage_stamp.sh

# $(call partition_flow,NAME,TARGETS)
partition_flow = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
    WORK_HOME=$(CURDIR)/build/$(1) \
    RESULTS_DIR=$(CURDIR)/build/$(1) \
    LOG_DIR=$(CURDIR)/build/$(1)/logs \
    REPORTS_DIR=$(CURDIR)/build/$(1)/reports \
    OBJECTS_DIR=$(CURDIR)/build/$(1)/objects \
    NUM_CORES=$($(1)_CORES) \
    $(2)

# STAGE STAMPS
# A database is remade when its stage's stamp is newer. The stamp lists the
# sha256 of every input of the stage, the upstream stage's stamp among them,
# and is rewritten only when that list changes, so a checkout with new file
# dates reruns nothing. The first stamp of a stage takes its database's time
# when the database is newer than every input, so databases built before
# the stamps are kept. Stamps are also updated under make -n, to show what
# would run.
.PHONY: FORCE
FORCE:

# STAGE INPUTS
# Each hook script in flow/common/partition.mk belongs to the stage that
# runs it.
PARTITION_FLOORPLAN_HOOKS = $(addprefix flow/common/,pins.tcl scan_replace.tcl macro_place.tcl pdn.tcl)
PARTITION_PLACE_GP_HOOKS = flow/common/scan_stitch.tcl
PARTITION_PLACE_HOOKS = flow/common/scan_stitch.tcl flow/common/post_detail_place.tcl
PARTITION_CTS_HOOKS = flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/scan_reorder.tcl
PARTITION_ROUTE_HOOKS = flow/common/pre_global_route.tcl flow/common/post_global_route.tcl
PARTITION_ECO_HOOKS = flow/common/eco.tcl flow/common/eco_route.tcl

PARTITION_UNSTAMPED = $(filter-out $(PARTITION_FLOORPLAN_HOOKS) $(PARTITION_PLACE_HOOKS) $(PARTITION_CTS_HOOKS) \
	$(PARTITION_ROUTE_HOOKS) $(PARTITION_ECO_HOOKS), \
	$(wildcard flow/common/*.tcl))
ifneq ($(PARTITION_UNSTAMPED),)
$(warning $(PARTITION_UNSTAMPED) in no stage's stamp of the partitions)
endif

# $(call partition_rules,NAME,SHORT,RTL FOLDER)
define partition_rules
$(1)_BUILD = build/$(1)
$(1)_STAMPS = build/$(1)/stamps
$(1)_SETTINGS = flow/$(1)/config.mk $(PARTITION_COMMON)

# SYNTHESIS
$$($(1)_STAMPS)/synth: FORCE
	+@$(STAGE_STAMP) $$@ $$($(1)_BUILD)/1_synth.odb -- \
	    $$(sort $$(wildcard rtl/$(3)/*.sv rtl/common/*.sv)) constraints/$(1).sdc $$($(1)_SETTINGS)

$$($(1)_BUILD)/1_synth.odb: $$($(1)_STAMPS)/synth
	$$(call partition_flow,$(1),clean_synth synth)

# OUTLINE
$$($(1)_STAMPS)/outline: $$($(1)_STAMPS)/synth FORCE
	+@$(STAGE_STAMP) $$@ $$($(1)_BUILD)/outline.mk -- $$< flow/common/outline.py $$($(1)_SETTINGS)

$$($(1)_BUILD)/outline.mk: $$($(1)_STAMPS)/outline $$($(1)_BUILD)/1_synth.odb
	$$(call partition_flow,$(1),do-outline)

# FLOORPLAN
$$($(1)_STAMPS)/floorplan: $$($(1)_STAMPS)/outline FORCE
	+@$(STAGE_STAMP) $$@ $$($(1)_BUILD)/2_floorplan.odb -- $$< $(PARTITION_FLOORPLAN_HOOKS) $$($(1)_SETTINGS)

$$($(1)_BUILD)/2_floorplan.odb: $$($(1)_STAMPS)/floorplan $$($(1)_BUILD)/outline.mk
	$$(call partition_flow,$(1),do-floorplan)

# PLACEMENT
$$($(1)_STAMPS)/place-gp: $$($(1)_STAMPS)/floorplan FORCE
	+@$(STAGE_STAMP) $$@ $$($(1)_BUILD)/3_3_place_gp.odb -- $$< $(PARTITION_PLACE_GP_HOOKS) $$($(1)_SETTINGS)

$$($(1)_BUILD)/3_3_place_gp.odb: $$($(1)_STAMPS)/place-gp $$($(1)_BUILD)/2_floorplan.odb
	$$(call partition_flow,$(1),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$$($(1)_STAMPS)/place: $$($(1)_STAMPS)/floorplan FORCE
	+@$(STAGE_STAMP) $$@ $$($(1)_BUILD)/3_place.odb -- $$< $(PARTITION_PLACE_HOOKS) $$($(1)_SETTINGS)

$$($(1)_BUILD)/3_place.odb: $$($(1)_STAMPS)/place $$($(1)_BUILD)/2_floorplan.odb
	$$(call partition_flow,$(1),do-place)

# CLOCK TREE
# The hook after the tree reads the constraints again.
$$($(1)_STAMPS)/cts: $$($(1)_STAMPS)/place FORCE
	+@$(STAGE_STAMP) $$@ $$($(1)_BUILD)/4_cts.odb -- $$< $(PARTITION_CTS_HOOKS) constraints/$(1).sdc \
	    $$($(1)_SETTINGS)

$$($(1)_BUILD)/4_cts.odb: $$($(1)_STAMPS)/cts $$($(1)_BUILD)/3_place.odb
	$$(call partition_flow,$(1),do-cts)

# ROUTING AND LAYOUT
$$($(1)_STAMPS)/route: $$($(1)_STAMPS)/cts FORCE
	+@$(STAGE_STAMP) $$@ $$($(1)_BUILD)/5_3_fillcell.odb -- $$< $(PARTITION_ROUTE_HOOKS) $$($(1)_SETTINGS)

$$($(1)_BUILD)/5_3_fillcell.odb: $$($(1)_STAMPS)/route $$($(1)_BUILD)/4_cts.odb
	$$(call partition_flow,$(1),do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route.sdc)

# ECO
# ndt_lane_ECO = 1 runs the ECO below on the lane, whose routed database
# missed setup by 21.0 ps in run lane-closure-pass; it repaired that to
# +6.8 ps before its route in run lane-closure-eco. The front end passes its
# sign-off without it (run frontend-closure-pass), and there the repair only
# adds one slew buffer that costs a second route, so ndt_frontend_ECO is 0
# and the stage copies the filled database as the stock flow does.
# PARTITION_ECO on the command line sets both.
ndt_lane_ECO ?= 1
ndt_frontend_ECO ?= 0
ifdef PARTITION_ECO
ndt_lane_ECO := $(PARTITION_ECO)
ndt_frontend_ECO := $(PARTITION_ECO)
endif

# The stage repairs the routed and filled database, routes it again in a
# second session and writes 5_route.odb, which the stock flow would copy from
# the fill step. The stock run target hides the tool's exit status, so each
# database is removed first and must exist afterwards.
$$($(1)_STAMPS)/eco: $$($(1)_STAMPS)/route FORCE
	+@$(STAGE_STAMP) $$@ $$($(1)_BUILD)/5_route.odb PARTITION_ECO=$$($(1)_ECO) -- \
	    $$< $(PARTITION_ECO_HOOKS) $$($(1)_SETTINGS)

$$($(1)_BUILD)/5_route.odb: $$($(1)_STAMPS)/eco $$($(1)_BUILD)/5_3_fillcell.odb
	rm -f $$@ $$($(1)_BUILD)/5_4_eco.odb
ifeq ($$($(1)_ECO),1)
	$$(call partition_flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)
	test -f $$($(1)_BUILD)/5_4_eco.odb
	$$(call partition_flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route)
	test -f $$@
	grep -h '^eco' $$($(1)_BUILD)/logs/5_4_eco.log $$($(1)_BUILD)/logs/5_5_eco_route.log
else
	cp $$($(1)_BUILD)/5_3_fillcell.odb $$@
endif

$$($(1)_STAMPS)/final: $$($(1)_STAMPS)/eco FORCE
	+@$(STAGE_STAMP) $$@ $$($(1)_BUILD)/6_final.odb -- $$< $$($(1)_SETTINGS)

$$($(1)_BUILD)/6_final.odb: $$($(1)_STAMPS)/final $$($(1)_BUILD)/5_route.odb
	$$(call partition_flow,$(1),do-finish do-gds)

.PHONY: $(2)-synth $(2)-floorplan $(2)-place-gp $(2)-place $(2)-cts $(2)-route $(2)-eco $(2)-final $(2)-clean
$(2)-synth: $$($(1)_BUILD)/1_synth.odb
$(2)-floorplan: $$($(1)_BUILD)/2_floorplan.odb
$(2)-place-gp: $$($(1)_BUILD)/3_3_place_gp.odb
$(2)-place: $$($(1)_BUILD)/3_place.odb
$(2)-cts: $$($(1)_BUILD)/4_cts.odb
$(2)-route: $$($(1)_BUILD)/5_3_fillcell.odb
$(2)-eco: $$($(1)_BUILD)/5_route.odb
$(2)-final: $$($(1)_BUILD)/6_final.odb
$(2)-clean:
	rm -rf $$($(1)_BUILD)
endef

$(eval $(call partition_rules,ndt_lane,lane,lane))
$(eval $(call partition_rules,ndt_frontend,frontend,frontend))
