{
  "top": "pce_lane",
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
    "rtl/lane/pce_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_wd",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "lane_tb",
    "files": [
      "tb/lane/lane_ref_pkg.sv",
      "tb/lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=patterns",
      "+test=errors",
      "+test=edc",
      "+test=queue",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_tx,tx_drop",
      "+test=reset_sweep",
      "+test=late_clocks",
      "+test=flush",
      "+test=saturate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pce_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
