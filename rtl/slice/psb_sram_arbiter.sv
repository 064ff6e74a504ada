// SRAM arbiter and access register
module psb_sram_arbiter #(
  parameter int ENTRY_BITS = 4
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // load request register
  input  logic                  load_valid,
  input  logic [33:0]           load_line,
  input  logic [1:0]            load_chunk,

  // tag lookup
  input  logic                  lookup_request,
  input  logic [33:0]           lookup_line,
  input  logic                  lookup_context,
  output logic                  lookup_grant,

  // line write
  input  logic                  write_request,
  input  logic [33:0]           write_line,
  input  logic [1:0]            write_way,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  logic                  write_new_line,
  output logic                  write_grant,

  // line read into a victim entry
  input  logic                  read_request,
  input  logic [5:0]            read_set,
  input  logic [1:0]            read_way,
  input  logic [1:0]            read_victim,
  output logic                  read_grant,

  output logic                  access_waiting,

  // data SRAM pins
  output logic [3:0]            data_enable,
  output logic                  data_write,
  output logic [3:0][7:0]       data_index,

  // tag SRAM pins
  output logic [3:0]            tag_enable,
  output logic [3:0]            tag_write,
  output logic [5:0]            tag_index,
  output logic [27:0]           tag_data,

  // access stage, the cycle the SRAMs are clocked
  output logic                  access_write,
  output logic [33:0]           access_line,
  output logic [1:0]            access_way,
  output logic [ENTRY_BITS-1:0] access_entry,
  output logic                  access_new_line,

  // return stage, macro outputs
  output logic [5:0]            return_set,

  // result stage, read registers
  output logic                  result_load,
  output logic                  result_lookup,
  output logic                  result_read,
  output logic [33:0]           result_line,
  output logic [1:0]            result_way,
  output logic [1:0]            result_index
);

  logic [1:0] turn;
  logic       access_load;
  logic       access_lookup;
  logic       access_read;
  logic       return_load;
  logic [33:0] return_line;
  logic       return_lookup;
  logic       return_read;
  logic [1:0] return_way;
  logic [1:0] return_index;
  logic [ENTRY_BITS-1:0] lookup_entry;
  logic [ENTRY_BITS-1:0] read_entry;

  // an access still waiting after this cycle
  assign access_waiting = (lookup_request && !lookup_grant) || (write_request && !write_grant) || (read_request && !read_grant);

  // Rotate priority over lookup, write and read. A loaded slot is never granted,
  // and with ld_ready low every other cycle a waiting access is served within
  // three free slots.
  always_comb begin
    lookup_grant = 1'b0;
    write_grant = 1'b0;
    read_grant = 1'b0;
    if (!load_valid) begin
      case (turn)
        2'd0: begin
          if (lookup_request) lookup_grant = 1'b1;
          else if (write_request) write_grant = 1'b1;
          else if (read_request) read_grant = 1'b1;
        end
        2'd1: begin
          if (write_request) write_grant = 1'b1;
          else if (read_request) read_grant = 1'b1;
          else if (lookup_request) lookup_grant = 1'b1;
        end
        default: begin
          if (read_request) read_grant = 1'b1;
          else if (lookup_request) lookup_grant = 1'b1;
          else if (write_request) write_grant = 1'b1;
        end
      endcase
    end
  end

  // advance the turn past the granted access
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      turn <= 2'd0;
    end else if (lookup_grant) begin
      turn <= 2'd1;
    end else if (write_grant) begin
      turn <= 2'd2;
    end else if (read_grant) begin
      turn <= 2'd0;
    end
  end

  assign lookup_entry = ENTRY_BITS'(lookup_context);
  assign read_entry = ENTRY_BITS'(read_victim);

  // SRAM enables and access kind
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      data_enable <= 4'b0000;
      data_write <= 1'b0;
      tag_enable <= 4'b0000;
      tag_write <= 4'b0000;
      access_load <= 1'b0;
      access_lookup <= 1'b0;
      access_write <= 1'b0;
      access_read <= 1'b0;
    end else begin
      data_enable <= {4{load_valid | write_grant | read_grant}};
      data_write <= write_grant;
      tag_enable <= {4{load_valid | lookup_grant}} | ({3'b000, write_grant} << write_way);
      tag_write <= {3'b000, write_grant} << write_way;
      access_load <= load_valid;
      access_lookup <= lookup_grant;
      access_write <= write_grant;
      access_read <= read_grant;
    end
  end

  // SRAM indices and access fields
  always_ff @(posedge core_clk) begin
    if (load_valid) begin
      for (int j = 0; j < 4; j++) begin
        data_index[j] <= {load_line[5:0], j[1:0] - load_chunk};
      end
      tag_index <= load_line[5:0];
      access_line <= load_line;
      access_way <= load_chunk;
      access_entry <= '0;
      access_new_line <= 1'b0;
    end else if (lookup_grant) begin
      tag_index <= lookup_line[5:0];
      access_line <= lookup_line;
      access_way <= 2'd0;
      access_entry <= lookup_entry;
      access_new_line <= 1'b0;
    end else if (write_grant) begin
      for (int j = 0; j < 4; j++) begin
        data_index[j] <= {write_line[5:0], write_way};
      end
      tag_index <= write_line[5:0];
      access_line <= write_line;
      access_way <= write_way;
      access_entry <= write_entry;
      access_new_line <= write_new_line;
    end else if (read_grant) begin
      for (int j = 0; j < 4; j++) begin
        data_index[j] <= {read_set, read_way};
      end
      access_way <= read_way;
      access_entry <= read_entry;
      access_new_line <= 1'b0;
    end
  end

  assign tag_data = access_line[33:6];
  assign return_set = return_line[5:0];

  // return and result stages
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      return_load <= 1'b0;
      return_lookup <= 1'b0;
      return_read <= 1'b0;
      result_load <= 1'b0;
      result_lookup <= 1'b0;
      result_read <= 1'b0;
    end else begin
      return_load <= access_load;
      return_lookup <= access_lookup;
      return_read <= access_read;
      result_load <= return_load;
      result_lookup <= return_lookup;
      result_read <= return_read;
    end
  end

  always_ff @(posedge core_clk) begin
    return_line <= access_line;
    return_way <= access_way;
    return_index <= access_entry[1:0];
    result_line <= return_line;
    result_way <= return_way;
    result_index <= return_index;
  end

endmodule
