{
  "top": "gravina_pda",
  "files": [
    "rtl/pda_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_first_set.sv",
    "rtl/lane_decoder.sv",
    "rtl/frag_queue.sv",
    "rtl/trigger_unit.sv",
    "rtl/aligner.sv",
    "rtl/merger.sv",
    "rtl/frame_crc16.sv",
    "rtl/frame_tree_node.sv",
    "rtl/frame_tree.sv",
    "rtl/frame_encoder.sv",
    "rtl/out_buffer.sv",
    "rtl/ddr_select_delay.sv",
    "rtl/ddr_out_bit.sv",
    "rtl/out_link.sv",
    "rtl/reset_ctrl.sv",
    "rtl/ring_shadow.sv",
    "rtl/status_counters.sv",
    "rtl/ring_ctrl.sv",
    "rtl/bist_collar.sv",
    "rtl/bist_read_check.sv",
    "rtl/mbist.sv",
    "rtl/queue_bank.sv",
    "rtl/merge_bank.sv",
    "rtl/out_buffer_ram.sv",
    "rtl/pda_core.sv",
    "rtl/gravina_pda.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "bunch_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gravina_pda_tb",
    "files": [
      "tb/gravina_pda_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=errors",
      "+test=slots",
      "+test=lanes",
      "+test=resets",
      "+test=reset_sweep",
      "+test=ring",
      "+test=bist",
      "+test=counters",
      "+test=startup"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pda_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gravina_pda.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trigger_rate_khz",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
