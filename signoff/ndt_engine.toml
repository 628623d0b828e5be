include = ["signoff/ndt_engine.limits.toml", "signoff/ndt_engine.bumps.toml"]
design = "design.json"
patience = 4

[vars]
lane_views = "build/ndt_engine/views/ndt_lane"
frontend_views = "build/ndt_engine/views/ndt_frontend"

[files]
synth = "build/ndt_engine/1_2_yosys.v"
odb = "build/ndt_engine/6_final.odb"
gds = "build/ndt_engine/6_final.gds"

# MODES
# One SDC serves both modes and takes the mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/ndt_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ndt_engine.sdc"]

# PORTS
# Clocks, resets and test controls have drivers and no delay. While
# shifting, every interface keeps at least its functional budget.
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# SCAN PORTS
# Each side of a chain takes 30% of the shift period outside the block, and
# 10% of the functional period, where the ports carry nothing.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.094]
output_ns = [0.0, 0.094]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Hardened partitions, each timing view written in a session of its own
[[macro]]
name = "ndt_lane"
lef = "$lane_views/ndt_lane.lef"
gds = "build/ndt_lane/6_final.gds"
lib = { slow = "$lane_views/ndt_lane_slow.lib", typical = "$lane_views/ndt_lane_typical.lib", fast = "$lane_views/ndt_lane_fast.lib" }

[[macro]]
name = "ndt_frontend"
lef = "$frontend_views/ndt_frontend.lef"
gds = "build/ndt_frontend/6_final.gds"
lib = { slow = "$frontend_views/ndt_frontend_slow.lib", typical = "$frontend_views/ndt_frontend_typical.lib", fast = "$frontend_views/ndt_frontend_fast.lib" }

# UNUSED PORT BITS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY); the registers treat NONSEQ and SEQ alike and answer BUSY as IDLE"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through its own domain's synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so while shifting the reset pins drive the registers' synchronous resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_interface.u_start_sender.request", "u_host_interface.u_arm_sender.request", "u_host_interface.u_message_receiver.acknowledge", "u_host_interface.fabric_resetting"]
reason = "requests, the message acknowledge and the reset level of the fabric, each into a two-stage synchronizer of the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_crossing.u_start_receiver.acknowledge", "u_core_crossing.u_arm_receiver.acknowledge", "u_core_crossing.message_request", "u_core_crossing.core_resetting", "u_core_crossing.core_busy", "u_core_crossing.core_armed"]
reason = "acknowledges, the status request and the reset, busy and armed levels of the core, each into a two-stage synchronizer of the fabric"

[[crossing]]
scheme = "qualified"
from = ["u_host_interface.pose_word", "u_host_interface.sequence_number", "u_host_interface.voxel_shift", "u_host_interface.hash_seed", "u_host_interface.exp_scale"]
reason = "the pose and constants are held while START is open and copied by the core when it takes the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_crossing.message_done", "u_core_crossing.message_done_sequence", "u_core_crossing.message_scan_present", "u_core_crossing.message_map_present", "u_core_crossing.message_scan_count", "u_core_crossing.message_scan_drops", "u_core_crossing.message_map_drops", "u_core_crossing.message_latency"]
reason = "the status snapshot loads only while its handshake is idle and no request withdrawn by a reset can still be taken, so it is held whenever the fabric can take it, and the fabric copies it when it takes the synchronized request"

[[crossing]]
scheme = "static"
from = ["u_frontend.req_data"]
reason = "the reserved fields of a pair request are tied to zero inside the front end, so those bits have no timing arc, and the other bits are synchronous to core_clk"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out[20]", "scan_out[21]", "scan_out[22]", "scan_out[23]", "scan_out[24]"]
stage = "layout"
reason = "the top's own scan flops replace its flops after the floorplan and are stitched into chains 20 to 24 after global placement"

# FAULTS
# A fault of the scan packet's status that a bench run must catch.
[[fault]]
patch = "tests/faults/scan_first_beat_clear.patch"
fails = "bench:run/test=host"
