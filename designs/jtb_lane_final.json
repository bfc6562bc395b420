{
  "top": "jtb_lane",
  "files": [
    "rtl/common/jtb_pkg.sv",
    "rtl/common/jtb_clock_gate.sv",
    "rtl/common/jtb_sync.sv",
    "rtl/common/jtb_reset_sync.sv",
    "rtl/common/jtb_ring_node.sv",
    "rtl/common/jtb_sram_64x256.sv",
    "rtl/common/jtb_sram_256x64.sv",
    "rtl/lane/jtb_lane_input.sv",
    "rtl/lane/jtb_classifier.sv",
    "rtl/lane/jtb_compactor.sv",
    "rtl/lane/jtb_chunk_totals.sv",
    "rtl/lane/jtb_load_register.sv",
    "rtl/lane/jtb_local_stack.sv",
    "rtl/lane/jtb_bracket_matcher.sv",
    "rtl/lane/jtb_record_store.sv",
    "rtl/lane/jtb_tape_bank.sv",
    "rtl/lane/jtb_summary.sv",
    "rtl/lane/jtb_lane_regs.sv",
    "rtl/lane/jtb_lane.sv"
  ],
  "inc": [],
  "defines": [
    "JTB_FINAL"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jtb_tb",
    "files": [
      "rtl/top/jtb_reset_tree.sv",
      "rtl/top/jtb_register_fifo.sv",
      "rtl/top/jtb_global_stack.sv",
      "rtl/top/jtb_lane_window.sv",
      "rtl/top/jtb_merge.sv",
      "rtl/top/jtb_drain_buffer.sv",
      "rtl/top/jtb_packer.sv",
      "rtl/top/jtb_hold_buffer.sv",
      "rtl/top/jtb_axi_writer.sv",
      "rtl/top/jtb_tape_writer.sv",
      "rtl/top/jtb_axi_reader.sv",
      "rtl/top/jtb_lane_feed.sv",
      "rtl/top/jtb_distributor.sv",
      "rtl/top/jtb_top_regs.sv",
      "rtl/top/jtb_job_control.sv",
      "rtl/top/jtb_lane_west_regs.sv",
      "rtl/top/jtb_lane_east_regs.sv",
      "rtl/top/jtb_top.sv",
      "tb/jtb_axi_read_memory.sv",
      "tb/jtb_axi_write_memory.sv",
      "tb/jtb_ring_master.sv",
      "tb/jtb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_lane[0].u_lane",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=patches +seed=2",
      "+test=strings +seed=4",
      "+test=errors +seed=5",
      "+test=dense +seed=6",
      "+test=axi +seed=7",
      "+test=ring +seed=8",
      "+test=counts +seed=9",
      "+test=reset_core +seed=10 +verilator+rand+reset+2",
      "+test=reset_ring +seed=11 +verilator+rand+reset+2",
      "+test=rate +seed=12",
      "+test=burst +seed=15"
    ],
    "defines": [
      "JTB_FINAL"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jtb_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jtb_lane/config.mk",
    "sdc": [
      "constraints/jtb_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
