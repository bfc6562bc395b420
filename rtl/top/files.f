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
rtl/top/jtb_reset_tree.sv
rtl/top/jtb_register_fifo.sv
rtl/top/jtb_global_stack.sv
rtl/top/jtb_lane_window.sv
rtl/top/jtb_merge.sv
rtl/top/jtb_drain_buffer.sv
rtl/top/jtb_packer.sv
rtl/top/jtb_hold_buffer.sv
rtl/top/jtb_axi_writer.sv
rtl/top/jtb_tape_writer.sv
rtl/top/jtb_axi_reader.sv
rtl/top/jtb_lane_feed.sv
rtl/top/jtb_distributor.sv
rtl/top/jtb_top_regs.sv
rtl/top/jtb_job_control.sv
rtl/top/jtb_lane_west_regs.sv
rtl/top/jtb_lane_east_regs.sv
rtl/top/jtb_top.sv
