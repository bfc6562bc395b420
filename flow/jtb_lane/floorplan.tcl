source $::env(JTB_ROOT)/flow/lib/floorplan.tcl

lassign [jtb_core] core_lx core_ly core_ux core_uy
set tape [jtb_instances_of fakeram7_64x256]
set record [jtb_instances_of fakeram_256x64]
if {[llength $tape] != 4 || [llength $record] != 2} {
  error "lane floorplan expects 4 tape and 2 record SRAMs, found [llength $tape] and [llength $record]"
}
lassign [jtb_macro_size [lindex $tape 0]] tape_w tape_h
lassign [jtb_macro_size [lindex $record 0]] record_w record_h

# tape banks
# two mirrored pairs along the south edge, each pair's pins facing one channel
# that holds its write registers and hold buffers; the pairs stand back to back
set pin_channel 12.96
set pair_gap 4.32
set x [expr {$core_ux - 4 * $tape_w - 2 * $pin_channel - $pair_gap}]
set y $core_ly
foreach {west east} $tape {
  jtb_place_macro $west $x $y MY
  set x [expr {$x + $tape_w + $pin_channel}]
  jtb_place_macro $east $x $y R0
  set x [expr {$x + $tape_w + $pair_gap}]
}
set tape_lx [expr {$core_ux - 4 * $tape_w - 2 * $pin_channel - $pair_gap}]
set tape_uy [expr {$core_ly + $tape_h}]

# record store
# one column west of the tape banks, pins facing west to the bracket matcher
set record_gap 4.32
set record_x [expr {$tape_lx - $record_gap - $record_w}]
if {$core_uy - $core_ly < 2 * $record_h + $record_gap} {
  error "lane core is too low for the record column"
}
jtb_place_macro [lindex $record 0] $record_x $core_ly R0
jtb_place_macro [lindex $record 1] $record_x [jtb_snap [expr {$core_uy - $record_h}]] R0
set west_zone [expr {$record_x - $core_lx}]
puts "west logic zone [format %.1f $west_zone] um, north band [format %.1f [expr {$core_uy - $tape_uy}]] um"
if {$west_zone < 15} {
  error "lane west zone is only $west_zone um"
}

# pins
lassign [jtb_die] die_lx die_ly die_ux die_uy
set east_low [expr {ceil($tape_uy + 2.0)}]
set east_high [expr {floor($die_uy - 2.0)}]

# chunk input on the west edge; summary, records, patches and drain on the east
# edge above the tape banks, in bus order so the top's registers line up with them
set west [jtb_ports_in_order {chunk_valid chunk_ready chunk_first chunk_last chunk_doc_end chunk_counts chunk_state* chunk_bytes* chunk_data*}]
jtb_place_column $west west [expr {$die_ly + 4.0}] [expr {$die_uy - 4.0}] {M4 M6}

set east [jtb_ports_in_order {summary_* record_* patch_* drain_valid drain_ready drain_half drain_row* drain_last drain_data_valid drain_data*}]
jtb_place_column $east east $east_low $east_high {M4 M6}

# north: clocks, resets and test first, then the ring and scan inputs; south: the
# ring and scan outputs under their inputs
set x [expr {$record_x + $record_w + 4.0}]
set x [jtb_place_row {clk ring_clk rst_n ring_rst_n scan_en test_mode} north $x 1.92 M5]
set x [expr {$x + 2.88}]
set ring_x $x
jtb_place_row [concat [jtb_ports ring_in_data*] ring_in_frame [jtb_ports scan_in*]] north $ring_x 0.96 M5
jtb_place_row [concat [jtb_ports ring_out_data*] ring_out_frame [jtb_ports scan_out*]] south $ring_x 0.96 M5

jtb_check_pins
