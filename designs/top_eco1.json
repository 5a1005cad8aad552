{
  "top": "pce_top",
  "files": [
    "build/eco1/src/rtl/common/pce_pkg.sv",
    "build/eco1/src/rtl/common/pce_clock_mux.sv",
    "build/eco1/src/rtl/common/pce_clock_gate.sv",
    "build/eco1/src/rtl/common/pce_clock_fwd.sv",
    "build/eco1/src/rtl/common/pce_sync.sv",
    "build/eco1/src/rtl/common/pce_reset_sync.sv",
    "build/eco1/src/rtl/lane/pce_dbi_encode.sv",
    "build/eco1/src/rtl/lane/pce_edc_crc.sv",
    "build/eco1/src/rtl/lane/pce_pattern_gen.sv",
    "build/eco1/src/rtl/lane/pce_fifo_hold.sv",
    "build/eco1/src/rtl/lane/pce_rx_capture.sv",
    "build/eco1/src/rtl/lane/pce_rx_fifo.sv",
    "build/eco1/src/rtl/lane/pce_expect_queue.sv",
    "build/eco1/src/rtl/lane/pce_compare.sv",
    "build/eco1/src/rtl/lane/pce_fail_count.sv",
    "build/eco1/src/rtl/lane/pce_fail_map.sv",
    "build/eco1/src/rtl/lane/pce_first_fail.sv",
    "build/eco1/src/rtl/lane/pce_fail_report.sv",
    "build/eco1/src/rtl/lane/pce_config_decode.sv",
    "build/eco1/src/rtl/lane/pce_tx_encode.sv",
    "build/eco1/src/rtl/lane/pce_tx_fifo.sv",
    "build/eco1/src/rtl/lane/pce_tx_launch.sv",
    "build/eco1/src/rtl/lane/pce_lane.sv",
    "build/eco1/src/rtl/common/pce_sram_256x64.sv",
    "build/eco1/src/rtl/common/pce_sram_256x128.sv",
    "build/eco1/src/rtl/top/pce_link_rx.sv",
    "build/eco1/src/rtl/top/pce_link_tx.sv",
    "build/eco1/src/rtl/top/pce_packet_decode.sv",
    "build/eco1/src/rtl/top/pce_sweep_seq.sv",
    "build/eco1/src/rtl/top/pce_stop_reduce.sv",
    "build/eco1/src/rtl/top/pce_ca_gen.sv",
    "build/eco1/src/rtl/top/pce_token_delay.sv",
    "build/eco1/src/rtl/top/pce_broadcast.sv",
    "build/eco1/src/rtl/top/pce_vector_mem.sv",
    "build/eco1/src/rtl/top/pce_pass_map.sv",
    "build/eco1/src/rtl/top/pce_fail_log.sv",
    "build/eco1/src/rtl/top/pce_top.sv"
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
      "build/eco1/src/tb/pce_tb_pkg.sv",
      "build/eco1/src/tb/pce_tb_if.sv",
      "build/eco1/src/tb/pce_tb_test.sv",
      "build/eco1/src/tb/models/fakeram_256x64.sv",
      "build/eco1/src/tb/models/fakeram_256x128.sv",
      "build/eco1/src/tb/models/pce_ca_slice.sv",
      "build/eco1/src/tb/models/pce_channel.sv",
      "build/eco1/src/tb/pce_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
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
      "+test=write_read +backpressure=30"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/pce_model.py",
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
