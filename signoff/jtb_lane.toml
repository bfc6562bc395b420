include = ["signoff/jtb_lane.limits.toml", "signoff/jtb_lane_$variant.toml"]
name = "jtb_lane-$variant"
design = "designs/jtb_lane_$variant.json"

[vars]
variant = "base"

[files]
synth = "build/jtb_lane-$variant/results/asap7/jtb_lane/$variant/1_2_yosys.v"
odb = "build/jtb_lane-$variant/final.odb"
gds = "build/jtb_lane-$variant/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jtb_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jtb_lane.sdc"]

# the lane's own budgets: the ring keeps the top's 4.0 ns, and every other port
# leaves 60% of the period to the top's register across the channel
[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL's scan outputs are tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes between clk and ring_clk, added with the chains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "resets are asserted asynchronously and released through two-flop synchronizers"

# ring copy of the lane counters
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_regs.request", "u_lane_regs.acknowledge"]
to = ["u_lane_regs.u_request_sync.stage1", "u_lane_regs.u_acknowledge_sync.stage1"]
reason = "request and acknowledge of the four-phase handshake that copies the lane counters into the ring domain. The request is a clk register that enters the two-flop synchronizer u_request_sync on ring_clk, and the acknowledge is a ring_clk register that enters u_acknowledge_sync on clk"

[[crossing]]
scheme = "qualified"
from = ["u_lane_regs.snapshot"]
to = ["u_lane_regs.ring_status", "u_lane_regs.ring_chunks", "u_lane_regs.ring_entries", "u_lane_regs.ring_stalls"]
reason = "the snapshot is loaded on clk only in the cycle in which the request rises, and is held while the request or the synchronized acknowledge is high. The ring_clk copies take it only when the synchronized request is high and the acknowledge low, at least two ring_clk periods after the load, and the acknowledge falls only after the synchronized request has fallen, so no copy is taken while the snapshot can change"

[[coverage.exclude]]
module = "jtb_reset_sync"
text = ["assign rst_sync_n = test_mode ? rst_n : stage2;"]
reason = "test_mode is high only in scan test and must be low in functional operation, which is all that the testbench runs"

[[coverage.exclude]]
module = "jtb_ring_node"
text = ["end else if (position != 3'd7) begin"]
reason = "a frame is exactly seven symbols followed by a low frame bit, so the symbol position saturates at 7 only on an over-long frame that the ring protocol does not allow"
