// Completion FIFO: 32 records in SRAM behind the output register.
// A record goes straight into the output register when the SRAM holds nothing and the register is free. Otherwise it
// is written to the SRAM, and the oldest SRAM record is read one cycle ahead of its move into the output register.
// While the register is held, the oldest record is read again every cycle, so no SRAM output hold is assumed.
module csb_cmpl_fifo
  import csb_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              push,
  input  logic [CMPL_W-1:0] push_record,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [CMPL_W-1:0] out_record,

  // room for one and for two more records
  output logic              room_one,
  output logic              room_two
);

  localparam int ADDR_W = $clog2(FIFO_DEPTH);

  logic [ADDR_W:0]   stored;
  logic [ADDR_W-1:0] read_pointer;
  logic [ADDR_W-1:0] write_pointer;
  logic              read_valid;
  logic [CMPL_W-1:0] read_record;
  logic              out_free;
  logic              take;
  logic              bypass;
  logic              store;
  logic              read_enable;
  logic [ADDR_W-1:0] read_address;

  assign out_free = !out_valid || out_ready;
  assign take = read_valid && out_free;
  assign bypass = push && stored == '0 && out_free;
  assign store = push && !bypass;

  // read the oldest record not yet taken
  assign read_enable = stored > (ADDR_W + 1)'(take);
  assign read_address = read_pointer + ADDR_W'(take);

  csb_sram_1r1w #(.WORDS(FIFO_DEPTH), .BITS(CMPL_W)) u_store (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_record),
    .write_enable  (store),
    .write_address (write_pointer),
    .write_data    (push_record)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      read_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stored <= stored + (ADDR_W + 1)'(store) - (ADDR_W + 1)'(take);
      read_pointer <= read_address;
      write_pointer <= write_pointer + ADDR_W'(store);
      read_valid <= read_enable;
      out_valid <= take || bypass || (out_valid && !out_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_record <= read_record;
    end else if (bypass) begin
      out_record <= push_record;
    end
  end

  assign room_one = stored < (ADDR_W + 1)'(FIFO_DEPTH);
  assign room_two = stored < (ADDR_W + 1)'(FIFO_DEPTH - 1);

  // invariants
  a_no_overflow: assert property (@(posedge clk) disable iff (rst) !(store && stored == (ADDR_W + 1)'(FIFO_DEPTH)));

endmodule
