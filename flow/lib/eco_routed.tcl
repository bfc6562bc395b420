# run through the flow's run target, so that both corners' libraries and the
# platform's settings are read
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::jtb_corners $::env(CORNERS)
source $::env(JTB_ROOT)/flow/lib/setup_procs.tcl
source $::env(JTB_ROOT)/flow/lib/sram_clocks.tcl
source $::env(JTB_ROOT)/flow/lib/hold_cells.tcl
source $::env(JTB_ROOT)/flow/lib/eco_edits.tcl

read_db $::env(JTB_ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(JTB_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(JTB_ROOT)/flow/lib/fastroute.tcl

set block [ord::get_db_block]
set out $::env(JTB_ECO_DIR)

proc jtb_snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Wires of the nets on new, resized or moved instances are taken off, and global route
# gives those nets new guides. The routing session routes only those nets.
proc jtb_unroute_changes {before} {
  global block out round
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $inst
    }
  }
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $::jtb_touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  puts "eco: round $round, [llength $changed] instances changed, [dict size $nets] nets with new guides"
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $out/congestion_$round.rpt
  set ::jtb_touched_nets {}
}

# only new and resized cells move in legalization
proc jtb_legalize {before} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
remove_fillers
set ::jtb_touched_nets {}

# SRAM clock pins that hang on a clock gate's leaf move to the nearest register leaf.
# A tape SRAM behind an earlier round's skew buffer keeps it, with its routed wires: taken
# off and inserted again, each round's new buffer was timed without wires and left the old
# one without a load, and lane-r14's third round then read hold +10.0 ps in its session and
# -2.1 ps routed at the SRAM's inputs.
set ::jtb_sram_clocks {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm clk]
  if {![string match fakeram* [[$inst getMaster] getName]] || $clock_pin eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {[jtb_register_leaf $net]} {
    continue
  }
  set skew [jtb_skew_buffer $inst]
  if {$skew ne "NULL" && [jtb_register_leaf [[$skew findITerm A] getNet]]} {
    continue
  }
  set root [lindex [jtb_clock_root $net] 0]
  lappend ::jtb_sram_clocks [list [$inst getName] $root]
  lappend ::jtb_touched_nets [$net getName]
}

# repair against the extracted wires; the moved SRAM clock pins keep the parasitics of the
# leaf that they left until the round's routing
set round $::env(JTB_ECO_ROUND)
foreach sta_corner $::jtb_corners {
  read_spef -corner $sta_corner $::env(JTB_ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

set before [jtb_snapshot]
global_route -start_incremental
if {[llength $::jtb_sram_clocks]} {
  foreach entry $::jtb_sram_clocks {
    [[$block findInst [lindex $entry 0]] findITerm clk] disconnect
  }
  jtb_hang_sram_clocks
  foreach entry $::jtb_sram_clocks {
    lappend ::jtb_touched_nets [[[[$block findInst [lindex $entry 0]] findITerm clk] getNet] getName]
  }
}
# useful skew at the tape SRAMs, whose read paths have slack to give
set skew_cells {BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
foreach ram [get_cells -filter "ref_name == fakeram7_64x256" *] {
  jtb_sram_skew [get_full_name $ram] $skew_cells $::env(SETUP_SLACK_MARGIN)
}

# The delay cells are barred until hold repair. Free, the resizer took HB1xp67 as a
# repeater on long write-data nets, which routed came to 617 to 744 ps of slew and -201 ps.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_dont_use $delay_cells

# Slew and setup are repaired by sizing, which keeps each net's extracted wire. The
# resizer's own buffers and clones are timed without wires until the round is routed: at
# lane-r9 its 97 new cells met setup in this session and missed it by 37.3 ps once routed.
set slew_limit 250.0
jtb_slew_sizing [expr {$slew_limit * (100 - $::env(SLEW_MARGIN)) / 100.0}]
jtb_slew_repeaters [expr {$slew_limit * 0.9}] BUFx12f_ASAP7_75t_L
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap -verbose
unset_dont_use $delay_cells

# hold repair may spend setup slack down to 10 ps, so that the inputs of a skewed SRAM
# can take delay cells
set setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) 10
repair_timing_helper -hold
set ::env(SETUP_SLACK_MARGIN) $setup_margin
jtb_hold_delay_cells eco_$round
jtb_legalize $before
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
jtb_unroute_changes $before
write_db $::env(JTB_ECO_OUTPUT)
