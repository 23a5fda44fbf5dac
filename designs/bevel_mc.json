{
  "top": "bevel_mc",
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
    "rtl/mc_pipe.sv",
    "rtl/mc_sync.sv",
    "rtl/mc_reset_sync.sv",
    "rtl/mc_handshake.sv",
    "rtl/mc_shift_fifo.sv",
    "rtl/mc_cmd_slice.sv",
    "rtl/mc_pred_slice.sv",
    "rtl/mc_miss_arbiter.sv",
    "rtl/mc_address.sv",
    "rtl/mc_axi_read.sv",
    "rtl/mc_fill_route.sv",
    "rtl/mc_ahb_slave.sv",
    "rtl/mc_regfile.sv",
    "rtl/bevel_mc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "tb/fakeram_256x64.sv",
      "tb/mc_tb_pkg.sv",
      "tb/mc_axi_memory.sv",
      "tb/bevel_mc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=misses +seed=2",
      "+test=backpressure +seed=3",
      "+test=core_reset +seed=4",
      "+test=fabric_reset +seed=5 +period_ns=1.5",
      "+test=reconfig +seed=6",
      "+test=large +seed=7",
      "+test=edges +seed=8",
      "+test=registers +seed=9",
      "+test=vectors +seed=10",
      "+test=length_reuse,picture_edge,read_errors +seed=11",
      "+test=sizes,alignments +seed=12"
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
      "constraints/bevel_mc/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
