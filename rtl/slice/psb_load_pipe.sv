// Load hit pipeline
module psb_load_pipe (
  input  logic              core_clk,
  input  logic              core_rst_n,

  // load port
  input  logic              ld_valid,
  output logic              ld_ready,
  input  logic [39:0]       ld_addr,
  output logic              ld_rvalid,
  output logic              ld_hit,
  output logic [127:0]      ld_data,
  output logic              evt_ld_hit,
  output logic              evt_ld_miss,

  // request register toward the arbiter
  input  logic              access_waiting,
  output logic              request_valid,
  output logic [33:0]       request_line,
  output logic [1:0]        request_chunk,

  // access stage
  input  logic              access_write,
  input  logic [5:0]        access_set,
  input  logic [1:0]        access_way,
  input  logic              access_entry_match,
  input  logic [3:0]        access_valid_ways,

  // return stage
  input  logic [5:0]        return_set,

  // result stage
  input  logic              result_load,
  input  logic [33:0]       result_line,
  input  logic [1:0]        result_way,
  input  logic [3:0][27:0]  result_tags,
  input  logic [3:0][127:0] result_data,
  output logic [3:0]        result_tag_match,

  // loaded flag and age update
  output logic              hit_update,
  output logic [5:0]        hit_set,
  output logic [1:0]        hit_way
);

  logic       return_entry_match;
  logic [3:0] return_valid_ways;
  logic [3:0] return_killed_ways;
  logic       result_entry_match;
  logic [3:0] result_valid_ways;
  logic [3:0] result_killed_ways;
  logic [3:0] hit_ways;
  logic [3:0] select_sram;
  logic       hit;
  logic [127:0] hit_data;
  logic [3:0] written_now;
  logic       ready_next;

  // Lower ld_ready every other cycle while another access waits, so each
  // waiting access finds a slot with no load in the request register.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready_next <= 1'b0;
    end else begin
      ready_next <= !(access_waiting && ready_next);
    end
  end

  // Drop ld_ready in the first reset cycle too, because a load taken at that
  // edge would be lost with the rest of the pipeline.
  assign ld_ready = ready_next && core_rst_n;

  // request register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= ld_valid && ld_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ld_valid && ld_ready) begin
      request_line <= ld_addr[39:6];
      request_chunk <= ld_addr[5:4];
    end
  end

  // Sample entry matches and valid bits in the cycle the SRAMs are read, so a
  // load sees one consistent state.
  always_ff @(posedge core_clk) begin
    return_entry_match <= access_entry_match;
    return_valid_ways <= access_valid_ways;
    if (access_write && access_set == return_set) begin
      return_killed_ways <= 4'b0001 << access_way;
    end else begin
      return_killed_ways <= 4'b0000;
    end
    result_entry_match <= return_entry_match;
    result_valid_ways <= return_valid_ways;
    result_killed_ways <= return_killed_ways;
  end

  // compare the four ways
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      result_tag_match[w] = result_tags[w] == result_line[33:6];
    end
  end

  assign hit_ways = result_tag_match & result_valid_ways & {4{!result_entry_match}};
  assign hit = |hit_ways;

  // select the way from the rotated SRAMs
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      select_sram[j] = hit_ways[j[1:0] - result_way];
    end
  end

  always_comb begin
    hit_data = '0;
    for (int j = 0; j < 4; j++) begin
      hit_data = hit_data | (result_data[j] & {128{select_sram[j]}});
    end
  end

  // output register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ld_rvalid <= 1'b0;
      ld_hit <= 1'b0;
      evt_ld_hit <= 1'b0;
      evt_ld_miss <= 1'b0;
    end else begin
      ld_rvalid <= result_load;
      ld_hit <= result_load && hit;
      evt_ld_hit <= result_load && hit;
      evt_ld_miss <= result_load && !hit;
    end
  end

  // Zero the data outside a hit, which also clears it during reset.
  always_ff @(posedge core_clk) begin
    ld_data <= hit_data & {128{result_load}};
  end

  // A write to the hit way after the SRAM read leaves its loaded flag clear.
  always_comb begin
    written_now = 4'b0000;
    if (access_write && access_set == result_line[5:0]) begin
      written_now = 4'b0001 << access_way;
    end
  end

  assign hit_update = result_load && hit && !(|(hit_ways & (result_killed_ways | written_now)));
  assign hit_set = result_line[5:0];

  always_comb begin
    hit_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (hit_ways[w]) hit_way = 2'(w);
    end
  end

endmodule
