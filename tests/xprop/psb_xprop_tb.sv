// Control outputs after reset, four-state netlist testbench

module psb_xprop_tb;

  realtime core_half = 0.5555ns;
  realtime ring_half = 2.5ns;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic test_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;
  string test;
  int checked;
  int unknown;
  bit checking;

  // Control outputs
  logic mesh_in_ready;
  logic mesh_out_valid;
  logic snoop_ready;
  logic [3:0] ld_ready;
  logic [3:0] ld_rvalid;
  logic [3:0] ld_hit;
  logic [3:0] pop_valid;
  logic ring_in_ready;
  logic ring_out_valid;

  always #(core_half) core_clk = ~core_clk;
  always #(ring_half) ring_clk = ~ring_clk;

  // Idle ports: no requests, every ready high
  psb_top dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mesh_in_valid   (1'b0),
    .mesh_in_flit    ('0),
    .mesh_in_side    ('0),
    .mesh_in_ready   (mesh_in_ready),
    .mesh_out_ready  (1'b1),
    .mesh_out_valid  (mesh_out_valid),
    .mesh_out_flit   (),
    .mesh_out_side   (),
    .snoop_valid     (1'b0),
    .snoop_addr      ('0),
    .snoop_ready     (snoop_ready),
    .cons0_ld_valid  (1'b0),
    .cons0_ld_addr   ('0),
    .cons0_ld_ready  (ld_ready[0]),
    .cons0_ld_rvalid (ld_rvalid[0]),
    .cons0_ld_hit    (ld_hit[0]),
    .cons0_ld_data   (),
    .cons0_pop_ready (1'b1),
    .cons0_pop_valid (pop_valid[0]),
    .cons0_pop_desc  (),
    .cons1_ld_valid  (1'b0),
    .cons1_ld_addr   ('0),
    .cons1_ld_ready  (ld_ready[1]),
    .cons1_ld_rvalid (ld_rvalid[1]),
    .cons1_ld_hit    (ld_hit[1]),
    .cons1_ld_data   (),
    .cons1_pop_ready (1'b1),
    .cons1_pop_valid (pop_valid[1]),
    .cons1_pop_desc  (),
    .cons2_ld_valid  (1'b0),
    .cons2_ld_addr   ('0),
    .cons2_ld_ready  (ld_ready[2]),
    .cons2_ld_rvalid (ld_rvalid[2]),
    .cons2_ld_hit    (ld_hit[2]),
    .cons2_ld_data   (),
    .cons2_pop_ready (1'b1),
    .cons2_pop_valid (pop_valid[2]),
    .cons2_pop_desc  (),
    .cons3_ld_valid  (1'b0),
    .cons3_ld_addr   ('0),
    .cons3_ld_ready  (ld_ready[3]),
    .cons3_ld_rvalid (ld_rvalid[3]),
    .cons3_ld_hit    (ld_hit[3]),
    .cons3_ld_data   (),
    .cons3_pop_ready (1'b1),
    .cons3_pop_valid (pop_valid[3]),
    .cons3_pop_desc  (),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0),
    .ring_in_ready   (ring_in_ready),
    .ring_out_ready  (1'b1),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   ()
  );

  // Check every control output at each falling core_clk edge
  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      check_known("mesh_in_ready", mesh_in_ready);
      check_known("mesh_out_valid", mesh_out_valid);
      check_known("snoop_ready", snoop_ready);
      check_known("ring_in_ready", ring_in_ready);
      check_known("ring_out_valid", ring_out_valid);
      for (int n = 0; n < 4; n++) begin
        check_known($sformatf("cons%0d_ld_ready", n), ld_ready[n]);
        check_known($sformatf("cons%0d_ld_rvalid", n), ld_rvalid[n]);
        check_known($sformatf("cons%0d_ld_hit", n), ld_hit[n]);
        check_known($sformatf("cons%0d_pop_valid", n), pop_valid[n]);
      end
    end
  end

  task automatic check_known(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown < 10) $display("xprop: %0s is %b at %t", name, value, $realtime);
      unknown++;
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Hold both resets with both clocks running, then release them and idle
  // Outputs are checked from the last quarter of the reset on, once both
  // synchronizers and the slices' reset stage have passed it.
  task automatic reset_and_idle(int reset_cycles, int idle_cycles);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_cycles(reset_cycles * 3 / 4);
    checking = 1;
    core_cycles(reset_cycles - reset_cycles * 3 / 4);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("xprop: resets released at %t", $realtime);
    core_cycles(idle_cycles);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test)) test = "reset";
    checking = 0;
    checked = 0;
    unknown = 0;
    scan_in = '0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    case (test)
      "reset": begin
        $display("xprop: functional start, both resets for 64 cycles, 400 idle cycles");
        scan_en = 1'b0;
        test_mode = 1'b0;
        reset_and_idle(64, 400);
      end

      // Load every chain in shift mode, then leave it with both resets asserted
      "shift_exit": begin
        $display("xprop: shift 3,700 cycles at 10 ns, leave shift under both resets, 400 idle cycles");
        scan_en = 1'b1;
        test_mode = 1'b1;
        core_half = 5ns;
        ring_half = 5ns;
        for (int t = 0; t < 3700; t++) begin
          @(negedge core_clk);
          scan_in = {$urandom, $urandom};
        end
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        core_cycles(4);
        scan_en = 1'b0;
        core_cycles(2);
        test_mode = 1'b0;
        core_cycles(2);
        core_half = 0.5555ns;
        ring_half = 2.5ns;
        $display("xprop: shift mode left at %t", $realtime);
        reset_and_idle(64, 400);
      end

      // A start without any reset, which must leave outputs unknown
      "no_reset": begin
        $display("xprop: functional start without a reset, 400 idle cycles");
        scan_en = 1'b0;
        test_mode = 1'b0;
        checking = 1;
        core_cycles(464);
      end

      default: $fatal(1, "xprop: no test named %0s", test);
    endcase

    if (checked == 0) begin
      $display("XPROP FAIL: no cycle was checked");
      $fatal(1, "xprop failed");
    end else if (unknown != 0) begin
      $display("XPROP FAIL: %0d unknown control outputs in %0d cycles", unknown, checked);
      $fatal(1, "xprop failed");
    end else begin
      $display("XPROP PASS: 21 control outputs known in %0d cycles", checked);
      $finish;
    end
  end

  // Stop a run that hangs
  initial begin
    #100us;
    $fatal(1, "xprop: watchdog, the run did not end");
  end

endmodule
