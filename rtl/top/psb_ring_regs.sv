// Register block of the ring node
module psb_ring_regs
  import psb_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            clear,

  // requests from the ring side
  input  logic            request_valid,
  input  logic            request_write,
  input  logic [15:0]     request_addr,
  input  logic [15:0]     request_data,
  output logic            request_pop,

  // responses toward the ring side
  output logic            response_valid,
  output logic            response_error,
  output logic [15:0]     response_data,
  input  logic            response_ready,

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

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_LIMIT,
    STATE_RESPOND
  } state_t;

  // hold the request while it is served
  state_t      state;
  logic        held_write;
  logic [15:0] held_addr;
  logic [7:0]  held_data;
  logic        request_data_unused;

  assign request_data_unused = ^request_data[15:8];
  assign request_pop = state == STATE_IDLE && request_valid && !clear;

  always_ff @(posedge clk) begin
    if (request_pop) begin
      held_write <= request_write;
      held_addr <= request_addr;
      held_data <= request_data[7:0];
    end
  end

  // decode the address
  logic [1:0] index;
  logic       at_limit;
  logic       at_count;
  logic       at_base;
  logic       at_hit;
  logic       at_miss;
  logic       at_drop;
  logic       at_malformed;
  logic       at_overflow;
  logic       at_dir_node;
  logic       at_block_id;

  assign index        = held_addr[1:0];
  assign at_limit     = held_addr[15:8] == REG_CREDIT_LIMIT[15:8];
  assign at_count     = held_addr[15:2] == REG_RING_COUNT[15:2];
  assign at_base      = held_addr[15:2] == REG_RING_BASE[15:2];
  assign at_hit       = held_addr[15:2] == REG_HIT_COUNT[15:2];
  assign at_miss      = held_addr[15:2] == REG_MISS_COUNT[15:2];
  assign at_drop      = held_addr == REG_DROP_COUNT;
  assign at_malformed = held_addr == REG_MALFORMED_COUNT;
  assign at_overflow  = held_addr == REG_OVERFLOW_COUNT;
  assign at_dir_node  = held_addr == REG_DIR_NODE;
  assign at_block_id  = held_addr == REG_BLOCK_ID;

  // Read-only registers answer a write with an error and keep their value.
  logic decode_error;

  assign decode_error = !(at_limit || at_base || at_hit || at_miss || at_drop || at_malformed
                          || at_overflow || at_dir_node || ((at_count || at_block_id) && !held_write));

  // counters
  logic [3:0][15:0] hit_count;
  logic [3:0][15:0] miss_count;
  logic [15:0]      drop_count;
  logic [15:0]      malformed_count;
  logic [15:0]      overflow_count;

  // select read data
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    if (at_count) read_value = 16'(ring_count[index]);
    if (at_base) read_value = 16'(ring_base[index]);
    if (at_hit) read_value = hit_count[index];
    if (at_miss) read_value = miss_count[index];
    if (at_drop) read_value = drop_count;
    if (at_malformed) read_value = malformed_count;
    if (at_overflow) read_value = overflow_count;
    if (at_dir_node) read_value = 16'(dir_node);
    if (at_block_id) read_value = BLOCK_ID;
  end

  // take writes in the decode cycle
  logic write_now;

  assign write_now = state == STATE_DECODE && held_write && !decode_error;

  // sequence the request
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      state <= STATE_IDLE;
      response_valid <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_pop) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          if (at_limit && !held_write) begin
            state <= STATE_LIMIT;
          end else begin
            state <= STATE_RESPOND;
            response_valid <= 1'b1;
          end
        end
        STATE_LIMIT: begin
          if (limit_read_valid) begin
            state <= STATE_RESPOND;
            response_valid <= 1'b1;
          end
        end
        STATE_RESPOND: begin
          if (response_ready) begin
            state <= STATE_IDLE;
            response_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      response_error <= decode_error;
      response_data <= held_write ? 16'd0 : read_value;
    end else if (state == STATE_LIMIT) begin
      response_data <= 16'(limit_read_data);
    end
  end

  // send strobes to the ingress and the rings
  always_ff @(posedge clk) begin
    if (reset) begin
      limit_write <= 1'b0;
      limit_read <= 1'b0;
      base_write <= '0;
    end else begin
      limit_write <= write_now && at_limit;
      limit_read <= state == STATE_DECODE && !held_write && at_limit;
      for (int c = 0; c < 4; c++) begin
        base_write[c] <= write_now && at_base && index == 2'(c);
      end
    end
    limit_index <= held_addr[7:0];
    limit_write_data <= held_data;
    base_write_data <= held_data[6:0];
  end

  // hold the directory node
  always_ff @(posedge clk) begin
    if (reset) begin
      dir_node <= '0;
    end else if (write_now && at_dir_node) begin
      dir_node <= held_data[5:0];
    end
  end

  // capture load events from the slices
  logic [3:0] hit_seen;
  logic [3:0] miss_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_seen <= '0;
      miss_seen <= '0;
    end else begin
      hit_seen <= hit_event;
      miss_seen <= miss_event;
    end
  end

  // A clearing write still counts the events of its own cycle.
  logic [2:0] overflow_sum;

  assign overflow_sum = 3'(overflow_events[0]) + 3'(overflow_events[1])
                        + 3'(overflow_events[2]) + 3'(overflow_events[3]);

  // Error counters stop at 0xFFFF, and the load counters wrap.
  function automatic logic [15:0] add_held(input logic [15:0] count, input logic [2:0] events);
    logic [16:0] sum;
    sum = 17'(count) + 17'(events);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_count <= '0;
      miss_count <= '0;
      drop_count <= '0;
      malformed_count <= '0;
      overflow_count <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (write_now && at_hit && index == 2'(c)) begin
          hit_count[c] <= 16'(hit_seen[c]);
        end else begin
          hit_count[c] <= hit_count[c] + 16'(hit_seen[c]);
        end
        if (write_now && at_miss && index == 2'(c)) begin
          miss_count[c] <= 16'(miss_seen[c]);
        end else begin
          miss_count[c] <= miss_count[c] + 16'(miss_seen[c]);
        end
      end
      if (write_now && at_drop) begin
        drop_count <= 16'(drop_event);
      end else begin
        drop_count <= add_held(drop_count, 3'(drop_event));
      end
      if (write_now && at_malformed) begin
        malformed_count <= 16'(malformed_events);
      end else begin
        malformed_count <= add_held(malformed_count, 3'(malformed_events));
      end
      if (write_now && at_overflow) begin
        overflow_count <= 16'(overflow_sum);
      end else begin
        overflow_count <= add_held(overflow_count, overflow_sum);
      end
    end
  end

endmodule
