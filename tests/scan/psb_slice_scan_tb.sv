// Scan shift testbench of the slice netlist

module psb_slice_scan_tb;

  logic core_clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Shift clock at 100 MHz
  always #5 core_clk = ~core_clk;

  // Shift mode, every other input at 0
  psb_slice dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .psh_valid    (1'b0),
    .psh_kind     (1'b0),
    .psh_beat     (1'b0),
    .psh_addr     ('0),
    .psh_node     ('0),
    .psh_utag     ('0),
    .psh_data     ('0),
    .snp_valid    (1'b0),
    .snp_addr     ('0),
    .snp_id       ('0),
    .rsp_credit   (1'b0),
    .ld_valid     (1'b0),
    .ld_addr      ('0),
    .psh_slot_free  (),
    .psh_entry_free (),
    .rsp_valid    (),
    .rsp_kind     (),
    .rsp_beat     (),
    .rsp_addr     (),
    .rsp_node     (),
    .rsp_snoop_id (),
    .rsp_data     (),
    .dsc_valid    (),
    .dsc_desc     (),
    .evt_ld_hit   (),
    .evt_ld_miss  (),
    .ld_ready     (),
    .ld_rvalid    (),
    .ld_hit       (),
    .ld_data      ()
  );

  psb_scan_checker #(.CHAINS(8)) u_checker (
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
