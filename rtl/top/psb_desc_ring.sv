// Descriptor ring controller
module psb_desc_ring #(
  parameter int PREFETCH = 4
) (
  input  logic        clk,
  input  logic        reset,

  // descriptor posts from the slice
  input  logic        post_valid,
  input  logic [55:0] post_desc,

  // pops at the pop buffer
  input  logic        pop_event,

  // register access
  input  logic        base_write,
  input  logic [6:0]  base_data,
  output logic [7:0]  ring_count,
  output logic [6:0]  ring_base,
  output logic        overflow,

  // credit return of a dropped post
  output logic        return_valid,
  output logic [5:0]  return_producer,

  // prefetch into the pop buffer
  output logic        fill_valid,
  output logic [62:0] fill_desc
);

  localparam int DEPTH = 128;
  localparam int BUFFER_BITS = $clog2(PREFETCH + 1);

  // capture posts
  logic        post_held;
  logic [55:0] post_held_desc;

  always_ff @(posedge clk) begin
    if (reset) begin
      post_held <= 1'b0;
    end else begin
      post_held <= post_valid;
    end
    post_held_desc <= post_desc;
  end

  // track pointers and occupancy
  logic [6:0]             write_pointer;
  logic [6:0]             read_pointer;
  logic [7:0]             stored;
  logic [BUFFER_BITS-1:0] buffered;
  logic [7:0]             total;
  logic                   accept;
  logic                   fetch;

  assign accept = post_held && total != 8'(DEPTH);
  assign fetch = stored != 8'd0 && buffered != BUFFER_BITS'(PREFETCH);
  assign ring_count = total;

  // A base moves the pointers once nothing is stored, buffered or being written.
  logic       base_pending;
  logic       rebase;
  logic [6:0] rebase_value;

  assign rebase = (base_write || base_pending) && total == 8'd0 && !post_held;
  assign rebase_value = base_write ? base_data : ring_base;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      buffered <= '0;
      total <= '0;
      ring_base <= '0;
      base_pending <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (rebase) begin
        write_pointer <= rebase_value;
        read_pointer <= rebase_value;
      end else begin
        write_pointer <= write_pointer + 7'(accept);
        read_pointer <= read_pointer + 7'(fetch);
      end
      if (base_write) begin
        ring_base <= base_data;
      end
      base_pending <= (base_write || base_pending) && !rebase;
      stored <= stored + 8'(accept) - 8'(fetch);
      buffered <= buffered + BUFFER_BITS'(fetch) - BUFFER_BITS'(pop_event);
      total <= total + 8'(accept) - 8'(pop_event);
      overflow <= post_held && !accept;
    end
    return_producer <= post_held_desc[39:34];
  end

  assign return_valid = overflow;

  // store descriptors
  logic [63:0] read_data;

  psb_regfile_128x64 u_sram (
    .clk   (clk),
    .ren   (fetch),
    .raddr (read_pointer),
    .rdata (read_data),
    .wen   (accept),
    .waddr (write_pointer),
    .wdata ({1'b1, write_pointer, post_held_desc})
  );

  // register the prefetch beside the SRAM
  logic fetched;
  logic marker_unused;

  assign marker_unused = read_data[63];

  always_ff @(posedge clk) begin
    if (reset) begin
      fetched <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      fetched <= fetch;
      fill_valid <= fetched;
    end
    if (fetched) begin
      fill_desc <= read_data[62:0];
    end
  end

  // The checks below judge the state only once a reset has acted on it, since the
  // registers start unknown. They wait for five reset cycles in a row, more than the
  // reset synchronizer's stages can show from their first values. These registers
  // exist for the checks alone.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (reset) begin
      if (reset_cycles != 3'd7) begin
        reset_cycles <= reset_cycles + 3'd1;
      end
      if (reset_cycles >= 3'd4) begin
        checks_armed <= 1'b1;
      end
    end else begin
      reset_cycles <= 3'd0;
    end
  end

  // check the occupancy
  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (total <= 8'(DEPTH));
      assert (!(pop_event && buffered == '0));
      assert (total == stored + 8'(buffered));
    end
  end

endmodule
