// Commit engine of a slice: one ready context per cycle becomes a completion or a poison notice.
// A context is ready when it is open, heads its connection's list and both of its counts are done. While the context
// in commit has a ready successor, we pick the successor next from the next pointer registered at the last pick, so one
// connection can commit every cycle; the round robin over ready heads starts all other chains, and takes over after
// eight commits in a row of one connection while another head is ready. Per-connection poison and valid flops and a
// forwarded connection-table write keep back-to-back commits of one connection exact.
module csb_commit
  import csb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic [2:0]                            slice_id,

  // contexts
  input  logic [CONTEXTS-1:0]                   context_open,
  input  logic [CONTEXTS-1:0]                   context_done,
  input  logic [CONTEXTS-1:0][LOCAL_CONN_W-1:0] context_conn,
  input  logic [CONTEXTS-1:0][1:0]              context_reasons,

  // lists and connections
  input  logic [CONTEXTS-1:0]                   head,
  input  logic [CONTEXTS-1:0]                   has_next,
  input  logic [CONTEXTS-1:0][CTX_W-1:0]        next,
  input  logic [CONNECTIONS-1:0]                conn_busy,
  input  logic [CONNECTIONS-1:0]                conn_poison,
  input  logic [CONNECTIONS-1:0]                conn_valid,

  // descriptor read, data in the next cycle
  output logic                                  descriptor_read,
  output logic [CTX_W-1:0]                      descriptor_address,
  input  logic [SEQ_W-1:0]                      descriptor_seq,
  input  logic [PKT_W-1:0]                      descriptor_last_pkt,
  input  logic [5:0]                            descriptor_flags,

  // commit in progress
  output logic                                  commit_valid,
  output logic [CTX_W-1:0]                      commit_ctx,
  output logic [CONTEXTS-1:0]                   commit_select,
  output logic [CONTEXTS-1:0]                   pick_taken,
  output logic [LOCAL_CONN_W-1:0]               commit_conn,
  output logic                                  commit_has_next,
  output logic [CTX_W-1:0]                      commit_next,
  output logic                                  commit_poison,

  // records
  input  logic                                  cmpl_room_one,
  input  logic                                  cmpl_room_two,
  input  logic                                  poison_room_one,
  input  logic                                  poison_room_two,
  output logic                                  cmpl_push,
  output logic [CMPL_W-1:0]                     cmpl_record,
  output logic                                  poison_push,
  output logic [POISON_W-1:0]                   poison_record,

  // connection capture for the registers
  input  logic                                  capture_request,
  input  logic [LOCAL_CONN_W-1:0]               capture_conn,
  output logic                                  capture_valid,
  output logic [2:0]                            capture_state,
  output logic [15:0]                           capture_expected,
  output logic [15:0]                           capture_completions,
  output logic [15:0]                           capture_poisons,

  // counter pulses
  output logic                                  completed,
  output logic                                  poisoned,
  output logic                                  seq_gap_seen
);

  localparam int CHAIN_LIMIT = 8;
  localparam int TABLE_W = 3 * 16;

  // commit in progress
  logic                          commit_valid_q;
  logic [CTX_W-1:0]              commit_ctx_q;
  logic [LOCAL_CONN_W-1:0]       table_conn_q;
  logic [CTX_W-1:0]              chain_next_q;
  logic                          chain_has_next_q;
  logic [2:0]                    chain_count_q;
  logic                          capture_q;

  // pick
  logic [CONTEXTS-1:0]           ready;
  logic [CONTEXTS-1:0]           ready_grant;
  logic                          ready_any;
  logic [CONTEXTS-1:0]           successor_select;
  logic                          successor_ready;
  logic                          chain_limit;
  logic                          use_chain;
  logic                          room;
  logic                          pick_allowed;
  logic                          pick;
  logic                          restart_chain;
  logic [CONTEXTS-1:0]           pick_select;
  logic [CTX_W-1:0]              grant_ctx;
  logic [LOCAL_CONN_W-1:0]       grant_conn;
  logic [CTX_W-1:0]              pick_ctx;
  logic [LOCAL_CONN_W-1:0]       pick_conn;
  logic [CTX_W-1:0]              pick_next;
  logic                          pick_has_next;

  // connection table; the macro is wider than the table word
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]                   table_read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [TABLE_W-1:0]            table_word;
  logic [TABLE_W-1:0]            table_next;
  logic                          forward_valid_q;
  logic [LOCAL_CONN_W-1:0]       forward_conn_q;
  logic [TABLE_W-1:0]            forward_word_q;
  logic                          forward;
  logic [15:0]                   expected_now;
  logic [15:0]                   completions_base;
  logic [15:0]                   poisons_base;
  logic [15:0]                   completions_next;
  logic [15:0]                   poisons_next;

  // decision
  logic [1:0]                    pick_reasons;
  logic [1:0]                    reasons_q;
  logic [CONNECTIONS-1:0]        conn_select;
  logic                          poison_now;
  logic                          valid_now;
  logic                          busy_now;
  logic                          restart;
  logic                          inherited;
  logic                          is_poison;
  logic                          seq_gap;
  logic [6:0]                    cmpl_flags;
  logic [2:0]                    poison_reason;

  csb_decoder #(.WAYS(CONTEXTS), .INDEX_W(CTX_W)) u_commit_decoder (
    .enable (commit_valid_q),
    .index  (commit_ctx_q),
    .onehot (commit_select)
  );

  // Ready heads. Every head is open, and a picked context has already given up its head flag.
  assign ready = head & context_done;

  csb_round_robin #(.WAYS(CONTEXTS)) u_round_robin (
    .clk     (clk),
    .rst     (rst),
    .request (ready),
    .advance (restart_chain),
    .grant   (ready_grant),
    .any     (ready_any)
  );

  // chained successor of the context in commit
  csb_decoder #(.WAYS(CONTEXTS), .INDEX_W(CTX_W)) u_successor_decoder (
    .enable (1'b1),
    .index  (chain_next_q),
    .onehot (successor_select)
  );

  assign successor_ready = commit_valid_q && chain_has_next_q && |(successor_select & context_done);
  assign chain_limit = chain_count_q == 3'(CHAIN_LIMIT - 1);
  assign use_chain = successor_ready && (!chain_limit || !ready_any);

  // The record of the commit in progress is not pushed yet, so a pick needs room for two records then.
  assign room = commit_valid_q ? cmpl_room_two && poison_room_two : cmpl_room_one && poison_room_one;
  assign pick_allowed = room && !capture_request;
  assign pick = pick_allowed && (use_chain || ready_any);
  assign restart_chain = pick_allowed && !use_chain && ready_any;

  // picked context, its connection and its next pointer
  for (genvar b = 0; b < CTX_W; b++) begin : g_encode
    logic [CONTEXTS-1:0] with_bit;
    for (genvar i = 0; i < CONTEXTS; i++) begin : g_way
      assign with_bit[i] = ready_grant[i] && (i >> b) % 2 == 1;
    end
    assign grant_ctx[b] = |with_bit;
  end

  csb_onehot_select #(.WAYS(CONTEXTS), .BITS(LOCAL_CONN_W)) u_grant_conn_select (
    .select   (ready_grant),
    .data     (context_conn),
    .selected (grant_conn)
  );

  assign pick_select = use_chain ? successor_select : ready_grant;
  assign pick_taken = pick_select & {CONTEXTS{pick_allowed}};
  assign pick_ctx = use_chain ? chain_next_q : grant_ctx;
  assign pick_conn = use_chain ? table_conn_q : grant_conn;

  csb_onehot_select #(.WAYS(CONTEXTS), .BITS(CTX_W)) u_next_select (
    .select   (pick_select),
    .data     (next),
    .selected (pick_next)
  );

  assign pick_has_next = |(pick_select & has_next);

  // The reasons are final once both counts are done, so they are taken at the pick.
  csb_onehot_select #(.WAYS(CONTEXTS), .BITS(2)) u_reasons_select (
    .select   (pick_select),
    .data     (context_reasons),
    .selected (pick_reasons)
  );

  assign descriptor_read = pick;
  assign descriptor_address = pick_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      commit_valid_q <= pick;
      capture_q <= capture_request;
    end
  end

  always_ff @(posedge clk) begin
    commit_ctx_q <= pick_ctx;
    table_conn_q <= capture_request ? capture_conn : pick_conn;
    chain_next_q <= pick_next;
    chain_has_next_q <= pick_has_next;
    reasons_q <= pick_reasons;
    if (!use_chain) begin
      chain_count_q <= '0;
    end else if (!chain_limit) begin
      chain_count_q <= chain_count_q + 1'b1;
    end
  end

  // connection table: expected sequence number and record counts
  csb_sram_1r1w #(.WORDS(128), .BITS(64)) u_table (
    .clk           (clk),
    .read_enable   (pick || capture_request),
    .read_address  (capture_request ? capture_conn : pick_conn),
    .read_data     (table_read_data),
    .write_enable  (commit_valid_q),
    .write_address (table_conn_q),
    .write_data    ({{(64 - TABLE_W){1'b0}}, table_next})
  );

  // The read misses the write of the commit one cycle ahead, so that word is forwarded.
  assign forward = forward_valid_q && forward_conn_q == table_conn_q;
  assign table_word = forward ? forward_word_q : table_read_data[TABLE_W-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_valid_q <= 1'b0;
    end else begin
      forward_valid_q <= commit_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    forward_conn_q <= table_conn_q;
    forward_word_q <= table_next;
  end

  // completion or poison notice
  csb_decoder #(.WAYS(CONNECTIONS), .INDEX_W(LOCAL_CONN_W)) u_conn_decoder (
    .enable (1'b1),
    .index  (table_conn_q),
    .onehot (conn_select)
  );

  assign poison_now = |(conn_select & conn_poison);
  assign valid_now = |(conn_select & conn_valid);
  assign busy_now = |(conn_select & conn_busy);

  assign restart = descriptor_flags[FLAG_RESTART];
  assign inherited = poison_now && !restart;
  assign is_poison = |reasons_q || inherited;

  assign expected_now = table_word[47:32];
  assign completions_base = valid_now ? table_word[31:16] : '0;
  assign poisons_base = valid_now ? table_word[15:0] : '0;
  assign seq_gap = valid_now && !restart && descriptor_seq != expected_now;
  assign completions_next = is_poison ? completions_base : completions_base + 1'b1;
  assign poisons_next = is_poison ? poisons_base + 1'b1 : poisons_base;
  assign table_next = {descriptor_seq + 1'b1, completions_next, poisons_next};

  assign cmpl_flags[6:2] = descriptor_flags[5:1];
  assign cmpl_flags[FLAG_SEQ_GAP] = seq_gap;
  assign cmpl_flags[FLAG_RESTART] = restart;
  assign poison_reason[REASON_INHERITED] = inherited;
  assign poison_reason[REASON_PLACE] = reasons_q[REASON_PLACE];
  assign poison_reason[REASON_TAG] = reasons_q[REASON_TAG];

  assign cmpl_push = commit_valid_q && !is_poison;
  assign cmpl_record = {slice_id, table_conn_q, commit_ctx_q, descriptor_seq, descriptor_last_pkt, cmpl_flags};
  assign poison_push = commit_valid_q && is_poison;
  assign poison_record = {slice_id, table_conn_q, commit_ctx_q, descriptor_seq, poison_reason};

  assign commit_valid = commit_valid_q;
  assign commit_ctx = commit_ctx_q;
  assign commit_conn = table_conn_q;
  assign commit_has_next = chain_has_next_q;
  assign commit_next = chain_next_q;
  assign commit_poison = is_poison;

  // capture, in the cycle after the read
  assign capture_valid = capture_q;
  assign capture_state = {busy_now, poison_now, valid_now};
  assign capture_expected = valid_now ? expected_now : '0;
  assign capture_completions = completions_base;
  assign capture_poisons = poisons_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      completed <= 1'b0;
      poisoned <= 1'b0;
      seq_gap_seen <= 1'b0;
    end else begin
      completed <= cmpl_push;
      poisoned <= poison_push;
      seq_gap_seen <= commit_valid_q && seq_gap;
    end
  end

  // invariants
  a_pick_ready: assert property (@(posedge clk) disable iff (rst)
    !(pick && (pick_select & context_open & context_done) == '0));
  a_head_open: assert property (@(posedge clk) disable iff (rst) (head & ~context_open) == '0);
  a_restart_at_head: assert property (@(posedge clk) disable iff (rst) !(restart_chain && (pick_select & head) == '0));
  a_capture_alone: assert property (@(posedge clk) disable iff (rst) !(commit_valid_q && capture_q));

endmodule
