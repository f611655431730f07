{
  "top": "pucch_det",
  "files": [
    "rtl/pucch_pkg.sv",
    "rtl/alloc_tab.sv",
    "rtl/beam_sel.sv",
    "rtl/cdc_pulse.sv",
    "rtl/cdc_sync.sv",
    "rtl/cfg_regs.sv",
    "rtl/clk_gate.sv",
    "rtl/cov_acc.sv",
    "rtl/cs_xform.sv",
    "rtl/glrt.sv",
    "rtl/grid_buf.sv",
    "rtl/grid_wr.sv",
    "rtl/mac_array.sv",
    "rtl/rb_seq.sv",
    "rtl/res_port.sv",
    "rtl/rst_sync.sv",
    "rtl/sdft.sv",
    "rtl/smp_port.sv",
    "rtl/sram_grid.sv",
    "rtl/sram_table.sv",
    "rtl/whiten.sv",
    "rtl/chol.sv",
    "rtl/pucch_det.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pucch_det_tb",
    "files": [
      "tb/pucch_det_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=grp_workload",
      "+test=grp_one_symbol",
      "+test=grp_partial",
      "+test=grp_idle",
      "+test=grp_core_reset",
      "+test=grp_cfg_reset",
      "+test=grp_backpressure",
      "+test=grp_hopping",
      "+test=grp_all_shifts",
      "+test=grp_errors",
      "+test=grp_ports",
      "+test=grp_random +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pucch_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_rb_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Mixed-Decimation MDF Architecture for Radix-2^k Parallel FFT, IEEE Trans. VLSI Systems, vol. 24, no. 1, 2016, Sections II and III",
      "3GPP TS 38.211, Section 5.2.2.2",
      "3GPP TS 38.213, Section 9.2.3"
    ]
  }
}
