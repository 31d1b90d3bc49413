// Round-robin merge of slice record streams into one output port
// Every input has its own two-entry skid buffer, so one slice's records leave in their order. A round robin over the
// buffer heads fills a two-entry output buffer whose head drives the port. The input readies are raw flops, and the
// instantiating level forces them low where they meet a slice.
module csb_merge #(
  parameter int INPUTS = 4,
  parameter int WIDTH = 46
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,

  // slice side
  input  logic [INPUTS-1:0]             in_valid,
  output logic [INPUTS-1:0]             in_ready,
  input  logic [INPUTS-1:0][WIDTH-1:0]  in_data,

  // port
  output logic                          out_valid,
  input  logic                          out_ready,
  output logic [WIDTH-1:0]              out_data,

  // transfer at the port, one cycle late, for the counters
  output logic                          out_taken
);

  logic [INPUTS-1:0]             head_valid;
  logic [INPUTS-1:0][WIDTH-1:0]  head_data;
  logic [INPUTS-1:0]             request;
  logic [INPUTS-1:0]             grant;
  logic                          any_request;
  logic                          merged_valid;
  logic                          merged_ready;
  logic [WIDTH-1:0]              merged_data;
  logic                          port_valid;
  logic                          port_ready;

  // row merge registers
  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    csb_skid_buffer #(
      .WIDTH (WIDTH)
    ) u_skid (
      .clk           (clk),
      .rst_n         (rst_n),
      .ready_rst_n   (1'b1),
      .accept_enable (1'b1),
      .in_valid      (in_valid[i]),
      .in_ready      (in_ready[i]),
      .in_data       (in_data[i]),
      .out_valid     (head_valid[i]),
      .out_ready     (grant[i]),
      .out_data      (head_data[i])
    );
  end

  assign request = head_valid & {INPUTS{merged_ready}};

  csb_round_robin #(
    .WAYS (INPUTS)
  ) u_arbiter (
    .clk     (clk),
    .rst     (!rst_n),
    .request (request),
    .advance (any_request),
    .grant   (grant),
    .any     (any_request)
  );

  always_comb begin
    merged_data = '0;
    for (int i = 0; i < INPUTS; i++) begin
      merged_data = merged_data | (grant[i] ? head_data[i] : '0);
    end
  end

  assign merged_valid = any_request;

  // output register
  csb_skid_buffer #(
    .WIDTH (WIDTH)
  ) u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready_rst_n   (1'b1),
    .accept_enable (1'b1),
    .in_valid      (merged_valid),
    .in_ready      (merged_ready),
    .in_data       (merged_data),
    .out_valid     (port_valid),
    .out_ready     (port_ready),
    .out_data      (out_data)
  );

  // port handshake, held off while in reset
  assign out_valid = port_valid & port_rst_n;
  assign port_ready = out_ready & port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_taken <= 1'b0;
    end else begin
      out_taken <= out_valid & out_ready;
    end
  end

  // the AND-OR select needs a single grant
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_one_grant: assert ((grant & (grant - 1'b1)) == '0);
    end
  end

endmodule
