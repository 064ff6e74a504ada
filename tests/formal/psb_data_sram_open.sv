// Data SRAM stand-in for the formal checks
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // Return zero, because no decision of the slice reads line data.
  assign rd_out = '0;

endmodule
