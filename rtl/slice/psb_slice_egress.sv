// Slice responses and descriptor posts
module psb_slice_egress #(
  parameter int PENDING_ENTRIES = 16,
  parameter int ENTRY_BITS = 4
) (
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             test_mode,

  // response order from the decisions
  input  logic                             token_victim,
  input  logic                             token_miss,
  input  logic [1:0]                       token_victim_index,
  input  logic                             token_refill,
  input  logic [5:0]                       token_tag,
  input  logic [33:0]                      token_line,
  input  logic                             flag,
  output logic                             token_space,

  // victim entries
  input  logic [3:0]                       victim_ready,
  input  logic [3:0]                       victim_answer,
  input  logic [3:0]                       victim_refill,
  input  logic [3:0]                       victim_cancelled,
  input  logic [3:0][33:0]                 victim_line,
  input  logic [3:0][5:0]                  victim_tag,
  input  logic [3:0]                       victim_hold,
  output logic [3:0]                       victim_begin,
  output logic [3:0]                       victim_done,
  output logic [3:0]                       victim_discard,

  // flagged pushes
  input  logic [PENDING_ENTRIES-1:0]       push_held,
  input  logic [PENDING_ENTRIES-1:0]       push_flag_refill,
  input  logic [PENDING_ENTRIES-1:0][5:0]  push_flag_tag,
  input  logic [PENDING_ENTRIES-1:0][33:0] push_line,
  output logic [PENDING_ENTRIES-1:0]       answer_done,

  // line data
  output logic [3:0]                       select_victim,
  output logic [PENDING_ENTRIES-1:0]       select_push,
  output logic                             select_high,
  input  logic [255:0]                     select_data,

  // responses
  output logic                             rsp_valid,
  output logic [2:0]                       rsp_kind,
  output logic                             rsp_beat,
  output logic [33:0]                      rsp_addr,
  output logic [5:0]                       rsp_node,
  output logic [2:0]                       rsp_snoop_id,
  output logic [255:0]                     rsp_data,
  input  logic                             rsp_credit,

  // line write, with the answer of a flagged push
  input  logic                             commit,
  input  logic [ENTRY_BITS-1:0]            commit_entry,
  input  logic                             commit_flagged,
  input  logic [55:0]                      commit_descriptor,
  output logic                             dsc_valid,
  output logic [55:0]                      dsc_desc
);

  localparam int DEPTH = 8;
  localparam int CREDIT_BITS = $clog2(psb_pkg::RSP_CREDITS + 1);

  // token kinds
  localparam logic [1:0] TOKEN_VICTIM = 2'd0;
  localparam logic [1:0] TOKEN_PUSH = 2'd1;
  localparam logic [1:0] TOKEN_MISS = 2'd2;

  logic [DEPTH-1:0][1:0]            order_kind;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] order_index;
  logic [DEPTH-1:0]                 order_refill;
  logic [DEPTH-1:0][5:0]            order_tag;
  logic [DEPTH-1:0][33:0]           order_line;
  logic [2:0]                       write_pointer;
  logic [2:0]                       read_pointer;
  logic [3:0]                       count;
  logic [3:0]                       reserved;
  logic                             answer_token;
  logic                             decision_token;
  logic [1:0]                       enqueue;
  logic [2:0]                       decision_slot;

  logic [CREDIT_BITS-1:0]           credits;
  logic                             second_beat;
  logic [3:0]                       second_victim;
  logic [PENDING_ENTRIES-1:0]       second_push;
  logic [2:0]                       second_kind;
  logic [33:0]                      second_addr;
  logic [5:0]                       second_node;
  logic [2:0]                       second_snoop_id;

  logic                             head_valid;
  logic [1:0]                       head_kind;
  logic [ENTRY_BITS-1:0]            head_index;
  logic [3:0]                       head_victim;
  logic [PENDING_ENTRIES-1:0]       head_push;
  logic                             victim_sendable;
  logic                             push_sendable;
  logic                             start_pair;
  logic                             start_miss;
  logic                             discard;
  logic                             send;
  logic                             pop;
  logic                             first_refill;
  logic                             first_answer;
  logic [5:0]                       first_tag;
  logic [2:0]                       first_kind;
  logic [33:0]                      first_addr;

  // A flagged push's answer joins the order at its write, into a place its
  // flag reserved. In a cycle with both, it goes ahead of the decision's token.
  assign answer_token = commit && commit_flagged;
  assign decision_token = token_victim || token_miss;
  assign enqueue = 2'(answer_token) + 2'(decision_token);
  assign decision_slot = write_pointer + 3'(answer_token);

  always_ff @(posedge core_clk) begin
    if (answer_token) begin
      order_kind[write_pointer] <= TOKEN_PUSH;
      order_index[write_pointer] <= commit_entry;
    end
    if (decision_token) begin
      order_kind[decision_slot] <= token_victim ? TOKEN_VICTIM : TOKEN_MISS;
      order_index[decision_slot] <= ENTRY_BITS'(token_victim_index);
      order_refill[decision_slot] <= token_refill;
      order_tag[decision_slot] <= token_tag;
      order_line[decision_slot] <= token_line;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      reserved <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(enqueue);
      if (pop) read_pointer <= read_pointer + 1'b1;
      count <= count + 4'(enqueue) - 4'(pop);
      reserved <= reserved + 4'(flag) - 4'(answer_token);
    end
  end

  assign token_space = count + reserved < 4'(DEPTH);

  // head of the order
  assign head_valid = count != '0;
  assign head_kind = order_kind[read_pointer];
  assign head_index = order_index[read_pointer];
  assign head_victim = (head_valid && head_kind == TOKEN_VICTIM) ? (4'b0001 << head_index[1:0]) : 4'b0000;
  assign head_push = (head_valid && head_kind == TOKEN_PUSH) ? (PENDING_ENTRIES'(1) << head_index) : '0;

  // Start a two-beat message only with two credits, so its beats leave back to back.
  assign victim_sendable = |(head_victim & victim_ready & ~victim_cancelled & ~victim_hold);
  assign push_sendable = |(head_push & push_held);
  assign start_pair = !second_beat && (victim_sendable || push_sendable) && credits >= CREDIT_BITS'(2);
  assign start_miss = !second_beat && head_valid && head_kind == TOKEN_MISS && credits != '0;
  assign discard = !second_beat && |(head_victim & victim_ready & victim_cancelled);
  assign send = second_beat || start_pair || start_miss;
  assign pop = start_pair || start_miss || discard;

  assign victim_begin = start_pair ? head_victim : 4'b0000;
  assign victim_discard = discard ? head_victim : 4'b0000;
  assign victim_done = second_beat ? second_victim : 4'b0000;
  assign answer_done = second_beat ? second_push : '0;

  // Select the head's line whether or not it starts, which keeps the credit
  // check off the data path. A miss selects nothing and sends zero data.
  assign select_victim = second_beat ? second_victim : head_victim;
  assign select_push = second_beat ? second_push : head_push;
  assign select_high = second_beat;

  // Gather the header of a first beat from one-hot sources, so no priority
  // chain runs over the entries.
  always_comb begin
    logic head_miss;
    head_miss = head_valid && head_kind == TOKEN_MISS;
    first_refill = head_miss && order_refill[read_pointer];
    first_answer = !(|(head_victim & ~victim_answer));
    first_tag = head_miss ? order_tag[read_pointer] : 6'd0;
    first_addr = head_miss ? order_line[read_pointer] : 34'd0;
    for (int v = 0; v < 4; v++) begin
      first_refill = first_refill | (head_victim[v] & victim_refill[v]);
      first_tag = first_tag | (victim_tag[v] & {6{head_victim[v]}});
      first_addr = first_addr | (victim_line[v] & {34{head_victim[v]}});
    end
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      first_refill = first_refill | (head_push[e] & push_flag_refill[e]);
      first_tag = first_tag | (push_flag_tag[e] & {6{head_push[e]}});
      first_addr = first_addr | (push_line[e] & {34{head_push[e]}});
    end
    if (start_miss) begin
      first_kind = first_refill ? psb_pkg::MESH_REFILL_MISS : psb_pkg::MESH_SNOOP_MISS;
    end else if (!first_answer) begin
      first_kind = psb_pkg::MESH_WRITEBACK;
    end else begin
      first_kind = first_refill ? psb_pkg::MESH_REFILL_DATA : psb_pkg::MESH_SNOOP_DATA;
    end
  end

  // credits and second beats
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credits <= CREDIT_BITS'(psb_pkg::RSP_CREDITS);
      second_beat <= 1'b0;
      second_victim <= 4'b0000;
      second_push <= '0;
    end else begin
      credits <= credits + CREDIT_BITS'(rsp_credit) - CREDIT_BITS'(send);
      second_beat <= start_pair;
      if (start_pair) begin
        second_victim <= head_victim;
        second_push <= head_push;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_pair) begin
      second_kind <= first_kind;
      second_addr <= first_addr;
      second_node <= (first_refill && first_answer) ? first_tag : 6'd0;
      second_snoop_id <= (!first_refill && first_answer) ? first_tag[2:0] : 3'd0;
    end
  end

  // response register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_valid <= 1'b0;
      rsp_kind <= '0;
      rsp_beat <= 1'b0;
      rsp_addr <= '0;
      rsp_node <= '0;
      rsp_snoop_id <= '0;
    end else begin
      rsp_valid <= send;
      rsp_beat <= second_beat;
      if (second_beat) begin
        rsp_kind <= second_kind;
        rsp_addr <= second_addr;
        rsp_node <= second_node;
        rsp_snoop_id <= second_snoop_id;
      end else if (send) begin
        rsp_kind <= first_kind;
        rsp_addr <= first_addr;
        rsp_node <= (first_refill && first_answer) ? first_tag : 6'd0;
        rsp_snoop_id <= (!first_refill && first_answer) ? first_tag[2:0] : 3'd0;
      end else begin
        rsp_kind <= '0;
        rsp_addr <= '0;
        rsp_node <= '0;
        rsp_snoop_id <= '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    rsp_data <= select_data;
  end

  // descriptor post
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dsc_valid <= 1'b0;
    end else begin
      dsc_valid <= commit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (commit) begin
      dsc_desc <= commit_descriptor;
    end
  end

  // The checks below judge the state only once a reset has acted on it, since the
  // registers start unknown. They wait for five reset cycles in a row, more than the
  // reset synchronizer's stages can show from their first values, and again after scan
  // shift (test_mode high), which loads every flop of a routed design from its chain.
  // These registers exist for the checks alone.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;
  always_ff @(posedge core_clk) begin
    if (test_mode) begin
      reset_cycles <= 3'd0;
      checks_armed <= 1'b0;
    end else if (!core_rst_n) begin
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

  // credit invariants
  always_ff @(posedge core_clk) begin
    if (checks_armed && core_rst_n) begin
      assert (!(send && credits == '0));
      assert (credits <= CREDIT_BITS'(psb_pkg::RSP_CREDITS));
      assert (count + reserved <= 4'(DEPTH));
      assert (!(answer_token && reserved == '0));
    end
  end

endmodule
