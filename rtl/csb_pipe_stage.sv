// Spine register stage without back-pressure, since the slices take every event
module csb_pipe_stage #(
  parameter int WIDTH = 8,
  parameter int VALIDS = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [VALIDS-1:0] in_valid,
  input  logic [WIDTH-1:0]  in_data,
  output logic [VALIDS-1:0] out_valid,
  output logic [WIDTH-1:0]  out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
