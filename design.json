{
  "top": "psb_top",
  "files": [
    "rtl/psb_pkg.sv",
    "rtl/lib/psb_sync.sv",
    "rtl/lib/psb_clock_gate.sv",
    "rtl/lib/psb_sram_256x128.sv",
    "rtl/lib/psb_sram_64x28.sv",
    "rtl/lib/psb_regfile_128x64.sv",
    "rtl/slice/psb_data_array.sv",
    "rtl/slice/psb_line_buffer.sv",
    "rtl/slice/psb_load_pipe.sv",
    "rtl/slice/psb_lookup_control.sv",
    "rtl/slice/psb_pending_table.sv",
    "rtl/slice/psb_slice.sv",
    "rtl/slice/psb_slice_egress.sv",
    "rtl/slice/psb_slice_ingress.sv",
    "rtl/slice/psb_sram_arbiter.sv",
    "rtl/slice/psb_tag_array.sv",
    "rtl/slice/psb_write_queue.sv",
    "rtl/top/psb_bisync_fifo.sv",
    "rtl/top/psb_credit_table.sv",
    "rtl/top/psb_desc_ring.sv",
    "rtl/top/psb_egress_gather.sv",
    "rtl/top/psb_mesh_ingress.sv",
    "rtl/top/psb_pop_buffer.sv",
    "rtl/top/psb_push_dist.sv",
    "rtl/top/psb_ring_node.sv",
    "rtl/top/psb_ring_regs.sv",
    "rtl/top/psb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "psb_tb",
    "files": [
      "tb/psb_rng.sv",
      "tb/psb_ref_model.sv",
      "tb/psb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=evict",
      "+test=resets",
      "+test=collide_a",
      "+test=collide_b",
      "+test=regs",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=writeback_loads",
      "+test=flagged_pair"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/psb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "psb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/psb_top.cfg.tcl",
    "sdc": [
      "constraints/psb_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_push_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}