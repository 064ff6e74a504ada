// Tag SRAM model for the formal checks
module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] watched_word;

  // Leave the other sets' words undriven, so that the tools read a free value from
  // every instance in every cycle. Only the watched set holds what was written.
  logic [27:0] free_word;

  // read old data, write replaces the word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= addr_in == psb_lookup_m108_check.watched_set ? watched_word : free_word;
      if (we_in && addr_in == psb_lookup_m108_check.watched_set) watched_word <= wd_in;
    end
  end

endmodule
