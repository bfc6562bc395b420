source $::env(JTB_ROOT)/flow/lib/floorplan.tcl

lassign [jtb_core] core_lx core_ly core_ux core_uy
lassign [jtb_die] die_lx die_ly die_ux die_uy
set lanes [lsort -dictionary -index 0 [lmap inst [jtb_instances_of jtb_lane] {list [$inst getName] $inst}]]
set staging [jtb_instances_of fakeram7_64x256]
set stack [jtb_instances_of fakeram_256x64]
if {[llength $lanes] != 4 || [llength $staging] != 4 || [llength $stack] != 4} {
  error "top floorplan expects 4 lanes, 4 staging and 4 stack SRAMs"
}
lassign [jtb_macro_size [lindex $lanes 0 1]] lane_w lane_h
lassign [jtb_macro_size [lindex $staging 0]] staging_w staging_h
lassign [jtb_macro_size [lindex $stack 0]] stack_w stack_h

# lanes
# stacked north to south in one orientation, u_lane0 north, so that each lane's
# south pins face the next lane's north pins across a channel; 1.728 um in x and
# 8.64 um in y keep every track of the lane on the top's tracks
set channel $::env(JTB_CHANNEL)
set lane_x [expr {1.728 * ceil(($core_lx + $::env(JTB_WEST)) / 1.728 - 1e-9)}]
set total [expr {4 * $lane_h + 3 * $channel}]
set lane_y [expr {8.64 * floor(($core_ly + $core_uy + $total) / 2.0 / 8.64) - $lane_h}]
set rows {}
foreach entry $lanes {
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -location [list $lane_x $lane_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts "lane [$inst getName] at $lane_x $lane_y"
  lappend rows $lane_y
  set lane_y [expr {$lane_y - $lane_h - $channel}]
}
set lane_ux [expr {$lane_x + $lane_w}]

# staging SRAMs
# west column, one beside each lane, pins east towards the distributor and the
# lane feeds; the AXI read registers keep the strip along the west edge
set staging_x [expr {$core_lx + 12.96}]
foreach inst $staging lane_y $rows {
  jtb_place_macro $inst $staging_x [jtb_snap [expr {$lane_y + ($lane_h - $staging_h) / 2.0}]] MY
}

# global stack
# one column at the east edge of the core, pins west towards the merge unit: the
# merge reads and writes all four SRAMs every cycle, so spreading them beside the lanes
# stretched its one-cycle paths over the whole column. At top-r8n the column stood
# 17.28 um east of the lanes, where it walled lanes 1 and 2's drain pins off from the
# drain buffer (it blocks M1 to M4): global route took their wires north and south
# through the gap and overflowed there (23,408 of it at a density of 0.45, run top-r8d).
set stack_x [expr {$core_ux - $stack_w - 2.16}]
set stack_gap 6.48
set stack_total [expr {4 * $stack_h + 3 * $stack_gap}]
set stack_y [jtb_snap [expr {([lindex $rows 0] + $lane_h + [lindex $rows end] - $stack_total) / 2.0 + 3 * ($stack_h + $stack_gap)}]]
set stack_top [expr {$stack_y + $stack_h}]
foreach inst $stack {
  jtb_place_macro $inst $stack_x $stack_y R0
  set stack_low $stack_y
  set stack_y [jtb_snap [expr {$stack_y - $stack_h - $stack_gap}]]
}

# pins
# AXI read on the west edge and AXI write on the east edge, full height; ring,
# scan inputs, clocks and resets on the north edge over the west column
set read [jtb_ports_in_order {rd_arvalid rd_arready rd_arlen* rd_araddr* rd_rvalid rd_rready rd_rlast rd_rresp* rd_rdata*}]
jtb_place_column $read west [expr {$die_ly + 4.0}] [expr {$die_uy - 4.0}] {M4 M6}

set write [jtb_ports_in_order {wr_awvalid wr_awready wr_awlen* wr_awaddr* wr_wvalid wr_wready wr_wlast wr_wstrb* wr_bvalid wr_bready wr_bresp* wr_wdata*}]
# the write pins take the east edge north and south of the stack column, which blocks
# their M4 tracks
jtb_place_column_spans $write east [list [list [expr {$die_ly + 4.0}] [expr {$stack_low - 4.32}]] \
  [list [expr {$stack_top + 4.32}] [expr {$die_uy - 4.0}]]] {M4 M6}

set x [jtb_place_row {clk ring_clk rst_n ring_rst_n scan_en test_mode} north [expr {$core_lx + 4.0}] 1.92 M5]
set x [jtb_place_row [concat [jtb_ports ring_in_*] [jtb_ports ring_out_*]] north [expr {$x + 2.88}] 0.96 M5]
jtb_place_row [jtb_ports scan_in*] north [expr {$x + 2.88}] 0.96 M5

# The chains end in the south lane, so the scan outputs stand on the south edge under
# its scan outputs. On the north edge (run top-r9) they were 567 um from the chains'
# ends and missed their 400 ps budget by up to 379 ps.
set south_lane [lindex $lanes end 1]
set lane_pin [[lindex [[[$south_lane getMaster] findMTerm {scan_out[0]}] getMPins] 0] getBBox]
set scan_x [expr {$lane_x + ([$lane_pin xMin] + [$lane_pin xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
jtb_place_row [jtb_ports scan_out*] south $scan_x 0.96 M5

jtb_check_pins

# write ports' reset synchronizer
# it gates the write valids and readies within their port budget, so its cells are held
# in a region beside those pins; placed freely, it sat by the core's synchronizer, 240 um
# from the east edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_y {}
foreach name {wr_awvalid wr_awready wr_wvalid wr_wready wr_bvalid wr_bready} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set sync_y [jtb_snap [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2.0}] 0.27]
set sync_cells {}
foreach inst [$block getInsts] {
  if {[string match u_write_reset_sync/* [$inst getName]]} {
    lappend sync_cells $inst
  }
}
if {[llength $sync_cells] < 2} {
  error "top floorplan: no cells of u_write_reset_sync"
}
set region [odb::dbRegion_create $block write_reset_sync]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($core_ux - 8.64) * $dbu)}] [expr {round(($sync_y - 4.32) * $dbu)}] \
  [expr {round($core_ux * $dbu)}] [expr {round(($sync_y + 4.32) * $dbu)}]
set group [odb::dbGroup_create $region write_reset_sync]
foreach inst $sync_cells {
  $group addInst $inst
}
puts "region write_reset_sync: [llength $sync_cells] cells at y $sync_y"
