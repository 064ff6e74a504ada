// SRAM arbiter wait bound
module psb_arbiter_wait_check (
  input logic core_clk,
  input logic core_rst_n,
  input logic lookup_request,
  input logic lookup_grant,
  input logic write_request,
  input logic write_grant,
  input logic read_request,
  input logic read_grant
);

  // A plusarg can lower the bound, to see the check fail.
  int limit = 8;
  int waited[3];
  int longest[3];
  int grants[3];
  string names[3] = '{"lookup", "write", "read"};
  logic [2:0] requests;
  logic [2:0] granted;

  assign requests = {read_request, write_request, lookup_request};
  assign granted = {read_grant, write_grant, lookup_grant};

  initial begin
    if (!$value$plusargs("arbiter_wait_limit=%d", limit)) limit = 8;
    for (int k = 0; k < 3; k++) begin
      waited[k] = 0;
      longest[k] = 0;
      grants[k] = 0;
    end
  end

  // Count the cycles that each request has waited so far, from the cycle it was raised.
  always @(posedge core_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (core_rst_n !== 1'b1 || requests[k] !== 1'b1) begin
        waited[k] = 0;
      end else if (granted[k] === 1'b1) begin
        grants[k]++;
        if (waited[k] > longest[k]) longest[k] = waited[k];
        waited[k] = 0;
      end else begin
        waited[k]++;
        if (waited[k] == limit + 1)
          $error("%m: %s request waited %0d cycles, more than %0d", names[k], waited[k], limit);
        if (waited[k] > longest[k]) longest[k] = waited[k];
      end
    end
  end

  final begin
    $display("%m: longest wait lookup %0d, write %0d, read %0d cycles (bound %0d) over %0d, %0d and %0d grants",
             longest[0], longest[1], longest[2], limit, grants[0], grants[1], grants[2]);
  end

endmodule

bind psb_sram_arbiter psb_arbiter_wait_check u_wait_check (.*);
