export PLATFORM = asap7
export DESIGN_NAME = ndt_engine
export DESIGN_NICKNAME = ndt_engine

TOP_FLOW = flow/ndt_engine
TOP_BUILD ?= build/ndt_engine

# PARTITION VIEWS
# Abstracts and timing models from the partition flows, one Liberty file a
# corner, each written in a session of its own.
LANE_VIEWS ?= $(TOP_BUILD)/views/ndt_lane
FRONTEND_VIEWS ?= $(TOP_BUILD)/views/ndt_frontend
PARTITION_LEFS ?= $(LANE_VIEWS)/ndt_lane.lef $(FRONTEND_VIEWS)/ndt_frontend.lef
PARTITION_SLOW_LIBS ?= $(LANE_VIEWS)/ndt_lane_slow.lib $(FRONTEND_VIEWS)/ndt_frontend_slow.lib
PARTITION_FAST_LIBS ?= $(LANE_VIEWS)/ndt_lane_fast.lib $(FRONTEND_VIEWS)/ndt_frontend_fast.lib

SCAN_BUFFER_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
SCAN_BUFFER_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# Slang elaborates the lane's memory wrappers although the lane stays a
# black box, so their macros must be known to synthesis.
LANE_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SYNTHESIS
# The partitions stay black boxes by name. Their timing models go to the
# timer alone, because Yosys would check the lane's parameters against the
# model, which has none.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/lane/*.sv rtl/frontend/*.sv))
export SYNTH_BLACKBOXES = ndt_lane ndt_frontend
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE =
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/blackboxes.tcl
export SDC_FILE = constraints/ndt_engine.sdc

# LIBRARIES
# RVT is read only for the clock-gate cell that the RTL names. DFFHQx4 has
# no scan twin. The platform overwrites the list, hence the override.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
	DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *_ASAP7_75t_R

export ADDITIONAL_LEFS = $(SCAN_BUFFER_LEF) $(wildcard $(PARTITION_LEFS))
export ADDITIONAL_LIBS = $(SCAN_BUFFER_LIB) $(LANE_MACRO_LIBS)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SCAN_BUFFER_LIB) $(wildcard $(PARTITION_SLOW_LIBS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SCAN_BUFFER_LIB) $(wildcard $(PARTITION_FAST_LIBS))

# FLOORPLAN
export TOP_PLAN = $(TOP_BUILD)/plan.tcl
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/die.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export CORRIDOR_INSTANCES = u_pair_corridor/* u_result_path/sum_*
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/feed_points.tcl

# PLACEMENT
# Repair buffers on nets that cross a lane land on top of it, up to 74 um
# from the nearest row, so the legalizer may move cells that far.
export PLACE_DENSITY = 0.60
export DETAIL_PLACEMENT_ARGS = -max_displacement {1400 240}

# The top's flops are stitched into its own chains by location after
# global placement, and setup is repaired on the legal placement with a
# margin for the tree.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
# The corridor's long nets get repeaters at a planned pitch on the global
# placement, before repair sizes their drivers.
export PRE_RESIZE_TCL = $(TOP_FLOW)/corridor_repeaters.tcl
export SLEW_MARGIN = 20
export POST_DETAIL_PLACE_TCL = flow/common/post_detail_place.tcl
export PLACE_SETUP_MARGIN = 40

# CLOCK TREE
# A BUFx12 tree for the registers alone, as in the partitions. The clock
# gates, the scan buffer macros and the partitions are fed afterwards from
# taps chosen for their insertion delay, and timing repair runs in the hook,
# after the constraints are read again.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export PARTITION_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINISH
# The platform gives M8 and M9 no resistance, which the drop analysis of the
# final report needs.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final_report.tcl

# The partitions' layouts are merged once they are routed. Until then their
# cells stay empty in the GDS, as the scan buffer's do.
PARTITION_GDS = $(wildcard build/ndt_lane/6_final.gds build/ndt_frontend/6_final.gds)
export ADDITIONAL_GDS = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = fakeram.*$(if $(wildcard build/ndt_lane/6_final.gds),,|ndt_lane)$(if $(wildcard build/ndt_frontend/6_final.gds),,|ndt_frontend)
