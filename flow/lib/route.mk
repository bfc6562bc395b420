# global route; the floorplan stage applies the platform's layer settings, so
# this stage's own replace them before routing
export PRE_GLOBAL_ROUTE_TCL = $(JTB_ROOT)/flow/lib/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(JTB_ROOT)/flow/lib/global_connect.tcl

# fill and stream-out
export POST_FILLCELL_TCL = $(JTB_ROOT)/flow/lib/global_connect.tcl

# the kit ships no layout for its SRAM abstracts
export GDS_ALLOW_EMPTY = fakeram.*
