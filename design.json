{
  "top": "cre",
  "files": [
    "rtl/cre_pkg.sv",
    "rtl/cre_sync.sv",
    "rtl/cre_reset_mux.sv",
    "rtl/cre_reset_sync.sv",
    "rtl/cre_clock_mux.sv",
    "rtl/cre_clock_gate.sv",
    "rtl/cre_sram_256x64.sv",
    "rtl/cre_sram_64x28.sv",
    "rtl/cre_lane_rx.sv",
    "rtl/cre_request.sv",
    "rtl/cre_splitter.sv",
    "rtl/cre_tracker.sv",
    "rtl/cre_rebuild.sv",
    "rtl/cre_streamer.sv",
    "rtl/cre_reorder.sv",
    "rtl/cre_lane_counts.sv",
    "rtl/cre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6944,
      "target_ns": 0.6944
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cre_tb",
    "files": [
      "tb/cre_tb_pkg.sv",
      "tb/cre_tb_host.sv",
      "tb/cre_tb_backend.sv",
      "tb/cre_tb_lane.sv",
      "tb/cre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload,counts_member",
      "+test=mix,counts_basic",
      "+test=backpressure,counts_busy,flush_reset_edge",
      "+test=config,counts_clear_ack,counts_clear_lane_bits",
      "+test=resets,counts_cutoff,flush_core_resets",
      "+test=reset_min,counts_flush,flush_both_resets",
      "+test=r1,counts_saturate",
      "+test=r3,counts_dropped_error",
      "+test=r4,counts_member_alias,counts_member_retire_race",
      "+test=l1,counts_read_window",
      "+test=l2,counts_dropped_two_events,counts_unissued_tag",
      "+test=l4,counts_read_order,counts_short_completion"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cre_func.sdc"
    ]
  },
  "goal": {
    "figure": "return_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
