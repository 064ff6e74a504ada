// Bisynchronous FIFO with Gray pointers
module psb_bisync_fifo #(
  parameter int WIDTH = 16
) (
  // write side
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,

  // read side
  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 4;
  localparam int INDEX_BITS = 2;
  localparam int POINTER_BITS = INDEX_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // storage, written in the write clock
  logic [WIDTH-1:0] memory [DEPTH];

  // write side state
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic                    read_hold_seen;
  logic                    write_cleared;

  // read side state
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic                    read_hold;
  logic                    write_cleared_seen;

  // synchronize the Gray pointers
  for (genvar i = 0; i < POINTER_BITS; i++) begin : gen_sync
    psb_sync u_read_to_write (
      .clk (write_clk),
      .d   (read_gray[i]),
      .q   (read_gray_seen[i])
    );

    psb_sync u_write_to_read (
      .clk (read_clk),
      .d   (write_gray[i]),
      .q   (write_gray_seen[i])
    );
  end

  // synchronize the clear handshake
  psb_sync u_hold_to_write (
    .clk (write_clk),
    .d   (read_hold),
    .q   (read_hold_seen)
  );

  psb_sync u_cleared_to_read (
    .clk (read_clk),
    .d   (write_cleared),
    .q   (write_cleared_seen)
  );

  // The writer zeroes its pointer only while it sees the reader hold, so the reader never
  // samples a pointer that jumps back while it reads. The reader holds until it has seen
  // the writer's acknowledge, so the zero has settled in its synchronizers by then.
  logic full;
  logic write_fire;

  assign full = write_gray == {~read_gray_seen[POINTER_BITS-1:POINTER_BITS-2], read_gray_seen[POINTER_BITS-3:0]};
  assign write_ready = !write_clear && !read_hold_seen && !full;
  assign write_fire = write_valid && write_ready;

  always_ff @(posedge write_clk) begin
    write_cleared <= read_hold_seen;
    if (read_hold_seen) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_fire) begin
      write_binary <= write_binary + POINTER_BITS'(1);
      write_gray <= to_gray(write_binary + POINTER_BITS'(1));
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_fire) begin
      memory[write_binary[INDEX_BITS-1:0]] <= write_data;
    end
  end

  // hold the reader in clear until the writer acknowledges
  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_hold <= 1'b1;
    end else if (write_cleared_seen) begin
      read_hold <= 1'b0;
    end
  end

  // read in order
  assign read_valid = !read_clear && !read_hold && read_gray != write_gray_seen;
  assign read_data = memory[read_binary[INDEX_BITS-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear || read_hold) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_pop && read_valid) begin
      read_binary <= read_binary + POINTER_BITS'(1);
      read_gray <= to_gray(read_binary + POINTER_BITS'(1));
    end
  end

endmodule
