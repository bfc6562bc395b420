# the tree builder would put the SRAMs on a macro tree of their own, clocked well
# before the registers: take their clock pins off the tree and hang them on a
# leaf of the register tree once it is built
set_wire_rc -clock -layer M5

set ::jtb_sram_clocks {}
foreach inst [find_macros] {
  set clock_pin [$inst findITerm clk]
  if {![string match fakeram* [[$inst getMaster] getName]] || $clock_pin eq "NULL"} {
    continue
  }
  lappend ::jtb_sram_clocks [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "clock: [llength $::jtb_sram_clocks] SRAM clock pins taken off the tree"
