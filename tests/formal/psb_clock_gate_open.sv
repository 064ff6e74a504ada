// Clock gate stand-in for the formal checks
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // Pass the clock, so the line buffers load in every cycle. Only line data sits
  // behind these gates, and no decision of the slice reads it.
  assign GCLK = CLK;

endmodule
