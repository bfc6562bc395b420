source $::env(JTB_ROOT)/flow/lib/sram_clocks.tcl
jtb_hang_sram_clocks
estimate_parasitics -placement

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(JTB_SDC)

repair_timing_helper
detailed_placement
global_connect
check_placement
