export DESIGN_NAME = jtb_lane
include $(JTB_ROOT)/flow/common.mk

export SDC_FILE = $(JTB_ROOT)/constraints/jtb_lane.sdc

# outline, from the final netlist at 54% and kept for both revisions
export JTB_WIDTH = 227.07
export JTB_HEIGHT = 103.68
export DIE_AREA = 0 0 $(JTB_WIDTH) $(JTB_HEIGHT)
export CORE_AREA = 2.16 2.16 224.91 101.52

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export PLACE_DENSITY = 0.62
# a free site beside every cell from detailed placement on: the first detailed route
# left 7,560 end-of-line markers on M2 in bins that the hold buffers had filled to 86%
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# scan chains are stitched by location once global placement has placed the registers
export POST_GLOBAL_PLACE_TCL = $(JTB_ROOT)/flow/lib/scan_stitch.tcl

include $(JTB_ROOT)/flow/lib/clock_tree.mk
include $(JTB_ROOT)/flow/lib/route.mk

# repair again on global-route wires: the long wires into the SRAMs' pins, which the
# tree stage's placement estimates miss, cost r5 up to 100 ps once routed
export SKIP_INCREMENTAL_REPAIR = 0
