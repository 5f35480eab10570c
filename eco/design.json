{
  "top": "emerald_chip",
  "files": [
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/clock_reset.sv",
    "build/eco/src/rtl/event_in.sv",
    "build/eco/src/rtl/event_out.sv",
    "build/eco/src/rtl/spi_slave.sv",
    "build/eco/src/rtl/mbist.sv",
    "build/eco/src/rtl/sram_512x64.sv",
    "build/eco/src/rtl/weight_bank.sv",
    "build/eco/src/rtl/lane.sv",
    "build/eco/src/rtl/neuron_state.sv",
    "build/eco/src/rtl/reg_file.sv",
    "build/eco/src/rtl/scheduler.sv",
    "build/eco/src/rtl/emerald_core.sv",
    "build/eco/src/rtl/emerald_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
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
      "build/eco/src/model/emerald_model.sv",
      "build/eco/src/tb/emerald_tb_pkg.sv",
      "build/eco/src/tb/emerald_pins.sv",
      "build/eco/src/tb/emerald_tb.sv"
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
  "model": "build/eco/src/model/emerald_model.sv",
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
