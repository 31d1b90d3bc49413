// State of one context: open flag, message fields, both packet counts, fresh flags and poison reasons.
// Each count holds the packets still to come less one, so it starts at last_pkt and its top bit alone says done.
module csb_context
  import csb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // open
  input  logic                    open_select,
  input  logic [LOCAL_CONN_W-1:0] open_conn,
  input  logic [PKT_W-1:0]        open_last_pkt,
  input  logic [TAG_W-1:0]        open_tag,

  // verify pipeline
  input  logic                    verify_clear_fresh,
  input  logic                    verify_count_select,
  input  logic [COUNT_W-1:0]      verify_count_next,
  input  logic                    verify_failed,

  // placement pipeline
  input  logic                    place_clear_fresh,
  input  logic                    place_count_select,
  input  logic [COUNT_W-1:0]      place_count_next,
  input  logic                    place_failed,

  // commit
  input  logic                    close_select,

  // state
  output logic                    is_open,
  output logic [LOCAL_CONN_W-1:0] conn,
  output logic [PKT_W-1:0]        last_pkt,
  output logic [TAG_W-1:0]        msg_tag,
  output logic [COUNT_W-1:0]      verify_count,
  output logic [COUNT_W-1:0]      place_count,
  output logic                    verify_fresh,
  output logic                    place_fresh,
  output logic [1:0]              reasons,
  output logic                    done
);

  logic fields_clk;
  logic verify_clk;
  logic place_clk;

  // message fields, written by an open alone
  csb_clock_gate u_fields_gate (
    .clk       (clk),
    .enable    (open_select || rst),
    .scan_en   (scan_en),
    .gated_clk (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    conn <= open_conn;
    last_pkt <= open_last_pkt;
    msg_tag <= open_tag;
  end

  // packet counts
  csb_clock_gate u_verify_gate (
    .clk       (clk),
    .enable    (open_select || verify_count_select || rst),
    .scan_en   (scan_en),
    .gated_clk (verify_clk)
  );

  always_ff @(posedge verify_clk) begin
    verify_count <= open_select ? COUNT_W'(open_last_pkt) : verify_count_next;
  end

  csb_clock_gate u_place_gate (
    .clk       (clk),
    .enable    (open_select || place_count_select || rst),
    .scan_en   (scan_en),
    .gated_clk (place_clk)
  );

  always_ff @(posedge place_clk) begin
    place_count <= open_select ? COUNT_W'(open_last_pkt) : place_count_next;
  end

  assign done = verify_count[COUNT_W-1] && place_count[COUNT_W-1];

  // open flag
  always_ff @(posedge clk) begin
    if (rst) begin
      is_open <= 1'b0;
    end else if (open_select) begin
      is_open <= 1'b1;
    end else if (close_select) begin
      is_open <= 1'b0;
    end
  end

  // fresh flags and poison reasons; an open overrides the pipelines
  always_ff @(posedge clk) begin
    if (open_select) begin
      verify_fresh <= 1'b1;
      place_fresh <= 1'b1;
      reasons <= '0;
    end else begin
      if (verify_clear_fresh) begin
        verify_fresh <= 1'b0;
      end
      if (place_clear_fresh) begin
        place_fresh <= 1'b0;
      end
      if (verify_count_select && verify_failed) begin
        reasons[REASON_TAG] <= 1'b1;
      end
      if (place_count_select && place_failed) begin
        reasons[REASON_PLACE] <= 1'b1;
      end
    end
  end

endmodule
