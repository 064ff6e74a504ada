// Scan chain flush checker

module psb_scan_checker #(
  parameter int CHAINS = 8,
  parameter int MAX_CYCLES = 8192,
  parameter int MIN_COMPARED = 128
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] seen [CHAINS];
  int unsigned pattern [CHAINS];
  int cycles;
  int flops;
  int failures;
  int total;

  // Next bit of a chain's pattern, from its own xorshift register
  function automatic logic next_bit(int chain);
    int unsigned state;
    state = pattern[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    pattern[chain] = state;
    return state[0];
  endfunction

  // Shortest delay at which a chain's output repeats its input to the end of the run
  function automatic int find_length(int chain, output logic inverted);
    for (int length = 1; length + MIN_COMPARED <= cycles; length++) begin
      logic flip;
      bit match;
      if ($isunknown(seen[chain][length])) continue;
      flip = seen[chain][length] ^ sent[chain][0];
      match = 1;
      for (int t = length; t < cycles; t++) begin
        if (seen[chain][t] !== (sent[chain][t - length] ^ flip)) begin
          match = 0;
          break;
        end
      end
      if (match) begin
        inverted = flip;
        return length;
      end
    end
    inverted = 0;
    return 0;
  endfunction

  initial begin
    scan_in = '0;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4800;
    if (!$value$plusargs("flops=%d", flops)) flops = -1;
    if (cycles > MAX_CYCLES) cycles = MAX_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0f0f);
    end

    // Shift a pattern through every chain at once
    // Each bit goes in after a falling edge and is taken by the next rising one, so a
    // chain of n flops returns it n falling edges later.
    $display("scan: shifting %0d cycles through %0d chains", cycles, CHAINS);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        sent[chain][t] = next_bit(chain);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][t];
      end
      if (t % 1000 == 999) $display("scan: %0d cycles shifted", t + 1);
    end

    // Compare each chain's output with its input
    failures = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic inverted;
      int length;
      length = find_length(chain, inverted);
      if (length == 0) begin
        $display("scan: chain %0d FAIL, scan_out never repeats scan_in for %0d bits within %0d cycles",
                 chain, MIN_COMPARED, cycles);
        failures++;
      end else begin
        $display("scan: chain %0d, %0d flops, scan_out %0s, %0d bits compared",
                 chain, length, inverted ? "inverted" : "upright", cycles - length);
        total += length;
      end
    end

    // Every flop of the netlist on some chain
    if (flops < 0) begin
      $display("scan: FAIL, no flop count given (+flops=N)");
      failures++;
    end else if (failures == 0 && total != flops) begin
      $display("scan: FAIL, chains hold %0d flops, the netlist has %0d flops", total, flops);
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops", CHAINS, total);
      $finish;
    end else begin
      $display("SCAN FAIL: %0d faults", failures);
      $fatal(1, "scan chains failed");
    end
  end

endmodule
