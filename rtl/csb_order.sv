// Per-connection lists of open messages, in open order, and the connection flags that commits read and write.
// A link puts a newly opened context behind its connection's tail, or makes it the head of an empty connection. A
// context gives up its head flag when it is picked, and its commit hands the head over to its successor. A link that
// meets the commit of its connection's tail makes the new context the head at once. The successor comes from the next
// pointer registered at the pick, or from the link done at that same edge, which the pointer missed.
module csb_order
  import csb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  // link of a newly opened context
  input  logic                                  link_valid,
  input  logic [LOCAL_CONN_W-1:0]               link_conn,
  input  logic [CTX_W-1:0]                      link_ctx,

  // commit in progress
  input  logic                                  commit_valid,
  input  logic [CTX_W-1:0]                      commit_ctx,
  input  logic [CONTEXTS-1:0]                   commit_select,
  input  logic [CONTEXTS-1:0]                   pick_taken,
  input  logic [LOCAL_CONN_W-1:0]               commit_conn,
  input  logic                                  commit_has_next,
  input  logic [CTX_W-1:0]                      commit_next,
  input  logic                                  commit_poison,

  // lists
  output logic [CONTEXTS-1:0]                   head,
  output logic [CONTEXTS-1:0]                   has_next,
  output logic [CONTEXTS-1:0][CTX_W-1:0]        next,

  // connections
  output logic [CONNECTIONS-1:0]                busy,
  output logic [CONNECTIONS-1:0]                poison,
  output logic [CONNECTIONS-1:0]                valid
);

  logic [CONNECTIONS-1:0]               link_conn_select;
  logic [CONNECTIONS-1:0]               commit_conn_select;
  logic [CONNECTIONS-1:0][CTX_W-1:0]    tail;
  logic                                 busy_now;
  logic [CTX_W-1:0]                     tail_now;

  logic                                 late_valid;
  logic [CTX_W-1:0]                     late_tail;
  logic [CTX_W-1:0]                     late_ctx;
  logic                                 successor_valid;
  logic [CTX_W-1:0]                     successor;

  logic                                 meets_commit;
  logic                                 link_to_empty;
  logic                                 link_behind;
  logic [CONTEXTS-1:0]                  behind_select;
  logic [CONTEXTS-1:0]                  link_head_select;
  logic [CONTEXTS-1:0]                  successor_select;

  // link: read the connection's tail
  csb_decoder #(.WAYS(CONNECTIONS), .INDEX_W(LOCAL_CONN_W)) u_link_conn_decoder (
    .enable (link_valid),
    .index  (link_conn),
    .onehot (link_conn_select)
  );

  assign busy_now = |(link_conn_select & busy);

  csb_onehot_select #(.WAYS(CONNECTIONS), .BITS(CTX_W)) u_tail_select (
    .select   (link_conn_select),
    .data     (tail),
    .selected (tail_now)
  );

  // commit: successor of the committing context
  assign successor_valid = commit_has_next || (late_valid && late_tail == commit_ctx);
  assign successor = commit_has_next ? commit_next : late_ctx;

  // link and commit of one connection's tail in one cycle
  assign meets_commit = commit_valid && commit_conn == link_conn && !successor_valid;
  assign link_to_empty = !busy_now || meets_commit;
  assign link_behind = link_valid && !link_to_empty;

  csb_decoder #(.WAYS(CONTEXTS), .INDEX_W(CTX_W)) u_behind_decoder (
    .enable (link_behind),
    .index  (tail_now),
    .onehot (behind_select)
  );

  csb_decoder #(.WAYS(CONTEXTS), .INDEX_W(CTX_W)) u_link_head_decoder (
    .enable (link_valid && link_to_empty),
    .index  (link_ctx),
    .onehot (link_head_select)
  );

  csb_decoder #(.WAYS(CONTEXTS), .INDEX_W(CTX_W)) u_successor_decoder (
    .enable (commit_valid && successor_valid),
    .index  (successor),
    .onehot (successor_select)
  );

  // the link at this edge, for a commit picked at this edge
  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= link_behind;
    end
  end

  always_ff @(posedge clk) begin
    late_tail <= tail_now;
    late_ctx <= link_ctx;
  end

  // per-context list state
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic             next_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        head[c] <= 1'b0;
        has_next[c] <= 1'b0;
      end else begin
        head[c] <= !pick_taken[c] && (link_head_select[c] || successor_select[c] || head[c]);
        has_next[c] <= behind_select[c] || (has_next[c] && !commit_select[c]);
      end
    end

    csb_clock_gate u_next_gate (
      .clk       (clk),
      .enable    (behind_select[c] || rst),
      .scan_en   (scan_en),
      .gated_clk (next_clk)
    );

    logic [CTX_W-1:0] next_q;

    always_ff @(posedge next_clk) begin
      next_q <= link_ctx;
    end

    assign next[c] = next_q;
  end

  // per-connection state
  csb_decoder #(.WAYS(CONNECTIONS), .INDEX_W(LOCAL_CONN_W)) u_commit_conn_decoder (
    .enable (commit_valid),
    .index  (commit_conn),
    .onehot (commit_conn_select)
  );

  for (genvar k = 0; k < CONNECTIONS; k++) begin : g_conn
    logic             tail_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        busy[k] <= 1'b0;
        poison[k] <= 1'b0;
        valid[k] <= 1'b0;
      end else begin
        busy[k] <= link_conn_select[k] || (busy[k] && !(commit_conn_select[k] && !successor_valid));
        poison[k] <= commit_conn_select[k] ? commit_poison : poison[k];
        valid[k] <= commit_conn_select[k] || valid[k];
      end
    end

    csb_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (link_conn_select[k] || rst),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    logic [CTX_W-1:0] tail_q;

    always_ff @(posedge tail_clk) begin
      tail_q <= link_ctx;
    end

    assign tail[k] = tail_q;
  end

  // invariants
  a_link_unlisted: assert property (@(posedge clk) disable iff (rst)
    !(link_valid && (head[link_ctx] || has_next[link_ctx])));
  a_behind_tail: assert property (@(posedge clk) disable iff (rst) !(link_behind && has_next[tail_now]));
  a_head_taken: assert property (@(posedge clk) disable iff (rst) !(commit_valid && head[commit_ctx]));
  a_one_head: assert property (@(posedge clk) disable iff (rst) !(commit_valid && successor_valid && head[successor]));

endmodule
