// Channel lookups and decisions
module psb_lookup_control #(
  parameter int PENDING_ENTRIES = 16,
  parameter int ENTRY_BITS = 4
) (
  input  logic                             core_clk,
  input  logic                             core_rst_n,

  // channel head and the message behind it
  input  logic                             head_valid,
  input  logic                             head_parity,
  input  logic                             head_push,
  input  logic                             head_refill,
  input  logic [33:0]                      head_line,
  input  logic [5:0]                       head_tag,
  input  logic [ENTRY_BITS-1:0]            head_entry,
  input  logic                             next_valid,
  input  logic [33:0]                      next_line,
  output logic                             pop,

  // tag reads
  output logic                             lookup_request,
  output logic [33:0]                      lookup_line,
  output logic                             lookup_context,
  input  logic                             lookup_grant,
  input  logic                             access_write,
  input  logic [5:0]                       access_set,
  input  logic [ENTRY_BITS-1:0]            access_entry,
  input  logic                             access_new_line,
  input  logic                             result_lookup,
  input  logic                             result_context,
  input  logic [3:0]                       result_tag_match,
  input  logic [3:0][27:0]                 result_tags,

  // pending table view of the head's line
  input  logic [PENDING_ENTRIES-1:0]       lookup_push_match,
  input  logic [3:0]                       lookup_victim_match,
  input  logic [3:0]                       lookup_pinned_ways,
  input  logic [PENDING_ENTRIES-1:0]       push_pending,
  input  logic [PENDING_ENTRIES-1:0]       push_newest,
  input  logic [PENDING_ENTRIES-1:0]       push_flag,
  input  logic [PENDING_ENTRIES-1:0][1:0]  push_way,
  input  logic [3:0]                       victim_free,
  input  logic [3:0]                       victim_sending,
  input  logic [3:0]                       victim_answer,

  // line state of the head's set
  input  logic [3:0]                       lookup_valid_ways,
  input  logic [3:0]                       lookup_loaded_ways,
  input  logic [5:0]                       lookup_age,

  // push decision
  output logic                             decide,
  output logic [ENTRY_BITS-1:0]            decide_entry,
  output logic [1:0]                       decide_way,
  output logic                             decide_new_line,
  output logic [PENDING_ENTRIES-1:0]       decide_older,

  // flag on a push
  output logic                             flag,
  output logic [ENTRY_BITS-1:0]            flag_entry,
  output logic                             flag_refill,
  output logic [5:0]                       flag_tag,

  // victim entries
  output logic                             victim_allocate,
  output logic [1:0]                       victim_allocate_index,
  output logic [33:0]                      victim_allocate_line,
  output logic [1:0]                       victim_allocate_way,
  output logic                             victim_allocate_answer,
  output logic                             victim_allocate_refill,
  output logic [5:0]                       victim_allocate_tag,
  output logic                             victim_convert,
  output logic [1:0]                       victim_convert_index,
  output logic                             victim_convert_refill,
  output logic [5:0]                       victim_convert_tag,
  output logic [3:0]                       victim_cancel,
  output logic [3:0]                       victim_hold,

  // line taken from the tags
  output logic                             invalidate,
  output logic [5:0]                       invalidate_set,
  output logic [1:0]                       invalidate_way,

  // response order
  input  logic                             token_space,
  output logic                             token_victim,
  output logic                             token_miss,
  output logic [1:0]                       token_victim_index,
  output logic                             token_refill,
  output logic [5:0]                       token_tag,
  output logic [33:0]                      token_line
);

  // lookup contexts, one per slot parity
  logic [1:0]            context_busy;
  logic [1:0]            context_ready;
  logic [1:0]            context_stale;
  logic [1:0][5:0]       context_set;
  logic [1:0][3:0]       context_match;
  logic [1:0][3:0][27:0] context_tags;

  logic head_context;
  logic issue_head;
  logic issue_next;
  logic examine;
  logic stale_replay;
  logic replay;
  logic done;

  // first decision cycle registers
  logic                       decision_active;
  logic                       decision_push;
  logic                       decision_refill;
  logic [33:0]                decision_line;
  logic [5:0]                 decision_tag;
  logic [ENTRY_BITS-1:0]      decision_entry;
  logic [PENDING_ENTRIES-1:0] decision_push_match;
  logic [PENDING_ENTRIES-1:0] decision_newest;
  logic                       decision_newest_pending;
  logic                       decision_newest_flagged;
  logic [1:0]                 decision_newest_way;
  logic [3:0]                 decision_victim_match;
  logic [3:0]                 decision_unbegun;
  logic [3:0]                 decision_victim_free;
  logic [3:0]                 decision_pinned;
  logic [3:0]                 decision_valid;
  logic [3:0]                 decision_loaded;
  logic [5:0]                 decision_age;
  logic [3:0]                 decision_tag_hit;
  logic                       decision_token_space;

  logic [PENDING_ENTRIES-1:0] newest_now;
  logic [1:0]                 newest_way_now;
  logic [3:0]                 candidates;
  logic [3:0]                 invalid_candidates;
  logic [3:0]                 loaded_candidates;
  logic [1:0]                 chosen_way;
  logic                       evict;
  logic [1:0]                 free_victim;
  logic [3:0]                 cancellable;
  logic                       flag_allowed;
  logic [PENDING_ENTRIES-1:0] commit_entries;

  // lowest set bit of four
  function automatic logic [1:0] lowest(input logic [3:0] bits);
    logic [1:0] index;
    index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (bits[i]) index = 2'(i);
    end
    return index;
  endfunction

  // least recently used among the candidates
  function automatic logic [1:0] least_recent(input logic [3:0] bits, input logic [5:0] age);
    logic [3:0] oldest;
    logic [3:0][3:0] older;
    int pair;
    pair = 0;
    older = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        older[i][j] = age[pair];
        older[j][i] = !age[pair];
        pair++;
      end
    end
    for (int i = 0; i < 4; i++) begin
      oldest[i] = bits[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && bits[j] && !older[i][j]) oldest[i] = 1'b0;
      end
    end
    if (oldest == 4'b0000) return lowest(bits);
    return lowest(oldest);
  endfunction

  // index of a one-hot entry vector
  function automatic logic [ENTRY_BITS-1:0] encode(input logic [PENDING_ENTRIES-1:0] bits);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      if (bits[e]) index = index | ENTRY_BITS'(e);
    end
    return index;
  endfunction

  // Issue the head's tag read first, then the next message's.
  assign head_context = head_parity;
  assign issue_head = head_valid && !context_busy[head_context];
  assign issue_next = next_valid && !context_busy[!head_context];
  assign lookup_request = issue_head || issue_next;
  assign lookup_line = issue_head ? head_line : next_line;
  assign lookup_context = issue_head ? head_context : !head_context;

  // The tags are a snapshot taken at the read, so a new line written into the
  // same set before the decision sends the lookup back to read them again.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      context_busy <= 2'b00;
      context_ready <= 2'b00;
      context_stale <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (context_busy[c] && access_write && access_new_line && access_set == context_set[c]) begin
          context_stale[c] <= 1'b1;
        end
        if (result_lookup && result_context == 1'(c)) begin
          context_ready[c] <= 1'b1;
        end
        if ((done || replay) && head_context == 1'(c)) begin
          context_busy[c] <= 1'b0;
          context_ready[c] <= 1'b0;
        end
        if (lookup_grant && lookup_context == 1'(c)) begin
          context_busy[c] <= 1'b1;
          context_ready[c] <= 1'b0;
          context_stale[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 2; c++) begin
      if (lookup_grant && lookup_context == 1'(c)) begin
        context_set[c] <= lookup_line[5:0];
      end
      if (result_lookup && result_context == 1'(c)) begin
        context_match[c] <= result_tag_match;
        context_tags[c] <= result_tags;
      end
    end
  end

  // Examine the head one cycle and decide the next, so every decision sees the
  // state the previous one left.
  assign examine = !decision_active && head_valid && context_ready[head_context] && !context_stale[head_context];
  assign stale_replay = head_valid && context_ready[head_context] && context_stale[head_context];

  assign newest_now = lookup_push_match & push_newest;

  always_comb begin
    newest_way_now = 2'd0;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      if (newest_now[e]) newest_way_now = newest_way_now | push_way[e];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      decision_active <= 1'b0;
    end else begin
      decision_active <= examine;
    end
  end

  always_ff @(posedge core_clk) begin
    if (examine) begin
      decision_push <= head_push;
      decision_refill <= head_refill;
      decision_line <= head_line;
      decision_tag <= head_tag;
      decision_entry <= head_entry;
      decision_push_match <= lookup_push_match;
      decision_newest <= newest_now;
      decision_newest_pending <= |(newest_now & push_pending);
      decision_newest_flagged <= |(newest_now & push_flag);
      decision_newest_way <= newest_way_now;
      decision_victim_match <= lookup_victim_match;
      decision_unbegun <= lookup_victim_match & ~victim_answer & ~victim_sending;
      decision_victim_free <= victim_free;
      decision_pinned <= lookup_pinned_ways;
      decision_valid <= lookup_valid_ways;
      decision_loaded <= lookup_loaded_ways;
      decision_age <= lookup_age;
      decision_tag_hit <= context_match[head_context] & lookup_valid_ways & ~lookup_pinned_ways;
      decision_token_space <= token_space;
    end
  end

  // Take an invalid way first, then the oldest loaded way, then the oldest way.
  assign candidates = ~decision_pinned;
  assign invalid_candidates = candidates & ~decision_valid;
  assign loaded_candidates = candidates & decision_loaded;

  always_comb begin
    if (invalid_candidates != 4'b0000) begin
      chosen_way = lowest(invalid_candidates);
    end else if (loaded_candidates != 4'b0000) begin
      chosen_way = least_recent(loaded_candidates, decision_age);
    end else begin
      chosen_way = least_recent(candidates, decision_age);
    end
  end

  assign evict = invalid_candidates == 4'b0000;
  assign free_victim = lowest(decision_victim_free);
  assign cancellable = decision_unbegun & ~victim_sending;
  assign commit_entries = access_write ? (PENDING_ENTRIES'(1) << access_entry) : '0;
  assign flag_allowed = |(decision_newest & push_pending & ~push_flag & ~commit_entries);

  // decision
  always_comb begin
    done = 1'b0;
    replay = 1'b0;
    decide = 1'b0;
    decide_way = chosen_way;
    decide_new_line = 1'b0;
    flag = 1'b0;
    victim_allocate = 1'b0;
    victim_allocate_answer = 1'b0;
    victim_allocate_way = chosen_way;
    victim_allocate_line = {context_tags[head_context][chosen_way], decision_line[5:0]};
    victim_convert = 1'b0;
    victim_cancel = 4'b0000;
    invalidate = 1'b0;
    invalidate_way = lowest(decision_tag_hit);
    token_victim = 1'b0;
    token_miss = 1'b0;
    if (!decision_active) begin
      replay = stale_replay;
    end else if (context_stale[head_context]) begin
      replay = 1'b1;
    end else if (decision_push) begin
      if (decision_newest_pending) begin
        // in place behind an older push to the line
        decide = 1'b1;
        decide_way = decision_newest_way;
      end else if (decision_tag_hit != 4'b0000) begin
        // in place over the stashed line
        decide = 1'b1;
        decide_way = lowest(decision_tag_hit);
      end else if (candidates != 4'b0000 && (!evict || (decision_victim_free != 4'b0000 && decision_token_space))) begin
        // new line, cancelling a writeback of it that has not begun
        decide = 1'b1;
        decide_new_line = 1'b1;
        victim_cancel = cancellable;
        if (evict) begin
          // the evicted line leaves the stash at this decision
          victim_allocate = 1'b1;
          token_victim = 1'b1;
          invalidate = 1'b1;
          invalidate_way = chosen_way;
        end
      end
      done = decide;
    end else if (decision_newest != '0) begin
      // The flag reserves the answer's place in the response order, which it
      // takes at the push's write. A second snoop or notice waits for that
      // write and then answers miss behind the first answer.
      if (decision_newest_pending && !decision_newest_flagged) begin
        if (flag_allowed && decision_token_space) begin
          flag = 1'b1;
          done = 1'b1;
        end
      end else if (!decision_newest_pending && decision_token_space) begin
        token_miss = 1'b1;
        done = 1'b1;
      end
    end else if (cancellable != 4'b0000) begin
      // the unsent writeback becomes the answer
      victim_convert = 1'b1;
      done = 1'b1;
    end else if (decision_victim_match != 4'b0000) begin
      if (decision_token_space) begin
        token_miss = 1'b1;
        done = 1'b1;
      end
    end else if (decision_tag_hit != 4'b0000) begin
      if (decision_victim_free != 4'b0000 && decision_token_space) begin
        victim_allocate = 1'b1;
        victim_allocate_answer = 1'b1;
        victim_allocate_way = lowest(decision_tag_hit);
        victim_allocate_line = decision_line;
        invalidate = 1'b1;
        token_victim = 1'b1;
        done = 1'b1;
      end
    end else if (decision_token_space) begin
      token_miss = 1'b1;
      done = 1'b1;
    end
  end

  assign pop = done;
  assign decide_entry = decision_entry;
  assign decide_older = decision_push_match;
  assign flag_entry = encode(decision_newest);
  assign flag_refill = decision_refill;
  assign flag_tag = decision_tag;
  assign victim_allocate_index = free_victim;
  assign victim_allocate_refill = decision_refill;
  assign victim_allocate_tag = decision_tag;
  assign victim_convert_index = lowest(cancellable);
  assign victim_convert_refill = decision_refill;
  assign victim_convert_tag = decision_tag;
  assign victim_hold = decision_active ? decision_victim_match : 4'b0000;
  assign invalidate_set = decision_line[5:0];
  assign token_victim_index = free_victim;
  assign token_refill = decision_refill;
  assign token_tag = decision_tag;
  assign token_line = decision_line;

endmodule
