# global route; the floorplan stage applies the platform's layer settings, so
# this stage's own replace them before routing
export PRE_GLOBAL_ROUTE_TCL = $(JTB_ROOT)/flow/lib/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(JTB_ROOT)/flow/lib/global_connect.tcl

# fill and stream-out
export POST_FILLCELL_TCL = $(JTB_ROOT)/flow/lib/global_connect.tcl

# the kit ships no layout for its SRAM abstracts
export GDS_ALLOW_EMPTY = fakeram.*

# Global route's congestion passes: lane-r17's base lane, with the tape bank mends, still had
# an overflow of 4 on M5 over tape SRAM 3 after the stock 30 (its congestion reports fell from
# 144 kB at pass 5 to 15 kB at 25 and 1.8 kB at 30), and the stage stopped (GRT-0116).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
