{
  "top": "giresun_rx",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "adc_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "host_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "spi_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "giresun_rx_tb",
    "files": ["build/chip_bench/tb/giresun_rx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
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
  "model": "model/chunks.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "demod"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/giresun_rx/config.mk", "sdc": ["constraints/giresun_rx_func.sdc"]},
  "goal": {"figure": "bench_band_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
