// Shared widths, sizes and register map
package csb_pkg;

  // slice sizing; CONTEXTS brings the slice nearest 26,000 cells at the first synthesis (64 to 128 allowed)
  localparam int CONTEXTS = 67;
  localparam int CONNECTIONS = 128;
  localparam int PACKETS = 64;
  localparam int SLICES = 8;

  // index widths
  localparam int CTX_W = 7;
  localparam int CONN_W = 10;
  localparam int LOCAL_CONN_W = 7;
  localparam int PKT_W = 6;
  localparam int SEQ_W = 16;
  localparam int TAG_W = 4;
  localparam int COUNT_W = 7;

  // record widths
  localparam int VERIFY_W = 28;
  localparam int PLACE_W = 24;
  localparam int OPEN_W = 48;
  localparam int CMPL_W = 46;
  localparam int POISON_W = 36;
  localparam int RING_W = 16;

  // slice scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 8;

  // completion FIFO
  localparam int FIFO_DEPTH = 32;

  // reopen guard in clk cycles, counted from the record's transfer at the output port
  localparam int REOPEN_GUARD = 16;

  // ring frame header fields
  localparam int RING_NODE_MSB = 15;
  localparam int RING_NODE_LSB = 12;
  localparam int RING_WRITE_BIT = 11;
  localparam int RING_STATUS_MSB = 10;
  localparam int RING_STATUS_LSB = 9;
  localparam int RING_ADDR_MSB = 7;
  localparam int RING_ADDR_LSB = 0;

  // ring status codes
  localparam logic [1:0] RING_REQUEST = 2'd0;
  localparam logic [1:0] RING_DONE = 2'd1;
  localparam logic [1:0] RING_CORE_RESET = 2'd2;
  localparam logic [1:0] RING_NO_REGISTER = 2'd3;

  // ring node numbers
  localparam logic [3:0] TOP_NODE = 4'd0;
  localparam logic [3:0] FIRST_SLICE_NODE = 4'd1;

  // identity values
  localparam logic [15:0] TOP_ID = 16'h5C00;
  localparam logic [15:0] SLICE_ID_BASE = 16'h5C10;

  // registers on the ring side of every node
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_CORE_STATUS = 8'h02;

  // slice core registers
  localparam logic [7:0] REG_OPENS = 8'h10;
  localparam logic [7:0] REG_VERIFY_NEW = 8'h11;
  localparam logic [7:0] REG_PLACE_NEW = 8'h12;
  localparam logic [7:0] REG_DUPLICATES = 8'h13;
  localparam logic [7:0] REG_DROP_NOT_OPEN = 8'h14;
  localparam logic [7:0] REG_DROP_CONN = 8'h15;
  localparam logic [7:0] REG_DROP_PKT = 8'h16;
  localparam logic [7:0] REG_DROP_TAG = 8'h17;
  localparam logic [7:0] REG_DROP_OPEN = 8'h18;
  localparam logic [7:0] REG_COMPLETIONS = 8'h19;
  localparam logic [7:0] REG_POISONS = 8'h1A;
  localparam logic [7:0] REG_SEQ_GAPS = 8'h1B;
  localparam logic [7:0] REG_CONN_SELECT = 8'h20;
  localparam logic [7:0] REG_CONN_STATE = 8'h21;
  localparam logic [7:0] REG_CONN_EXPECTED = 8'h22;
  localparam logic [7:0] REG_CONN_COMPLETIONS = 8'h23;
  localparam logic [7:0] REG_CONN_POISONS = 8'h24;

  // top core registers
  localparam logic [7:0] REG_TOP_OPENS = 8'h10;
  localparam logic [7:0] REG_TOP_VERIFY = 8'h11;
  localparam logic [7:0] REG_TOP_PLACE = 8'h12;
  localparam logic [7:0] REG_TOP_COMPLETIONS = 8'h13;
  localparam logic [7:0] REG_TOP_POISONS = 8'h14;

  // poison notice reasons
  localparam int REASON_TAG = 0;
  localparam int REASON_PLACE = 1;
  localparam int REASON_INHERITED = 2;

  // completion flags
  localparam int FLAG_RESTART = 0;
  localparam int FLAG_SEQ_GAP = 1;

endpackage
