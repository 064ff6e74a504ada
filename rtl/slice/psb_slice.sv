// Stash slice
module psb_slice #(
  parameter int PENDING_ENTRIES = psb_pkg::PENDING_ENTRIES_DEFAULT
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // pushes and refill notices
  input  logic         psh_valid,
  input  logic         psh_kind,
  input  logic         psh_beat,
  input  logic [33:0]  psh_addr,
  input  logic [5:0]   psh_node,
  input  logic [15:0]  psh_utag,
  input  logic [255:0] psh_data,

  // snoops
  input  logic         snp_valid,
  input  logic [33:0]  snp_addr,
  input  logic [2:0]   snp_id,

  // credit returns
  output logic         psh_slot_free,
  output logic         psh_entry_free,

  // responses and victims
  output logic         rsp_valid,
  output logic [2:0]   rsp_kind,
  output logic         rsp_beat,
  output logic [33:0]  rsp_addr,
  output logic [5:0]   rsp_node,
  output logic [2:0]   rsp_snoop_id,
  output logic [255:0] rsp_data,
  input  logic         rsp_credit,

  // descriptor posts
  output logic         dsc_valid,
  output logic [55:0]  dsc_desc,

  // load counter events
  output logic         evt_ld_hit,
  output logic         evt_ld_miss,

  // load port
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [39:0]  ld_addr,
  output logic         ld_rvalid,
  output logic         ld_hit,
  output logic [127:0] ld_data
);

  localparam int ENTRY_BITS = $clog2(PENDING_ENTRIES);

  // channel head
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
  logic                             request_valid;
  logic [33:0]                      request_line;
  logic [1:0]                       request_chunk;
  logic                             lookup_request;
  logic [33:0]                      lookup_line;
  logic                             lookup_context;
  logic                             lookup_grant;
  logic                             write_request;
  logic [33:0]                      write_line;
  logic [1:0]                       write_way;
  logic [ENTRY_BITS-1:0]            write_entry;
  logic                             write_new_line;
  logic [PENDING_ENTRIES-1:0]       write_select;
  logic                             write_grant;
  logic                             read_request;
  logic [5:0]                       read_set;
  logic [1:0]                       read_way;
  logic [1:0]                       read_victim;
  logic                             read_grant;
  logic                             access_waiting;

  // SRAM pins
  logic [3:0]                       data_enable;
  logic                             data_write;
  logic [3:0][7:0]                  data_index;
  logic [3:0]                       tag_enable;
  logic [3:0]                       tag_write;
  logic [5:0]                       tag_index;
  logic [27:0]                      tag_data;

  // pipeline stages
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
  logic [3:0][27:0]                 result_tags;
  logic [3:0][127:0]                result_data;
  logic [3:0]                       result_tag_match;
  logic [511:0]                     read_line;
  logic [511:0]                     write_data;

  // line state
  logic                             load_match;
  logic [3:0]                       load_valid_ways;
  logic [3:0]                       lookup_valid_ways;
  logic [3:0]                       lookup_loaded_ways;
  logic [5:0]                       lookup_age;
  logic                             hit_update;
  logic [5:0]                       hit_set;
  logic [1:0]                       hit_way;
  logic                             commit_flagged;
  logic [55:0]                      commit_descriptor;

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
  logic                             token_space;
  logic                             token_victim;
  logic                             token_miss;
  logic [1:0]                       token_victim_index;
  logic                             token_refill;
  logic [5:0]                       token_tag;
  logic [33:0]                      token_line;

  // entry state
  logic [PENDING_ENTRIES-1:0]       lookup_push_match;
  logic [3:0]                       lookup_victim_match;
  logic [3:0]                       lookup_pinned_ways;
  logic [PENDING_ENTRIES-1:0]       push_free;
  logic [PENDING_ENTRIES-1:0]       push_pending;
  logic [PENDING_ENTRIES-1:0]       push_held;
  logic [PENDING_ENTRIES-1:0]       push_newest;
  logic [PENDING_ENTRIES-1:0]       push_flag;
  logic [PENDING_ENTRIES-1:0]       push_flag_refill;
  logic [PENDING_ENTRIES-1:0][5:0]  push_flag_tag;
  logic [PENDING_ENTRIES-1:0][33:0] push_line;
  logic [PENDING_ENTRIES-1:0][1:0]  push_way;
  logic [PENDING_ENTRIES-1:0]       push_new_line;
  logic [3:0]                       victim_free;
  logic [3:0]                       victim_unread;
  logic [3:0]                       victim_ready;
  logic [3:0]                       victim_sending;
  logic [3:0]                       victim_answer;
  logic [3:0]                       victim_refill;
  logic [3:0]                       victim_cancelled;
  logic [3:0][33:0]                 victim_line;
  logic [3:0][1:0]                  victim_way;
  logic [3:0][5:0]                  victim_tag;

  // egress
  logic [3:0]                       victim_begin;
  logic [3:0]                       victim_done;
  logic [3:0]                       victim_discard;
  logic [PENDING_ENTRIES-1:0]       answer_done;
  logic [3:0]                       select_victim;
  logic [PENDING_ENTRIES-1:0]       select_push;
  logic                             select_high;
  logic [255:0]                     select_data;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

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
    .free_entries     (push_free),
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

  psb_load_pipe u_load_pipe (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ld_valid           (ld_valid),
    .ld_ready           (ld_ready),
    .ld_addr            (ld_addr),
    .ld_rvalid          (ld_rvalid),
    .ld_hit             (ld_hit),
    .ld_data            (ld_data),
    .evt_ld_hit         (evt_ld_hit),
    .evt_ld_miss        (evt_ld_miss),
    .access_waiting     (access_waiting),
    .request_valid      (request_valid),
    .request_line       (request_line),
    .request_chunk      (request_chunk),
    .access_write       (access_write),
    .access_set         (access_line[5:0]),
    .access_way         (access_way),
    .access_entry_match (load_match),
    .access_valid_ways  (load_valid_ways),
    .return_set         (return_set),
    .result_load        (result_load),
    .result_line        (result_line),
    .result_way         (result_way),
    .result_tags        (result_tags),
    .result_data        (result_data),
    .result_tag_match   (result_tag_match),
    .hit_update         (hit_update),
    .hit_set            (hit_set),
    .hit_way            (hit_way)
  );

  psb_sram_arbiter #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_arbiter (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .load_valid      (request_valid),
    .load_line       (request_line),
    .load_chunk      (request_chunk),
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

  psb_tag_array u_tag_array (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .tag_enable         (tag_enable),
    .tag_write          (tag_write),
    .tag_index          (tag_index),
    .tag_data           (tag_data),
    .result_tags        (result_tags),
    .load_set           (access_line[5:0]),
    .load_valid_ways    (load_valid_ways),
    .lookup_set         (head_line[5:0]),
    .lookup_valid_ways  (lookup_valid_ways),
    .lookup_loaded_ways (lookup_loaded_ways),
    .lookup_age         (lookup_age),
    .write_commit       (access_write),
    .write_set          (access_line[5:0]),
    .write_way          (access_way),
    .write_valid        (!commit_flagged),
    .invalidate         (invalidate),
    .invalidate_set     (invalidate_set),
    .invalidate_way     (invalidate_way),
    .hit_update         (hit_update),
    .hit_set            (hit_set),
    .hit_way            (hit_way)
  );

  psb_data_array u_data_array (
    .core_clk    (core_clk),
    .data_enable (data_enable),
    .data_write  (data_write),
    .data_index  (data_index),
    .write_line  (write_data),
    .write_way   (write_way),
    .result_way  (result_way),
    .result_data (result_data),
    .read_line   (read_line)
  );

  psb_pending_table #(
    .PENDING_ENTRIES (PENDING_ENTRIES),
    .ENTRY_BITS      (ENTRY_BITS)
  ) u_pending_table (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .allocate               (allocate),
    .allocate_entries       (allocate_entries),
    .allocate_line          (psh_addr),
    .allocate_node          (psh_node),
    .allocate_user_tag      (psh_utag),
    .fill_low               (fill_low),
    .fill_high              (fill_high),
    .fill_data              (psh_data),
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
    .commit                 (access_write),
    .commit_entry           (access_entry),
    .commit_flagged         (commit_flagged),
    .commit_descriptor      (commit_descriptor),
    .read_request           (read_request),
    .read_set               (read_set),
    .read_way               (read_way),
    .read_victim            (read_victim),
    .read_grant             (read_grant),
    .result_read            (result_read),
    .result_victim          (result_index),
    .read_line              (read_line),
    .victim_begin           (victim_begin),
    .victim_done            (victim_done),
    .victim_discard         (victim_discard),
    .answer_done            (answer_done),
    .select_victim          (select_victim),
    .select_push            (select_push),
    .select_high            (select_high),
    .select_data            (select_data),
    .write_select           (write_select),
    .write_data             (write_data),
    .load_line              (access_line),
    .load_match             (load_match),
    .lookup_line            (head_line),
    .lookup_push_match      (lookup_push_match),
    .lookup_victim_match    (lookup_victim_match),
    .lookup_pinned_ways     (lookup_pinned_ways),
    .push_free              (push_free),
    .push_pending           (push_pending),
    .push_held              (push_held),
    .push_newest            (push_newest),
    .push_flag              (push_flag),
    .push_flag_refill       (push_flag_refill),
    .push_flag_tag          (push_flag_tag),
    .push_line              (push_line),
    .push_way               (push_way),
    .push_new_line          (push_new_line),
    .victim_free            (victim_free),
    .victim_unread          (victim_unread),
    .victim_ready           (victim_ready),
    .victim_sending         (victim_sending),
    .victim_answer          (victim_answer),
    .victim_refill          (victim_refill),
    .victim_cancelled       (victim_cancelled),
    .victim_line            (victim_line),
    .victim_way             (victim_way),
    .victim_tag             (victim_tag),
    .psh_entry_free         (psh_entry_free)
  );

  psb_write_queue #(
    .PENDING_ENTRIES (PENDING_ENTRIES),
    .ENTRY_BITS      (ENTRY_BITS)
  ) u_write_queue (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .decide           (decide),
    .decide_entry     (decide_entry),
    .push_line        (push_line),
    .push_way         (push_way),
    .push_new_line    (push_new_line),
    .push_held        (push_held),
    .victim_free      (victim_free),
    .victim_unread    (victim_unread),
    .victim_cancelled (victim_cancelled),
    .victim_line      (victim_line),
    .victim_way       (victim_way),
    .write_request    (write_request),
    .write_line       (write_line),
    .write_way        (write_way),
    .write_entry      (write_entry),
    .write_new_line   (write_new_line),
    .write_select     (write_select),
    .write_grant      (write_grant),
    .commit           (access_write),
    .commit_entry     (access_entry)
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

  psb_slice_egress #(
    .PENDING_ENTRIES (PENDING_ENTRIES),
    .ENTRY_BITS      (ENTRY_BITS)
  ) u_egress (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .token_victim      (token_victim),
    .token_miss        (token_miss),
    .token_victim_index (token_victim_index),
    .token_refill      (token_refill),
    .token_tag         (token_tag),
    .token_line        (token_line),
    .flag              (flag),
    .token_space       (token_space),
    .victim_ready      (victim_ready),
    .victim_answer     (victim_answer),
    .victim_refill     (victim_refill),
    .victim_cancelled  (victim_cancelled),
    .victim_line       (victim_line),
    .victim_tag        (victim_tag),
    .victim_hold       (victim_hold),
    .victim_begin      (victim_begin),
    .victim_done       (victim_done),
    .victim_discard    (victim_discard),
    .push_held         (push_held),
    .push_flag_refill  (push_flag_refill),
    .push_flag_tag     (push_flag_tag),
    .push_line         (push_line),
    .answer_done       (answer_done),
    .select_victim     (select_victim),
    .select_push       (select_push),
    .select_high       (select_high),
    .select_data       (select_data),
    .rsp_valid         (rsp_valid),
    .rsp_kind          (rsp_kind),
    .rsp_beat          (rsp_beat),
    .rsp_addr          (rsp_addr),
    .rsp_node          (rsp_node),
    .rsp_snoop_id      (rsp_snoop_id),
    .rsp_data          (rsp_data),
    .rsp_credit        (rsp_credit),
    .commit            (access_write),
    .commit_entry      (access_entry),
    .commit_flagged    (commit_flagged),
    .commit_descriptor (commit_descriptor),
    .dsc_valid         (dsc_valid),
    .dsc_desc          (dsc_desc)
  );

endmodule
