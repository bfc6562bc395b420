include = ["signoff/jtb_top.limits.toml", "signoff/jtb_top_power.toml"]
name = "jtb_top-$variant"
design = "designs/jtb_top_$variant.json"
patience = 4

# the routed lane's views; an early run on the synthesized top takes the placed
# lane's (views = "views-placed"), whose clock is ideal like the top's
[vars]
variant = "base"
views = "views"

[files]
synth = "build/jtb_top-$variant/results/asap7/jtb_top/$variant/1_2_yosys.v"
odb = "build/jtb_top-$variant/final.odb"
gds = "build/jtb_top-$variant/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jtb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jtb_top.sdc"]

# shift keeps the functional port budgets in absolute time, which at its 10 ns period
# is far looser than the functional check
[[timing.port]]
name = "rd_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "wr_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# scan ports: 40% of the period outside the block, as the SDC sets it
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "jtb_lane"
lef = "build/jtb_lane-$variant/$views/jtb_lane.lef"
gds = "build/jtb_lane-$variant/final.gds"
lib = { slow = "build/jtb_lane-$variant/$views/jtb_lane_slow.lib", fast = "build/jtb_lane-$variant/$views/jtb_lane_fast.lib", typical = "build/jtb_lane-$variant/$views/jtb_lane_typical.lib" }
# the lane's own run, where make signoff writes it
report = "build/signoff-$variant/jtb_lane/report.json"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes between clk and ring_clk, added with the chains"

[[allow]]
what = "constant_output"
names = ["rd_araddr[0]", "rd_araddr[1]", "rd_araddr[2]", "rd_araddr[3]", "rd_araddr[4]", "rd_araddr[5]", "rd_arlen[5]", "rd_arlen[6]", "rd_arlen[7]", "wr_awaddr[0]", "wr_awaddr[1]", "wr_awaddr[2]", "wr_awaddr[3]", "wr_awaddr[4]", "wr_awaddr[5]"]
reason = "every burst starts on a 64-byte line, so the six low address bits are zero, and a read burst has at most 32 beats, so the top three bits of its length are zero"

[[allow]]
what = "unread_input"
names = ["rd_rlast"]
reason = "the reader counts the beats of every burst it requested, so the last-beat flag adds nothing"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL's scan outputs are tied low"

# each lane synchronizes both resets itself, which the lane's own sign-off checks
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["g_lane[0].u_lane.rst_n", "g_lane[0].u_lane.ring_rst_n", "g_lane[1].u_lane.rst_n", "g_lane[1].u_lane.ring_rst_n", "g_lane[2].u_lane.rst_n", "g_lane[2].u_lane.ring_rst_n", "g_lane[3].u_lane.rst_n", "g_lane[3].u_lane.ring_rst_n"]
modes = ["func"]
reason = "both resets enter each lane raw, as the interface specifies, and every lane releases them through its own two-flop synchronizers, which the lane's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "resets are asserted asynchronously and released through two-flop synchronizers"

# core state into the ring domain
[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage2", "u_reset_tree.g_copy[3].local_reset_n"]
modes = ["func"]
reason = "the core's synchronized reset is reported as a status bit: it enters the ring domain's two-flop status synchronizer, and the ring side takes the status only when two successive samples agree"

[[crossing]]
scheme = "synchroniser"
from = ["u_job_control.start_acknowledge", "u_job_control.status_busy", "u_job_control.status_done", "u_job_control.status_entries", "u_job_control.status_errors"]
reason = "job status into the ring domain through the two-flop status synchronizer; the ring side takes the bus only when two successive samples agree, and the counts change at most once per chunk"

# job registers into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.doc_addr_high", "u_regs.doc_addr_low", "u_regs.job_length", "u_regs.start_request", "u_regs.tape_addr_high", "u_regs.tape_addr_low"]
reason = "job registers into the core through the two-flop parameter synchronizer; they are written only while the core is idle, and the core latches them at start, after the synchronized start request"

[[coverage.exclude]]
module = "jtb_reset_sync"
text = ["assign rst_sync_n = test_mode ? rst_n : stage2;"]
reason = "test_mode is high only in scan test and must be low in functional operation, which is all that the testbench runs"

[[coverage.exclude]]
module = "jtb_ring_node"
text = ["end else if (position != 3'd7) begin"]
reason = "a frame is exactly seven symbols followed by a low frame bit, so the symbol position saturates at 7 only on an over-long frame that the ring protocol does not allow"

[[coverage.exclude]]
module = "jtb_job_control"
text = ["if (request_sync) begin"]
reason = "start_request is a ring_clk register, so once it is seen high it stays high for at least one ring_clk period of ten clk cycles, and it cannot fall in the two cycles that CONFIRM and COMMIT test it"

[[coverage.exclude]]
module = "jtb_job_control"
text = ["default: begin"]
reason = "the state register resets to IDLE and is written only with the five named states, so the three other codes never occur"
