// Scan shift testbench of the top netlist with its four slices

module psb_top_scan_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  // Both clock pins carry the 100 MHz shift clock, in phase
  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  // Shift mode, every other input at 0
  psb_top dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (1'b1),
    .ring_rst_n      (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mesh_in_valid   (1'b0),
    .mesh_in_flit    ('0),
    .mesh_in_side    ('0),
    .mesh_in_ready   (),
    .mesh_out_ready  (1'b0),
    .mesh_out_valid  (),
    .mesh_out_flit   (),
    .mesh_out_side   (),
    .snoop_valid     (1'b0),
    .snoop_addr      ('0),
    .snoop_ready     (),
    .cons0_ld_valid  (1'b0),
    .cons0_ld_addr   ('0),
    .cons0_ld_ready  (),
    .cons0_ld_rvalid (),
    .cons0_ld_hit    (),
    .cons0_ld_data   (),
    .cons0_pop_ready (1'b0),
    .cons0_pop_valid (),
    .cons0_pop_desc  (),
    .cons1_ld_valid  (1'b0),
    .cons1_ld_addr   ('0),
    .cons1_ld_ready  (),
    .cons1_ld_rvalid (),
    .cons1_ld_hit    (),
    .cons1_ld_data   (),
    .cons1_pop_ready (1'b0),
    .cons1_pop_valid (),
    .cons1_pop_desc  (),
    .cons2_ld_valid  (1'b0),
    .cons2_ld_addr   ('0),
    .cons2_ld_ready  (),
    .cons2_ld_rvalid (),
    .cons2_ld_hit    (),
    .cons2_ld_data   (),
    .cons2_pop_ready (1'b0),
    .cons2_pop_valid (),
    .cons2_pop_desc  (),
    .cons3_ld_valid  (1'b0),
    .cons3_ld_addr   ('0),
    .cons3_ld_ready  (),
    .cons3_ld_rvalid (),
    .cons3_ld_hit    (),
    .cons3_ld_data   (),
    .cons3_pop_ready (1'b0),
    .cons3_pop_valid (),
    .cons3_pop_desc  (),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0),
    .ring_in_ready   (),
    .ring_out_ready  (1'b0),
    .ring_out_valid  (),
    .ring_out_data   ()
  );

  psb_scan_checker #(.CHAINS(36)) u_checker (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Stop a run that hangs
  initial begin
    #1ms;
    $fatal(1, "scan: watchdog, the run did not end");
  end

endmodule
