// Four-state reset and idle benches for csb_top and csb_slice
`timescale 1ns / 1ps

module four_state_top_tb;

  localparam real CLK_NS = 1.111;
  localparam real RING_CLK_NS = 10.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int IDLE_RING_CYCLES = 64;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        checking = 1'b0;
  int          misses = 0;
  int          samples = 0;

  // control outputs
  wire         verify0_ready;
  wire         verify1_ready;
  wire         verify2_ready;
  wire         verify3_ready;
  wire         open_ready;
  wire         place0_ready;
  wire         place1_ready;
  wire         place2_ready;
  wire         place3_ready;
  wire         cmpl0_valid;
  wire         cmpl1_valid;
  wire         poison_valid;
  wire         ring_in_ready;
  wire         ring_out_valid;

  // data outputs, not judged
  wire [45:0]  cmpl0_data;
  wire [45:0]  cmpl1_data;
  wire [35:0]  poison_data;
  wire [15:0]  ring_out_data;
  wire [7:0]   scan_out;

  always #(CLK_NS / 2.0) clk = ~clk;
  always #(RING_CLK_NS / 2.0) ring_clk = ~ring_clk;

  // Every input is held at a known idle value: no valid, every output port ready, functional mode.
  csb_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .verify0_valid  (1'b0),
    .verify0_ready  (verify0_ready),
    .verify0_data   (28'd0),
    .verify1_valid  (1'b0),
    .verify1_ready  (verify1_ready),
    .verify1_data   (28'd0),
    .verify2_valid  (1'b0),
    .verify2_ready  (verify2_ready),
    .verify2_data   (28'd0),
    .verify3_valid  (1'b0),
    .verify3_ready  (verify3_ready),
    .verify3_data   (28'd0),
    .open_valid     (1'b0),
    .open_ready     (open_ready),
    .open_data      (48'd0),
    .place0_valid   (1'b0),
    .place0_ready   (place0_ready),
    .place0_data    (24'd0),
    .place1_valid   (1'b0),
    .place1_ready   (place1_ready),
    .place1_data    (24'd0),
    .place2_valid   (1'b0),
    .place2_ready   (place2_ready),
    .place2_data    (24'd0),
    .place3_valid   (1'b0),
    .place3_ready   (place3_ready),
    .place3_data    (24'd0),
    .cmpl0_valid    (cmpl0_valid),
    .cmpl0_ready    (1'b1),
    .cmpl0_data     (cmpl0_data),
    .cmpl1_valid    (cmpl1_valid),
    .cmpl1_ready    (1'b1),
    .cmpl1_data     (cmpl1_data),
    .poison_valid   (poison_valid),
    .poison_ready   (1'b1),
    .poison_data    (poison_data),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  task automatic judge(input string name, input logic value);
    if ($isunknown(value)) begin
      if (misses < 20) begin
        $display("FOUR-STATE MISS %0.3f ns %s = %b", $realtime, name, value);
      end
      misses++;
    end
  endtask

  // Both clock domains are sampled at their falling edges, away from every update.
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      judge("verify0_ready", verify0_ready);
      judge("verify1_ready", verify1_ready);
      judge("verify2_ready", verify2_ready);
      judge("verify3_ready", verify3_ready);
      judge("open_ready", open_ready);
      judge("place0_ready", place0_ready);
      judge("place1_ready", place1_ready);
      judge("place2_ready", place2_ready);
      judge("place3_ready", place3_ready);
      judge("cmpl0_valid", cmpl0_valid);
      judge("cmpl1_valid", cmpl1_valid);
      judge("poison_valid", poison_valid);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      judge("ring_in_ready", ring_in_ready);
      judge("ring_out_valid", ring_out_valid);
    end
  end

  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    repeat (IDLE_RING_CYCLES) @(posedge ring_clk);
    checking = 1'b0;
`ifdef FOUR_STATE_RTL
    // Icarus can leave a constant on a port unknown. The ring nodes' identity ports are printed for the record and
    // not judged, because they are no control output and the ring is idle here.
    $display("FOUR-STATE NOTE u_ring_node: node_number %h id_value %h", dut.u_ring_node.node_number,
             dut.u_ring_node.id_value);
    $display("FOUR-STATE NOTE u_slice0: slice_id %h, u_ring_node: node_number %h id_value %h", dut.u_slice0.slice_id,
             dut.u_slice0.u_ring_node.node_number, dut.u_slice0.u_ring_node.id_value);
    $display("FOUR-STATE NOTE u_slice7: slice_id %h, u_ring_node: node_number %h id_value %h", dut.u_slice7.slice_id,
             dut.u_slice7.u_ring_node.node_number, dut.u_slice7.u_ring_node.id_value);
