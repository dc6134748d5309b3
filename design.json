{
  "top": "zle_top",
  "files": [
    "rtl/zle_pkg.sv",
    "rtl/zle_alloc.sv",
    "rtl/zle_arbiter.sv",
    "rtl/zle_clk_mux.sv",
    "rtl/zle_clkgen.sv",
    "rtl/zle_dict.sv",
    "rtl/zle_dist.sv",
    "rtl/zle_expand.sv",
    "rtl/zle_fill.sv",
    "rtl/zle_gated_reg.sv",
    "rtl/zle_icg.sv",
    "rtl/zle_ingress.sv",
    "rtl/zle_merge.sv",
    "rtl/zle_put.sv",
    "rtl/zle_regs.sv",
    "rtl/zle_reqq.sv",
    "rtl/zle_reset_sync.sv",
    "rtl/zle_slice.sv",
    "rtl/zle_sram_256x128.sv",
    "rtl/zle_sram_256x64.sv",
    "rtl/zle_sync.sv",
    "rtl/zle_top.sv",
    "rtl/zle_vcache.sv",
    "rtl/zle_wbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "hclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "zle_tb",
    "files": [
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
    "fakeram_256x64",
    "clk_pll",
    "zle_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zle_top/config.mk",
    "sdc": [
      "constraints/zle_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
