{
  "top": "scilla_vsu",
  "files": [
    "rtl/vsu_pkg.sv",
    "rtl/vsu_clock_gate.sv",
    "rtl/vsu_lane_in.sv",
    "rtl/vsu_rotate.sv",
    "rtl/vsu_butterfly.sv",
    "rtl/vsu_hop_router.sv",
    "rtl/vsu_lane_out.sv",
    "rtl/vsu_tile_ctrl.sv",
    "rtl/vsu_tile.sv",
    "rtl/vsu_sync.sv",
    "rtl/vsu_clock_mux.sv",
    "rtl/vsu_pass_seq.sv",
    "rtl/vsu_hazard.sv",
    "rtl/vsu_ahb_regs.sv",
    "rtl/vsu_spine.sv",
    "rtl/vsu_ring_closure.sv",
    "rtl/scilla_vsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vsu_tb",
    "files": [
      "tb/vsu_tb_pkg.sv",
      "tb/vsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=peak +seed=2",
      "+test=sweep,groups +seed=3",
      "+test=pairs,boundary +seed=4",
      "+test=latency +seed=5",
      "+test=align +seed=6",
      "+test=reset_core,reset_ports +seed=7",
      "+test=reset_fabric +seed=8",
      "+test=ahb +seed=9",
      "+test=illegal +seed=10",
      "+test=corner +seed=11",
      "+test=cases +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vsu_model.py",
  "macros": [
    "vsu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/scilla_vsu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_register_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
