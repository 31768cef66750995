{
  "top": "tisza_rbl",
  "files": [
    "build/eco/src/rtl/common/rbl_clamp.v",
    "build/eco/src/rtl/common/rbl_clock_gate.v",
    "build/eco/src/rtl/common/rbl_reset_sync.v",
    "build/eco/src/rtl/common/rbl_sram_128x64.v",
    "build/eco/src/rtl/common/rbl_sram_256x128.v",
    "build/eco/src/rtl/common/rbl_sync2.v",
    "build/eco/src/rtl/slice/rbl_bist.v",
    "build/eco/src/rtl/slice/rbl_copy_engine.v",
    "build/eco/src/rtl/slice/rbl_counter_banks.v",
    "build/eco/src/rtl/slice/rbl_ingress.v",
    "build/eco/src/rtl/slice/rbl_merge_table.v",
    "build/eco/src/rtl/slice/rbl_move_state.v",
    "build/eco/src/rtl/slice/rbl_ring_node.v",
    "build/eco/src/rtl/slice/rbl_slice.v",
    "build/eco/src/rtl/slice/rbl_slice_regs.v",
    "build/eco/src/rtl/slice/rbl_stripe_buffer.v",
    "build/eco/src/rtl/slice/rbl_tracker.v",
    "build/eco/src/rtl/top/rbl_copy_bus.v",
    "build/eco/src/rtl/top/rbl_detector.v",
    "build/eco/src/rtl/top/rbl_power_ctrl.v",
    "build/eco/src/rtl/top/rbl_region.v",
    "build/eco/src/rtl/top/rbl_ring_ctrl.v",
    "build/eco/src/rtl/top/rbl_sequencer.v",
    "build/eco/src/rtl/top/rbl_top_regs.v",
    "build/eco/src/rtl/top/tisza_rbl.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tisza_rbl_tb",
    "files": [
      "build/eco/src/model/rbl_ref_pkg.sv",
      "build/eco/src/tb/tisza_rbl_tb.sv"
    ],
    "inc": [],
    "data": ["build/eco/src/tb/sram_faults.txt"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=power",
      "+test=bist +bist_faults +sram_fault_list=build/eco/src/tb/sram_faults.txt",
      "+test=aligned",
      "+test=detector",
      "+test=resets",
      "+test=registers",
      "+test=tracker",
      "+test=counters +counting",
      "+test=copystress",
      "+test=review"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/rbl_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "build/eco/src/model/macros/fakeram_256x128.v"
    },
    {
      "name": "fakeram7_128x64",
      "model": "build/eco/src/model/macros/fakeram7_128x64.v"
    },
    {
      "name": "rbl_slice",
      "model": "build/eco/src/rtl/slice/rbl_slice.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Access Control Check Implemented After Asset is Accessed",
      "Missing Write Protection for Parametric Data Values",
      "Cryptographic Operations are run Before Supporting Units are Ready"
    ]
  }
}
