// Property harness: a ready lookup context belongs to a message in the channel
//
// The ingress, the SRAM arbiter and the lookup control of one slice at its real
// size, connected as in psb_slice. The pending table, tag array, load pipe, write
// queue and egress are cut, and their outputs are free inputs here with no
// assumption on them. The claim: in every cycle after the first reset edge, a
// ready context at head_parity implies head_valid. Slice mutant 1 sets head_valid
// to 1 in examine alone, so its examine equals the RTL's in every reachable state,
// and the two designs never part. With PSB_FORMAL_BAD the channel may take a
// message while full, and the check must find the difference.
module psb_lookup_context_check #(
  parameter int PENDING_ENTRIES = psb_pkg::PENDING_ENTRIES_DEFAULT,
  parameter int ENTRY_BITS = $clog2(PENDING_ENTRIES)
) (
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             test_mode,

  // channel
  input  logic                             psh_valid,
  input  logic                             psh_kind,
  input  logic                             psh_beat,
  input  logic [33:0]                      psh_addr,
  input  logic [5:0]                       psh_node,
  input  logic                             snp_valid,
  input  logic [33:0]                      snp_addr,
  input  logic [2:0]                       snp_id,

  // load pipe and write queue requests
  input  logic                             load_valid,
  input  logic [33:0]                      load_line,
  input  logic [1:0]                       load_chunk,
  input  logic                             write_request,
  input  logic [33:0]                      write_line,
  input  logic [1:0]                       write_way,
  input  logic [ENTRY_BITS-1:0]            write_entry,
  input  logic                             write_new_line,

  // pending table
  input  logic [PENDING_ENTRIES-1:0]       free_entries,
  input  logic                             read_request,
  input  logic [5:0]                       read_set,
  input  logic [1:0]                       read_way,
  input  logic [1:0]                       read_victim,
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

  // tag array and load pipe results
  input  logic [3:0]                       result_tag_match,
  input  logic [3:0][27:0]                 result_tags,
  input  logic [3:0]                       lookup_valid_ways,
  input  logic [3:0]                       lookup_loaded_ways,
  input  logic [5:0]                       lookup_age,

  // egress
  input  logic                             token_space
);

  // channel head
  logic                             psh_slot_free;
  logic                             allocate;
  logic [PENDING_ENTRIES-1:0]       allocate_entries;
  logic [PENDING_ENTRIES-1:0]       fill_low;
  logic [PENDING_ENTRIES-1:0]       fill_high;
  logic                             head_valid;
  logic                             head_parity;
  logic                             head_push;
  logic                             head_refill;
  logic [33:0]                      head_line;
  logic [5:0]                       head_tag;
  logic [ENTRY_BITS-1:0]            head_entry;
  logic                             next_valid;
  logic [33:0]                      next_line;
  logic                             pop;

  // arbiter
  logic                             lookup_request;
  logic [33:0]                      lookup_line;
  logic                             lookup_context;
  logic                             lookup_grant;
  logic                             write_grant;
  logic                             read_grant;
  logic                             access_waiting;
  logic [3:0]                       data_enable;
  logic                             data_write;
  logic [3:0][7:0]                  data_index;
  logic [3:0]                       tag_enable;
  logic [3:0]                       tag_write;
  logic [5:0]                       tag_index;
  logic [27:0]                      tag_data;
  logic                             access_write;
  logic [33:0]                      access_line;
  logic [1:0]                       access_way;
  logic [ENTRY_BITS-1:0]            access_entry;
  logic                             access_new_line;
  logic [5:0]                       return_set;
  logic                             result_load;
  logic                             result_lookup;
  logic                             result_read;
  logic [33:0]                      result_line;
  logic [1:0]                       result_way;
  logic [1:0]                       result_index;

  // decisions
  logic                             decide;
  logic [ENTRY_BITS-1:0]            decide_entry;
  logic [1:0]                       decide_way;
  logic                             decide_new_line;
  logic [PENDING_ENTRIES-1:0]       decide_older;
  logic                             flag;
  logic [ENTRY_BITS-1:0]            flag_entry;
  logic                             flag_refill;
  logic [5:0]                       flag_tag;
  logic                             victim_allocate;
  logic [1:0]                       victim_allocate_index;
  logic [33:0]                      victim_allocate_line;
  logic [1:0]                       victim_allocate_way;
  logic                             victim_allocate_answer;
  logic                             victim_allocate_refill;
  logic [5:0]                       victim_allocate_tag;
  logic                             victim_convert;
  logic [1:0]                       victim_convert_index;
  logic                             victim_convert_refill;
  logic [5:0]                       victim_convert_tag;
  logic [3:0]                       victim_cancel;
  logic [3:0]                       victim_hold;
  logic                             invalidate;
  logic [5:0]                       invalidate_set;
  logic [1:0]                       invalidate_way;
  logic                             token_victim;
  logic                             token_miss;
  logic [1:0]                       token_victim_index;
  logic                             token_refill;
  logic [5:0]                       token_tag;
  logic [33:0]                      token_line;

  psb_slice_ingress #(
    .PENDING_ENTRIES (PENDING_ENTRIES),
    .ENTRY_BITS      (ENTRY_BITS)
  ) u_ingress (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .psh_valid        (psh_valid),
    .psh_kind         (psh_kind),
    .psh_beat         (psh_beat),
    .psh_addr         (psh_addr),
    .psh_node         (psh_node),
    .snp_valid        (snp_valid),
    .snp_addr         (snp_addr),
    .snp_id           (snp_id),
    .psh_slot_free    (psh_slot_free),
    .free_entries     (free_entries),
    .allocate         (allocate),
    .allocate_entries (allocate_entries),
    .fill_low         (fill_low),
    .fill_high        (fill_high),
    .head_valid       (head_valid),
    .head_parity      (head_parity),
    .head_push        (head_push),
    .head_refill      (head_refill),
    .head_line        (head_line),
    .head_tag         (head_tag),
    .head_entry       (head_entry),
    .next_valid       (next_valid),
    .next_line        (next_line),
    .pop              (pop)
  );

  psb_sram_arbiter #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_arbiter (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .load_valid      (load_valid),
    .load_line       (load_line),
    .load_chunk      (load_chunk),
    .lookup_request  (lookup_request),
    .lookup_line     (lookup_line),
    .lookup_context  (lookup_context),
    .lookup_grant    (lookup_grant),
    .write_request   (write_request),
    .write_line      (write_line),
    .write_way       (write_way),
    .write_entry     (write_entry),
    .write_new_line  (write_new_line),
    .write_grant     (write_grant),
    .read_request    (read_request),
    .read_set        (read_set),
    .read_way        (read_way),
    .read_victim     (read_victim),
    .read_grant      (read_grant),
    .access_waiting  (access_waiting),
    .data_enable     (data_enable),
    .data_write      (data_write),
    .data_index      (data_index),
    .tag_enable      (tag_enable),
    .tag_write       (tag_write),
    .tag_index       (tag_index),
    .tag_data        (tag_data),
    .access_write    (access_write),
    .access_line     (access_line),
    .access_way      (access_way),
    .access_entry    (access_entry),
    .access_new_line (access_new_line),
    .return_set      (return_set),
    .result_load     (result_load),
    .result_lookup   (result_lookup),
    .result_read     (result_read),
    .result_line     (result_line),
    .result_way      (result_way),
    .result_index    (result_index)
  );

  psb_lookup_control #(
    .PENDING_ENTRIES (PENDING_ENTRIES),
    .ENTRY_BITS      (ENTRY_BITS)
  ) u_lookup_control (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .head_valid             (head_valid),
    .head_parity            (head_parity),
    .head_push              (head_push),
    .head_refill            (head_refill),
    .head_line              (head_line),
    .head_tag               (head_tag),
    .head_entry             (head_entry),
    .next_valid             (next_valid),
    .next_line              (next_line),
    .pop                    (pop),
    .lookup_request         (lookup_request),
    .lookup_line            (lookup_line),
    .lookup_context         (lookup_context),
    .lookup_grant           (lookup_grant),
    .access_write           (access_write),
    .access_set             (access_line[5:0]),
    .access_entry           (access_entry),
    .access_new_line        (access_new_line),
    .result_lookup          (result_lookup),
    .result_context         (result_index[0]),
    .result_tag_match       (result_tag_match),
    .result_tags            (result_tags),
    .lookup_push_match      (lookup_push_match),
    .lookup_victim_match    (lookup_victim_match),
    .lookup_pinned_ways     (lookup_pinned_ways),
    .push_pending           (push_pending),
    .push_newest            (push_newest),
    .push_flag              (push_flag),
    .push_way               (push_way),
    .victim_free            (victim_free),
    .victim_sending         (victim_sending),
    .victim_answer          (victim_answer),
    .lookup_valid_ways      (lookup_valid_ways),
    .lookup_loaded_ways     (lookup_loaded_ways),
    .lookup_age             (lookup_age),
    .decide                 (decide),
    .decide_entry           (decide_entry),
    .decide_way             (decide_way),
    .decide_new_line        (decide_new_line),
    .decide_older           (decide_older),
    .flag                   (flag),
    .flag_entry             (flag_entry),
    .flag_refill            (flag_refill),
    .flag_tag               (flag_tag),
    .victim_allocate        (victim_allocate),
    .victim_allocate_index  (victim_allocate_index),
    .victim_allocate_line   (victim_allocate_line),
    .victim_allocate_way    (victim_allocate_way),
    .victim_allocate_answer (victim_allocate_answer),
    .victim_allocate_refill (victim_allocate_refill),
    .victim_allocate_tag    (victim_allocate_tag),
    .victim_convert         (victim_convert),
    .victim_convert_index   (victim_convert_index),
    .victim_convert_refill  (victim_convert_refill),
    .victim_convert_tag     (victim_convert_tag),
    .victim_cancel          (victim_cancel),
    .victim_hold            (victim_hold),
    .invalidate             (invalidate),
    .invalidate_set         (invalidate_set),
    .invalidate_way         (invalidate_way),
    .token_space            (token_space),
    .token_victim           (token_victim),
    .token_miss             (token_miss),
    .token_victim_index     (token_victim_index),
    .token_refill           (token_refill),
    .token_tag              (token_tag),
    .token_line             (token_line)
  );

  // The first edge is a reset edge; after it the reset is free.
  logic reset_seen = 1'b0;
  always_ff @(posedge core_clk) begin
    reset_seen <= 1'b1;
  end

  always_comb begin
    if (!reset_seen) assume (!core_rst_n);
  end

  // Take no message into a full channel. The top sends to a slice only against a
  // slot credit, and the slice returns one credit per pop (psh_slot_free), so the
  // channel never holds more than its eight slots.
  logic arrive;
  assign arrive = (psh_valid && !psh_kind && !psh_beat) || (psh_valid && psh_kind) || snp_valid;

