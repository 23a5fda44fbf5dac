{
  "top": "mc_pipe",
  "files": [
    "rtl/mc_sram.sv",
    "rtl/mc_tags.sv",
    "rtl/mc_read_sequencer.sv",
    "rtl/mc_cache.sv",
    "rtl/mc_cmd_fifo.sv",
    "rtl/mc_window.sv",
    "rtl/mc_align.sv",
    "rtl/mc_decomp.sv",
    "rtl/mc_fill_buffer.sv",
    "rtl/mc_length_cache.sv",
    "rtl/mc_fill.sv",
    "rtl/mc_interp_csa.sv",
    "rtl/mc_interp_filter.sv",
    "rtl/mc_interp_queue.sv",
    "rtl/mc_interp.sv",
    "rtl/mc_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "tb/fakeram_256x64.sv",
      "tb/mc_tb_pkg.sv",
      "tb/mc_pipe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=backpressure +seed=2",
      "+test=reset +seed=3",
      "+test=newpic +seed=4",
      "+test=disable +seed=5",
      "+test=large +seed=6",
      "+test=edges +seed=7",
      "+test=fill_err +seed=8"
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
      "constraints/mc_pipe/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
