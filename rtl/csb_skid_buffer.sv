// Two-entry buffer with a registered ready, full rate in both directions
module csb_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready_rst_n,
  input  logic             accept_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             ready_flop;
  logic             take;
  logic             give;
  logic             main_free;
  logic             spare_next;

  // ready_rst_n pulls a port or slice-boundary ready low as soon as reset asserts. Inside the top it is tied high,
  // because the synchronous reset is enough there and the reset tree stays off the handshake paths.
  assign in_ready = ready_flop & ready_rst_n;
  assign out_valid = main_valid;
  assign out_data = main_data;
  assign take = in_valid & in_ready;
  assign give = main_valid & out_ready;
  assign main_free = !main_valid | give;
  assign spare_next = (spare_valid & !give) | (take & !main_free);

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_flop <= 1'b0;
    end else begin
      main_valid <= spare_valid | take | !main_free;
      spare_valid <= spare_next;
      ready_flop <= accept_enable & !spare_next;
    end
  end

  // The data enables leave out in_valid, so the input pins see only one mux.
  always_ff @(posedge clk) begin
    if (main_free) begin
      main_data <= spare_valid ? spare_data : in_data;
    end
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

  // never more than two entries
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_no_overflow: assert (!(ready_flop && spare_valid));
      a_spare_behind_main: assert (!(spare_valid && !main_valid));
    end
  end

endmodule
