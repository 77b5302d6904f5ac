{
  "top": "manghen_zns",
  "files": [
    "rtl/zns_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/data_select.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_sp_256x34.sv",
    "rtl/sram_tp_64x64.sv",
    "rtl/zns_intake.sv",
    "rtl/zns_window.sv",
    "rtl/zns_hold_queue.sv",
    "rtl/zns_zone_alloc.sv",
    "rtl/zns_reorder.sv",
    "rtl/zns_noc_if.sv",
    "rtl/zns_dispatch.sv",
    "rtl/zns_gc_port.sv",
    "rtl/zns_map_pipe.sv",
    "rtl/zns_regs.sv",
    "rtl/zns_reg_bridge.sv",
    "rtl/manghen_zns.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "por_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "manghen_zns_tb",
    "files": [
      "tb/zns_ref_model.sv",
      "tb/manghen_zns_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=window",
      "+test=fifo",
      "+test=thrash",
      "+test=flush",
      "+test=zones",
      "+test=errors",
      "+test=resets",
      "+test=registers",
      "+test=registers +clk_ns=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/zns_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/manghen_zns.sdc"
    ]
  },
  "goal": {
    "figure": "bench_map_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
