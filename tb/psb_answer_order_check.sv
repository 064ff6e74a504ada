// Slice answer and descriptor order
module psb_answer_order_check (
  input logic         core_clk,
  input logic         core_rst_n,

  input logic         psh_valid,
  input logic         psh_kind,
  input logic         psh_beat,
  input logic [33:0]  psh_addr,
  input logic [5:0]   psh_node,

  input logic         snp_valid,
  input logic [33:0]  snp_addr,
  input logic [2:0]   snp_id,

  input logic         rsp_valid,
  input logic [2:0]   rsp_kind,
  input logic         rsp_beat,
  input logic [33:0]  rsp_addr,
  input logic [5:0]   rsp_node,
  input logic [2:0]   rsp_snoop_id,

  input logic         dsc_valid,
  input logic [55:0]  dsc_desc
);

  localparam int SHOWN = 5;
  localparam logic [2:0] SNOOP_DATA = 3'd2;
  localparam logic [2:0] REFILL_DATA = 3'd4;
  localparam logic [2:0] REFILL_MISS = 3'd5;

  typedef struct {
    logic [33:0] line;
    logic [5:0]  node;
    longint      order;
  } request_t;

  // Every message that enters the slice takes the next number.
  longint      arrivals = 0;
  request_t    pushes[$];
  request_t    refills[$];
  request_t    snoops[8];
  longint      posted[logic [33:0]];

  string where;
  int errors = 0;
  int answers = 0;
  int held = 0;

  initial where = $sformatf("%m");

  function automatic void report_error(string message);
    errors++;
    if (errors <= SHOWN) $error("%s: %s", where, message);
    if (errors == SHOWN) $display("%s: further errors are counted, not shown", where);
  endfunction

  // Judge a data answer at its second beat. A push of the line that arrived
  // after the request must not have posted its descriptor yet.
  function automatic void judge(logic [33:0] line, longint order, string what);
    answers++;
    if (posted.exists(line) && posted[line] > order)
      report_error($sformatf("line %h: a push that arrived after the %s posted its descriptor before the %s's data answer left",
                             line, what, what));
    foreach (pushes[i]) if (pushes[i].line == line && pushes[i].order > order) held++;
  endfunction

  always @(posedge core_clk) begin
    int index;
    if (core_rst_n !== 1'b1) begin
      pushes.delete();
      refills.delete();
      posted.delete();
    end else begin

      // answers, before the posts of the same edge
      if (rsp_valid === 1'b1 && rsp_kind == SNOOP_DATA && rsp_beat === 1'b1) begin
        if (snoops[rsp_snoop_id].line !== rsp_addr)
          report_error($sformatf("snoop data of line %h for snoop %0d, which named line %h", rsp_addr, rsp_snoop_id,
                                 snoops[rsp_snoop_id].line));
        else
          judge(rsp_addr, snoops[rsp_snoop_id].order, "snoop");
      end
      if (rsp_valid === 1'b1 && (rsp_kind == REFILL_MISS || (rsp_kind == REFILL_DATA && rsp_beat === 1'b1))) begin
        index = -1;
        foreach (refills[i]) begin
          if (index < 0 && refills[i].line == rsp_addr && refills[i].node == rsp_node) index = i;
        end
        if (index < 0) begin
          report_error($sformatf("refill answer of line %h to node %0d matches no refill notice", rsp_addr, rsp_node));
        end else begin
          if (rsp_kind == REFILL_DATA) judge(rsp_addr, refills[index].order, "refill notice");
          refills.delete(index);
        end
      end

      // descriptor posts, in push order
      if (dsc_valid === 1'b1) begin
        if (pushes.size() == 0) begin
          report_error($sformatf("descriptor of line %h with no push outstanding", dsc_desc[33:0]));
        end else begin
          if (pushes[0].line != dsc_desc[33:0])
            report_error($sformatf("descriptor of line %h, the oldest push outstanding is of line %h", dsc_desc[33:0], pushes[0].line));
          posted[pushes[0].line] = pushes[0].order;
          void'(pushes.pop_front());
        end
      end

      // arrivals
      if (snp_valid === 1'b1) begin
        snoops[snp_id] = '{line: snp_addr, node: 6'd0, order: arrivals};
        arrivals++;
      end
      if (psh_valid === 1'b1 && psh_kind === 1'b1) begin
        refills.push_back('{line: psh_addr, node: psh_node, order: arrivals});
        arrivals++;
      end
      if (psh_valid === 1'b1 && psh_kind === 1'b0 && psh_beat === 1'b0) begin
        pushes.push_back('{line: psh_addr, node: psh_node, order: arrivals});
        arrivals++;
      end
    end
  end

  final begin
    $display("%m: %0d data answers, %0d younger pushes of their lines not yet posted, %0d errors", answers, held, errors);
  end

endmodule

// The check watches the slice's ports from inside the top, so it is listed in tb/files.f
// alone and stays out of the sign-off's benches, which must not reach inside the design.
bind psb_slice psb_answer_order_check u_answer_check (.*);
