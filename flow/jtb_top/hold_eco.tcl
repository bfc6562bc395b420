# run through the flow's run target, so that both corners' libraries and the
# platform's settings are read
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::jtb_corners $::env(CORNERS)
source $::env(JTB_ROOT)/flow/lib/setup_procs.tcl

set start [clock seconds]
proc jtb_elapsed {step} {
  puts [format "eco: %s at %.1f min" $step [expr {([clock seconds] - $::start) / 60.0}]]
}

read_db $::env(JTB_ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(JTB_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(JTB_ROOT)/flow/lib/fastroute.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(JTB_ECO_DIR)

# hold endpoints of one corner under the margin, as a dict of pin name to pin and slack;
# path ends are read out before any pin query, which can update the timing and free them
proc jtb_hold_ends {corner margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
      -group_path_count 1000000 -endpoint_path_count 1] {
    lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  set result [dict create]
  foreach end $ends {
    lassign $end pin slack
    if {![get_property $pin is_port]} {
      dict set result [get_full_name $pin] [list $pin $slack]
    }
  }
  return $result
}

# The same with the input pins of each path, from the endpoint back to the startpoint,
# where a delay cell can go.
proc jtb_hold_paths {corner margin} {
  set result [dict create]
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    if {[get_property $endpoint is_port]} {
      continue
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set candidates {}
    foreach pin [[$path_end path] pins] {
      if {[get_full_name $pin] eq $start} {
        break
      }
      if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
        lappend candidates $pin
      }
    }
    dict set result [get_full_name $endpoint] [list $endpoint [get_property $path_end slack] $candidates]
  }
  return $result
}

# hold slack of the given pins at one corner
proc jtb_hold_slacks {corner pins} {
  set slacks [dict create]
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -to $pins \
      -group_path_count 1000000 -endpoint_path_count 1] {
    lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  foreach end $ends {
    dict set slacks [get_full_name [lindex $end 0]] [lindex $end 1]
  }
  return $slacks
}

proc jtb_figures {label} {
  foreach corner $::jtb_corners {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
    set misses [dict size [jtb_hold_ends $corner 0.0]]
    puts [format "eco: %s, %s corner: setup %.1f ps, hold %.1f ps on %d endpoints" $label $corner $setup $hold $misses]
  }
}

proc jtb_median_of {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Delay cells at the hold endpoints are placed only where asked (JTB_ECO_HOLD): top-r11's
# route with 5,376 of them did not get through its first pass. Without them the stage
# routes the nets of the router's remaining markers again.
set hold_cells [expr {[info exists ::env(JTB_ECO_HOLD)] && $::env(JTB_ECO_HOLD)}]
remove_fillers
if {$hold_cells} {
  jtb_extract_parasitics $out/before.spef
  jtb_elapsed "extracted"
  jtb_figures before
}

# Delay cells go in the database, in passes with one timing update each. Each endpoint
# under the margin takes them at the input pin nearest to it on its hold path whose setup
# slack can carry them, since the endpoint pins of the AXI writer's entries also end long
# paths. An endpoint whose path runs through a pin that took cells in the pass waits for
# the next one, and no cell goes on a path already served in the pass, so that no path
# gets the cells of two endpoints at once. Nets that a pass creates have no wires until
# the routing below, which the hold margin covers since each cell stands by the pin
# that it drives.
set hold_margin 10.0
set setup_margin 20.0
set small HB1xp67_ASAP7_75t_R
set large HB4xp67_ASAP7_75t_R
set inserted {}
set gains [dict create]
set cost ""
set previous [dict create]
if {$hold_cells} {
  global_route -start_incremental
}
for {set pass 1} {$hold_cells && $pass <= 8} {incr pass} {
  # Gain per HB1xp67 unit at each corner and setup cost are measured once, on the first
  # pass, which gives every endpoint one unit. In later passes an endpoint's hold path at
  # one corner can differ from the path that took its cells.
  if {[dict size $previous] && ![dict size $gains]} {
    set previous_pins [lmap entry [dict values $previous] {lindex $entry 0}]
    foreach corner $::jtb_corners {
      set now [jtb_hold_slacks $corner $previous_pins]
      set values {}
      dict for {name entry} $previous {
        lassign $entry pin units old_slacks
        if {[dict exists $old_slacks $corner] && [dict exists $now $name]} {
          lappend values [expr {([dict get $now $name] - [dict get $old_slacks $corner]) / $units}]
        }
      }
      if {[llength $values]} {
        dict set gains $corner [expr {max(1.0, [jtb_median_of $values])}]
      }
    }
    set costs {}
    dict for {name entry} $previous {
      lassign $entry pin units old_slacks site old_setup
      set setup [get_property $site slack_max]
      if {abs($old_setup) < 1e20 && abs($setup) < 1e20} {
        lappend costs [expr {($old_setup - $setup) / $units}]
      }
    }
    if {[llength $costs]} {
      set cost [expr {max(1.0, [jtb_median_of $costs])}]
    }
    puts "eco: pass $pass, an HB1xp67 unit gives [dict map {corner gain} $gains {format %.1f $gain}] ps of hold\
      and costs [format %.1f $cost] ps of setup"
  }

  # endpoints under the margin, with the units that each corner asks for
  set ends [dict create]
  foreach corner $::jtb_corners {
    dict for {name entry} [jtb_hold_paths $corner $hold_margin] {
      lassign $entry pin slack candidates
      set units 1
      if {[dict exists $gains $corner]} {
        set units [expr {int(ceil(($hold_margin - $slack) / [dict get $gains $corner]))}]
      }
      if {![dict exists $ends $name]} {
        dict set ends $name [list $pin $units $candidates [dict create $corner $slack] $slack]
      } else {
        lassign [dict get $ends $name] - old_units old_candidates slacks worst
        dict set slacks $corner $slack
        if {$units > $old_units} {
          dict set ends $name [list $pin $units $candidates $slacks [expr {min($worst, $slack)}]]
        } else {
          dict set ends $name [list $pin $old_units $old_candidates $slacks [expr {min($worst, $slack)}]]
        }
      }
    }
  }
  puts "eco: pass $pass, [dict size $ends] endpoints under [format %.0f $hold_margin] ps of hold"
  if {![dict size $ends]} {
    break
  }

  # setup slack of every candidate pin, read before any change
  set setups [dict create]
  dict for {name entry} $ends {
    foreach pin [lindex $entry 2] {
      set pin_name [get_full_name $pin]
      if {![dict exists $setups $pin_name]} {
        dict set setups $pin_name [get_property $pin slack_max]
      }
    }
  }
  set step [expr {$cost eq "" ? 35.0 : $cost}]

  set order [lsort -real -index 1 [lmap {name entry} $ends {list $name [lindex $entry 4]}]]
  set previous [dict create]
  set claimed [dict create]
  set sites [dict create]
  set short 0
  set waiting 0
  set count 0
  foreach item $order {
    set name [lindex $item 0]
    lassign [dict get $ends $name] pin units candidates slacks
    set names [lmap candidate $candidates {get_full_name $candidate}]
    set busy 0
    foreach candidate_name $names {
      if {[dict exists $sites $candidate_name]} {
        set busy 1
        break
      }
    }
    if {$busy} {
      incr waiting
      continue
    }

    # nearest pin that carries every unit, else the one that carries the most
    set site ""
    set site_units 0
    foreach candidate $candidates candidate_name $names {
      if {[dict exists $claimed $candidate_name]} {
        continue
      }
      set setup [dict get $setups $candidate_name]
      set allowed [expr {abs($setup) < 1e20 ? int(floor(($setup - $setup_margin) / $step)) : $units}]
      if {$allowed >= $units} {
        set site $candidate
        set site_units $units
        break
      }
      if {$allowed > $site_units} {
        set site $candidate
        set site_units $allowed
      }
    }
    if {$site_units < 1} {
      incr short
      continue
    }
    foreach candidate_name $names {
      dict set claimed $candidate_name 1
    }
    dict set sites [get_full_name $site] 1

    # each new cell drives the pin from the pin's old net
    set db_pin [sta::sta_to_db_pin $site]
    lassign [$db_pin getAvgXY] - x y
    foreach cell [concat [lrepeat [expr {$site_units % 3}] $small] [lrepeat [expr {$site_units / 3}] $large]] {
      set net [$db_pin getNet]
      set inst [odb::dbInst_create $block [$db findMaster $cell] eco_hold_${pass}_$count]
      set new_net [odb::dbNet_create $block eco_hold_net_${pass}_$count]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $db_pin disconnect
      $db_pin connect $new_net
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $new_net
      lappend inserted $inst
      incr count
    }
    dict set previous $name [list $pin $site_units $slacks $site [dict get $setups [get_full_name $site]]]
  }
  puts "eco: pass $pass, $count delay cells for [dict size $previous] endpoints, $waiting waiting for the\
    next pass, $short left for want of setup slack"
  jtb_elapsed "pass $pass"
  if {!$count} {
    break
  }
}
if {$hold_cells} {
  jtb_figures "cells placed, new nets without wires"
}

# only the new cells move in legalization
source $::env(JTB_ROOT)/flow/lib/global_connect.tcl
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
jtb_elapsed "legalized"

# wires off the nets on the new cells and the nets of the router's remaining markers
set nets [dict create]
foreach inst $inserted {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set markers [$block findMarkerCategory DRC]
if {$markers ne "NULL"} {
  foreach category [$markers getMarkerCategories] {
    foreach marker [$category getMarkers] {
      puts "eco: marker [$category getName] [$marker getName]"
      regsub {^Layer: \S+ } [$marker getName] {} sources
      foreach name [split $sources ,] {
        set net [$block findNet [string trim $name]]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  odb::dbMarkerCategory_destroy $markers
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $inserted] delay cells, [dict size $nets] nets routed again"
if {$hold_cells} {
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  jtb_elapsed "global route"
}

# placed database, with guides for the nets without wires
write_db $out/placed.odb

set_thread_count $::env(JTB_ECO_THREADS)
jtb_route_retrying -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
set markers [$block findMarkerCategory DRC]
puts "eco: [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}] router markers"
jtb_elapsed "detailed route"

# fill and supplies
filler_placement $::env(FILL_CELLS)
source $::env(JTB_ROOT)/flow/lib/global_connect.tcl
check_placement
write_db $::env(JTB_ECO_OUTPUT)
jtb_elapsed "written"
