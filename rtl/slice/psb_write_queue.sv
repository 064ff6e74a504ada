// Line write queue
module psb_write_queue #(
  parameter int PENDING_ENTRIES = 16,
  parameter int ENTRY_BITS = 4
) (
  input  logic                             core_clk,
  input  logic                             core_rst_n,

  // decided pushes, in decision order
  input  logic                             decide,
  input  logic [ENTRY_BITS-1:0]            decide_entry,

  // entry state
  input  logic [PENDING_ENTRIES-1:0][33:0] push_line,
  input  logic [PENDING_ENTRIES-1:0][1:0]  push_way,
  input  logic [PENDING_ENTRIES-1:0]       push_new_line,
  input  logic [PENDING_ENTRIES-1:0]       push_held,
  input  logic [3:0]                       victim_free,
  input  logic [3:0]                       victim_unread,
  input  logic [3:0]                       victim_cancelled,
  input  logic [3:0][33:0]                 victim_line,
  input  logic [3:0][1:0]                  victim_way,

  // arbiter
  output logic                             write_request,
  output logic [33:0]                      write_line,
  output logic [1:0]                       write_way,
  output logic [ENTRY_BITS-1:0]            write_entry,
  output logic                             write_new_line,
  output logic [PENDING_ENTRIES-1:0]       write_select,
  input  logic                             write_grant,

  // line write in the access stage
  input  logic                             commit,
  input  logic [ENTRY_BITS-1:0]            commit_entry
);

  localparam int COUNT_BITS = $clog2(PENDING_ENTRIES + 1);

  logic [PENDING_ENTRIES-1:0][ENTRY_BITS-1:0] order;
  logic [ENTRY_BITS-1:0] write_pointer;
  logic [ENTRY_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [ENTRY_BITS-1:0] head;
  logic [33:0]           head_line;
  logic [1:0]            head_way;
  logic                  blocked;
  logic [PENDING_ENTRIES-1:0] written;

  function automatic logic [ENTRY_BITS-1:0] advance(input logic [ENTRY_BITS-1:0] pointer);
    if (pointer == ENTRY_BITS'(PENDING_ENTRIES - 1)) return '0;
    return pointer + 1'b1;
  endfunction

  // order of decided pushes
  always_ff @(posedge core_clk) begin
    if (decide) begin
      order[write_pointer] <= decide_entry;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (decide) write_pointer <= advance(write_pointer);
      if (write_grant) read_pointer <= advance(read_pointer);
      count <= count + COUNT_BITS'(decide) - COUNT_BITS'(write_grant);
    end
  end

  assign head = order[read_pointer];
  assign head_line = push_line[head];
  assign head_way = push_way[head];

  // Entries whose write was granted and has not yet committed. At its commit an
  // entry becomes free, or held until its flagged answer has gone.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      written <= '0;
    end else begin
      written <= (written & ~(commit ? (PENDING_ENTRIES'(1) << commit_entry) : '0))
                 | (write_grant ? write_select : '0);
    end
  end

  // Hold the write while a victim read of its way is outstanding, while a line
  // leaving for the same address has not sent its last beat, or while an older
  // push of the same line is still in the slice: written and not yet committed,
  // or held for its flagged answer. Writes are granted in decision order, so an
  // entry of the line in either state is older than the head.
  always_comb begin
    blocked = 1'b0;
    for (int v = 0; v < 4; v++) begin
      if (victim_unread[v] && victim_line[v][5:0] == head_line[5:0] && victim_way[v] == head_way) blocked = 1'b1;
      if (!victim_free[v] && !victim_cancelled[v] && victim_line[v] == head_line) blocked = 1'b1;
    end
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      if ((written[e] || push_held[e]) && push_line[e] == head_line) blocked = 1'b1;
    end
  end

  // Every condition only clears once set, so the request can be a flop; it
  // drops for a cycle after each grant while the next head is examined.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_request <= 1'b0;
    end else if (write_grant) begin
      write_request <= 1'b0;
    end else if (!write_request) begin
      write_request <= count != '0 && !blocked;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!write_request) begin
      write_line <= head_line;
      write_way <= head_way;
      write_entry <= head;
      write_new_line <= push_new_line[head];
      write_select <= PENDING_ENTRIES'(1) << head;
    end
  end

endmodule
