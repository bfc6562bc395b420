# global route; the floorplan stage applies the platform's layer settings, so
# this stage's own replace them before routing
export PRE_GLOBAL_ROUTE_TCL = $(JTB_ROOT)/flow/lib/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(JTB_ROOT)/flow/lib/global_connect.tcl

# fill and stream-out
export POST_FILLCELL_TCL = $(JTB_ROOT)/flow/lib/global_connect.tcl

# the kit ships no layout for its SRAM abstracts
export GDS_ALLOW_EMPTY = fakeram.*

# 60 congestion passes: the tape SRAMs' read data climbs over the east pair on M5, where
# lane-r17's base lane kept an overflow of 4 after the stock 30 (GRT-0116) and routed with 60,
# and lane-r18's final lane still had 155 gcells over at pass 10
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
