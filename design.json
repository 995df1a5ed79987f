{
  "top": "ajman_agg",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_1024x8.sv",
    "rtl/ing_rx.sv",
    "rtl/poll_arb.sv",
    "rtl/ing_fifo.sv",
    "rtl/room_sync.sv",
    "rtl/fifo_mgr.sv",
    "rtl/stat_rx.sv",
    "rtl/credit_tbl.sv",
    "rtl/burst_sched.sv",
    "rtl/rd_path.sv",
    "rtl/tx_framer.sv",
    "rtl/ring_node.sv",
    "rtl/reg_cdc.sv",
    "rtl/reg_file.sv",
    "rtl/ajman_agg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "ing_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ing_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ajman_agg_tb",
    "files": [
      "tb/agg_ref_pkg.sv",
      "tb/ajman_agg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=status_err",
      "+test=ingress_err",
      "+test=credit",
      "+test=watermark,low_watermark",
      "+test=ring",
      "+test=reset_alone",
      "+test=ing_reset_abort",
      "+test=reset_all +verilator+rand+reset+2",
      "+test=poll,stray_select,poll_resume",
      "+test=fresh"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/agg_ref_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ajman_agg.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_accept_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
