source $::env(JTB_ROOT)/flow/lib/fastroute.tcl

# The final lane's global route at lane-r18 oscillated at 100 to 150 gcells over capacity from
# pass 10 to pass 35, all vertical and in and beside the east pair's pin channel at y 30 to 40
# um, where both SRAMs' data pins climb north. The vertical layers keep more of their tracks.
# Region adjustments of M3 in the channels and of M5 beside them were tried first and came to
# 384 gcells at pass 25, as if a region's derating were added to its layer's.
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M5 0.0
