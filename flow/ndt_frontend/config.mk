PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export DESIGN_NAME = ndt_frontend
export DESIGN_NICKNAME = ndt_frontend
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/frontend/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/ndt_frontend.sdc
export PARTITION_SDC = $(SDC_FILE)

include $(PROJECT_DIR)/flow/common/partition.mk

# OUTLINE
# Sized for 52% of the core in the routed design, where taps, the tree and
# its repair add 4% to the synthesized area. The partition is narrower than
# it is high, to fit the east column of the top between its scan-buffer
# pairs and to give the pair bus a longer edge.
export OUTLINE_UTILIZATION = 52
export OUTLINE_ASPECT = 0.75
export OUTLINE_GROWTH = 1.04

# PINS
# The pair bus faces the corridor mouth on the west edge and the scan buffer
# read port faces the north scan-buffer pair. Pose, control, clock and test
# pins face the south strip. The east edge stays free for the strip that
# revision B gives up.
export PINS_WEST = req_data[0:319] req_valid req_credit req_data[320:639]
export PINS_NORTH = sbuf_rd_en sbuf_rd_addr sbuf_rd_data
export PINS_SOUTH = pose_tx pose_ty pose_tz pose_cos_roll pose_sin_roll \
                    pose_cos_pitch pose_sin_pitch core_clk rst_n fe_start fe_done \
                    scan_en test_mode scan_in scan_out scan_count \
                    pose_cos_yaw pose_sin_yaw pose_radius pose_voxel_shift
