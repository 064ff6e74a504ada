// Pending entry line buffer
module psb_line_buffer (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         enable_low,
  input  logic         enable_high,
  input  logic [255:0] data_low,
  input  logic [255:0] data_high,
  output logic [511:0] line
);

  logic clock_low;
  logic clock_high;
  logic [255:0] line_low;
  logic [255:0] line_high;

  // The test pin follows scan_en, so the chain shifts through every buffer
  // while capture cycles still exercise the functional enables.
  psb_clock_gate u_gate_low (
    .clk         (core_clk),
    .enable      (enable_low),
    .test_enable (scan_en),
    .gated_clk   (clock_low)
  );

  psb_clock_gate u_gate_high (
    .clk         (core_clk),
    .enable      (enable_high),
    .test_enable (scan_en),
    .gated_clk   (clock_high)
  );

  // bytes 0 to 31
  always_ff @(posedge clock_low) begin
    for (int i = 0; i < 256; i++) begin
      line_low[i] <= data_low[i];
    end
  end

  // bytes 32 to 63
  always_ff @(posedge clock_high) begin
    for (int i = 0; i < 256; i++) begin
      line_high[i] <= data_high[i];
    end
  end

  assign line = {line_high, line_low};

endmodule
