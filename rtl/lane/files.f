rtl/common/jtb_pkg.sv
rtl/common/jtb_clock_gate.sv
rtl/common/jtb_sync.sv
rtl/common/jtb_reset_sync.sv
rtl/common/jtb_ring_node.sv
rtl/common/jtb_sram_64x256.sv
rtl/common/jtb_sram_256x64.sv
rtl/lane/jtb_lane_input.sv
rtl/lane/jtb_classifier.sv
rtl/lane/jtb_compactor.sv
rtl/lane/jtb_chunk_totals.sv
rtl/lane/jtb_load_register.sv
rtl/lane/jtb_local_stack.sv
rtl/lane/jtb_bracket_matcher.sv
rtl/lane/jtb_record_store.sv
rtl/lane/jtb_tape_bank.sv
rtl/lane/jtb_summary.sv
rtl/lane/jtb_lane_regs.sv
rtl/lane/jtb_lane.sv
