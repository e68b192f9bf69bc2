{
  "top": "jtr_top",
  "files": [
    "build/top13/src/rtl/jtr_pkg.sv",
    "build/top13/src/rtl/jtr_saturate.sv",
    "build/top13/src/rtl/jtr_sram_2p.sv",
    "build/top13/src/rtl/jtr_history.sv",
    "build/top13/src/rtl/jtr_farrow.sv",
    "build/top13/src/rtl/jtr_equalizer.sv",
    "build/top13/src/rtl/jtr_detector.sv",
    "build/top13/src/rtl/jtr_path_regs.sv",
    "build/top13/src/rtl/jtr_path.sv",
    "build/top13/src/rtl/jtr_clk_gate.sv",
    "build/top13/src/rtl/jtr_rst_sync.sv",
    "build/top13/src/rtl/jtr_axi_slave.sv",
    "build/top13/src/rtl/jtr_regfile.sv",
    "build/top13/src/rtl/jtr_decouple.sv",
    "build/top13/src/rtl/jtr_loop_filter.sv",
    "build/top13/src/rtl/jtr_phase_tracker.sv",
    "build/top13/src/rtl/jtr_deskew.sv",
    "build/top13/src/rtl/jtr_framer.sv",
    "build/top13/src/rtl/jtr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jtr_top_tb",
    "files": [
      "build/top13/src/tb/jtr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/top13/src/tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=gaps",
      "+test=offsets",
      "+test=skip",
      "+test=clamp",
      "+test=coefchange",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi",
      "+test=frame",
      "+test=integral +then=hold"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/top13/src/model/jtr_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "jtr_path"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/jtr_top/setup.tcl",
    "sdc": [
      "constraints/jtr_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
