{
  "top": "pce_lane",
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
    "build/eco1/src/rtl/lane/pce_lane.sv"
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
      "build/eco1/src/tb/lane/lane_ref_pkg.sv",
      "build/eco1/src/tb/lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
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
      "+test=reset_tx",
      "+test=reset_sweep",
      "+test=late_clocks",
      "+test=flush",
      "+test=saturate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/pce_model.py",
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
