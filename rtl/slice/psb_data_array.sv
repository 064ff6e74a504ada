// Data SRAMs
module psb_data_array (
  input  logic              core_clk,

  // data SRAM pins
  input  logic [3:0]        data_enable,
  input  logic              data_write,
  input  logic [3:0][7:0]   data_index,

  // line of the next write and its way
  input  logic [511:0]      write_line,
  input  logic [1:0]        write_way,

  // read register and the line it holds, in chunk order
  input  logic [1:0]        result_way,
  output logic [3:0][127:0] result_data,
  output logic [511:0]      read_line
);

  logic [3:0][127:0] write_data;
  logic [127:0] sram_data [4];

  // Chunk k of way w sits in SRAM (k + w) mod 4, so SRAM j takes chunk (j - w) mod 4.
  always_ff @(posedge core_clk) begin
    for (int j = 0; j < 4; j++) begin
      logic [1:0] chunk;
      chunk = j[1:0] - write_way;
      write_data[j] <= write_line[128 * chunk +: 128];
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_sram
    psb_sram_256x128 u_data (
      .clk   (core_clk),
      .ce    (data_enable[j]),
      .we    (data_write),
      .addr  (data_index[j]),
      .wdata (write_data[j]),
      .rdata (sram_data[j])
    );
  end

  // read register
  always_ff @(posedge core_clk) begin
    for (int j = 0; j < 4; j++) begin
      result_data[j] <= sram_data[j];
    end
  end

  // undo the rotation of a whole-line read
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_line[128 * k +: 128] = result_data[k[1:0] + result_way];
    end
  end

endmodule
