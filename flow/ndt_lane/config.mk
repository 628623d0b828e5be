PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export DESIGN_NAME = ndt_lane
export DESIGN_NICKNAME = ndt_lane
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/ndt_lane.sdc
export PARTITION_SDC = $(SDC_FILE)

# SRAMS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

include $(PROJECT_DIR)/flow/common/partition.mk

# Synthesis reads the exponential table (256 x 17 bits) as a ROM before it
# maps it to gates, and the flow's default limit on such arrays is 4,096 bits.
export SYNTH_MEMORY_MAX_BITS = 8192

# OUTLINE
# Sized for 54% of the core less the SRAMs in the routed design, in the
# aspect of the lane's place in the top, where two lanes sit side by side in
# a row. Taps, the tree, its repair and about 1,100 hold cells add 7% to the
# synthesized area.
export OUTLINE_UTILIZATION = 54
export OUTLINE_ASPECT = 1.156
export OUTLINE_GROWTH = 1.07
export MACRO_PLACEMENT_TCL = $(FLOW_COMMON)/macro_place.tcl

# Each channel holds the port registers, read muxes and hold buffers of the
# four SRAMs that face it, and the wires that leave their 560 pins. Channels
# of 12 um left the same worst path as 27.3 um at placement, but 2.5 times
# the negative slack, so the columns keep equal channels and east margin.
export MACRO_CHANNEL = 27.3

# PINS
# Every port faces the corridor on the north edge. Both rows of lanes take
# the pair bus in the same bit order, lowest bit at the west, since the north
# row is mirrored about x only. Control, sums, clock and test pins sit in the
# middle of the edge, between the two halves of the bus.
export PINS_NORTH = req_data[0:319] req_valid lane_start sum_read rst_n scan_en test_mode \
                    scan_in core_clk scan_out req_credit lane_idle sum_valid sum_data \
                    req_data[320:639]
