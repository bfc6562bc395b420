set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "SIGNOFF_MODE must be func or shift, not $mode"
}

# The views leave the port drivers out, because write_timing_model adds a port's driver
# delay to its arcs: at the clock port to every arc (about 25 ps), at a data input to its
# own setup and hold (hold 5 to 22 ps too small on the placed lane). Sign-off and the flow
# never set JTB_VIEWS.
set views 0
if {[info exists ::JTB_VIEWS]} {
  set views $::JTB_VIEWS
} elseif {[info exists ::env(JTB_VIEWS)]} {
  set views $::env(JTB_VIEWS)
}

# clocks
set clk_period [expr {$mode eq "func" ? 1000.0 : 10000.0}]
set ring_period 10000.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the flow leaves the scan enable free of case analysis: the enable is static
# in both modes, so its paths are false here, but its net then gets port and
# fanout buffers (held at 0, it fed 30,000 scan pins from the port unbuffered at
# top-r8n), and the shift paths get hold repair
set scan_free 0
if {![info exists ::SIGNOFF_MODE] && ![info exists ::env(SIGNOFF_MODE)] && [info exists ::env(JTB_SCAN_FREE)]} {
  set scan_free $::env(JTB_SCAN_FREE)
}

# modes
if {$scan_free} {
  # scan_en is held in either mode and never switches during a capture or shift cycle
  set_false_path -from [get_ports scan_en]
  # the interface holds the test mode low in functional operation
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # scan shift runs with the scan enable and the test mode both high; the scan enable
  # also opens the clock gates
  set_case_analysis 1 [get_ports scan_en]
  # test mode bypasses the reset synchronizers
  set_case_analysis 1 [get_ports test_mode]
} else {
  # the interface holds the scan enable low in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # the interface holds the test mode low in functional operation
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
if {!$views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 8 [get_ports -filter "direction == output" wr_*]

set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, so their arcs carry twice the margin
foreach macro {fakeram7_64x256 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# axi read, west edge
set read_inputs [get_ports -filter "direction == input" rd_*]
set read_outputs [get_ports -filter "direction == output" rd_*]
set_input_delay {*}$core_outside -max 450 $read_inputs
set_input_delay {*}$core_outside -min 0 $read_inputs
set_output_delay {*}$core_outside -max 450 $read_outputs
set_output_delay {*}$core_outside -min 0 $read_outputs

# axi write, east edge
set write_inputs [get_ports -filter "direction == input" wr_*]
set write_outputs [get_ports -filter "direction == output" wr_*]
set_input_delay {*}$core_outside -max 500 $write_inputs
set_input_delay {*}$core_outside -min 0 $write_inputs
set_output_delay {*}$core_outside -max 550 $write_outputs
set_output_delay {*}$core_outside -min 0 $write_outputs

# register ring, north edge
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan and test, north edge
set test_budget [expr {0.4 * $clk_period}]
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# resets
# both resets assert asynchronously at the synchronizers of the top and of each lane
# and have no clock at the pin, so the wire to them is bounded instead of timed
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# the synchronizers absorb any arrival, so there is no hold requirement
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings
# in scan shift the tester drives both clocks in phase, so the chains' paths between
# them are timed as synchronous and the lockup latches take the skew between the trees
if {$mode ne "shift"} {
  # ring_clk and clk are asynchronous: every path between them enters a two-flop
  # synchronizer or a register that a synchronized handshake qualifies, so only the
  # wire is bounded, to one core cycle
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  # same crossing, the other way
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  # a synchronizer's first stage has no hold requirement against the other clock
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  # same crossing, the other way
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
} else {
  # while shifting every flop takes its scan input, so the functional paths between the
  # clocks end on data inputs that capture nothing
  set clk_data [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "name == D"]
  set ring_data [get_pins -of_objects [all_registers -edge_triggered -clock ring_clk] -filter "name == D"]
  set_false_path -hold -from [get_clocks ring_clk] -to $clk_data
  # same crossing, the other way
  set_false_path -hold -from [get_clocks clk] -to $ring_data
}
