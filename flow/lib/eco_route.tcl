source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::jtb_corners $::env(CORNERS)
source $::env(JTB_ROOT)/flow/lib/setup_procs.tcl

read_db $::env(JTB_ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(JTB_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set out $::env(JTB_ECO_DIR)
set round $::env(JTB_ECO_ROUND)

# Only the nets that the round changed are routed, from the guides that the repair
# session gave them; every other wire stays. Routed again from guides in full, lane-r12's
# rounds each sent a net round the tape SRAMs' pin channels (717 and 712 ps of slew).
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
puts "eco: round $round, $unrouted nets to route"

# Rounds before the last stop after 12 passes. Lane-r18's base lane left 532 markers in its
# first round, unchanged from the 10th pass to the 64th, and its second round's route cleared
# them; lane-r19's first rounds spent over two hours in such passes. The last round keeps 64.
set passes 64
if {[info exists ::env(JTB_ECO_ROUNDS)] && $round < $::env(JTB_ECO_ROUNDS)} {
  set passes 12
}
if {$unrouted > 0} {
  jtb_route_retrying -output_drc $out/drc_$round.rpt -droute_end_iter $passes -verbose 1
}
set markers [$block findMarkerCategory DRC]
puts "eco: round $round, [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}] router markers"

# fill, supplies and the result
filler_placement $::env(FILL_CELLS)
source $::env(JTB_ROOT)/flow/lib/global_connect.tcl
check_placement

# The database is written before extraction, which orders every wire into one path per
# branch and so loses the router's segment ends: written after it at lane-r10, the routed
# lane had 8,000 routing markers and 15,000 DRC errors that the router had never seen.
write_db $::env(JTB_ECO_OUTPUT)
jtb_extract_parasitics $out/result_$round.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
