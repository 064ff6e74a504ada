// Push distributor
module psb_push_dist
  import psb_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,

  // head message from the ingress
  input  logic                           head_valid,
  input  logic                           head_forced,
  input  logic                           head_push,
  input  logic                           head_send,
  input  logic [1:0]                     head_consumer,
  input  logic                           head_kind,
  input  logic                           head_beat,
  input  logic [LINE_BITS-1:0]           head_addr,
  input  logic [5:0]                     head_node,
  input  logic [15:0]                    head_utag,
  input  logic [255:0]                   head_data,
  input  logic                           head_older,
  output logic                           head_take,
  output logic                           snoop_mark,
  output logic                           snoop_clear,

  // directory snoops
  input  logic                           snoop_valid,
  output logic                           snoop_ready,
  input  logic [ADDR_BITS-1:0]           snoop_addr,

  // snoop rows in the gather
  input  logic [SNOOP_IDS-1:0]           snoop_busy,
  output logic                           snoop_reserve,
  output logic [SNOOP_ID_BITS-1:0]       snoop_reserve_id,

  // credit returns from the slices
  input  logic [3:0]                     slot_free,
  input  logic [3:0]                     entry_free,

  // slice channels, one register stage per slice pair
  output logic [3:0]                     psh_valid,
  output logic [1:0]                     pair_psh_kind,
  output logic [1:0]                     pair_psh_beat,
  output logic [1:0][LINE_BITS-1:0]      pair_psh_addr,
  output logic [1:0][5:0]                pair_psh_node,
  output logic [1:0][15:0]               pair_psh_utag,
  output logic [1:0][255:0]              pair_psh_data,
  output logic [3:0]                     snp_valid,
  output logic [1:0][LINE_BITS-1:0]      pair_snp_addr,
  output logic [1:0][SNOOP_ID_BITS-1:0]  pair_snp_id
);

  localparam int SLOT_BITS = $clog2(SLOT_COUNT + 1);
  localparam int ENTRY_BITS = $clog2(PENDING_ENTRIES_DEFAULT + 1);

  logic snoop_line_unused;

  assign snoop_line_unused = ^snoop_addr[5:0];

  // capture credit returns near the distributor
  logic [3:0] slot_return;
  logic [3:0] entry_return;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_return <= '0;
      entry_return <= '0;
    end else begin
      slot_return <= slot_free;
      entry_return <= entry_free;
    end
  end

  // count slot and entry credits per slice
  logic [3:0][SLOT_BITS-1:0]  slot_credits;
  logic [3:0][ENTRY_BITS-1:0] entry_credits;
  logic [3:0]                 slot_ok;
  logic [3:0]                 entry_ok;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_ok[s] = slot_credits[s] != '0;
      entry_ok[s] = entry_credits[s] != '0;
    end
  end

  // snoop register
  logic                     snoop_held;
  logic [LINE_BITS-1:0]     snoop_line;
  logic [SNOOP_ID_BITS-1:0] snoop_id;

  // find the lowest free snoop number
  logic [SNOOP_ID_BITS-1:0] free_id;

  always_comb begin
    free_id = '0;
    for (int i = SNOOP_IDS - 1; i >= 0; i--) begin
      if (!snoop_busy[i]) begin
        free_id = SNOOP_ID_BITS'(i);
      end
    end
  end

  // A held snoop goes at the next message boundary, after every message that was
  // complete when it was accepted (head_older) and ahead of every later one. A
  // push can wait long for an entry, and a snoop that passed it would be answered
  // from the line as it was before that push.
  logic head_ok;
  logic snoop_go;

  assign head_ok = head_valid
                   && (head_forced || (slot_ok[head_consumer] && (!head_push || entry_ok[head_consumer])));
  assign snoop_go = snoop_held && (&slot_ok) && !head_forced && !(head_valid && head_older);
  assign head_take = head_ok && (head_forced || head_older || !snoop_held);

  // use and return credits
  logic [3:0]                 slot_use;
  logic [3:0]                 entry_use;
  logic [3:0][SLOT_BITS-1:0]  slot_next;
  logic [3:0][ENTRY_BITS-1:0] entry_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_use[s] = snoop_go || (head_take && head_send && !head_forced && head_consumer == 2'(s));
      entry_use[s] = head_take && head_send && head_push && head_consumer == 2'(s);
      slot_next[s] = slot_credits[s] + SLOT_BITS'(slot_return[s]) - SLOT_BITS'(slot_use[s]);
      entry_next[s] = entry_credits[s] + ENTRY_BITS'(entry_return[s]) - ENTRY_BITS'(entry_use[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (reset) begin
        slot_credits[s] <= SLOT_BITS'(SLOT_COUNT);
        entry_credits[s] <= ENTRY_BITS'(PENDING_ENTRIES_DEFAULT);
      end else begin
        slot_credits[s] <= slot_next[s];
        entry_credits[s] <= entry_next[s];
      end
    end
  end

  // accept a snoop and reserve its row in the same cycle
  logic snoop_accept;
  logic snoop_held_next;
  logic slots_next_ok;

  assign snoop_accept = snoop_valid && snoop_ready;
  assign snoop_held_next = snoop_accept || (snoop_held && !snoop_go);
  assign snoop_reserve = snoop_accept;
  assign snoop_reserve_id = free_id;
  assign snoop_mark = snoop_accept;
  assign snoop_clear = snoop_go;

  always_comb begin
    slots_next_ok = 1'b1;
    for (int s = 0; s < 4; s++) begin
      if (slot_next[s] == '0) begin
        slots_next_ok = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      snoop_held <= 1'b0;
      snoop_ready <= 1'b0;
    end else begin
      snoop_held <= snoop_held_next;
      snoop_ready <= !snoop_held_next && !(&snoop_busy) && slots_next_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_ready) begin
      snoop_line <= snoop_addr[ADDR_BITS-1:6];
      snoop_id <= free_id;
    end
  end

  // register below slices 0/1 and 2/3
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (reset) begin
        psh_valid[s] <= 1'b0;
        snp_valid[s] <= 1'b0;
      end else begin
        psh_valid[s] <= head_take && head_send && head_consumer == 2'(s);
        snp_valid[s] <= snoop_go;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      pair_psh_kind[p] <= head_kind;
      pair_psh_beat[p] <= head_beat;
      pair_psh_addr[p] <= head_addr;
      pair_psh_node[p] <= head_node;
      pair_psh_utag[p] <= head_utag;
      pair_psh_data[p] <= head_data;
      pair_snp_addr[p] <= snoop_line;
      pair_snp_id[p] <= snoop_id;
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

  // check the credit pools
  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      for (int s = 0; s < 4; s++) begin
        assert (!(slot_use[s] && !slot_ok[s]));
        assert (!(entry_use[s] && !entry_ok[s]));
        assert (slot_credits[s] <= SLOT_BITS'(SLOT_COUNT));
        assert (entry_credits[s] <= ENTRY_BITS'(PENDING_ENTRIES_DEFAULT));
      end
    end
  end

endmodule
