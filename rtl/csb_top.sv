// Lyndon-CSB top level: ingress, placement steering, spine stages, merges, ring node 0 and eight slices
module csb_top
  import csb_pkg::*;
(
  // clocks and resets
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,

  // verify results, west
  input  logic                verify0_valid,
  output logic                verify0_ready,
  input  logic [VERIFY_W-1:0] verify0_data,
  input  logic                verify1_valid,
  output logic                verify1_ready,
  input  logic [VERIFY_W-1:0] verify1_data,
  input  logic                verify2_valid,
  output logic                verify2_ready,
  input  logic [VERIFY_W-1:0] verify2_data,
  input  logic                verify3_valid,
  output logic                verify3_ready,
  input  logic [VERIFY_W-1:0] verify3_data,

  // message opens, west
  input  logic                open_valid,
  output logic                open_ready,
  input  logic [OPEN_W-1:0]   open_data,

  // placement acks, north
  input  logic                place0_valid,
  output logic                place0_ready,
  input  logic [PLACE_W-1:0]  place0_data,
  input  logic                place1_valid,
  output logic                place1_ready,
  input  logic [PLACE_W-1:0]  place1_data,
  input  logic                place2_valid,
  output logic                place2_ready,
  input  logic [PLACE_W-1:0]  place2_data,
  input  logic                place3_valid,
  output logic                place3_ready,
  input  logic [PLACE_W-1:0]  place3_data,

  // completions and poison notices, east
  output logic                cmpl0_valid,
  input  logic                cmpl0_ready,
  output logic [CMPL_W-1:0]   cmpl0_data,
  output logic                cmpl1_valid,
  input  logic                cmpl1_ready,
  output logic [CMPL_W-1:0]   cmpl1_data,
  output logic                poison_valid,
  input  logic                poison_ready,
  output logic [POISON_W-1:0] poison_data,

  // register ring, south
  input  logic                ring_in_valid,
  output logic                ring_in_ready,
  input  logic [RING_W-1:0]   ring_in_data,
  output logic                ring_out_valid,
  output logic [RING_W-1:0]   ring_out_data,

  // scan, south
  input  logic                scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // Slices in the east half of each row get one spine register on the way in, those in the west half one on the
  // way out, so every slice path has exactly one and no path crosses more than about 250 um in a cycle.
  localparam logic [SLICES-1:0] INBOUND_STAGE = 8'b1100_1100;
  localparam logic [SLICES-1:0] OUTBOUND_STAGE = 8'b0011_0011;

  // position of a slice among those with an inbound stage
  function automatic int inbound_position(input int slice);
    int position;
    position = 0;
    for (int j = 0; j < slice; j++) begin
      position = position + int'(INBOUND_STAGE[j]);
    end
    return position;
  endfunction

  localparam int INBOUND_SLICES = inbound_position(SLICES);

  logic                            core_rst_n;
  logic                            west_rst_n;
  logic                            north_rst_n;
  logic                            east_rst_n;

  // ports as arrays
  logic [3:0]                      verify_valid;
  logic [3:0]                      verify_ready;
  logic [3:0][VERIFY_W-1:0]        verify_data;
  logic [3:0]                      place_valid;
  logic [3:0]                      place_ready;
  logic [3:0][PLACE_W-1:0]         place_data;

  // ingress and steering outputs
  logic [SLICES-1:0]               switched_verify_valid;
  logic [SLICES-1:0][VERIFY_W-1:0] switched_verify_data;
  logic [SLICES-1:0]               switched_open_valid;
  logic [OPEN_W-1:0]               switched_open_data;
  logic [INBOUND_SLICES-1:0]       staged_open_valid_in;
  logic [INBOUND_SLICES-1:0]       staged_open_valid;
  logic [OPEN_W-1:0]               staged_open_data;

  // slice inputs
  logic [SLICES-1:0]               slice_verify_valid;
  logic [SLICES-1:0]               slice_verify_ready;
  logic [SLICES-1:0][VERIFY_W-1:0] slice_verify_data;
  logic [SLICES-1:0]               slice_place_valid;
  logic [SLICES-1:0]               slice_place_ready;
  logic [SLICES-1:0][PLACE_W-1:0]  slice_place_data;
  logic [SLICES-1:0]               slice_open_valid;
  logic [SLICES-1:0]               slice_open_ready;
  logic [SLICES-1:0][OPEN_W-1:0]   slice_open_data;

  // slice outputs
  logic [SLICES-1:0]               slice_cmpl_valid;
  logic [SLICES-1:0]               slice_cmpl_ready;
  logic [SLICES-1:0][CMPL_W-1:0]   slice_cmpl_data;
  logic [SLICES-1:0]               slice_poison_valid;
  logic [SLICES-1:0]               slice_poison_ready;
  logic [SLICES-1:0][POISON_W-1:0] slice_poison_data;

  // merge inputs
  logic [SLICES-1:0]               merge_cmpl_valid;
  logic [SLICES-1:0]               merge_cmpl_ready;
  logic [SLICES-1:0][CMPL_W-1:0]   merge_cmpl_data;
  logic [SLICES-1:0]               merge_poison_valid;
  logic [SLICES-1:0]               merge_poison_ready;
  logic [SLICES-1:0][POISON_W-1:0] merge_poison_data;

  // counter strobes
  logic [3:0]                      verify_taken;
  logic [3:0]                      place_taken;
  logic                            open_taken;
  logic [1:0]                      cmpl_taken;
  logic                            poison_taken;

  // ring, hop k+1 being slice k
  logic [SLICES:0]                 ring_valid;
  logic [SLICES:0]                 ring_ready;
  logic [SLICES:0][RING_W-1:0]     ring_data;
  logic [SLICES-1:0]               ring_reset_n;
  logic [3:0]                      top_node_number;
  logic [15:0]                     top_id_value;
  logic                            core_request;
  logic                            core_write;
  logic [7:0]                      core_address;
  logic [15:0]                     core_write_data;
  logic                            core_done;
  logic                            core_known;
  logic [15:0]                     core_read_data;

  // scan
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_out;

  // The ring reset of the last hop has no further node to go to.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                            last_ring_reset_n;
  /* verilator lint_on UNUSEDSIGNAL */

  // core reset
  csb_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  // Each port edge has its own copy of the core reset synchronizer, placed at the pins, to pull its handshakes low,
  // because the core reset tree would take most of the 354 ps left at the north pins. A copy that releases a cycle
  // early changes nothing, since the flops behind it are still held by core_rst_n. Synthesis must not merge the
  // copies with u_core_reset_sync.
  csb_reset_sync u_west_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (west_rst_n)
  );

  csb_reset_sync u_north_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (north_rst_n)
  );

  csb_reset_sync u_east_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (east_rst_n)
  );

  // west and north ports
  assign verify_valid = {verify3_valid, verify2_valid, verify1_valid, verify0_valid};
  assign verify_data = {verify3_data, verify2_data, verify1_data, verify0_data};
  assign verify0_ready = verify_ready[0];
  assign verify1_ready = verify_ready[1];
  assign verify2_ready = verify_ready[2];
  assign verify3_ready = verify_ready[3];
  assign place_valid = {place3_valid, place2_valid, place1_valid, place0_valid};
  assign place_data = {place3_data, place2_data, place1_data, place0_data};
  assign place0_ready = place_ready[0];
  assign place1_ready = place_ready[1];
  assign place2_ready = place_ready[2];
  assign place3_ready = place_ready[3];

  // ingress
  csb_ingress u_ingress (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .port_rst_n         (west_rst_n),
    .verify_valid       (verify_valid),
    .verify_ready       (verify_ready),
    .verify_data        (verify_data),
    .open_valid         (open_valid),
    .open_ready         (open_ready),
    .open_data          (open_data),
    .slice_verify_ready (slice_verify_ready),
    .slice_open_ready   (slice_open_ready),
    .slice_verify_valid (switched_verify_valid),
    .slice_verify_data  (switched_verify_data),
    .slice_open_valid   (switched_open_valid),
    .slice_open_data    (switched_open_data),
    .verify_taken       (verify_taken),
    .open_taken         (open_taken)
  );

  // placement steering
  csb_place_steer u_place_steer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (north_rst_n),
    .place_valid       (place_valid),
    .place_ready       (place_ready),
    .place_data        (place_data),
    .slice_place_ready (slice_place_ready),
    .slice_place_valid (slice_place_valid),
    .slice_place_data  (slice_place_data),
    .place_taken       (place_taken)
  );

  // one open register serves the four slices with an inbound stage
  csb_pipe_stage #(
    .WIDTH  (OPEN_W),
    .VALIDS (INBOUND_SLICES)
  ) u_open_stage (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (staged_open_valid_in),
    .in_data   (switched_open_data),
    .out_valid (staged_open_valid),
    .out_data  (staged_open_data)
  );

  // spine stages
  for (genvar k = 0; k < SLICES; k++) begin : g_spine
    if (INBOUND_STAGE[k]) begin : g_inbound
      csb_pipe_stage #(
        .WIDTH (VERIFY_W)
      ) u_verify_stage (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (switched_verify_valid[k]),
        .in_data   (switched_verify_data[k]),
        .out_valid (slice_verify_valid[k]),
        .out_data  (slice_verify_data[k])
      );

      assign staged_open_valid_in[inbound_position(k)] = switched_open_valid[k];
      assign slice_open_valid[k] = staged_open_valid[inbound_position(k)];
      assign slice_open_data[k] = staged_open_data;
    end else begin : g_inbound_direct
      assign slice_verify_valid[k] = switched_verify_valid[k];
      assign slice_verify_data[k] = switched_verify_data[k];
      assign slice_open_valid[k] = switched_open_valid[k];
      assign slice_open_data[k] = switched_open_data;
    end

    if (OUTBOUND_STAGE[k]) begin : g_outbound
      csb_skid_buffer #(
        .WIDTH (CMPL_W)
      ) u_cmpl_stage (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .ready_rst_n   (core_rst_n),
        .accept_enable (1'b1),
        .in_valid      (slice_cmpl_valid[k]),
        .in_ready      (slice_cmpl_ready[k]),
        .in_data       (slice_cmpl_data[k]),
        .out_valid     (merge_cmpl_valid[k]),
        .out_ready     (merge_cmpl_ready[k]),
        .out_data      (merge_cmpl_data[k])
      );

      csb_skid_buffer #(
        .WIDTH (POISON_W)
      ) u_poison_stage (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .ready_rst_n   (core_rst_n),
        .accept_enable (1'b1),
        .in_valid      (slice_poison_valid[k]),
        .in_ready      (slice_poison_ready[k]),
        .in_data       (slice_poison_data[k]),
        .out_valid     (merge_poison_valid[k]),
        .out_ready     (merge_poison_ready[k]),
        .out_data      (merge_poison_data[k])
      );
    end else begin : g_outbound_direct
      assign merge_cmpl_valid[k] = slice_cmpl_valid[k];
      assign slice_cmpl_ready[k] = merge_cmpl_ready[k] & core_rst_n;
      assign merge_cmpl_data[k] = slice_cmpl_data[k];
      assign merge_poison_valid[k] = slice_poison_valid[k];
      assign slice_poison_ready[k] = merge_poison_ready[k] & core_rst_n;
      assign merge_poison_data[k] = slice_poison_data[k];
    end
  end

  // merges, east
  csb_merge #(
    .INPUTS (4),
    .WIDTH  (CMPL_W)
  ) u_cmpl0_merge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (east_rst_n),
    .in_valid   (merge_cmpl_valid[3:0]),
    .in_ready   (merge_cmpl_ready[3:0]),
    .in_data    (merge_cmpl_data[3:0]),
    .out_valid  (cmpl0_valid),
    .out_ready  (cmpl0_ready),
    .out_data   (cmpl0_data),
    .out_taken  (cmpl_taken[0])
  );

  csb_merge #(
    .INPUTS (4),
    .WIDTH  (CMPL_W)
  ) u_cmpl1_merge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (east_rst_n),
    .in_valid   (merge_cmpl_valid[7:4]),
    .in_ready   (merge_cmpl_ready[7:4]),
    .in_data    (merge_cmpl_data[7:4]),
    .out_valid  (cmpl1_valid),
    .out_ready  (cmpl1_ready),
    .out_data   (cmpl1_data),
    .out_taken  (cmpl_taken[1])
  );

  csb_merge #(
    .INPUTS (SLICES),
    .WIDTH  (POISON_W)
  ) u_poison_merge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (east_rst_n),
    .in_valid   (merge_poison_valid),
    .in_ready   (merge_poison_ready),
    .in_data    (merge_poison_data),
    .out_valid  (poison_valid),
    .out_ready  (poison_ready),
    .out_data   (poison_data),
    .out_taken  (poison_taken)
  );

  // Package constants reach the node's ports through nets, because Icarus leaves a package parameter on a port
  // undriven.
  assign top_node_number = TOP_NODE;
  assign top_id_value = TOP_ID;

  // ring node 0 and the top counters
  csb_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_in_n   (ring_rst_n),
    .ring_rst_out_n  (ring_reset_n[0]),
    .node_number     (top_node_number),
    .id_value        (top_id_value),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_valid[0]),
    .ring_out_ready  (ring_ready[0]),
    .ring_out_data   (ring_data[0]),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .core_request    (core_request),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_done       (core_done),
    .core_known      (core_known),
    .core_read_data  (core_read_data)
  );

  csb_top_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .open_taken      (open_taken),
    .verify_taken    (verify_taken),
    .place_taken     (place_taken),
    .cmpl_taken      (cmpl_taken),
    .poison_taken    (poison_taken),
    .core_request    (core_request),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_done       (core_done),
    .core_known      (core_known),
    .core_read_data  (core_read_data)
  );

  // ring output, south, taken by the receiver without a ready
  assign ring_ready[SLICES] = 1'b1;
  assign ring_out_valid = ring_valid[SLICES];
  assign ring_out_data = ring_data[SLICES];

  // top chain k runs through slice k's four chains in series
  for (genvar k = 0; k < SLICES; k++) begin : g_scan
    assign scan_out[k] = slice_scan_out[k][SLICE_CHAINS-1];
  end

  // slices, with the ring and its reset running from node 0 through slice 0 to slice 7
  csb_slice u_slice0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_in_n  (ring_reset_n[0]),
    .ring_rst_out_n (ring_reset_n[1]),
    .slice_id       (3'd0),
    .verify_valid   (slice_verify_valid[0]),
    .verify_ready   (slice_verify_ready[0]),
    .verify_data    (slice_verify_data[0]),
    .place_valid    (slice_place_valid[0]),
    .place_ready    (slice_place_ready[0]),
    .place_data     (slice_place_data[0]),
    .open_valid     (slice_open_valid[0]),
    .open_ready     (slice_open_ready[0]),
    .open_data      (slice_open_data[0]),
    .cmpl_valid     (slice_cmpl_valid[0]),
    .cmpl_ready     (slice_cmpl_ready[0]),
    .cmpl_data      (slice_cmpl_data[0]),
    .poison_valid   (slice_poison_valid[0]),
    .poison_ready   (slice_poison_ready[0]),
    .poison_data    (slice_poison_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_ready  (ring_ready[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_ready (ring_ready[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[0][SLICE_CHAINS-2:0], scan_in[0]}),
    .scan_out       (slice_scan_out[0])
  );

  csb_slice u_slice1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_in_n  (ring_reset_n[1]),
    .ring_rst_out_n (ring_reset_n[2]),
    .slice_id       (3'd1),
    .verify_valid   (slice_verify_valid[1]),
    .verify_ready   (slice_verify_ready[1]),
    .verify_data    (slice_verify_data[1]),
    .place_valid    (slice_place_valid[1]),
    .place_ready    (slice_place_ready[1]),
    .place_data     (slice_place_data[1]),
    .open_valid     (slice_open_valid[1]),
    .open_ready     (slice_open_ready[1]),
    .open_data      (slice_open_data[1]),
    .cmpl_valid     (slice_cmpl_valid[1]),
    .cmpl_ready     (slice_cmpl_ready[1]),
    .cmpl_data      (slice_cmpl_data[1]),
    .poison_valid   (slice_poison_valid[1]),
    .poison_ready   (slice_poison_ready[1]),
    .poison_data    (slice_poison_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_ready  (ring_ready[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_ready (ring_ready[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[1][SLICE_CHAINS-2:0], scan_in[1]}),
    .scan_out       (slice_scan_out[1])
  );

  csb_slice u_slice2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_in_n  (ring_reset_n[2]),
    .ring_rst_out_n (ring_reset_n[3]),
    .slice_id       (3'd2),
    .verify_valid   (slice_verify_valid[2]),
    .verify_ready   (slice_verify_ready[2]),
    .verify_data    (slice_verify_data[2]),
    .place_valid    (slice_place_valid[2]),
    .place_ready    (slice_place_ready[2]),
    .place_data     (slice_place_data[2]),
    .open_valid     (slice_open_valid[2]),
    .open_ready     (slice_open_ready[2]),
    .open_data      (slice_open_data[2]),
    .cmpl_valid     (slice_cmpl_valid[2]),
    .cmpl_ready     (slice_cmpl_ready[2]),
    .cmpl_data      (slice_cmpl_data[2]),
    .poison_valid   (slice_poison_valid[2]),
    .poison_ready   (slice_poison_ready[2]),
    .poison_data    (slice_poison_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_ready  (ring_ready[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_ready (ring_ready[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[2][SLICE_CHAINS-2:0], scan_in[2]}),
    .scan_out       (slice_scan_out[2])
  );

  csb_slice u_slice3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_in_n  (ring_reset_n[3]),
    .ring_rst_out_n (ring_reset_n[4]),
    .slice_id       (3'd3),
    .verify_valid   (slice_verify_valid[3]),
    .verify_ready   (slice_verify_ready[3]),
    .verify_data    (slice_verify_data[3]),
    .place_valid    (slice_place_valid[3]),
    .place_ready    (slice_place_ready[3]),
    .place_data     (slice_place_data[3]),
    .open_valid     (slice_open_valid[3]),
    .open_ready     (slice_open_ready[3]),
    .open_data      (slice_open_data[3]),
    .cmpl_valid     (slice_cmpl_valid[3]),
    .cmpl_ready     (slice_cmpl_ready[3]),
    .cmpl_data      (slice_cmpl_data[3]),
    .poison_valid   (slice_poison_valid[3]),
    .poison_ready   (slice_poison_ready[3]),
    .poison_data    (slice_poison_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_ready  (ring_ready[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_ready (ring_ready[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[3][SLICE_CHAINS-2:0], scan_in[3]}),
    .scan_out       (slice_scan_out[3])
  );

  csb_slice u_slice4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_in_n  (ring_reset_n[4]),
    .ring_rst_out_n (ring_reset_n[5]),
    .slice_id       (3'd4),
    .verify_valid   (slice_verify_valid[4]),
    .verify_ready   (slice_verify_ready[4]),
    .verify_data    (slice_verify_data[4]),
    .place_valid    (slice_place_valid[4]),
    .place_ready    (slice_place_ready[4]),
    .place_data     (slice_place_data[4]),
    .open_valid     (slice_open_valid[4]),
    .open_ready     (slice_open_ready[4]),
    .open_data      (slice_open_data[4]),
    .cmpl_valid     (slice_cmpl_valid[4]),
    .cmpl_ready     (slice_cmpl_ready[4]),
    .cmpl_data      (slice_cmpl_data[4]),
    .poison_valid   (slice_poison_valid[4]),
    .poison_ready   (slice_poison_ready[4]),
    .poison_data    (slice_poison_data[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_ready  (ring_ready[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_ready (ring_ready[5]),
    .ring_out_data  (ring_data[5]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[4][SLICE_CHAINS-2:0], scan_in[4]}),
    .scan_out       (slice_scan_out[4])
  );

  csb_slice u_slice5 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_in_n  (ring_reset_n[5]),
    .ring_rst_out_n (ring_reset_n[6]),
    .slice_id       (3'd5),
    .verify_valid   (slice_verify_valid[5]),
    .verify_ready   (slice_verify_ready[5]),
    .verify_data    (slice_verify_data[5]),
    .place_valid    (slice_place_valid[5]),
    .place_ready    (slice_place_ready[5]),
    .place_data     (slice_place_data[5]),
    .open_valid     (slice_open_valid[5]),
    .open_ready     (slice_open_ready[5]),
    .open_data      (slice_open_data[5]),
    .cmpl_valid     (slice_cmpl_valid[5]),
    .cmpl_ready     (slice_cmpl_ready[5]),
    .cmpl_data      (slice_cmpl_data[5]),
    .poison_valid   (slice_poison_valid[5]),
    .poison_ready   (slice_poison_ready[5]),
    .poison_data    (slice_poison_data[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_ready  (ring_ready[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_ready (ring_ready[6]),
    .ring_out_data  (ring_data[6]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[5][SLICE_CHAINS-2:0], scan_in[5]}),
    .scan_out       (slice_scan_out[5])
  );

  csb_slice u_slice6 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_in_n  (ring_reset_n[6]),
    .ring_rst_out_n (ring_reset_n[7]),
    .slice_id       (3'd6),
    .verify_valid   (slice_verify_valid[6]),
    .verify_ready   (slice_verify_ready[6]),
    .verify_data    (slice_verify_data[6]),
    .place_valid    (slice_place_valid[6]),
    .place_ready    (slice_place_ready[6]),
    .place_data     (slice_place_data[6]),
    .open_valid     (slice_open_valid[6]),
    .open_ready     (slice_open_ready[6]),
    .open_data      (slice_open_data[6]),
    .cmpl_valid     (slice_cmpl_valid[6]),
    .cmpl_ready     (slice_cmpl_ready[6]),
    .cmpl_data      (slice_cmpl_data[6]),
    .poison_valid   (slice_poison_valid[6]),
    .poison_ready   (slice_poison_ready[6]),
    .poison_data    (slice_poison_data[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_ready  (ring_ready[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_ready (ring_ready[7]),
    .ring_out_data  (ring_data[7]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[6][SLICE_CHAINS-2:0], scan_in[6]}),
    .scan_out       (slice_scan_out[6])
  );

  csb_slice u_slice7 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_in_n  (ring_reset_n[7]),
    .ring_rst_out_n (last_ring_reset_n),
    .slice_id       (3'd7),
    .verify_valid   (slice_verify_valid[7]),
    .verify_ready   (slice_verify_ready[7]),
    .verify_data    (slice_verify_data[7]),
    .place_valid    (slice_place_valid[7]),
    .place_ready    (slice_place_ready[7]),
    .place_data     (slice_place_data[7]),
    .open_valid     (slice_open_valid[7]),
    .open_ready     (slice_open_ready[7]),
    .open_data      (slice_open_data[7]),
    .cmpl_valid     (slice_cmpl_valid[7]),
    .cmpl_ready     (slice_cmpl_ready[7]),
    .cmpl_data      (slice_cmpl_data[7]),
    .poison_valid   (slice_poison_valid[7]),
    .poison_ready   (slice_poison_ready[7]),
    .poison_data    (slice_poison_data[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_ready  (ring_ready[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_ready (ring_ready[8]),
    .ring_out_data  (ring_data[8]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[7][SLICE_CHAINS-2:0], scan_in[7]}),
    .scan_out       (slice_scan_out[7])
  );

  // The top hands each slice an event only while that slice is out of reset.
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      a_slices_take_events: assert (((slice_verify_valid & ~slice_verify_ready)
                                     | (slice_place_valid & ~slice_place_ready)
                                     | (slice_open_valid & ~slice_open_ready)) == '0);
    end
  end

endmodule
