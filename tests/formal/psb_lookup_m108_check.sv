// Bounded check: the victim match branch of the lookup control (slice mutant 108)
//
// This is a bounded model check to the depth set in lookup_m108_bounded.sby, not a
// proof.
//
// One whole slice, with the tag SRAMs replaced by a model that keeps the words of
// one watched set, chosen freely at the start and then held, and returns free words
// for every other set. The data SRAMs return zero and the clock gates pass the clock,
// since only line data sits behind them. Every pin is free, except for the rules of
// the channel that the top keeps. The claims are checked for the watched set, so a
// trace may take any set.
//
// Claim: whenever the decision reaches the victim match branch (a snoop or refill
// notice whose line has no newest push pending or held, and no writeback of it left
// to convert) with a victim entry of its line live, decision_tag_hit is zero. There
// the mutant falls through to the tag hit branch, and with no tag hit the two reach
// the same token_miss under the same decision_token_space. With PSB_FORMAL_CLAIM, the
// check takes this claim and the invariant that the argument for the mutant rests on.
// Without a define, it takes the facts that an induction would need beside them. With
// PSB_FORMAL_BAD, it claims instead that the branch is never reached with a victim
// entry live, and must find a trace that reaches it.
module psb_lookup_m108_check (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic [5:0]   watched_set,
  input logic         psh_valid,
  input logic         psh_kind,
  input logic         psh_beat,
  input logic [33:0]  psh_addr,
  input logic         snp_valid,
  input logic [33:0]  snp_addr,
  input logic [2:0]   snp_id,
  input logic         rsp_credit,
  input logic         ld_valid,
  input logic [39:0]  ld_addr
);

  logic [7:0]   scan_out;
  logic         psh_slot_free;
  logic         psh_entry_free;
  logic         rsp_valid;
  logic [2:0]   rsp_kind;
  logic         rsp_beat;
  logic [33:0]  rsp_addr;
  logic [5:0]   rsp_node;
  logic [2:0]   rsp_snoop_id;
  logic [255:0] rsp_data;
  logic         dsc_valid;
  logic [55:0]  dsc_desc;
  logic         evt_ld_hit;
  logic         evt_ld_miss;
  logic         ld_ready;
  logic         ld_rvalid;
  logic         ld_hit;
  logic [127:0] ld_data;

  psb_slice u_slice (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .psh_valid      (psh_valid),
    .psh_kind       (psh_kind),
    .psh_beat       (psh_beat),
    .psh_addr       (psh_addr),
    .psh_node       (6'd0),
    .psh_utag       (16'd0),
    .psh_data       (256'd0),
    .snp_valid      (snp_valid),
    .snp_addr       (snp_addr),
    .snp_id         (snp_id),
    .psh_slot_free  (psh_slot_free),
    .psh_entry_free (psh_entry_free),
    .rsp_valid      (rsp_valid),
    .rsp_kind       (rsp_kind),
    .rsp_beat       (rsp_beat),
    .rsp_addr       (rsp_addr),
    .rsp_node       (rsp_node),
    .rsp_snoop_id   (rsp_snoop_id),
    .rsp_data       (rsp_data),
    .rsp_credit     (rsp_credit),
    .dsc_valid      (dsc_valid),
    .dsc_desc       (dsc_desc),
    .evt_ld_hit     (evt_ld_hit),
    .evt_ld_miss    (evt_ld_miss),
    .ld_valid       (ld_valid),
    .ld_ready       (ld_ready),
    .ld_addr        (ld_addr),
    .ld_rvalid      (ld_rvalid),
    .ld_hit         (ld_hit),
    .ld_data        (ld_data)
  );

  // first edge in reset, watched set held after it
  logic       reset_seen = 1'b0;
  logic [5:0] watched_hold;
  always_ff @(posedge core_clk) begin
    reset_seen <= 1'b1;
    watched_hold <= watched_set;
  end

  // The top sends pushes, notices and snoops only into a free slot and a push only
  // with a free entry, and never a push and a snoop in one cycle. The ingress asserts
  // the same three rules in every bench run.
  logic arrive;
  logic first_beat;
  assign first_beat = psh_valid && !psh_kind && !psh_beat;
  assign arrive = first_beat || (psh_valid && psh_kind) || snp_valid;

  always_comb begin
    if (!reset_seen) assume (!core_rst_n);
    if (reset_seen) assume (watched_set == watched_hold);
    assume (!(psh_valid && snp_valid));
    assume (!(first_beat && u_slice.u_ingress.next_free == '0));
    assume (!(arrive && u_slice.u_ingress.count == 4'd8));
  end

  // tags and line state of the watched set
  logic [3:0][27:0] watched_tags;
  logic [3:0]       watched_valid;
  assign watched_tags[0] = u_slice.u_tag_array.g_way[0].u_tag.u_macro.watched_word;
  assign watched_tags[1] = u_slice.u_tag_array.g_way[1].u_tag.u_macro.watched_word;
  assign watched_tags[2] = u_slice.u_tag_array.g_way[2].u_tag.u_macro.watched_word;
  assign watched_tags[3] = u_slice.u_tag_array.g_way[3].u_tag.u_macro.watched_word;
  assign watched_valid = u_slice.u_tag_array.valid[watched_set];

  // ways of the watched set pinned by a decided push or an unread victim
  logic [3:0] watched_pinned;
  always_comb begin
    watched_pinned = 4'b0000;
    for (int e = 0; e < 8; e++) begin
      if (u_slice.push_pending[e] && u_slice.push_line[e][5:0] == watched_set) watched_pinned[u_slice.push_way[e]] = 1'b1;
    end
    for (int v = 0; v < 4; v++) begin
      if (u_slice.victim_unread[v] && u_slice.victim_line[v][5:0] == watched_set) watched_pinned[u_slice.victim_way[v]] = 1'b1;
    end
  end

  // victim match branch of the decision
  logic victim_branch;
  assign victim_branch = u_slice.u_lookup_control.decision_active
                      && !u_slice.u_lookup_control.context_stale[u_slice.u_lookup_control.head_context]
                      && !u_slice.u_lookup_control.decision_push
                      && u_slice.u_lookup_control.decision_newest == '0
                      && u_slice.u_lookup_control.cancellable == 4'b0000
                      && u_slice.u_lookup_control.decision_victim_match != 4'b0000
                      && u_slice.u_lookup_control.decision_line[5:0] == watched_set;

`ifdef PSB_FORMAL_BAD
  always_comb begin
    if (reset_seen) assert (!victim_branch);
  end
`elsif PSB_FORMAL_CLAIM
  always_comb begin
    if (reset_seen) begin
      // the mutant's difference
      if (victim_branch) assert (u_slice.u_lookup_control.decision_tag_hit == 4'b0000);

      // A line that a live victim entry holds, and that no push has cancelled, is
      // valid only in a pinned way of its set.
      for (int v = 0; v < 4; v++) begin
        for (int w = 0; w < 4; w++) begin
          if (!u_slice.victim_free[v] && !u_slice.victim_cancelled[v] && u_slice.victim_line[v][5:0] == watched_set
              && watched_valid[w] && watched_tags[w] == u_slice.victim_line[v][33:6]) assert (watched_pinned[w]);
        end
      end

      // no line valid in two ways of the set
      for (int w = 0; w < 4; w++) begin
        for (int x = w + 1; x < 4; x++) begin
          if (watched_valid[w] && watched_valid[x]) assert (watched_tags[w] != watched_tags[x]);
        end
      end
    end
  end
`else
  // supporting invariants, entry states
  localparam logic [1:0] PUSH_FREE = 2'd0;
  localparam logic [1:0] PUSH_FILL = 2'd1;
  localparam logic [1:0] PUSH_PENDING = 2'd2;
  localparam logic [1:0] PUSH_HELD = 2'd3;
  localparam logic [2:0] VICTIM_FREE = 3'd0;
  localparam logic [2:0] VICTIM_WAIT = 3'd1;
  localparam logic [2:0] VICTIM_READING = 3'd2;
  localparam logic [2:0] VICTIM_READY = 3'd3;
  localparam logic [2:0] VICTIM_SENDING = 3'd4;

  // state of the slice
  wire [3:0] channel_count = u_slice.u_ingress.count;
  wire [2:0] channel_read = u_slice.u_ingress.read_pointer;
  wire [2:0] channel_write = u_slice.u_ingress.write_pointer;
  wire [3:0] queue_count = u_slice.u_write_queue.count;
  wire [2:0] queue_read = u_slice.u_write_queue.read_pointer;
  wire [2:0] queue_write = u_slice.u_write_queue.write_pointer;
  wire [7:0][1:0] push_state = u_slice.u_pending_table.push_state;
  wire [3:0][2:0] victim_state = u_slice.u_pending_table.victim_state;
  wire [7:0][33:0] push_line = u_slice.push_line;
  wire [7:0][1:0] push_way = u_slice.push_way;
  wire [7:0] push_new_line = u_slice.push_new_line;
  wire [7:0] push_newest = u_slice.push_newest;
  wire [3:0][33:0] victim_line = u_slice.victim_line;
  wire [3:0][1:0] victim_way = u_slice.victim_way;
  wire [3:0] victim_cancelled = u_slice.victim_cancelled;
  wire [1:0] context_busy = u_slice.u_lookup_control.context_busy;
  wire [1:0] context_ready = u_slice.u_lookup_control.context_ready;
  wire [1:0] context_stale = u_slice.u_lookup_control.context_stale;
  wire head_context = u_slice.u_lookup_control.head_context;

  logic [7:0] pending;
  logic [7:0] held;
  logic [3:0] victim_live;
  logic [3:0] victim_unread;
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      pending[e] = push_state[e] == PUSH_PENDING;
      held[e] = push_state[e] == PUSH_HELD;
    end
    for (int v = 0; v < 4; v++) begin
      victim_live[v] = victim_state[v] != VICTIM_FREE;
      victim_unread[v] = victim_state[v] == VICTIM_WAIT || victim_state[v] == VICTIM_READING;
    end
  end

  // Number each decided push by its place in the write order, 0 in the access stage
  // and 1 on from the head of the write queue. Others get 15.
  logic [7:0][3:0] write_order;
  logic [7:0] queued;
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      write_order[e] = 4'd15;
      queued[e] = 1'b0;
      if (u_slice.u_arbiter.access_write && u_slice.u_arbiter.access_entry == 3'(e)) write_order[e] = 4'd0;
      for (int i = 0; i < 8; i++) begin
        if (4'(i) < queue_count && u_slice.u_write_queue.order[3'(queue_read + 3'(i))] == 3'(e)) begin
          write_order[e] = 4'(i + 1);
          queued[e] = 1'b1;
        end
      end
    end
  end

  // message and line of each lookup context
  logic [1:0][33:0] context_line;
  logic [1:0] context_message;
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (channel_read[0] == 1'(c)) begin
        context_line[c] = u_slice.u_ingress.slot_line[channel_read];
        context_message[c] = channel_count >= 4'd1;
      end else begin
        context_line[c] = u_slice.u_ingress.slot_line[3'(channel_read + 3'd1)];
        context_message[c] = channel_count >= 4'd2;
      end
    end
  end

  wire access_load = u_slice.u_arbiter.access_load;
  wire access_lookup = u_slice.u_arbiter.access_lookup;
  wire access_write = u_slice.u_arbiter.access_write;
  wire access_read = u_slice.u_arbiter.access_read;
  wire [33:0] access_line = u_slice.u_arbiter.access_line;
  wire [1:0] access_way = u_slice.u_arbiter.access_way;
  wire [2:0] access_entry = u_slice.u_arbiter.access_entry;
  wire return_lookup = u_slice.u_arbiter.return_lookup;
  wire return_read = u_slice.u_arbiter.return_read;
  wire return_load = u_slice.u_arbiter.return_load;
  wire [33:0] return_line = u_slice.u_arbiter.return_line;
  wire [1:0] return_index = u_slice.u_arbiter.return_index;
  wire result_lookup = u_slice.u_arbiter.result_lookup;
  wire result_read = u_slice.u_arbiter.result_read;
  wire result_load = u_slice.u_arbiter.result_load;
  wire [33:0] result_line = u_slice.u_arbiter.result_line;
  wire [1:0] result_index = u_slice.u_arbiter.result_index;
  wire [3:0][27:0] sram_tags;
  assign sram_tags[0] = u_slice.u_tag_array.sram_tags[0];
  assign sram_tags[1] = u_slice.u_tag_array.sram_tags[1];
  assign sram_tags[2] = u_slice.u_tag_array.sram_tags[2];
  assign sram_tags[3] = u_slice.u_tag_array.sram_tags[3];
  wire [3:0][27:0] result_tags = u_slice.u_tag_array.result_tags;
  wire decision_active = u_slice.u_lookup_control.decision_active;
  wire [33:0] decision_line = u_slice.u_lookup_control.decision_line;

  always_comb begin
    if (reset_seen) begin
      // channel slots
      assert (channel_count <= 4'd8);
      assert (channel_write == 3'(channel_read + 3'(channel_count)));
      assert (((u_slice.u_ingress.next_free & (u_slice.u_ingress.next_free - 1)) == 0));
      assert ((u_slice.u_ingress.next_free & ~u_slice.push_free) == '0);
      for (int i = 0; i < 8; i++) begin
        if (4'(i) < channel_count && u_slice.u_ingress.slot_push[3'(channel_read + 3'(i))]) begin
          assert (push_state[u_slice.u_ingress.slot_entry[3'(channel_read + 3'(i))]] == PUSH_FILL);
          assert (push_line[u_slice.u_ingress.slot_entry[3'(channel_read + 3'(i))]] == u_slice.u_ingress.slot_line[3'(channel_read + 3'(i))]);
          for (int j = i + 1; j < 8; j++) begin
            if (4'(j) < channel_count && u_slice.u_ingress.slot_push[3'(channel_read + 3'(j))])
              assert (u_slice.u_ingress.slot_entry[3'(channel_read + 3'(i))] != u_slice.u_ingress.slot_entry[3'(channel_read + 3'(j))]);
          end
        end
      end

      // arbiter stages
      assert (32'(access_load) + 32'(access_lookup) + 32'(access_write) + 32'(access_read) <= 1);
      assert (32'(return_load) + 32'(return_lookup) + 32'(return_read) <= 1);
      assert (32'(result_load) + 32'(result_lookup) + 32'(result_read) <= 1);
      assert (u_slice.u_arbiter.tag_write == (access_write ? (4'b0001 << access_way) : 4'b0000));
      assert (u_slice.u_arbiter.tag_enable == ({4{access_load || access_lookup}} | u_slice.u_arbiter.tag_write));
      if (access_load || access_lookup || access_write) assert (u_slice.u_arbiter.tag_index == access_line[5:0]);
      if (access_lookup) assert (access_entry[2:1] == 2'b00);

      // lookup contexts
      for (int c = 0; c < 2; c++) begin
        if (context_busy[c]) assert (context_message[c]);
        if (context_ready[c]) assert (context_busy[c]);
        if (access_lookup && access_entry[0] == 1'(c)) begin
          assert (context_busy[c] && !context_ready[c] && access_line == context_line[c] && u_slice.u_lookup_control.context_set[c] == access_line[5:0]);
        end
        if (return_lookup && return_index[0] == 1'(c)) begin
          assert (context_busy[c] && !context_ready[c] && return_line == context_line[c] && u_slice.u_lookup_control.context_set[c] == return_line[5:0]);
          assert (!(access_lookup && access_entry[0] == 1'(c)));
        end
        if (result_lookup && result_index[0] == 1'(c)) begin
          assert (context_busy[c] && !context_ready[c] && result_line == context_line[c] && u_slice.u_lookup_control.context_set[c] == result_line[5:0]);
          assert (!(access_lookup && access_entry[0] == 1'(c)) && !(return_lookup && return_index[0] == 1'(c)));
          if (result_line[5:0] == watched_set && !context_stale[c]) assert (result_tags == watched_tags);
        end
        if (context_ready[c]) begin
          assert (u_slice.u_lookup_control.context_set[c] == context_line[c][5:0]);
          for (int w = 0; w < 4; w++) begin
            assert (u_slice.u_lookup_control.context_match[c][w] == (u_slice.u_lookup_control.context_tags[c][w] == context_line[c][33:6]));
          end
          if (!context_stale[c] && context_line[c][5:0] == watched_set) assert (u_slice.u_lookup_control.context_tags[c] == watched_tags);
        end
      end
      if (return_lookup && return_line[5:0] == watched_set) assert (sram_tags == watched_tags);

      // decision stage
      if (decision_active) begin
        assert (channel_count >= 4'd1 && context_busy[head_context] && context_ready[head_context]);
        assert (decision_line == u_slice.head_line);
        assert (u_slice.u_lookup_control.decision_push == u_slice.head_push);
        assert (u_slice.u_lookup_control.decision_entry == u_slice.head_entry);
        assert (u_slice.u_lookup_control.decision_tag_hit == (u_slice.u_lookup_control.context_match[head_context] & u_slice.u_lookup_control.decision_valid & ~u_slice.u_lookup_control.decision_pinned));
        assert ((u_slice.u_lookup_control.decision_victim_free & ~u_slice.victim_free) == 4'b0000);
        assert (u_slice.u_lookup_control.decision_newest == (u_slice.u_lookup_control.decision_push_match & push_newest));
        for (int e = 0; e < 8; e++) begin
          if (u_slice.u_lookup_control.decision_push_match[e]) assert (push_line[e] == decision_line);
          if ((pending[e] || held[e]) && push_line[e] == decision_line) assert (u_slice.u_lookup_control.decision_push_match[e]);
          if (pending[e] && push_line[e] == decision_line) begin
            assert (u_slice.u_lookup_control.decision_newest_pending);
            assert (push_way[e] == u_slice.u_lookup_control.decision_newest_way);
          end
          if (u_slice.u_lookup_control.decision_newest[e]) assert (push_way[e] == u_slice.u_lookup_control.decision_newest_way);
        end
        if (u_slice.u_lookup_control.decision_newest_pending) assert (u_slice.u_lookup_control.decision_newest != '0);
        if (decision_line[5:0] == watched_set) begin
          assert ((watched_pinned & ~u_slice.u_lookup_control.decision_pinned) == 4'b0000);
          for (int w = 0; w < 4; w++) begin
            if (!u_slice.u_lookup_control.decision_pinned[w]) assert (watched_valid[w] == u_slice.u_lookup_control.decision_valid[w]);
          end
          if (u_slice.u_lookup_control.decision_newest_pending) begin
            assert (watched_tags[u_slice.u_lookup_control.decision_newest_way] == decision_line[33:6]
                    || (pending & u_slice.u_lookup_control.decision_push_match) != '0);
          end
        end
      end

      // write queue
      assert (queue_count <= 4'd8);
      assert (queue_write == 3'(queue_read + 3'(queue_count)));
      for (int e = 0; e < 8; e++) begin
        if (pending[e]) assert (queued[e] != (u_slice.u_arbiter.access_write && u_slice.u_arbiter.access_entry == 3'(e)));
        else assert (!queued[e] && !(access_write && access_entry == 3'(e)));
      end
      for (int i = 0; i < 8; i++) begin
        for (int j = i + 1; j < 8; j++) begin
          if (4'(j) < queue_count) assert (u_slice.u_write_queue.order[3'(queue_read + 3'(i))] != u_slice.u_write_queue.order[3'(queue_read + 3'(j))]);
        end
      end
      if (u_slice.u_write_queue.write_request) begin
        assert (queue_count != '0);
        assert (u_slice.u_write_queue.write_entry == u_slice.u_write_queue.order[queue_read]);
        assert (u_slice.u_write_queue.write_line == push_line[u_slice.u_write_queue.write_entry]);
        assert (u_slice.u_write_queue.write_way == push_way[u_slice.u_write_queue.write_entry]);
        assert (u_slice.u_write_queue.write_new_line == push_new_line[u_slice.u_write_queue.write_entry]);
      end
      if (access_write) begin
        assert (access_line == push_line[access_entry] && access_way == push_way[access_entry] && u_slice.u_arbiter.access_new_line == push_new_line[access_entry]);
      end

      // victim reads and egress
      if (u_slice.u_pending_table.read_request) begin
        assert (victim_state[u_slice.u_pending_table.read_victim] == VICTIM_WAIT);
        assert (u_slice.u_pending_table.read_set == victim_line[u_slice.u_pending_table.read_victim][5:0]);
        assert (u_slice.u_pending_table.read_way == victim_way[u_slice.u_pending_table.read_victim]);
      end
      if (access_read) assert (victim_state[access_entry[1:0]] == VICTIM_READING && access_entry[2] == 1'b0);
      if (return_read) assert (victim_state[return_index] == VICTIM_READING);
      if (result_read) assert (victim_state[result_index] == VICTIM_READING);
      if (access_read && return_read) assert (access_entry[1:0] != return_index);
      if (access_read && result_read) assert (access_entry[1:0] != result_index);
      if (return_read && result_read) assert (return_index != result_index);
      for (int v = 0; v < 4; v++) begin
        if (victim_state[v] == VICTIM_READING) assert ((access_read && access_entry[1:0] == 2'(v)) || (return_read && return_index == 2'(v)) || (result_read && result_index == 2'(v)));
        assert (victim_state[v] <= VICTIM_SENDING);
      end
      if (u_slice.u_egress.second_beat) begin
        assert (((u_slice.u_egress.second_victim & (u_slice.u_egress.second_victim - 1)) == 0) && ((u_slice.u_egress.second_push & (u_slice.u_egress.second_push - 1)) == 0));
        for (int v = 0; v < 4; v++) if (u_slice.u_egress.second_victim[v]) assert (victim_state[v] == VICTIM_SENDING);
        for (int e = 0; e < 8; e++) if (u_slice.u_egress.second_push[e]) assert (held[e]);
      end

      // pushes of every set
      for (int e = 0; e < 8; e++) begin
        logic newest_pending;
        newest_pending = 1'b0;
        for (int f = 0; f < 8; f++) begin
          if (pending[e] && pending[f] && push_line[f] == push_line[e] && push_newest[f]) newest_pending = 1'b1;
          if (f != e && pending[f] && pending[e] && push_line[f] == push_line[e]) assert (push_way[f] == push_way[e]);
          if (f != e && pending[f] && pending[e] && push_line[f] == push_line[e] && push_newest[e]) assert (write_order[f] < write_order[e]);
          if (f != e && (pending[f] || held[f]) && (pending[e] || held[e]) && push_line[f] == push_line[e]) assert (!(push_newest[e] && push_newest[f]));
        end
        if (pending[e]) assert (newest_pending);
      end

      // pushes of the watched set
      for (int e = 0; e < 8; e++) begin
        if (pending[e] && push_line[e][5:0] == watched_set) begin
          logic newest_here;
          logic new_line_here;
          newest_here = 1'b0;
          new_line_here = 1'b0;
          for (int f = 0; f < 8; f++) begin
            if (pending[f] && push_line[f] == push_line[e] && push_newest[f]) newest_here = 1'b1;
            if (pending[f] && push_line[f][5:0] == watched_set && push_way[f] == push_way[e] && push_new_line[f]) new_line_here = 1'b1;
            if (f != e && pending[f] && push_line[f][5:0] == watched_set && push_way[f] == push_way[e]) assert (push_line[f] == push_line[e]);
            if (f != e && pending[f] && push_line[f][5:0] == watched_set && push_way[f] == push_way[e] && push_new_line[e]) assert (!push_new_line[f] && write_order[e] < write_order[f]);
          end
          if (!push_new_line[e]) assert (watched_tags[push_way[e]] == push_line[e][33:6] || new_line_here);
          for (int w = 0; w < 4; w++) begin
            if (2'(w) != push_way[e] && watched_valid[w] && watched_tags[w] == push_line[e][33:6]) begin
              logic older_push;
              older_push = 1'b0;
              for (int f = 0; f < 8; f++) begin
                if (pending[f] && push_line[f][5:0] == watched_set && push_way[f] == 2'(w) && write_order[f] < write_order[e]) older_push = 1'b1;
              end
              assert (older_push);
            end
          end
        end
      end
      if (access_write && access_line[5:0] == watched_set && !u_slice.u_arbiter.access_new_line) assert (watched_tags[access_way] == access_line[33:6]);

      // victim entries of the watched set
      for (int v = 0; v < 4; v++) begin
        if (victim_unread[v] && victim_line[v][5:0] == watched_set) begin
          logic evicting_push;
          evicting_push = 1'b0;
          for (int f = 0; f < 8; f++) begin
            if (pending[f] && push_line[f][5:0] == watched_set && push_way[f] == victim_way[v]) evicting_push = 1'b1;
          end
          assert (evicting_push || !watched_valid[victim_way[v]]);
        end
        if (u_slice.u_write_queue.write_request && u_slice.u_write_queue.write_line[5:0] == watched_set) begin
          assert (!(victim_live[v] && !victim_cancelled[v] && victim_line[v] == u_slice.u_write_queue.write_line));
          assert (!(victim_unread[v] && victim_line[v][5:0] == watched_set && victim_way[v] == u_slice.u_write_queue.write_way));
        end
        if (access_write && access_line[5:0] == watched_set) begin
          assert (!(victim_live[v] && !victim_cancelled[v] && victim_line[v] == access_line));
          assert (!(victim_unread[v] && victim_line[v][5:0] == watched_set && victim_way[v] == access_way));
        end
      end
    end
  end
`endif

endmodule
