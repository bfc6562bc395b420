# Global-route trial of a placed or clocked database: two congestion iterations only, so
# that the overflow measures the placement's congestion in about two minutes rather than
# giving the flow's result. Writes the router's overflow report and the routed database.
source $::env(JTB_ROOT)/flow/lib/setup.tcl
read_db $::env(JTB_ODB)
source $::env(JTB_ROOT)/flow/lib/fastroute.tcl
set start [clock seconds]
global_route -congestion_iterations 2 -allow_congestion -verbose \
  -congestion_report_file $::env(JTB_OUT)/congestion.rpt
puts "global route trial took [expr {[clock seconds] - $start}] s"
write_db $::env(JTB_OUT)/grt-trial.odb
