proc jtb_instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command jtb_compare_names $found]
}

proc jtb_compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc jtb_core {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

proc jtb_die {} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}

proc jtb_macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# macro rows snap to 2.16 um, where the cell rows and the M4 tracks of the pins meet
proc jtb_snap {value {step 2.16}} {
  return [format %.3f [expr {$step * floor($value / $step + 1e-9)}]]
}

proc jtb_place_macro {inst x y orientation} {
  set x [format %.3f [expr {0.054 * round($x / 0.054)}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] [[$inst getMaster] getName] at $x $y $orientation"
}

proc jtb_ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# pins in a row along the north or south edge at a fixed pitch, so that the
# south pins of one lane line up with the north pins of the next
proc jtb_place_row {names edge x_start pitch layer} {
  lassign [jtb_die] die_lx die_ly die_ux die_uy
  set y [expr {$edge eq "north" ? $die_uy : $die_ly}]
  set x [expr {0.012 + 0.048 * round(($x_start - 0.012) / 0.048)}]
  # a pin as wide as the layer's wire, so that a via landing on it leaves a rectangle
  set width [dict get {M4 0.024 M5 0.024 M6 0.032 M7 0.032} $layer]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $width 0.384] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

# pins spread evenly between low and high along the west or east edge, alternating
# between the given layers and snapped to each layer's tracks
proc jtb_place_column {names edge low high layers} {
  lassign [jtb_die] die_lx die_ly die_ux die_uy
  set x [expr {$edge eq "east" ? $die_ux : $die_lx}]
  set tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
  set count [llength $names]
  set step [expr {($high - $low) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $tracks $layer] offset pitch width
    set y [expr {$low + ($index + 0.5) * $step}]
    set y [expr {$offset + $pitch * round(($y - $offset) / $pitch)}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list 0.384 $width] -force_to_die_boundary
    incr index
  }
}

# pins spread evenly along the west or east edge over several spans {low high}, in
# order from the first span to the last
proc jtb_place_column_spans {names edge spans layers} {
  lassign [jtb_die] die_lx die_ly die_ux die_uy
  set x [expr {$edge eq "east" ? $die_ux : $die_lx}]
  set tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
  set total 0.0
  foreach span $spans {
    lassign $span low high
    if {$high <= $low} {
      error "pin span $low to $high is empty"
    }
    set total [expr {$total + $high - $low}]
  }
  set step [expr {$total / double([llength $names])}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $tracks $layer] offset pitch width
    # distance along the spans, then the span it falls in
    set along [expr {($index + 0.5) * $step}]
    foreach span $spans {
      lassign $span low high
      if {$along <= $high - $low} {
        break
      }
      set along [expr {$along - ($high - $low)}]
    }
    set y [expr {$low + $along}]
    set y [expr {$offset + $pitch * round(($y - $offset) / $pitch)}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list 0.384 $width] -force_to_die_boundary
    incr index
  }
}

# ports matching each pattern in turn, each port once
proc jtb_ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach name [jtb_ports $pattern] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

proc jtb_check_pins {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      lappend loose [$bterm getName]
    }
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus FIRM
    }
  }
  if {[llength $loose]} {
    error "floorplan left [llength $loose] pins unplaced, such as [lrange $loose 0 3]"
  }
}
