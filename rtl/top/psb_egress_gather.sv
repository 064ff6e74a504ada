// Egress gather
module psb_egress_gather
  import psb_pkg::*;
#(
  parameter int CREDIT_QUEUE_DEPTH = 4
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           test_enable,

  // slice responses
  input  logic [3:0]                     rsp_valid,
  input  logic [3:0][2:0]                rsp_kind,
  input  logic [3:0]                     rsp_beat,
  input  logic [3:0][LINE_BITS-1:0]      rsp_addr,
  input  logic [3:0][5:0]                rsp_node,
  input  logic [3:0][SNOOP_ID_BITS-1:0]  rsp_snoop_id,
  input  logic [3:0][255:0]              rsp_data,
  output logic [3:0]                     rsp_credit,

  // snoop rows
  input  logic                           snoop_reserve,
  input  logic [SNOOP_ID_BITS-1:0]       snoop_reserve_id,
  output logic [SNOOP_IDS-1:0]           snoop_busy,

  // pops and credit tokens
  input  logic [3:0]                     pop_valid,
  input  logic [3:0][5:0]                pop_producer,
  output logic [3:0][1:0]                token_return,

  input  logic [5:0]                     dir_node,

  // mesh out
  output logic                           mesh_out_valid,
  input  logic                           mesh_out_ready,
  output logic [255:0]                   mesh_out_flit,
  output logic [63:0]                    mesh_out_side
);

  localparam int QUEUE_BITS = $clog2(CREDIT_QUEUE_DEPTH);
  localparam int FILL_BITS = $clog2(RSP_CREDITS + 1);
  localparam int POINTER_BITS = $clog2(RSP_CREDITS);
  localparam int CREDIT_SOURCE = 4;

  typedef struct packed {
    logic [2:0]               kind;
    logic                     beat;
    logic [LINE_BITS-1:0]     addr;
    logic [5:0]               node;
    logic [SNOOP_ID_BITS-1:0] snoop_id;
  } info_t;

  typedef struct packed {
    info_t        info;
    logic [255:0] data;
  } beat_t;

  typedef struct packed {
    logic [5:0] producer;
    logic [7:0] count;
  } credit_t;

  function automatic logic two_flit(input logic [2:0] kind);
    return kind == MESH_WRITEBACK || kind == MESH_SNOOP_DATA || kind == MESH_REFILL_DATA;
  endfunction

  // buffer each slice's beats, one clock gate per entry
  beat_t                          entry [4][RSP_CREDITS];
  logic [3:0][POINTER_BITS-1:0]   write_pointer;
  logic [3:0][POINTER_BITS-1:0]   read_pointer;
  logic [3:0][FILL_BITS-1:0]      fill;

  for (genvar s = 0; s < 4; s++) begin : gen_slice
    for (genvar e = 0; e < RSP_CREDITS; e++) begin : gen_entry
      logic  entry_clk;
      beat_t entry_q;

      psb_clock_gate u_gate (
        .clk         (clk),
        .enable      (rsp_valid[s] && write_pointer[s] == POINTER_BITS'(e)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q.info <= '{kind: rsp_kind[s], beat: rsp_beat[s], addr: rsp_addr[s], node: rsp_node[s],
                          snoop_id: rsp_snoop_id[s]};
        entry_q.data <= rsp_data[s];
      end

      assign entry[s][e] = entry_q;
    end
  end

  // look at the FIFO heads
  info_t [3:0] head;
  logic  [3:0] head_request;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      head[s] = entry[s][read_pointer[s]].info;
      head_request[s] = fill[s] != '0 && (!two_flit(head[s].kind) || fill[s] >= FILL_BITS'(2));
    end
  end

  // snoop rows
  logic [SNOOP_IDS-1:0]      row_busy;
  logic [SNOOP_IDS-1:0][2:0] row_answers;
  logic [SNOOP_IDS-1:0]      row_data;
  logic [SNOOP_IDS-1:0]      row_responded;

  assign snoop_busy = row_busy;

  // credit batching state
  logic [3:0]        held_valid;
  credit_t [3:0]     held;
  credit_t           queue [4][CREDIT_QUEUE_DEPTH];
  logic [3:0][QUEUE_BITS-1:0] queue_head;
  logic [3:0][QUEUE_BITS-1:0] queue_tail;
  logic [3:0][QUEUE_BITS:0]   queue_fill;
  logic [3:0]        queue_ready;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      queue_ready[c] = queue_fill[c] != '0;
    end
  end

  // capture pops from the north strip
  logic [3:0]      pop_seen;
  logic [3:0][5:0] pop_seen_producer;

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_seen <= '0;
    end else begin
      pop_seen <= pop_valid;
    end
    pop_seen_producer <= pop_producer;
  end

  // A held credit is not offered in the cycle a pop reaches it, so the batching never
  // waits for mesh_out_ready.
  logic [3:0] held_offer;

  assign held_offer = held_valid & ~pop_seen;

  // pick a credit, queued ones ahead of held ones
  logic [1:0] credit_last;
  logic [1:0] credit_pick;
  logic       credit_from_queue;
  logic       credit_request;

  always_comb begin
    credit_pick = credit_last;
    credit_from_queue = |queue_ready;
    for (int k = 4; k >= 1; k--) begin
      if (credit_from_queue ? queue_ready[2'(credit_last + 2'(k))] : held_offer[2'(credit_last + 2'(k))]) begin
        credit_pick = 2'(credit_last + 2'(k));
      end
    end
  end

  assign credit_request = (|queue_ready) || (|held_offer);

  // arbitrate over the four slices and the credit source
  logic       locked;
  logic       lock_discard;
  logic [1:0] lock_source;
  logic [2:0] arb_last;
  logic [4:0] request;
  logic [4:0] grant;

  assign request = {credit_request, head_request};

  always_comb begin
    grant = '0;
    if (locked) begin
      grant[{1'b0, lock_source}] = 1'b1;
    end else begin
      for (int k = 5; k >= 1; k--) begin
        if (request[(32'(arb_last) + k) % 5]) begin
          grant = '0;
          grant[(32'(arb_last) + k) % 5] = 1'b1;
        end
      end
    end
  end

  // build the mesh out flit
  logic [1:0] grant_slice;
  logic       grant_fifo;
  info_t      granted;
  logic       final_miss;
  logic       extra_data;
  logic       out_produce;
  logic [63:0] out_side;
  logic [255:0] out_data;

  always_comb begin
    grant_slice = '0;
    for (int s = 0; s < 4; s++) begin
      if (grant[s]) begin
        grant_slice = 2'(s);
      end
    end
  end

  assign grant_fifo = |grant[3:0];
  assign granted = head[grant_slice];
  assign final_miss = row_answers[granted.snoop_id] == 3'd3 && !row_data[granted.snoop_id];

  // A second SNOOP_DATA for one snoop is discarded with both its beats.
  assign extra_data = granted.kind == MESH_SNOOP_DATA && !granted.beat && row_data[granted.snoop_id];

  always_comb begin
    out_produce = 1'b0;
    out_side = '0;
    if (grant_fifo) begin
      if (locked) begin
        out_produce = !lock_discard;
      end else if (granted.kind == MESH_SNOOP_MISS) begin
        out_produce = final_miss;
      end else begin
        out_produce = !extra_data;
      end
      out_side[2:0] = granted.kind;
      out_side[3] = granted.beat;
      // The second flit keeps the destination of the first, whatever DIR_NODE does.
      if (locked) begin
        out_side[9:4] = mesh_out_side[9:4];
      end else if (granted.kind == MESH_REFILL_DATA || granted.kind == MESH_REFILL_MISS) begin
        out_side[9:4] = granted.node;
      end else begin
        out_side[9:4] = dir_node;
      end
      if (granted.kind != MESH_SNOOP_MISS) begin
        out_side[11:10] = grant_slice;
      end
      out_side[45:12] = granted.addr;
      if (granted.kind == MESH_SNOOP_DATA || granted.kind == MESH_SNOOP_MISS) begin
        out_side[46 +: SNOOP_ID_BITS] = granted.snoop_id;
      end
    end else if (grant[CREDIT_SOURCE]) begin
      out_produce = 1'b1;
      out_side[2:0] = MESH_CREDIT;
      out_side[11:10] = credit_pick;
      if (credit_from_queue) begin
        out_side[9:4] = queue[credit_pick][queue_head[credit_pick]].producer;
        out_side[53:46] = queue[credit_pick][queue_head[credit_pick]].count;
      end else begin
        out_side[9:4] = held[credit_pick].producer;
        out_side[53:46] = held[credit_pick].count;
      end
    end
  end

  // select line data for the kinds that carry it
  always_comb begin
    out_data = '0;
    for (int s = 0; s < 4; s++) begin
      for (int e = 0; e < RSP_CREDITS; e++) begin
        if (grant[s] && two_flit(head[s].kind) && read_pointer[s] == POINTER_BITS'(e)) begin
          out_data = out_data | entry[s][e].data;
        end
      end
    end
  end

  // register mesh out
  logic advance;
  logic out_clk;

  assign advance = !mesh_out_valid || mesh_out_ready;

  psb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (advance && (locked || |request)),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    mesh_out_side <= out_side;
    mesh_out_flit <= out_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mesh_out_valid <= 1'b0;
    end else if (advance) begin
      mesh_out_valid <= out_produce;
    end
  end

  // advance the arbitration
  logic [3:0] fifo_pop;

  assign fifo_pop = advance ? grant[3:0] : 4'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      locked <= 1'b0;
      lock_discard <= 1'b0;
      lock_source <= '0;
      arb_last <= 3'd4;
    end else if (advance && |grant) begin
      if (locked) begin
        locked <= 1'b0;
      end else begin
        arb_last <= grant[CREDIT_SOURCE] ? 3'd4 : {1'b0, grant_slice};
        if (grant_fifo && two_flit(granted.kind)) begin
          locked <= 1'b1;
          lock_discard <= extra_data;
          lock_source <= grant_slice;
        end
      end
    end
  end

  // move FIFO pointers and return beat credits
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (reset) begin
        write_pointer[s] <= '0;
        read_pointer[s] <= '0;
        fill[s] <= '0;
        rsp_credit[s] <= 1'b0;
      end else begin
        write_pointer[s] <= write_pointer[s] + POINTER_BITS'(rsp_valid[s]);
        read_pointer[s] <= read_pointer[s] + POINTER_BITS'(fifo_pop[s]);
        fill[s] <= fill[s] + FILL_BITS'(rsp_valid[s]) - FILL_BITS'(fifo_pop[s]);
        rsp_credit[s] <= fifo_pop[s];
      end
    end
  end

  // count snoop answers, one per cycle at most
  logic answer_taken;

  assign answer_taken = advance && grant_fifo && !locked
                        && (granted.kind == MESH_SNOOP_MISS || granted.kind == MESH_SNOOP_DATA);

  // A snoop number is free again once all four answers are in and its response has left.
  logic       response_left;
  logic [2:0] response_id;

  assign response_left = mesh_out_valid && mesh_out_ready
                         && (mesh_out_side[2:0] == MESH_SNOOP_MISS
                             || (mesh_out_side[2:0] == MESH_SNOOP_DATA && mesh_out_side[3]));
  assign response_id = mesh_out_side[46 +: SNOOP_ID_BITS];

  always_ff @(posedge clk) begin
    for (int r = 0; r < SNOOP_IDS; r++) begin
      if (reset) begin
        row_busy[r] <= 1'b0;
        row_answers[r] <= 3'd0;
        row_data[r] <= 1'b0;
        row_responded[r] <= 1'b0;
      end else if (snoop_reserve && snoop_reserve_id == SNOOP_ID_BITS'(r)) begin
        row_busy[r] <= 1'b1;
        row_answers[r] <= 3'd0;
        row_data[r] <= 1'b0;
        row_responded[r] <= 1'b0;
      end else begin
        if (answer_taken && granted.snoop_id == SNOOP_ID_BITS'(r)) begin
          row_answers[r] <= row_answers[r] + 3'd1;
          if (granted.kind == MESH_SNOOP_DATA) begin
            row_data[r] <= 1'b1;
          end
        end
        if (response_left && response_id == SNOOP_ID_BITS'(r)) begin
          row_responded[r] <= 1'b1;
        end
        if (row_answers[r] == 3'd4 && row_responded[r]) begin
          row_busy[r] <= 1'b0;
        end
      end
    end
  end

  // batch credits per consumer
  logic [3:0] send_queue;
  logic [3:0] send_held;
  logic [3:0] merge;
  logic [3:0] flush;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      send_queue[c] = advance && grant[CREDIT_SOURCE] && credit_from_queue && credit_pick == 2'(c);
      send_held[c] = advance && grant[CREDIT_SOURCE] && !credit_from_queue && credit_pick == 2'(c);
      merge[c] = pop_seen[c] && held_valid[c]
                 && held[c].producer == pop_seen_producer[c] && held[c].count != 8'd128;
      flush[c] = pop_seen[c] && held_valid[c] && !merge[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (reset) begin
        held_valid[c] <= 1'b0;
        queue_head[c] <= '0;
        queue_tail[c] <= '0;
        queue_fill[c] <= '0;
        token_return[c] <= 2'd0;
      end else begin
        if (merge[c]) begin
          held[c].count <= held[c].count + 8'd1;
        end else if (pop_seen[c]) begin
          held_valid[c] <= 1'b1;
          held[c] <= '{producer: pop_seen_producer[c], count: 8'd1};
        end else if (send_held[c]) begin
          held_valid[c] <= 1'b0;
        end
        if (flush[c]) begin
          queue[c][queue_tail[c]] <= held[c];
          queue_tail[c] <= queue_tail[c] + QUEUE_BITS'(1);
        end
        if (send_queue[c]) begin
          queue_head[c] <= queue_head[c] + QUEUE_BITS'(1);
        end
        queue_fill[c] <= queue_fill[c] + (QUEUE_BITS + 1)'(flush[c]) - (QUEUE_BITS + 1)'(send_queue[c]);
        token_return[c] <= 2'(pop_seen[c] && !flush[c]) + 2'(send_queue[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_last <= 2'd3;
    end else if (advance && grant[CREDIT_SOURCE]) begin
      credit_last <= credit_pick;
    end
  end

  // The checks below judge the state only once a reset has acted on it, since the
  // registers start unknown. They wait for five reset cycles in a row, more than the
  // reset synchronizer's stages can show from their first values. These registers
  // exist for the checks alone.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (reset) begin
      if (reset_cycles != 3'd7) begin
        reset_cycles <= reset_cycles + 3'd1;
      end
      if (reset_cycles >= 3'd4) begin
        checks_armed <= 1'b1;
      end
    end else begin
      reset_cycles <= 3'd0;
    end
  end

  // check flow control
  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      for (int s = 0; s < 4; s++) begin
        assert (!(rsp_valid[s] && fill[s] == FILL_BITS'(RSP_CREDITS)));
        assert (!(rsp_valid[s] && (rsp_kind[s] == 3'd0 || rsp_kind[s] > MESH_REFILL_MISS)));
      end
      for (int c = 0; c < 4; c++) begin
        assert (!(flush[c] && queue_fill[c] == (QUEUE_BITS + 1)'(CREDIT_QUEUE_DEPTH)));
      end
      if (answer_taken) begin
        assert (row_busy[granted.snoop_id]);
        assert (row_answers[granted.snoop_id] != 3'd4);
      end
    end
  end

endmodule
