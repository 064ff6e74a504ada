// Tag SRAMs and line state
module psb_tag_array (
  input  logic              core_clk,
  input  logic              core_rst_n,

  // tag SRAM pins
  input  logic [3:0]        tag_enable,
  input  logic [3:0]        tag_write,
  input  logic [5:0]        tag_index,
  input  logic [27:0]       tag_data,
  output logic [3:0][27:0]  result_tags,

  // valid bits for the load in the access stage
  input  logic [5:0]        load_set,
  output logic [3:0]        load_valid_ways,

  // state of the set under lookup
  input  logic [5:0]        lookup_set,
  output logic [3:0]        lookup_valid_ways,
  output logic [3:0]        lookup_loaded_ways,
  output logic [5:0]        lookup_age,

  // line write
  input  logic              write_commit,
  input  logic [5:0]        write_set,
  input  logic [1:0]        write_way,
  input  logic              write_valid,

  // line taken by a snoop or refill notice
  input  logic              invalidate,
  input  logic [5:0]        invalidate_set,
  input  logic [1:0]        invalidate_way,

  // load hit
  input  logic              hit_update,
  input  logic [5:0]        hit_set,
  input  logic [1:0]        hit_way
);

  logic [27:0] sram_tags [4];
  logic [63:0][3:0] valid;
  logic [63:0][3:0] loaded;
  logic [63:0][5:0] age;

  // one tag SRAM per way
  for (genvar w = 0; w < 4; w++) begin : g_way
    psb_sram_64x28 u_tag (
      .clk   (core_clk),
      .ce    (tag_enable[w]),
      .we    (tag_write[w]),
      .addr  (tag_index),
      .wdata (tag_data),
      .rdata (sram_tags[w])
    );
  end

  // read register
  always_ff @(posedge core_clk) begin
    for (int w = 0; w < 4; w++) begin
      result_tags[w] <= sram_tags[w];
    end
  end

  assign load_valid_ways = valid[load_set];
  assign lookup_valid_ways = valid[lookup_set];
  assign lookup_loaded_ways = loaded[lookup_set];
  assign lookup_age = age[lookup_set];

  // Age is a matrix over the six way pairs; a set bit says the lower way of
  // the pair was used less recently.
  function automatic logic [5:0] refresh(input logic [5:0] matrix, input logic [1:0] way);
    logic [5:0] result;
    int pair;
    result = matrix;
    pair = 0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        if (2'(j) == way) result[pair] = 1'b1;
        if (2'(i) == way) result[pair] = 1'b0;
        pair++;
      end
    end
    return result;
  endfunction

  // Apply a load hit before a write in the same set, so the written line is
  // the most recent and its loaded flag stays clear.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid <= '0;
      loaded <= '0;
      age <= '0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        logic [5:0] next_age;
        next_age = age[s];
        if (hit_update && hit_set == 6'(s)) begin
          loaded[s][hit_way] <= 1'b1;
          next_age = refresh(next_age, hit_way);
        end
        if (write_commit && write_set == 6'(s)) begin
          valid[s][write_way] <= write_valid;
          loaded[s][write_way] <= 1'b0;
          next_age = refresh(next_age, write_way);
        end
        if (invalidate && invalidate_set == 6'(s)) begin
          valid[s][invalidate_way] <= 1'b0;
        end
        age[s] <= next_age;
      end
    end
  end

endmodule
