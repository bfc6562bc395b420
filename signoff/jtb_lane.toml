include = "signoff/jtb_lane.limits.toml"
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

[[coverage.exclude]]
module = "jtb_reset_sync"
text = ["assign rst_sync_n = test_mode ? rst_n : stage2;"]
reason = "test_mode is high only in scan test and must be low in functional operation, which is all that the testbench runs"

[[coverage.exclude]]
module = "jtb_ring_node"
text = ["end else if (position != 3'd7) begin"]
reason = "a frame is exactly seven symbols followed by a low frame bit, so the symbol position saturates at 7 only on an over-long frame that the ring protocol does not allow"
