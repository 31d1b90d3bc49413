// AND-OR multiplexer of one word under a one-hot select
module csb_onehot_select #(
  parameter int WAYS = 128,
  parameter int BITS = 7
) (
  input  logic [WAYS-1:0]           select,
  input  logic [WAYS-1:0][BITS-1:0] data,
  output logic [BITS-1:0]           selected
);

  for (genvar b = 0; b < BITS; b++) begin : g_bit
    logic [WAYS-1:0] column;
    for (genvar i = 0; i < WAYS; i++) begin : g_way
      assign column[i] = select[i] && data[i][b];
    end
    assign selected[b] = |column;
  end

endmodule
