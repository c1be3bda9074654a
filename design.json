{
  "top": "bbrx_chip",
  "files": [
    "rtl/bbrx_pkg.sv",
    "rtl/acq.sv",
    "rtl/acq_cordic.sv",
    "rtl/acq_ltf_rom.sv",
    "rtl/bank_port.sv",
    "rtl/bbrx_core.sv",
    "rtl/clock_gate.sv",
    "rtl/deint.sv",
    "rtl/deint_config.sv",
    "rtl/eq.sv",
    "rtl/eq_cmul.sv",
    "rtl/eq_cordic.sv",
    "rtl/eq_rom.sv",
    "rtl/fe_fifo.sv",
    "rtl/fe_rx.sv",
    "rtl/fft.sv",
    "rtl/fft_address.sv",
    "rtl/fft_datapath.sv",
    "rtl/fft_fifo.sv",
    "rtl/fft_order.sv",
    "rtl/fft_twiddle.sv",
    "rtl/host_tx.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_mux.sv",
    "rtl/sched.sv",
    "rtl/sched_chan.sv",
    "rtl/spi_regs.sv",
    "rtl/spi_target.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_survivor.sv",
    "rtl/sync_bit.sv",
    "rtl/vit.sv",
    "rtl/vit_acs.sv",
    "rtl/vit_best.sv",
    "rtl/vit_out.sv",
    "rtl/vit_soft.sv",
    "rtl/vit_tables.sv",
    "rtl/vit_trace.sv",
    "rtl/xbar.sv",
    "rtl/xbar_arbiter.sv",
    "rtl/bbrx_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "fe_clk",
      "period_ns": 93.75,
      "target_ns": 93.75
    },
    {
      "port": "spi_sck",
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
    "top": "bbrx_tb",
    "files": [
      "tb/bbrx_tb_pkg.sv",
      "tb/fe_driver.sv",
      "tb/host_model.sv",
      "tb/spi_master.sv",
      "tb/bbrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=stall",
      "+test=resets",
      "+test=backlog",
      "+test=full_framing",
      "+test=slow_reset",
      "+test=recovery",
      "+test=reset_on_air"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tx.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "bbrx_core"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bbrx_chip.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_data_kbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
