// Queue of poison notices in flops; entry 0 drives the output port
module csb_poison_queue
  import csb_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                push,
  input  logic [POISON_W-1:0] push_record,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [POISON_W-1:0] out_record,

  // room for one and for two more records
  output logic                room_one,
  output logic                room_two
);

  // Three entries let a notice wait at the port while two more commits are under way, so commits do not stall
  // behind a notice while the port is ready.
  localparam int DEPTH = 3;

  logic [DEPTH-1:0]               valid;
  logic [DEPTH-1:0][POISON_W-1:0] record;
  logic                           pop;
  logic [DEPTH-1:0]               moved_valid;
  logic [DEPTH-1:0][POISON_W-1:0] moved_record;
  logic [DEPTH-1:0]               push_here;

  assign pop = valid[0] && out_ready;

  // entries move down on a pop, and a push fills the first free entry after the move
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i < DEPTH - 1) begin : g_inner
      assign moved_valid[i] = pop ? valid[i+1] : valid[i];
      assign moved_record[i] = pop ? record[i+1] : record[i];
    end else begin : g_last
      assign moved_valid[i] = valid[i] && !pop;
      assign moved_record[i] = record[i];
    end

    if (i == 0) begin : g_first
      assign push_here[i] = push && !moved_valid[i];
    end else begin : g_later
      assign push_here[i] = push && !moved_valid[i] && moved_valid[i-1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[i] <= 1'b0;
      end else begin
        valid[i] <= moved_valid[i] || push_here[i];
      end
    end

    always_ff @(posedge clk) begin
      record[i] <= push_here[i] ? push_record : moved_record[i];
    end
  end

  assign out_valid = valid[0];
  assign out_record = record[0];
  assign room_one = !valid[DEPTH-1];
  assign room_two = !valid[DEPTH-2];

  // invariants
  a_no_overflow: assert property (@(posedge clk) disable iff (rst) !(push && moved_valid[DEPTH-1]));

endmodule
