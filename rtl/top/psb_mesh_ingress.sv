// Mesh ingress
module psb_mesh_ingress
  import psb_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,

  // mesh in
  input  logic                 mesh_in_valid,
  output logic                 mesh_in_ready,
  input  logic [255:0]         mesh_in_flit,
  input  logic [63:0]          mesh_in_side,

  // head message toward the distributor
  output logic                 head_valid,
  output logic                 head_forced,
  output logic                 head_push,
  output logic                 head_send,
  output logic [1:0]           head_consumer,
  output logic                 head_kind,
  output logic                 head_beat,
  output logic [LINE_BITS-1:0] head_addr,
  output logic [5:0]           head_node,
  output logic [15:0]          head_utag,
  output logic [255:0]         head_data,
  output logic                 head_older,
  input  logic                 head_take,

  // order against a held snoop
  input  logic                 snoop_mark,
  input  logic                 snoop_clear,

  // pops, one per consumer
  input  logic [3:0]           pop_valid,
  input  logic [3:0][5:0]      pop_producer,

  // credit limit access
  input  logic                 limit_write,
  input  logic                 limit_read,
  input  logic [7:0]           limit_index,
  input  logic [7:0]           limit_write_data,
  output logic                 limit_read_valid,
  output logic [7:0]           limit_read_data,

  // counter events
  output logic                 drop_event,
  output logic [1:0]           malformed_events
);

  typedef struct packed {
    logic [15:0]          utag;
    logic [LINE_BITS-1:0] addr;
    logic [1:0]           consumer;
    logic [5:0]           node;
    logic                 beat;
    logic [2:0]           kind;
  } side_t;

  typedef enum logic [1:0] {
    HOLD_EMPTY,
    HOLD_FIRST,
    HOLD_REFILL,
    HOLD_SECOND
  } hold_state_t;

  logic side_unused;

  assign side_unused = ^mesh_in_side[63:62];

  // skid and front registers
  logic         skid_valid;
  logic [255:0] skid_flit;
  side_t        skid_side;
  logic         front_valid;
  logic [255:0] front_flit;
  side_t        front_side;

  // hold register
  hold_state_t          hold_state;
  logic [255:0]         hold_flit;
  logic [LINE_BITS-1:0] hold_addr;
  logic [5:0]           hold_node;
  logic [1:0]           hold_consumer;
  logic [15:0]          hold_utag;
  logic                 hold_accept;

  // decode the front flit
  logic front_first;
  logic front_second;
  logic front_refill;
  logic pair_match;

  assign front_first  = front_valid && front_side.kind == MESH_PUSH && !front_side.beat;
  assign front_second = front_valid && front_side.kind == MESH_PUSH && front_side.beat;
  assign front_refill = front_valid && front_side.kind == MESH_REFILL && !front_side.beat;
  assign pair_match   = hold_state == HOLD_FIRST && front_second
                        && front_side.node == hold_node
                        && front_side.consumer == hold_consumer
                        && front_side.addr == hold_addr;

  // snapshot the credit of the held first flit
  logic       steal;
  logic [7:0] snapshot_index;
  logic [7:0] table_count;
  logic [7:0] table_limit;
  logic [7:0] snap_count;
  logic [7:0] snap_limit;
  logic       snap_inc;
  logic       snap_dec;
  logic [7:0] count_now;
  logic       credit_ok;

  always_comb begin
    if (snap_inc && !snap_dec) begin
      count_now = snap_count + 8'd1;
    end else if (snap_dec && !snap_inc) begin
      count_now = snap_count - 8'd1;
    end else begin
      count_now = snap_count;
    end
  end

  assign credit_ok = count_now < snap_limit;

  // release, keep or drop the hold
  logic hold_free;
  logic hold_drop;

  always_comb begin
    hold_free = 1'b0;
    hold_drop = 1'b0;
    case (hold_state)
      HOLD_EMPTY:  hold_free = 1'b1;
      HOLD_SECOND: hold_free = 1'b1;
      HOLD_REFILL: hold_free = head_take;
      HOLD_FIRST: begin
        hold_drop = front_valid && !pair_match;
        hold_free = hold_drop || (pair_match && head_take);
      end
    endcase
  end

  // The snapshot port serves a register read in a steal cycle, so a first flit waits then.
  logic front_take;
  logic front_enter;
  logic front_drop;
  logic front_free;

  assign front_take  = front_valid && hold_free && !(steal && front_first);
  assign front_enter = front_take && (front_first || front_refill || pair_match);
  assign front_drop  = front_take && !(front_first || front_refill || pair_match);
  assign front_free  = !front_valid || front_take;

  // accept flits into the front or the skid
  logic in_fire;
  logic skid_next;

  assign in_fire = mesh_in_valid && mesh_in_ready;
  assign skid_next = skid_valid ? !front_free : (in_fire && !front_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      front_valid <= 1'b0;
      skid_valid <= 1'b0;
      mesh_in_ready <= 1'b0;
    end else begin
      if (front_free) begin
        front_valid <= skid_valid || in_fire;
      end
      skid_valid <= skid_next;
      mesh_in_ready <= !skid_next;
    end
  end

  // capture into the skid
  logic skid_clk;

  psb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (mesh_in_ready && !front_free),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_flit <= mesh_in_flit;
    skid_side <= side_t'(mesh_in_side[61:0]);
  end

  // load the front register
  logic front_clk;

  psb_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_free),
    .test_enable (test_enable),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    front_flit <= skid_valid ? skid_flit : mesh_in_flit;
    front_side <= skid_valid ? skid_side : side_t'(mesh_in_side[61:0]);
  end

  // track the hold state
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_state <= HOLD_EMPTY;
    end else if (front_enter) begin
      if (front_first) begin
        hold_state <= HOLD_FIRST;
      end else if (front_refill) begin
        hold_state <= HOLD_REFILL;
      end else begin
        hold_state <= HOLD_SECOND;
      end
    end else if (hold_free) begin
      hold_state <= HOLD_EMPTY;
    end
  end

  always_ff @(posedge clk) begin
    if (front_enter && pair_match) begin
      hold_accept <= credit_ok;
    end
  end

  // load the hold, keeping the user tag of the first flit
  logic hold_clk;
  logic hold_tag_clk;

  psb_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (front_enter),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  psb_clock_gate u_hold_tag_gate (
    .clk         (clk),
    .enable      (front_enter && !pair_match),
    .test_enable (test_enable),
    .gated_clk   (hold_tag_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_flit <= front_flit;
    hold_addr <= front_side.addr;
    hold_node <= front_side.node;
    hold_consumer <= front_side.consumer;
  end

  always_ff @(posedge hold_tag_clk) begin
    hold_utag <= front_side.utag;
  end

  // present the head message
  assign head_valid    = hold_state == HOLD_SECOND || hold_state == HOLD_REFILL || pair_match;
  assign head_forced   = hold_state == HOLD_SECOND;
  assign head_push     = hold_state == HOLD_FIRST;
  assign head_kind     = hold_state == HOLD_REFILL;
  assign head_beat     = hold_state == HOLD_SECOND;
  assign head_consumer = hold_consumer;
  assign head_addr     = hold_addr;
  assign head_node     = hold_node;
  assign head_utag     = hold_utag;
  assign head_data     = hold_flit;

  // A held snoop must not pass a message that was complete when the snoop was
  // accepted, so every flit held at that edge is marked and keeps its mark as
  // it moves forward. The marks clear when the snoop leaves.
  logic skid_mark;
  logic front_mark;
  logic hold_mark;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_mark <= 1'b0;
      front_mark <= 1'b0;
      hold_mark <= 1'b0;
    end else if (snoop_clear) begin
      skid_mark <= 1'b0;
      front_mark <= 1'b0;
      hold_mark <= 1'b0;
    end else begin
      skid_mark <= skid_valid && !front_free && (skid_mark || snoop_mark);
      front_mark <= front_free ? (skid_valid && (skid_mark || snoop_mark)) : (front_mark || snoop_mark);
      hold_mark <= front_enter ? (front_mark || snoop_mark) : (!hold_free && (hold_mark || snoop_mark));
    end
  end

  // mark of the head's last flit
  assign head_older = pair_match ? front_mark : hold_mark;

  always_comb begin
    case (hold_state)
      HOLD_SECOND: head_send = hold_accept;
      HOLD_REFILL: head_send = 1'b1;
      default:     head_send = credit_ok;
    endcase
  end

  // capture pops from the north strip
  logic [3:0]      dec_valid;
  logic [3:0][5:0] dec_producer;

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= '0;
    end else begin
      dec_valid <= pop_valid;
    end
    dec_producer <= pop_producer;
  end

  // match decrements against the front and the hold
  logic dec_hits_front;
  logic dec_hits_hold;

  assign dec_hits_front = dec_valid[front_side.consumer] && dec_producer[front_side.consumer] == front_side.node;
  assign dec_hits_hold  = dec_valid[hold_consumer] && dec_producer[hold_consumer] == hold_node;

  // Table writes of this cycle are not yet in the table read, so they are carried as flags.
  logic       inc_valid;
  logic [7:0] inc_index;
  logic [7:0] inc_value;

  assign snapshot_index = steal ? limit_index : {front_side.consumer, front_side.node};

  always_ff @(posedge clk) begin
    if (front_enter && front_first) begin
      snap_count <= table_count;
      snap_inc <= inc_valid && inc_index == {front_side.consumer, front_side.node};
      snap_dec <= dec_hits_front;
    end else begin
      snap_count <= count_now;
      snap_inc <= 1'b0;
      snap_dec <= dec_hits_hold;
    end
  end

  // A limit written while the first flit waits applies to its check.
  always_ff @(posedge clk) begin
    if (front_enter && front_first) begin
      if (limit_write && limit_index == {front_side.consumer, front_side.node}) begin
        snap_limit <= limit_write_data;
      end else begin
        snap_limit <= table_limit;
      end
    end else if (limit_write && limit_index == {hold_consumer, hold_node}) begin
      snap_limit <= limit_write_data;
    end
  end

  // The count of an accepted push is written one cycle later, already net of this
  // cycle's decrement of the same counter.
  logic accept;

  assign accept = hold_state == HOLD_FIRST && pair_match && head_take && credit_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      inc_valid <= 1'b0;
    end else begin
      inc_valid <= accept;
    end
    inc_index <= {hold_consumer, hold_node};
    inc_value <= dec_hits_hold ? count_now : count_now + 8'd1;
  end

  psb_credit_table u_table (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .read_index   (snapshot_index),
    .read_count   (table_count),
    .read_limit   (table_limit),
    .inc_valid    (inc_valid),
    .inc_index    (inc_index),
    .inc_value    (inc_value),
    .dec_valid    (dec_valid),
    .dec_producer (dec_producer),
    .limit_write  (limit_write),
    .limit_index  (limit_index),
    .limit_data   (limit_write_data)
  );

  // read a limit through the snapshot port
  assign steal = limit_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      limit_read_valid <= 1'b0;
    end else begin
      limit_read_valid <= steal;
    end
    if (steal) begin
      limit_read_data <= table_limit;
    end
  end

  // count drops and malformed flits
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_event <= 1'b0;
      malformed_events <= 2'd0;
    end else begin
      drop_event <= hold_state == HOLD_FIRST && pair_match && head_take && !credit_ok;
      malformed_events <= 2'(hold_drop) + 2'(front_drop);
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

  // check that a second flit never waits
  always_ff @(posedge clk) begin
    if (checks_armed && !reset && hold_state == HOLD_SECOND) begin
      assert (head_take);
    end
  end

endmodule
