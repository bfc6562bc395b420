# run through the flow's run target, as a repair round is
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::jtb_corners $::env(CORNERS)
source $::env(JTB_ROOT)/flow/lib/setup_procs.tcl
source $::env(JTB_ROOT)/flow/lib/eco_edits.tcl

read_db $::env(JTB_ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(JTB_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(JTB_ROOT)/flow/lib/fastroute.tcl
foreach sta_corner $::jtb_corners {
  read_spef -corner $sta_corner $::env(JTB_ECO_SPEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set round $::env(JTB_ECO_ROUND)
set changed [dict create]
set nets [dict create]

proc jtb_note_instance {inst} {
  global changed nets
  dict set changed [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}

proc jtb_pin_xy {pin} {
  global dbu
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
remove_fillers
global_route -start_incremental

# clock leaves
#
# The tree builder left some leaf buffers of the record store's close queue 25 to 38 um
# west of their registers, whose clock pins then read up to 103 ps of slew at TT against
# the 60 ps limit, almost all of it in the wire. Such a buffer moves to the median of its
# registers. The slow corner's slew of a wire-bound pin is within 5% of the typical one.
set leaf_limit 55.0
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $leaf_limit} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  if {![string match BUF* [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $cell]
  set gap [expr {$slew - [get_property $driver slew_max]}]
  if {$gap > 20.0 && (![dict exists $leaves $name] || [dict get $leaves $name] < $slew)} {
    dict set leaves $name $slew
  }
}
dict for {name slew} $leaves {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set xs {}
  set ys {}
  set dummies {}
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {[string match clkload* [get_full_name [get_cells -of_objects $load]]]} {
      lappend dummies [sta::sta_to_db_inst [get_cells -of_objects $load]]
      continue
    }
    lassign [jtb_pin_xy $load] x y
    lappend xs $x
    lappend ys $y
  }
  set x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
  set master [$inst getMaster]
  lassign [$inst getLocation] x0 y0
  set distance [expr {abs($x - double($x0) / $dbu) + abs($y - double($y0) / $dbu)}]
  if {$distance < 10.0} {
    puts [format "leaf: %s kept, %.1f um from the median of its registers" $name $distance]
    continue
  }
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  jtb_note_instance $inst

  # the tree's dummy loads go with the buffer, or their wire keeps the slew
  foreach dummy $dummies {
    $dummy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    jtb_note_instance $dummy
  }
  puts [format "leaf: %s from %.2f %.2f to %.2f %.2f, %.1f ps at its worst register" $name \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $x $y $slew]
}

# register drivers
#
# The repair rounds size every other driver of a slow net. A scan flop of the smallest
# drive on a 20 um net read 452 to 498 ps at its loads in sign-off's extraction, 225 ps in
# the flow's, so flops go up within their family at the rounds' slew target, and one that
# stays over three quarters of it drives its net through a repeater beside it.
set slew_limit [expr {250.0 * (100 - $::env(SLEW_MARGIN)) / 100.0}]
set flops [dict create]
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_limit} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[regexp {^(SDFH|SDFL|DFFHQN|DFFLQN)x([0-9]+)_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name]]} {
      dict set flops [get_full_name $cell] [get_full_name $net]
    }
  }
}
set repeaters 0
dict for {name net_name} $flops {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  regexp {^(SDFH|SDFL|DFFHQN|DFFLQN)x([0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> family drive vt
  set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  set best $master
  set best_slew [jtb_worst_slew $loads]
  foreach size {2 3 4} {
    set candidate ${family}x${size}_ASAP7_75t_$vt
    if {$size <= $drive || ![llength [get_lib_cells -quiet */$candidate]]} {
      continue
    }
    replace_cell $cell [jtb_lib_cell $candidate]
    set slew [jtb_worst_slew $loads]
    if {$slew < $best_slew} {
      set best $candidate
      set best_slew $slew
    }
    if {$slew <= $slew_limit} {
      break
    }
  }
  replace_cell $cell [jtb_lib_cell $best]
  if {$best ne $master} {
    jtb_note_instance [sta::sta_to_db_inst $cell]
    puts [format "flop: %s %s to %s, %.1f ps at its loads" $name $master $best $best_slew]
  }
  if {$best_slew > 0.75 * $slew_limit} {
    set location [jtb_pin_xy [get_pins -of_objects $cell -filter "direction == output"]]
    set buffer [insert_buffer -buffer_cell [jtb_lib_cell BUFx4_ASAP7_75t_R] -load_pins $loads \
      -location $location -buffer_name flop_repeater_${round}_$repeaters -net_name flop_repeater_net_${round}_$repeaters]
    jtb_note_instance [sta::sta_to_db_inst $buffer]
    puts [format "flop: %s drives %s, %.1f ps at its loads" $name [get_full_name $buffer] [jtb_worst_slew $loads]]
    incr repeaters
  }
}

# useful skew
#
# A register that misses setup but has hold and launch slack to spare takes its clock
# through one more buffer, shared by the misses on its leaf. The base lane's tape bank
# current row registers missed by up to 7.0 ps after three rounds with 61 ps or more of
# hold and of launch slack, behind about twenty gates that sizing no longer shortened. The
# spare covers the buffer's delay at FF (under 12 ps on a leaf of a few registers) with 10 ps
# left for the repair round that follows.
set skew_target 5.0
set skew_spare 25.0
set misses {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -slack_max $skew_target] {
  lappend misses [get_full_name [get_property $path endpoint]]
}
set groups [dict create]
foreach name $misses {
  set endpoint [get_pins $name]
  set cell [get_cells -of_objects $endpoint]
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    continue
  }
  set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {$clock_pin eq ""} {
    continue
  }
  set hold [jtb_slack -path_delay min -to $endpoint]
  set launch [jtb_slack -path_delay max -from $clock_pin]
  if {$hold < $skew_spare || $launch < $skew_spare} {
    continue
  }
  dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
}
set index 0
dict for {net_name pins} $groups {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [jtb_pin_xy [get_pins $pin]] x y
    lappend xs $x
    lappend ys $y
  }
  set location [list [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]] [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]]
  set load_pins [get_pins $pins]
  set buffer [insert_buffer -buffer_cell [jtb_lib_cell BUFx4_ASAP7_75t_R] -load_pins $load_pins \
    -location $location -buffer_name useful_skew_${round}_$index -net_name useful_skew_net_${round}_$index]
  jtb_note_instance [sta::sta_to_db_inst $buffer]
  puts "skew: [llength $pins] registers of $net_name behind [get_full_name $buffer] at $location"
  incr index
}

# legalize the changed cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

dict for {name inst} $changed {
  jtb_note_instance $inst
}
puts "eco: round $round, [dict size $changed] instances changed, [dict size $nets] nets with new guides"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(JTB_ECO_DIR)/congestion_$round.rpt
report_worst_slack -max
report_worst_slack -min
write_db $::env(JTB_ECO_OUTPUT)
