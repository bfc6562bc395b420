proc jtb_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {![llength $paths]} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

proc jtb_lib_cell {name} {
  return [lindex [get_lib_cells */$name] 0]
}

# the skew buffer that an earlier round put before an SRAM's clock pin, or NULL
proc jtb_skew_buffer {inst} {
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match skew_* [[$driver getInst] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

# A tape SRAM whose inputs miss the setup target is clocked later through buffers ahead of
# its clock pin, one cell at a time from the list, while its outputs keep the target. Its
# write data then needs no new wires. Hold at its inputs is left to hold repair. An SRAM
# that an earlier round skewed goes on from its buffer's cell down the list.
proc jtb_sram_skew {ram cells target} {
  set block [ord::get_db_block]
  set inputs [get_pins "$ram/wd_in* $ram/addr_in* $ram/we_in $ram/ce_in"]
  set clock_pin [get_pins $ram/clk]
  set setup_in [jtb_slack -path_delay max -to $inputs]
  if {$setup_in >= $target} {
    return
  }
  set setup_out [jtb_slack -path_delay max -from $clock_pin]
  set hold_in [jtb_slack -path_delay min -to $inputs]
  puts "skew: $ram inputs [format %.1f $setup_in], outputs [format %.1f $setup_out], hold [format %.1f $hold_in]"

  set existing [jtb_skew_buffer [[sta::sta_to_db_pin $clock_pin] getInst]]
  if {$existing ne "NULL"} {
    set buffer [get_cells [$existing getName]]
    set previous [[$existing getMaster] getName]
    set cells [lrange $cells [expr {[lsearch -exact $cells $previous] + 1}] end]
    puts "skew: $ram already behind $previous"
  } else {
    lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
    set inst [[sta::sta_to_db_pin $clock_pin] getInst]
    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double($x) / $dbu + 1.5 * $side}] [expr {double($y) / $dbu}]]
    set name skew_[regsub -all {[^0-9]} $ram {}]
    set buffer [insert_buffer -buffer_cell [jtb_lib_cell [lindex $cells 0]] -load_pins $clock_pin \
      -location $location -buffer_name $name -net_name ${name}_net]
    set previous [lindex $cells 0]
  }

  foreach cell $cells {
    replace_cell $buffer [jtb_lib_cell $cell]
    set setup_in [jtb_slack -path_delay max -to $inputs]
    set setup_out [jtb_slack -path_delay max -from $clock_pin]
    set hold_in [jtb_slack -path_delay min -to $inputs]
    puts "skew: $ram behind $cell, inputs [format %.1f $setup_in], outputs [format %.1f $setup_out], hold [format %.1f $hold_in]"
    if {$setup_out < $target} {
      replace_cell $buffer [jtb_lib_cell $previous]
      break
    }
    if {$setup_in >= $target} {
      break
    }
    set previous $cell
  }
}

# Slew misses on the routed write data come from detours that the estimates cannot see,
# so the driver of each such net is sized up, which keeps its extracted wire.
proc jtb_slew_sizing {limit} {
  set sequential {DFF* SDF* DHL* DLL* ICG* TAPCELL* FILL* DECAP*}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set drivers [dict create]
    foreach pin [get_pins -hierarchical *] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $limit} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
      }
    }
    if {![dict size $drivers]} {
      return
    }
    set resized 0
    dict for {instance net_name} $drivers {
      set cell [get_cells $instance]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*?)x([0-9]+)f?_ASAP7_75t_(R|L|SL)$} $master -> function drive vt]} {
        continue
      }
      set skip 0
      foreach pattern $sequential {
        if {[string match $pattern $master]} {
          set skip 1
        }
      }
      if {$skip} {
        continue
      }
      set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
      set area [get_property [jtb_lib_cell $master] area]
      set candidates {}
      foreach lib_cell [get_lib_cells */${function}x*_ASAP7_75t_$vt] {
        set name [get_name $lib_cell]
        if {![regexp "^${function}x\[0-9\]+f?_ASAP7_75t_$vt\$" $name] || [get_property $lib_cell area] <= $area} {
          continue
        }
        dict set candidates $name [get_property $lib_cell area]
      }
      set best $master
      set best_slew [jtb_worst_slew $loads]
      set order [lsort -real -index 1 [lmap {key value} $candidates {list $key $value}]]
      foreach name [lmap entry $order {lindex $entry 0}] {
        replace_cell $cell [jtb_lib_cell $name]
        set slew [jtb_worst_slew $loads]
        if {$slew < $best_slew} {
          set best $name
          set best_slew $slew
        }
        if {$slew <= $limit} {
          break
        }
      }
      replace_cell $cell [jtb_lib_cell $best]
      if {$best ne $master} {
        incr resized
        puts "slew: $instance $master to $best, [format %.1f $best_slew] ps at its loads"
      }
    }
    puts "slew: pass $pass, [dict size $drivers] drivers over [format %.0f $limit] ps, $resized sized up"
    if {!$resized} {
      return
    }
  }
}

proc jtb_worst_slew {pins} {
  set worst 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# A net whose loads stay over the limit with its largest driver gets a repeater halfway
# between the driver and its worst load; legalization moves it off any macro. A driver pin
# over the limit counts as well, since an SRAM's input pins carry no slew of their own: at
# lane-r14, a delay cell before tape SRAM 2's write data read 273 ps at its output, and no
# load of its net was over.
proc jtb_slew_repeaters {limit cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set worst [dict create]
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set net_name [get_full_name $net]
    if {[get_property $pin direction] ne "input"} {
      set pin [jtb_farthest_load $net]
      if {$pin eq ""} {
        continue
      }
    }
    if {![dict exists $worst $net_name] || [lindex [dict get $worst $net_name] 1] < $slew} {
      dict set worst $net_name [list $pin $slew]
    }
  }
  set index 0
  dict for {net_name entry} $worst {
    lassign $entry load slew
    set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x0 y0
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x1 y1
    set location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
    insert_buffer -buffer_cell [jtb_lib_cell $cell] -load_pins $loads -location $location \
      -buffer_name slew_repeater_$index -net_name slew_repeater_net_$index
    lappend ::jtb_touched_nets $net_name
    puts "slew: repeater on $net_name at $location, [format %.1f $slew] ps at [get_full_name $load]"
    incr index
  }
}

# the input pin of a net farthest from its driver, or nothing for a net without one driver
proc jtb_farthest_load {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x0 y0
  set farthest ""
  set distance -1
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x1 y1
    set here [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$here > $distance} {
      set farthest $load
      set distance $here
    }
  }
  return $farthest
}
