export DESIGN_NAME = jtb_top
include $(JTB_ROOT)/flow/common.mk

export SDC_FILE = $(JTB_ROOT)/constraints/jtb_top.sdc

# the placed lane as a macro
export ADDITIONAL_LEFS += $(JTB_LANE_VIEWS)/jtb_lane.lef
export ADDITIONAL_LIBS += $(JTB_LANE_VIEWS)/jtb_lane_slow.lib

# outline: four lanes and three channels between a west and an east column. The east
# column is 25.92 um wider than at top-r7: at 78.8 um its vertical layers could not carry
# the lanes' drain buses and the write datapath (231,913 overflow at global route), and at
# 104.7 um global route left a third of that, all of it over the lanes. The die grew by
# 6.48 um with the lane's outline, so the east column keeps its width.
export JTB_WEST = 64.8
export JTB_CHANNEL = 8.64
export JTB_WIDTH = 401.328
export JTB_HEIGHT = 496.8
export DIE_AREA = 0 0 $(JTB_WIDTH) $(JTB_HEIGHT)
export CORE_AREA = 2.16 2.16 399.168 494.64

# no rows in the channels between the lanes: repair buffers placed there strung long nets
# across the lanes, where only M7 is free, and global route ran 541 of them through the
# lanes on M3
export MACRO_ROWS_HALO_Y = 4.32

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export PLACE_DENSITY = 0.45

# Global placement's routability mode counts the lanes, which block M1 to M6, as overflowed
# tiles (48.8% of tiles at top-r8, with the lanes on 47.6% of the core), and spread every
# cell over both columns against it. Without it, top-r8 placed at -1.8 ps instead of -447.7.
export GPL_ROUTABILITY_DRIVEN = 0

# scan chains by location once global placement has placed the registers; each
# then enters the first lane, and the lanes carry it on to scan_out
export POST_GLOBAL_PLACE_TCL = $(JTB_ROOT)/flow/lib/scan_stitch.tcl

include $(JTB_ROOT)/flow/lib/clock_tree.mk

# from the tree on, the fast corner times the lanes with their fast view
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(filter-out %/jtb_lane_slow.lib,$(ADDITIONAL_LIBS)) \
  $(JTB_LANE_VIEWS)/jtb_lane_fast.lib
include $(JTB_ROOT)/flow/lib/route.mk

# the branches are balanced again on global-route wires, then slew, setup and hold are
# repaired there
export POST_GLOBAL_ROUTE_TCL = $(JTB_ROOT)/flow/jtb_top/route_repair.tcl

# timing is repaired against the built tree only: with thousands of endpoints still
# failing, repair on global-route wires would hold up the stage for little gain
export SKIP_INCREMENTAL_REPAIR = 1

# the routed lanes' layout joins the top's at stream-out
export ADDITIONAL_GDS += $(JTB_LANE_GDS)

# M8 and M9 carry only the supply straps; the platform gives them no resistance, which
# stops the final report's drop analysis
export PRE_FINAL_REPORT_TCL = $(JTB_ROOT)/flow/jtb_top/final_rc.tcl
