# one free site between neighbours, legalized once before the repairs
set_placement_padding -global -left 1 -right 0
# Two free sites each side of every tree buffer. Lane-final-r3's detailed route stalled
# in x 14 to 24 um, y 14 to 24 um of the west zone, where the tree had stacked ten
# buffers of five input entries' gated clocks in 2 x 3 um beside the compactor's rank
# multiplexers (4,411 pins in 120 um2, against 4,011 at lane-final-r1).
set_placement_padding -masters $::env(CTS_BUF_LIST) -left 2 -right 2
detailed_placement

# the repairs' legalizations keep the one-site pad everywhere: with the tree buffers'
# wider pad, 4,380 hold cells left two registers unplaced (DPL-0036)
set_placement_padding -masters $::env(CTS_BUF_LIST) -left 1 -right 0

# The west zone, between the core's west edge and the record column, holds the chunk
# inputs' entries and the compactor. At lane-r16 (tape bank mends) its bins stood at 83 to
# 88% of their area before the pad, and after the repairs one input entry register found no
# padded site within the legalizer's reach (DPL-0036). Should the padded legalization fail,
# the zone's cells lose their pad and the stage legalizes again; the rest keep theirs, and
# global route legalizes every cell without a pad in any case.
proc jtb_west_zone_unpadded {} {
  set block [ord::get_db_block]
  set west_x {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set x [[$inst getBBox] xMin]
      if {$west_x eq "" || $x < $west_x} { set west_x $x }
    }
  }
  if {$west_x eq ""} { error "final_tree: no record SRAM found" }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    if {[[$inst getBBox] xMax] <= $west_x} {
      dpl::set_padding_inst $inst 0 0
      incr count
    }
  }
  puts "final_tree: $count cells west of x [format %.2f [expr {$west_x / double([$block getDbUnitsPerMicron])}]] um unpadded"
}

if {[catch {source $::env(JTB_ROOT)/flow/jtb_lane/eco.tcl} message]} {
  if {![string match *DPL-0036* $message]} {
    orfs_write_db $::env(RESULTS_DIR)/4_1_error.odb
    error $message
  }
  puts "final_tree: padded legalization failed ($message)"
  jtb_west_zone_unpadded
  if {[catch {detailed_placement} message]} {
    orfs_write_db $::env(RESULTS_DIR)/4_1_error.odb
    error $message
  }
  global_connect
  check_placement
}
