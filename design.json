{
  "top": "lcs_top",
  "files": [
    "rtl/lib/lcs_clock_gate.sv",
    "rtl/lib/lcs_sram_access.sv",
    "rtl/lib/lcs_sram_256x128.sv",
    "rtl/lib/lcs_sram_256x32.sv",
    "rtl/lib/lcs_sram_256x64.sv",
    "rtl/lib/lcs_sync.sv",
    "rtl/lib/lcs_reset_sync.sv",
    "rtl/lib/lcs_sram_256x256.sv",
    "rtl/part/lcs_lane.sv",
    "rtl/part/lcs_lane_group.sv",
    "rtl/part/lcs_accum_slice.sv",
    "rtl/part/lcs_part_ingest.sv",
    "rtl/part/lcs_pass_seq.sv",
    "rtl/part/lcs_dump.sv",
    "rtl/part/lcs_part_bist.sv",
    "rtl/part/lcs_part.sv",
    "rtl/top/lcs_handshake.sv",
    "rtl/top/lcs_domain_reset.sv",
    "rtl/top/lcs_csr.sv",
    "rtl/top/lcs_dfe_ctrl.sv",
    "rtl/top/lcs_probe_gen.sv",
    "rtl/top/lcs_delay_line.sv",
    "rtl/top/lcs_rx_ingest.sv",
    "rtl/top/lcs_seq.sv",
    "rtl/top/lcs_matrix_store.sv",
    "rtl/top/lcs_mbist.sv",
    "rtl/top/lcs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "dfe_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dfe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lcs_tb",
    "files": [
      "tb/lcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=idle",
      "+test=reset_reg",
      "+test=reset_dfe",
      "+test=reset_core",
      "+test=overrun",
      "+test=delay_edges",
      "+test=tlast",
      "+test=mask +reg_period_ps=20000",
      "+test=fullscale",
      "+test=regs_bist +reg_period_ps=1600"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lcs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_256x256",
    "lcs_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lcs_top/setup.tcl",
    "sdc": [
      "constraints/lcs_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Cognitive Radio: Comparing Cross-Correlators (master's thesis, 2013)"
    ]
  }
}
