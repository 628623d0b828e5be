# PARTITIONS
# Each partition runs OpenROAD-flow-scripts one stage at a time, and every
# stage keeps its database in build/NAME/. A stage reruns when its input
# database, the level's settings or one of its own scripts is newer.

PARTITION_CORES ?= 4
PARTITION_COMMON = flow/common/partition.mk

# $(call partition_flow,NAME,TARGETS)
partition_flow = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
    WORK_HOME=$(CURDIR)/build/$(1) \
    RESULTS_DIR=$(CURDIR)/build/$(1) \
    LOG_DIR=$(CURDIR)/build/$(1)/logs \
    REPORTS_DIR=$(CURDIR)/build/$(1)/reports \
    OBJECTS_DIR=$(CURDIR)/build/$(1)/objects \
    NUM_CORES=$(PARTITION_CORES) \
    $(2)

# $(call partition_rules,NAME,SHORT,RTL FOLDER)
define partition_rules
$(1)_BUILD = build/$(1)
$(1)_SETTINGS = flow/$(1)/config.mk $(PARTITION_COMMON)

$$($(1)_BUILD)/1_synth.odb: $$(wildcard rtl/$(3)/*.sv rtl/common/*.sv) constraints/$(1).sdc $$($(1)_SETTINGS)
	$$(call partition_flow,$(1),clean_synth synth)

$$($(1)_BUILD)/outline.mk: $$($(1)_BUILD)/1_synth.odb flow/common/outline.py $$($(1)_SETTINGS)
	$$(call partition_flow,$(1),do-outline)

$$($(1)_BUILD)/2_floorplan.odb: $$($(1)_BUILD)/outline.mk $$(addprefix flow/common/,pins.tcl scan_replace.tcl macro_place.tcl pdn.tcl)
	$$(call partition_flow,$(1),do-floorplan)

$$($(1)_BUILD)/3_3_place_gp.odb: $$($(1)_BUILD)/2_floorplan.odb flow/common/scan_stitch.tcl
	$$(call partition_flow,$(1),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$$($(1)_BUILD)/3_place.odb: $$($(1)_BUILD)/2_floorplan.odb flow/common/scan_stitch.tcl flow/common/post_detail_place.tcl
	$$(call partition_flow,$(1),do-place)

$$($(1)_BUILD)/4_cts.odb: $$($(1)_BUILD)/3_place.odb flow/common/pre_cts.tcl flow/common/post_cts.tcl
	$$(call partition_flow,$(1),do-cts)

$$($(1)_BUILD)/5_route.odb: $$($(1)_BUILD)/4_cts.odb
	$$(call partition_flow,$(1),do-route)

$$($(1)_BUILD)/6_final.odb: $$($(1)_BUILD)/5_route.odb
	$$(call partition_flow,$(1),do-finish do-gds)

.PHONY: $(2)-synth $(2)-floorplan $(2)-place-gp $(2)-place $(2)-cts $(2)-route $(2)-final $(2)-clean
$(2)-synth: $$($(1)_BUILD)/1_synth.odb
$(2)-floorplan: $$($(1)_BUILD)/2_floorplan.odb
$(2)-place-gp: $$($(1)_BUILD)/3_3_place_gp.odb
$(2)-place: $$($(1)_BUILD)/3_place.odb
$(2)-cts: $$($(1)_BUILD)/4_cts.odb
$(2)-route: $$($(1)_BUILD)/5_route.odb
$(2)-final: $$($(1)_BUILD)/6_final.odb
$(2)-clean:
	rm -rf $$($(1)_BUILD)
endef

$(eval $(call partition_rules,ndt_lane,lane,lane))
$(eval $(call partition_rules,ndt_frontend,frontend,frontend))
