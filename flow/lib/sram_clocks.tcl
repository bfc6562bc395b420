# each SRAM clock pin joins the leaf net of its own clock's register tree whose
# driver is nearest; the tree builder names leaf nets after the net they came from
proc jtb_hang_sram_clocks {} {
  set block [ord::get_db_block]
  foreach entry $::jtb_sram_clocks {
    lassign $entry inst_name net_name
    set leaves {}
    foreach net [$block getNets] {
      if {![string match "clknet_leaf_*_$net_name" [$net getName]]} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [list $net [$iterm getInst]]
        }
      }
    }
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      lassign $leaf net driver
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best [$block findNet $net_name]
    }
    [$inst findITerm clk] connect $best
    puts "clock: $inst_name on [$best getName]"
  }
}
