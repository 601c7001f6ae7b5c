{
  "top": "stlb",
  "files": [
    "rtl/stlb_pkg.sv",
    "rtl/stlb_clock_gate.sv",
    "rtl/stlb_hash.sv",
    "rtl/stlb_inval.sv",
    "rtl/stlb_lookup.sv",
    "rtl/stlb_mbist.sv",
    "rtl/stlb_missq.sv",
    "rtl/stlb_refresh.sv",
    "rtl/stlb_regs.sv",
    "rtl/stlb_relocate.sv",
    "rtl/stlb_reset_sync.sv",
    "rtl/stlb_response.sv",
    "rtl/stlb_select.sv",
    "rtl/stlb_sram.sv",
    "rtl/stlb_sync.sv",
    "rtl/stlb_tap.sv",
    "rtl/stlb_way.sv",
    "rtl/stlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "tap_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stlb_tb",
    "files": [
      "model/stlb_model.sv",
      "tb/stlb_page_table.sv",
      "tb/stlb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=inval",
      "+test=replace",
      "+test=regs",
      "+test=parity",
      "+test=walker",
      "+test=full",
      "+test=merge",
      "+test=mbist",
      "+test=ways",
      "+test=ports"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/stlb_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stlb/setup.tcl",
    "sdc": [
      "flow/stlb/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Scaling Hardware and Software for Thousand-Core Systems"
    ]
  }
}
