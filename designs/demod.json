{
  "top": "demod",
  "files": [
    "rtl/sram_2p_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_bypass.sv",
    "rtl/demod*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "giresun_rx_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/clock_mux.sv",
      "rtl/core_reset.sv",
      "rtl/clock_monitor.sv",
      "rtl/reset_control.sv",
      "rtl/adc_capture.sv",
      "rtl/adc_format.sv",
      "rtl/channelizer*.sv",
      "rtl/bin_router.sv",
      "rtl/spi_slave.sv",
      "rtl/registers.sv",
      "rtl/trigger.sv",
      "rtl/record_fifo.sv",
      "rtl/host_output.sv",
      "rtl/host_path.sv",
      "rtl/scan_gate.sv",
      "rtl/giresun_rx.sv",
      "build/chip_bench/tb/giresun_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_demod0",
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=adc_stop",
      "+test=host_stop",
      "+test=host_reset_sweep",
      "+test=adc_reset",
      "+test=spi",
      "+test=rst_mid",
      "+test=overflow",
      "+test=pause",
      "+test=sensitivity",
      "+test=margins"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/demod_reference.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/demod/config.mk",
    "sdc": [
      "constraints/demod_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_band_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
