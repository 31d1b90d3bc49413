// Hardened slice of the commit scoreboard
// Unread input bits: conn[9:7] of every record (the top steers on them), open flags 8 to 6, and scan_in (the flow
// stitches the chains).
// verilator lint_off UNUSEDSIGNAL
module csb_slice
  import csb_pkg::*;
(
  // core clock and reset
  input  logic                clk,
  input  logic                rst_n,

  // ring clock and the ring reset, passed hop by hop
  input  logic                ring_clk,
  input  logic                ring_rst_in_n,
  output logic                ring_rst_out_n,

  // position in the top, tied at the top
  input  logic [2:0]          slice_id,

  // verify results
  input  logic                verify_valid,
  output logic                verify_ready,
  input  logic [VERIFY_W-1:0] verify_data,

  // placement acks
  input  logic                place_valid,
  output logic                place_ready,
  input  logic [PLACE_W-1:0]  place_data,

  // message opens
  input  logic                open_valid,
  output logic                open_ready,
  input  logic [OPEN_W-1:0]   open_data,

  // completions
  output logic                cmpl_valid,
  input  logic                cmpl_ready,
  output logic [CMPL_W-1:0]   cmpl_data,

  // poison notices
  output logic                poison_valid,
  input  logic                poison_ready,
  output logic [POISON_W-1:0] poison_data,

  // register ring
  input  logic                ring_in_valid,
  output logic                ring_in_ready,
  input  logic [RING_W-1:0]   ring_in_data,
  output logic                ring_out_valid,
  input  logic                ring_out_ready,
  output logic [RING_W-1:0]   ring_out_data,

  // scan
  input  logic                scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);
  // verilator lint_on UNUSEDSIGNAL

  // descriptor word layout
  localparam int DESCRIPTOR_W = SEQ_W + 6 + PKT_W;

  // resets
  logic                                  core_rst_n;
  logic                                  rst;

  // boundary registers
  logic                                  ready_q;
  logic                                  verify_valid_q;
  logic [LOCAL_CONN_W-1:0]               verify_conn_q;
  logic [CTX_W-1:0]                      verify_ctx_q;
  logic [PKT_W-1:0]                      verify_pkt_q;
  logic                                  verify_ok_q;
  logic [TAG_W-1:0]                      verify_tag_q;
  logic                                  place_valid_q;
  logic [LOCAL_CONN_W-1:0]               place_conn_q;
  logic [CTX_W-1:0]                      place_ctx_q;
  logic [PKT_W-1:0]                      place_pkt_q;
  logic                                  place_ok_q;
  logic                                  open_valid_q;
  logic [LOCAL_CONN_W-1:0]               open_conn_q;
  logic [CTX_W-1:0]                      open_ctx_q;
  logic [PKT_W-1:0]                      open_last_pkt_q;
  logic [SEQ_W-1:0]                      open_seq_q;
  logic [5:0]                            open_flags_q;

  // context state
  logic [CONTEXTS-1:0]                   context_open;
  logic [CONTEXTS-1:0][LOCAL_CONN_W-1:0] context_conn;
  logic [CONTEXTS-1:0][PKT_W-1:0]        context_last_pkt;
  logic [CONTEXTS-1:0][TAG_W-1:0]        context_tag;
  logic [CONTEXTS-1:0][COUNT_W-1:0]      context_verify_count;
  logic [CONTEXTS-1:0][COUNT_W-1:0]      context_place_count;
  logic [CONTEXTS-1:0]                   context_verify_fresh;
  logic [CONTEXTS-1:0]                   context_place_fresh;
  logic [CONTEXTS-1:0][1:0]              context_reasons;
  logic [CONTEXTS-1:0]                   context_done;

  // open path
  logic [CONTEXTS-1:0]                   init_select;
  logic                                  open_accept;
  logic                                  link_valid;
  logic [LOCAL_CONN_W-1:0]               link_conn;
  logic [CTX_W-1:0]                      link_ctx;
  logic                                  open_dropped;

  // event pipelines
  logic [CONTEXTS-1:0]                   verify_clear_fresh;
  logic [CONTEXTS-1:0]                   verify_count_select;
  logic [COUNT_W-1:0]                    verify_count_next;
  logic                                  verify_failed;
  logic                                  verify_not_open;
  logic                                  verify_wrong_conn;
  logic                                  verify_past_last;
  logic                                  verify_wrong_tag;
  logic                                  verify_new;
  logic                                  verify_duplicate;
  logic [CONTEXTS-1:0]                   place_clear_fresh;
  logic [CONTEXTS-1:0]                   place_count_select;
  logic [COUNT_W-1:0]                    place_count_next;
  logic                                  place_failed;
  logic                                  place_not_open;
  logic                                  place_wrong_conn;
  logic                                  place_past_last;
  logic                                  place_new;
  logic                                  place_duplicate;

  // lists and connections
  logic [CONTEXTS-1:0]                   head;
  logic [CONTEXTS-1:0]                   has_next;
  logic [CONTEXTS-1:0][CTX_W-1:0]        next;
  logic [CONNECTIONS-1:0]                conn_busy;
  logic [CONNECTIONS-1:0]                conn_poison;
  logic [CONNECTIONS-1:0]                conn_valid;

  // commit
  logic                                  descriptor_read;
  logic [CTX_W-1:0]                      descriptor_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]                           descriptor_word;
  // verilator lint_on UNUSEDSIGNAL
  logic                                  commit_valid;
  logic [CTX_W-1:0]                      commit_ctx;
  logic [LOCAL_CONN_W-1:0]               commit_conn;
  logic                                  commit_has_next;
  logic [CTX_W-1:0]                      commit_next;
  logic                                  commit_poison;
  logic [CONTEXTS-1:0]                   commit_select;
  logic [CONTEXTS-1:0]                   pick_taken;
  logic                                  completed;
  logic                                  poisoned;
  logic                                  seq_gap_seen;

  // records
  logic                                  cmpl_push;
  logic [CMPL_W-1:0]                     cmpl_record;
  logic                                  cmpl_room_one;
  logic                                  cmpl_room_two;
  logic                                  poison_push;
  logic [POISON_W-1:0]                   poison_record;
  logic                                  poison_room_one;
  logic                                  poison_room_two;

  // registers
  logic                                  core_request;
  logic                                  core_write;
  logic [7:0]                            core_address;
  logic [15:0]                           core_write_data;
  logic                                  core_done;
  logic                                  core_known;
  logic [15:0]                           core_read_data;
  logic                                  capture_request;
  logic [LOCAL_CONN_W-1:0]               capture_conn;
  logic                                  capture_valid;
  logic [2:0]                            capture_state;
  logic [15:0]                           capture_expected;
  logic [15:0]                           capture_completions;
  logic [15:0]                           capture_poisons;

  // core reset
  csb_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  assign rst = !core_rst_n;

  // Boundary readys: a flop, forced low at once by the reset synchronizer when reset asserts.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign verify_ready = ready_q && core_rst_n;
  assign place_ready = ready_q && core_rst_n;
  assign open_ready = ready_q && core_rst_n;

  // input registers; conn[9:7] selected this slice at the top
  always_ff @(posedge clk) begin
    if (rst) begin
      verify_valid_q <= 1'b0;
      place_valid_q <= 1'b0;
      open_valid_q <= 1'b0;
    end else begin
      verify_valid_q <= verify_valid && ready_q;
      place_valid_q <= place_valid && ready_q;
      open_valid_q <= open_valid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    verify_conn_q <= verify_data[24:18];
    verify_ctx_q <= verify_data[17:11];
    verify_pkt_q <= verify_data[10:5];
    verify_ok_q <= verify_data[4];
    verify_tag_q <= verify_data[3:0];
    place_conn_q <= place_data[20:14];
    place_ctx_q <= place_data[13:7];
    place_pkt_q <= place_data[6:1];
    place_ok_q <= place_data[0];
    open_conn_q <= open_data[44:38];
    open_ctx_q <= open_data[37:31];
    open_last_pkt_q <= open_data[30:25];
    open_seq_q <= open_data[24:9];
    open_flags_q <= open_data[5:0];
  end

  // opens
  csb_open u_open (
    .clk           (clk),
    .rst           (rst),
    .open_valid    (open_valid_q),
    .open_conn     (open_conn_q),
    .open_ctx      (open_ctx_q),
    .context_open  (context_open),
    .init_select   (init_select),
    .accept        (open_accept),
    .link_valid    (link_valid),
    .link_conn     (link_conn),
    .link_ctx      (link_ctx),
    .dropped       (open_dropped)
  );

  // descriptors: sequence number, flags 5 to 0 and last packet of each open message
  csb_sram_1r1w #(.WORDS(128), .BITS(64)) u_descriptors (
    .clk           (clk),
    .read_enable   (descriptor_read),
    .read_address  (descriptor_address),
    .read_data     (descriptor_word),
    .write_enable  (open_accept),
    .write_address (open_ctx_q),
    .write_data    ({{(64 - DESCRIPTOR_W){1'b0}}, open_seq_q, open_flags_q, open_last_pkt_q})
  );

  // contexts
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    csb_context u_context (
      .clk                 (clk),
      .rst                 (rst),
      .scan_en             (scan_en),
      .open_select         (init_select[c]),
      .open_conn           (open_conn_q),
      .open_last_pkt       (open_last_pkt_q),
      .open_tag            (open_seq_q[TAG_W-1:0]),
      .verify_clear_fresh  (verify_clear_fresh[c]),
      .verify_count_select (verify_count_select[c]),
      .verify_count_next   (verify_count_next),
      .verify_failed       (verify_failed),
      .place_clear_fresh   (place_clear_fresh[c]),
      .place_count_select  (place_count_select[c]),
      .place_count_next    (place_count_next),
      .place_failed        (place_failed),
      .close_select        (commit_select[c]),
      .is_open             (context_open[c]),
      .conn                (context_conn[c]),
      .last_pkt            (context_last_pkt[c]),
      .msg_tag             (context_tag[c]),
      .verify_count        (context_verify_count[c]),
      .place_count         (context_place_count[c]),
      .verify_fresh        (context_verify_fresh[c]),
      .place_fresh         (context_place_fresh[c]),
      .reasons             (context_reasons[c]),
      .done                (context_done[c])
    );
  end

  // event pipelines
  csb_event_pipe #(.CHECK_TAG(1'b1)) u_verify (
    .clk              (clk),
    .rst              (rst),
    .event_valid      (verify_valid_q),
    .event_conn       (verify_conn_q),
    .event_ctx        (verify_ctx_q),
    .event_pkt        (verify_pkt_q),
    .event_ok         (verify_ok_q),
    .event_tag        (verify_tag_q),
    .context_open     (context_open),
    .context_conn     (context_conn),
    .context_last_pkt (context_last_pkt),
    .context_tag      (context_tag),
    .context_fresh    (context_verify_fresh),
    .context_count    (context_verify_count),
    .commit_valid     (commit_valid),
    .commit_ctx       (commit_ctx),
    .clear_fresh      (verify_clear_fresh),
    .count_select     (verify_count_select),
    .count_next       (verify_count_next),
    .failed           (verify_failed),
    .drop_not_open    (verify_not_open),
    .drop_conn        (verify_wrong_conn),
    .drop_pkt         (verify_past_last),
    .drop_tag         (verify_wrong_tag),
    .new_bit          (verify_new),
    .duplicate        (verify_duplicate)
  );

  csb_event_pipe #(.CHECK_TAG(1'b0)) u_place (
    .clk              (clk),
    .rst              (rst),
    .event_valid      (place_valid_q),
    .event_conn       (place_conn_q),
    .event_ctx        (place_ctx_q),
    .event_pkt        (place_pkt_q),
    .event_ok         (place_ok_q),
    .event_tag        ('0),
    .context_open     (context_open),
    .context_conn     (context_conn),
    .context_last_pkt (context_last_pkt),
    .context_tag      (context_tag),
    .context_fresh    (context_place_fresh),
    .context_count    (context_place_count),
    .commit_valid     (commit_valid),
    .commit_ctx       (commit_ctx),
    .clear_fresh      (place_clear_fresh),
    .count_select     (place_count_select),
    .count_next       (place_count_next),
    .failed           (place_failed),
    .drop_not_open    (place_not_open),
    .drop_conn        (place_wrong_conn),
    .drop_pkt         (place_past_last),
    // verilator lint_off PINCONNECTEMPTY
    .drop_tag         (),
    // verilator lint_on PINCONNECTEMPTY
    .new_bit          (place_new),
    .duplicate        (place_duplicate)
  );

  // connection lists
  csb_order u_order (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .link_valid      (link_valid),
    .link_conn       (link_conn),
    .link_ctx        (link_ctx),
    .commit_valid    (commit_valid),
    .commit_ctx      (commit_ctx),
    .commit_select   (commit_select),
    .pick_taken      (pick_taken),
    .commit_conn     (commit_conn),
    .commit_has_next (commit_has_next),
    .commit_next     (commit_next),
    .commit_poison   (commit_poison),
    .head            (head),
    .has_next        (has_next),
    .next            (next),
    .busy            (conn_busy),
    .poison          (conn_poison),
    .valid           (conn_valid)
  );

  // commits
  csb_commit u_commit (
    .clk                 (clk),
    .rst                 (rst),
    .slice_id            (slice_id),
    .context_open        (context_open),
    .context_done        (context_done),
    .context_conn        (context_conn),
    .context_reasons     (context_reasons),
    .head                (head),
    .has_next            (has_next),
    .next                (next),
    .conn_busy           (conn_busy),
    .conn_poison         (conn_poison),
    .conn_valid          (conn_valid),
    .descriptor_read     (descriptor_read),
    .descriptor_address  (descriptor_address),
    .descriptor_seq      (descriptor_word[PKT_W+6 +: SEQ_W]),
    .descriptor_last_pkt (descriptor_word[PKT_W-1:0]),
    .descriptor_flags    (descriptor_word[PKT_W +: 6]),
    .commit_valid        (commit_valid),
    .commit_ctx          (commit_ctx),
    .commit_select       (commit_select),
    .pick_taken          (pick_taken),
    .commit_conn         (commit_conn),
    .commit_has_next     (commit_has_next),
    .commit_next         (commit_next),
    .commit_poison       (commit_poison),
    .cmpl_room_one       (cmpl_room_one),
    .cmpl_room_two       (cmpl_room_two),
    .poison_room_one     (poison_room_one),
    .poison_room_two     (poison_room_two),
    .cmpl_push           (cmpl_push),
    .cmpl_record         (cmpl_record),
    .poison_push         (poison_push),
    .poison_record       (poison_record),
    .capture_request     (capture_request),
    .capture_conn        (capture_conn),
    .capture_valid       (capture_valid),
    .capture_state       (capture_state),
    .capture_expected    (capture_expected),
    .capture_completions (capture_completions),
    .capture_poisons     (capture_poisons),
    .completed           (completed),
    .poisoned            (poisoned),
    .seq_gap_seen        (seq_gap_seen)
  );

  // outputs
  csb_cmpl_fifo u_cmpl_fifo (
    .clk         (clk),
    .rst         (rst),
    .push        (cmpl_push),
    .push_record (cmpl_record),
    .out_valid   (cmpl_valid),
    .out_ready   (cmpl_ready),
    .out_record  (cmpl_data),
    .room_one    (cmpl_room_one),
    .room_two    (cmpl_room_two)
  );

  csb_poison_queue u_poison_queue (
    .clk         (clk),
    .rst         (rst),
    .push        (poison_push),
    .push_record (poison_record),
    .out_valid   (poison_valid),
    .out_ready   (poison_ready),
    .out_record  (poison_data),
    .room_one    (poison_room_one),
    .room_two    (poison_room_two)
  );

  // register ring
  csb_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_in_n   (ring_rst_in_n),
    .ring_rst_out_n  (ring_rst_out_n),
    .node_number     ({1'b0, slice_id} + FIRST_SLICE_NODE),
    .id_value        (SLICE_ID_BASE + 16'(slice_id)),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .core_request    (core_request),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_done       (core_done),
    .core_known      (core_known),
    .core_read_data  (core_read_data)
  );

  csb_slice_regs u_regs (
    .clk                 (clk),
    .rst                 (rst),
    .core_request        (core_request),
    .core_write          (core_write),
    .core_address        (core_address),
    .core_write_data     (core_write_data),
    .core_done           (core_done),
    .core_known          (core_known),
    .core_read_data      (core_read_data),
    .opened              (link_valid),
    .open_dropped        (open_dropped),
    .verify_new          (verify_new),
    .place_new           (place_new),
    .verify_duplicate    (verify_duplicate),
    .place_duplicate     (place_duplicate),
    .verify_not_open     (verify_not_open),
    .place_not_open      (place_not_open),
    .verify_wrong_conn   (verify_wrong_conn),
    .place_wrong_conn    (place_wrong_conn),
    .verify_past_last    (verify_past_last),
    .place_past_last     (place_past_last),
    .wrong_tag           (verify_wrong_tag),
    .completed           (completed),
    .poisoned            (poisoned),
    .seq_gap             (seq_gap_seen),
    .capture_request     (capture_request),
    .capture_conn        (capture_conn),
    .capture_valid       (capture_valid),
    .capture_state       (capture_state),
    .capture_expected    (capture_expected),
    .capture_completions (capture_completions),
    .capture_poisons     (capture_poisons)
  );

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

endmodule
