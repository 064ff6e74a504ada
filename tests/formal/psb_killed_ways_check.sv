// Property harness: the load pipe's killed-ways term is zero whenever it is read
//
// The SRAM arbiter and the load pipe of one slice, connected as in psb_slice, with
// every other input free. The claim: in every cycle after the first reset edge in
// which result_load is high, the load pipe's result_killed_ways is zero. Since
// hit_update is the only reader of result_killed_ways and is gated by result_load,
// the term never changes hit_update, and a change to the value of return_killed_ways
// or result_killed_ways alone cannot be seen at any port.
module psb_killed_ways_check (
  input logic              core_clk,
  input logic              core_rst_n,
  input logic              ld_valid,
  input logic [39:0]       ld_addr,
  input logic              lookup_request,
  input logic [33:0]       lookup_line,
  input logic              lookup_context,
  input logic              write_request,
  input logic [33:0]       write_line,
  input logic [1:0]        write_way,
  input logic [3:0]        write_entry,
  input logic              write_new_line,
  input logic              read_request,
  input logic [5:0]        read_set,
  input logic [1:0]        read_way,
  input logic [1:0]        read_victim,
  input logic              load_match,
  input logic [3:0]        load_valid_ways,
  input logic [3:0][27:0]  result_tags,
  input logic [3:0][127:0] result_data
);

  logic              ld_ready;
  logic              ld_rvalid;
  logic              ld_hit;
  logic [127:0]      ld_data;
  logic              evt_ld_hit;
  logic              evt_ld_miss;
  logic              access_waiting;
  logic              request_valid;
  logic [33:0]       request_line;
  logic [1:0]        request_chunk;
  logic              access_write;
  logic [33:0]       access_line;
  logic [1:0]        access_way;
  logic [3:0]        access_entry;
  logic              access_new_line;
  logic [5:0]        return_set;
  logic              result_load;
  logic              result_lookup;
  logic              result_read;
  logic [33:0]       result_line;
  logic [1:0]        result_way;
  logic [1:0]        result_index;
  logic [3:0]        result_tag_match;
  logic              hit_update;
  logic [5:0]        hit_set;
  logic [1:0]        hit_way;
  logic              lookup_grant;
  logic              write_grant;
  logic              read_grant;
  logic [3:0]        data_enable;
  logic              data_write;
  logic [3:0][7:0]   data_index;
  logic [3:0]        tag_enable;
  logic [3:0]        tag_write;
  logic [5:0]        tag_index;
  logic [27:0]       tag_data;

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
    .ENTRY_BITS (4)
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

  // The first edge is a reset edge; after it the reset is free.
  logic reset_seen = 1'b0;
  always_ff @(posedge core_clk) begin
    reset_seen <= 1'b1;
  end

  always_comb begin
    if (!reset_seen) assume (!core_rst_n);
  end

`ifdef PSB_FORMAL_BAD
  // Bad claim, for the check's self-test: the term is never set at all, three
  // cycles after the first reset edge, when the pipeline holds only what its
  // inputs put there. A write into the set of the return stage sets it.
  logic [1:0] settled = 2'd0;
  always_ff @(posedge core_clk) begin
    if (settled != 2'd3) settled <= settled + 2'd1;
  end
  always_comb begin
    if (settled == 2'd3) assert (u_load_pipe.result_killed_ways == 4'b0000);
  end
`else
  always_comb begin
    if (reset_seen && result_load) assert (u_load_pipe.result_killed_ways == 4'b0000);
  end
`endif

endmodule
