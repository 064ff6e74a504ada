// Glasgow-PSB shared constants
package psb_pkg;

  // slice sizing
  localparam int PENDING_ENTRIES_DEFAULT = 8;
  localparam int VICTIM_ENTRIES = 4;
  localparam int SLOT_COUNT = 8;
  localparam int RSP_CREDITS = 4;

  // snoop numbers
  localparam int SNOOP_IDS = 8;
  localparam int SNOOP_ID_BITS = 3;

  // address fields
  localparam int ADDR_BITS = 40;
  localparam int LINE_BITS = 34;
  localparam int SET_BITS = 6;
  localparam int TAG_BITS = 28;
  localparam int WAYS = 4;

  // mesh sideband kinds, mesh in
  localparam logic [2:0] MESH_PUSH = 3'd1;
  localparam logic [2:0] MESH_REFILL = 3'd2;

  // mesh sideband kinds, mesh out
  localparam logic [2:0] MESH_WRITEBACK = 3'd1;
  localparam logic [2:0] MESH_SNOOP_DATA = 3'd2;
  localparam logic [2:0] MESH_SNOOP_MISS = 3'd3;
  localparam logic [2:0] MESH_REFILL_DATA = 3'd4;
  localparam logic [2:0] MESH_REFILL_MISS = 3'd5;
  localparam logic [2:0] MESH_CREDIT = 3'd6;

  // register ring header kinds
  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_RESP_OK = 2'd2;
  localparam logic [1:0] RING_RESP_ERROR = 2'd3;

  // register map
  localparam logic [15:0] REG_CREDIT_LIMIT = 16'h0000;
  localparam logic [15:0] REG_RING_COUNT = 16'h0100;
  localparam logic [15:0] REG_RING_BASE = 16'h0104;
  localparam logic [15:0] REG_HIT_COUNT = 16'h0108;
  localparam logic [15:0] REG_MISS_COUNT = 16'h010C;
  localparam logic [15:0] REG_DROP_COUNT = 16'h0110;
  localparam logic [15:0] REG_MALFORMED_COUNT = 16'h0111;
  localparam logic [15:0] REG_OVERFLOW_COUNT = 16'h0112;
  localparam logic [15:0] REG_DIR_NODE = 16'h0113;
  localparam logic [15:0] REG_BLOCK_ID = 16'h0114;
  localparam logic [15:0] BLOCK_ID = 16'h5053;
  localparam logic [7:0] CREDIT_LIMIT_RESET = 8'd2;

endpackage
