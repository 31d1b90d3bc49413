// Inclusive prefix OR in logarithmic depth (Sklansky): result[i] is the OR of bits 0 to i
module csb_prefix_or #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] result
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] level;

  assign level[0] = bits;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if ((i >> l) % 2 == 1) begin : g_merge
        assign level[l+1][i] = level[l][i] || level[l][((i >> l) << l) - 1];
      end else begin : g_pass
        assign level[l+1][i] = level[l][i];
      end
    end
  end

  assign result = level[LEVELS];

endmodule
