# settings of the final revision from the clock tree on

# DPL pads a cell on each side it is given, so one site each side leaves two free sites
# between neighbours. The final netlist cannot afford that next to the tree and the hold
# cells, and the tree stage stopped with DPL-0036 on 73 cells in the corners of the west
# zone and the east strip. The tree stage's hook pads the left side only, which still keeps
# a free site between every two cells. Global route and the ECO round legalize without
# padding, since their own symmetric padding would move every cell that the hook placed.
jtb_lane_final_tree := $(ROOT)/flow/jtb_lane/final_tree.tcl
ORFS_CORNERS += POST_CTS_TCL=$(jtb_lane_final_tree) CELL_PAD_IN_SITES_DETAIL_PLACEMENT=0
inputs_cts += $(ROOT)/flow/jtb_lane/final.mk $(jtb_lane_final_tree)

# global route over the tape pairs' pin channels (flow/jtb_lane/final_grt.tcl)
jtb_lane_final_grt := $(ROOT)/flow/jtb_lane/final_grt.tcl
grt_args := PRE_GLOBAL_ROUTE_TCL=$(jtb_lane_final_grt)
settings_grt += $(grt_args)
inputs_grt += $(jtb_lane_final_grt)
