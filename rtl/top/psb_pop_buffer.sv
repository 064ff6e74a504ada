// Descriptor pop buffer
module psb_pop_buffer #(
  parameter int CREDIT_QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // prefetch from the ring
  input  logic        fill_valid,
  input  logic [62:0] fill_desc,

  // consumer pop port
  output logic        pop_valid,
  input  logic        pop_ready,
  output logic [63:0] pop_desc,

  // credit queue tokens from the gather
  input  logic [1:0]  token_return,

  // credit return of a post dropped by the ring
  input  logic        return_valid,
  input  logic [5:0]  return_producer,

  // pops toward the ring, credit events toward the ingress and the gather
  output logic        pop_event,
  output logic        credit_event,
  output logic [5:0]  credit_producer
);

  localparam int QUEUE_DEPTH = 3;
  localparam int RETURN_DEPTH = 4;
  localparam int TOKEN_BITS = $clog2(CREDIT_QUEUE_DEPTH + 1);

  // output register and the queue behind it
  logic        out_valid;
  logic [62:0] out_desc;
  logic [62:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [1:0]  queue_fill;
  logic [TOKEN_BITS-1:0] tokens;

  assign pop_desc = {1'b1, out_desc};

  // load the output register
  logic pop;
  logic out_open;
  logic out_load;
  logic from_queue;
  logic out_valid_next;
  logic raise;

  assign pop = pop_valid && pop_ready;
  assign out_open = !out_valid || pop;
  assign from_queue = queue_fill != 2'd0;
  assign out_load = out_open && (from_queue || fill_valid);
  assign out_valid_next = out_load || (out_valid && !pop);

  // returns of dropped posts waiting for a credit event
  logic [RETURN_DEPTH-1:0][5:0] returns;
  logic [1:0]                   return_read;
  logic [1:0]                   return_write;
  logic [2:0]                   return_fill;
  logic                         return_emit;

  // A pop may start a credit flit, so the port shows a descriptor only against a queue
  // token. Waiting returns stop new descriptors, so they find cycles without a pop.
  assign raise = out_valid_next && !(pop_valid && !pop) && tokens != '0 && return_fill == 3'd0;
  assign return_emit = !pop && return_fill != 3'd0 && tokens != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_read <= '0;
      return_write <= '0;
      return_fill <= '0;
    end else begin
      if (return_valid) begin
        returns[return_write] <= return_producer;
        return_write <= return_write + 2'd1;
      end
      if (return_emit) begin
        return_read <= return_read + 2'd1;
      end
      return_fill <= return_fill + 3'(return_valid) - 3'(return_emit);
    end
  end

  logic out_clk;

  psb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_desc <= from_queue ? queue[queue_read] : fill_desc;
  end

  // queue the prefetch
  logic to_queue;

  assign to_queue = fill_valid && !(out_load && !from_queue);

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_entry
    logic        entry_clk;
    logic [62:0] entry_q;

    psb_clock_gate u_gate (
      .clk         (clk),
      .enable      (to_queue && queue_write == 2'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= fill_desc;
    end

    assign queue[e] = entry_q;
  end

  // move pointers, tokens and the port valid
  function automatic logic [1:0] next_index(input logic [1:0] index);
    return (index == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      pop_valid <= 1'b0;
      queue_read <= '0;
      queue_write <= '0;
      queue_fill <= '0;
      tokens <= TOKEN_BITS'(CREDIT_QUEUE_DEPTH);
      pop_event <= 1'b0;
      credit_event <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      pop_valid <= raise || (pop_valid && !pop);
      if (out_load && from_queue) begin
        queue_read <= next_index(queue_read);
      end
      if (to_queue) begin
        queue_write <= next_index(queue_write);
      end
      queue_fill <= queue_fill + 2'(to_queue) - 2'(out_load && from_queue);
      tokens <= tokens - TOKEN_BITS'(raise) - TOKEN_BITS'(return_emit) + TOKEN_BITS'(token_return);
      pop_event <= pop;
      credit_event <= pop || return_emit;
    end
    credit_producer <= pop ? out_desc[39:34] : returns[return_read];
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

  // check the occupancy
  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(to_queue && queue_fill == 2'(QUEUE_DEPTH)));
      assert (tokens <= TOKEN_BITS'(CREDIT_QUEUE_DEPTH));
      assert (!(pop_valid && !out_valid));
      assert (!(return_valid && return_fill == 3'(RETURN_DEPTH)));
    end
  end

endmodule
