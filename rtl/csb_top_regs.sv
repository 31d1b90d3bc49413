// Top core registers: port transfer counters behind the ring node
module csb_top_regs
  import csb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // port transfers, one cycle late
  input  logic        open_taken,
  input  logic [3:0]  verify_taken,
  input  logic [3:0]  place_taken,
  input  logic [1:0]  cmpl_taken,
  input  logic        poison_taken,

  // ring node core side
  input  logic        core_request,
  input  logic        core_write,
  input  logic [7:0]  core_address,
  input  logic [15:0] core_write_data,
  output logic        core_done,
  output logic        core_known,
  output logic [15:0] core_read_data
);

  logic [15:0] opens;
  logic [15:0] verifies;
  logic [15:0] places;
  logic [15:0] completions;
  logic [15:0] poisons;
  logic [2:0]  verify_count;
  logic [2:0]  place_count;
  logic [1:0]  cmpl_count;
  logic        write_opens;
  logic        write_verifies;
  logic        write_places;
  logic        write_completions;
  logic        write_poisons;
  logic        known;
  logic [15:0] selected;

  // events this cycle
  assign verify_count = 3'(verify_taken[0]) + 3'(verify_taken[1]) + 3'(verify_taken[2]) + 3'(verify_taken[3]);
  assign place_count = 3'(place_taken[0]) + 3'(place_taken[1]) + 3'(place_taken[2]) + 3'(place_taken[3]);
  assign cmpl_count = 2'(cmpl_taken[0]) + 2'(cmpl_taken[1]);

  // ring writes
  assign write_opens = core_request & core_write & (core_address == REG_TOP_OPENS);
  assign write_verifies = core_request & core_write & (core_address == REG_TOP_VERIFY);
  assign write_places = core_request & core_write & (core_address == REG_TOP_PLACE);
  assign write_completions = core_request & core_write & (core_address == REG_TOP_COMPLETIONS);
  assign write_poisons = core_request & core_write & (core_address == REG_TOP_POISONS);

  // A ring write wins over the events counted in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opens <= '0;
      verifies <= '0;
      places <= '0;
      completions <= '0;
      poisons <= '0;
    end else begin
      opens <= write_opens ? core_write_data : opens + 16'(open_taken);
      verifies <= write_verifies ? core_write_data : verifies + 16'(verify_count);
      places <= write_places ? core_write_data : places + 16'(place_count);
      completions <= write_completions ? core_write_data : completions + 16'(cmpl_count);
      poisons <= write_poisons ? core_write_data : poisons + 16'(poison_taken);
    end
  end

  // read select
  always_comb begin
    known = 1'b1;
    selected = '0;
    case (core_address)
      REG_TOP_OPENS: selected = opens;
      REG_TOP_VERIFY: selected = verifies;
      REG_TOP_PLACE: selected = places;
      REG_TOP_COMPLETIONS: selected = completions;
      REG_TOP_POISONS: selected = poisons;
      default: known = 1'b0;
    endcase
  end

  // answer in the cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_done <= 1'b0;
    end else begin
      core_done <= core_request;
    end
  end

  always_ff @(posedge clk) begin
    if (core_request) begin
      core_known <= known;
      core_read_data <= selected;
    end
  end

endmodule
