{
  "top": "pce_top",
  "files": [
    "rtl/common/pce_pkg.sv",
    "rtl/common/pce_clock_mux.sv",
    "rtl/common/pce_clock_gate.sv",
    "rtl/common/pce_clock_fwd.sv",
    "rtl/common/pce_sync.sv",
    "rtl/common/pce_reset_sync.sv",
    "rtl/lane/pce_dbi_encode.sv",
    "rtl/lane/pce_edc_crc.sv",
    "rtl/lane/pce_pattern_gen.sv",
    "rtl/lane/pce_fifo_hold.sv",
    "rtl/lane/pce_rx_capture.sv",
    "rtl/lane/pce_rx_fifo.sv",
    "rtl/lane/pce_expect_queue.sv",
    "rtl/lane/pce_compare.sv",
    "rtl/lane/pce_fail_count.sv",
    "rtl/lane/pce_fail_map.sv",
    "rtl/lane/pce_first_fail.sv",
    "rtl/lane/pce_fail_report.sv",
    "rtl/lane/pce_config_decode.sv",
    "rtl/lane/pce_tx_encode.sv",
    "rtl/lane/pce_tx_fifo.sv",
    "rtl/lane/pce_tx_launch.sv",
    "rtl/lane/pce_lane.sv",
    "rtl/common/pce_sram_256x64.sv",
    "rtl/common/pce_sram_256x128.sv",
    "rtl/top/pce_link_rx.sv",
    "rtl/top/pce_link_tx.sv",
    "rtl/top/pce_packet_decode.sv",
    "rtl/top/pce_sweep_seq.sv",
    "rtl/top/pce_stop_reduce.sv",
    "rtl/top/pce_ca_gen.sv",
    "rtl/top/pce_token_delay.sv",
    "rtl/top/pce_broadcast.sv",
    "rtl/top/pce_vector_mem.sv",
    "rtl/top/pce_pass_map.sv",
    "rtl/top/pce_fail_log.sv",
    "rtl/top/pce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[4]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[5]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[6]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[7]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_wd[0]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_wd[1]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_wd[2]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_wd[3]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_wd[4]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_wd[5]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_wd[6]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_wd[7]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pce_tb",
    "files": [
      "tb/pce_tb_pkg.sv",
      "tb/pce_tb_if.sv",
      "tb/pce_tb_test.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/pce_ca_slice.sv",
      "tb/models/pce_channel.sv",
      "tb/pce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=patterns",
      "+test=stop",
      "+test=registers",
      "+test=edc",
      "+test=core_reset",
      "+test=rx_reset",
      "+test=tx_reset",
      "+test=reset_sweep +phase=1",
      "+test=sweep",
      "+test=write_read +backpressure=30",
      "+test=loop_drain,read_delay_change,pattern_change,tx_drop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "pce_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
