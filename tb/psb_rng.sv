// Testbench random numbers
class psb_rng;

  bit [63:0] state;

  function new(int unsigned seed);
    state = {32'h9E37_79B9, seed} ^ 64'h2545_F491_4F6C_DD1D;
    if (state == 0) state = 64'h1;
    repeat (4) void'(next());
  endfunction

  // Use xorshift64* so that every simulator draws the same numbers.
  function bit [31:0] next();
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function int range(int count);
    if (count <= 1) return 0;
    return int'(next() % count);
  endfunction

  function bit chance(int percent);
    return range(100) < percent;
  endfunction

  // Draw in a fixed order, since operands of one expression may be
  // evaluated in any order.
  function bit [63:0] pair();
    bit [63:0] value;
    value[31:0] = next();
    value[63:32] = next();
    return value;
  endfunction

  function bit [255:0] wide();
    bit [255:0] value;
    for (int i = 0; i < 8; i++) value[32 * i +: 32] = next();
    return value;
  endfunction

endclass
