{
  "top": "ipred",
  "files": [
    "rtl/ipred_pkg.sv",
    "rtl/ipred_sync.sv",
    "rtl/ipred_clock_gate.sv",
    "rtl/ipred_sram_sp.sv",
    "rtl/ipred_sram_2p.sv",
    "rtl/ipred_apb.sv",
    "rtl/ipred_regs.sv",
    "rtl/ipred_seq.sv",
    "rtl/ipred_linebuf.sv",
    "rtl/ipred_edge.sv",
    "rtl/ipred_refasm.sv",
    "rtl/ipred_reffilt.sv",
    "rtl/ipred_angle.sv",
    "rtl/ipred_window.sv",
    "rtl/ipred_lane.sv",
    "rtl/ipred_dcsum.sv",
    "rtl/ipred_predict.sv",
    "rtl/ipred_recon.sv",
    "rtl/ipred.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipred_tb",
    "files": [
      "tb/ipred_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=h264",
      "+test=hevc",
      "+test=vp9",
      "+test=av1",
      "+test=avs2",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=errors",
      "+test=resets",
      "+test=apb",
      "+test=workload",
      "+test=indep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ipred_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/ipred_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
