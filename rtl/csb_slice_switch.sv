// Steers the heads of four event streams to eight slices, one round robin and one output register per slice
module csb_slice_switch
  import csb_pkg::*;
#(
  parameter int WIDTH = VERIFY_W,
  parameter int STREAMS = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [STREAMS-1:0]              head_valid,
  input  logic [STREAMS-1:0][WIDTH-1:0]   head_data,
  output logic [STREAMS-1:0]              head_pop,
  input  logic [SLICES-1:0]               slice_ready,
  output logic [SLICES-1:0]               slice_valid,
  output logic [SLICES-1:0][WIDTH-1:0]    slice_data
);

  logic [STREAMS-1:0][2:0]         head_slice;
  logic [SLICES-1:0][STREAMS-1:0]  request;
  logic [SLICES-1:0][STREAMS-1:0]  grant;
  logic [SLICES-1:0]               any_request;
  logic [SLICES-1:0][WIDTH-1:0]    chosen_data;

  // conn[9:7] is the top field of every event record
  for (genvar i = 0; i < STREAMS; i++) begin : g_stream
    assign head_slice[i] = head_data[i][WIDTH-1 -: 3];
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    for (genvar i = 0; i < STREAMS; i++) begin : g_request
      assign request[k][i] = head_valid[i] & (head_slice[i] == 3'(k)) & slice_ready[k];
    end

    csb_round_robin #(
      .WAYS (STREAMS)
    ) u_arbiter (
      .clk     (clk),
      .rst     (!rst_n),
      .request (request[k]),
      .advance (any_request[k]),
      .grant   (grant[k]),
      .any     (any_request[k])
    );

    always_comb begin
      chosen_data[k] = '0;
      for (int i = 0; i < STREAMS; i++) begin
        chosen_data[k] = chosen_data[k] | (grant[k][i] ? head_data[i] : '0);
      end
    end

    // per-slice arbiter register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_valid[k] <= 1'b0;
      end else begin
        slice_valid[k] <= any_request[k];
      end
    end

    always_ff @(posedge clk) begin
      slice_data[k] <= chosen_data[k];
    end

    // the AND-OR select needs a single grant
    always_ff @(posedge clk) begin
      if (rst_n) begin
        a_one_grant: assert ((grant[k] & (grant[k] - 1'b1)) == '0);
      end
    end
  end

  // a head goes to one slice only, so at most one grant per stream
  always_comb begin
    head_pop = '0;
    for (int k = 0; k < SLICES; k++) begin
      head_pop = head_pop | grant[k];
    end
  end

endmodule
