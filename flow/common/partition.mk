FLOW_COMMON := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# LIBRARIES AND CORNERS
# LVT is named first, so flops, ties and clock buffers are LVT. The RVT views
# are read only for the clock-gate cell that the RTL instantiates, which the
# floorplan hook swaps to its LVT twin.
export PLATFORM = asap7
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin and RVT cells stay out of the netlist. The
# platform overwrites this list, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *_ASAP7_75t_R

# SYNTHESIS
# The stock adder map and the generic ABC pass leave the multipliers slow at
# this period, so both are skipped. ABC keeps its speed script: the delay
# mapping of ABC_AREA took the front end from 34,000 to 49,000 cells and to
# 37% SLVT.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# ABC sees no clock-to-output, setup, uncertainty, derate or wire, about
# 240 ps of the 941 ps period here. Given the whole period it left ripple
# carries in the lane's adders, 160 ps short before placement; given what is
# left, it met timing in slightly less area.
export ABC_CLOCK_PERIOD_IN_PS = 700

# FLOORPLAN
-include $(RESULTS_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOW_COMMON)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_replace.tcl
export PDN_TCL = $(FLOW_COMMON)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# Each level lists the ports of an edge in PINS_NORTH and the like, west to
# east or south to north: a port, a whole bus, a range such as
# req_data[0:319], or a glob on the port name.
export PIN_LAYERS_ACROSS_X = M5 M3
export PIN_LAYERS_ACROSS_Y = M4 M6

# PLACEMENT
# Repair keeps slews 20% under Liberty's 320 ps. Without it, scan-enable
# branches that met the limit at the slow corner in the flow read 342 ps at
# the fast corner after extraction.
export SLEW_MARGIN = 20
export PLACE_DENSITY_LB_ADDON = 0.2
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/post_detail_place.tcl
# The placed design is timed with ideal clocks. The built tree of about
# 420 ps costs paths up to 40 ps more through the 5% derate on its unshared
# branches and the skew between them, so placement repair leaves that much.
export PLACE_SETUP_MARGIN = 40
export PLACE_REPAIR_ITERATIONS = 500
export SCAN_CHAINS = 4

# CLOCK TREE
# Port budgets follow the built tree, so timing repair runs in the hook
# after the constraints are read again.
# BUFx12 alone gave the lane 45 ps less insertion delay than a mix with
# BUFx4 and BUFx8.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_COMMON)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
# A margin of 10 ps in the flow left 0.1 ps after extraction. A block's hold
# also reads a few ps worse in flat timing of the whole engine.
export HOLD_SLACK_MARGIN = 20
# A scan link within one clock leaf has no skew but that of the leaf's own
# wires. Such links near the margin lost at most 2.1 ps of hold from the
# placement estimate to extraction in run lane-base-full-pass, and flat
# timing takes up to 6 ps more, so the tree's hook repairs them to 10 ps.
export SCAN_HOLD_MARGIN = 10

# ROUTING
# The repair after global routing leaves those links at the tree's margin.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/post_global_route.tcl

# OUTLINE
.PHONY: do-outline
do-outline:
	$(OPENROAD_EXE) -python $(FLOW_COMMON)/outline.py $(RESULTS_DIR)/1_synth.odb \
	    --utilization $(OUTLINE_UTILIZATION) --aspect $(OUTLINE_ASPECT) \
	    --growth $(OUTLINE_GROWTH) --out $(RESULTS_DIR)/outline.mk \
	    | tee $(LOG_DIR)/2_0_outline.log
