// One hop of the register ring, with the node's ring-side registers and its crossing into clk
// Flits pass through a two-slot buffer, one hop per ring_clk cycle. A request for this node to ID, SCRATCH or
// CORE_STATUS is answered as it passes. Any other address holds the header at the head of the buffer until its data
// flit is behind it, and a four-phase request and acknowledge crossing then reads or writes the core register. The
// ring side watches a stretched copy of the core reset, so a crossing that meets a core reset ends with CORE_RESET.
module csb_ring_node
  import csb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_in_n,
  output logic        ring_rst_out_n,
  input  logic [3:0]  node_number,
  input  logic [15:0] id_value,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [15:0] ring_out_data,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        core_request,
  output logic        core_write,
  output logic [7:0]  core_address,
  output logic [15:0] core_write_data,
  input  logic        core_done,
  input  logic        core_known,
  input  logic [15:0] core_read_data
);

  // ring side
  logic             ring_rst_n;
  logic [1:0]       slot_valid;
  logic [1:0]       slot_hold;
  logic [1:0][15:0] slot_data;
  logic [1:0]       next_valid;
  logic [1:0]       next_hold;
  logic [1:0][15:0] next_data;
  logic             ready_flop;
  logic             take;
  logic             give;
  logic             expect_data;
  logic             data_replace;
  logic             scratch_write;
  logic [1:0]       data_register;
  logic [15:0]      scratch;
  logic             header_mine;
  logic             header_ring_register;
  logic [15:0]      ring_register_value;
  logic [15:0]      in_flit;
  logic             in_hold;
  logic             request_flop;
  logic             ack_seen;
  logic             core_up;
  logic             frame_waiting;
  logic             start;
  logic             answer;
  logic [1:0]       answer_status;
  logic             answer_read;

  // clk side
  logic             request_seen;
  logic             armed;
  logic             busy;
  logic             ack_flop;
  logic             take_request;
  logic             answer_known;
  logic [15:0]      answer_data;
  logic [4:0]       up_count;
  logic             up_flop;

  // ring reset, passed on to the next hop
  csb_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_in_n),
    .sync_rst_n  (ring_rst_out_n)
  );

  assign ring_rst_n = ring_rst_out_n;

  // hop handshakes
  assign ring_in_ready = ready_flop & ring_rst_n;
  assign ring_out_valid = slot_valid[0] & !slot_hold[0] & ring_rst_n;
  assign ring_out_data = slot_data[0];
  assign take = ring_in_valid & ring_in_ready;
  assign give = ring_out_valid & ring_out_ready;

  // header decode
  assign header_mine = (ring_in_data[RING_NODE_MSB:RING_NODE_LSB] == node_number)
                     & (ring_in_data[RING_STATUS_MSB:RING_STATUS_LSB] == RING_REQUEST);
  assign header_ring_register = (ring_in_data[RING_ADDR_MSB:RING_ADDR_LSB] == REG_ID)
                              | (ring_in_data[RING_ADDR_MSB:RING_ADDR_LSB] == REG_SCRATCH)
                              | (ring_in_data[RING_ADDR_MSB:RING_ADDR_LSB] == REG_CORE_STATUS);

  always_comb begin
    case (data_register)
      REG_ID[1:0]: ring_register_value = id_value;
      REG_SCRATCH[1:0]: ring_register_value = scratch;
      default: ring_register_value = {15'd0, core_up};
    endcase
  end

  // ring-side answers are written into the flit on the way in
  always_comb begin
    in_flit = ring_in_data;
    in_hold = 1'b0;
    if (!expect_data) begin
      if (header_mine & header_ring_register) begin
        in_flit[RING_STATUS_MSB:RING_STATUS_LSB] = RING_DONE;
      end else if (header_mine & !core_up) begin
        in_flit[RING_STATUS_MSB:RING_STATUS_LSB] = RING_CORE_RESET;
      end else if (header_mine) begin
        in_hold = 1'b1;
      end
    end else if (data_replace) begin
      in_flit = ring_register_value;
    end
  end

  // frame tracking and ring-side registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      expect_data <= 1'b0;
      data_replace <= 1'b0;
      scratch_write <= 1'b0;
      data_register <= '0;
      scratch <= '0;
    end else if (take) begin
      expect_data <= !expect_data;
      if (!expect_data) begin
        data_replace <= header_mine & header_ring_register & !ring_in_data[RING_WRITE_BIT];
        scratch_write <= header_mine & ring_in_data[RING_WRITE_BIT]
                       & (ring_in_data[RING_ADDR_MSB:RING_ADDR_LSB] == REG_SCRATCH);
        data_register <= ring_in_data[1:0];
      end else if (scratch_write) begin
        scratch <= ring_in_data;
      end
    end
  end

  // a core frame waits with its header in slot 0 and its data flit in slot 1
  assign frame_waiting = slot_valid[0] & slot_hold[0] & slot_valid[1];
  assign start = frame_waiting & !request_flop & core_up & !ack_seen;
  assign answer = (frame_waiting & !request_flop & !core_up) | (request_flop & (!core_up | ack_seen));
  assign answer_read = request_flop & core_up & answer_known & !slot_data[0][RING_WRITE_BIT];

  always_comb begin
    if (!core_up) begin
      answer_status = RING_CORE_RESET;
    end else if (answer_known) begin
      answer_status = RING_DONE;
    end else begin
      answer_status = RING_NO_REGISTER;
    end
  end

  // slot 0 is the head, and a flit may join behind what is left after one leaves
  always_comb begin
    next_valid = slot_valid;
    next_hold = slot_hold;
    next_data = slot_data;
    if (give) begin
      next_valid = {1'b0, slot_valid[1]};
      next_hold = {1'b0, slot_hold[1]};
      next_data[0] = slot_data[1];
    end
    if (take & !next_valid[0]) begin
      next_valid[0] = 1'b1;
      next_hold[0] = in_hold;
      next_data[0] = in_flit;
    end else if (take) begin
      next_valid[1] = 1'b1;
      next_hold[1] = in_hold;
      next_data[1] = in_flit;
    end
    if (answer) begin
      next_hold[0] = 1'b0;
      next_data[0][RING_STATUS_MSB:RING_STATUS_LSB] = answer_status;
    end
    if (answer & answer_read) begin
      next_data[1] = answer_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      slot_valid <= '0;
      slot_hold <= '0;
      ready_flop <= 1'b0;
    end else begin
      slot_valid <= next_valid;
      slot_hold <= next_hold;
      ready_flop <= !next_valid[1];
    end
  end

  always_ff @(posedge ring_clk) begin
    slot_data <= next_data;
  end

  // four-phase request, ring side
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_flop <= 1'b0;
    end else if (start) begin
      request_flop <= 1'b1;
    end else if (answer) begin
      request_flop <= 1'b0;
    end
  end

  csb_sync u_ack_sync (
    .clk      (ring_clk),
    .async_in (ack_flop),
    .sync_out (ack_seen)
  );

  csb_sync u_up_sync (
    .clk      (ring_clk),
    .async_in (up_flop),
    .sync_out (core_up)
  );

  // Keep the core marked down for 32 clk cycles after its reset ends, so the ring side sees every core reset
  // however short, and no crossing that it interrupted can hang.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      up_count <= '0;
      up_flop <= 1'b0;
    end else if (!up_flop) begin
      up_count <= up_count + 1'b1;
      up_flop <= &up_count;
    end
  end

  // four-phase request, clk side
  csb_sync u_request_sync (
    .clk      (clk),
    .async_in (request_flop),
    .sync_out (request_seen)
  );

  // armed is set once the request has been seen low, so a request that was dropped meanwhile is never answered.
  assign take_request = request_seen & armed & up_flop & !busy & !ack_flop;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      ack_flop <= 1'b0;
      core_request <= 1'b0;
    end else begin
      armed <= !request_seen | (armed & !take_request);
      busy <= take_request | (busy & !core_done);
      ack_flop <= (busy & core_done & request_seen & !armed) | (ack_flop & request_seen);
      core_request <= take_request;
    end
  end

  // The ring holds the frame while request_flop is high, so the slots are stable when they are taken here.
  always_ff @(posedge clk) begin
    if (take_request) begin
      core_write <= slot_data[0][RING_WRITE_BIT];
      core_address <= slot_data[0][RING_ADDR_MSB:RING_ADDR_LSB];
      core_write_data <= slot_data[1];
    end
  end

  always_ff @(posedge clk) begin
    if (busy & core_done) begin
      answer_known <= core_known;
      answer_data <= core_read_data;
    end
  end

  // invariants
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n) begin
      a_answer_alone: assert (!(answer && (take || give)));
      a_slot_order: assert (!(slot_valid[1] && !slot_valid[0]));
      a_one_hold: assert (!(slot_hold[1] && slot_hold[0]));
      a_request_frame: assert (!(request_flop && !frame_waiting));
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      a_done_when_busy: assert (!(core_done && !busy));
    end
  end

endmodule
