rtl/psb_pkg.sv
rtl/lib/psb_clock_gate.sv
rtl/lib/psb_regfile_128x64.sv
rtl/lib/psb_sram_256x128.sv
rtl/lib/psb_sram_64x28.sv
rtl/lib/psb_sync.sv
tb/models/fakeram7_64x28.sv
tb/models/fakeram_256x128.sv
tb/models/fakeregfile_128x64.sv
tb/models/icg_cell.sv
rtl/slice/psb_data_array.sv
rtl/slice/psb_line_buffer.sv
rtl/slice/psb_load_pipe.sv
rtl/slice/psb_lookup_control.sv
rtl/slice/psb_pending_table.sv
rtl/slice/psb_slice.sv
rtl/slice/psb_slice_egress.sv
rtl/slice/psb_slice_ingress.sv
rtl/slice/psb_sram_arbiter.sv
rtl/slice/psb_tag_array.sv
rtl/slice/psb_write_queue.sv
rtl/top/psb_bisync_fifo.sv
rtl/top/psb_credit_table.sv
rtl/top/psb_desc_ring.sv
rtl/top/psb_egress_gather.sv
rtl/top/psb_mesh_ingress.sv
rtl/top/psb_pop_buffer.sv
rtl/top/psb_push_dist.sv
rtl/top/psb_ring_node.sv
rtl/top/psb_ring_regs.sv
rtl/top/psb_top.sv
tb/psb_rng.sv
tb/psb_ref_model.sv
tb/psb_arbiter_wait_check.sv
tb/psb_fifo_check.sv
tb/psb_answer_order_check.sv
tb/psb_tb.sv
