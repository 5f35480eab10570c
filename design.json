{
  "top": "emerald_chip",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/event_in.sv",
    "rtl/event_out.sv",
    "rtl/spi_slave.sv",
    "rtl/mbist.sv",
    "rtl/sram_512x64.sv",
    "rtl/weight_bank.sv",
    "rtl/lane.sv",
    "rtl/neuron_state.sv",
    "rtl/reg_file.sv",
    "rtl/scheduler.sv",
    "rtl/sleep_control.sv",
    "rtl/emerald_core.sv",
    "rtl/emerald_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_io",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "test_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_io_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "emerald_tb",
    "files": [
      "model/emerald_model.sv",
      "tb/emerald_tb_pkg.sv",
      "tb/emerald_pins.sv",
      "tb/emerald_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=load_dump",
      "+test=spi",
      "+test=inference",
      "+test=bist",
      "+test=resets_alone,resets_both",
      "+test=modes",
      "+test=hazards,merge_slots",
      "+test=review_a",
      "+test=review_b",
      "+test=random",
      "+test=irq"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/emerald_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/emerald_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_learning_mspikes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
