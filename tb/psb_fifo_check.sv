// Bisynchronous FIFO contract
module psb_fifo_check #(
  parameter int WIDTH = 16
) (
  input logic             write_clk,
  input logic             write_clear,
  input logic             write_valid,
  input logic             write_ready,
  input logic [WIDTH-1:0] write_data,
  input logic             read_hold_seen,

  input logic             read_clk,
  input logic             read_clear,
  input logic             read_pop,
  input logic             read_valid,
  input logic [WIDTH-1:0] read_data,
  input logic             read_hold
);

  localparam int DEPTH = 4;
  localparam int SHOWN = 5;

  // Count the words on each side since the last clear, with nonblocking updates like
  // the pointers, so that a count sampled at a coincident edge of the other clock is old.
  int written = 0;
  int taken = 0;
  logic [WIDTH-1:0] words[$];

  // each count as the other side sees it, two edges of that side's clock late
  int taken_seen[2] = '{0, 0};
  int written_seen[2] = '{0, 0};

  // The pointers are unknown until the first clear, which zeroes them on both sides.
  bit write_armed = 0;
  bit read_armed = 0;

  string where;
  int errors = 0;
  int passed = 0;
  int most_held = 0;
  int full_cycles = 0;

  initial where = $sformatf("%m");

  function automatic void report_error(string message);
    errors++;
    if (errors <= SHOWN) $error("%s: %s", where, message);
    if (errors == SHOWN) $display("%s: further errors are counted, not shown", where);
  endfunction

  // check the writer against the read count it has seen
  always @(posedge write_clk) begin
    int held;
    held = written - taken_seen[1];
    if (read_hold_seen === 1'b1) begin
      write_armed = 1;
    end else if (write_armed && write_clear === 1'b0) begin
      if (write_ready !== 1'b1 && held != DEPTH)
        report_error($sformatf("writer refused while the crossed read pointer shows %0d of %0d words held", held, DEPTH));
      if (write_ready !== 1'b1) full_cycles++;
      if (held > most_held) most_held = held;
    end

    // count and keep the words written
    if (read_hold_seen === 1'b1) begin
      written <= 0;
      words.delete();
    end else if (write_armed && write_valid === 1'b1 && write_ready === 1'b1) begin
      written <= written + 1;
      words.push_back(write_data);
    end
    taken_seen[1] <= taken_seen[0];
    taken_seen[0] <= taken;
  end

  // check the reader against the write count it has seen
  always @(posedge read_clk) begin
    if (read_clear === 1'b1 || read_hold === 1'b1) begin
      read_armed = 1;
      taken <= 0;
    end else if (read_armed) begin
      if (read_valid !== 1'b1 && written_seen[1] != taken)
        report_error($sformatf("reader shown empty, the crossed write pointer %0d ahead", written_seen[1] - taken));
      if (read_valid === 1'b1 && written_seen[1] == taken)
        report_error("reader shown a word that has not crossed");
      if (read_valid === 1'b1 && read_pop === 1'b1) begin
        if (words.size() == 0) begin
          report_error("reader took a word that was never written");
        end else begin
          if (read_data !== words[0])
            report_error($sformatf("reader took %h, the oldest word written is %h", read_data, words[0]));
          void'(words.pop_front());
        end
        taken <= taken + 1;
        passed++;
      end
    end
    written_seen[1] <= written_seen[0];
    written_seen[0] <= written;
  end

  final begin
    $display("%m: %0d words passed, at most %0d held, writer refused in %0d cycles, %0d errors",
             passed, most_held, full_cycles, errors);
  end

endmodule

// The check reads the FIFO's own clear handshake, so it is listed in tb/files.f alone and
// stays out of the sign-off's benches, which must not reach inside the design.
bind psb_bisync_fifo psb_fifo_check #(.WIDTH(WIDTH)) u_fifo_check (.*);
