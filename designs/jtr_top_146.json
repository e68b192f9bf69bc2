{
  "top": "jtr_top",
  "files": [
    "rtl/jtr_pkg.sv",
    "rtl/jtr_saturate.sv",
    "rtl/jtr_sram_2p.sv",
    "rtl/jtr_history.sv",
    "rtl/jtr_farrow.sv",
    "rtl/jtr_equalizer.sv",
    "rtl/jtr_detector.sv",
    "rtl/jtr_path_regs.sv",
    "rtl/jtr_path.sv",
    "rtl/jtr_clk_gate.sv",
    "rtl/jtr_rst_sync.sv",
    "rtl/jtr_axi_slave.sv",
    "rtl/jtr_regfile.sv",
    "rtl/jtr_decouple.sv",
    "rtl/jtr_loop_filter.sv",
    "rtl/jtr_phase_tracker.sv",
    "rtl/jtr_deskew.sv",
    "rtl/jtr_framer.sv",
    "rtl/jtr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.835,
      "target_ns": 6.835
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
      "tb/jtr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=6.835",
      "+test=latency +period_ns=6.835",
      "+test=gaps +period_ns=6.835",
      "+test=offsets +period_ns=6.835",
      "+test=skip +then=drift +period_ns=6.835",
      "+test=align +then=locked +period_ns=6.835",
      "+test=clamp +period_ns=6.835",
      "+test=coefchange +period_ns=6.835",
      "+test=core_reset +then=axi_reset +period_ns=6.835",
      "+test=axi +period_ns=6.835",
      "+test=frame +then=slip +period_ns=6.835",
      "+test=integral +then=hold +period_ns=6.835"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/jtr_model.py",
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
