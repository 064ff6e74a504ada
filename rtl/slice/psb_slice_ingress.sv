// Slice channel ingress
module psb_slice_ingress #(
  parameter int PENDING_ENTRIES = 16,
  parameter int ENTRY_BITS = 4
) (
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       test_mode,

  // channel
  input  logic                       psh_valid,
  input  logic                       psh_kind,
  input  logic                       psh_beat,
  input  logic [33:0]                psh_addr,
  input  logic [5:0]                 psh_node,
  input  logic                       snp_valid,
  input  logic [33:0]                snp_addr,
  input  logic [2:0]                 snp_id,
  output logic                       psh_slot_free,

  // push entry allocation
  input  logic [PENDING_ENTRIES-1:0] free_entries,
  output logic                       allocate,
  output logic [PENDING_ENTRIES-1:0] allocate_entries,
  output logic [PENDING_ENTRIES-1:0] fill_low,
  output logic [PENDING_ENTRIES-1:0] fill_high,

  // header queue head and the message behind it
  output logic                       head_valid,
  output logic                       head_parity,
  output logic                       head_push,
  output logic                       head_refill,
  output logic [33:0]                head_line,
  output logic [5:0]                 head_tag,
  output logic [ENTRY_BITS-1:0]      head_entry,
  output logic                       next_valid,
  output logic [33:0]                next_line,
  input  logic                       pop
);

  localparam int SLOTS = psb_pkg::SLOT_COUNT;
  localparam int SLOT_BITS = $clog2(SLOTS);

  logic [SLOTS-1:0]                  slot_push;
  logic [SLOTS-1:0]                  slot_refill;
  logic [SLOTS-1:0][33:0]            slot_line;
  logic [SLOTS-1:0][5:0]             slot_tag;
  logic [SLOTS-1:0][ENTRY_BITS-1:0]  slot_entry;
  logic [SLOT_BITS-1:0]              write_pointer;
  logic [SLOT_BITS-1:0]              read_pointer;
  logic [SLOT_BITS:0]                count;

  logic [PENDING_ENTRIES-1:0] next_free;
  logic [PENDING_ENTRIES-1:0] filling;
  logic [PENDING_ENTRIES-1:0] remaining;
  logic [ENTRY_BITS-1:0]      allocate_index;
  logic                       first_beat;
  logic                       second_beat;
  logic                       refill;
  logic                       arrive;

  assign first_beat = psh_valid && !psh_kind && !psh_beat;
  assign second_beat = psh_valid && !psh_kind && psh_beat;
  assign refill = psh_valid && psh_kind;
  assign arrive = first_beat || refill || snp_valid;

  // Keep the lowest free entry in a flop, ready for the next first beat.
  assign remaining = free_entries & ~(first_beat ? next_free : '0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      next_free <= PENDING_ENTRIES'(1);
      filling <= '0;
    end else begin
      next_free <= remaining & -remaining;
      if (first_beat) filling <= next_free;
    end
  end

  assign allocate = first_beat;
  assign allocate_entries = next_free;
  assign fill_low = first_beat ? next_free : '0;
  assign fill_high = second_beat ? filling : '0;

  always_comb begin
    allocate_index = '0;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      if (next_free[e]) allocate_index = allocate_index | ENTRY_BITS'(e);
    end
  end

  // header queue in arrival order
  always_ff @(posedge core_clk) begin
    if (arrive) begin
      slot_push[write_pointer] <= first_beat;
      slot_refill[write_pointer] <= refill;
      slot_line[write_pointer] <= snp_valid ? snp_addr : psh_addr;
      slot_tag[write_pointer] <= snp_valid ? {3'b000, snp_id} : psh_node;
      slot_entry[write_pointer] <= allocate_index;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      psh_slot_free <= 1'b0;
    end else begin
      if (arrive) write_pointer <= write_pointer + 1'b1;
      if (pop) read_pointer <= read_pointer + 1'b1;
      count <= count + (SLOT_BITS + 1)'(arrive) - (SLOT_BITS + 1)'(pop);
      psh_slot_free <= pop;
    end
  end

  assign head_valid = count != '0;
  assign head_parity = read_pointer[0];
  assign head_push = slot_push[read_pointer];
  assign head_refill = slot_refill[read_pointer];
  assign head_line = slot_line[read_pointer];
  assign head_tag = slot_tag[read_pointer];
  assign head_entry = slot_entry[read_pointer];
  assign next_valid = count > (SLOT_BITS + 1)'(1);
  assign next_line = slot_line[read_pointer + 1'b1];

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

  // channel invariants
  always_ff @(posedge core_clk) begin
    if (checks_armed && core_rst_n) begin
      assert (!(psh_valid && snp_valid));
      assert (!(arrive && count == (SLOT_BITS + 1)'(SLOTS)));
      assert (!(first_beat && next_free == '0));
      assert (!(pop && count == '0));
    end
  end

endmodule
