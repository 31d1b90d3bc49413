// Core registers of a slice: event and error counters, and the capture of one connection's state
module csb_slice_regs
  import csb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // access from the ring node
  input  logic                    core_request,
  input  logic                    core_write,
  input  logic [7:0]              core_address,
  input  logic [15:0]             core_write_data,
  output logic                    core_done,
  output logic                    core_known,
  output logic [15:0]             core_read_data,

  // counter pulses
  input  logic                    opened,
  input  logic                    open_dropped,
  input  logic                    verify_new,
  input  logic                    place_new,
  input  logic                    verify_duplicate,
  input  logic                    place_duplicate,
  input  logic                    verify_not_open,
  input  logic                    place_not_open,
  input  logic                    verify_wrong_conn,
  input  logic                    place_wrong_conn,
  input  logic                    verify_past_last,
  input  logic                    place_past_last,
  input  logic                    wrong_tag,
  input  logic                    completed,
  input  logic                    poisoned,
  input  logic                    seq_gap,

  // connection capture
  output logic                    capture_request,
  output logic [LOCAL_CONN_W-1:0] capture_conn,
  input  logic                    capture_valid,
  input  logic [2:0]              capture_state,
  input  logic [15:0]             capture_expected,
  input  logic [15:0]             capture_completions,
  input  logic [15:0]             capture_poisons
);

  localparam int COUNTERS = 12;
  // One vector, not an array of bytes: Icarus reads no packed two-dimensional parameter.
  localparam logic [COUNTERS*8-1:0] COUNTER_ADDRESS = {
    REG_SEQ_GAPS, REG_POISONS, REG_COMPLETIONS, REG_DROP_OPEN, REG_DROP_TAG, REG_DROP_PKT, REG_DROP_CONN,
    REG_DROP_NOT_OPEN, REG_DUPLICATES, REG_PLACE_NEW, REG_VERIFY_NEW, REG_OPENS
  };

  logic [COUNTERS-1:0][15:0] counter;
  logic [COUNTERS-1:0][1:0]  increment;
  logic                      is_counter;
  logic                      is_conn;
  logic                      select_write;
  logic [2:0]                state_q;
  logic [15:0]               expected_q;
  logic [15:0]               completions_q;
  logic [15:0]               poisons_q;
  logic [15:0]               read_value;

  // increments, in the order of COUNTER_ADDRESS from its low end
  assign increment[0] = {1'b0, opened};
  assign increment[1] = {1'b0, verify_new};
  assign increment[2] = {1'b0, place_new};
  assign increment[3] = 2'(verify_duplicate) + 2'(place_duplicate);
  assign increment[4] = 2'(verify_not_open) + 2'(place_not_open);
  assign increment[5] = 2'(verify_wrong_conn) + 2'(place_wrong_conn);
  assign increment[6] = 2'(verify_past_last) + 2'(place_past_last);
  assign increment[7] = {1'b0, wrong_tag};
  assign increment[8] = {1'b0, open_dropped};
  assign increment[9] = {1'b0, completed};
  assign increment[10] = {1'b0, poisoned};
  assign increment[11] = {1'b0, seq_gap};

  // address decode; the node holds the access until it is done
  always_comb begin
    is_counter = 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (core_address == COUNTER_ADDRESS[i*8 +: 8]) begin
        is_counter = 1'b1;
      end
    end
  end

  assign is_conn = core_address >= REG_CONN_SELECT && core_address <= REG_CONN_POISONS;
  assign select_write = core_request && core_write && core_address == REG_CONN_SELECT;

  // counters; a write sets the counter and drops its increment of that cycle
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        counter[i] <= '0;
      end else if (core_request && core_write && core_address == COUNTER_ADDRESS[i*8 +: 8]) begin
        counter[i] <= core_write_data;
      end else begin
        counter[i] <= counter[i] + 16'(increment[i]);
      end
    end
  end

  // connection select and capture
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_request <= 1'b0;
      capture_conn <= '0;
    end else begin
      capture_request <= select_write;
      if (select_write) begin
        capture_conn <= core_write_data[LOCAL_CONN_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= '0;
      expected_q <= '0;
      completions_q <= '0;
      poisons_q <= '0;
    end else if (capture_valid) begin
      state_q <= capture_state;
      expected_q <= capture_expected;
      completions_q <= capture_completions;
      poisons_q <= capture_poisons;
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (core_address == COUNTER_ADDRESS[i*8 +: 8]) begin
        read_value = counter[i];
      end
    end
    case (core_address)
      REG_CONN_SELECT: read_value = 16'(capture_conn);
      REG_CONN_STATE: read_value = 16'(state_q);
      REG_CONN_EXPECTED: read_value = expected_q;
      REG_CONN_COMPLETIONS: read_value = completions_q;
      REG_CONN_POISONS: read_value = poisons_q;
      default: ;
    endcase
  end

  // answer in the next cycle, or once the capture is in
  always_ff @(posedge clk) begin
    if (rst) begin
      core_done <= 1'b0;
    end else begin
      core_done <= (core_request && !select_write) || capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    core_known <= is_counter || is_conn;
    core_read_data <= read_value;
  end

endmodule
