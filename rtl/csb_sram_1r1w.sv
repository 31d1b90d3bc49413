// One-read, one-write SRAM behind the kit's register-file macros
module csb_sram_1r1w #(
  parameter int WORDS = 128,
  parameter int BITS = 64,
  parameter int ADDR_W = $clog2(WORDS)
) (
  input  logic              clk,
  input  logic              read_enable,
  input  logic [ADDR_W-1:0] read_address,
  output logic [BITS-1:0]   read_data,
  input  logic              write_enable,
  input  logic [ADDR_W-1:0] write_address,
  input  logic [BITS-1:0]   write_data
);

  // A read and a write of one address in one cycle return the old word.
  if (WORDS == 128 && BITS == 64) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({BITS{1'b1}})
    );
  end else if (WORDS == 32 && BITS == 46) begin : g_32x46
    fakeregfile_32x46 u_macro (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({BITS{1'b1}})
    );
  end

endmodule