`ifndef PSB_FORMAL_BAD
  always_comb begin
    if (core_rst_n) assume (!(arrive && u_ingress.count == 4'(psb_pkg::SLOT_COUNT)));
  end
`endif

  // lookup contexts
  logic [1:0] busy;
  logic [1:0] ready;
  logic       head_context;
  logic       other_context;
  logic       mutant_examine;
  assign busy = u_lookup_control.context_busy;
  assign ready = u_lookup_control.context_ready;
  assign head_context = head_parity;
  assign other_context = !head_parity;

  // Form examine as slice mutant 1 has it, with head_valid stuck at 1.
  assign mutant_examine = !u_lookup_control.decision_active && 1'b1
                          && ready[head_context] && !u_lookup_control.context_stale[head_context];

  // claim
  always_comb begin
    if (reset_seen) begin
      assert (!ready[head_context] || head_valid);
      assert (u_lookup_control.examine == mutant_examine);
    end
  end

`ifndef PSB_FORMAL_BAD
  // Hold the strengthening facts that k-induction needs. A context is busy from
  // its grant to the head's decision or replay, the head's context only with a
  // message in the channel and the other one only with two. A lookup in flight in
  // the arbiter belongs to a busy context that is not yet ready, and there is at
  // most one per context.
  always_comb begin
    if (reset_seen) begin
      assert (u_ingress.count <= 4'(psb_pkg::SLOT_COUNT));
      assert (!pop || head_valid);
      for (int c = 0; c < 2; c++) begin
        assert (!ready[c] || busy[c]);
      end
      assert (!busy[head_context] || u_ingress.count >= 4'd1);
      assert (!busy[other_context] || u_ingress.count >= 4'd2);
      assert (!u_lookup_control.decision_active || ready[head_context]);
      if (u_arbiter.access_lookup) begin
        assert (busy[u_arbiter.access_entry[0]] && !ready[u_arbiter.access_entry[0]]);
      end
      if (u_arbiter.return_lookup) begin
        assert (busy[u_arbiter.return_index[0]] && !ready[u_arbiter.return_index[0]]);
      end
      if (u_arbiter.result_lookup) begin
        assert (busy[u_arbiter.result_index[0]] && !ready[u_arbiter.result_index[0]]);
      end
      if (u_arbiter.access_lookup && u_arbiter.return_lookup) begin
        assert (u_arbiter.access_entry[0] != u_arbiter.return_index[0]);
      end
      if (u_arbiter.access_lookup && u_arbiter.result_lookup) begin
        assert (u_arbiter.access_entry[0] != u_arbiter.result_index[0]);
      end
      if (u_arbiter.return_lookup && u_arbiter.result_lookup) begin
        assert (u_arbiter.return_index[0] != u_arbiter.result_index[0]);
      end
    end
  end
`endif

endmodule
