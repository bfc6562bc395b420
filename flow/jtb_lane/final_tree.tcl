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

if {[catch {source $::env(JTB_ROOT)/flow/jtb_lane/eco.tcl} message]} {
  orfs_write_db $::env(RESULTS_DIR)/4_1_error.odb
  error $message
}
