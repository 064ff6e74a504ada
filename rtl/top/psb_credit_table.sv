// Credit counters and limits
module psb_credit_table
  import psb_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            test_enable,

  // snapshot read, index {consumer, producer}
  input  logic [7:0]      read_index,
  output logic [7:0]      read_count,
  output logic [7:0]      read_limit,

  // write of an accepted push
  input  logic            inc_valid,
  input  logic [7:0]      inc_index,
  input  logic [7:0]      inc_value,

  // one decrement per consumer bank
  input  logic [3:0]      dec_valid,
  input  logic [3:0][5:0] dec_producer,

  // limit write from the register ring
  input  logic            limit_write,
  input  logic [7:0]      limit_index,
  input  logic [7:0]      limit_data
);

  logic [7:0] count [4][64];
  logic [7:0] limit [4][64];

  // read the snapshot
  assign read_count = count[read_index[7:6]][read_index[5:0]];
  assign read_limit = limit[read_index[7:6]][read_index[5:0]];

  // compute each bank's decrement
  logic [3:0][7:0] dec_old;
  logic [3:0][7:0] dec_new;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      dec_old[c] = count[c][dec_producer[c]];
      dec_new[c] = dec_old[c] - 8'd1;
    end
  end

  // An increment and a decrement of one counter in one cycle leave the increment less one.
  logic       inc_with_dec;
  logic [7:0] inc_net;

  assign inc_with_dec = dec_valid[inc_index[7:6]] && dec_producer[inc_index[7:6]] == inc_index[5:0];
  assign inc_net = inc_with_dec ? inc_value - 8'd1 : inc_value;

  // Reset loads zero through the increment path, so no counter bit needs a gate of its own.
  logic [7:0] inc_data;

  assign inc_data = reset ? 8'd0 : inc_net;

  // write the counter banks
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 64; p++) begin
        if (reset || (inc_valid && inc_index == 8'(c * 64 + p))) begin
          count[c][p] <= inc_data;
        end else if (dec_valid[c] && dec_producer[c] == 6'(p)) begin
          count[c][p] <= dec_new[c];
        end
      end
    end
  end

  // hold the limits, one clock gate each
  logic [7:0] limit_next;

  assign limit_next = reset ? CREDIT_LIMIT_RESET : limit_data;

  for (genvar c = 0; c < 4; c++) begin : gen_bank
    for (genvar p = 0; p < 64; p++) begin : gen_limit
      logic       limit_clk;
      logic [7:0] limit_q;

      psb_clock_gate u_gate (
        .clk         (clk),
        .enable      (reset || (limit_write && limit_index == 8'(c * 64 + p))),
        .test_enable (test_enable),
        .gated_clk   (limit_clk)
      );

      always_ff @(posedge limit_clk) begin
        limit_q <= limit_next;
      end

      assign limit[c][p] = limit_q;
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

  // A pop always follows its counted push, so no counter is decremented below zero.
  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      for (int c = 0; c < 4; c++) begin
        assert (!(dec_valid[c] && dec_old[c] == 8'd0));
      end
    end
  end

endmodule
