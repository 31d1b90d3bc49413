// Two-stage synchronizer for one level signal
module csb_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;

  // No reset here: the crossing check wants nothing but the foreign signal in front of the first stage.
  always_ff @(posedge clk) begin
    first_stage <= async_in;
    sync_out <= first_stage;
  end

endmodule
