// Message opens: checks the context is free, initialises it and asks for the link behind its connection's tail
module csb_open
  import csb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // open from the slice input register
  input  logic                    open_valid,
  input  logic [LOCAL_CONN_W-1:0] open_conn,
  input  logic [CTX_W-1:0]        open_ctx,

  // context state
  input  logic [CONTEXTS-1:0]     context_open,

  // context initialisation and descriptor write
  output logic [CONTEXTS-1:0]     init_select,
  output logic                    accept,

  // link request, one cycle later
  output logic                    link_valid,
  output logic [LOCAL_CONN_W-1:0] link_conn,
  output logic [CTX_W-1:0]        link_ctx,

  // counter pulse; link_valid counts the opens that opened a context
  output logic                    dropped
);

  logic [CONTEXTS-1:0] ctx_select;
  logic                in_range;
  logic                open_now;

  csb_decoder #(.WAYS(CONTEXTS), .INDEX_W(CTX_W)) u_decoder (
    .enable (1'b1),
    .index  (open_ctx),
    .onehot (ctx_select)
  );

  if (CONTEXTS < 2 ** CTX_W) begin : g_range
    assign in_range = open_ctx < CTX_W'(CONTEXTS);
  end else begin : g_all
    assign in_range = 1'b1;
  end

  assign open_now = |(ctx_select & context_open);
  assign accept = open_valid && in_range && !open_now;
  assign init_select = ctx_select & {CONTEXTS{accept}};

  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid <= 1'b0;
      dropped <= 1'b0;
    end else begin
      link_valid <= accept;
      dropped <= open_valid && !accept;
    end
  end

  always_ff @(posedge clk) begin
    link_conn <= open_conn;
    link_ctx <= open_ctx;
  end

endmodule
