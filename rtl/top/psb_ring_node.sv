// Register ring node
module psb_ring_node
  import psb_pkg::*;
(
  input  logic            core_clk,
  input  logic            core_reset,
  input  logic            ring_clk,
  input  logic            ring_reset,
  input  logic            core_rst_n,
  input  logic            ring_rst_n,
  input  logic            test_mode,

  // ring ports
  input  logic            ring_in_valid,
  output logic            ring_in_ready,
  input  logic [15:0]     ring_in_data,
  output logic            ring_out_valid,
  input  logic            ring_out_ready,
  output logic [15:0]     ring_out_data,

  // credit limits in the ingress
  output logic            limit_write,
  output logic            limit_read,
  output logic [7:0]      limit_index,
  output logic [7:0]      limit_write_data,
  input  logic            limit_read_valid,
  input  logic [7:0]      limit_read_data,

  // descriptor rings
  output logic [3:0]      base_write,
  output logic [6:0]      base_write_data,
  input  logic [3:0][6:0] ring_base,
  input  logic [3:0][7:0] ring_count,

  output logic [5:0]      dir_node,

  // counter events
  input  logic [3:0]      hit_event,
  input  logic [3:0]      miss_event,
  input  logic            drop_event,
  input  logic [1:0]      malformed_events,
  input  logic [3:0]      overflow_events
);

  localparam int OUTSTANDING = 4;
  localparam int BEATS = 4;

  // synchronize each reset into the other domain, bypassed in shift mode
  logic core_reset_sync_n;
  logic ring_reset_sync_n;
  logic core_down;
  logic ring_down;

  psb_sync u_core_reset_to_ring (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_reset_sync_n)
  );

  psb_sync u_ring_reset_to_core (
    .clk (core_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_sync_n)
  );

  assign core_down = !(test_mode ? core_rst_n : core_reset_sync_n);
  assign ring_down = !(test_mode ? ring_rst_n : ring_reset_sync_n);

  // The ring side takes no beat until the core side has left its copy of the ring
  // reset, so the first request after a ring reset is answered normally.
  logic core_side_up;

  psb_sync u_core_side_up (
    .clk (ring_clk),
    .d   (ring_reset_sync_n),
    .q   (core_side_up)
  );

  // clear the FIFOs on either reset
  logic ring_clear;
  logic core_clear;

  assign ring_clear = ring_reset || core_down;
  assign core_clear = core_reset || ring_down;

  // request FIFO, ring to core
  logic        request_push;
  logic        request_push_ready;
  logic [32:0] request_word;
  logic        request_valid;
  logic        request_pop;
  logic [32:0] request_word_core;

  // response FIFO, core to ring
  logic        response_push;
  logic        response_push_ready;
  logic        response_error;
  logic [15:0] response_data;
  logic        response_valid;
  logic        response_pop;
  logic [16:0] response_word;

  // track the upstream framing, with no reset
  logic in_fire;
  logic in_mid;
  logic in_discard;
  logic in_take;

  assign in_fire = ring_in_valid && ring_in_ready;
  assign in_take = in_fire && !in_discard;

  // A beat taken before a ring reset leaves the rest of its message to be dropped.
  always_ff @(posedge ring_clk) begin
    if (!ring_in_valid) begin
      in_mid <= 1'b0;
    end else if (in_fire) begin
      in_mid <= 1'b1;
    end
    if (ring_reset) begin
      in_discard <= in_mid && ring_in_valid;
    end else if (!ring_in_valid) begin
      in_discard <= 1'b0;
    end
  end

  // queue incoming beats, the end of a message marked once ring_in_valid falls
  logic [BEATS-1:0][15:0] beat_data;
  logic [BEATS-1:0]       beat_last;
  logic [1:0]             beat_write;
  logic [1:0]             beat_read;
  logic [2:0]             beat_count;
  logic                   beat_open;
  logic                   beat_close;
  logic                   beat_pop;
  logic [2:0]             beat_count_next;
  logic                   beat_open_next;

  assign beat_close = !ring_in_valid && beat_open;
  assign beat_count_next = beat_count + 3'(in_take) - 3'(beat_pop);
  assign beat_open_next = in_take || (beat_open && !beat_close);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      beat_write <= '0;
      beat_read <= '0;
      beat_count <= '0;
      beat_open <= 1'b0;
    end else begin
      if (in_take) begin
        beat_data[beat_write] <= ring_in_data;
        beat_last[beat_write] <= 1'b0;
        beat_write <= beat_write + 2'd1;
      end
      if (beat_close) begin
        beat_last[beat_write - 2'd1] <= 1'b1;
      end
      if (beat_pop) begin
        beat_read <= beat_read + 2'd1;
      end
      beat_count <= beat_count_next;
      beat_open <= beat_open_next;
    end
  end

  // A head beat is used only once the next beat or the message end is known, so a
  // forwarded message never waits for a beat between its first and last.
  logic        head_known;
  logic        head_last;
  logic [15:0] head_data;

  assign head_known = beat_count >= 3'd2 || (beat_count == 3'd1 && beat_last[beat_read]);
  assign head_last = beat_last[beat_read];
  assign head_data = beat_data[beat_read];

  // count requests for this node between the input and the tag queue
  logic       in_header;
  logic       in_local;
  logic       local_done;
  logic       local_dispatch;
  logic [2:0] local_waiting;
  logic [2:0] local_waiting_next;

  assign in_header = in_take && !beat_open;
  assign in_local = in_header && (ring_in_data[15:14] == RING_READ || ring_in_data[15:14] == RING_WRITE)
                    && ring_in_data[13:8] == 6'd0;
  assign local_waiting_next = local_waiting + 3'(in_local) - 3'(local_dispatch);

  // keep the tags of unanswered requests in order
  logic [OUTSTANDING-1:0][7:0] tag;
  logic [OUTSTANDING-1:0]      tag_error;
  logic [1:0]                  tag_head;
  logic [1:0]                  tag_tail;
  logic [2:0]                  tag_fill;
  logic                        answer_start;
  logic [2:0]                  tag_fill_next;

  assign tag_fill_next = tag_fill + 3'(local_dispatch) - 3'(answer_start);

  // take beats while there is room, and at a message start only with a free tag
  logic tags_free_next;

  assign tags_free_next = (4'(tag_fill_next) + 4'(local_waiting_next)) < 4'(OUTSTANDING);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_in_ready <= 1'b0;
      local_waiting <= '0;
    end else begin
      ring_in_ready <= core_side_up && beat_count_next < 3'(BEATS) && (beat_open_next || tags_free_next);
      local_waiting <= local_waiting_next;
    end
  end

  // walk the queued beats
  typedef enum logic [1:0] {
    WALK_HEADER,
    WALK_FORWARD,
    WALK_LOCAL
  } walk_t;

  walk_t      walk;
  logic [1:0] head_kind;
  logic       head_request;
  logic       head_local;

  assign head_kind = head_data[15:14];
  assign head_request = head_kind == RING_READ || head_kind == RING_WRITE;
  assign head_local = head_request && head_data[13:8] == 6'd0;

  // collect a request for this node
  logic [7:0]  local_tag;
  logic        local_write;
  logic [2:0]  local_beats;
  logic [15:0] local_addr;
  logic [15:0] local_data;
  logic        local_take;
  logic        local_good;

  assign local_take = head_known && !local_done
                      && ((walk == WALK_HEADER && head_local) || walk == WALK_LOCAL);
  assign local_good = local_write ? local_beats == 3'd3 : local_beats == 3'd2;

  // While the core is in reset a request is answered here and never enters the FIFO.
  assign local_dispatch = local_done && (core_down || !local_good || request_push_ready);
  assign request_push = local_done && !core_down && local_good && request_push_ready;
  assign request_word = {local_write, local_addr, local_data};

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      local_done <= 1'b0;
    end else begin
      if (local_take) begin
        if (walk == WALK_HEADER) begin
          local_tag <= head_data[7:0];
          local_write <= head_kind == RING_WRITE;
          local_beats <= 3'd1;
        end else begin
          if (local_beats == 3'd1) begin
            local_addr <= head_data;
          end
          if (local_beats == 3'd2) begin
            local_data <= head_data;
          end
          if (local_beats != 3'd4) begin
            local_beats <= local_beats + 3'd1;
          end
        end
        if (head_last) begin
          local_done <= 1'b1;
        end
      end else if (local_dispatch) begin
        local_done <= 1'b0;
      end
    end
  end

  // frame outgoing messages
  typedef enum logic [1:0] {
    OUT_IDLE,
    OUT_FORWARD,
    OUT_ANSWER
  } out_t;

  out_t        out_mode;
  logic        out_last;
  logic [15:0] answer_second;
  logic        last_answered;
  logic        out_taken;
  logic        answer_ready;
  logic        forward_ready;
  logic        forward_start;
  logic        forward_next;

  assign out_taken = ring_out_valid && ring_out_ready;
  assign answer_ready = tag_fill != 3'd0 && (tag_error[tag_head] || response_valid);
  assign forward_ready = walk == WALK_HEADER && head_known && !head_local;

  // A new message starts only while ring_out_valid is low, which keeps the gap.
  assign answer_start = !ring_out_valid && answer_ready && (!forward_ready || !last_answered);
  assign forward_start = !ring_out_valid && forward_ready && !answer_start;
  assign forward_next = out_mode == OUT_FORWARD && out_taken && !out_last;
  assign response_pop = answer_start && !tag_error[tag_head];
  assign beat_pop = local_take || forward_start || forward_next;

  // answer with the core's result, or an error
  logic [15:0] answer_header;
  logic [15:0] answer_data;

  always_comb begin
    if (tag_error[tag_head] || response_word[16]) begin
      answer_header = {RING_RESP_ERROR, 6'd0, tag[tag_head]};
      answer_data = 16'd0;
    end else begin
      answer_header = {RING_RESP_OK, 6'd0, tag[tag_head]};
      answer_data = response_word[15:0];
    end
  end

  // A request loses one hop per node, and a response passes unchanged.
  logic [15:0] forward_header;

  assign forward_header = head_request ? {head_kind, head_data[13:8] - 6'd1, head_data[7:0]} : head_data;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      out_mode <= OUT_IDLE;
      last_answered <= 1'b0;
      walk <= WALK_HEADER;
    end else begin
      if (answer_start) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= answer_header;
        answer_second <= answer_data;
        out_last <= 1'b0;
        out_mode <= OUT_ANSWER;
        last_answered <= 1'b1;
      end else if (forward_start) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= forward_header;
        out_last <= head_last;
        out_mode <= OUT_FORWARD;
        last_answered <= 1'b0;
      end else if (out_taken) begin
        if (out_last) begin
          ring_out_valid <= 1'b0;
          out_mode <= OUT_IDLE;
        end else if (out_mode == OUT_ANSWER) begin
          ring_out_data <= answer_second;
          out_last <= 1'b1;
        end else begin
          ring_out_data <= head_data;
          out_last <= head_last;
        end
      end

      // follow the queued beats through each message
      if (forward_start) begin
        walk <= head_last ? WALK_HEADER : WALK_FORWARD;
      end else if (forward_next && head_last) begin
        walk <= WALK_HEADER;
      end else if (local_take) begin
        walk <= head_last ? WALK_HEADER : WALK_LOCAL;
      end
    end
  end

  // queue the tags
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      tag_head <= '0;
      tag_tail <= '0;
      tag_fill <= '0;
      tag_error <= '0;
    end else begin
      if (core_down) begin
        tag_error <= '1;
      end
      if (local_dispatch) begin
        tag[tag_tail] <= local_tag;
        tag_error[tag_tail] <= core_down || !local_good;
        tag_tail <= tag_tail + 2'd1;
      end
      if (answer_start) begin
        tag_head <= tag_head + 2'd1;
      end
      tag_fill <= tag_fill_next;
    end
  end

  // carry requests to the core clock
  psb_bisync_fifo #(
    .WIDTH (33)
  ) u_request_fifo (
    .write_clk   (ring_clk),
    .write_clear (ring_clear),
    .write_valid (request_push),
    .write_data  (request_word),
    .write_ready (request_push_ready),
    .read_clk    (core_clk),
    .read_clear  (core_clear),
    .read_pop    (request_pop),
    .read_valid  (request_valid),
    .read_data   (request_word_core)
  );

  // carry responses to the ring clock
  psb_bisync_fifo #(
    .WIDTH (17)
  ) u_response_fifo (
    .write_clk   (core_clk),
    .write_clear (core_clear),
    .write_valid (response_push),
    .write_data  ({response_error, response_data}),
    .write_ready (response_push_ready),
    .read_clk    (ring_clk),
    .read_clear  (ring_clear),
    .read_pop    (response_pop),
    .read_valid  (response_valid),
    .read_data   (response_word)
  );

  // serve the registers in the core clock
  psb_ring_regs u_regs (
    .clk              (core_clk),
    .reset            (core_reset),
    .clear            (core_clear),
    .request_valid    (request_valid),
    .request_write    (request_word_core[32]),
    .request_addr     (request_word_core[31:16]),
    .request_data     (request_word_core[15:0]),
    .request_pop      (request_pop),
    .response_valid   (response_push),
    .response_error   (response_error),
    .response_data    (response_data),
    .response_ready   (response_push_ready),
    .limit_write      (limit_write),
    .limit_read       (limit_read),
    .limit_index      (limit_index),
    .limit_write_data (limit_write_data),
    .limit_read_valid (limit_read_valid),
    .limit_read_data  (limit_read_data),
    .base_write       (base_write),
    .base_write_data  (base_write_data),
    .ring_base        (ring_base),
    .ring_count       (ring_count),
    .dir_node         (dir_node),
    .hit_event        (hit_event),
    .miss_event       (miss_event),
    .drop_event       (drop_event),
    .malformed_events (malformed_events),
    .overflow_events  (overflow_events)
  );

  // The checks below judge the state only once a reset has acted on it, since the
  // registers start unknown. They wait for five reset cycles in a row, more than the
  // reset synchronizer's stages can show from their first values. These registers
  // exist for the checks alone.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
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

  // check the beat queue and the tag queue
  always_ff @(posedge ring_clk) begin
    if (checks_armed && !ring_reset) begin
      assert (tag_fill <= 3'(OUTSTANDING));
      assert (!(in_take && beat_count == 3'(BEATS)));
      assert (!(forward_next && !head_known));
      assert (!(request_push && !request_push_ready));
    end
  end

endmodule
