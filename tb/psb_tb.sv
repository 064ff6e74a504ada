// Glasgow-PSB top-level testbench
module psb_tb;

  import psb_pkg::*;

  // flit, load and ring records
  typedef struct {
    logic [63:0]  side;
    logic [255:0] data;
    bit           reserved;
    int           consumer;
    int           producer;
    int           pause;
  } mesh_flit_t;

  typedef struct {
    logic [39:0] addr;
    int          outcome;
  } load_request_t;

  typedef struct {
    logic [63:0] beats;
    int          length;
    int          id;
    bit          own;
    bit          check;
    logic [15:0] expected;
    bit          error;
    bit          cut;
    realtime     header_ns;
  } ring_message_t;

  typedef struct {
    int          id;
    logic [7:0]  tag;
    bit          allow_ok;
    bit          allow_error;
    bit          check;
    logic [15:0] expected;
  } ring_expect_t;

  // generator and policy settings
  localparam int GEN_NONE = 0;
  localparam int GEN_OVERWRITE = 1;
  localparam int GEN_NEWLINE = 2;
  localparam int GEN_RANDOM = 3;
  localparam int GEN_STRESS = 4;

  localparam int LOAD_NONE = 0;
  localparam int LOAD_EVERY_OTHER = 1;
  localparam int LOAD_RANDOM = 2;
  localparam int LOAD_EVERY_CYCLE = 3;
  localparam int LOAD_STRESS = 4;
  localparam int LOAD_LINE = 5;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;
  localparam int READY_STALL_AFTER_FIRST = 3;
  localparam int READY_TOGGLE = 4;

  localparam int REGION_FILL = 0;
  localparam int REGION_NEW = 1;
  localparam int REGION_POOL = 2;
  localparam int REGION_CASE = 3;

  localparam int PUSH_KIND = 1;
  localparam int REFILL_KIND = 2;
  localparam int WRITEBACK = 1;
  localparam int SNOOP_DATA = 2;
  localparam int SNOOP_MISS = 3;
  localparam int REFILL_DATA = 4;
  localparam int REFILL_MISS = 5;
  localparam int HIT = 1;
  localparam int MISS = 2;
  localparam int ANY = 0;

  localparam real RING_PERIOD_NS = 5.0;

  // run settings
  real   period_ns;
  string test_name;
  int    seed;
  real   watchdog_ns;

  // clocks, resets and test pins
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire  [35:0] scan_out;

  // mesh and snoop ports
  logic         mesh_in_valid = 1'b0;
  wire          mesh_in_ready;
  logic [255:0] mesh_in_flit = '0;
  logic [63:0]  mesh_in_side = '0;
  wire          mesh_out_valid;
  logic         mesh_out_ready = 1'b0;
  wire  [255:0] mesh_out_flit;
  wire  [63:0]  mesh_out_side;
  logic         snoop_valid = 1'b0;
  wire          snoop_ready;
  logic [39:0]  snoop_addr = '0;

  // consumer ports
  logic [3:0]         ld_valid = '0;
  wire  [3:0]         ld_ready;
  logic [3:0][39:0]   ld_addr = '0;
  wire  [3:0]         ld_rvalid;
  wire  [3:0]         ld_hit;
  wire  [3:0][127:0]  ld_data;
  wire  [3:0]         pop_valid;
  logic [3:0]         pop_ready = '0;
  wire  [3:0][63:0]   pop_desc;

  // register ring ports
  logic        ring_in_valid = 1'b0;
  wire         ring_in_ready;
  logic [15:0] ring_in_data = '0;
  wire         ring_out_valid;
  logic        ring_out_ready = 1'b0;
  wire  [15:0] ring_out_data;

  psb_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .mesh_in_valid    (mesh_in_valid),
    .mesh_in_ready    (mesh_in_ready),
    .mesh_in_flit     (mesh_in_flit),
    .mesh_in_side     (mesh_in_side),
    .mesh_out_valid   (mesh_out_valid),
    .mesh_out_ready   (mesh_out_ready),
    .mesh_out_flit    (mesh_out_flit),
    .mesh_out_side    (mesh_out_side),
    .snoop_valid      (snoop_valid),
    .snoop_ready      (snoop_ready),
    .snoop_addr       (snoop_addr),
    .cons0_ld_valid   (ld_valid[0]),
    .cons0_ld_ready   (ld_ready[0]),
    .cons0_ld_addr    (ld_addr[0]),
    .cons0_ld_rvalid  (ld_rvalid[0]),
    .cons0_ld_hit     (ld_hit[0]),
    .cons0_ld_data    (ld_data[0]),
    .cons0_pop_valid  (pop_valid[0]),
    .cons0_pop_ready  (pop_ready[0]),
    .cons0_pop_desc   (pop_desc[0]),
    .cons1_ld_valid   (ld_valid[1]),
    .cons1_ld_ready   (ld_ready[1]),
    .cons1_ld_addr    (ld_addr[1]),
    .cons1_ld_rvalid  (ld_rvalid[1]),
    .cons1_ld_hit     (ld_hit[1]),
    .cons1_ld_data    (ld_data[1]),
    .cons1_pop_valid  (pop_valid[1]),
    .cons1_pop_ready  (pop_ready[1]),
    .cons1_pop_desc   (pop_desc[1]),
    .cons2_ld_valid   (ld_valid[2]),
    .cons2_ld_ready   (ld_ready[2]),
    .cons2_ld_addr    (ld_addr[2]),
    .cons2_ld_rvalid  (ld_rvalid[2]),
    .cons2_ld_hit     (ld_hit[2]),
    .cons2_ld_data    (ld_data[2]),
    .cons2_pop_valid  (pop_valid[2]),
    .cons2_pop_ready  (pop_ready[2]),
    .cons2_pop_desc   (pop_desc[2]),
    .cons3_ld_valid   (ld_valid[3]),
    .cons3_ld_ready   (ld_ready[3]),
    .cons3_ld_addr    (ld_addr[3]),
    .cons3_ld_rvalid  (ld_rvalid[3]),
    .cons3_ld_hit     (ld_hit[3]),
    .cons3_ld_data    (ld_data[3]),
    .cons3_pop_valid  (pop_valid[3]),
    .cons3_pop_ready  (pop_ready[3]),
    .cons3_pop_desc   (pop_desc[3]),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (ring_out_ready),
    .ring_out_data    (ring_out_data)
  );

  // Each clock domain and the ring traffic thread draw from their own stream,
  // so that runs repeat exactly in every simulator.
  psb_ref_model model;
  psb_rng       rng;
  psb_rng       ring_rng;
  psb_rng       traffic_rng;

  // core-side driver state
  longint        cycle = 0;
  mesh_flit_t    mesh_queue[$];
  bit            mesh_presenting = 0;
  int            mesh_gap_pct = 0;
  int            mesh_generator = GEN_NONE;
  int            next_uid = 1;
  int            reserved[4][64];
  int            producer_pointer[4];
  int            generator_consumer = 0;
  int            overwrite_index[4];
  int            newline_index[4];
  bit [33:0]     pool[4][$];
  bit            junk_inputs = 0;
  int            pushes_accepted = 0;

  bit [33:0]     snoop_queue[$];
  bit            snoop_presenting = 0;
  int            snoop_pct = 0;

  load_request_t load_queue[4][$];
  bit            load_presenting[4];
  int            load_generator[4];
  int            load_pct = 30;
  int            load_region = REGION_FILL;
  int            load_sets = 64;
  longint        loads_accepted[4];

  int            pop_policy[4];
  int            pop_pct[4];
  logic [3:0]    pop_was_stalled = '0;
  logic [3:0][63:0] pop_last_desc;
  int            out_policy = READY_ALWAYS;
  int            out_pct = 100;
  bit [33:0]     out_stall_line;
  bit            out_stalled = 0;

  bit            out_was_stalled = 0;
  logic [63:0]   out_last_side;
  logic [255:0]  out_last_flit;
  longint        out_flits = 0;
  longint        out_first_cycle = -1;
  int            out_split_messages = 0;

  bit            arm_snoop = 0;
  int            arm_snoop_uid;
  bit [33:0]     arm_snoop_line;
  int            arm_snoop_delay = 0;
  longint        arm_snoop_at = -1;

  int            snoops_taken = 0;
  int            timed_uid[4];
  int            timed_delay[4];
  bit [33:0]     timed_line[4];
  longint        timed_at[4];

  // loads of one line, and lines whose data recently left mesh out
  bit [33:0]     load_line[4];
  bit [33:0]     recent_out[4][$];
  int            watch_uid[4];
  int            watch_loads[4];
  int            recent_loads = 0;
  int            stress_consumer = 0;
  bit            stress_new_lines = 0;
  bit [33:0]     stress_lines[$];

  // measurement window
  bit            window_on = 0;
  longint        window_cycles = 0;
  longint        window_flits = 0;
  longint        window_out_flits = 0;
  realtime       window_start_ns;
  realtime       window_end_ns;

  // core reset tracking
  int            core_low_edges = 0;
  int            core_high_edges = 0;
  int            core_last_low = 0;
  bit            core_window = 0;
  bit            started = 0;
  bit            core_reset_seen = 0;
  int            idle_failures = 0;
  realtime       core_fall_ns = -1000.0;
  realtime       core_ready_rise_ns = -1000.0;

  // ring-side state
  ring_message_t ring_queue[$];
  bit            ring_active = 0;
  int            ring_beat = 0;
  int            ring_gap = 0;
  int            ring_gap_pct = 0;
  int            ring_out_pct = 100;
  int            ring_next_id = 1;
  ring_expect_t  own_expect[$];
  logic [63:0]   forward_expect[$];
  int            forward_length[$];
  bit            ring_hold = 0;
  bit            ring_force_start = 0;
  bit            ring_out_was_stalled = 0;
  logic [15:0]   ring_out_last;
  int            ring_result_kind[int];
  logic [15:0]   ring_result_data[int];
  logic [15:0]   out_beats[8];
  int            out_count = 0;
  int            ring_low_edges = 0;
  bit            ring_window = 0;
  bit            core_shift_settling = 0;
  bit            ring_shift_settling = 0;
  bit            ring_reset_seen = 0;
  int            ring_idle_failures = 0;
  int            arm_core_reset_id = 0;
  int            cut_messages = 0;
  event          core_reset_trigger;

  // Reporting

  // Times in ns whatever the time unit of the build.
  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) model.fail(message);
  endfunction

  task automatic finish_run();
    model.final_check();
    foreach (model.field_errors[rule]) $display("rule '%s' broken %0d times", rule, model.field_errors[rule]);
    $display("run %s: %0d errors, %0d loads answered, %0d of them required to hit, %0d pushes accepted",
             test_name, model.errors, model.answered_loads, model.required_hits, pushes_accepted);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Line addresses and flits

  function automatic bit [33:0] line_of(int c, int region, int set, int index);
    return {2'(c), 2'(region), 24'(index), 6'(set)};
  endfunction

  function automatic logic [63:0] side_of(int kind, bit beat, int node, int c, bit [33:0] line, bit [15:0] utag);
    return {2'b00, utag, line, 2'(c), 6'(node), beat, 3'(kind)};
  endfunction

  function automatic int pick_producer(int c);
    int p;
    for (int i = 0; i < 64; i++) begin
      p = (producer_pointer[c] + i) % 64;
      if (model.credits_free(c, p) - reserved[c][p] > 0) begin
        producer_pointer[c] = (p + 1) % 64;
        return p;
      end
    end
    return -1;
  endfunction

  function automatic int enqueue_push(int c, bit [33:0] line, int p, bit reserve);
    mesh_flit_t flit;
    bit [511:0] data;
    int uid;
    uid = next_uid++;
    data = psb_ref_model::make_line(line, uid);
    flit.reserved = reserve;
    flit.consumer = c;
    flit.producer = p;
    flit.pause = 0;
    flit.side = side_of(PUSH_KIND, 1'b0, p, c, line, 16'(uid));
    flit.side[63:62] = junk_inputs ? 2'(rng.next()) : 2'b00;
    flit.data = data[255:0];
    mesh_queue.push_back(flit);
    flit.side = side_of(PUSH_KIND, 1'b1, p, c, line, 16'(uid));
    flit.side[63:62] = junk_inputs ? 2'(rng.next()) : 2'b00;
    flit.data = data[511:256];
    mesh_queue.push_back(flit);
    if (reserve) reserved[c][p]++;
    return uid;
  endfunction

  function automatic void enqueue_refill(int c, bit [33:0] line, int node);
    mesh_flit_t flit;
    flit.reserved = 0;
    flit.consumer = c;
    flit.producer = node;
    flit.pause = 0;
    flit.side = side_of(REFILL_KIND, 1'b0, node, c, line, 16'(rng.next()));
    flit.side[63:62] = 2'(rng.next());
    flit.data = rng.wide();
    mesh_queue.push_back(flit);
  endfunction

  function automatic void enqueue_raw(logic [63:0] side, logic [255:0] data);
    mesh_flit_t flit;
    flit.reserved = 0;
    flit.consumer = 0;
    flit.producer = 0;
    flit.pause = 0;
    flit.side = side;
    flit.data = data;
    mesh_queue.push_back(flit);
  endfunction

  // Inject one sequence with malformed flits. Each returns how many flits
  // the block must count as malformed.
  function automatic int enqueue_malformed(int kind);
    int c;
    int p;
    int unknown_kind;
    int set;
    bit [33:0] line;
    logic [255:0] data;
    logic [15:0] tag;
    c = rng.range(4);
    p = rng.range(64);
    set = rng.range(64);
    line = line_of(c, REGION_POOL, set, 100 + rng.range(8));
    data = rng.wide();
    tag = 16'(rng.next());
    case (kind)
      0: begin
        unknown_kind = rng.range(6);
        if (unknown_kind > 0) unknown_kind = unknown_kind + 2;
        enqueue_raw(side_of(unknown_kind, rng.range(2), p, c, line, tag), data);
        return 1;
      end
      1: begin
        enqueue_raw(side_of(PUSH_KIND, 1'b1, p, c, line, tag), data);
        return 1;
      end
      2: begin
        enqueue_raw(side_of(REFILL_KIND, 1'b1, p, c, line, 16'h0), rng.wide());
        return 1;
      end
      3: begin
        enqueue_raw(side_of(PUSH_KIND, 1'b0, p, c, line, 16'hBEEF), rng.wide());
        enqueue_raw(side_of(PUSH_KIND, 1'b1, p, c, line ^ 34'h40, 16'hBEEF), rng.wide());
        return 2;
      end
      default: begin
        enqueue_raw(side_of(PUSH_KIND, 1'b0, p, c, line, 16'hBEEF), rng.wide());
        enqueue_raw(side_of(PUSH_KIND, 1'b0, p, c, line ^ 34'h80, 16'hBEEF), rng.wide());
        enqueue_raw(side_of(3, 1'b0, p, c, line, 16'hBEEF), rng.wide());
        return 3;
      end
    endcase
  endfunction

  function automatic bit refill_queued(bit [33:0] line);
    foreach (mesh_queue[i]) if (mesh_queue[i].side[2:0] == REFILL_KIND && mesh_queue[i].side[45:12] == line) return 1;
    return 0;
  endfunction

  // Generators

  function automatic void generate_mesh_in();
    int c;
    int p;
    int choice;
    bit [33:0] line;
    case (mesh_generator)
      GEN_OVERWRITE, GEN_NEWLINE: begin
        for (int i = 0; i < 4; i++) begin
          c = (generator_consumer + i) % 4;
          p = pick_producer(c);
          if (p < 0) continue;
          generator_consumer = (c + 1) % 4;
          if (mesh_generator == GEN_OVERWRITE) begin
            line = line_of(c, REGION_FILL, overwrite_index[c] % 64, overwrite_index[c] / 64);
            overwrite_index[c] = (overwrite_index[c] + 1) % 256;
          end else begin
            line = line_of(c, REGION_NEW, newline_index[c] % 64, newline_index[c] / 64);
            newline_index[c]++;
          end
          void'(enqueue_push(c, line, p, 1));
          return;
        end
      end
      GEN_RANDOM: begin
        choice = rng.range(1000);
        c = rng.range(4);
        if (choice < 500) begin
          p = pick_producer(c);
          if (p >= 0) void'(enqueue_push(c, pool[c][rng.range(pool[c].size())], p, 1));
        end else if (choice < 560) begin
          line = rng.chance(90) ? pool[c][rng.range(pool[c].size())] : pool[(c + 1) % 4][rng.range(pool[(c + 1) % 4].size())];
          if (!model.refill_open(line) && !refill_queued(line)) enqueue_refill(c, line, rng.range(64));
        end else if (choice < 570) begin
          void'(enqueue_malformed(rng.range(5)));
        end
      end
      GEN_STRESS: begin
        c = stress_consumer;
        line = pool[c][rng.range(pool[c].size())];
        if (rng.chance(2)) begin
          if (!model.refill_open(line) && !refill_queued(line)) enqueue_refill(c, line, rng.range(64));
          return;
        end
        p = pick_producer(c);
        if (p < 0) return;
        if (stress_new_lines) begin
          line = line_of(c, REGION_NEW, int'(line[5:0]), 1000 + newline_index[c]);
          newline_index[c]++;
          stress_lines.push_back(line);
        end
        void'(enqueue_push(c, line, p, 1));
      end
      default: ;
    endcase
  endfunction

  function automatic void generate_load(int c);
    load_request_t request;
    bit [33:0] line;
    int index;
    request.outcome = psb_ref_model::EXPECT_ANY;
    case (load_generator[c])
      LOAD_EVERY_OTHER, LOAD_EVERY_CYCLE: begin
        if (load_generator[c] == LOAD_EVERY_OTHER && (cycle % 2) != (c % 2)) return;
        if (load_region == REGION_NEW) begin
          index = newline_index[c] - 1 - rng.range(192);
          if (index < 0) index = 0;
          line = line_of(c, REGION_NEW, index % 64, index / 64);
        end else begin
          index = rng.range(4 * load_sets);
          line = line_of(c, REGION_FILL, index % load_sets, index / load_sets);
        end
      end
      LOAD_RANDOM: begin
        if (!rng.chance(load_pct)) return;
        if (rng.chance(95)) line = pool[c][rng.range(pool[c].size())];
        else line = pool[(c + 2) % 4][rng.range(pool[(c + 2) % 4].size())];
      end
      LOAD_STRESS: begin
        if (!rng.chance(load_pct)) return;
        if (recent_out[c].size() > 0 && rng.chance(50)) begin
          line = recent_out[c][rng.range(recent_out[c].size())];
          recent_loads++;
        end else begin
          line = pool[c][rng.range(pool[c].size())];
        end
      end
      LOAD_LINE: line = load_line[c];
      default: return;
    endcase
    request.addr = {line, 6'(rng.next())};
    load_queue[c].push_back(request);
  endfunction

  function automatic bit decide_ready(int policy, int percent);
    case (policy)
      READY_ALWAYS, READY_STALL_AFTER_FIRST: return 1;
      READY_RANDOM: return rng.chance(percent);
      READY_TOGGLE: return cycle % 2 == 0;
      default: return 0;
    endcase
  endfunction

  // Core reset tracking

  // Ports must be idle from the fifth edge with the pin low until the pin rises.
  // Scan shift loads every flop from the chains, so while test_mode is high the
  // ports carry the chains' contents and are not judged; the count of reset edges
  // starts again when test_mode falls, as for a reset pin that has just fallen.
  task automatic track_core_reset();
    if (test_mode !== 1'b0) begin
      core_low_edges = 0;
      core_high_edges = 0;
      core_shift_settling = 1;
    end else if (core_rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0) core_last_low = core_low_edges;
      core_low_edges = 0;
      core_high_edges++;
    end
    core_window = core_low_edges >= 5;
    if (core_window) core_shift_settling = 0;
    if (core_low_edges == 5) begin
      core_reset_seen = 1;
      core_ready_rise_ns = 1.0e12;
      model.core_reset();
      mesh_generator = GEN_NONE;
      snoop_pct = 0;
      mesh_queue.delete();
      mesh_presenting = 0;
      snoop_queue.delete();
      snoop_presenting = 0;
      for (int c = 0; c < 4; c++) begin
        load_generator[c] = LOAD_NONE;
        load_queue[c].delete();
        load_presenting[c] = 0;
        timed_uid[c] = 0;
        timed_at[c] = -1;
        watch_uid[c] = 0;
        recent_out[c].delete();
        for (int p = 0; p < 64; p++) reserved[c][p] = 0;
      end
      arm_snoop_at = -1;
      out_was_stalled = 0;
      pop_was_stalled = '0;
      idle_failures = 0;
    end
    if (core_rst_n === 1'b1 && core_ready_rise_ns > 1.0e11 && mesh_in_ready === 1'b1) core_ready_rise_ns = now_ns();
    if (core_high_edges == 8 && core_last_low >= 5) started = 1;
  endtask

  task automatic check_core_idle();
    bit busy;
    busy = (mesh_in_ready !== 1'b0) || (snoop_ready !== 1'b0) || (mesh_out_valid !== 1'b0) ||
           (ld_ready !== 4'b0) || (ld_rvalid !== 4'b0) || (pop_valid !== 4'b0);
    if (busy) begin
      idle_failures++;
      if (idle_failures <= 3)
        fail($sformatf("core reset: a port is not idle (mesh_in_ready %b snoop_ready %b mesh_out_valid %b ld_ready %b ld_rvalid %b pop_valid %b)",
                       mesh_in_ready, snoop_ready, mesh_out_valid, ld_ready, ld_rvalid, pop_valid));
    end
  endtask

  task automatic check_known();
    if ($isunknown({mesh_in_ready, snoop_ready, mesh_out_valid, ld_ready, ld_rvalid, pop_valid}))
      fail($sformatf("unknown control output: mesh_in_ready %b snoop_ready %b mesh_out_valid %b ld_ready %b ld_rvalid %b pop_valid %b",
                     mesh_in_ready, snoop_ready, mesh_out_valid, ld_ready, ld_rvalid, pop_valid));
    if (mesh_out_valid === 1'b1 && $isunknown({mesh_out_side, mesh_out_flit})) fail("unknown mesh out flit");
    for (int c = 0; c < 4; c++) begin
      if (ld_rvalid[c] === 1'b1 && $isunknown({ld_hit[c], ld_data[c]})) fail($sformatf("consumer %0d unknown load answer", c));
      if (pop_valid[c] === 1'b1 && $isunknown(pop_desc[c])) fail($sformatf("consumer %0d unknown descriptor", c));
    end
  endtask

  // Core-side monitors

  task automatic observe_core();
    mesh_flit_t head;

    // mesh in
    if (mesh_in_valid && mesh_in_ready === 1'b1) begin
      head = mesh_queue.pop_front();
      mesh_presenting = 0;
      model.mesh_in(mesh_in_side, mesh_in_flit);
      if (window_on) window_flits++;
      if (head.side[2:0] == PUSH_KIND && head.side[3]) begin
        pushes_accepted++;
        if (head.reserved) reserved[head.consumer][head.producer]--;
        if (arm_snoop && int'(head.side[61:46]) == (arm_snoop_uid & 16'hFFFF)) begin
          arm_snoop = 0;
          if (arm_snoop_delay == 0) snoop_queue.push_back(arm_snoop_line);
          else arm_snoop_at = cycle + arm_snoop_delay;
        end
        if (timed_uid[head.consumer] != 0 && int'(head.side[61:46]) == (timed_uid[head.consumer] & 16'hFFFF)) begin
          timed_uid[head.consumer] = 0;
          timed_at[head.consumer] = cycle + timed_delay[head.consumer];
        end
      end
    end

    // a load or a snoop offered a set number of cycles after a push's second flit
    for (int c = 0; c < 4; c++) begin
      if (timed_at[c] == cycle) begin
        load(c, timed_line[c], ANY);
        timed_at[c] = -1;
      end
    end
    if (arm_snoop_at == cycle) begin
      snoop_queue.push_back(arm_snoop_line);
      arm_snoop_at = -1;
    end

    // snoop port
    if (snoop_valid && snoop_ready === 1'b1) begin
      void'(snoop_queue.pop_front());
      snoop_presenting = 0;
      snoops_taken++;
      model.snoop_accept(snoop_addr[39:6]);
    end

    // load and pop ports
    for (int c = 0; c < 4; c++) begin
      if (ld_valid[c] && ld_ready[c] === 1'b1) begin
        if (watch_uid[c] != 0 && ld_addr[c][39:6] == model.ver[watch_uid[c]].line && model.ver[watch_uid[c]].given) watch_loads[c]++;
        model.load_accept(c, ld_addr[c], load_queue[c][0].outcome);
        void'(load_queue[c].pop_front());
        load_presenting[c] = 0;
        loads_accepted[c]++;
      end
      if (ld_rvalid[c] === 1'b1) model.load_answer(c, ld_hit[c], ld_data[c]);
      if (pop_was_stalled[c] && (pop_valid[c] !== 1'b1 || pop_desc[c] !== pop_last_desc[c]))
        fail($sformatf("consumer %0d descriptor changed or withdrawn before it was popped", c));
      if (pop_valid[c] === 1'b1 && pop_ready[c]) model.pop(c, pop_desc[c]);
      pop_was_stalled[c] = (pop_valid[c] === 1'b1) && !pop_ready[c];
      pop_last_desc[c] = pop_desc[c];
    end

    // mesh out, which must hold its flit while stalled
    if (out_was_stalled && (mesh_out_valid !== 1'b1 || mesh_out_side !== out_last_side || mesh_out_flit !== out_last_flit))
      fail("mesh out flit changed or withdrawn before it was taken");
    if (mesh_out_valid === 1'b1 && mesh_out_ready) begin
      model.mesh_out(mesh_out_side, mesh_out_flit);
      if (mesh_out_side[3] && mesh_out_side[2:0] inside {WRITEBACK, SNOOP_DATA, REFILL_DATA}) begin
        recent_out[mesh_out_side[11:10]].push_back(mesh_out_side[45:12]);
        if (recent_out[mesh_out_side[11:10]].size() > 4) void'(recent_out[mesh_out_side[11:10]].pop_front());
      end
      if (window_on) window_out_flits++;
      out_flits++;
      if (mesh_out_side[3] && out_first_cycle >= 0 && cycle > out_first_cycle + 1) out_split_messages++;
      out_first_cycle = mesh_out_side[3] ? -1 : cycle;
      if (out_policy == READY_STALL_AFTER_FIRST && mesh_out_side[2:0] == 3'd1 && !mesh_out_side[3] &&
          mesh_out_side[45:12] == out_stall_line) begin
        out_policy = READY_HOLD;
        out_stalled = 1;
      end
    end
    out_was_stalled = (mesh_out_valid === 1'b1) && !mesh_out_ready;
    out_last_side = mesh_out_side;
    out_last_flit = mesh_out_flit;
    if (window_on) window_cycles++;
  endtask

  // Core-side drivers

  task automatic drive_core();
    // mesh in
    if (!mesh_presenting) begin
      if (mesh_queue.size() == 0) generate_mesh_in();
      if (mesh_queue.size() > 0 && mesh_queue[0].pause > 0) mesh_queue[0].pause--;
      else if (mesh_queue.size() > 0 && !rng.chance(mesh_gap_pct)) mesh_presenting = 1;
    end
    mesh_in_valid <= mesh_presenting;
    if (mesh_presenting) begin
      mesh_in_side <= mesh_queue[0].side;
      mesh_in_flit <= mesh_queue[0].data;
    end else if (junk_inputs) begin
      mesh_in_side <= rng.pair();
      mesh_in_flit <= rng.wide();
    end

    // snoops
    if (!snoop_presenting) begin
      if (snoop_queue.size() == 0 && snoop_pct > 0 && rng.chance(snoop_pct)) begin
        int c;
        bit [33:0] line;
        c = rng.range(4);
        line = pool[c][rng.range(pool[c].size())];
        if (!model.snoop_open(line)) snoop_queue.push_back(line);
      end
      if (snoop_queue.size() > 0) snoop_presenting = 1;
    end
    snoop_valid <= snoop_presenting;
    if (snoop_presenting) snoop_addr <= {snoop_queue[0], 6'(rng.next())};
    else if (junk_inputs) snoop_addr <= 40'(rng.pair());

    // loads and pops
    for (int c = 0; c < 4; c++) begin
      if (!load_presenting[c]) begin
        if (load_queue[c].size() == 0) generate_load(c);
        if (load_queue[c].size() > 0) load_presenting[c] = 1;
      end
      ld_valid[c] <= load_presenting[c];
      if (load_presenting[c]) ld_addr[c] <= load_queue[c][0].addr;
      else if (junk_inputs) ld_addr[c] <= 40'(rng.pair());
      pop_ready[c] <= decide_ready(pop_policy[c], pop_pct[c]);
    end

    // mesh out
    mesh_out_ready <= decide_ready(out_policy, out_pct);
  endtask

  always @(posedge core_clk) begin
    cycle++;
    model.now = cycle;
    track_core_reset();
    if (core_window) begin
      check_core_idle();
    end else if (core_reset_seen && !core_shift_settling) begin
      if (started) check_known();
      observe_core();
      if (core_low_edges == 0) model.tick();
    end
    drive_core();
  end

  // Ring-side monitors and drivers

  // Register an expectation once a message's last beat is taken.
  function automatic void ring_message_done(ring_message_t message);
    ring_expect_t outcome;
    logic [15:0] header;
    realtime taken_ns;
    header = message.beats[15:0];
    if (message.cut) begin
      cut_messages++;
      return;
    end
    if (!message.own) begin
      if (header[15:14] <= 2'd1) message.beats[13:8] = header[13:8] - 6'd1;
      forward_expect.push_back(message.beats);
      forward_length.push_back(message.length);
      return;
    end
    outcome.id = message.id;
    outcome.tag = header[7:0];
    outcome.check = message.check;
    outcome.expected = message.expected;
    outcome.allow_ok = !message.error;
    outcome.allow_error = message.error;

    // A request taken while the core side is surely in reset gets an error,
    // and one near either edge of a core reset may get either answer.
    taken_ns = now_ns();
    if (core_rst_n !== 1'b1) begin
      outcome.allow_error = 1;
      if (taken_ns - core_fall_ns >= 2.0 * period_ns) outcome.allow_ok = 0;
    end else if (message.header_ns < core_ready_rise_ns + 4.0 * RING_PERIOD_NS) begin
      outcome.allow_error = 1;
    end
    own_expect.push_back(outcome);
  endfunction

  // Messages on ring out are framed by valid, so one ends at the first
  // edge at which valid is low.
  function automatic void ring_out_message();
    ring_expect_t outcome;
    logic [15:0] header;
    logic [63:0] beats;
    header = out_beats[0];
    beats = '0;
    for (int i = 0; i < out_count && i < 4; i++) beats[16 * i +: 16] = out_beats[i];
    if (forward_expect.size() > 0 && forward_expect[0] == beats && forward_length[0] == out_count) begin
      void'(forward_expect.pop_front());
      void'(forward_length.pop_front());
      return;
    end
    if (header[15:14] <= 2'd1 || out_count != 2) begin
      fail($sformatf("ring out message %h of %0d beats matches no forwarded message in order", beats, out_count));
      return;
    end
    if (own_expect.size() == 0) begin
      fail($sformatf("ring out response %h with no request outstanding", beats));
      return;
    end
    outcome = own_expect.pop_front();
    if (header[13:8] != 6'd0 || header[7:0] != outcome.tag)
      fail($sformatf("ring response header %h, expected tag %h of request %0d in request order", header, outcome.tag, outcome.id));
    if (header[15:14] == 2'd2) begin
      if (!outcome.allow_ok) fail($sformatf("ring request %0d (tag %h) answered OK, expected error status", outcome.id, outcome.tag));
      else if (outcome.check && out_beats[1] !== outcome.expected)
        fail($sformatf("ring read tag %h returned %h, expected %h", outcome.tag, out_beats[1], outcome.expected));
    end else begin
      if (!outcome.allow_error) fail($sformatf("ring request %0d (tag %h) answered with error status", outcome.id, outcome.tag));
      if (out_beats[1] !== 16'h0) fail($sformatf("ring error response tag %h carries data %h", outcome.tag, out_beats[1]));
    end
    ring_result_kind[outcome.id] = int'(header[15:14]);
    ring_result_data[outcome.id] = out_beats[1];
  endfunction

  // Ports must be idle from the fourth edge with the pin low until it rises.
  // Answers still owed then are never sent, and a message whose beats span
  // the reset, or whose valid never fell after it, is dropped.
  // As on the core side, the ports are not judged while test_mode is high, and the
  // count starts again when it falls.
  task automatic track_ring_reset();
    if (test_mode !== 1'b0) begin
      ring_low_edges = 0;
      ring_shift_settling = 1;
    end else if (ring_rst_n !== 1'b1) ring_low_edges++;
    else ring_low_edges = 0;
    ring_window = ring_low_edges >= 4;
    if (ring_window) ring_shift_settling = 0;
    if (ring_low_edges == 4) begin
      ring_reset_seen = 1;
      if (ring_active && (ring_beat > 0 || ring_force_start)) ring_queue[0].cut = 1;
      if (ring_active && ring_beat == 0 && !ring_force_start) ring_active = 0;
      own_expect.delete();
      forward_expect.delete();
      forward_length.delete();
      out_count = 0;
      out_was_stalled = 0;
      ring_idle_failures = 0;
    end
  endtask

  task automatic observe_ring();
    // ring in
    if (ring_in_valid && ring_in_ready === 1'b1) begin
      ring_beat++;
      if (ring_beat == 1) ring_queue[0].header_ns = now_ns();
      if (ring_beat == 1 && ring_queue[0].id == arm_core_reset_id) begin
        arm_core_reset_id = 0;
        -> core_reset_trigger;
      end
      if (ring_beat == ring_queue[0].length) begin
        ring_message_done(ring_queue[0]);
        void'(ring_queue.pop_front());
        ring_active = 0;
        ring_beat = 0;
        ring_gap = 1 + (ring_rng.chance(ring_gap_pct) ? ring_rng.range(4) : 0);
      end
    end

    // ring out, which must hold its beat while stalled
    if (ring_out_was_stalled && (ring_out_valid !== 1'b1 || ring_out_data !== ring_out_last))
      fail("ring out beat changed or withdrawn before it was taken");
    if (ring_out_valid !== 1'b1 && out_count > 0) begin
      ring_out_message();
      out_count = 0;
    end
    if (ring_out_valid === 1'b1 && ring_out_ready) begin
      if ($isunknown(ring_out_data)) fail("unknown ring out data");
      if (out_count < 8) out_beats[out_count] = ring_out_data;
      out_count++;
    end
    ring_out_was_stalled = (ring_out_valid === 1'b1) && !ring_out_ready;
    ring_out_last = ring_out_data;
  endtask

  task automatic check_ring_idle();
    if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0) begin
      ring_idle_failures++;
      if (ring_idle_failures <= 3)
        fail($sformatf("ring reset: ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));
    end
  endtask

  task automatic drive_ring();
    if (!ring_active && ring_gap > 0) begin
      ring_gap--;
    end else if (!ring_active && ring_queue.size() > 0 && !ring_hold && (ring_rst_n === 1'b1 || ring_force_start)) begin
      ring_active = 1;
      ring_beat = 0;
    end
    ring_in_valid <= ring_active;
    if (ring_active) ring_in_data <= ring_queue[0].beats[16 * ring_beat +: 16];
    else ring_in_data <= 16'(ring_rng.next());
    ring_out_ready <= ring_rng.chance(ring_out_pct);
  endtask

  always @(posedge ring_clk) begin
    track_ring_reset();
    if (ring_window) check_ring_idle();
    else if (ring_reset_seen && !ring_shift_settling) observe_ring();
    drive_ring();
  end

  // A core reset may cost an answer owed to the ring.
  always @(negedge core_rst_n) begin
    core_fall_ns = now_ns();
    foreach (own_expect[i]) own_expect[i].allow_error = 1;
  end

  // Armed resets
  initial begin
    forever begin
      @(core_reset_trigger);
      #(0.6ns);
      core_rst_n = 1'b0;
    end
  end

  // Clocks

  initial begin
    #(0.3ns);
    forever begin
      #(RING_PERIOD_NS * 0.5ns) ring_clk = 1'b1;
      #(RING_PERIOD_NS * 0.5ns) ring_clk = 1'b0;
    end
  end

  // Split the period into two halves that the 1 ps precision can hold.
  initial begin
    real low_ns;
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    high_ns = period_ns - low_ns;
    forever begin
      #(low_ns * 1ns) core_clk = 1'b1;
      #(high_ns * 1ns) core_clk = 1'b0;
    end
  end

  // Core-side test steps

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic push(input int c, input bit [33:0] line, output int uid);
    int p;
    int waited;
    waited = 0;
    p = pick_producer(c);
    while (p < 0) begin
      @(negedge core_clk);
      waited++;
      if (waited == 20000) fail($sformatf("consumer %0d: no credit came back for 20000 cycles", c));
      p = pick_producer(c);
    end
    uid = enqueue_push(c, line, p, 1);
  endtask

  task automatic push_line(int c, bit [33:0] line);
    int uid;
    push(c, line, uid);
  endtask

  task automatic push_from(input int c, input bit [33:0] line, input int p, output int uid);
    int waited;
    waited = 0;
    while (model.credits_free(c, p) - reserved[c][p] <= 0) begin
      @(negedge core_clk);
      waited++;
      if (waited == 20000) fail($sformatf("consumer %0d producer %0d: no credit came back for 20000 cycles", c, p));
    end
    uid = enqueue_push(c, line, p, 1);
  endtask

  task automatic load(int c, bit [33:0] line, int outcome);
    load_request_t request;
    request.addr = {line, 6'(rng.next())};
    request.outcome = outcome;
    load_queue[c].push_back(request);
  endtask

  task automatic wait_popped(int uid, int limit, string what);
    int waited;
    waited = 0;
    while (!model.popped(uid)) begin
      @(negedge core_clk);
      waited++;
      if (waited >= limit) begin
        fail($sformatf("%s: push %0d not popped within %0d cycles", what, uid, limit));
        return;
      end
    end
  endtask

  task automatic wait_mesh_in_sent(int limit);
    int waited;
    waited = 0;
    while (mesh_queue.size() > 0) begin
      @(negedge core_clk);
      waited++;
      if (waited >= limit) begin
        fail($sformatf("mesh in not drained within %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic release_ports();
    out_policy = READY_ALWAYS;
    out_stalled = 0;
    for (int c = 0; c < 4; c++) pop_policy[c] = READY_ALWAYS;
  endtask

  task automatic hold_mesh_out();
    out_policy = READY_HOLD;
  endtask

  // Wait until every request has its answer and every credit is back.
  task automatic quiesce(int limit, string what);
    int waited;
    int calm;
    release_ports();
    mesh_generator = GEN_NONE;
    snoop_pct = 0;
    for (int c = 0; c < 4; c++) load_generator[c] = LOAD_NONE;
    waited = 0;
    calm = 0;
    while (calm < 40) begin
      @(negedge core_clk);
      waited++;
      if (mesh_queue.size() == 0 && snoop_queue.size() == 0 && load_queue[0].size() == 0 && load_queue[1].size() == 0 &&
          load_queue[2].size() == 0 && load_queue[3].size() == 0 && model.idle() && mesh_out_valid !== 1'b1)
        calm++;
      else
        calm = 0;
      if (waited >= limit) begin
        fail($sformatf("%s: not quiet after %0d cycles: %s, mesh in queue %0d", what, limit, model.pending(), mesh_queue.size()));
        return;
      end
    end
  endtask

  // Snoop each line once more, so that the model sees who holds it.
  task automatic sweep(bit [33:0] lines[$], string what);
    $display("[%0.1f ns] %s: snooping %0d lines for the final ownership check", now_ns(), what, lines.size());
    foreach (lines[i]) snoop_queue.push_back(lines[i]);
    quiesce(20 * lines.size() + 4000, what);
  endtask

  function automatic void set_pool(int sets_per_consumer, int tags_per_set);
    int set;
    for (int c = 0; c < 4; c++) begin
      pool[c].delete();
      for (int s = 0; s < sets_per_consumer; s++) begin
        set = (rng.range(16) * 4 + s) % 64;
        for (int t = 0; t < tags_per_set; t++) pool[c].push_back(line_of(c, REGION_POOL, set, t));
      end
    end
  endfunction

  // Ring test steps

  function automatic int ring_send(int kind, int hops, logic [15:0] addr, logic [15:0] data, bit own, bit check_data,
                                   logic [15:0] expected);
    ring_message_t message;
    logic [7:0] tag;
    message.id = ring_next_id++;
    tag = own ? 8'(message.id % 128) : 8'(128 + message.id % 128);
    message.beats = '0;
    message.beats[15:0] = {2'(kind), 6'(hops), tag};
    message.beats[31:16] = (kind >= 2) ? data : addr;
    if (kind == 1) message.beats[47:32] = data;
    message.length = (kind == 1) ? 3 : 2;
    message.own = own;
    message.check = check_data;
    message.expected = expected;
    message.error = 0;
    message.cut = 0;
    message.header_ns = 0;
    ring_queue.push_back(message);
    return message.id;
  endfunction

  // Send a message of any length, for framing cases.
  function automatic int ring_send_raw(logic [63:0] beats, int length, bit own, bit error);
    ring_message_t message;
    message.id = ring_next_id++;
    message.beats = '0;
    for (int i = 0; i < length; i++) message.beats[16 * i +: 16] = beats[16 * i +: 16];
    message.beats[7:0] = own ? 8'(message.id % 128) : 8'(128 + message.id % 128);
    message.length = length;
    message.own = own;
    message.check = 0;
    message.expected = 16'h0;
    message.error = error;
    message.cut = 0;
    message.header_ns = 0;
    ring_queue.push_back(message);
    return message.id;
  endfunction

  task automatic wait_ring_result(input int id, output int kind, output logic [15:0] data);
    int waited;
    waited = 0;
    while (!ring_result_kind.exists(id)) begin
      @(negedge ring_clk);
      waited++;
      if (waited >= 2000) begin
        fail($sformatf("ring request %0d got no response in 2000 ring cycles", id));
        kind = -1;
        data = 'x;
        return;
      end
    end
    kind = ring_result_kind[id];
    data = ring_result_data[id];
    @(negedge core_clk);
  endtask

  task automatic reg_write(logic [15:0] addr, logic [15:0] value);
    int id;
    int kind;
    logic [15:0] data;
    id = ring_send(1, 0, addr, value, 1, 0, 16'h0);
    wait_ring_result(id, kind, data);
    check(kind == 2, $sformatf("register write %h: no OK response", addr));
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [15:0] expected);
    int id;
    int kind;
    logic [15:0] data;
    id = ring_send(0, 0, addr, 16'h0, 1, 1, expected);
    wait_ring_result(id, kind, data);
    check(kind == 2, $sformatf("register read %h: no OK response", addr));
  endtask

  task automatic reg_read_into(input logic [15:0] addr, output logic [15:0] value);
    int id;
    int kind;
    id = ring_send(0, 0, addr, 16'h0, 1, 0, 16'h0);
    wait_ring_result(id, kind, value);
    check(kind == 2, $sformatf("register read %h: no OK response", addr));
  endtask

  task automatic reg_expect_error(logic [15:0] addr, bit write);
    int id;
    int kind;
    logic [15:0] data;
    id = ring_send(write ? 1 : 0, 0, addr, 16'h1234, 1, 0, 16'h0);
    ring_queue[ring_queue.size() - 1].error = 1;
    wait_ring_result(id, kind, data);
    check(kind == 3, $sformatf("register %s of unmapped address %h: no error response", write ? "write" : "read", addr));
  endtask

  task automatic ring_drain(int limit);
    int waited;
    waited = 0;
    while (ring_queue.size() > 0 || ring_active || own_expect.size() > 0 || forward_expect.size() > 0) begin
      @(negedge ring_clk);
      waited++;
      if (waited >= limit) begin
        fail($sformatf("ring not drained after %0d ring cycles: %0d to send, %0d answers and %0d forwards outstanding",
                       limit, ring_queue.size(), own_expect.size(), forward_expect.size()));
        return;
      end
    end
    @(negedge core_clk);
  endtask

  // Compare the counters and ring occupancy with the model once all is quiet.
  task automatic check_registers();
    $display("[%0.1f ns] reading counters over the ring", now_ns());
    reg_expect(REG_BLOCK_ID, BLOCK_ID);
    for (int c = 0; c < 4; c++) begin
      reg_expect(REG_HIT_COUNT + 16'(c), 16'(model.hits[c]));
      reg_expect(REG_MISS_COUNT + 16'(c), 16'(model.misses[c]));
      reg_expect(REG_RING_COUNT + 16'(c), 16'(model.ring_count(c)));
    end
    reg_expect(REG_DROP_COUNT, 16'(model.drop_count));
    reg_expect(REG_MALFORMED_COUNT, 16'(model.malformed_count));
    reg_expect(REG_OVERFLOW_COUNT, 16'(model.overflow_count));
    if (model.dir_node >= 0) reg_expect(REG_DIR_NODE, 16'(model.dir_node));
    ring_drain(400);
  endtask

  // Directed-case tasks

  int stuff_set[4];
  int stuff_index[4];
  int case_index[4];

  bit [33:0] case_lines[$];
  int        stuff_uids[$];
  bit [33:0] stuff_lines[$];

  // Push new lines into full sets that no test touches, so each one evicts.
  task automatic stuff(int c, int count);
    int uid;
    bit [33:0] line;
    for (int i = 0; i < count; i++) begin
      line = line_of(c, REGION_CASE, 32 + stuff_set[c], 1000 + stuff_index[c]);
      push(c, line, uid);
      stuff_uids.push_back(uid);
      stuff_lines.push_back(line);
      stuff_set[c] = (stuff_set[c] + 1) % 32;
      stuff_index[c]++;
    end
  endtask

  function automatic bit [33:0] new_line(int c, int set);
    case_index[c]++;
    return line_of(c, REGION_CASE, set, case_index[c]);
  endfunction

  function automatic bit [33:0] fill_line(int c, int set, int way);
    return line_of(c, REGION_FILL, set, way);
  endfunction

  task automatic fill_all();
    $display("[%0.1f ns] filling all 1024 stash lines", now_ns());
    for (int i = 0; i < 256; i++) begin
      for (int c = 0; c < 4; c++) push_line(c, fill_line(c, i % 64, i / 64));
    end
    quiesce(8000, "fill");
  endtask

  // Sustained workload

  task automatic run_workload();
    real gbps;
    real out_share;
    bit [33:0] lines[$];
    int waited;
    $display("[%0.1f ns] workload: pushes overwrite each slice's 256 lines in place, loads every other cycle", now_ns());
    mesh_gap_pct = 0;
    load_region = REGION_FILL;
    mesh_generator = GEN_OVERWRITE;
    for (int c = 0; c < 4; c++) load_generator[c] = LOAD_EVERY_OTHER;

    // warm up until every line has been written once
    waited = 0;
    while (pushes_accepted < 1024 + 128) begin
      wait_cycles(1);
      waited++;
      if (waited > 20000) begin
        fail("workload: warm-up pushes did not get through");
        break;
      end
    end

    $display("[%0.1f ns] workload: measuring 3000 cycles", now_ns());
    window_flits = 0;
    window_out_flits = 0;
    window_cycles = 0;
    window_start_ns = now_ns();
    window_on = 1;
    wait_cycles(3000);
    window_on = 0;
    window_end_ns = now_ns();
    gbps = window_flits * 32.0 / (window_cycles * period_ns);
    out_share = 100.0 * window_out_flits / window_cycles;
    quiesce(6000, "workload");

    $display("workload: %0d flits accepted in %0d cycles, %0d mesh out flits", window_flits, window_cycles, window_out_flits);
    $display("FIGURE push_gbps %0.3f", gbps);
    $display("FIGURE load_hit_cycles %0d", model.max_hit_latency);
    $display("FIGURE mesh_out_pct %0.1f", out_share);
    $display("FIGURE window_start_ns %0.1f", window_start_ns);
    $display("FIGURE window_end_ns %0.1f", window_end_ns);
    check(model.max_hit_latency > 0, "workload: no load hit");
    check(model.required_hits > 1000, $sformatf("workload: only %0d loads were required to hit", model.required_hits));
    check_registers();
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 16; i++) lines.push_back(line_of(c, REGION_FILL, (i * 5) % 64, i % 4));
    end
    sweep(lines, "workload");
  endtask

  // Pushes to new lines once the stash is full

  task automatic run_evict();
    real gbps;
    bit [33:0] lines[$];
    int waited;
    int writebacks;
    $display("[%0.1f ns] evict: every push is to a new line, so a full stash evicts one line a push", now_ns());
    mesh_gap_pct = 0;
    load_region = REGION_NEW;
    mesh_generator = GEN_NEWLINE;
    for (int c = 0; c < 4; c++) load_generator[c] = LOAD_EVERY_OTHER;

    waited = 0;
    while (pushes_accepted < 1024 + 256) begin
      wait_cycles(1);
      waited++;
      if (waited > 30000) begin
        fail("evict: warm-up pushes did not get through");
        break;
      end
    end

    $display("[%0.1f ns] evict: measuring 3000 cycles", now_ns());
    writebacks = model.count_kind(WRITEBACK);
    window_flits = 0;
    window_out_flits = 0;
    window_cycles = 0;
    window_on = 1;
    wait_cycles(3000);
    window_on = 0;
    gbps = window_flits * 32.0 / (window_cycles * period_ns);
    writebacks = model.count_kind(WRITEBACK) - writebacks;
    quiesce(8000, "evict");

    $display("evict: %0d flits accepted in %0d cycles, %0d writebacks", window_flits, window_cycles, writebacks);
    $display("FIGURE newline_gbps %0.3f", gbps);
    check(writebacks > 200, $sformatf("evict: only %0d writebacks in the window", writebacks));
    check_registers();
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 24; i++) lines.push_back(line_of(c, REGION_NEW, i % 64, i / 64));
      for (int i = newline_index[c] - 40; i < newline_index[c]; i++) lines.push_back(line_of(c, REGION_NEW, i % 64, i / 64));
    end
    sweep(lines, "evict");
  endtask

  // Constrained-random traffic

  bit ring_background = 0;
  bit ring_busy = 0;
  int limit_written[int];

  function automatic int limit_value(int c, int p);
    return limit_written.exists(64 * c + p) ? limit_written[64 * c + p] : model.limit[c][p];
  endfunction

  task automatic ring_traffic();
    int id;
    int kind;
    int hops;
    int new_limit;
    bit [31:0] words;
    int choice;
    logic [15:0] data;
    int c;
    int p;
    while (ring_background) begin
      ring_busy = 1;
      choice = traffic_rng.range(10);
      c = traffic_rng.range(4);
      p = traffic_rng.range(64);
      if (choice < 2) begin
        id = ring_send(0, 0, REG_BLOCK_ID, 16'h0, 1, 1, BLOCK_ID);
      end else if (choice < 3) begin
        // Limits move between 2 and 3 while producers keep to 2, so every
        // push passes whichever limit it meets.
        new_limit = (limit_value(c, p) == 2) ? 3 : 2;
        id = ring_send(1, 0, REG_CREDIT_LIMIT + 16'(64 * c + p), 16'(new_limit), 1, 0, 16'h0);
        wait_ring_result(id, kind, data);
        limit_written[64 * c + p] = new_limit;
        ring_busy = 0;
        continue;
      end else if (choice < 5) begin
        id = ring_send(0, 0, REG_CREDIT_LIMIT + 16'(64 * c + p), 16'h0, 1, 1, 16'(limit_value(c, p)));
      end else if (choice < 7) begin
        id = ring_send(0, 0, REG_HIT_COUNT + 16'(traffic_rng.range(12)), 16'h0, 1, 0, 16'h0);
      end else if (choice < 9) begin
        kind = traffic_rng.range(2);
        hops = 1 + traffic_rng.range(20);
        words = traffic_rng.next();
        id = ring_send(kind, hops, words[15:0], words[31:16], 0, 0, 16'h0);
        continue;
      end else begin
        kind = 2 + traffic_rng.range(2);
        hops = traffic_rng.range(64);
        words = traffic_rng.next();
        id = ring_send(kind, hops, 16'h0, words[15:0], 0, 0, 16'h0);
        continue;
      end
      wait_ring_result(id, kind, data);
      ring_busy = 0;
    end
    ring_busy = 0;
  endtask

  task automatic run_random();
    bit [33:0] lines[$];
    int phases;
    $display("[%0.1f ns] random: mixed traffic with back-pressure, seed %0d", now_ns(), seed);
    // Keep the node within the register's 6 bits, and away from its reset value 0.
    model.dir_node = -1;
    reg_write(REG_DIR_NODE, 16'(8 + seed % 56));
    model.dir_node = 8 + seed % 56;
    junk_inputs = 1;
    mesh_gap_pct = 15;
    ring_gap_pct = 30;
    ring_out_pct = 75;
    load_pct = 30;
    mesh_generator = GEN_RANDOM;
    snoop_pct = 5;
    for (int c = 0; c < 4; c++) load_generator[c] = LOAD_RANDOM;
    ring_background = 1;
    fork
      ring_traffic();
    join_none

    phases = 48;
    for (int phase = 0; phase < phases; phase++) begin
      int choice;
      for (int c = 0; c < 4; c++) begin
        choice = rng.range(10);
        pop_policy[c] = (choice < 6) ? READY_ALWAYS : (choice < 9) ? READY_RANDOM : READY_HOLD;
        pop_pct[c] = 20 + rng.range(70);
      end
      choice = rng.range(10);
      out_policy = (choice < 5) ? READY_ALWAYS : (choice < 8) ? READY_RANDOM : READY_HOLD;
      out_pct = 30 + rng.range(60);
      snoop_pct = rng.range(8);
      mesh_gap_pct = rng.range(40);
      wait_cycles(250);
    end

    ring_background = 0;
    while (ring_busy) @(negedge core_clk);
    quiesce(10000, "random");
    ring_drain(2000);
    ring_out_pct = 100;
    for (int c = 0; c < 4; c++) for (int i = 0; i < pool[c].size(); i++) lines.push_back(pool[c][i]);
    sweep(lines, "random");
    check_registers();
  endtask

  // Resets alone, in mid-traffic, each followed by an access at once

  task automatic start_traffic();
    junk_inputs = 1;
    mesh_gap_pct = 10;
    mesh_generator = GEN_RANDOM;
    snoop_pct = 4;
    load_pct = 30;
    for (int c = 0; c < 4; c++) begin
      load_generator[c] = LOAD_RANDOM;
      pop_policy[c] = READY_RANDOM;
      pop_pct[c] = 70;
    end
    out_policy = READY_RANDOM;
    out_pct = 70;
  endtask

  task automatic wait_core_reset_taken();
    while (!core_window) @(negedge core_clk);
  endtask

  // Present one access on every core port, to be taken in the first cycle after reset.
  // Mesh out and the pop ports are ready from then on, so that their first transfers
  // also happen at the first edge they can.
  task automatic queue_first_accesses(output int uid, output bit [33:0] line);
    out_policy = READY_ALWAYS;
    for (int c = 0; c < 4; c++) pop_policy[c] = READY_ALWAYS;
    line = line_of(1, REGION_CASE, 20, 500 + case_index[1]);
    case_index[1]++;
    push(1, line, uid);
    enqueue_refill(2, pool[2][0], 33);
    snoop_queue.push_back(pool[3][1]);
    load(0, pool[0][2], ANY);
    load(1, line, ANY);
    load(2, pool[2][3], ANY);
    load(3, pool[3][4], ANY);
  endtask

  task automatic run_resets();
    int id;
    int read_id;
    int write_id;
    int kind;
    int uid;
    int attempt;
    bit cut_seen;
    logic [15:0] data;
    logic [15:0] old_node;
    bit [33:0] line;
    bit [33:0] lines[$];
    $display("[%0.1f ns] resets: traffic before the first core reset", now_ns());
    reg_expect(REG_BLOCK_ID, BLOCK_ID);
    set_registers_away();
    start_traffic();
    wait_cycles(600);

    // Reset the core one ring edge after the last of four register requests is taken.
    // Two are writes, which must not take effect after the reset. They raise limits
    // that the producers keep below, so neither outcome before the reset moves a push.
    write_id = ring_send(1, 0, REG_CREDIT_LIMIT + 16'(64 * 0 + 9), 16'h3, 1, 0, 16'h0);
    write_id = ring_send(1, 0, REG_CREDIT_LIMIT + 16'(64 * 0 + 10), 16'h3, 1, 0, 16'h0);
    for (int i = 0; i < 2; i++) read_id = ring_send(0, 0, REG_CREDIT_LIMIT + 16'(64 * 1 + 3 + i), 16'h0, 1, 1, 16'h2);
    while (ring_queue.size() > 0 && ring_queue[0].id <= read_id) @(negedge ring_clk);
    $display("[%0.1f ns] resets: core reset with two register writes and two reads in flight", now_ns());
    core_rst_n = 1'b0;
    wait_core_reset_taken();
    queue_first_accesses(uid, line);

    // the ring forwards and answers with error status while the core side is in reset
    id = ring_send(0, 2, 16'h0104, 16'h0, 0, 0, 16'h0);
    id = ring_send(2, 0, 16'h0, 16'hCAFE, 0, 0, 16'h0);
    id = ring_send(0, 0, REG_BLOCK_ID, 16'h0, 1, 0, 16'h0);
    ring_queue[ring_queue.size() - 1].error = 1;
    wait_ring_result(read_id, kind, data);
    $display("[%0.1f ns] resets: read in flight answered with %s", now_ns(), kind == 2 ? "OK" : "error status");
    wait_ring_result(id, kind, data);
    ring_drain(200);
    wait_cycles(20);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("[%0.1f ns] resets: core reset released, accesses waiting on every port", now_ns());

    // a register read as soon as the core reset ends
    id = ring_send(0, 0, REG_CREDIT_LIMIT + 16'(64 * 2 + 9), 16'h0, 1, 1, 16'h2);
    wait_popped(uid, 400, "first push after core reset");
    load(1, line, HIT);
    wait_cycles(20);
    check_reset_values();
    reg_expect(REG_CREDIT_LIMIT + 16'(64 * 0 + 10), 16'h2);
    set_registers_away();
    start_traffic();
    wait_cycles(500);

    // A core reset that falls between the header and the last beat of a
    // read: the core side cannot answer, so the answer must be an error.
    $display("[%0.1f ns] resets: core reset between the beats of a register read", now_ns());
    read_id = ring_send(0, 0, REG_BLOCK_ID, 16'h0, 1, 0, 16'h0);
    arm_core_reset_id = read_id;
    wait_ring_result(read_id, kind, data);
    check(kind == 3, "resets: a read cut by a core reset got no error status");
    wait_core_reset_taken();
    queue_first_accesses(uid, line);
    wait_cycles(60);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_popped(uid, 400, "first push after the second core reset");
    load(1, line, HIT);
    wait_cycles(20);
    check_reset_values();
    start_traffic();
    wait_cycles(300);

    // A request whose last beat is taken just before a ring reset gets no answer.
    $display("[%0.1f ns] resets: ring reset with register requests in flight", now_ns());
    ring_drain(400);
    read_id = ring_send(0, 0, REG_BLOCK_ID, 16'h0, 1, 0, 16'h0);
    write_id = ring_send(1, 0, REG_CREDIT_LIMIT + 16'(64 * 3 + 3), 16'h5, 1, 0, 16'h0);
    while (ring_queue.size() > 0) @(negedge ring_clk);
    #(0.5ns);
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (60) @(negedge ring_clk);
    check(!ring_result_kind.exists(write_id), "resets: a request in flight at a ring reset was answered after it");
    reg_read_into(REG_CREDIT_LIMIT + 16'(64 * 3 + 3), data);
    check(data == 16'h2 || data == 16'h5, $sformatf("resets: a write in flight at a ring reset left %h", data));
    model.set_limit(3, 3, int'(data));
    reg_write(REG_CREDIT_LIMIT + 16'(64 * 3 + 3), 16'h2);
    model.set_limit(3, 3, 2);

    // Ring resets that fall at growing distances before a register write's
    // header, with core traffic running, until one cuts the write.
    $display("[%0.1f ns] resets: ring resets in the middle of a register write", now_ns());
    reg_write(REG_CREDIT_LIMIT + 16'(64 * 2 + 7), 16'h3);
    model.set_limit(2, 7, 3);
    cut_seen = 0;
    for (attempt = 0; attempt < 4 && !cut_seen; attempt++) begin
      ring_drain(400);
      old_node = 16'(model.dir_node);
      ring_hold = 1;
      write_id = ring_send(1, 0, REG_DIR_NODE, 16'h10 + 16'(attempt), 1, 0, 16'h0);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (attempt) @(negedge ring_clk);
      ring_force_start = 1;
      ring_hold = 0;
      repeat (8) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      @(negedge ring_clk);
      ring_force_start = 0;
      while (ring_queue.size() > 0) @(negedge ring_clk);
      repeat (4) @(negedge ring_clk);
      if (cut_messages > 0) begin
        cut_seen = 1;
        $display("[%0.1f ns] resets: write cut with the reset %0d cycles before its header", now_ns(), attempt);
        reg_expect(REG_DIR_NODE, old_node);
      end else begin
        reg_read_into(REG_DIR_NODE, data);
        model.dir_node = int'(data);
      end
    end
    check(cut_seen, "resets: no ring reset cut a message, case not reached");
    reg_expect(REG_CREDIT_LIMIT + 16'(64 * 2 + 7), 16'h3);

    // ring reset, then a register read presented in the first cycle after it ends
    $display("[%0.1f ns] resets: ring reset, then a read at once", now_ns());
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    id = ring_send(0, 0, REG_BLOCK_ID, 16'h0, 1, 1, BLOCK_ID);
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_ring_result(id, kind, data);
    check(kind == 2, "resets: the read after the ring reset was not answered OK");
    wait_cycles(300);

    reg_write(REG_CREDIT_LIMIT + 16'(64 * 2 + 7), 16'h2);
    model.set_limit(2, 7, 2);

    // Shift mode bypasses the synchronizers; both resets are held while
    // test_mode falls and for 20 ns after it, and the block must then work as
    // after any reset.
    $display("[%0.1f ns] resets: shift mode entered and left under both resets", now_ns());
    quiesce(8000, "before shift mode");
    ring_drain(400);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(2);
    test_mode = 1'b1;
    scan_en = 1'b1;
    wait_cycles(40);
    scan_en = 1'b0;
    test_mode = 1'b0;
    wait_cycles(24);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_cycles(20);
    check_reset_values();
    push(1, line, uid);
    wait_popped(uid, 400, "first push after shift mode");
    load(1, line, HIT);
    start_traffic();
    wait_cycles(300);
    quiesce(8000, "resets");
    for (int c = 0; c < 4; c++) for (int i = 0; i < pool[c].size(); i++) lines.push_back(pool[c][i]);
    sweep(lines, "resets");
    check_registers();
  endtask

  // Move a few registers off their reset values, for the next core reset.
  task automatic set_registers_away();
    reg_write(REG_DIR_NODE, 16'h0021);
    model.dir_node = 16'h21;
    reg_write(REG_CREDIT_LIMIT + 16'(64 * 0 + 9), 16'h0001);
    model.set_limit(0, 9, 1);
    reg_write(REG_RING_BASE + 16'h2, 16'h0033);
    model.set_ring_base(2, 16'h33);
  endtask

  task automatic check_reset_values();
    reg_expect(REG_BLOCK_ID, BLOCK_ID);
    reg_expect(REG_DIR_NODE, 16'h0);
    reg_expect(REG_CREDIT_LIMIT + 16'(64 * 0 + 9), 16'h2);
    reg_expect(REG_RING_BASE + 16'h2, 16'h0);
    reg_expect(REG_DROP_COUNT, 16'h0);
  endtask

  // Directed same-line cases

  // R11: a new push into a set with read and unread lines evicts the least
  // recently read line, and the unread line survives.
  task automatic case_unread_survives();
    bit [33:0] lines[4];
    bit [33:0] incoming;
    int uid;
    $display("[%0.1f ns] case R11: set with read and unread lines takes a new push", now_ns());
    for (int w = 0; w < 4; w++) lines[w] = fill_line(0, 1, w);
    load(0, lines[2], HIT);
    wait_cycles(2);
    load(0, lines[0], HIT);
    wait_cycles(2);
    load(0, lines[1], HIT);
    wait_cycles(30);
    incoming = new_line(0, 1);
    push(0, incoming, uid);
    wait_popped(uid, 600, "R11");
    quiesce(3000, "R11");
    check(model.count_out(lines[2], WRITEBACK) == 1, "R11: the least recently read line was not the one evicted");
    check(model.count_out(lines[0], WRITEBACK) + model.count_out(lines[1], WRITEBACK) + model.count_out(lines[3], WRITEBACK) == 0,
          "R11: a line other than the least recently read one was evicted");
    load(0, lines[3], HIT);
    load(0, lines[0], HIT);
    load(0, incoming, HIT);
    wait_cycles(20);
    for (int w = 0; w < 4; w++) case_lines.push_back(lines[w]);
    case_lines.push_back(incoming);
  endtask

  // A second request meets a push entry that an earlier one has flagged: it
  // waits, so its miss leaves mesh out after the first one's data.
  task automatic case_second_request();
    bit [33:0] line;
    int uid;
    int c;
    c = 2;
    line = fill_line(c, 3, 1);
    $display("[%0.1f ns] case: a snoop meets a push entry that a refill notice has flagged", now_ns());
    hold_mesh_out();
    block_writebacks(c);
    push(c, line, uid);
    enqueue_refill(c, line, 27);
    wait_mesh_in_sent(1000);
    wait_cycles(20);
    snoop_queue.push_back(line);
    wait_cycles(150);
    quiesce(4000, "second request");
    check(model.out_uid(line, REFILL_DATA) == uid, "second request: the refill notice did not take the pushed data");
    check(model.count_out(line, SNOOP_MISS) == 1 && model.out_cycle(line, SNOOP_MISS) > model.out_cycle(line, REFILL_DATA),
          "second request: the snoop's miss did not follow the refill notice's data");
    case_lines.push_back(line);
  endtask

  // Hold mesh out and evict enough lines that a later victim cannot start its writeback.
  task automatic block_writebacks(int c);
    hold_mesh_out();
    stuff(c, 5);
    wait_mesh_in_sent(3000);
    wait_cycles(100);
  endtask

  // Make one line the only loaded line of its set, then evict it with a new push.
  task automatic evict_line(int c, bit [33:0] victim, output int victim_uid);
    int uid;
    victim_uid = model.newest_uid(victim);
    load(c, victim, HIT);
    wait_cycles(30);
    push(c, new_line(c, int'(victim[5:0])), uid);
    wait_mesh_in_sent(2000);
    wait_cycles(100);
  endtask

  // R4: snoop, refill notice and load to a line in a victim entry
  task automatic case_victim(bit use_snoop);
    bit [33:0] victim;
    int victim_uid;
    int c;
    c = 1;
    victim = fill_line(c, use_snoop ? 2 : 3, use_snoop ? 2 : 1);
    $display("[%0.1f ns] case R4: %s and load to a line in a victim entry, mesh out held", now_ns(), use_snoop ? "snoop" : "refill notice");
    block_writebacks(c);
    evict_line(c, victim, victim_uid);
    load(c, victim, MISS);
    wait_cycles(20);
    if (use_snoop) snoop_queue.push_back(victim);
    else enqueue_refill(c, victim, 17);
    wait_cycles(100);
    quiesce(4000, "R4");
    if (use_snoop) begin
      check(model.count_out(victim, SNOOP_DATA) == 1 && model.out_uid(victim, SNOOP_DATA) == victim_uid,
            "R4: snoop of a line in a victim entry did not return the victim's data");
    end else begin
      check(model.count_out(victim, REFILL_DATA) == 1 && model.out_uid(victim, REFILL_DATA) == victim_uid,
            "R4: refill notice of a line in a victim entry did not return the victim's data");
    end
    check(model.count_out(victim, WRITEBACK) == 0, "R4: the victim's writeback was not dropped");
    case_lines.push_back(victim);
  endtask

  // A snoop that meets a writeback whose first flit has left answers miss behind it.
  task automatic case_half_writeback();
    bit [33:0] victim;
    int victim_uid;
    int waited;
    int c;
    c = 2;
    victim = fill_line(c, 4, 3);
    $display("[%0.1f ns] case: snoop meets a writeback stalled between its two flits", now_ns());
    out_stall_line = victim;
    out_policy = READY_STALL_AFTER_FIRST;
    evict_line(c, victim, victim_uid);
    waited = 0;
    while (!out_stalled && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    check(out_stalled, "half-sent writeback: the writeback never left, case not reached");
    snoop_queue.push_back(victim);
    wait_cycles(100);
    quiesce(4000, "half-sent writeback");
    check(model.count_out(victim, WRITEBACK) == 1 && model.out_uid(victim, WRITEBACK) == victim_uid,
          "half-sent writeback: writeback missing or wrong");
    check(model.count_out(victim, SNOOP_MISS) == 1 && model.out_cycle(victim, SNOOP_MISS) > model.out_cycle(victim, WRITEBACK),
          "half-sent writeback: the snoop was not answered miss behind the writeback");
    case_lines.push_back(victim);
  endtask

  // A push to a line whose eviction waits: the snoop must return the new data.
  task automatic case_push_to_victim();
    bit [33:0] victim;
    int victim_uid;
    int uid;
    int c;
    c = 3;
    victim = fill_line(c, 5, 2);
    $display("[%0.1f ns] case: push to a line whose writeback waits, then a snoop", now_ns());
    block_writebacks(c);
    evict_line(c, victim, victim_uid);
    push(c, victim, uid);
    wait_mesh_in_sent(2000);
    wait_cycles(150);
    snoop_queue.push_back(victim);
    wait_cycles(100);
    quiesce(4000, "push to a waiting victim");
    check(model.count_out(victim, SNOOP_DATA) == 1 && model.out_uid(victim, SNOOP_DATA) == uid,
          "push to a waiting victim: the snoop did not return the pushed data");
    check(model.count_out(victim, WRITEBACK) == 0, "push to a waiting victim: the stale writeback was not dropped");
    case_lines.push_back(victim);
  endtask

  // A push to a line whose writeback has not begun cancels it, and its write does
  // not wait for the cancelled entry, whose turn here comes only behind writebacks
  // that mesh out holds back. With one victim entry still free, every push of the
  // consumer is posted while mesh out stays held, so RING_COUNT must count them all.
  task automatic case_cancel_while_held();
    bit [33:0] victim;
    int victim_uid;
    int uid;
    int c;
    logic [15:0] count;
    c = 0;
    victim = fill_line(c, 2, 2);
    $display("[%0.1f ns] case: push cancels a writeback queued behind others, mesh out held", now_ns());
    pop_policy[c] = READY_HOLD;
    hold_mesh_out();
    stuff(c, 4);
    wait_mesh_in_sent(3000);
    wait_cycles(100);
    evict_line(c, victim, victim_uid);
    push(c, victim, uid);
    wait_mesh_in_sent(2000);
    wait_cycles(300);
    reg_read_into(REG_RING_COUNT + 16'(c), count);
    check(int'(count) == model.ring_count(c),
          $sformatf("cancelled writeback: %0d descriptors posted for %0d pushes while mesh out was held", count, model.ring_count(c)));
    release_ports();
    quiesce(4000, "cancelled writeback");
    check(model.count_out(victim, WRITEBACK) == 0, "cancelled writeback: the stale writeback was not dropped");
    case_lines.push_back(victim);
  endtask

  // R2 and R3: a push followed at once by a snoop and a refill notice of its
  // line, first with some push entries busy, then with all of them busy and
  // snoops that match waiting pushes.
  task automatic case_push_then_snoop(int stuffing, int set);
    bit [33:0] line;
    int uid;
    int first;
    int matched;
    line = fill_line(0, set, 0);
    $display("[%0.1f ns] case R2%s: push, then a refill notice and a snoop one cycle behind it, %0d new lines ahead",
             now_ns(), stuffing > 20 ? "/R3" : "", stuffing);
    hold_mesh_out();
    first = stuff_uids.size();
    stuff(0, stuffing);
    if (stuffing > 20) begin
      wait_cycles(400);
      check(mesh_queue.size() > 0, "R3: mesh in never stopped, so the push entries never filled");
      matched = 0;
      for (int i = first; i < stuff_uids.size() && matched < 2; i++) begin
        if (model.ver.exists(stuff_uids[i]) && !model.popped(stuff_uids[i])) begin
          snoop_queue.push_back(stuff_lines[i]);
          case_lines.push_back(stuff_lines[i]);
          matched++;
        end
      end
      check(matched == 2, "R3: no waiting pushes to snoop");
    end
    push(0, line, uid);
    enqueue_refill(0, line, 21);
    arm_snoop_uid = uid;
    arm_snoop_line = line;
    arm_snoop = 1;
    wait_cycles(300);
    quiesce(8000, "R2");
    check(!arm_snoop, "R2: the snoop never went out behind the push");
    check(model.count_out(line, REFILL_DATA) + model.count_out(line, REFILL_MISS) == 1, "R2: refill notice not answered once");
    case_lines.push_back(line);
  endtask

  // R5: a snoop waits behind a push while a later snoop of a held line answers first.
  task automatic case_out_of_order_snoops();
    bit [33:0] waiting;
    bit [33:0] held;
    int uid;
    int c;
    c = 2;
    held = fill_line(c, 9, 0);
    $display("[%0.1f ns] case R5: two snoops answered out of order by one slice", now_ns());
    hold_mesh_out();
    stuff(c, 7);
    wait_mesh_in_sent(3000);
    wait_cycles(100);
    waiting = new_line(c, 8);
    push(c, waiting, uid);
    wait_mesh_in_sent(2000);
    wait_cycles(100);
    snoop_queue.push_back(waiting);
    snoop_queue.push_back(held);
    wait_cycles(200);
    check(!model.popped(uid), "R5: the push did not wait for a victim entry, case not reached");
    quiesce(4000, "R5");
    check(model.out_uid(waiting, SNOOP_DATA) == uid, "R5: the snoop behind the push did not return the pushed data");
    check(model.out_cycle(held, SNOOP_DATA) >= 0 && model.out_cycle(held, SNOOP_DATA) < model.out_cycle(waiting, SNOOP_DATA),
          "R5: the later snoop was not answered first");
    case_lines.push_back(waiting);
    case_lines.push_back(held);
  endtask

  // A new-line push waits for a way while younger pushes overwrite its whole set.
  task automatic case_set_overwritten();
    bit [33:0] incoming;
    int uid;
    int c;
    c = 3;
    $display("[%0.1f ns] case: new-line push waits while younger pushes overwrite its set", now_ns());
    hold_mesh_out();
    stuff(c, 10);
    wait_cycles(200);
    incoming = new_line(c, 9);
    push(c, incoming, uid);
    wait_cycles(50);
    for (int w = 0; w < 4; w++) push_line(c, fill_line(c, 9, w));
    wait_cycles(300);
    quiesce(8000, "set overwritten");
    case_lines.push_back(incoming);
    for (int w = 0; w < 4; w++) case_lines.push_back(fill_line(c, 9, w));
  endtask

  // R7: a consumer loads every cycle while pushes go to its slice.
  task automatic case_loads_every_cycle();
    int uids[$];
    int uid;
    longint latency;
    longint worst;
    longint loads_before;
    int c;
    c = 1;
    $display("[%0.1f ns] case R7: loads every cycle with pushes to the same slice", now_ns());
    loads_before = loads_accepted[c];
    load_region = REGION_FILL;
    load_sets = 6;
    load_generator[c] = LOAD_EVERY_CYCLE;
    for (int i = 0; i < 48; i++) begin
      if (i % 8 == 7) push(c, line_of(c, REGION_CASE, i % 6, 700 + i), uid);
      else push(c, fill_line(c, i % 6, i % 4), uid);
      uids.push_back(uid);
    end
    wait_mesh_in_sent(3000);
    wait_cycles(400);
    load_generator[c] = LOAD_NONE;
    load_sets = 64;
    worst = 0;
    foreach (uids[i]) begin
      latency = model.push_latency(uids[i]);
      if (latency < 0 || latency > 300) fail($sformatf("R7: push %0d not popped within 300 cycles", uids[i]));
      if (latency > worst) worst = latency;
    end
    $display("R7: %0d loads taken, longest push-to-pop %0d cycles", loads_accepted[c] - loads_before, worst);
    quiesce(4000, "R7");
  endtask

  // R8: one consumer stops popping, the others go on, and a push beyond credit is dropped.
  task automatic case_stalled_consumer();
    int uids[$];
    int uid;
    int drops;
    $display("[%0.1f ns] case R8: consumer 0 stalled with its ring full, the others running", now_ns());
    pop_policy[0] = READY_HOLD;
    for (int i = 0; i < 128; i++) begin
      push_line(0, fill_line(0, i % 64, i / 64));
      if (i % 4 == 0) begin
        push(1 + (i / 4) % 3, fill_line(1 + (i / 4) % 3, i % 64, 2), uid);
        uids.push_back(uid);
      end
    end
    wait_mesh_in_sent(4000);
    foreach (uids[i]) wait_popped(uids[i], 2000, "R8 running consumers");
    wait_cycles(300);
    reg_expect(REG_RING_COUNT, 16'd128);
    drops = model.drop_count;
    void'(enqueue_push(0, fill_line(0, 5, 2), 9, 0));
    wait_mesh_in_sent(1000);
    wait_cycles(50);
    check(model.drop_count == drops + 1, "R8: the push beyond credit was not judged dropped");
    reg_expect(REG_DROP_COUNT, 16'(model.drop_count));
    pop_policy[0] = READY_ALWAYS;
    quiesce(6000, "R8");
  endtask

  // The index-th order of the four ways, counting the orders lexically.
  function automatic void use_order(input int index, output int order[4]);
    int left[$];
    int rest;
    int pick;
    int size;
    left = '{0, 1, 2, 3};
    rest = index;
    size = 6;
    for (int k = 0; k < 4; k++) begin
      pick = rest / size;
      rest = rest % size;
      order[k] = left[pick];
      left.delete(pick);
      if (k < 3) size = size / (3 - k);
    end
  endfunction

  // New lines evict the loaded ways of a set first, least recently used
  // first, and then the others in the order of their last writes. Every set
  // from 10 up, in every consumer, is taken twice after the first fill. Loads
  // of three ways set an order, and four new lines must evict those three in
  // it and then the fourth. Overwrites of three ways then set a write order,
  // which four more new lines must follow. A set takes a different pair of
  // orders in each consumer.
  localparam int FIRST_ORDER_SET = 10;

  task automatic case_replacement_orders();
    int load_order[4];
    int write_order[4];
    bit [33:0] in_way[4][64][4];
    bit [33:0] line;
    longint last_out;
    bit in_order;
    int waited;
    $display("[%0.1f ns] case: replacement orders set by loads, then by writes, in sets %0d to 63", now_ns(), FIRST_ORDER_SET);
    for (int s = FIRST_ORDER_SET; s < 64; s++) begin
      for (int c = 0; c < 4; c++) begin
        use_order((5 * s + 1 + 7 * c) % 24, load_order);
        for (int k = 0; k < 3; k++) load(c, fill_line(c, s, load_order[k]), HIT);
      end
    end
    waited = 0;
    while ((load_queue[0].size() + load_queue[1].size() + load_queue[2].size() + load_queue[3].size() > 0) && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    check(waited < 2000, "replacement orders: the loads were not taken within 2000 cycles");
    wait_cycles(10);

    // new lines after the loads
    for (int s = FIRST_ORDER_SET; s < 64; s++) begin
      for (int k = 0; k < 4; k++) begin
        for (int c = 0; c < 4; c++) begin
          use_order((5 * s + 1 + 7 * c) % 24, load_order);
          line = new_line(c, s);
          in_way[c][s][load_order[k]] = line;
          push_line(c, line);
        end
      end
    end
    quiesce(12000, "replacement orders");
    for (int s = FIRST_ORDER_SET; s < 64; s++) begin
      for (int c = 0; c < 4; c++) begin
        use_order((5 * s + 1 + 7 * c) % 24, load_order);
        in_order = 1;
        last_out = -1;
        for (int k = 0; k < 4; k++) begin
          line = fill_line(c, s, load_order[k]);
          if (model.count_out(line, WRITEBACK) != 1 || model.out_cycle(line, WRITEBACK) <= last_out) in_order = 0;
          last_out = model.out_cycle(line, WRITEBACK);
        end
        check(in_order, $sformatf("replacement: consumer %0d set %0d did not evict the ways loaded in the order %0d%0d%0d, then way %0d",
                                  c, s, load_order[0], load_order[1], load_order[2], load_order[3]));
      end
    end

    // overwrites, then new lines again
    for (int s = FIRST_ORDER_SET; s < 64; s++) begin
      for (int k = 1; k < 4; k++) begin
        for (int c = 0; c < 4; c++) begin
          use_order((s + 5 * c) % 24, write_order);
          push_line(c, in_way[c][s][write_order[k]]);
        end
      end
      for (int k = 0; k < 4; k++) for (int c = 0; c < 4; c++) push_line(c, new_line(c, s));
    end
    quiesce(12000, "replacement orders");
    for (int s = FIRST_ORDER_SET; s < 64; s++) begin
      for (int c = 0; c < 4; c++) begin
        use_order((s + 5 * c) % 24, write_order);
        in_order = 1;
        last_out = -1;
        for (int k = 0; k < 4; k++) begin
          line = in_way[c][s][write_order[k]];
          if (model.count_out(line, WRITEBACK) != 1 || model.out_cycle(line, WRITEBACK) <= last_out) in_order = 0;
          last_out = model.out_cycle(line, WRITEBACK);
        end
        check(in_order, $sformatf("replacement: consumer %0d set %0d did not evict its ways in the written order %0d%0d%0d%0d",
                                  c, s, write_order[0], write_order[1], write_order[2], write_order[3]));
      end
    end
  endtask

  // A load hit sets its way's loaded flag even when a push writes another way
  // of the set just after the load's SRAM read. The load follows the push's
  // second flit at a run of delays, so that one of them meets the write. A new
  // line must then evict the loaded way, or the oldest way if the load missed.
  localparam int HIT_WAY[4] = '{2, 3, 1, 2};
  localparam int WRITE_WAY[4] = '{3, 2, 3, 0};
  localparam int FIRST_DELAY = 4;
  localparam int HIT_TRIAL_SET = 16;

  task automatic case_write_after_hit();
    int uid;
    int variant;
    int hits;
    bit [33:0] expected;
    $display("[%0.1f ns] case: loads at %0d to %0d cycles after a push to another way of their set", now_ns(),
             FIRST_DELAY, FIRST_DELAY + 3);
    for (int trial = 0; trial < 16; trial++) begin
      variant = trial % 4;
      for (int c = 0; c < 4; c++) begin
        timed_line[c] = fill_line(c, HIT_TRIAL_SET + trial, HIT_WAY[variant]);
        timed_delay[c] = FIRST_DELAY + trial / 4;
        push(c, fill_line(c, HIT_TRIAL_SET + trial, WRITE_WAY[variant]), uid);
        timed_uid[c] = uid;
      end
      wait_cycles(40);
    end
    quiesce(4000, "write after hit");
    for (int trial = 0; trial < 16; trial++) for (int c = 0; c < 4; c++) push_line(c, new_line(c, HIT_TRIAL_SET + trial));
    quiesce(4000, "write after hit");
    hits = 0;
    for (int trial = 0; trial < 16; trial++) begin
      variant = trial % 4;
      for (int c = 0; c < 4; c++) begin
        expected = fill_line(c, HIT_TRIAL_SET + trial, (WRITE_WAY[variant] == 0) ? 1 : 0);
        if (model.hit_last(fill_line(c, HIT_TRIAL_SET + trial, HIT_WAY[variant]))) begin
          hits++;
          expected = fill_line(c, HIT_TRIAL_SET + trial, HIT_WAY[variant]);
        end
        check(model.count_out(expected, WRITEBACK) == 1,
              $sformatf("write after hit: consumer %0d set %0d evicted another line than %h", c, HIT_TRIAL_SET + trial, expected));
      end
    end
    $display("write after hit: %0d of 64 loads hit", hits);
  endtask

  task automatic run_collide_a();
    fill_all();
    case_replacement_orders();
    case_unread_survives();
    case_second_request();
    case_victim(1);
    case_victim(0);
    case_half_writeback();
    case_push_to_victim();
    case_cancel_while_held();
    case_push_then_snoop(12, 6);
    case_push_then_snoop(40, 7);
    quiesce(6000, "collide_a");
    sweep(case_lines, "collide_a");
    check_registers();
  endtask

  // Victims wait ready in every slice behind a held mesh out, and leave once
  // it is released. The release moves by a cycle from burst to burst, so that
  // writebacks start in both phases. Each new line evicts one line, and every
  // writeback must leave before the slices go quiet.
  task automatic case_writeback_bursts();
    int writebacks;
    $display("[%0.1f ns] case: eight bursts of writebacks held back, then released", now_ns());
    for (int burst = 0; burst < 8; burst++) begin
      writebacks = model.count_kind(WRITEBACK);
      hold_mesh_out();
      for (int c = 0; c < 4; c++) stuff(c, 6);
      wait_mesh_in_sent(3000);
      wait_cycles(30 + burst);
      quiesce(3000, "writeback bursts");
      check(model.count_kind(WRITEBACK) - writebacks == 24,
            $sformatf("writeback bursts: %0d writebacks for 24 new lines in burst %0d", model.count_kind(WRITEBACK) - writebacks, burst));
    end
  endtask

  // A slice whose channel has no free slot holds off every snoop. With mesh
  // out held, its head push waits for a victim entry, and refill notices of a
  // line that it never held take the other slots until mesh in stops.
  task automatic case_channel_full(int c);
    int stuck;
    int waited;
    int taken;
    int high;
    $display("[%0.1f ns] case: consumer %0d's channel full, snoops held off", now_ns(), c);
    block_writebacks(c);
    stuff(c, 3);
    for (int i = 0; i < 10; i++) enqueue_refill(c, new_line(c, 14), 20 + i);
    waited = 0;
    stuck = 0;
    while (stuck < 20 && waited < 1000) begin
      @(negedge core_clk);
      waited++;
      if (mesh_queue.size() > 0 && mesh_in_ready === 1'b0) stuck++;
      else stuck = 0;
    end
    check(stuck >= 20, $sformatf("channel full: mesh in never stopped for consumer %0d, case not reached", c));
    taken = snoops_taken;
    high = 0;
    snoop_queue.push_back(new_line(c, 15));
    repeat (40) begin
      @(negedge core_clk);
      if (snoop_ready !== 1'b0) high++;
    end
    check(high == 0 && snoops_taken == taken,
          $sformatf("channel full: snoop_ready high in %0d cycles while consumer %0d's channel had no free slot", high, c));
    quiesce(4000, "channel full");
  endtask

  // Refill notices and snoops flag a chain of pushes of one line, so that the
  // flags land on the push entries in turn, each kind on every other entry.
  // Misses fill the gather's buffer for the slice first, with mesh out held,
  // so the first notice takes the line into a victim entry that cannot send,
  // and every push of the line then waits for that entry, unwritten.
  task automatic case_flag_chain(int c, int snoop_parity);
    bit [33:0] line;
    int uid;
    int taken;
    int waited;
    int answers;
    line = fill_line(c, 12, 3 - snoop_parity);
    $display("[%0.1f ns] case: eight pushes of one line to consumer %0d flagged in turn, snoops on %s entries", now_ns(), c,
             snoop_parity ? "odd" : "even");
    hold_mesh_out();
    for (int i = 0; i < 6; i++) enqueue_refill(c, new_line(c, 13), 40 + i);
    wait_mesh_in_sent(500);
    wait_cycles(30);
    enqueue_refill(c, line, 50);
    for (int i = 0; i < 8; i++) begin
      push(c, line, uid);
      if (i % 2 == snoop_parity) begin
        taken = snoops_taken;
        arm_snoop_uid = uid;
        arm_snoop_line = line;
        arm_snoop = 1;
        waited = 0;
        while (snoops_taken == taken && waited < 400) begin
          @(negedge core_clk);
          waited++;
        end
        check(snoops_taken > taken, $sformatf("flag chain: the snoop behind push %0d of consumer %0d was not taken", i, c));
      end else begin
        enqueue_refill(c, line, 51 + i);
      end
    end
    wait_cycles(60);
    quiesce(4000, "flag chain");
    answers = model.count_out(line, REFILL_DATA) + model.count_out(line, SNOOP_DATA);
    $display("flag chain: %0d of 9 requests of consumer %0d answered with data", answers, c);
    check(answers >= 7, $sformatf("flag chain: only %0d requests of consumer %0d were answered with data, case not reached", answers, c));
    case_lines.push_back(line);
  endtask

  // Mixed traffic sends every kind of mesh out message while mesh_out_ready first
  // toggles every cycle and then stays low for long stalls, each ended by a release
  // of one or three cycles. The model checks every message, and the monitor checks
  // that a stalled flit holds and that the two flits of a message stay together.
  task automatic case_mesh_out_backpressure();
    longint flits;
    int split;
    bit [33:0] lines[$];
    $display("[%0.1f ns] case: mesh_out_ready toggling every cycle, then long stalls", now_ns());
    mesh_gap_pct = 5;
    mesh_generator = GEN_RANDOM;
    snoop_pct = 6;
    load_pct = 20;
    for (int c = 0; c < 4; c++) begin
      load_generator[c] = LOAD_RANDOM;
      pop_policy[c] = READY_ALWAYS;
    end

    // ready toggling
    flits = out_flits;
    split = out_split_messages;
    out_policy = READY_TOGGLE;
    wait_cycles(1500);
    $display("mesh out toggling: %0d flits in 1500 cycles, %0d two-flit messages split by a low cycle",
             out_flits - flits, out_split_messages - split);
    check(out_flits - flits > 300, $sformatf("mesh out toggling: only %0d flits left", out_flits - flits));
    check(out_split_messages - split > 50, "mesh out toggling: too few two-flit messages were split");

    // long stalls
    flits = out_flits;
    split = out_split_messages;
    for (int stall = 0; stall < 12; stall++) begin
      out_policy = READY_HOLD;
      wait_cycles(100 + 20 * stall);
      out_policy = READY_ALWAYS;
      wait_cycles((stall % 3 == 2) ? 3 : 1);
    end
    $display("mesh out stalls: %0d flits in twelve releases, %0d two-flit messages split by a stall",
             out_flits - flits, out_split_messages - split);
    check(out_split_messages - split > 0, "mesh out stalls: no two-flit message was split by a stall");

    quiesce(10000, "mesh out backpressure");
    mesh_gap_pct = 0;
    for (int c = 0; c < 4; c++) for (int i = 0; i < pool[c].size(); i++) lines.push_back(pool[c][i]);
    sweep(lines, "mesh out backpressure");
  endtask

  task automatic run_collide_b();
    fill_all();
    case_write_after_hit();
    case_out_of_order_snoops();
    case_set_overwritten();
    case_loads_every_cycle();
    case_stalled_consumer();
    case_writeback_bursts();
    for (int c = 0; c < 4; c++) case_channel_full(c);
    for (int c = 0; c < 4; c++) for (int parity = 0; parity < 2; parity++) case_flag_chain(c, parity);
    case_mesh_out_backpressure();
    quiesce(6000, "collide_b");
    sweep(case_lines, "collide_b");
    check_registers();
  endtask

  // Loads of evicted lines and of a line pushed behind a flagged push

  localparam int ROUTE_WRITEBACK = 0;
  localparam int ROUTE_SNOOP = 1;
  localparam int ROUTE_REFILL = 2;

  // Hold mesh out and evict two lines, whose writebacks fill the gather's beat
  // buffers of the slice and leave every victim entry free.
  task automatic fill_gather(int c);
    hold_mesh_out();
    stuff(c, 2);
    wait_mesh_in_sent(3000);
    wait_cycles(100);
  endtask

  // Fillers overwrite stashed lines in place, so none of them evicts. Their nine
  // sets lie between 20 and 31, away from the sets of the eviction stress.
  localparam int FILLER_SETS[9] = '{20, 22, 23, 24, 26, 27, 28, 30, 31};

  function automatic bit [33:0] filler_line(int c, int index);
    return fill_line(c, FILLER_SETS[index % 9], (index / 9) % 4);
  endfunction

  // A new line evicts V while its own write waits behind a push whose line is
  // still leaving as a snoop answer that mesh out holds back, and behind
  // fillers up to the last free push entry. V's data then leaves mesh out, as a
  // writeback or as the answer of a snoop or refill notice that took the unsent
  // writeback, long before the new line is written. Loads of V are offered in
  // every cycle, and each one accepted after V's data left must miss.
  task automatic case_evicted_line(int c, int route);
    bit [33:0] victim;
    bit [33:0] leaving;
    bit [33:0] incoming;
    int victim_uid;
    int uid;
    int fillers;
    int kind;
    int errors;
    string name;
    victim = fill_line(c, 2 + 6 * route, 1);
    leaving = fill_line(c, 4 + 6 * route, 0);
    kind = (route == ROUTE_WRITEBACK) ? WRITEBACK : (route == ROUTE_SNOOP) ? SNOOP_DATA : REFILL_DATA;
    name = (route == ROUTE_WRITEBACK) ? "writeback" : (route == ROUTE_SNOOP) ? "snoop answer" : "refill answer";
    fillers = PENDING_ENTRIES_DEFAULT - 2;
    errors = model.errors;
    $display("[%0.1f ns] case: consumer %0d evicts a line whose %s leaves mesh out before the new line is written, %0d fillers",
             now_ns(), c, name, fillers);

    fill_gather(c);

    // make V the only loaded way of its set
    victim_uid = model.newest_uid(victim);
    load(c, victim, HIT);
    wait_cycles(20);

    // a snoop takes a line whose push then waits for the answer to leave
    snoop_queue.push_back(leaving);
    wait_cycles(40);
    push(c, leaving, uid);
    for (int i = 0; i < fillers; i++) push_line(c, filler_line(c, i));
    incoming = new_line(c, int'(victim[5:0]));
    push(c, incoming, uid);
    wait_mesh_in_sent(3000);

    // load V in every cycle from here on
    load_line[c] = victim;
    load_generator[c] = LOAD_LINE;
    watch_uid[c] = victim_uid;
    watch_loads[c] = 0;
    wait_cycles(40);
    if (route == ROUTE_SNOOP) snoop_queue.push_back(victim);
    if (route == ROUTE_REFILL) enqueue_refill(c, victim, 30 + c);
    wait_cycles(150);
    release_ports();
    wait_cycles(300);
    load_generator[c] = LOAD_NONE;
    watch_uid[c] = 0;
    quiesce(4000, "evicted line");

    check(model.count_out(victim, kind) == 1 && model.out_uid(victim, kind) == victim_uid,
          $sformatf("evicted line: consumer %0d line %h did not leave as a %s with its pushed data, case not reached", c, victim, name));
    check(watch_loads[c] >= 20,
          $sformatf("evicted line: only %0d loads of consumer %0d line %h followed its %s, case not reached", watch_loads[c], c, victim, name));
    $display("evicted line: %0d loads of line %h after its %s left mesh out, %0d errors", watch_loads[c], victim, name,
             model.errors - errors);
    case_lines.push_back(victim);
    case_lines.push_back(leaving);
    case_lines.push_back(incoming);
  endtask

  // Pushes and loads of one consumer, 16 sets of six lines each, with a few
  // snoops and refill notices. Mesh out is held for 800 of every 2,300 cycles,
  // and while it is held new lines are pushed into the full sets. Half the
  // loads go to lines whose data has just left mesh out.
  task automatic case_eviction_stress(int c);
    bit [33:0] lines[$];
    int writebacks;
    int errors;
    $display("[%0.1f ns] case: consumer %0d pushes and loads 16 sets of six lines, mesh out held 800 of every 2300 cycles",
             now_ns(), c);
    pool[c].delete();
    for (int s = 0; s < 16; s++) begin
      for (int t = 0; t < 6; t++) pool[c].push_back(line_of(c, REGION_POOL, 4 * s + 1, t));
    end
    writebacks = model.count_kind(WRITEBACK);
    errors = model.errors;
    recent_loads = 0;
    stress_consumer = c;
    mesh_gap_pct = 10;
    load_pct = 90;
    snoop_pct = 1;
    mesh_generator = GEN_STRESS;
    load_generator[c] = LOAD_STRESS;
    for (int period = 0; period < 3; period++) begin
      out_policy = READY_ALWAYS;
      stress_new_lines = 0;
      wait_cycles(1500);
      $display("[%0.1f ns] eviction stress: mesh out held, period %0d", now_ns(), period);
      out_policy = READY_HOLD;
      stress_new_lines = 1;
      wait_cycles(800);
    end
    stress_new_lines = 0;
    quiesce(10000, "eviction stress");
    mesh_gap_pct = 0;
    writebacks = model.count_kind(WRITEBACK) - writebacks;
    $display("eviction stress: %0d writebacks, %0d loads of lines whose data had just left mesh out, %0d new lines, %0d errors",
             writebacks, recent_loads, stress_lines.size(), model.errors - errors);
    check(writebacks > 100, $sformatf("eviction stress: only %0d writebacks", writebacks));
    check(recent_loads > 500, $sformatf("eviction stress: only %0d loads of lines that had just left", recent_loads));
    foreach (pool[c][i]) lines.push_back(pool[c][i]);
    foreach (stress_lines[i]) lines.push_back(stress_lines[i]);
    sweep(lines, "eviction stress");
  endtask

  task automatic run_writeback_loads();
    case_eviction_stress(0);
    fill_all();
    for (int route = 0; route < 3; route++) begin
      for (int c = 0; c < 4; c++) case_evicted_line(c, route);
    end
    quiesce(6000, "writeback_loads");
    sweep(case_lines, "writeback_loads");
    check_registers();
  endtask

  // Two pushes of X to one consumer, the older one flagged by a snoop while its
  // write waits for the SRAMs, which loads of another line take in every cycle.
  // The gather's beat buffers of the slice are full of writebacks that mesh out
  // holds back, so the snoop answer stays in the slice. The younger push must
  // not be written, nor its descriptor posted, before that answer has left. Its
  // descriptor can therefore be popped only after the writebacks ahead of the
  // answer have left mesh out, and every load of X after that pop must hit.
  localparam int PAIR_GAP = 15;

  task automatic case_flagged_pair(int c, int delay);
    bit [33:0] line;
    bit [33:0] other;
    int older;
    int younger;
    int taken;
    int waited;
    int held_pops;
    int mark;
    int found;
    longint ahead;
    line = fill_line(c, 4 + delay, 2);
    other = fill_line(c, 20, 0);
    $display("[%0.1f ns] case: consumer %0d pushes a line twice, a snoop %0d cycles behind the first, mesh out held", now_ns(), c, delay);
    fill_gather(c);
    load_line[c] = other;
    load_generator[c] = LOAD_LINE;
    wait_cycles(20);

    // the older push, with a snoop some cycles behind its second flit
    taken = snoops_taken;
    push(c, line, older);
    arm_snoop_uid = older;
    arm_snoop_line = line;
    arm_snoop_delay = delay;
    arm_snoop = 1;
    waited = 0;
    while (snoops_taken == taken && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    arm_snoop_delay = 0;
    check(snoops_taken > taken, $sformatf("flagged pair: the snoop behind consumer %0d's first push was not taken", c));

    // the younger push, well outside the window of the snoop
    wait_cycles(PAIR_GAP);
    push(c, line, younger);
    mark = model.out_log.size();
    held_pops = 0;
    for (int i = 0; i < 300; i++) begin
      @(negedge core_clk);
      if (model.popped(younger) && held_pops < 8) begin
        load(c, line, HIT);
        held_pops++;
      end
    end
    release_ports();
    wait_popped(younger, 2000, "flagged pair");
    for (int i = 0; i < 8; i++) begin
      load(c, line, HIT);
      wait_cycles(3);
    end
    wait_cycles(20);
    load_generator[c] = LOAD_NONE;
    quiesce(4000, "flagged pair");

    // The two writebacks that wait in the gather are the first of the consumer
    // to leave once mesh out is released.
    ahead = -1;
    found = 0;
    for (int i = mark; i < model.out_log.size() && found < 2; i++) begin
      if (model.out_log[i].kind == WRITEBACK && int'(model.out_log[i].line[33:32]) == c) begin
        ahead = model.out_log[i].cycle;
        found++;
      end
    end
    check(found == 2, $sformatf("flagged pair: %0d writebacks of consumer %0d left after the release, expected 2", found, c));
    check(model.out_uid(line, SNOOP_DATA) == older,
          $sformatf("flagged pair: the snoop of consumer %0d line %h did not return the first push's data", c, line));
    check(model.ver[younger].settled > ahead,
          $sformatf("flagged pair: consumer %0d's second push of line %h was popped in cycle %0d, before the writebacks ahead of the snoop answer left mesh out (cycle %0d)",
                    c, line, model.ver[younger].settled, ahead));
    $display("flagged pair: second push popped %0d cycles after the last writeback ahead of the answer, %0d loads while mesh out was held",
             model.ver[younger].settled - ahead, held_pops);
    case_lines.push_back(line);
  endtask

  task automatic run_flagged_pair();
    fill_all();
    for (int delay = 0; delay <= 3; delay++) begin
      for (int c = 0; c < 4; c++) case_flagged_pair(c, delay);
    end
    quiesce(6000, "flagged_pair");
    sweep(case_lines, "flagged_pair");
    check_registers();
  endtask

  // A pop's decrement reaches the credit counter while the next push of the
  // same producer waits between its two flits. That push is checked against
  // the decremented count, so two more pushes then fit in the limit of 2.
  task automatic case_pop_between_flits(int c);
    int p;
    int uid;
    int waited;
    int uids[$];
    p = 50 + c;
    $display("[%0.1f ns] regs: consumer %0d pops while producer %0d's next push waits between its flits", now_ns(), c, p);
    pop_policy[c] = READY_HOLD;
    push_from(c, fill_line(c, 24, 0), p, uid);
    waited = 0;
    while (pop_valid[c] !== 1'b1 && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    check(pop_valid[c] === 1'b1, $sformatf("pop between flits: consumer %0d was offered no descriptor", c));
    push_from(c, fill_line(c, 25, 0), p, uid);
    mesh_queue[mesh_queue.size() - 1].pause = 30;
    waited = 0;
    while (mesh_queue.size() > 1 && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    check(mesh_queue.size() == 1, $sformatf("pop between flits: the first flit of consumer %0d's push was not taken", c));
    pop_policy[c] = READY_ALWAYS;
    wait_popped(uid, 400, "pop between flits");
    for (int i = 0; i < 2; i++) begin
      push_from(c, fill_line(c, 26 + i, 0), p, uid);
      uids.push_back(uid);
    end
    foreach (uids[i]) wait_popped(uids[i], 600, "pop between flits");
    quiesce(2000, "pop between flits");
  endtask

  // Register map, ring forwarding and the counters

  task automatic run_regs();
    int ids[$];
    int id;
    int kind;
    int uid;
    int malformed;
    logic [15:0] data;
    bit [33:0] lines[$];
    $display("[%0.1f ns] regs: reset values", now_ns());
    reg_expect(REG_BLOCK_ID, BLOCK_ID);
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 64; p++) ids.push_back(ring_send(0, 0, REG_CREDIT_LIMIT + 16'(64 * c + p), 16'h0, 1, 1, 16'h2));
      reg_expect(REG_RING_COUNT + 16'(c), 16'h0);
      reg_expect(REG_RING_BASE + 16'(c), 16'h0);
      reg_expect(REG_HIT_COUNT + 16'(c), 16'h0);
      reg_expect(REG_MISS_COUNT + 16'(c), 16'h0);
    end
    reg_expect(REG_DROP_COUNT, 16'h0);
    reg_expect(REG_MALFORMED_COUNT, 16'h0);
    reg_expect(REG_OVERFLOW_COUNT, 16'h0);
    reg_expect(REG_DIR_NODE, 16'h0);
    foreach (ids[i]) wait_ring_result(ids[i], kind, data);

    $display("[%0.1f ns] regs: unmapped addresses and read-only registers", now_ns());
    reg_expect_error(16'h0115, 0);
    reg_expect_error(16'h011F, 0);
    reg_expect_error(16'h0200, 0);
    reg_expect_error(16'h8000, 0);
    reg_expect_error(16'hFFFF, 0);
    reg_expect_error(16'h0115, 1);
    reg_expect_error(16'h4113, 1);
    reg_expect_error(REG_BLOCK_ID, 1);
    reg_expect_error(REG_RING_COUNT + 16'h2, 1);
    reg_expect(REG_BLOCK_ID, BLOCK_ID);
    reg_expect(REG_RING_COUNT + 16'h2, 16'h0);

    $display("[%0.1f ns] regs: writes and field widths", now_ns());
    reg_write(REG_CREDIT_LIMIT + 16'(64 * 1 + 62), 16'hFF80);
    reg_expect(REG_CREDIT_LIMIT + 16'(64 * 1 + 62), 16'h0080);
    reg_write(REG_CREDIT_LIMIT + 16'(64 * 1 + 62), 16'h0002);
    reg_write(REG_CREDIT_LIMIT + 16'(64 * 3 + 17), 16'h00A5);
    reg_expect(REG_CREDIT_LIMIT + 16'(64 * 3 + 17), 16'h00A5);
    reg_expect(REG_CREDIT_LIMIT + 16'(64 * 3 + 16), 16'h0002);
    reg_expect(REG_CREDIT_LIMIT + 16'(64 * 2 + 17), 16'h0002);
    reg_write(REG_CREDIT_LIMIT + 16'(64 * 3 + 17), 16'h0002);
    reg_write(REG_DIR_NODE, 16'hFFEA);
    reg_expect(REG_DIR_NODE, 16'h002A);
    model.dir_node = 16'h2A;

    $display("[%0.1f ns] regs: ring base moves an empty ring at once and a busy one once it empties", now_ns());
    reg_write(REG_RING_BASE + 16'h1, 16'hFF85);
    model.set_ring_base(1, 5);
    reg_expect(REG_RING_BASE + 16'h1, 16'h0005);
    for (int i = 0; i < 3; i++) push_line(1, fill_line(1, i, 0));
    quiesce(2000, "ring base");
    pop_policy[1] = READY_HOLD;
    for (int i = 0; i < 3; i++) push_line(1, fill_line(1, i + 8, 0));
    wait_cycles(200);
    reg_expect(REG_RING_COUNT + 16'h1, 16'h3);
    reg_write(REG_RING_BASE + 16'h1, 16'h0040);
    model.set_ring_base(1, 16'h40);
    reg_expect(REG_RING_BASE + 16'h1, 16'h0040);
    pop_policy[1] = READY_ALWAYS;
    quiesce(2000, "ring base");
    reg_expect(REG_RING_COUNT + 16'h1, 16'h0);
    for (int i = 0; i < 2; i++) push_line(1, fill_line(1, i + 16, 0));
    quiesce(2000, "ring base");

    // Write two bases into every busy ring, each bit 0 in one and 1 in the other.
    $display("[%0.1f ns] regs: a base written into every busy ring", now_ns());
    for (int round = 0; round < 2; round++) begin
      int waited;
      logic [6:0] base;
      for (int c = 0; c < 4; c++) pop_policy[c] = READY_HOLD;
      for (int c = 0; c < 4; c++) push_line(c, fill_line(c, 20 + round, 1));
      waited = 0;
      while (pop_valid !== 4'hF && waited < 1000) begin
        @(negedge core_clk);
        waited++;
      end
      check(pop_valid === 4'hF, "busy ring base: a consumer was offered no descriptor");
      for (int c = 0; c < 4; c++) begin
        base = (round == 0) ? (7'h55 ^ 7'(c)) : ~(7'h55 ^ 7'(c));
        reg_write(REG_RING_BASE + 16'(c), 16'(base));
        model.set_ring_base(c, int'(base));
      end
      release_ports();
      quiesce(2000, "busy ring base");
      for (int c = 0; c < 4; c++) push_line(c, fill_line(c, 22 + round, 1));
      quiesce(2000, "busy ring base");
    end

    $display("[%0.1f ns] regs: hit and miss counters", now_ns());
    for (int i = 0; i < 3; i++) load(1, fill_line(1, i + 8, 0), HIT);
    load(1, fill_line(1, 30, 3), MISS);
    load(2, fill_line(2, 30, 3), MISS);
    load(0, fill_line(1, 0, 0), MISS);
    wait_cycles(30);
    for (int c = 0; c < 4; c++) begin
      reg_expect(REG_HIT_COUNT + 16'(c), 16'(model.hits[c]));
      reg_expect(REG_MISS_COUNT + 16'(c), 16'(model.misses[c]));
    end
    reg_write(REG_HIT_COUNT + 16'h1, 16'h1234);
    reg_write(REG_MISS_COUNT + 16'h2, 16'h0);
    model.hits[1] = 0;
    model.misses[2] = 0;
    reg_expect(REG_HIT_COUNT + 16'h1, 16'h0);
    reg_expect(REG_MISS_COUNT + 16'h2, 16'h0);
    reg_expect(REG_MISS_COUNT + 16'h1, 16'(model.misses[1]));

    $display("[%0.1f ns] regs: drops and malformed flits", now_ns());
    reg_write(REG_CREDIT_LIMIT + 16'(64 * 2 + 5), 16'h0);
    model.set_limit(2, 5, 0);
    void'(enqueue_push(2, fill_line(2, 11, 0), 5, 0));
    void'(enqueue_push(2, fill_line(2, 12, 0), 5, 0));
    malformed = 0;
    for (int kind_index = 0; kind_index < 5; kind_index++) malformed += enqueue_malformed(kind_index);
    enqueue_raw(side_of(PUSH_KIND, 1'b0, 3, 2, fill_line(2, 13, 0), 16'h7777), rng.wide());
    enqueue_refill(2, fill_line(2, 13, 1), 40);
    malformed += 1;
    wait_mesh_in_sent(500);
    quiesce(1000, "malformed");
    reg_expect(REG_DROP_COUNT, 16'h2);
    reg_expect(REG_MALFORMED_COUNT, 16'(malformed));
    check(model.malformed_count == malformed, $sformatf("regs: model counted %0d malformed flits, the sequences hold %0d",
                                                        model.malformed_count, malformed));
    reg_write(REG_DROP_COUNT, 16'h5555);
    reg_write(REG_MALFORMED_COUNT, 16'h0);
    model.drop_count = 0;
    model.malformed_count = 0;
    reg_expect(REG_DROP_COUNT, 16'h0);
    reg_expect(REG_MALFORMED_COUNT, 16'h0);
    reg_write(REG_CREDIT_LIMIT + 16'(64 * 2 + 5), 16'h2);
    model.set_limit(2, 5, 2);
    push(2, fill_line(2, 11, 0), uid);
    wait_popped(uid, 400, "push after the limit came back");
    for (int c = 0; c < 4; c++) case_pop_between_flits(c);

    $display("[%0.1f ns] regs: descriptor ring overflow under a misprogrammed limit", now_ns());
    reg_write(REG_CREDIT_LIMIT + 16'(64 * 3 + 0), 16'd128);
    model.set_limit(3, 0, 128);
    pop_policy[3] = READY_HOLD;
    for (int i = 0; i < 128; i++) void'(enqueue_push(3, line_of(3, REGION_CASE, i % 64, 600 + i / 64), 0, 1));
    wait_mesh_in_sent(2000);
    wait_cycles(300);
    model.lose_posts(3, 1, 2);
    for (int i = 0; i < 2; i++) void'(enqueue_push(3, line_of(3, REGION_CASE, 40 + i, 700), 1, 1));
    wait_mesh_in_sent(2000);
    wait_cycles(300);
    reg_expect(REG_RING_COUNT + 16'h3, 16'd128);
    reg_expect(REG_OVERFLOW_COUNT, 16'h2);
    pop_policy[3] = READY_ALWAYS;
    quiesce(4000, "overflow");
    reg_write(REG_OVERFLOW_COUNT, 16'h0);
    model.overflow_count = 0;
    reg_write(REG_CREDIT_LIMIT + 16'(64 * 3 + 0), 16'h2);
    model.set_limit(3, 0, 2);

    $display("[%0.1f ns] regs: forwarding with ring stalls, and answers to DIR_NODE", now_ns());
    ring_out_pct = 60;
    ring_gap_pct = 50;
    for (int i = 0; i < 40; i++) begin
      case (i % 4)
        0: id = ring_send(0, 1 + i % 7, REG_BLOCK_ID, 16'h0, 0, 0, 16'h0);
        1: id = ring_send(1, 2 + i % 5, REG_DIR_NODE, 16'h0013, 0, 0, 16'h0);
        2: id = ring_send(2 + i % 2, i % 64, 16'h0, 16'(rng.next()), 0, 0, 16'h0);
        default: id = ring_send(0, 0, REG_CREDIT_LIMIT + 16'(i), 16'h0, 1, 1, 16'h2);
      endcase
    end
    ring_drain(3000);
    reg_expect(REG_DIR_NODE, 16'h002A);
    ring_out_pct = 100;
    ring_gap_pct = 0;
    snoop_queue.push_back(fill_line(1, 8, 0));
    snoop_queue.push_back(fill_line(1, 63, 3));
    for (int w = 0; w < 5; w++) push_line(0, line_of(0, REGION_CASE, 9, 800 + w));
    quiesce(3000, "DIR_NODE");
    check(model.count_kind(WRITEBACK) == 1, "regs: five pushes into one set gave no single writeback");
    for (int w = 0; w < 5; w++) lines.push_back(line_of(0, REGION_CASE, 9, 800 + w));
    sweep(lines, "regs");
    check_registers();

    // Messages are framed by valid, so requests of the wrong length are
    // refused and other messages pass whatever their length. These go last,
    // because a node that frames by kind loses step with every later message.
    $display("[%0.1f ns] regs: messages of every length", now_ns());
    for (int i = 0; i < 16; i++) begin
      case (i % 4)
        0: id = ring_send_raw({48'(rng.pair()), 2'd3, 6'(i), 8'h0}, 1 + i % 4, 0, 0);
        1: id = ring_send_raw({48'(rng.pair()), 2'd0, 6'(1 + i % 9), 8'h0}, 1 + (i / 4) % 4, 0, 0);
        2: id = ring_send_raw({48'(rng.pair()), 2'd1, 6'(1 + i % 5), 8'h0}, 1 + (i / 4) % 4, 0, 0);
        default: id = ring_send(0, 0, REG_BLOCK_ID, 16'h0, 1, 1, BLOCK_ID);
      endcase
    end
    ring_drain(2000);
    id = ring_send_raw({16'h0, 16'h0, REG_DIR_NODE, 16'h0000}, 3, 1, 1);
    id = ring_send_raw({16'h0, 16'h0, REG_DIR_NODE, 16'h4000}, 2, 1, 1);
    id = ring_send_raw({16'h0, 16'h0, 16'h0, 16'h0000}, 1, 1, 1);
    id = ring_send_raw({16'h0021, 16'h0, REG_DIR_NODE, 16'h4000}, 4, 1, 1);
    ring_drain(1000);
    reg_expect(REG_DIR_NODE, 16'h002A);
    reg_expect(REG_BLOCK_ID, BLOCK_ID);
    ring_drain(1000);
  endtask

  // Run selection

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    model = new();
    rng = new(seed);
    ring_rng = new(seed + 1000);
    traffic_rng = new(seed + 2000);
    for (int c = 0; c < 4; c++) begin
      load_generator[c] = LOAD_NONE;
      load_presenting[c] = 0;
      loads_accepted[c] = 0;
      pop_policy[c] = READY_ALWAYS;
      pop_pct[c] = 100;
      producer_pointer[c] = c * 16;
      overwrite_index[c] = 0;
      newline_index[c] = 0;
      stuff_set[c] = 0;
      stuff_index[c] = 0;
      case_index[c] = 0;
      timed_uid[c] = 0;
      timed_at[c] = -1;
      watch_uid[c] = 0;
      watch_loads[c] = 0;
      for (int p = 0; p < 64; p++) reserved[c][p] = 0;
    end
    set_pool(3, 6);
    $display("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);
    $display("push entries per slice: %0d", PENDING_ENTRIES_DEFAULT);

    // release both resets
    #(50ns);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_cycles(20);
    ring_out_pct = 100;

    case (test_name)
      "workload": run_workload();
      "evict": run_evict();
      "resets": run_resets();
      "collide_a": run_collide_a();
      "collide_b": run_collide_b();
      "regs": run_regs();
      "random": run_random();
      "writeback_loads": run_writeback_loads();
      "flagged_pair": run_flagged_pair();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog, sized for each run's simulated time with a wide margin
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    watchdog_ns = (name == "regs") ? 150000.0 : 60000.0;
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", name, watchdog_ns));
    finish_run();
  end

endmodule
