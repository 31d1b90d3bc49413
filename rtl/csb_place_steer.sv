// Placement steering: acks from the north edge, down the centre channel, to the slices
// Each ack stream is caught in a two-entry skid buffer at the north pins and moves down the channel into a second
// two-entry skid buffer at the spine centre, where a round robin per slice picks among the four streams. Both buffers
// have registered readies, so no path runs up and down the channel in one cycle.
module csb_place_steer
  import csb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             port_rst_n,

  // north ports
  input  logic [3:0]                       place_valid,
  output logic [3:0]                       place_ready,
  input  logic [3:0][PLACE_W-1:0]          place_data,

  // slice side
  input  logic [SLICES-1:0]                slice_place_ready,
  output logic [SLICES-1:0]                slice_place_valid,
  output logic [SLICES-1:0][PLACE_W-1:0]   slice_place_data,

  // transfers at the ports, one cycle late, for the counters
  output logic [3:0]                       place_taken
);

  logic [SLICES-1:0]        slice_up;
  logic [3:0]               north_valid;
  logic [3:0][PLACE_W-1:0]  north_data;
  logic [3:0]               centre_ready;
  logic [3:0]               centre_valid;
  logic [3:0][PLACE_W-1:0]  centre_data;
  logic [3:0]               centre_pop;

  // slice readiness, which falls only in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_up <= '0;
    end else begin
      slice_up <= slice_place_ready;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_stream
    // north registers
    csb_skid_buffer #(
      .WIDTH (PLACE_W)
    ) u_north_skid (
      .clk           (clk),
      .rst_n         (rst_n),
      .ready_rst_n   (port_rst_n),
      .accept_enable (1'b1),
      .in_valid      (place_valid[i]),
      .in_ready      (place_ready[i]),
      .in_data       (place_data[i]),
      .out_valid     (north_valid[i]),
      .out_ready     (centre_ready[i]),
      .out_data      (north_data[i])
    );

    // spine centre registers
    csb_skid_buffer #(
      .WIDTH (PLACE_W)
    ) u_centre_skid (
      .clk           (clk),
      .rst_n         (rst_n),
      .ready_rst_n   (1'b1),
      .accept_enable (1'b1),
      .in_valid      (north_valid[i]),
      .in_ready      (centre_ready[i]),
      .in_data       (north_data[i]),
      .out_valid     (centre_valid[i]),
      .out_ready     (centre_pop[i]),
      .out_data      (centre_data[i])
    );
  end

  csb_slice_switch #(
    .WIDTH (PLACE_W)
  ) u_switch (
    .clk         (clk),
    .rst_n       (rst_n),
    .head_valid  (centre_valid),
    .head_data   (centre_data),
    .head_pop    (centre_pop),
    .slice_ready (slice_up),
    .slice_valid (slice_place_valid),
    .slice_data  (slice_place_data)
  );

  // port transfers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_taken <= '0;
    end else begin
      place_taken <= place_valid & place_ready;
    end
  end

endmodule
