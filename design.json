{
  "top": "ire",
  "files": [
    "rtl/ire_sync.sv",
    "rtl/ire_reset_sync.sv",
    "rtl/ire_clock_gate.sv",
    "rtl/ire_sram_2p.sv",
    "rtl/ire_sram_1p.sv",
    "rtl/ire_lane.sv",
    "rtl/ire_accum.sv",
    "rtl/ire_slot_table.sv",
    "rtl/ire_group_table.sv",
    "rtl/ire_ingress.sv",
    "rtl/ire_merge.sv",
    "rtl/ire_timeout.sv",
    "rtl/ire_regs.sv",
    "rtl/ire_ahb.sv",
    "rtl/ire_pass.sv",
    "rtl/ire.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_pkt",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pkt_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ire_tb",
    "files": [
      "tb/ire_tb_pkg.sv",
      "tb/ire_tb_ahb.sv",
      "tb/ire_tb_ahb_check.sv",
      "tb/ire_tb_egress.sv",
      "tb/ire_tb_pass.sv",
      "tb/ire_tb_model.sv",
      "tb/ire_tb.sv",
      "tb/cells/ICGx2_ASAP7_75t_L.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "rtl/macros/fakeram7_64x28.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=drops",
      "+test=credits",
      "+test=bank0",
      "+test=core_reset",
      "+test=resets",
      "+test=regs",
      "+test=passthrough",
      "+test=race",
      "+test=random",
      "+test=misuse"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ire_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ire_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