`endif
    $display("FOUR-STATE outputs ready %b%b%b%b %b %b%b%b%b ring_in %b, valid %b %b %b ring_out %b",
             verify0_ready, verify1_ready, verify2_ready, verify3_ready, open_ready,
             place0_ready, place1_ready, place2_ready, place3_ready, ring_in_ready,
             cmpl0_valid, cmpl1_valid, poison_valid, ring_out_valid);
    if (samples == 0 || misses != 0) begin
      $display("FOUR-STATE FAIL csb_top: %0d unknown samples of control outputs in %0d clk cycles after reset", misses,
               samples);
    end else begin
      $display("FOUR-STATE PASS csb_top: 14 control outputs known in %0d clk and %0d ring_clk cycles after reset",
               samples, IDLE_RING_CYCLES);
    end
    $finish;
  end

endmodule

module four_state_slice_tb;

  localparam real CLK_NS = 1.111;
  localparam real RING_CLK_NS = 10.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int IDLE_RING_CYCLES = 64;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        checking = 1'b0;
  int          misses = 0;
  int          samples = 0;

  // control outputs
  wire         verify_ready;
  wire         place_ready;
  wire         open_ready;
  wire         cmpl_valid;
  wire         poison_valid;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire         ring_rst_out_n;

  // data outputs, not judged
  wire [45:0]  cmpl_data;
  wire [35:0]  poison_data;
  wire [15:0]  ring_out_data;
  wire [3:0]   scan_out;

  always #(CLK_NS / 2.0) clk = ~clk;
  always #(RING_CLK_NS / 2.0) ring_clk = ~ring_clk;

  csb_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_in_n  (ring_rst_n),
    .ring_rst_out_n (ring_rst_out_n),
    .slice_id       (3'd5),
    .verify_valid   (1'b0),
    .verify_ready   (verify_ready),
    .verify_data    (28'd0),
    .place_valid    (1'b0),
    .place_ready    (place_ready),
    .place_data     (24'd0),
    .open_valid     (1'b0),
    .open_ready     (open_ready),
    .open_data      (48'd0),
    .cmpl_valid     (cmpl_valid),
    .cmpl_ready     (1'b1),
    .cmpl_data      (cmpl_data),
    .poison_valid   (poison_valid),
    .poison_ready   (1'b1),
    .poison_data    (poison_data),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  task automatic judge(input string name, input logic value);
    if ($isunknown(value)) begin
      if (misses < 20) begin
        $display("FOUR-STATE MISS %0.3f ns %s = %b", $realtime, name, value);
      end
      misses++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      judge("verify_ready", verify_ready);
      judge("place_ready", place_ready);
      judge("open_ready", open_ready);
      judge("cmpl_valid", cmpl_valid);
      judge("poison_valid", poison_valid);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      judge("ring_in_ready", ring_in_ready);
      judge("ring_out_valid", ring_out_valid);
      judge("ring_rst_out_n", ring_rst_out_n);
    end
  end

  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    repeat (IDLE_RING_CYCLES) @(posedge ring_clk);
    checking = 1'b0;
    $display("FOUR-STATE outputs ready %b %b %b ring_in %b, valid %b %b ring_out %b, ring_rst_out_n %b",
             verify_ready, place_ready, open_ready, ring_in_ready, cmpl_valid, poison_valid, ring_out_valid,
             ring_rst_out_n);
    if (samples == 0 || misses != 0) begin
      $display("FOUR-STATE FAIL csb_slice: %0d unknown samples of control outputs in %0d clk cycles after reset",
               misses, samples);
    end else begin
      $display("FOUR-STATE PASS csb_slice: 8 control outputs known in %0d clk and %0d ring_clk cycles after reset",
               samples, IDLE_RING_CYCLES);
    end
    $finish;
  end

endmodule
