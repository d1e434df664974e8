{
  "top": "xbar_top",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/xbar_icg.sv",
    "rtl/xbar_xpq.sv",
    "rtl/xbar_select.sv",
    "rtl/xbar_egress.sv",
    "rtl/xbar_chain_node.sv",
    "rtl/xbar_tile.sv",
    "rtl/xbar_state_ram.sv",
    "rtl/xbar_shaper.sv",
    "rtl/xbar_cfg.sv",
    "rtl/xbar_timebase.sv",
    "rtl/xbar_reset.sv",
    "rtl/xbar_top.sv",
    "tb/sva/xbar_sva_pkg.sv",
    "tb/sva/xbar_egress_sva.sv",
    "tb/sva/xbar_row_sva.sv",
    "tb/sva/xbar_credit_sva.sv",
    "tb/sva/xbar_chain_sva.sv",
    "tb/sva/xbar_ingress_sva.sv",
    "tb/sva/xbar_axi_sva.sv",
    "tb/sva/xbar_top_egress_sva.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/spec.rst",
  "model": "model/xbar_model_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "macros": [
    "fakeram_256x64",
    "xbar_tile"
  ],
  "bench": {
    "top": "xbar_top_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "model/xbar_model_pkg.sv",
      "tb/xbar_bench_pkg.sv",
      "tb/xbar_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=single_stream",
      "+test=ingress_gaps",
      "+test=resets",
      "+test=config_collide",
      "+test=latency",
      "+test=contention",
      "+test=contention +seed=3",
      "+test=eligibility",
      "+test=reset_init",
      "+test=cfg_reset_unaccepted",
      "+test=stamp_shape_switch"
    ],
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "flow/xbar_top/config.mk",
    "sdc": [
      "constraints/xbar_top.func.sdc"
    ]
  }
}
