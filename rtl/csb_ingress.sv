// West ingress: verify results and opens into skid buffers, then to the slices
// Each verify stream has a two-entry skid buffer whose head competes in a round robin per slice. Opens take a fixed
// path of two registers and are never held, because open_ready is low until every slice is out of reset.
module csb_ingress
  import csb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              port_rst_n,

  // west ports
  input  logic [3:0]                        verify_valid,
  output logic [3:0]                        verify_ready,
  input  logic [3:0][VERIFY_W-1:0]          verify_data,
  input  logic                              open_valid,
  output logic                              open_ready,
  input  logic [OPEN_W-1:0]                 open_data,

  // slice side
  input  logic [SLICES-1:0]                 slice_verify_ready,
  input  logic [SLICES-1:0]                 slice_open_ready,
  output logic [SLICES-1:0]                 slice_verify_valid,
  output logic [SLICES-1:0][VERIFY_W-1:0]   slice_verify_data,
  output logic [SLICES-1:0]                 slice_open_valid,
  output logic [OPEN_W-1:0]                 slice_open_data,

  // transfers at the ports, one cycle late, for the counters
  output logic [3:0]                        verify_taken,
  output logic                              open_taken
);

  logic [SLICES-1:0]         slice_up;
  logic                      all_slices_up;
  logic [3:0]                head_valid;
  logic [3:0][VERIFY_W-1:0]  head_data;
  logic [3:0]                head_pop;
  logic                      open_head_valid;
  logic [OPEN_W-1:0]         open_head_data;

  // slice readiness, which falls only in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_up <= '0;
    end else begin
      slice_up <= slice_verify_ready & slice_open_ready;
    end
  end

  assign all_slices_up = &slice_up;

  // verify streams
  for (genvar i = 0; i < 4; i++) begin : g_verify
    csb_skid_buffer #(
      .WIDTH (VERIFY_W)
    ) u_skid (
      .clk           (clk),
      .rst_n         (rst_n),
      .ready_rst_n   (port_rst_n),
      .accept_enable (1'b1),
      .in_valid      (verify_valid[i]),
      .in_ready      (verify_ready[i]),
      .in_data       (verify_data[i]),
      .out_valid     (head_valid[i]),
      .out_ready     (head_pop[i]),
      .out_data      (head_data[i])
    );
  end

  csb_slice_switch #(
    .WIDTH (VERIFY_W)
  ) u_switch (
    .clk         (clk),
    .rst_n       (rst_n),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_pop    (head_pop),
    .slice_ready (slice_up),
    .slice_valid (slice_verify_valid),
    .slice_data  (slice_verify_data)
  );

  // opens
  csb_skid_buffer #(
    .WIDTH (OPEN_W)
  ) u_open_skid (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready_rst_n   (port_rst_n),
    .accept_enable (all_slices_up),
    .in_valid      (open_valid),
    .in_ready      (open_ready),
    .in_data       (open_data),
    .out_valid     (open_head_valid),
    .out_ready     (all_slices_up),
    .out_data      (open_head_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_open_valid <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        slice_open_valid[k] <= open_head_valid & all_slices_up & (open_head_data[OPEN_W-1 -: 3] == 3'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    slice_open_data <= open_head_data;
  end

  // port transfers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verify_taken <= '0;
      open_taken <= 1'b0;
    end else begin
      verify_taken <= verify_valid & verify_ready;
      open_taken <= open_valid & open_ready;
    end
  end

  // The open path has a fixed latency only while its head never waits.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_open_never_waits: assert (!(open_head_valid && !all_slices_up));
    end
  end

endmodule
