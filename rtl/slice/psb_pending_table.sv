// Pending push and victim entries
module psb_pending_table #(
  parameter int PENDING_ENTRIES = 16,
  parameter int ENTRY_BITS = 4
) (
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             test_mode,
  input  logic                             scan_en,

  // allocation at a push's first beat
  input  logic                             allocate,
  input  logic [PENDING_ENTRIES-1:0]       allocate_entries,
  input  logic [33:0]                      allocate_line,
  input  logic [5:0]                       allocate_node,
  input  logic [15:0]                      allocate_user_tag,
  input  logic [PENDING_ENTRIES-1:0]       fill_low,
  input  logic [PENDING_ENTRIES-1:0]       fill_high,
  input  logic [255:0]                     fill_data,

  // push decision
  input  logic                             decide,
  input  logic [ENTRY_BITS-1:0]            decide_entry,
  input  logic [1:0]                       decide_way,
  input  logic                             decide_new_line,
  input  logic [PENDING_ENTRIES-1:0]       decide_older,

  // snoop or refill notice waiting on a push
  input  logic                             flag,
  input  logic [ENTRY_BITS-1:0]            flag_entry,
  input  logic                             flag_refill,
  input  logic [5:0]                       flag_tag,

  // victim entry decisions
  input  logic                             victim_allocate,
  input  logic [1:0]                       victim_allocate_index,
  input  logic [33:0]                      victim_allocate_line,
  input  logic [1:0]                       victim_allocate_way,
  input  logic                             victim_allocate_answer,
  input  logic                             victim_allocate_refill,
  input  logic [5:0]                       victim_allocate_tag,
  input  logic                             victim_convert,
  input  logic [1:0]                       victim_convert_index,
  input  logic                             victim_convert_refill,
  input  logic [5:0]                       victim_convert_tag,
  input  logic [3:0]                       victim_cancel,

  // line write in the access stage
  input  logic                             commit,
  input  logic [ENTRY_BITS-1:0]            commit_entry,
  output logic                             commit_flagged,
  output logic [55:0]                      commit_descriptor,

  // line reads into victim entries
  output logic                             read_request,
  output logic [5:0]                       read_set,
  output logic [1:0]                       read_way,
  output logic [1:0]                       read_victim,
  input  logic                             read_grant,
  input  logic                             result_read,
  input  logic [1:0]                       result_victim,
  input  logic [511:0]                     read_line,

  // egress
  input  logic [3:0]                       victim_begin,
  input  logic [3:0]                       victim_done,
  input  logic [3:0]                       victim_discard,
  input  logic [PENDING_ENTRIES-1:0]       answer_done,
  input  logic [3:0]                       select_victim,
  input  logic [PENDING_ENTRIES-1:0]       select_push,
  input  logic                             select_high,
  output logic [255:0]                     select_data,

  // line of the next write
  input  logic [PENDING_ENTRIES-1:0]       write_select,
  output logic [511:0]                     write_data,

  // line matches
  input  logic [33:0]                      load_line,
  output logic                             load_match,
  input  logic [33:0]                      lookup_line,
  output logic [PENDING_ENTRIES-1:0]       lookup_push_match,
  output logic [3:0]                       lookup_victim_match,
  output logic [3:0]                       lookup_pinned_ways,

  // push entry state
  output logic [PENDING_ENTRIES-1:0]       push_free,
  output logic [PENDING_ENTRIES-1:0]       push_pending,
  output logic [PENDING_ENTRIES-1:0]       push_held,
  output logic [PENDING_ENTRIES-1:0]       push_newest,
  output logic [PENDING_ENTRIES-1:0]       push_flag,
  output logic [PENDING_ENTRIES-1:0]       push_flag_refill,
  output logic [PENDING_ENTRIES-1:0][5:0]  push_flag_tag,
  output logic [PENDING_ENTRIES-1:0][33:0] push_line,
  output logic [PENDING_ENTRIES-1:0][1:0]  push_way,
  output logic [PENDING_ENTRIES-1:0]       push_new_line,

  // victim entry state
  output logic [3:0]                       victim_free,
  output logic [3:0]                       victim_unread,
  output logic [3:0]                       victim_ready,
  output logic [3:0]                       victim_sending,
  output logic [3:0]                       victim_answer,
  output logic [3:0]                       victim_refill,
  output logic [3:0]                       victim_cancelled,
  output logic [3:0][33:0]                 victim_line,
  output logic [3:0][1:0]                  victim_way,
  output logic [3:0][5:0]                  victim_tag,

  output logic                             psh_entry_free
);

  localparam int VICTIMS = psb_pkg::VICTIM_ENTRIES;
  localparam int FREE_COUNT_BITS = $clog2(PENDING_ENTRIES + 1);

  // push entry states
  localparam logic [1:0] PUSH_FREE = 2'd0;
  localparam logic [1:0] PUSH_FILL = 2'd1;
  localparam logic [1:0] PUSH_PENDING = 2'd2;
  localparam logic [1:0] PUSH_HELD = 2'd3;

  // victim entry states
  localparam logic [2:0] VICTIM_FREE = 3'd0;
  localparam logic [2:0] VICTIM_WAIT = 3'd1;
  localparam logic [2:0] VICTIM_READING = 3'd2;
  localparam logic [2:0] VICTIM_READY = 3'd3;
  localparam logic [2:0] VICTIM_SENDING = 3'd4;

  logic [PENDING_ENTRIES-1:0][1:0]   push_state;
  logic [PENDING_ENTRIES-1:0][5:0]   push_node;
  logic [PENDING_ENTRIES-1:0][15:0]  push_user_tag;
  logic [PENDING_ENTRIES-1:0]        push_complete;
  logic [PENDING_ENTRIES-1:0][511:0] push_buffer;

  logic [VICTIMS-1:0][2:0]           victim_state;
  logic [VICTIMS-1:0][511:0]         victim_buffer;
  logic [VICTIMS-1:0]                victim_capture;

  logic [PENDING_ENTRIES-1:0]        commit_entries;
  logic [FREE_COUNT_BITS-1:0]        free_pulses;
  logic [1:0]                        freed_now;

  assign commit_entries = commit ? (PENDING_ENTRIES'(1) << commit_entry) : '0;

  // push entries
  for (genvar e = 0; e < PENDING_ENTRIES; e++) begin : g_push
    logic own_decide;
    logic own_flag;

    assign own_decide = decide && decide_entry == ENTRY_BITS'(e);
    assign own_flag = flag && flag_entry == ENTRY_BITS'(e);

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        push_state[e] <= PUSH_FREE;
        push_newest[e] <= 1'b0;
        push_flag[e] <= 1'b0;
        push_complete[e] <= 1'b0;
      end else begin
        if (allocate && allocate_entries[e]) begin
          push_state[e] <= PUSH_FILL;
          push_newest[e] <= 1'b0;
          push_flag[e] <= 1'b0;
          push_complete[e] <= 1'b0;
        end
        if (fill_high[e]) begin
          push_complete[e] <= 1'b1;
        end
        if (own_decide) begin
          push_state[e] <= PUSH_PENDING;
          push_newest[e] <= 1'b1;
        end else if (decide && decide_older[e]) begin
          push_newest[e] <= 1'b0;
        end
        if (own_flag) begin
          push_flag[e] <= 1'b1;
        end
        if (commit_entries[e]) begin
          push_state[e] <= push_flag[e] ? PUSH_HELD : PUSH_FREE;
        end
        if (answer_done[e]) begin
          push_state[e] <= PUSH_FREE;
        end
      end
    end

    // fields without reset, written before use
    always_ff @(posedge core_clk) begin
      if (allocate && allocate_entries[e]) begin
        push_line[e] <= allocate_line;
        push_node[e] <= allocate_node;
        push_user_tag[e] <= allocate_user_tag;
      end
      if (own_decide) begin
        push_way[e] <= decide_way;
        push_new_line[e] <= decide_new_line;
      end
      if (own_flag) begin
        push_flag_refill[e] <= flag_refill;
        push_flag_tag[e] <= flag_tag;
      end
    end

    psb_line_buffer u_buffer (
      .core_clk    (core_clk),
      .scan_en     (scan_en),
      .enable_low  (fill_low[e]),
      .enable_high (fill_high[e]),
      .data_low    (fill_data),
      .data_high   (fill_data),
      .line        (push_buffer[e])
    );

    assign push_free[e] = push_state[e] == PUSH_FREE;
    assign push_pending[e] = push_state[e] == PUSH_PENDING;
    assign push_held[e] = push_state[e] == PUSH_HELD;
  end

  // victim entries
  for (genvar v = 0; v < VICTIMS; v++) begin : g_victim
    logic own_allocate;
    logic own_convert;

    assign own_allocate = victim_allocate && victim_allocate_index == 2'(v);
    assign own_convert = victim_convert && victim_convert_index == 2'(v);
    assign victim_capture[v] = result_read && result_victim == 2'(v);

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        victim_state[v] <= VICTIM_FREE;
      end else begin
        if (own_allocate) begin
          victim_state[v] <= VICTIM_WAIT;
        end
        if (read_grant && read_victim == 2'(v)) begin
          victim_state[v] <= VICTIM_READING;
        end
        if (victim_capture[v]) begin
          victim_state[v] <= VICTIM_READY;
        end
        if (victim_begin[v]) begin
          victim_state[v] <= VICTIM_SENDING;
        end
        if (victim_done[v] || victim_discard[v]) begin
          victim_state[v] <= VICTIM_FREE;
        end
      end
    end

    // fields without reset, written before use
    always_ff @(posedge core_clk) begin
      if (own_allocate) begin
        victim_line[v] <= victim_allocate_line;
        victim_way[v] <= victim_allocate_way;
        victim_answer[v] <= victim_allocate_answer;
        victim_refill[v] <= victim_allocate_refill;
        victim_tag[v] <= victim_allocate_tag;
        victim_cancelled[v] <= 1'b0;
      end
      if (own_convert) begin
        victim_answer[v] <= 1'b1;
        victim_refill[v] <= victim_convert_refill;
        victim_tag[v] <= victim_convert_tag;
      end
      if (victim_cancel[v]) begin
        victim_cancelled[v] <= 1'b1;
      end
    end

    psb_line_buffer u_buffer (
      .core_clk    (core_clk),
      .scan_en     (scan_en),
      .enable_low  (victim_capture[v]),
      .enable_high (victim_capture[v]),
      .data_low    (read_line[255:0]),
      .data_high   (read_line[511:256]),
      .line        (victim_buffer[v])
    );

    assign victim_free[v] = victim_state[v] == VICTIM_FREE;
    assign victim_unread[v] = victim_state[v] == VICTIM_WAIT || victim_state[v] == VICTIM_READING;
    assign victim_ready[v] = victim_state[v] == VICTIM_READY;
    assign victim_sending[v] = victim_state[v] == VICTIM_SENDING;
  end

  // Pick the next victim read one cycle ahead, so the arbiter sees a flop.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_request <= 1'b0;
    end else if (read_grant) begin
      read_request <= 1'b0;
    end else if (!read_request) begin
      for (int v = VICTIMS - 1; v >= 0; v--) begin
        if (victim_state[v] == VICTIM_WAIT) begin
          read_request <= 1'b1;
          read_victim <= 2'(v);
          read_set <= victim_line[v][5:0];
          read_way <= victim_way[v];
        end
      end
    end
  end

  // Match loads against every entry in use except a cancelled victim. That one
  // only waits for its turn to be discarded, and its line already belongs to the
  // push that cancelled it, so it must not turn the push's hits into misses.
  always_comb begin
    load_match = 1'b0;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      if (!push_free[e] && push_line[e] == load_line) load_match = 1'b1;
    end
    for (int v = 0; v < VICTIMS; v++) begin
      if (!victim_free[v] && !victim_cancelled[v] && victim_line[v] == load_line) load_match = 1'b1;
    end
  end

  // match decided pushes, live victims and pinned ways
  always_comb begin
    lookup_pinned_ways = 4'b0000;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      lookup_push_match[e] = (push_pending[e] || push_held[e]) && push_line[e] == lookup_line;
      if (push_pending[e] && push_line[e][5:0] == lookup_line[5:0]) begin
        lookup_pinned_ways[push_way[e]] = 1'b1;
      end
    end
    for (int v = 0; v < VICTIMS; v++) begin
      lookup_victim_match[v] = !victim_free[v] && !victim_cancelled[v] && victim_line[v] == lookup_line;
      if (victim_unread[v] && victim_line[v][5:0] == lookup_line[5:0]) begin
        lookup_pinned_ways[victim_way[v]] = 1'b1;
      end
    end
  end

  // committed entry
  assign commit_flagged = push_flag[commit_entry];
  assign commit_descriptor = {push_user_tag[commit_entry], push_node[commit_entry], push_line[commit_entry]};

  // write line
  always_comb begin
    write_data = '0;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      write_data = write_data | (push_buffer[e] & {512{write_select[e]}});
    end
  end

  // egress half line
  always_comb begin
    select_data = '0;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      select_data = select_data | (push_buffer[e][255:0] & {256{select_push[e] && !select_high}});
      select_data = select_data | (push_buffer[e][511:256] & {256{select_push[e] && select_high}});
    end
    for (int v = 0; v < VICTIMS; v++) begin
      select_data = select_data | (victim_buffer[v][255:0] & {256{select_victim[v] && !select_high}});
      select_data = select_data | (victim_buffer[v][511:256] & {256{select_victim[v] && select_high}});
    end
  end

  // Count freed entries and return one credit a cycle, because a write and an
  // answer can free two entries in the same cycle.
  assign freed_now = 2'(commit && !commit_flagged) + 2'(|answer_done);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      free_pulses <= '0;
      psh_entry_free <= 1'b0;
    end else begin
      psh_entry_free <= (free_pulses != '0) || (freed_now != 2'd0);
      free_pulses <= free_pulses + FREE_COUNT_BITS'(freed_now) - FREE_COUNT_BITS'((free_pulses != '0) || (freed_now != 2'd0));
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

  // entry invariants
  always_ff @(posedge core_clk) begin
    if (checks_armed && core_rst_n) begin
      if (commit) assert (push_complete[commit_entry] && push_state[commit_entry] == PUSH_PENDING);
      if (allocate) assert ((allocate_entries & push_free) == allocate_entries && allocate_entries != '0);
      if (flag) assert (push_state[flag_entry] == PUSH_PENDING && !push_flag[flag_entry]);
    end
  end

endmodule
