{
  "top": "spe_top",
  "files": [
    "rtl/common/spe_pkg.sv",
    "rtl/common/spe_clock_gate.sv",
    "rtl/common/spe_reset_sync.sv",
    "rtl/common/spe_rf_128x64.sv",
    "rtl/common/spe_sram_256x64.sv",
    "rtl/common/spe_sync_2ff.sv",
    "rtl/scatter/spe_scatter.sv",
    "rtl/scatter/spe_scatter_combine_buffer.sv",
    "rtl/scatter/spe_scatter_context_store.sv",
    "rtl/scatter/spe_scatter_crossbar.sv",
    "rtl/scatter/spe_scatter_drain.sv",
    "rtl/scatter/spe_scatter_generator.sv",
    "rtl/scatter/spe_scatter_input_fifo.sv",
    "rtl/scatter/spe_scatter_line_table.sv",
    "rtl/scatter/spe_scatter_loop_setup.sv",
    "rtl/scatter/spe_scatter_slot_list.sv",
    "rtl/top/spe_ahb_slave.sv",
    "rtl/top/spe_axi_master.sv",
    "rtl/top/spe_dispatch.sv",
    "rtl/top/spe_host_port.sv",
    "rtl/top/spe_line_collect.sv",
    "rtl/top/spe_status_counters.sv",
    "rtl/top/spe_template_table.sv",
    "rtl/top/spe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.711,
      "target_ns": 0.711
    },
    {
      "port": "hclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spe_tb",
    "files": [
      "model/spe_model_pkg.sv",
      "tb/spe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=lines",
      "+test=generation",
      "+test=axi",
      "+test=ahb",
      "+test=malformed",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spe_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "spe_scatter"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/spe_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}