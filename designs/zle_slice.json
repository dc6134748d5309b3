{
  "top": "zle_slice",
  "files": [
    "rtl/zle_pkg.sv",
    "rtl/zle_icg.sv",
    "rtl/zle_gated_reg.sv",
    "rtl/zle_arbiter.sv",
    "rtl/zle_sram_256x128.sv",
    "rtl/zle_sram_256x64.sv",
    "rtl/zle_dict.sv",
    "rtl/zle_put.sv",
    "rtl/zle_reqq.sv",
    "rtl/zle_vcache.sv",
    "rtl/zle_fill.sv",
    "rtl/zle_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "zle_tb",
    "instance": "dut.u_slice_0",
    "files": [
      "rtl/zle_alloc.sv",
      "rtl/zle_clk_mux.sv",
      "rtl/zle_clkgen.sv",
      "rtl/zle_dist.sv",
      "rtl/zle_expand.sv",
      "rtl/zle_ingress.sv",
      "rtl/zle_merge.sv",
      "rtl/zle_regs.sv",
      "rtl/zle_reset_sync.sv",
      "rtl/zle_sync.sv",
      "rtl/zle_top.sv",
      "rtl/zle_wbuf.sv",
      "tb/zle_tb_pkg.sv",
      "tb/zle_ref_model.sv",
      "tb/zle_host_agent.sv",
      "tb/zle_media_model.sv",
      "tb/zle_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=wbuf_miss",
      "+test=latency,first_access,dict_load,dict_held_completions",
      "+test=spread_rates,media_rates,line_turns",
      "+test=resets",
      "+test=pll",
      "+test=hazards",
      "+test=alloc_fill",
      "+test=random +seed=1",
      "+test=flush",
      "+test=models",
      "+test=line_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/zle_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zle_slice/config.mk",
    "sdc": [
      "constraints/zle_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
