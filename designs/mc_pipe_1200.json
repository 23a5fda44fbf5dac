{
  "top": "mc_pipe",
  "files": [
    "build/bevel_mc_eco/src/rtl/mc_sram.sv",
    "build/bevel_mc_eco/src/rtl/mc_tags.sv",
    "build/bevel_mc_eco/src/rtl/mc_read_sequencer.sv",
    "build/bevel_mc_eco/src/rtl/mc_cache.sv",
    "build/bevel_mc_eco/src/rtl/mc_cmd_fifo.sv",
    "build/bevel_mc_eco/src/rtl/mc_window.sv",
    "build/bevel_mc_eco/src/rtl/mc_align.sv",
    "build/bevel_mc_eco/src/rtl/mc_decomp.sv",
    "build/bevel_mc_eco/src/rtl/mc_fill_buffer.sv",
    "build/bevel_mc_eco/src/rtl/mc_length_cache.sv",
    "build/bevel_mc_eco/src/rtl/mc_fill.sv",
    "build/bevel_mc_eco/src/rtl/mc_interp_csa.sv",
    "build/bevel_mc_eco/src/rtl/mc_interp_filter.sv",
    "build/bevel_mc_eco/src/rtl/mc_interp_queue.sv",
    "build/bevel_mc_eco/src/rtl/mc_interp.sv",
    "build/bevel_mc_eco/src/rtl/mc_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mc_pipe_tb",
    "files": [
      "build/bevel_mc_eco/src/tb/fakeram_256x64.sv",
      "build/bevel_mc_eco/src/tb/mc_tb_pkg.sv",
      "build/bevel_mc_eco/src/tb/mc_pipe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=misses +period_ns=0.833",
      "+test=backpressure +seed=2 +period_ns=0.833",
      "+test=reset +seed=3 +period_ns=0.833",
      "+test=newpic +seed=4 +period_ns=0.833",
      "+test=disable +seed=5 +period_ns=0.833",
      "+test=large +seed=6 +period_ns=0.833",
      "+test=edges +seed=7 +period_ns=0.833",
      "+test=fill_err +seed=8 +period_ns=0.833"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bevel/interp.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mc_pipe_1200/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
