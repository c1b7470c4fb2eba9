{
  "top": "swd_top",
  "files": [
    "rtl/common/swd_sync2.sv",
    "rtl/common/swd_reset_sync.sv",
    "rtl/common/swd_clock_gate.sv",
    "rtl/common/swd_sram_dem.sv",
    "rtl/common/swd_sram_rf.sv",
    "rtl/common/swd_sram_ring.sv",
    "rtl/part/swd_check_merge.sv",
    "rtl/part/swd_bp_lane.sv",
    "rtl/part/swd_bp_array.sv",
    "rtl/part/swd_part_ctrl.sv",
    "rtl/part/swd_engine.sv",
    "rtl/part/swd_window.sv",
    "rtl/part/swd_postproc.sv",
    "rtl/part/swd_commit.sv",
    "rtl/part/swd_part.sv",
    "rtl/top/swd_phy_rx.sv",
    "rtl/top/swd_framer.sv",
    "rtl/top/swd_spine_station.sv",
    "rtl/top/swd_merger.sv",
    "rtl/top/swd_apb_regs.sv",
    "rtl/top/swd_apb_bridge.sv",
    "rtl/top/swd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "swd_tb",
    "files": [
      "tb/swd_tb_apb.sv",
      "tb/swd_tb_east.sv",
      "tb/swd_tb_protocol.sv",
      "tb/swd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=zero",
      "+test=gaps",
      "+test=regs",
      "+test=framer",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=credits",
      "+test=unresolved",
      "+test=link_gap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/swd_model.py",
  "macros": [
    "swd_part",
    "link_phy",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/swd_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
