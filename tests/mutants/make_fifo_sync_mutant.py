#!/usr/bin/env python3
"""Write the bisynchronous FIFO with the mutation that the sign-off's draw reports as
top survivor 15: in the ring node's request FIFO, the first stage of the synchronizer
that carries bit 1 of the Gray read pointer to the write side stuck at 1.

Usage: make_fifo_sync_mutant.py RTL_IN SV_OUT

RTL_IN is rtl/top/psb_bisync_fifo.sv. The request FIFO is the only instance with
WIDTH 33, so the copy gives that instance's bit 1 a synchronizer whose first stage is
constant 1, and leaves the response FIFO and every other psb_sync as they are.

Each edit must match exactly once, or the script stops with an error, so a changed
source is never tested by accident.
"""
import sys

INSTANCE = """    psb_sync u_read_to_write (
      .clk (write_clk),
      .d   (read_gray[i]),
      .q   (read_gray_seen[i])
    );
"""

MUTATED = """    if (WIDTH == 33 && i == 1) begin : gen_stuck
      psb_sync_stage1_high u_read_to_write (
        .clk (write_clk),
        .d   (read_gray[i]),
        .q   (read_gray_seen[i])
      );
    end else begin : gen_kept
      psb_sync u_read_to_write (
        .clk (write_clk),
        .d   (read_gray[i]),
        .q   (read_gray_seen[i])
      );
    end
"""

STUCK_SYNC = """
// Two-flop synchronizer with its first stage stuck at 1
module psb_sync_stage1_high (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic unused_d;

  assign stage1 = 1'b1;
  assign unused_d = d;

  always_ff @(posedge clk) begin
    q <= stage1;
  end

endmodule
"""


def edit(text, old, new):
    count = text.count(old)
    if count != 1:
        sys.exit(f"make_fifo_sync_mutant: expected one match, found {count}: {old!r}")
    return text.replace(old, new)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    text = open(source).read()
    text = edit(text, "module psb_bisync_fifo #(", "module psb_bisync_fifo #(")
    text = edit(text, INSTANCE, MUTATED)
    open(target, "w").write(text + STUCK_SYNC)
    print(f"make_fifo_sync_mutant: wrote {target}, request FIFO read pointer bit 1 seen as 1 on the write side")


if __name__ == "__main__":
    main()
