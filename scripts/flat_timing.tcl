# Flat timing of the top with every lane's own netlist and extracted wires inside it, one
# corner and one mode a session (JTB_CORNER slow or fast, SIGNOFF_MODE func or shift). It runs
# in OpenSTA alone, since OpenROAD reads no netlist without a technology.
source $::env(JTB_ROOT)/flow/lib/setup_procs.tcl
set corner $::env(JTB_CORNER)
set out $::env(JTB_FLAT_OUT)
jtb_read_libraries $corner

read_verilog $::env(JTB_LANE_NETLIST)
read_verilog $::env(JTB_TOP_NETLIST)
link_design jtb_top

# every lane copy takes the lane's extracted wires; the top's own come last
set lanes [get_cells -filter "ref_name == jtb_lane" *]
if {[llength $lanes] != 4} {
  error "flat timing: expected four lanes, found [llength $lanes]"
}
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(JTB_LANE_SPEF)
}
read_spef $::env(JTB_TOP_SPEF)

set ::clock_tree_built 1
read_sdc $::env(JTB_SDC)

# every driver of a loaded net must carry extracted wires, or the figures below mean
# nothing; the tree builder's dummy loads and unused inputs drive no net
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
# A net that crosses a lane's edge has its wires in two files, so its driver counts as
# partially annotated; that count is reported, not held against the run.
if {![regexp {Found \d+ unannotated drivers.(.*)Found (\d+) partially unannotated drivers} $annotation \
    -> unannotated partial]} {
  error "flat timing: no parasitic annotation summary"
}
set missing {}
foreach line [split $unannotated \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set object [get_pins -quiet $name]
  if {[llength $object]} {
    set net [get_nets -quiet -of_objects $object]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "flat timing: unannotated driver $name not found"
  }
  if {![llength $net]} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend missing $name
  }
}
puts "flat timing: [llength $missing] drivers of loaded nets without parasitics, $partial partially annotated"
if {[llength $missing]} {
  error "flat timing: [llength $missing] drivers of loaded nets without parasitics, such as [lrange $missing 0 9]"
}

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
report_checks -path_delay max -group_path_count 5 -digits 1 -format end
report_checks -path_delay min -group_path_count 5 -digits 1 -format end
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -digits 1 -fields {fanout cap slew}

# skew and insertion delay across both levels: every register of the top and of the four
# lanes, with the lanes' own trees inside
sta::with_output_to_variable latency_report {
  report_clock_latency -digits 1
}
puts $latency_report
report_clock_skew -setup -digits 1
set clock_figures {}
foreach block [lrange [split [string map {"Clock " \x01} $latency_report] \x01] 1 end] {
  set clock [lindex $block 0]
  if {[regexp {([0-9.]+)\s+([0-9.]+) latency\s+([0-9.]+) skew} $block -> low high skew]} {
    lappend clock_figures "insertion_${clock}_ps $low-$high" "skew_${clock}_ps $skew"
  }
}
if {![llength $clock_figures]} {
  error "flat timing: no clock latency found in the report"
}

set figures [open $out.figures w]
puts $figures "corner $corner"
puts $figures "mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]"
puts $figures "wns_ps [format %.1f $wns]"
puts $figures "tns_ps [format %.1f $tns]"
puts $figures "hold_ps [format %.1f $hold]"
puts $figures "partially_annotated_drivers $partial"
puts $figures [join $clock_figures \n]
close $figures
