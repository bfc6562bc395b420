source $::env(JTB_ROOT)/flow/lib/setup.tcl
jtb_read_design $::env(JTB_ODB)
read_sdc $::env(JTB_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "CHECK $name PASS $detail"
  } else {
    puts "CHECK $name FAIL $detail"
    incr failures
  }
}

# every endpoint constrained, every register clocked
sta::with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
puts $setup_report
set setup_warnings [regexp -all -line {^Warning} $setup_report]
verdict constrained [expr {$setup_warnings == 0}] "check_setup warnings $setup_warnings"

# each exception covers some path
proc covered {args} {
  return [llength [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1]]
}
foreach {name from to} {
  reset_core {-from {[get_ports rst_n]}} {}
  reset_ring {-from {[get_ports ring_rst_n]}} {}
  ring_to_core {-from {[get_clocks ring_clk]}} {-to {[get_clocks clk]}}
  core_to_ring {-from {[get_clocks clk]}} {-to {[get_clocks ring_clk]}}
} {
  set count [covered {*}[subst $from] {*}[subst $to]]
  verdict exception_$name [expr {$count > 0}] "$count paths"
}

# macros legal
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macro_boxes {}
set bad_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend problems "turned [$inst getOrient]"
  }
  foreach other $macro_boxes {
    lassign $other name lx ly ux uy
    if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
      lappend problems "overlaps $name"
    }
  }
  lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[llength $problems]} {
    incr bad_macros
    puts "macro [$inst getName]: [join $problems {, }]"
  }
}
verdict macros [expr {$bad_macros == 0}] "[llength $macro_boxes] macros, $bad_macros illegal"

# every supply pin on its net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
verdict supply_pins [expr {$loose == 0}] "$loose supply pins off their nets"

foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  verdict grid_$net $ok $message
}

if {$failures} {
  puts "ci-checks: $failures checks failed"
  exit 1
}
puts "ci-checks: all passed"
