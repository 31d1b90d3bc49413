// Binary index to one-hot select
module csb_decoder #(
  parameter int WAYS = 128,
  parameter int INDEX_W = 7
) (
  input  logic               enable,
  input  logic [INDEX_W-1:0] index,
  output logic [WAYS-1:0]    onehot
);

  for (genvar i = 0; i < WAYS; i++) begin : g_way
    assign onehot[i] = enable && index == INDEX_W'(i);
  end

endmodule
