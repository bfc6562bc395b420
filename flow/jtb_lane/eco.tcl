source $::env(JTB_ROOT)/flow/lib/sram_clocks.tcl
jtb_hang_sram_clocks
estimate_parasitics -placement

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(JTB_SDC)

repair_timing_helper -setup

# Hold repair is kept from taking setup slack below 60 ps. The port registers' clocks move
# against the port budgets' reference between this stage's estimates and the routed tree, and
# at lane-r7 two delay cells on each chunk input left setup at -53 ps with hold at +88 ps.
#
# The tree stage repairs hold to 5 ps, and global route to HOLD_SLACK_MARGIN on its wires. At
# lane-r16, with 3% more cells from the tape bank mends, 4,131 (base) and 4,149 (final) hold
# cells at a 10 ps margin left 9 and 92 cells unplaced in the west zone (DPL-0036), whose bins
# were at 83 to 88% before legalization's pad. Of the 3,906 endpoints under 10 ps there
# before repair, 3,382 were scan inputs of neighbouring registers on differently gated
# branches; 2,501 are under 5 ps. Global route legalizes without the tree stage's pad.
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) 60
set ::env(HOLD_SLACK_MARGIN) 5
repair_timing_helper -hold
set ::env(SETUP_SLACK_MARGIN) $setup_margin
set ::env(HOLD_SLACK_MARGIN) $hold_margin

source $::env(JTB_ROOT)/flow/lib/hold_cells.tcl
jtb_hold_delay_cells cts 5
detailed_placement
global_connect
check_placement
