source $::env(JTB_ROOT)/flow/lib/fastroute.tcl

# The final lane's global route at lane-r18 oscillated at 100 to 150 gcells over capacity from
# pass 10 to 35, all vertical and all in and beside the east pair's pin channel at y 30 to 40
# um, where both SRAMs' data pins climb north. In each pin channel and 12 um either side of
# it, M3 keeps 90% of its tracks and M5 all of them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tape {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    lappend tape [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set tape [lsort -real -index 0 $tape]
if {[llength $tape] != 4} {
  error "final_grt: expected 4 tape SRAMs, found [llength $tape]"
}
foreach {west east} $tape {
  set low [lindex $west 2]
  set high [lindex $west 3]
  set channel_lx [lindex $west 1]
  set channel_ux [lindex $east 0]
  set_global_routing_region_adjustment [list $channel_lx $low $channel_ux $high] -layer M3 -adjustment 0.10
  set_global_routing_region_adjustment [list [expr {$channel_lx - 12}] $low [expr {$channel_ux + 12}] $high] \
    -layer M5 -adjustment 0.0
  puts "final_grt: pin channel x [format %.2f $channel_lx] to [format %.2f $channel_ux] um"
}
