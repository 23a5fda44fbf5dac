{
  "top": "bevel_mc",
  "files": [
    "build/bevel_mc_1_3/src/rtl/mc_sram.sv",
    "build/bevel_mc_1_3/src/rtl/mc_tags.sv",
    "build/bevel_mc_1_3/src/rtl/mc_read_sequencer.sv",
    "build/bevel_mc_1_3/src/rtl/mc_cache.sv",
    "build/bevel_mc_1_3/src/rtl/mc_cmd_fifo.sv",
    "build/bevel_mc_1_3/src/rtl/mc_window.sv",
    "build/bevel_mc_1_3/src/rtl/mc_align.sv",
    "build/bevel_mc_1_3/src/rtl/mc_decomp.sv",
    "build/bevel_mc_1_3/src/rtl/mc_fill_buffer.sv",
    "build/bevel_mc_1_3/src/rtl/mc_length_cache.sv",
    "build/bevel_mc_1_3/src/rtl/mc_fill.sv",
    "build/bevel_mc_1_3/src/rtl/mc_interp_csa.sv",
    "build/bevel_mc_1_3/src/rtl/mc_interp_filter.sv",
    "build/bevel_mc_1_3/src/rtl/mc_interp_queue.sv",
    "build/bevel_mc_1_3/src/rtl/mc_interp.sv",
    "build/bevel_mc_1_3/src/rtl/mc_pipe.sv",
    "build/bevel_mc_1_3/src/rtl/mc_sync.sv",
    "build/bevel_mc_1_3/src/rtl/mc_reset_sync.sv",
    "build/bevel_mc_1_3/src/rtl/mc_handshake.sv",
    "build/bevel_mc_1_3/src/rtl/mc_shift_fifo.sv",
    "build/bevel_mc_1_3/src/rtl/mc_cmd_slice.sv",
    "build/bevel_mc_1_3/src/rtl/mc_pred_slice.sv",
    "build/bevel_mc_1_3/src/rtl/mc_miss_arbiter.sv",
    "build/bevel_mc_1_3/src/rtl/mc_address.sv",
    "build/bevel_mc_1_3/src/rtl/mc_axi_read.sv",
    "build/bevel_mc_1_3/src/rtl/mc_fill_route.sv",
    "build/bevel_mc_1_3/src/rtl/mc_ahb_slave.sv",
    "build/bevel_mc_1_3/src/rtl/mc_regfile.sv",
    "build/bevel_mc_1_3/src/rtl/bevel_mc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bevel_mc_tb",
    "files": [
      "build/bevel_mc_1_3/src/tb/fakeram_256x64.sv",
      "build/bevel_mc_1_3/src/tb/mc_tb_pkg.sv",
      "build/bevel_mc_1_3/src/tb/mc_axi_memory.sv",
      "build/bevel_mc_1_3/src/tb/bevel_mc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=misses +seed=2 +period_ns=0.833",
      "+test=backpressure +seed=3 +period_ns=0.833",
      "+test=core_reset,reset_access,short_reset +seed=4 +period_ns=0.833",
      "+test=fabric_reset,fabric_release +seed=5 +period_ns=1.5",
      "+test=reconfig,disable_drain +seed=6 +period_ns=0.833",
      "+test=large +seed=7 +period_ns=0.833",
      "+test=edges,vectors +seed=8 +period_ns=0.833",
      "+test=registers +seed=9 +period_ns=0.833",
      "+test=reset_access,short_reset +seed=10 +hclk_period_ns=13.635 +period_ns=0.833",
      "+test=length_reuse,picture_edge,read_errors +seed=11 +period_ns=0.833",
      "+test=sizes,alignments +seed=12 +period_ns=0.833"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bevel/interp.py",
  "macros": [
    "fakeram_256x64",
    "mc_pipe"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/bevel_mc_1200/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
