// Equivalence harness: the load pipe against top mutant 7
//
// The SRAM arbiter and the load pipe of one slice, connected as in psb_slice, with
// every other input free, and beside them the mutant load pipe that
// make_load_pipe_mutant.py writes (bit 0 of access_way stuck at 0 in the shift that
// sets return_killed_ways). The mutant sees the same inputs, and the arbiter's
// outputs driven by the RTL's load pipe. Both load pipes start from the same state,
// and the first edge is a reset edge; after it the reset is free. The claim: every
// output of the mutant equals the RTL's in every cycle after that edge. While that
// holds, the mutant's own loop through the arbiter would carry the same values, so
// the mutant in its slice behaves as the RTL. The bad task reads the variant that
// drops the term's guard, which the load port shows.
module psb_load_pipe_m7_check (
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

  logic m7_ld_ready;
  logic m7_ld_rvalid;
  logic m7_ld_hit;
  logic [127:0] m7_ld_data;
  logic m7_evt_ld_hit;
  logic m7_evt_ld_miss;
  logic m7_request_valid;
  logic [33:0] m7_request_line;
  logic [1:0] m7_request_chunk;
  logic [3:0] m7_result_tag_match;
  logic m7_hit_update;
  logic [5:0] m7_hit_set;
  logic [1:0] m7_hit_way;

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

  psb_load_pipe_m7 u_mutant (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ld_valid           (ld_valid),
    .ld_ready           (m7_ld_ready),
    .ld_addr            (ld_addr),
    .ld_rvalid          (m7_ld_rvalid),
    .ld_hit             (m7_ld_hit),
    .ld_data            (m7_ld_data),
    .evt_ld_hit         (m7_evt_ld_hit),
    .evt_ld_miss        (m7_evt_ld_miss),
    .access_waiting     (access_waiting),
    .request_valid      (m7_request_valid),
    .request_line       (m7_request_line),
    .request_chunk      (m7_request_chunk),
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
    .result_tag_match   (m7_result_tag_match),
    .hit_update         (m7_hit_update),
    .hit_set            (m7_hit_set),
    .hit_way            (m7_hit_way)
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
    if (!reset_seen) begin
      assume (!core_rst_n);
      assume (u_load_pipe.ready_next == u_mutant.ready_next);
      assume (u_load_pipe.request_valid == u_mutant.request_valid);
      assume (u_load_pipe.request_line == u_mutant.request_line);
      assume (u_load_pipe.request_chunk == u_mutant.request_chunk);
      assume (u_load_pipe.return_entry_match == u_mutant.return_entry_match);
      assume (u_load_pipe.return_valid_ways == u_mutant.return_valid_ways);
      assume (u_load_pipe.return_killed_ways == u_mutant.return_killed_ways);
      assume (u_load_pipe.result_entry_match == u_mutant.result_entry_match);
      assume (u_load_pipe.result_valid_ways == u_mutant.result_valid_ways);
      assume (u_load_pipe.result_killed_ways == u_mutant.result_killed_ways);
      assume (u_load_pipe.ld_rvalid == u_mutant.ld_rvalid);
      assume (u_load_pipe.ld_hit == u_mutant.ld_hit);
      assume (u_load_pipe.evt_ld_hit == u_mutant.evt_ld_hit);
      assume (u_load_pipe.evt_ld_miss == u_mutant.evt_ld_miss);
      assume (u_load_pipe.ld_data == u_mutant.ld_data);
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (m7_ld_ready == ld_ready);
      assert (m7_ld_rvalid == ld_rvalid);
      assert (m7_ld_hit == ld_hit);
      assert (m7_ld_data == ld_data);
      assert (m7_evt_ld_hit == evt_ld_hit);
      assert (m7_evt_ld_miss == evt_ld_miss);
      assert (m7_request_valid == request_valid);
      assert (m7_request_line == request_line);
      assert (m7_request_chunk == request_chunk);
      assert (m7_result_tag_match == result_tag_match);
      assert (m7_hit_update == hit_update);
      assert (m7_hit_set == hit_set);
      assert (m7_hit_way == hit_way);
    end
  end

endmodule
