# one corner per session: with several loaded, every view gets the slow clock-to-output
source $::env(JTB_ROOT)/flow/lib/setup.tcl
read_db $::env(JTB_ODB)

# A macro without a timing view, such as a lane in the top when its views are missing,
# would leave every path through it out of the model.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
foreach macro [dict keys $macros] {
  if {![llength [get_lib_cells -quiet */$macro]]} {
    error "views: no $corner timing view of macro $macro"
  }
}

# a routed level is timed on its built tree and extracted wires, a lane after the tree
# stage on its tree and placement estimates
set routed [string match 6_* [file tail $::env(JTB_ODB)]]
set ::clock_tree_built [expr {$routed || [string match 4_* [file tail $::env(JTB_ODB)]]}]
read_sdc $::env(JTB_SDC)
source $platform/setRC.tcl
if {$routed} {
  jtb_extract_parasitics $::env(JTB_VIEWS_DIR)/$corner.spef
} else {
  estimate_parasitics -placement
}

# the model must not carry the clock source latency
set_clock_latency -source 0 [all_clocks]

set name [$block getName]
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(JTB_VIEWS_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(JTB_VIEWS_DIR)/$name.lef
}
