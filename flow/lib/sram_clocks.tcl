# each SRAM clock pin joins the leaf net of its own clock's register tree whose
# driver is nearest; the tree builder names leaf nets after the net they came from
# (clknet_leaf_N_clk_regs under the split between registers and clock gates). A gated
# leaf's name holds the gate's output net, clknet_leaf_N_u_tape_bank.u_current.gated_clk,
# which a pattern with a wildcard before _clk also matched (run lane-final-r1), so the
# number is matched as digits and the leaf is traced back to its root through the tree's
# buffers and inverters: a leaf behind a clock gate is no register leaf.

# the net at the head of a clock net's chain of buffers and inverters, and whether the
# chain passes a clock gate on the way
proc jtb_clock_root {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
    }
    # a gate is followed up its clock input, a buffer or inverter up its one input
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {$gated && [string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend inputs $iterm
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list [$net getName] $gated]
}

proc jtb_register_leaf {net} {
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match ICG* [$master getName]]} {
      return 0
    }
    if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
      incr registers
    }
  }
  if {$registers == 0} {
    return 0
  }
  return [expr {![lindex [jtb_clock_root $net] 1]}]
}

proc jtb_hang_sram_clocks {} {
  set block [ord::get_db_block]
  foreach entry $::jtb_sram_clocks {
    lassign $entry inst_name net_name
    set leaves {}
    foreach net [$block getNets] {
      set name [$net getName]
      if {[string first clknet_leaf_ $name] != 0} {
        continue
      }
      if {![regexp {^clknet_leaf_[0-9]+_(.*)$} $name -> rest] || ($rest ne $net_name && $rest ne "${net_name}_regs")} {
        continue
      }
      if {![jtb_register_leaf $net]} {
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
      error "no register leaf of $net_name for $inst_name"
    }
    [$inst findITerm clk] connect $best
    puts "clock: $inst_name on [$best getName]"
  }
}
