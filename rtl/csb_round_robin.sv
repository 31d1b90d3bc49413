// Round-robin arbiter; the way after the last grant has the highest priority
module csb_round_robin #(
  parameter int WAYS = 128
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [WAYS-1:0] request,
  input  logic            advance,
  output logic [WAYS-1:0] grant,
  output logic            any
);

  logic [WAYS-1:0] after_last;
  logic [WAYS-1:0] upper_request;
  logic [WAYS-1:0] upper_seen;
  logic [WAYS-1:0] all_seen;
  logic            upper_any;
  logic [WAYS-1:0] upper_below;
  logic [WAYS-1:0] all_below;

  // lowest request above the last grant, else lowest request
  assign upper_request = request & after_last;

  csb_prefix_or #(.WIDTH(WAYS)) u_upper_prefix (
    .bits   (upper_request),
    .result (upper_seen)
  );

  csb_prefix_or #(.WIDTH(WAYS)) u_all_prefix (
    .bits   (request),
    .result (all_seen)
  );

  assign upper_any = upper_seen[WAYS-1];
  assign any = all_seen[WAYS-1];
  assign upper_below = {upper_seen[WAYS-2:0], 1'b0};
  assign all_below = {all_seen[WAYS-2:0], 1'b0};
  assign grant = upper_any ? upper_request & ~upper_below : request & ~all_below;

  // pointer as a mask of the ways above the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '0;
    end else if (advance) begin
      after_last <= upper_any ? upper_below : all_below;
    end
  end

endmodule
