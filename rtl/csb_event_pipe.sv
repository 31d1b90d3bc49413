// One event pipeline of a slice, for verify results or for placement acks.
// S1 checks the event against its context and reads the context's bitmap word. S2 takes the word written by the event
// one stage ahead if that event hit the same context, else zero if the context is fresh, else the word read; it tests
// the packet's bit and writes the word back with the bit set. S3 counts a new bit down in the context's count, and a
// failed result marks the message poisoned.
module csb_event_pipe
  import csb_pkg::*;
#(
  parameter bit CHECK_TAG = 1'b1
) (
  input  logic                                  clk,
  input  logic                                  rst,

  // event from the slice input register
  input  logic                                  event_valid,
  input  logic [LOCAL_CONN_W-1:0]               event_conn,
  input  logic [CTX_W-1:0]                      event_ctx,
  input  logic [PKT_W-1:0]                      event_pkt,
  input  logic                                  event_ok,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TAG_W-1:0]                      event_tag,
  // verilator lint_on UNUSEDSIGNAL

  // context state
  input  logic [CONTEXTS-1:0]                   context_open,
  input  logic [CONTEXTS-1:0][LOCAL_CONN_W-1:0] context_conn,
  input  logic [CONTEXTS-1:0][PKT_W-1:0]        context_last_pkt,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CONTEXTS-1:0][TAG_W-1:0]        context_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [CONTEXTS-1:0]                   context_fresh,
  input  logic [CONTEXTS-1:0][COUNT_W-1:0]      context_count,

  // context in commit this cycle
  input  logic                                  commit_valid,
  input  logic [CTX_W-1:0]                      commit_ctx,

  // context updates
  output logic [CONTEXTS-1:0]                   clear_fresh,
  output logic [CONTEXTS-1:0]                   count_select,
  output logic [COUNT_W-1:0]                    count_next,
  output logic                                  failed,

  // counter pulses
  output logic                                  drop_not_open,
  output logic                                  drop_conn,
  output logic                                  drop_pkt,
  output logic                                  drop_tag,
  output logic                                  new_bit,
  output logic                                  duplicate
);

  logic [CONTEXTS-1:0]     event_select;
  logic                    open_now;
  logic                    fresh_now;
  logic [LOCAL_CONN_W-1:0] conn_now;
  logic [PKT_W-1:0]        last_pkt_now;
  logic                    wrong_tag;
  logic                    not_open;
  logic                    wrong_conn;
  logic                    past_last;
  logic                    pass;
  logic                    forward;

  logic                    s1_pass;
  logic [CTX_W-1:0]        s1_ctx;
  logic [PKT_W-1:0]        s1_pkt;
  logic                    s1_ok;
  logic                    s1_fresh;
  logic                    s1_forward;

  logic [PACKETS-1:0]      read_word;
  logic [PACKETS-1:0]      pkt_select;
  logic [PACKETS-1:0]      word;
  logic [PACKETS-1:0]      word_set;
  logic                    seen;

  logic                    s2_new;
  logic [CTX_W-1:0]        s2_ctx;
  logic                    s2_ok;
  logic [PACKETS-1:0]      s2_word;

  logic [COUNT_W-1:0]      count_now;

  // S1: context checks
  csb_decoder #(.WAYS(CONTEXTS), .INDEX_W(CTX_W)) u_event_decoder (
    .enable (1'b1),
    .index  (event_ctx),
    .onehot (event_select)
  );

  assign open_now = |(event_select & context_open);
  assign fresh_now = |(event_select & context_fresh);

  csb_onehot_select #(.WAYS(CONTEXTS), .BITS(LOCAL_CONN_W)) u_conn_select (
    .select   (event_select),
    .data     (context_conn),
    .selected (conn_now)
  );

  csb_onehot_select #(.WAYS(CONTEXTS), .BITS(PKT_W)) u_last_pkt_select (
    .select   (event_select),
    .data     (context_last_pkt),
    .selected (last_pkt_now)
  );

  if (CHECK_TAG) begin : g_tag
    logic [TAG_W-1:0] tag_now;

    csb_onehot_select #(.WAYS(CONTEXTS), .BITS(TAG_W)) u_tag_select (
      .select   (event_select),
      .data     (context_tag),
      .selected (tag_now)
    );

    assign wrong_tag = event_tag != tag_now;
  end else begin : g_no_tag
    assign wrong_tag = 1'b0;
  end

  // A context counts as closed from the cycle in which it commits.
  assign not_open = !open_now || (commit_valid && commit_ctx == event_ctx);
  assign wrong_conn = event_conn != conn_now;
  assign past_last = event_pkt > last_pkt_now;
  assign pass = event_valid && !not_open && !wrong_conn && !past_last && !wrong_tag;
  assign forward = s1_pass && s1_ctx == event_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_pass <= 1'b0;
      drop_not_open <= 1'b0;
      drop_conn <= 1'b0;
      drop_pkt <= 1'b0;
      drop_tag <= 1'b0;
    end else begin
      s1_pass <= pass;
      drop_not_open <= event_valid && not_open;
      drop_conn <= event_valid && !not_open && wrong_conn;
      drop_pkt <= event_valid && !not_open && !wrong_conn && past_last;
      drop_tag <= event_valid && !not_open && !wrong_conn && !past_last && wrong_tag;
    end
  end

  always_ff @(posedge clk) begin
    s1_ctx <= event_ctx;
    s1_pkt <= event_pkt;
    s1_ok <= event_ok;
    s1_fresh <= fresh_now;
    s1_forward <= forward;
  end

  // bitmap, one word per context
  csb_sram_1r1w #(.WORDS(128), .BITS(64)) u_bitmap (
    .clk           (clk),
    .read_enable   (event_valid),
    .read_address  (event_ctx),
    .read_data     (read_word),
    .write_enable  (s1_pass),
    .write_address (s1_ctx),
    .write_data    (word_set)
  );

  // S2: bit test and set
  csb_decoder #(.WAYS(PACKETS), .INDEX_W(PKT_W)) u_pkt_decoder (
    .enable (1'b1),
    .index  (s1_pkt),
    .onehot (pkt_select)
  );

  // The SRAM word misses the write of the event one stage ahead, so that event's word replaces it (never ORed in:
  // the SRAM may still hold a previous message's bits). A fresh context's word is taken as zero.
  always_comb begin
    if (s1_forward) begin
      word = s2_word;
    end else if (s1_fresh) begin
      word = '0;
    end else begin
      word = read_word;
    end
  end

  assign seen = |(word & pkt_select);
  assign word_set = word | pkt_select;

  csb_decoder #(.WAYS(CONTEXTS), .INDEX_W(CTX_W)) u_write_decoder (
    .enable (s1_pass),
    .index  (s1_ctx),
    .onehot (clear_fresh)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_new <= 1'b0;
      duplicate <= 1'b0;
    end else begin
      s2_new <= s1_pass && !seen;
      duplicate <= s1_pass && seen;
    end
  end

  always_ff @(posedge clk) begin
    s2_word <= word_set;
    s2_ctx <= s1_ctx;
    s2_ok <= s1_ok;
  end

  // S3: count down
  csb_decoder #(.WAYS(CONTEXTS), .INDEX_W(CTX_W)) u_count_decoder (
    .enable (s2_new),
    .index  (s2_ctx),
    .onehot (count_select)
  );

  csb_onehot_select #(.WAYS(CONTEXTS), .BITS(COUNT_W)) u_count_select (
    .select   (count_select),
    .data     (context_count),
    .selected (count_now)
  );

  // Count down with the borrow of each bit taken in parallel, to keep the count loop short.
  for (genvar b = 0; b < COUNT_W; b++) begin : g_decrement
    if (b == 0) begin : g_low
      assign count_next[b] = !count_now[b];
    end else begin : g_high
      assign count_next[b] = count_now[b] ^ (count_now[b-1:0] == '0);
    end
  end

  assign failed = !s2_ok;
  assign new_bit = s2_new;

  // invariants
  a_no_underflow: assert property (@(posedge clk) disable iff (rst) !(s2_new && count_now[COUNT_W-1]));
  a_fresh_unchanged: assert property (@(posedge clk) disable iff (rst)
    !(s1_pass && !s1_forward && s1_fresh != context_fresh[s1_ctx]));

endmodule
