// Clock gate cells for netlist simulation

// The cell latches its enable while the clock is low and passes the clock while the
// latch holds 1. The kit's Liberty gives no function for these cells, so the cell
// models made from it leave them out.
`define PSB_CLOCK_GATE_CELL(name) \
module name ( \
  input  CLK, \
  input  ENA, \
  input  SE, \
  output GCLK \
); \
  logic enable_latched; \
  always_latch begin \
    if (!CLK) enable_latched = ENA | SE; \
  end \
  assign GCLK = CLK & enable_latched; \
endmodule

// Every size in both threshold flavours
`PSB_CLOCK_GATE_CELL(ICGx1_ASAP7_75t_L)
`PSB_CLOCK_GATE_CELL(ICGx2_ASAP7_75t_L)
`PSB_CLOCK_GATE_CELL(ICGx2p67DC_ASAP7_75t_L)
`PSB_CLOCK_GATE_CELL(ICGx3_ASAP7_75t_L)
`PSB_CLOCK_GATE_CELL(ICGx4_ASAP7_75t_L)
`PSB_CLOCK_GATE_CELL(ICGx4DC_ASAP7_75t_L)
`PSB_CLOCK_GATE_CELL(ICGx5_ASAP7_75t_L)
`PSB_CLOCK_GATE_CELL(ICGx5p33DC_ASAP7_75t_L)
`PSB_CLOCK_GATE_CELL(ICGx6p67DC_ASAP7_75t_L)
`PSB_CLOCK_GATE_CELL(ICGx8DC_ASAP7_75t_L)
`PSB_CLOCK_GATE_CELL(ICGx1_ASAP7_75t_SL)
`PSB_CLOCK_GATE_CELL(ICGx2_ASAP7_75t_SL)
`PSB_CLOCK_GATE_CELL(ICGx2p67DC_ASAP7_75t_SL)
`PSB_CLOCK_GATE_CELL(ICGx3_ASAP7_75t_SL)
`PSB_CLOCK_GATE_CELL(ICGx4_ASAP7_75t_SL)
`PSB_CLOCK_GATE_CELL(ICGx4DC_ASAP7_75t_SL)
`PSB_CLOCK_GATE_CELL(ICGx5_ASAP7_75t_SL)
`PSB_CLOCK_GATE_CELL(ICGx5p33DC_ASAP7_75t_SL)
`PSB_CLOCK_GATE_CELL(ICGx6p67DC_ASAP7_75t_SL)
`PSB_CLOCK_GATE_CELL(ICGx8DC_ASAP7_75t_SL)
