// Glasgow-PSB top level
module psb_top
  import psb_pkg::*;
(
  // mesh in
  input  logic         mesh_in_valid,
  output logic         mesh_in_ready,
  input  logic [255:0] mesh_in_flit,
  input  logic [63:0]  mesh_in_side,

  // mesh out
  output logic         mesh_out_valid,
  input  logic         mesh_out_ready,
  output logic [255:0] mesh_out_flit,
  output logic [63:0]  mesh_out_side,

  // directory snoops
  input  logic         snoop_valid,
  output logic         snoop_ready,
  input  logic [39:0]  snoop_addr,

  // consumer loads
  input  logic         cons0_ld_valid,
  output logic         cons0_ld_ready,
  input  logic [39:0]  cons0_ld_addr,
  output logic         cons0_ld_rvalid,
  output logic         cons0_ld_hit,
  output logic [127:0] cons0_ld_data,
  input  logic         cons1_ld_valid,
  output logic         cons1_ld_ready,
  input  logic [39:0]  cons1_ld_addr,
  output logic         cons1_ld_rvalid,
  output logic         cons1_ld_hit,
  output logic [127:0] cons1_ld_data,
  input  logic         cons2_ld_valid,
  output logic         cons2_ld_ready,
  input  logic [39:0]  cons2_ld_addr,
  output logic         cons2_ld_rvalid,
  output logic         cons2_ld_hit,
  output logic [127:0] cons2_ld_data,
  input  logic         cons3_ld_valid,
  output logic         cons3_ld_ready,
  input  logic [39:0]  cons3_ld_addr,
  output logic         cons3_ld_rvalid,
  output logic         cons3_ld_hit,
  output logic [127:0] cons3_ld_data,

  // descriptor pops
  output logic         cons0_pop_valid,
  input  logic         cons0_pop_ready,
  output logic [63:0]  cons0_pop_desc,
  output logic         cons1_pop_valid,
  input  logic         cons1_pop_ready,
  output logic [63:0]  cons1_pop_desc,
  output logic         cons2_pop_valid,
  input  logic         cons2_pop_ready,
  output logic [63:0]  cons2_pop_desc,
  output logic         cons3_pop_valid,
  input  logic         cons3_pop_ready,
  output logic [63:0]  cons3_pop_desc,

  // register ring
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [15:0]  ring_out_data,

  // clocks, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  localparam int CREDIT_QUEUE_DEPTH = 4;

  // synchronize resets, bypassed by the pins in shift mode
  logic core_sync_n;
  logic ring_sync_n;
  logic core_reset_n;
  logic ring_reset_n;
  logic core_reset;
  logic ring_reset;

  psb_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_sync_n)
  );

  psb_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_sync_n)
  );

  assign core_reset_n = test_mode ? core_rst_n : core_sync_n;
  assign ring_reset_n = test_mode ? ring_rst_n : ring_sync_n;
  assign core_reset = !core_reset_n;
  assign ring_reset = !ring_reset_n;

  // Flop the core reset once more, so that the top's units leave reset on the same
  // edge as the slices. Each slice gets a flop of its own beside it.
  logic [3:0] slice_rst_n;
  logic       unit_reset;

  always_ff @(posedge core_clk) begin
    slice_rst_n <= {4{core_reset_n}};
    unit_reset <= core_reset;
  end

  // tie scan outputs, chains are stitched after placement
  logic [3:0][7:0] slice_scan_out_unused;
  logic            scan_in_unused;

  assign scan_out = '0;
  assign scan_in_unused = ^scan_in[35:32];

  // slice channels from the distributor
  logic [3:0]                   psh_valid;
  logic [1:0]                   pair_psh_kind;
  logic [1:0]                   pair_psh_beat;
  logic [1:0][LINE_BITS-1:0]    pair_psh_addr;
  logic [1:0][5:0]              pair_psh_node;
  logic [1:0][15:0]             pair_psh_utag;
  logic [1:0][255:0]            pair_psh_data;
  logic [3:0]                   snp_valid;
  logic [1:0][LINE_BITS-1:0]    pair_snp_addr;
  logic [1:0][SNOOP_ID_BITS-1:0] pair_snp_id;
  logic [3:0]                   psh_slot_free;
  logic [3:0]                   psh_entry_free;

  // slice responses to the gather
  logic [3:0]                   rsp_valid;
  logic [3:0][2:0]              rsp_kind;
  logic [3:0]                   rsp_beat;
  logic [3:0][LINE_BITS-1:0]    rsp_addr;
  logic [3:0][5:0]              rsp_node;
  logic [3:0][SNOOP_ID_BITS-1:0] rsp_snoop_id;
  logic [3:0][255:0]            rsp_data;
  logic [3:0]                   rsp_credit;

  // descriptor posts and load events
  logic [3:0]                   dsc_valid;
  logic [3:0][55:0]             dsc_desc;
  logic [3:0]                   evt_ld_hit;
  logic [3:0]                   evt_ld_miss;

  // ingress head toward the distributor
  logic                         head_valid;
  logic                         head_forced;
  logic                         head_push;
  logic                         head_send;
  logic [1:0]                   head_consumer;
  logic                         head_kind;
  logic                         head_beat;
  logic [LINE_BITS-1:0]         head_addr;
  logic [5:0]                   head_node;
  logic [15:0]                  head_utag;
  logic [255:0]                 head_data;
  logic                         head_older;
  logic                         head_take;
  logic                         snoop_mark;
  logic                         snoop_clear;

  // snoop rows
  logic                         snoop_reserve;
  logic [SNOOP_ID_BITS-1:0]     snoop_reserve_id;
  logic [SNOOP_IDS-1:0]         snoop_busy;

  // pops, rings and credit tokens
  logic [3:0]                   pop_valid;
  logic [3:0]                   pop_ready;
  logic [3:0][63:0]             pop_desc;
  logic [3:0]                   pop_event;
  logic [3:0]                   credit_event;
  logic [3:0][5:0]              credit_producer;
  logic [3:0]                   return_valid;
  logic [3:0][5:0]              return_producer;
  logic [3:0][1:0]              token_return;
  logic [3:0]                   fill_valid;
  logic [3:0][62:0]             fill_desc;
  logic [3:0][7:0]              ring_count;
  logic [3:0][6:0]              ring_base;
  logic [3:0]                   ring_overflow;

  // register access
  logic                         limit_write;
  logic                         limit_read;
  logic [7:0]                   limit_index;
  logic [7:0]                   limit_write_data;
  logic                         limit_read_valid;
  logic [7:0]                   limit_read_data;
  logic [3:0]                   base_write;
  logic [6:0]                   base_write_data;
  logic [5:0]                   dir_node;
  logic                         drop_event;
  logic [1:0]                   malformed_events;

  // map the consumer pop ports
  assign pop_ready = {cons3_pop_ready, cons2_pop_ready, cons1_pop_ready, cons0_pop_ready};
  assign cons0_pop_valid = pop_valid[0];
  assign cons1_pop_valid = pop_valid[1];
  assign cons2_pop_valid = pop_valid[2];
  assign cons3_pop_valid = pop_valid[3];
  assign cons0_pop_desc = pop_desc[0];
  assign cons1_pop_desc = pop_desc[1];
  assign cons2_pop_desc = pop_desc[2];
  assign cons3_pop_desc = pop_desc[3];

  // mesh ingress
  psb_mesh_ingress u_ingress (
    .clk              (core_clk),
    .reset            (unit_reset),
    .test_enable      (scan_en),
    .mesh_in_valid    (mesh_in_valid),
    .mesh_in_ready    (mesh_in_ready),
    .mesh_in_flit     (mesh_in_flit),
    .mesh_in_side     (mesh_in_side),
    .head_valid       (head_valid),
    .head_forced      (head_forced),
    .head_push        (head_push),
    .head_send        (head_send),
    .head_consumer    (head_consumer),
    .head_kind        (head_kind),
    .head_beat        (head_beat),
    .head_addr        (head_addr),
    .head_node        (head_node),
    .head_utag        (head_utag),
    .head_data        (head_data),
    .head_older       (head_older),
    .head_take        (head_take),
    .snoop_mark       (snoop_mark),
    .snoop_clear      (snoop_clear),
    .pop_valid        (credit_event),
    .pop_producer     (credit_producer),
    .limit_write      (limit_write),
    .limit_read       (limit_read),
    .limit_index      (limit_index),
    .limit_write_data (limit_write_data),
    .limit_read_valid (limit_read_valid),
    .limit_read_data  (limit_read_data),
    .drop_event       (drop_event),
    .malformed_events (malformed_events)
  );

  // push distributor
  psb_push_dist u_dist (
    .clk              (core_clk),
    .reset            (unit_reset),
    .head_valid       (head_valid),
    .head_forced      (head_forced),
    .head_push        (head_push),
    .head_send        (head_send),
    .head_consumer    (head_consumer),
    .head_kind        (head_kind),
    .head_beat        (head_beat),
    .head_addr        (head_addr),
    .head_node        (head_node),
    .head_utag        (head_utag),
    .head_data        (head_data),
    .head_older       (head_older),
    .head_take        (head_take),
    .snoop_mark       (snoop_mark),
    .snoop_clear      (snoop_clear),
    .snoop_valid      (snoop_valid),
    .snoop_ready      (snoop_ready),
    .snoop_addr       (snoop_addr),
    .snoop_busy       (snoop_busy),
    .snoop_reserve    (snoop_reserve),
    .snoop_reserve_id (snoop_reserve_id),
    .slot_free        (psh_slot_free),
    .entry_free       (psh_entry_free),
    .psh_valid        (psh_valid),
    .pair_psh_kind    (pair_psh_kind),
    .pair_psh_beat    (pair_psh_beat),
    .pair_psh_addr    (pair_psh_addr),
    .pair_psh_node    (pair_psh_node),
    .pair_psh_utag    (pair_psh_utag),
    .pair_psh_data    (pair_psh_data),
    .snp_valid        (snp_valid),
    .pair_snp_addr    (pair_snp_addr),
    .pair_snp_id      (pair_snp_id)
  );

  // egress gather
  psb_egress_gather #(
    .CREDIT_QUEUE_DEPTH (CREDIT_QUEUE_DEPTH)
  ) u_gather (
    .clk              (core_clk),
    .reset            (unit_reset),
    .test_enable      (scan_en),
    .rsp_valid        (rsp_valid),
    .rsp_kind         (rsp_kind),
    .rsp_beat         (rsp_beat),
    .rsp_addr         (rsp_addr),
    .rsp_node         (rsp_node),
    .rsp_snoop_id     (rsp_snoop_id),
    .rsp_data         (rsp_data),
    .rsp_credit       (rsp_credit),
    .snoop_reserve    (snoop_reserve),
    .snoop_reserve_id (snoop_reserve_id),
    .snoop_busy       (snoop_busy),
    .pop_valid        (credit_event),
    .pop_producer     (credit_producer),
    .token_return     (token_return),
    .dir_node         (dir_node),
    .mesh_out_valid   (mesh_out_valid),
    .mesh_out_ready   (mesh_out_ready),
    .mesh_out_flit    (mesh_out_flit),
    .mesh_out_side    (mesh_out_side)
  );

  // descriptor rings and pop buffers
  for (genvar c = 0; c < 4; c++) begin : gen_consumer
    psb_desc_ring u_ring (
      .clk             (core_clk),
      .reset           (unit_reset),
      .post_valid      (dsc_valid[c]),
      .post_desc       (dsc_desc[c]),
      .pop_event       (pop_event[c]),
      .base_write      (base_write[c]),
      .base_data       (base_write_data),
      .ring_count      (ring_count[c]),
      .ring_base       (ring_base[c]),
      .overflow        (ring_overflow[c]),
      .return_valid    (return_valid[c]),
      .return_producer (return_producer[c]),
      .fill_valid      (fill_valid[c]),
      .fill_desc       (fill_desc[c])
    );

    psb_pop_buffer #(
      .CREDIT_QUEUE_DEPTH (CREDIT_QUEUE_DEPTH)
    ) u_pop (
      .clk             (core_clk),
      .reset           (unit_reset),
      .test_enable     (scan_en),
      .fill_valid      (fill_valid[c]),
      .fill_desc       (fill_desc[c]),
      .pop_valid       (pop_valid[c]),
      .pop_ready       (pop_ready[c]),
      .pop_desc        (pop_desc[c]),
      .token_return    (token_return[c]),
      .return_valid    (return_valid[c]),
      .return_producer (return_producer[c]),
      .pop_event       (pop_event[c]),
      .credit_event    (credit_event[c]),
      .credit_producer (credit_producer[c])
    );
  end

  // register ring node
  psb_ring_node u_ring_node (
    .core_clk         (core_clk),
    .core_reset       (unit_reset),
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (ring_out_ready),
    .ring_out_data    (ring_out_data),
    .limit_write      (limit_write),
    .limit_read       (limit_read),
    .limit_index      (limit_index),
    .limit_write_data (limit_write_data),
    .limit_read_valid (limit_read_valid),
    .limit_read_data  (limit_read_data),
    .base_write       (base_write),
    .base_write_data  (base_write_data),
    .ring_base        (ring_base),
    .ring_count       (ring_count),
    .dir_node         (dir_node),
    .hit_event        (evt_ld_hit),
    .miss_event       (evt_ld_miss),
    .drop_event       (drop_event),
    .malformed_events (malformed_events),
    .overflow_events  (ring_overflow)
  );

  // stash slices
  psb_slice u_slice0 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (slice_scan_out_unused[0]),
    .psh_valid      (psh_valid[0]),
    .psh_kind       (pair_psh_kind[0]),
    .psh_beat       (pair_psh_beat[0]),
    .psh_addr       (pair_psh_addr[0]),
    .psh_node       (pair_psh_node[0]),
    .psh_utag       (pair_psh_utag[0]),
    .psh_data       (pair_psh_data[0]),
    .snp_valid      (snp_valid[0]),
    .snp_addr       (pair_snp_addr[0]),
    .snp_id         (pair_snp_id[0]),
    .psh_slot_free  (psh_slot_free[0]),
    .psh_entry_free (psh_entry_free[0]),
    .rsp_valid      (rsp_valid[0]),
    .rsp_kind       (rsp_kind[0]),
    .rsp_beat       (rsp_beat[0]),
    .rsp_addr       (rsp_addr[0]),
    .rsp_node       (rsp_node[0]),
    .rsp_snoop_id   (rsp_snoop_id[0]),
    .rsp_data       (rsp_data[0]),
    .rsp_credit     (rsp_credit[0]),
    .dsc_valid      (dsc_valid[0]),
    .dsc_desc       (dsc_desc[0]),
    .evt_ld_hit     (evt_ld_hit[0]),
    .evt_ld_miss    (evt_ld_miss[0]),
    .ld_valid       (cons0_ld_valid),
    .ld_ready       (cons0_ld_ready),
    .ld_addr        (cons0_ld_addr),
    .ld_rvalid      (cons0_ld_rvalid),
    .ld_hit         (cons0_ld_hit),
    .ld_data        (cons0_ld_data)
  );

  psb_slice u_slice1 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (slice_scan_out_unused[1]),
    .psh_valid      (psh_valid[1]),
    .psh_kind       (pair_psh_kind[0]),
    .psh_beat       (pair_psh_beat[0]),
    .psh_addr       (pair_psh_addr[0]),
    .psh_node       (pair_psh_node[0]),
    .psh_utag       (pair_psh_utag[0]),
    .psh_data       (pair_psh_data[0]),
    .snp_valid      (snp_valid[1]),
    .snp_addr       (pair_snp_addr[0]),
    .snp_id         (pair_snp_id[0]),
    .psh_slot_free  (psh_slot_free[1]),
    .psh_entry_free (psh_entry_free[1]),
    .rsp_valid      (rsp_valid[1]),
    .rsp_kind       (rsp_kind[1]),
    .rsp_beat       (rsp_beat[1]),
    .rsp_addr       (rsp_addr[1]),
    .rsp_node       (rsp_node[1]),
    .rsp_snoop_id   (rsp_snoop_id[1]),
    .rsp_data       (rsp_data[1]),
    .rsp_credit     (rsp_credit[1]),
    .dsc_valid      (dsc_valid[1]),
    .dsc_desc       (dsc_desc[1]),
    .evt_ld_hit     (evt_ld_hit[1]),
    .evt_ld_miss    (evt_ld_miss[1]),
    .ld_valid       (cons1_ld_valid),
    .ld_ready       (cons1_ld_ready),
    .ld_addr        (cons1_ld_addr),
    .ld_rvalid      (cons1_ld_rvalid),
    .ld_hit         (cons1_ld_hit),
    .ld_data        (cons1_ld_data)
  );

  psb_slice u_slice2 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (slice_scan_out_unused[2]),
    .psh_valid      (psh_valid[2]),
    .psh_kind       (pair_psh_kind[1]),
    .psh_beat       (pair_psh_beat[1]),
    .psh_addr       (pair_psh_addr[1]),
    .psh_node       (pair_psh_node[1]),
    .psh_utag       (pair_psh_utag[1]),
    .psh_data       (pair_psh_data[1]),
    .snp_valid      (snp_valid[2]),
    .snp_addr       (pair_snp_addr[1]),
    .snp_id         (pair_snp_id[1]),
    .psh_slot_free  (psh_slot_free[2]),
    .psh_entry_free (psh_entry_free[2]),
    .rsp_valid      (rsp_valid[2]),
    .rsp_kind       (rsp_kind[2]),
    .rsp_beat       (rsp_beat[2]),
    .rsp_addr       (rsp_addr[2]),
    .rsp_node       (rsp_node[2]),
    .rsp_snoop_id   (rsp_snoop_id[2]),
    .rsp_data       (rsp_data[2]),
    .rsp_credit     (rsp_credit[2]),
    .dsc_valid      (dsc_valid[2]),
    .dsc_desc       (dsc_desc[2]),
    .evt_ld_hit     (evt_ld_hit[2]),
    .evt_ld_miss    (evt_ld_miss[2]),
    .ld_valid       (cons2_ld_valid),
    .ld_ready       (cons2_ld_ready),
    .ld_addr        (cons2_ld_addr),
    .ld_rvalid      (cons2_ld_rvalid),
    .ld_hit         (cons2_ld_hit),
    .ld_data        (cons2_ld_data)
  );

  psb_slice u_slice3 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (slice_scan_out_unused[3]),
    .psh_valid      (psh_valid[3]),
    .psh_kind       (pair_psh_kind[1]),
    .psh_beat       (pair_psh_beat[1]),
    .psh_addr       (pair_psh_addr[1]),
    .psh_node       (pair_psh_node[1]),
    .psh_utag       (pair_psh_utag[1]),
    .psh_data       (pair_psh_data[1]),
    .snp_valid      (snp_valid[3]),
    .snp_addr       (pair_snp_addr[1]),
    .snp_id         (pair_snp_id[1]),
    .psh_slot_free  (psh_slot_free[3]),
    .psh_entry_free (psh_entry_free[3]),
    .rsp_valid      (rsp_valid[3]),
    .rsp_kind       (rsp_kind[3]),
    .rsp_beat       (rsp_beat[3]),
    .rsp_addr       (rsp_addr[3]),
    .rsp_node       (rsp_node[3]),
    .rsp_snoop_id   (rsp_snoop_id[3]),
    .rsp_data       (rsp_data[3]),
    .rsp_credit     (rsp_credit[3]),
    .dsc_valid      (dsc_valid[3]),
    .dsc_desc       (dsc_desc[3]),
    .evt_ld_hit     (evt_ld_hit[3]),
    .evt_ld_miss    (evt_ld_miss[3]),
    .ld_valid       (cons3_ld_valid),
    .ld_ready       (cons3_ld_ready),
    .ld_addr        (cons3_ld_addr),
    .ld_rvalid      (cons3_ld_rvalid),
    .ld_hit         (cons3_ld_hit),
    .ld_data        (cons3_ld_data)
  );

endmodule
