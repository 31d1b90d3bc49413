// Self-checking top-level testbench of csb_top
`timescale 1ns / 1ps

module csb_tb;
  import csb_pkg::*;
  import csb_ref_model_pkg::*;

  localparam int STREAMS = 9;
  localparam int STREAM_OPEN = 8;
  localparam int PORTS = 3;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // bench records

  class message;
    int id;
    bit [CONN_W-1:0] conn;
    int slice;
    int ctx;
    bit [PKT_W-1:0] last_pkt;
    bit [SEQ_W-1:0] seq;
    bit [8:0] flags;
    longint open_cycle = -1;
    longint seen_cycle = -1;
    longint left_cycle = -1;
    longint last_event_cycle = -1;
    longint reopen_distance = -1;
    int latency = -1;
    bit lost;
    bit [PACKETS-1:0] verify_taken;
    bit [PACKETS-1:0] place_taken;
  endclass

  class stimulus;
    int stream;
    logic [OPEN_W-1:0] data;
    message owner;
    bit deliberate;
    longint not_before;
    int slice;
    int ctx;
    int release_hold = -1;
    longint accepted_cycle = -1;
  endclass

  class stimulus_queue;
    stimulus items[$];
  endclass

  class ring_frame;
    bit [15:0] header;
    bit [15:0] data;
    int gap_before;
    int gap_between;
    int core = CORE_RUNNING;
    bit posted;
    bit done;
    bit lost;
    bit [15:0] answer_header;
    bit [15:0] answer_data;
  endclass

  // clocks and resets

  real period_ns = 1.111;
  real high_ns;
  real low_ns;
  real ring_phase_ns;
  logic clk = 0;
  logic ring_clk = 0;
  // Power-on: both resets fall shortly after time 0 and before the first clock
  // edge, so that every asynchronous reset sees a falling edge. A reset that
  // is low from time 0 gives a simulator no event, and flops that start from
  // random values would then keep them until the first clock edge.
  // A slice's ring reset comes from the hop before it, whose synchronizer
  // starts at a random value, so it may see no falling edge and take the
  // reset only at its first ring_clk edge. The design's assertions sample
  // before that edge, so they are off until both clocks have run in reset.
  logic rst_n = 1;
  logic ring_rst_n = 1;

  initial begin
    $assertoff;
    #0.1;
    rst_n = 0;
    ring_rst_n = 0;
    #30.0;
    $asserton;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  initial begin
    int phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    ring_phase_ns = 2.0 + ((phase_seed * 3137) % 5000) / 1000.0;
    #(ring_phase_ns);
    forever begin
      ring_clk = 1;
      #5.0;
      ring_clk = 0;
      #5.0;
    end
  end

  // ports

  logic [3:0] verify_valid = 0;
  logic [VERIFY_W-1:0] verify_data[4];
  wire [3:0] verify_ready;
  logic [3:0] place_valid = 0;
  logic [PLACE_W-1:0] place_data[4];
  wire [3:0] place_ready;
  logic open_valid = 0;
  logic [OPEN_W-1:0] open_data = 0;
  wire open_ready;

  wire [1:0] cmpl_valid;
  wire [CMPL_W-1:0] cmpl_data[2];
  wire poison_valid;
  wire [POISON_W-1:0] poison_data;
  logic [PORTS-1:0] sink_ready = 0;
  wire [PORTS-1:0] port_ready;

  logic ring_in_valid = 0;
  wire ring_in_ready;
  logic [RING_W-1:0] ring_in_data = 0;
  wire ring_out_valid;
  wire [RING_W-1:0] ring_out_data;

  logic scan_en = 0;
  logic [TOP_CHAINS-1:0] scan_in = 0;
  wire [TOP_CHAINS-1:0] scan_out;

  // Sinks hold back a record while an event of its context is presented and not yet accepted,
  // so no event of a message is accepted after its record has left. The ready is set just after
  // the rising edge from the record then at the port, so it never depends on the port
  // combinationally, and like every other input it changes only while clk is high.
  logic [(SLICES << CTX_W)-1:0] hold_context = 0;
  logic [PORTS-1:0] port_ready_q = 0;
  assign port_ready = port_ready_q;

  always @(posedge clk) begin
    #0.02;
    port_ready_q[0] = sink_ready[0] & ~hold_context[{cmpl_data[0][45:43], cmpl_data[0][35:29]}];
    port_ready_q[1] = sink_ready[1] & ~hold_context[{cmpl_data[1][45:43], cmpl_data[1][35:29]}];
    port_ready_q[2] = sink_ready[2] & ~hold_context[{poison_data[35:33], poison_data[25:19]}];
  end

  csb_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .verify0_valid  (verify_valid[0]),
    .verify0_ready  (verify_ready[0]),
    .verify0_data   (verify_data[0]),
    .verify1_valid  (verify_valid[1]),
    .verify1_ready  (verify_ready[1]),
    .verify1_data   (verify_data[1]),
    .verify2_valid  (verify_valid[2]),
    .verify2_ready  (verify_ready[2]),
    .verify2_data   (verify_data[2]),
    .verify3_valid  (verify_valid[3]),
    .verify3_ready  (verify_ready[3]),
    .verify3_data   (verify_data[3]),
    .open_valid     (open_valid),
    .open_ready     (open_ready),
    .open_data      (open_data),
    .place0_valid   (place_valid[0]),
    .place0_ready   (place_ready[0]),
    .place0_data    (place_data[0]),
    .place1_valid   (place_valid[1]),
    .place1_ready   (place_ready[1]),
    .place1_data    (place_data[1]),
    .place2_valid   (place_valid[2]),
    .place2_ready   (place_ready[2]),
    .place2_data    (place_data[2]),
    .place3_valid   (place_valid[3]),
    .place3_ready   (place_ready[3]),
    .place3_data    (place_data[3]),
    .cmpl0_valid    (cmpl_valid[0]),
    .cmpl0_ready    (port_ready[0]),
    .cmpl0_data     (cmpl_data[0]),
    .cmpl1_valid    (cmpl_valid[1]),
    .cmpl1_ready    (port_ready[1]),
    .cmpl1_data     (cmpl_data[1]),
    .poison_valid   (poison_valid),
    .poison_ready   (port_ready[2]),
    .poison_data    (poison_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // bench state

  csb_ref_model model;
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  bit trace = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint watchdog_cycles = 200000;
  event tick;
  event ring_tick;
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  message messages[$];
  message context_message[SLICES][ALL_CONTEXTS];
  bit context_busy[SLICES][ALL_CONTEXTS];
  longint context_free_at[SLICES][ALL_CONTEXTS];
  longint context_left_at[SLICES][ALL_CONTEXTS];
  int context_queued[SLICES][ALL_CONTEXTS];
  int allocate_next[SLICES];
  bit [SEQ_W-1:0] next_seq[1 << CONN_W];

  // reached through plain handles only, see csb_ref_model
  stimulus_queue stream_queue[STREAMS];
  stimulus presented[STREAMS];
  int presented_count[SLICES << CTX_W];
  bit test_hold[SLICES << CTX_W];
  int touched[$];
  bit ready_seen[STREAMS];
  int release_edges = 0;
  int reset_edges = 0;
  bit first_reset = 1;

  int sink_percent[PORTS] = '{100, 100, 100};
  longint sink_hold_until[PORTS] = '{0, 0, 0};
  int sink_every[PORTS] = '{1, 1, 1};
  bit output_held[PORTS];
  bit [CMPL_W-1:0] output_held_data[PORTS];
  int records_out[PORTS];

  bit measure_latency = 0;
  int worst_latency = -1;
  bit [CONN_W-1:0] workload_conn = 0;
  bit workload_timing = 0;
  longint workload_times[$];

  ring_frame ring_queue[$];
  ring_frame ring_waiting[$];
  ring_frame ring_sending;
  int ring_flit = 0;
  int ring_gap = 0;
  int ring_rx_phase = 0;
  bit [15:0] ring_rx_header;
  int ring_release_edges = 0;
  int ring_reset_edges = 0;
  bit ring_first_reset = 1;
  bit ring_full_seen = 0;

  // mixed traffic settings
  int mix_connections = 6;
  int mix_max_pkts = 16;
  int mix_duplicate_pct = 4;
  int mix_tag_fail_permille = 4;
  int mix_place_fail_permille = 4;
  int mix_restart_pct = 3;
  int mix_gap_pct = 2;
  int mix_stray_pct = 0;
  bit mix_pause = 0;
  int mix_running = 0;
  bit flood_stop = 0;
  longint core_release_cycle = 0;

  // reporting

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
    if (errors >= 30) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish(0);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // xorshift, so a run repeats from its seed
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int below(int limit);
    return limit <= 1 ? 0 : int'(random32() % limit);
  endfunction

  function automatic longint max_cycle(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // port access by index

  function automatic bit stream_valid(int k);
    if (k < 4) return verify_valid[k];
    if (k < 8) return place_valid[k - 4];
    return open_valid;
  endfunction

  function automatic bit stream_ready(int k);
    if (k < 4) return verify_ready[k];
    if (k < 8) return place_ready[k - 4];
    return open_ready;
  endfunction

  function automatic void drive_stream(int k, bit valid, logic [OPEN_W-1:0] data);
    case (k)
      0: begin verify_valid[0] <= valid; verify_data[0] <= data[VERIFY_W-1:0]; end
      1: begin verify_valid[1] <= valid; verify_data[1] <= data[VERIFY_W-1:0]; end
      2: begin verify_valid[2] <= valid; verify_data[2] <= data[VERIFY_W-1:0]; end
      3: begin verify_valid[3] <= valid; verify_data[3] <= data[VERIFY_W-1:0]; end
      4: begin place_valid[0] <= valid; place_data[0] <= data[PLACE_W-1:0]; end
      5: begin place_valid[1] <= valid; place_data[1] <= data[PLACE_W-1:0]; end
      6: begin place_valid[2] <= valid; place_data[2] <= data[PLACE_W-1:0]; end
      7: begin place_valid[3] <= valid; place_data[3] <= data[PLACE_W-1:0]; end
      default: begin open_valid <= valid; open_data <= data; end
    endcase
  endfunction

  function automatic bit output_valid(int p);
    return p == PORT_POISON ? poison_valid : cmpl_valid[p];
  endfunction

  function automatic bit [CMPL_W-1:0] output_data(int p);
    return p == PORT_POISON ? CMPL_W'(poison_data) : cmpl_data[p];
  endfunction

  // record bookkeeping

  function automatic message record_owner(int p, bit [CMPL_W-1:0] data);
    int s = p == PORT_POISON ? int'(data[35:33]) : int'(data[45:43]);
    int x = p == PORT_POISON ? int'(data[25:19]) : int'(data[35:29]);
    bit [15:0] seq = p == PORT_POISON ? data[18:3] : data[28:13];
    message m = context_message[s][x];
    // nested, because Verilator does not short-circuit a member access on a null handle
    if (m == null) return null;
    if (m.seq != seq || m.left_cycle >= 0 || m.lost) return null;
    return m;
  endfunction

  function automatic void record_appears(int p, bit [CMPL_W-1:0] data);
    message m;
    model.record_seen(p, data);
    m = record_owner(p, data);
    if (m == null) return;
    if (m.seen_cycle >= 0) return;
    m.seen_cycle = cycle;
    m.latency = int'(cycle - 1 - m.last_event_cycle);
    if (measure_latency && p != PORT_POISON && m.latency > worst_latency) worst_latency = m.latency;
  endfunction

  function automatic void record_transfer(int p, bit [CMPL_W-1:0] data);
    string text;
    message m = record_owner(p, data);
    if (trace) $display("TRACE %0d port %0d transfers", cycle, p);
    if (!model.record_out(p, data, text)) fail(text);
    records_out[p]++;
    if (m == null) return;
    m.left_cycle = cycle;
    context_busy[m.slice][m.ctx] = 0;
    context_left_at[m.slice][m.ctx] = cycle;
    context_free_at[m.slice][m.ctx] = max_cycle(context_free_at[m.slice][m.ctx], cycle + REOPEN_GUARD);
    if (workload_timing && m.conn == workload_conn) workload_times.push_back(cycle);
  endfunction

  // outputs, sampled on the rising edge

  function automatic void watch_outputs();
    for (int p = 0; p < PORTS; p++) begin
      bit valid = output_valid(p);
      bit ready = port_ready[p];
      bit [CMPL_W-1:0] data = output_data(p);
      if (!rst_n || release_edges <= 2) begin
        if (valid !== 1'b0 && !settling()) fail($sformatf("port %0d valid is not 0 in core reset", p));
        output_held[p] = 0;
        continue;
      end
      if ($isunknown(valid)) fail($sformatf("port %0d valid is unknown", p));
      if (output_held[p]) begin
        if (!valid) fail($sformatf("port %0d dropped valid before the transfer", p));
        else if (data != output_held_data[p]) fail($sformatf("port %0d changed data before the transfer", p));
      end
      if (valid && !output_held[p]) begin
        if (trace) $display("TRACE %0d port %0d shows %s", cycle, p, model.describe(p, data));
        record_appears(p, data);
      end
      if (valid && ready) record_transfer(p, data);
      output_held[p] = valid && !ready;
      output_held_data[p] = data;
    end
  endfunction

  // A netlist that starts from random state has seen no reset edge at time 0, so outputs are
  // judged only once the first reset has been low for a few edges.
  function automatic bit settling();
    return first_reset && reset_edges <= 3;
  endfunction

  // inputs

  function automatic int context_index(int s, int x);
    return (s << CTX_W) + x;
  endfunction

  function automatic void accept_open(stimulus it);
    message m = it.owner;
    if (!it.deliberate) begin
      if (model.contexts[it.slice][it.ctx].phase == CONTEXT_OPEN)
        fail($sformatf("own stimulus opens slice %0d ctx %0d while it is open", it.slice, it.ctx));
      if (cycle < context_free_at[it.slice][it.ctx])
        fail($sformatf("own stimulus reopens slice %0d ctx %0d %0d cycles before the guard", it.slice, it.ctx,
                       context_free_at[it.slice][it.ctx] - cycle));
      if (m != null && context_left_at[it.slice][it.ctx] >= 0)
        m.reopen_distance = cycle - context_left_at[it.slice][it.ctx];
    end
    void'(model.open_in(it.data));
    if (m != null) m.open_cycle = cycle;
  endfunction

  function automatic void accept_event(stimulus it);
    message m = it.owner;
    bit verify = it.stream < 4;
    int pkt = verify ? int'(it.data[10:5]) : int'(it.data[6:1]);
    int index = context_index(it.slice, it.ctx);
    if (m != null && !it.deliberate) begin
      if (m.open_cycle < 0 || m.open_cycle >= cycle) fail($sformatf("own stimulus: event of message %0d before its open", m.id));
      if (m.left_cycle >= 0) fail($sformatf("own stimulus: event of message %0d after its record left", m.id));
      if (m.lost) fail($sformatf("own stimulus: event of lost message %0d", m.id));
    end
    if (verify) void'(model.verify_in(it.data[VERIFY_W-1:0], cycle));
    else void'(model.place_in(it.data[PLACE_W-1:0], cycle));
    if (m != null && !it.deliberate) begin
      if (verify && !m.verify_taken[pkt]) begin
        m.verify_taken[pkt] = 1;
        m.last_event_cycle = cycle;
      end
      if (!verify && !m.place_taken[pkt]) begin
        m.place_taken[pkt] = 1;
        m.last_event_cycle = cycle;
      end
    end
    context_free_at[it.slice][it.ctx] = max_cycle(context_free_at[it.slice][it.ctx], cycle + REOPEN_GUARD);
    presented_count[index]--;
    touched.push_back(index);
  endfunction

  function automatic void take_inputs();
    for (int step = 0; step < STREAMS; step++) begin
      int k = step == 0 ? STREAM_OPEN : step - 1;
      bit valid = stream_valid(k);
      bit ready = stream_ready(k);
      stimulus it;
      if (!rst_n || release_edges <= 2) begin
        if (ready !== 1'b0 && !settling()) fail($sformatf("stream %0d ready is not 0 in core reset", k));
        ready_seen[k] = 0;
        continue;
      end
      if ($isunknown(ready)) fail($sformatf("stream %0d ready is unknown", k));
      if (ready) ready_seen[k] = 1;
      if (release_edges == 8 && !ready_seen[k]) fail($sformatf("stream %0d ready did not rise after core reset", k));
      if (!(valid && ready)) continue;
      it = presented[k];
      presented[k] = null;
      if (it == null) begin
        fail($sformatf("stream %0d transfer with nothing presented", k));
        continue;
      end
      it.accepted_cycle = cycle;
      if (trace) $display("TRACE %0d stream %0d takes %h%s", cycle, k, it.data, it.deliberate ? " (deliberate)" : "");
      if (k == STREAM_OPEN) accept_open(it);
      else accept_event(it);
      context_queued[it.slice][it.ctx]--;
      if (it.release_hold >= 0) begin
        test_hold[it.release_hold] = 0;
        touched.push_back(it.release_hold);
      end
    end
  endfunction

  function automatic stimulus next_stimulus(int k);
    stimulus_queue queue = stream_queue[k];
    while (queue.items.size() > 0) begin
      stimulus it = queue.items[0];
      message m = it.owner;
      bit dropped = 0;
      bit waiting = 0;
      if (k != STREAM_OPEN && m != null) begin
        dropped = m.lost || (!it.deliberate && m.left_cycle >= 0);
        waiting = m.open_cycle < 0;
      end
      if (dropped) begin
        queue.items.delete(0);
        context_queued[it.slice][it.ctx]--;
        continue;
      end
      if (it.not_before > cycle + 1 || waiting) return null;
      queue.items.delete(0);
      if (k != STREAM_OPEN) begin
        presented_count[context_index(it.slice, it.ctx)]++;
        touched.push_back(context_index(it.slice, it.ctx));
      end
      return it;
    end
    return null;
  endfunction

  function automatic void drive_inputs();
    for (int k = 0; k < STREAMS; k++) begin
      if (!rst_n) begin
        drive_stream(k, 0, {random32(), random32()});
        continue;
      end
      if (presented[k] == null) presented[k] = next_stimulus(k);
      if (presented[k] != null) drive_stream(k, 1, presented[k].data);
      else if (stream_valid(k)) drive_stream(k, 0, {random32(), random32()});
    end
  endfunction

  function automatic void drive_sinks();
    for (int p = 0; p < PORTS; p++) begin
      sink_ready[p] <= cycle + 1 >= sink_hold_until[p] && (sink_every[p] <= 1 || (cycle + 1) % sink_every[p] == 0) &&
                       (sink_percent[p] >= 100 || below(100) < sink_percent[p]);
    end
    foreach (touched[i]) hold_context[touched[i]] <= presented_count[touched[i]] > 0 || test_hold[touched[i]];
    touched.delete();
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      release_edges++;
      reset_edges = 0;
      first_reset = 0;
    end else begin
      release_edges = 0;
      reset_edges++;
    end
    watch_outputs();
    take_inputs();
    drive_inputs();
    drive_sinks();
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      model.report_outstanding();
      $display("BENCH FAIL");
      $finish(0);
    end
    ->tick;
  end

  // readys and valids must fall as the reset is asserted, without a clock edge
  always @(negedge rst_n) begin
    #0.05;
    if (open_ready !== 1'b0 || verify_ready !== 4'b0 || place_ready !== 4'b0)
      fail("a ready is not 0 right after rst_n falls");
    if (cmpl_valid !== 2'b0 || poison_valid !== 1'b0) fail("a valid is not 0 right after rst_n falls");
  end

  // register ring master

  function automatic void ring_receive();
    ring_frame f;
    if (!ring_out_valid) return;
    if (ring_rx_phase == 0) begin
      ring_rx_header = ring_out_data;
      ring_rx_phase = 1;
      return;
    end
    ring_rx_phase = 0;
    if (ring_waiting.size() == 0) begin
      fail($sformatf("ring frame %04h %04h with no request", ring_rx_header, ring_out_data));
      return;
    end
    f = ring_waiting[0];
    ring_waiting.delete(0);
    f.answer_header = ring_rx_header;
    f.answer_data = ring_out_data;
    f.done = 1;
  endfunction

  function automatic void ring_take();
    if (ring_in_valid && !ring_in_ready) ring_full_seen = 1;
    if (!(ring_in_valid && ring_in_ready)) return;
    if (ring_sending == null) begin
      fail("ring_in transfer with nothing presented");
      return;
    end
    if (ring_flit == 0) begin
      ring_waiting.push_back(ring_sending);
      ring_flit = 1;
      ring_gap = ring_sending.gap_between;
    end else begin
      ring_sending = null;
    end
  endfunction

  function automatic void ring_drive();
    if (ring_sending == null && ring_queue.size() > 0) begin
      ring_sending = ring_queue[0];
      ring_queue.delete(0);
      ring_flit = 0;
      ring_gap = ring_sending.gap_before;
    end
    if (ring_sending != null && ring_gap == 0) begin
      ring_in_valid <= 1;
      ring_in_data <= ring_flit == 0 ? ring_sending.header : ring_sending.data;
    end else begin
      if (ring_gap > 0) ring_gap--;
      ring_in_valid <= 0;
      ring_in_data <= random32();
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_release_edges = 0;
      ring_reset_edges++;
      if (ring_in_ready !== 1'b0 && (ring_reset_edges > 3 || !ring_first_reset)) fail("ring_in_ready is not 0 in ring reset");
      ring_rx_phase = 0;
      ring_in_valid <= 0;
    end else begin
      ring_release_edges++;
      ring_reset_edges = 0;
      ring_first_reset = 0;
      if (ring_release_edges > 2 && ($isunknown(ring_in_ready) || $isunknown(ring_out_valid)))
        fail("ring_in_ready or ring_out_valid is unknown");
      ring_receive();
      ring_take();
      ring_drive();
    end
    ->ring_tick;
  end

  // stimulus helpers

  function automatic int queued(int k);
    stimulus_queue queue = stream_queue[k];
    return queue.items.size();
  endfunction

  function automatic void push(stimulus it);
    stimulus_queue queue = stream_queue[it.stream];
    queue.items.push_back(it);
    context_queued[it.slice][it.ctx]++;
  endfunction

  function automatic void push_first(stimulus it);
    stimulus_queue queue = stream_queue[it.stream];
    queue.items.push_front(it);
    context_queued[it.slice][it.ctx]++;
  endfunction

  task automatic allocate_context(input int s, input int want, output int x);
    longint limit = cycle + 20000;
    forever begin
      if (cycle > limit) begin
        fail($sformatf("no free context in slice %0d", s));
        $display("BENCH FAIL");
        $finish(0);
      end
      if (want >= 0) begin
        if (!context_busy[s][want] && context_queued[s][want] == 0) begin
          x = want;
          return;
        end
      end else begin
        for (int i = 0; i < CONTEXTS; i++) begin
          int c = (allocate_next[s] + i) % CONTEXTS;
          if (!context_busy[s][c] && context_queued[s][c] == 0 && context_free_at[s][c] <= cycle + 1) begin
            x = c;
            allocate_next[s] = (c + 1) % CONTEXTS;
            return;
          end
        end
      end
      @(tick);
    end
  endtask

  task automatic open_message(output message m, input bit [CONN_W-1:0] conn, input int packets,
                              input bit [8:0] flags = 0, input int ctx = -1, input int seq = -1,
                              input longint not_before = 0);
    int s = conn[9:7];
    int x;
    stimulus it;
    allocate_context(s, ctx, x);
    m = new();
    m.id = messages.size();
    m.conn = conn;
    m.slice = s;
    m.ctx = x;
    m.last_pkt = PKT_W'(packets - 1);
    m.seq = seq < 0 ? next_seq[conn] : SEQ_W'(seq);
    m.flags = flags;
    next_seq[conn] = m.seq + 1;
    messages.push_back(m);
    context_busy[s][x] = 1;
    context_message[s][x] = m;
    it = new();
    it.stream = STREAM_OPEN;
    it.data = {conn, CTX_W'(x), m.last_pkt, m.seq, flags};
    it.owner = m;
    it.slice = s;
    it.ctx = x;
    it.not_before = max_cycle(not_before, context_free_at[s][x]);
    push(it);
  endtask

  // an open that breaks the contract on purpose
  function automatic void send_raw_open(bit [CONN_W-1:0] conn, int ctx, int packets, bit [15:0] seq, bit [8:0] flags);
    stimulus it = new();
    it.stream = STREAM_OPEN;
    it.data = {conn, CTX_W'(ctx), PKT_W'(packets - 1), seq, flags};
    it.deliberate = 1;
    it.slice = conn[9:7];
    it.ctx = ctx;
    push(it);
  endfunction

  function automatic stimulus make_event(message m, bit verify, int stream, bit [CONN_W-1:0] conn, int ctx, int pkt,
                                         bit ok, bit [3:0] tag, bit deliberate, longint not_before);
    stimulus it = new();
    it.stream = verify ? stream : stream + 4;
    it.data = verify ? OPEN_W'({conn, CTX_W'(ctx), PKT_W'(pkt), ok, tag}) : OPEN_W'({conn, CTX_W'(ctx), PKT_W'(pkt), ok});
    it.owner = m;
    it.deliberate = deliberate;
    it.not_before = not_before;
    it.slice = conn[9:7];
    it.ctx = ctx;
    return it;
  endfunction

  function automatic stimulus send_verify(message m, int pkt, int stream = -1, bit ok = 1, longint not_before = 0);
    stimulus it = make_event(m, 1, stream < 0 ? below(4) : stream, m.conn, m.ctx, pkt, ok, m.seq[3:0], 0, not_before);
    push(it);
    return it;
  endfunction

  function automatic stimulus send_place(message m, int pkt, int stream = -1, bit ok = 1, longint not_before = 0);
    stimulus it = make_event(m, 0, stream < 0 ? below(4) : stream, m.conn, m.ctx, pkt, ok, 4'd0, 0, not_before);
    push(it);
    return it;
  endfunction

  // an event that breaks the contract on purpose; m may be null
  function automatic stimulus send_stray(message m, bit verify, int stream, bit [CONN_W-1:0] conn, int ctx, int pkt,
                                         bit ok = 1, bit [3:0] tag = 0);
    stimulus it = make_event(m, verify, stream, conn, ctx, pkt, ok, tag, 1, 0);
    push(it);
    return it;
  endfunction

  // every packet's events except the ones held back
  function automatic void send_events(message m, int verify_stream = -1, int place_stream = -1,
                                      int hold_verify = -1, int hold_place = -1);
    for (int p = 0; p <= int'(m.last_pkt); p++) begin
      if (p != hold_verify) void'(send_verify(m, p, verify_stream));
      if (p != hold_place) void'(send_place(m, p, place_stream));
    end
  endfunction

  // waits

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_open(message m);
    longint limit = cycle + 5000;
    while (m.open_cycle < 0 && !m.lost) begin
      if (cycle > limit) begin
        fail($sformatf("open of message %0d (slice %0d ctx %0d) not accepted", m.id, m.slice, m.ctx));
        return;
      end
      @(tick);
    end
  endtask

  task automatic wait_left(message m, int limit_cycles = 5000);
    longint limit = cycle + limit_cycles;
    while (m.left_cycle < 0 && !m.lost) begin
      if (cycle > limit) begin
        fail($sformatf("no record for message %0d (conn %0d ctx %0d seq 0x%04h)", m.id, m.conn, m.ctx, m.seq));
        return;
      end
      @(tick);
    end
  endtask

  task automatic wait_seen(message m, int limit_cycles = 5000);
    longint limit = cycle + limit_cycles;
    while (m.seen_cycle < 0 && !m.lost) begin
      if (cycle > limit) begin
        fail($sformatf("record of message %0d (conn %0d ctx %0d) never appeared", m.id, m.conn, m.ctx));
        return;
      end
      @(tick);
    end
  endtask

  // until each item has been transferred at its port, valid and ready both high
  task automatic wait_taken(stimulus items[$], int limit_cycles = 5000);
    longint limit = cycle + limit_cycles;
    foreach (items[i]) begin
      while (items[i].accepted_cycle < 0) begin
        if (cycle > limit) begin
          fail($sformatf("stimulus for slice %0d ctx %0d on stream %0d not accepted", items[i].slice, items[i].ctx,
                         items[i].stream));
          return;
        end
        @(tick);
      end
    end
  endtask

  function automatic bit inputs_empty();
    for (int k = 0; k < STREAMS; k++) if (queued(k) > 0 || presented[k] != null) return 0;
    return 1;
  endfunction

  task automatic wait_accepted(int limit_cycles = 20000);
    longint limit = cycle + limit_cycles;
    while (!inputs_empty()) begin
      if (cycle > limit) begin
        fail("stimulus not accepted in time");
        return;
      end
      @(tick);
    end
  endtask

  // all stimulus taken, every predicted record out, then a quiet period
  task automatic wait_idle(int settle = 48, int limit_cycles = 30000);
    longint limit = cycle + limit_cycles;
    while (!inputs_empty() || model.outstanding > 0) begin
      if (cycle > limit) begin
        fail($sformatf("not idle: %0d records outstanding", model.outstanding));
        model.report_outstanding();
        return;
      end
      @(tick);
    end
    wait_cycles(settle);
  endtask

  // resets

  task automatic core_reset_assert(bit at_next_edge = 1);
    longint last_edge;
    if (at_next_edge) @(tick);
    #(period_ns / 4.0);
    last_edge = cycle;
    rst_n = 0;
    model.reset_core();
    for (int k = 0; k < STREAMS; k++) begin
      stimulus_queue queue = stream_queue[k];
      queue.items.delete();
      presented[k] = null;
    end
    foreach (messages[i]) if (messages[i].left_cycle < 0) messages[i].lost = 1;
    for (int s = 0; s < SLICES; s++) begin
      for (int x = 0; x < ALL_CONTEXTS; x++) begin
        if (context_busy[s][x] || context_free_at[s][x] > last_edge) context_free_at[s][x] = last_edge + REOPEN_GUARD + 1;
        context_busy[s][x] = 0;
        context_queued[s][x] = 0;
        context_left_at[s][x] = -1;
      end
    end
    foreach (presented_count[i]) begin
      presented_count[i] = 0;
      test_hold[i] = 0;
    end
    hold_context = 0;
  endtask

  task automatic core_reset_release();
    @(tick);
    core_release_cycle = cycle;
    #(period_ns / 4.0);
    rst_n = 1;
  endtask

  task automatic ring_reset_assert();
    @(ring_tick);
    #2.0;
    ring_rst_n = 0;
    model.reset_ring();
    if (ring_sending != null) ring_sending.lost = 1;
    foreach (ring_waiting[i]) begin
      ring_waiting[i].lost = 1;
      ring_waiting[i].done = 1;
    end
    foreach (ring_queue[i]) begin
      ring_queue[i].lost = 1;
      ring_queue[i].done = 1;
    end
    if (ring_sending != null) ring_sending.done = 1;
    ring_sending = null;
    ring_waiting.delete();
    ring_queue.delete();
  endtask

  task automatic ring_reset_release();
    @(ring_tick);
    #2.0;
    ring_rst_n = 1;
  endtask

  // ring access

  function automatic ring_frame make_frame(int node, bit write, bit [7:0] address, bit [15:0] data = 0,
                                           int core = CORE_RUNNING);
    ring_frame f = new();
    f.header = {4'(node), write, RING_REQUEST, 1'b0, address};
    f.data = data;
    f.core = core;
    return f;
  endfunction

  function automatic void ring_post(ring_frame f);
    if (f.posted) return;
    f.posted = 1;
    ring_queue.push_back(f);
  endfunction

  task automatic ring_wait(ring_frame frames[$], int limit_ring_cycles = 4000);
    longint limit = ring_cycle + limit_ring_cycles;
    foreach (frames[i]) ring_post(frames[i]);
    foreach (frames[i]) begin
      while (!frames[i].done) begin
        if (ring_cycle > limit) begin
          fail($sformatf("ring frame %04h %04h not answered", frames[i].header, frames[i].data));
          $display("BENCH FAIL");
          $finish(0);
        end
        @(ring_tick);
      end
    end
  endtask

  function automatic void ring_judge(ring_frame f);
    int node = f.header[15:12];
    bit write = f.header[11];
    bit [7:0] address = f.header[7:0];
    bit [1:0] status;
    bit [1:0] other_status;
    bit check_data;
    bit [15:0] value;
    bit [15:0] mask;
    int slack;
    bit [1:0] seen;
    string what = $sformatf("ring %s node %0d address 0x%02h", write ? "write" : "read", node, address);

    if (f.lost) begin
      fail({what, " lost"});
      return;
    end
    seen = f.answer_header[10:9];
    if (f.answer_header[15:11] != f.header[15:11] || f.answer_header[8:0] != f.header[8:0])
      fail($sformatf("%s: header %04h came back as %04h", what, f.header, f.answer_header));
    if (f.header[10:9] != RING_REQUEST) begin
      if (f.answer_header != f.header || f.answer_data != f.data)
        fail($sformatf("%s: answered frame %04h %04h changed to %04h %04h", what, f.header, f.data, f.answer_header,
                       f.answer_data));
      return;
    end

    model.predict(node, write, address, f.data, f.core, status, other_status, check_data, value, mask, slack);
    if (seen != status && seen != other_status) begin
      fail($sformatf("%s: status %0d, expected %0d", what, seen, status));
      return;
    end
    if (seen == RING_REQUEST) begin
      if (f.answer_data != f.data) fail($sformatf("%s: data %04h changed to %04h", what, f.data, f.answer_data));
      return;
    end
    if (seen != RING_DONE) return;
    if (write) begin
      if (f.answer_data != f.data) fail($sformatf("%s: write data %04h came back as %04h", what, f.data, f.answer_data));
      if (f.core == CORE_RUNNING) model.write_done(node, address, f.data);
      return;
    end
    if (check_data && int'(16'((f.answer_data & mask) - (value & mask))) > slack)
      fail($sformatf("%s: read 0x%04h, expected 0x%04h (mask %04h, +%0d)", what, f.answer_data, value, mask, slack));
  endfunction

  task automatic ring_run(ring_frame frames[$]);
    ring_wait(frames);
    foreach (frames[i]) ring_judge(frames[i]);
  endtask

  task automatic ring_check(int node, bit write, bit [7:0] address, bit [15:0] data = 0, int core = CORE_RUNNING);
    ring_frame frames[$];
    frames.push_back(make_frame(node, write, address, data, core));
    ring_run(frames);
  endtask

  task automatic ring_read(int node, bit [7:0] address, output bit [1:0] status, output bit [15:0] value);
    ring_frame frames[$];
    frames.push_back(make_frame(node, 0, address));
    ring_wait(frames);
    status = frames[0].answer_header[10:9];
    value = frames[0].answer_data;
  endtask

  task automatic check_slice_counters(int s);
    ring_frame frames[$];
    bit [15:0] values[SLICE_COUNTERS];
    string text;
    for (int i = 0; i < SLICE_COUNTERS; i++) frames.push_back(make_frame(s + 1, 0, REG_OPENS + 8'(i)));
    ring_wait(frames);
    foreach (frames[i]) begin
      if (frames[i].answer_header[10:9] != RING_DONE)
        fail($sformatf("slice %0d counter 0x%02h answered status %0d", s, REG_OPENS + i, frames[i].answer_header[10:9]));
      values[i] = frames[i].answer_data;
    end
    if (!model.check_slice_counters(s, values, text)) fail($sformatf("slice %0d counters:%s", s, text));
  endtask

  // Every counter of every slice. The frames go to the farthest node first, so the eight nodes
  // answer side by side.
  task automatic check_every_slice_counters();
    ring_frame frames[$];
    for (int i = 0; i < SLICE_COUNTERS; i++)
      for (int s = SLICES - 1; s >= 0; s--) frames.push_back(make_frame(s + 1, 0, REG_OPENS + 8'(i)));
    ring_wait(frames);
    for (int s = 0; s < SLICES; s++) begin
      bit [15:0] values[SLICE_COUNTERS];
      string text;
      for (int i = 0; i < SLICE_COUNTERS; i++) begin
        ring_frame f = frames[i * SLICES + SLICES - 1 - s];
        if (f.answer_header[10:9] != RING_DONE)
          fail($sformatf("slice %0d counter 0x%02h answered status %0d", s, REG_OPENS + i, f.answer_header[10:9]));
        values[i] = f.answer_data;
      end
      if (!model.check_slice_counters(s, values, text)) fail($sformatf("slice %0d counters:%s", s, text));
    end
  endtask

  task automatic check_top_counters();
    ring_frame frames[$];
    for (int i = 0; i < TOP_COUNTERS; i++) frames.push_back(make_frame(0, 0, REG_TOP_OPENS + 8'(i)));
    ring_run(frames);
  endtask

  task automatic check_connection(int s, int conn);
    ring_frame frames[$];
    frames.push_back(make_frame(s + 1, 1, REG_CONN_SELECT, 16'(conn)));
    for (int a = REG_CONN_SELECT; a <= REG_CONN_POISONS; a++) frames.push_back(make_frame(s + 1, 0, 8'(a)));
    ring_run(frames);
  endtask

  task automatic wait_core_status(int node, int want, int limit_tries = 40);
    bit [1:0] status;
    bit [15:0] value;
    for (int i = 0; i < limit_tries; i++) begin
      ring_read(node, REG_CORE_STATUS, status, value);
      if (status == RING_DONE && value[0] == want[0]) return;
    end
    fail($sformatf("node %0d CORE_STATUS did not become %0d", node, want));
  endtask

  // mixed traffic

  function automatic bit [CONN_W-1:0] mixed_conn(int s);
    return {3'(s), 7'((s * 37 + below(mix_connections) * 11 + 1) % CONNECTIONS)};
  endfunction

  function automatic int mixed_packets();
    int roll = below(100);
    if (roll < 60) return 1 + below(4);
    if (roll < 95) return 1 + below(mix_max_pkts < 16 ? mix_max_pkts : 16);
    return 1 + below(mix_max_pkts);
  endfunction

  function automatic bit events_backlog();
    for (int k = 0; k < 8; k++) if (queued(k) > 40) return 1;
    return queued(STREAM_OPEN) > 6;
  endfunction

  // a message's events on random streams, with duplicates and the odd failure
  function automatic void send_mixed_events(message m);
    int order[$];
    for (int p = 0; p <= int'(m.last_pkt); p++) order.push_back(p);
    order.shuffle();
    foreach (order[i]) begin
      int p = order[i];
      int vs = below(4);
      int ps = below(4);
      bit tag_ok = below(1000) >= mix_tag_fail_permille;
      bit place_ok = below(1000) >= mix_place_fail_permille;
      void'(send_verify(m, p, vs, tag_ok));
      if (below(100) < mix_duplicate_pct) begin
        // a duplicate of another status must follow on the same stream to be second
        if (below(2) == 0) void'(send_verify(m, p, vs, !tag_ok));
        else void'(send_verify(m, p, below(4), tag_ok));
      end
      void'(send_place(m, p, ps, place_ok));
      if (below(100) < mix_duplicate_pct) begin
        if (below(2) == 0) void'(send_place(m, p, ps, !place_ok));
        else void'(send_place(m, p, below(4), place_ok));
      end
    end
    if (below(100) < mix_stray_pct) begin
      bit [CONN_W-1:0] other = {m.conn[9:7], m.conn[6:0] + 7'd1};
      case (below(4))
        0: void'(send_stray(m, 1, below(4), other, m.ctx, 0, below(2), m.seq[3:0]));
        1: void'(send_stray(m, 0, below(4), other, m.ctx, 0, below(2)));
        2: if (m.last_pkt != 63) void'(send_stray(m, below(2), below(4), m.conn, m.ctx, int'(m.last_pkt) + 1 + below(63 - int'(m.last_pkt)), below(2), m.seq[3:0]));
        default: void'(send_stray(m, 1, below(4), m.conn, m.ctx, 0, below(2), m.seq[3:0] ^ 4'(1 + below(15))));
      endcase
    end
  endfunction

  task automatic mixed_slice(int s, longint end_cycle);
    message m;
    mix_running++;
    while (cycle < end_cycle) begin
      bit [CONN_W-1:0] conn;
      bit [8:0] flags;
      int seq;
      while (events_backlog() || mix_pause) @(tick);
      if (cycle >= end_cycle) break;
      conn = mixed_conn(s);
      flags = 9'(random32());
      flags[0] = below(100) < mix_restart_pct;
      seq = below(100) < mix_gap_pct ? int'(next_seq[conn]) + 2 + below(50) : -1;
      open_message(m, conn, mixed_packets(), flags, -1, seq);
      send_mixed_events(m);
    end
    mix_running--;
  endtask

  task automatic mixed_traffic(int slice_mask, int duration);
    longint end_cycle = cycle + duration;
    for (int s = 0; s < SLICES; s++) begin
      if (slice_mask[s]) begin
        fork
          automatic int slice = s;
          mixed_slice(slice, end_cycle);
        join_none
      end
    end
    wait_cycles(duration);
    while (mix_running > 0) @(tick);
  endtask

  // end of run

  task automatic finish_run();
    wait_idle(64);
    foreach (messages[i]) begin
      message m = messages[i];
      if (!m.lost && m.open_cycle >= 0 && m.left_cycle < 0)
        fail($sformatf("message %0d (conn %0d ctx %0d seq 0x%04h) has no record", m.id, m.conn, m.ctx, m.seq));
    end
    if (model.outstanding != 0) begin
      fail($sformatf("%0d predicted records never left", model.outstanding));
      model.report_outstanding();
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish(0);
  endtask

  // tests

  // Opens one two-packet message per letter on one connection, sends the events of all but the
  // first, and then the first, so the messages commit back to back. Letters: g good, t failed
  // tag, p failed placement, b both, R restart, T restart with failed tag, j sequence jump,
  // J sequence jump with failed tag.
  task automatic back_to_back(output message chain[$], input bit [CONN_W-1:0] conn, input string pattern,
                              input int first_seq = -1);
    chain.delete();
    for (int i = 0; i < pattern.len(); i++) begin
      message m;
      byte letter = pattern[i];
      bit [8:0] flags = {3'(random32()), 5'(random32()), 1'b0};
      int seq = i == 0 ? first_seq : -1;
      if (letter == "R" || letter == "T") flags[0] = 1;
      if (letter == "j" || letter == "J") seq = int'(next_seq[conn]) + 3 + below(20);
      open_message(m, conn, 2, flags, -1, seq);
      chain.push_back(m);
    end
    for (int i = pattern.len() - 1; i >= 0; i--) begin
      byte letter = pattern[i];
      bit tag_ok = !(letter == "t" || letter == "b" || letter == "T" || letter == "J");
      bit place_ok = !(letter == "p" || letter == "b");
      if (i == 0) begin
        wait_accepted();
        wait_cycles(RACE_WINDOW);
      end
      void'(send_verify(chain[i], 0, -1, 1));
      void'(send_verify(chain[i], 1, -1, tag_ok));
      void'(send_place(chain[i], 0, -1, place_ok));
      void'(send_place(chain[i], 1, -1, 1));
    end
  endtask

  task automatic wait_all_left(message chain[$], int limit_cycles = 5000);
    foreach (chain[i]) wait_left(chain[i], limit_cycles);
  endtask

  // random sink readiness and holds
  task automatic sink_patterns(longint end_cycle);
    int choices[5] = '{100, 90, 60, 25, 10};
    while (cycle < end_cycle) begin
      for (int p = 0; p < PORTS; p++) begin
        sink_percent[p] = choices[below(5)];
        if (below(10) == 0) sink_hold_until[p] = cycle + 30 + below(120);
      end
      wait_cycles(100 + below(200));
    end
    for (int p = 0; p < PORTS; p++) begin
      sink_percent[p] = 100;
      sink_hold_until[p] = 0;
    end
  endtask

  // workload: one connection at full rate, then every slice

  task automatic test_workload();
    int count = 1000;
    int skip = 150;
    int mixed_cycles = 1500;
    message m;
    real rate;
    void'($value$plusargs("messages=%d", count));
    void'($value$plusargs("mixed_cycles=%d", mixed_cycles));

    // one-packet messages on one connection of slice 0
    workload_conn = {3'd0, 7'd3};
    workload_timing = 1;
    for (int i = 0; i < count; i++) begin
      while (queued(STREAM_OPEN) >= 8) @(tick);
      open_message(m, workload_conn, 1);
      void'(send_verify(m, 0, i % 4));
      void'(send_place(m, 0, (i + 2) % 4));
    end
    wait_idle(16);
    workload_timing = 0;
    if (workload_times.size() != count) begin
      fail($sformatf("workload: %0d of %0d completions", workload_times.size(), count));
    end else begin
      rate = real'(count - 2 * skip) / real'(workload_times[count - skip - 1] - workload_times[skip - 1]);
      $display("FIGURE slice_gbps %0.1f", rate * 84.0 * 8.0 / period_ns);
      note($sformatf("slice 0 sustained %0.4f messages per cycle", rate));
      if (rate < 0.98) fail($sformatf("one slice sustains %0.4f messages per cycle, not one", rate));
    end

    // mixed traffic on every slice
    $display("FIGURE mixed_start_ns %0d", longint'($realtime));
    mixed_traffic(8'hFF, mixed_cycles);
    $display("FIGURE mixed_end_ns %0d", longint'($realtime));
    wait_idle();
    check_top_counters();
  endtask

  // latency without contention

  task automatic test_latency();
    message m;
    measure_latency = 1;
    for (int i = 0; i < 24; i++) begin
      bit [CONN_W-1:0] conn = {3'(i % SLICES), 7'(below(CONNECTIONS))};
      int packets = 1 + below(4);
      int verify_stream = below(4);
      int place_stream = below(4);
      longint later;
      open_message(m, conn, packets);
      wait_open(m);
      wait_cycles(1 + below(3));
      later = cycle + 4 + below(6);
      for (int p = 0; p < packets; p++) begin
        void'(send_verify(m, p, verify_stream, 1, i % 2 == 0 ? later : 0));
        void'(send_place(m, p, place_stream, 1, i % 2 == 1 ? later : 0));
      end
      wait_left(m);
      wait_cycles(20);
    end
    measure_latency = 0;
    $display("FIGURE completion_latency_cycles %0d", worst_latency);
    if (worst_latency > 14) fail($sformatf("completion latency %0d cycles, more than 14", worst_latency));
  endtask

  // back-to-back commits and events, duplicates, poison and sequence numbers

  task automatic test_b2b();
    message chain[$];
    message all[$];
    message a;
    message b;
    message c;
    message d;
    message e;
    message f[4];
    message g;

    // two commits on a new connection right after reset
    back_to_back(chain, {3'd5, 7'd10}, "gg");
    all = {all, chain};
    back_to_back(chain, {3'd2, 7'd10}, "tg");
    all = {all, chain};
    back_to_back(chain, {3'd5, 7'd11}, "gj");
    all = {all, chain};
    wait_all_left(all);

    // poisoned then good on a connection that has committed before
    back_to_back(chain, {3'd5, 7'd20}, "g");
    wait_all_left(chain);
    back_to_back(chain, {3'd5, 7'd20}, "tg");
    wait_all_left(chain);

    // poisoned, restart, good
    back_to_back(chain, {3'd5, 7'd30}, "tRg");
    wait_all_left(chain);

    // placement failure, restart with a failed tag, inherited, restart, gap, good
    back_to_back(chain, {3'd2, 7'd40}, "pTgRjg");
    wait_all_left(chain);

    // a gap on a poison notice, and a wrap of msg_seq
    back_to_back(chain, {3'd2, 7'd41}, "gJ");
    wait_all_left(chain);
    back_to_back(chain, {3'd5, 7'd42}, "gg", 16'hFFFF);
    wait_all_left(chain);

    // both reasons in one message, and a long poisoned chain cut by a restart
    back_to_back(chain, {3'd5, 7'd43}, "b");
    wait_all_left(chain);
    back_to_back(chain, {3'd2, 7'd44}, "tggggRgg");
    wait_all_left(chain);


    // one context, both pipelines, every ack stream at once
    open_message(a, {3'd2, 7'd5}, 64);
    for (int p = 0; p < 64; p++) begin
      void'(send_verify(a, p, 0));
      void'(send_place(a, p, p % 4));
    end
    wait_left(a);

    // reverse order, a failed tag in the middle and a failed placement last
    open_message(b, {3'd2, 7'd6}, 64);
    for (int p = 63; p >= 0; p--) begin
      void'(send_verify(b, p, 1, p != 37));
      void'(send_place(b, p, (p + 1) % 4, p != 0));
    end
    wait_left(b);

    // two contexts interleaved on one stream per pipeline
    open_message(c, {3'd5, 7'd7}, 32);
    open_message(d, {3'd5, 7'd8}, 32);
    for (int p = 0; p < 32; p++) begin
      void'(send_verify(c, p, 2));
      void'(send_verify(d, p, 2));
      void'(send_place(c, p, 3));
      void'(send_place(d, p, 3));
    end
    wait_left(c);
    wait_left(d);

    // duplicates back to back, well ahead of the commit
    open_message(e, {3'd2, 7'd9}, 4);
    repeat (4) void'(send_verify(e, 0, 3));
    for (int k = 0; k < 4; k++) void'(send_place(e, 1, k));
    void'(send_verify(e, 1, 3));
    void'(send_verify(e, 2, 3));
    void'(send_place(e, 0, 0));
    void'(send_place(e, 2, 0));
    void'(send_place(e, 3, 0));
    wait_accepted();
    wait_cycles(RACE_WINDOW + 20);
    void'(send_verify(e, 3, 0));
    wait_left(e);

    // a duplicate of the other status: the first result decides
    for (int i = 0; i < 4; i++) begin
      open_message(f[i], {3'd2, 7'(20 + i)}, 2);
      void'(send_verify(f[i], 1, 1));
      void'(send_place(f[i], 1, 2));
    end
    void'(send_verify(f[0], 0, 0, 1));
    void'(send_verify(f[0], 0, 0, 0));
    void'(send_verify(f[1], 0, 1, 0));
    void'(send_verify(f[1], 0, 1, 1));
    void'(send_place(f[2], 0, 0, 1));
    void'(send_place(f[2], 0, 0, 0));
    void'(send_place(f[3], 0, 1, 0));
    void'(send_place(f[3], 0, 1, 1));
    wait_accepted();
    wait_cycles(RACE_WINDOW + 20);
    void'(send_place(f[0], 0, 3));
    void'(send_place(f[1], 0, 3));
    void'(send_verify(f[2], 0, 3));
    void'(send_verify(f[3], 0, 3));
    for (int i = 0; i < 4; i++) wait_left(f[i]);

    // a failed tag and a failed placement for one context in one cycle
    open_message(g, {3'd2, 7'd30}, 1);
    void'(send_verify(g, 0, 2, 0));
    void'(send_place(g, 0, 2, 0));
    wait_left(g);

    wait_idle();
    check_slice_counters(2);
    check_top_counters();
    check_connection(5, 30);
    check_connection(2, 40);
  endtask

  // protocol errors and their counters

  task automatic test_errors();
    bit [CONN_W-1:0] x = {3'd4, 7'd12};
    bit [CONN_W-1:0] y = {3'd4, 7'd13};
    message m;
    message n;

    // a context that was never opened, both pipelines
    void'(send_stray(null, 1, 0, x, CONTEXTS - 1, 0, 1, 4'd0));
    void'(send_stray(null, 0, 0, x, CONTEXTS - 1, 0, 1));
    wait_accepted();

    open_message(m, x, 4);
    wait_open(m);

    // foreign connection; failed results here must not poison the message
    void'(send_stray(m, 1, 1, y, m.ctx, 0, 0, m.seq[3:0]));
    void'(send_stray(m, 0, 1, y, m.ctx, 0, 0));

    // packet past last_pkt
    void'(send_stray(m, 1, 2, x, m.ctx, 4, 0, m.seq[3:0]));
    void'(send_stray(m, 0, 2, x, m.ctx, 63, 0));

    // wrong msg_tag
    void'(send_stray(m, 1, 3, x, m.ctx, 1, 0, m.seq[3:0] ^ 4'h8));

    // check order: connection, then packet, then tag
    void'(send_stray(m, 1, 0, y, m.ctx, 5, 1, m.seq[3:0]));
    void'(send_stray(m, 0, 3, y, m.ctx, 9, 1));
    void'(send_stray(m, 1, 1, x, m.ctx, 6, 1, m.seq[3:0] ^ 4'h1));
    void'(send_stray(m, 1, 2, y, m.ctx, 2, 1, m.seq[3:0] ^ 4'h2));

    // opens of an open context; the open message keeps its own fields
    send_raw_open(x, m.ctx, 2, m.seq + 16'd100, 9'h1FE);
    send_raw_open(y, m.ctx, 1, 16'd0, 9'h001);
    if (CONTEXTS < ALL_CONTEXTS) begin
      send_raw_open(x, CONTEXTS, 1, 16'd7, 9'h000);
      send_raw_open(y, ALL_CONTEXTS - 1, 1, 16'd7, 9'h000);
      void'(send_stray(null, 1, 0, x, CONTEXTS, 0, 1, 4'd7));
      void'(send_stray(null, 0, 1, y, ALL_CONTEXTS - 1, 0, 1));
    end else begin
      note("CONTEXTS is 128, so no open or event names a context beyond it");
    end

    wait_accepted();
    wait_cycles(RACE_WINDOW + 20);
    send_events(m);
    wait_left(m);

    // the same context after its commit, and a context of another slice that is idle
    wait_cycles(RACE_WINDOW);
    void'(send_stray(null, 1, 0, x, m.ctx, 0, 1, m.seq[3:0]));
    void'(send_stray(null, 0, 1, x, m.ctx, 0, 1));
    void'(send_stray(null, 1, 2, {3'd5, 7'd12}, m.ctx, 0, 1, 4'd0));
    void'(send_stray(null, 0, 3, {3'd5, 7'd12}, m.ctx, 0, 1));

    // errors in the place pipeline of a second message, which then completes
    open_message(n, y, 1);
    wait_open(n);
    void'(send_stray(n, 0, 0, x, n.ctx, 0, 0));
    void'(send_stray(n, 0, 1, y, n.ctx, 1, 0));
    wait_accepted();
    wait_cycles(RACE_WINDOW + 20);
    send_events(n);
    wait_left(n);

    wait_idle();
    check_slice_counters(4);
    check_slice_counters(5);
    check_top_counters();
  endtask

  // a late duplicate and the reopen at exactly the guard under full contention, and reused all-ones words

  task automatic flood_slice(int s);
    message m;
    mix_running++;
    while (!flood_stop) begin
      while (events_backlog() || mix_pause) @(tick);
      if (flood_stop) break;
      open_message(m, {3'(s), 7'(50 + below(8))}, 8 + below(9));
      send_events(m);
    end
    mix_running--;
  endtask

  task automatic test_reuse();
    bit [CONN_W-1:0] target = {3'd3, 7'd99};
    message m;
    message reopened;
    stimulus late;
    int index;
    bit verify;
    message h;
    message held_back[$];
    message drained[$];

    flood_stop = 0;
    fork
      flood_slice(3);
    join_none
    wait_cycles(200);

    for (int i = 0; i < 3; i++) begin
      verify = i % 2 == 1;
      open_message(m, target, 4);
      send_events(m);
      index = context_index(m.slice, m.ctx);
      test_hold[index] = 1;
      touched.push_back(index);
      wait_seen(m);

      // the duplicate goes first on its stream; its acceptance lets the record go one cycle later
      late = make_event(m, verify, i % 4, m.conn, m.ctx, 2, 1, m.seq[3:0], 0, 0);
      late.release_hold = index;
      push_first(late);
      wait_left(m);
      mix_pause = 1;
      if (late.accepted_cycle < 0 || m.left_cycle != late.accepted_cycle + 1)
        fail($sformatf("duplicate accepted at %0d, record left at %0d", late.accepted_cycle, m.left_cycle));

      // same msg_tag, so the tag check cannot catch the duplicate
      open_message(reopened, target, 4, 0, m.ctx, m.seq + 16'd16);
      send_events(reopened, -1, -1, verify ? 2 : -1, verify ? -1 : 2);
      wait_open(reopened);
      mix_pause = 0;
      note($sformatf("reopen of ctx %0d %0d cycles after the record, duplicate %0d cycles before it", m.ctx,
                     reopened.reopen_distance, m.left_cycle - late.accepted_cycle));
      if (reopened.reopen_distance != REOPEN_GUARD) fail("reopen not at exactly the guard");
      wait_cycles(100);
      if (reopened.seen_cycle >= 0) fail("reused context completed before its own event");
      if (verify) void'(send_verify(reopened, 2));
      else void'(send_place(reopened, 2));
      wait_left(reopened);
    end

    flood_stop = 1;
    while (mix_running > 0) @(tick);
    wait_idle();

    // reused contexts whose old bitmap words are all ones; the first events follow the open at once
    for (int i = 0; i < 4; i++) begin
      int ctx = 9 + (i % 3);
      int packets = i == 0 ? 2 : i == 1 ? 64 : i == 2 ? 3 : 1;
      bit [CONN_W-1:0] conn = {3'd3, 7'(40 + i)};
      if (i != 3) begin
        open_message(h, conn, 64, 0, ctx);
        send_events(h, 0, 1);
        wait_left(h);
      end
      open_message(h, conn, packets, 0, ctx);
      for (int p = 0; p < packets; p++) begin
        int q = i == 2 ? packets - 1 - p : p;
        void'(send_verify(h, q, 0));
        void'(send_place(h, q, 1));
      end
      wait_left(h);
    end
    wait_idle();

    // Every context of every slice heads its own connection with one pipeline's events held back,
    // verify on one pass and placement on the other, so its counts must keep it from committing.
    // The second pass opens each context as soon as the first pass has released it.
    for (int pass = 0; pass < 2; pass++) begin
      message waiting[$];
      if (pass == 1) drained = held_back;
      for (int x = 0; x < CONTEXTS; x++) begin
        for (int s = 0; s < SLICES; s++) begin
          open_message(h, {3'(s), 7'(x)}, 1 + below(3), 0, x);
          if ((x + s + pass) % 2 == 0) send_events(h, -1, -1, 0, -1);
          else send_events(h, -1, -1, -1, 0);
          waiting.push_back(h);
        end
      end
      wait_accepted();
      wait_cycles(30);
      foreach (waiting[i]) begin
        h = waiting[i];
        if (h.seen_cycle >= 0) fail($sformatf("slice %0d ctx %0d completed before its last event", h.slice, h.ctx));
        if ((h.ctx + h.slice + pass) % 2 == 0) void'(send_verify(h, 0));
        else void'(send_place(h, 0));
      end
      held_back = waiting;
    end
    wait_all_left(drained);
    wait_all_left(held_back);

    wait_idle();
    check_slice_counters(3);
    check_top_counters();
  endtask

  // held outputs: a full completion FIFO, the poison port held, random sinks

  task automatic test_poison();
    message m;
    message chain[$];
    message held[$];
    int completions_before;
    int poisons_before;
    int passed;

    // cmpl0 held while slice 1 commits far more than its FIFO holds; events are still taken
    sink_hold_until[0] = NEVER;
    for (int i = 0; i < CONTEXTS - 6; i++) begin
      open_message(m, {3'd1, 7'(3 + i % 3)}, 1);
      send_events(m);
      held.push_back(m);
    end
    for (int i = 0; i < 10; i++) begin
      open_message(m, {3'd2, 7'd3}, 2);
      send_events(m);
      held.push_back(m);
    end
    wait_accepted(3000);
    wait_cycles(100);
    if (records_out[0] != 0) fail("cmpl0 transferred while held not ready");
    sink_hold_until[0] = 0;
    wait_all_left(held);

    // poison held: later completions of a connection leave completions_before its earlier poison notices
    held.delete();
    sink_hold_until[2] = NEVER;
    completions_before = records_out[1];
    for (int i = 0; i < 2; i++) begin
      back_to_back(chain, {3'd5, 7'(60 + i)}, "tRgtgg");
      held = {held, chain};
    end
    back_to_back(chain, {3'd6, 7'd60}, "pRg");
    held = {held, chain};
    back_to_back(chain, {3'd0, 7'd60}, "tRg");
    held = {held, chain};
    back_to_back(chain, {3'd5, 7'd70}, "tgggggggggggR");
    held = {held, chain};
    wait_accepted(3000);
    wait_cycles(300);
    passed = records_out[1] - completions_before;
    note($sformatf("%0d completions on cmpl1 passed held poison notices", passed));
    if (passed == 0) fail("no completion passed the held poison port");
    sink_hold_until[2] = 0;
    wait_all_left(held);
    wait_idle();

    // Twelve poison notices from every slice with the poison port held, more than the buffers
    // between a slice and the port hold, so each slice's commits stop with its poison queue full.
    // Each queue then drains from full as the port opens.
    held.delete();
    sink_hold_until[2] = NEVER;
    poisons_before = records_out[2];
    for (int i = 0; i < 12; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        open_message(m, {3'(s), 7'd80}, 1 + below(2));
        if (i == 0) begin
          void'(send_verify(m, 0, s % 4, 0));
          void'(send_place(m, 0, s % 4));
          if (m.last_pkt != 0) send_events(m, -1, -1, 0, 0);
        end else begin
          send_events(m);
        end
        held.push_back(m);
      end
    end
    wait_accepted(3000);
    wait_cycles(100);
    if (records_out[2] != poisons_before) fail("poison port transferred while held not ready");
    sink_hold_until[2] = 0;
    wait_all_left(held);

    wait_idle();
    check_slice_counters(5);
    check_top_counters();
  endtask

  // register ring

  task automatic test_ring();
    ring_frame frames[$];
    ring_frame f;
    message m;
    message chain[$];
    message busy;
    bit [7:0] top_holes[3] = '{8'h15, 8'h20, 8'hFF};
    bit [7:0] slice_holes[3] = '{8'h1C, 8'h25, 8'h03};

    // identity, scratch and core status of every node, with idle cycles inside frames
    for (int node = 0; node <= SLICES; node++) begin
      frames.push_back(make_frame(node, 0, REG_ID));
      if (node % 4 == 0 || node == 3) begin
        frames.push_back(make_frame(node, 1, REG_SCRATCH, 16'hA5C3 ^ 16'(node * 16'h1111)));
        frames.push_back(make_frame(node, 0, REG_SCRATCH));
        frames.push_back(make_frame(node, 0, REG_CORE_STATUS));
      end
    end
    foreach (frames[i]) begin
      frames[i].gap_before = below(3);
      frames[i].gap_between = below(3);
    end
    ring_run(frames);

    // frames that name no node, or that were answered before, pass unchanged
    frames.delete();
    for (int node = 9; node <= 15; node += 6) begin
      frames.push_back(make_frame(node, 0, REG_ID, 16'h1234));
      frames.push_back(make_frame(node, 1, REG_SCRATCH, 16'h4321));
    end
    f = make_frame(1, 0, REG_OPENS, 16'hBEEF);
    f.header[10:9] = RING_DONE;
    frames.push_back(f);
    f = make_frame(0, 1, REG_SCRATCH, 16'hCAFE);
    f.header[10:9] = RING_NO_REGISTER;
    frames.push_back(f);
    f = make_frame(3, 0, REG_SCRATCH, 16'hF00D);
    f.header[10:9] = RING_CORE_RESET;
    frames.push_back(f);

    // addresses outside the maps
    foreach (top_holes[i]) frames.push_back(make_frame(0, i % 2 == 0, top_holes[i], 16'h5555));
    foreach (slice_holes[i]) frames.push_back(make_frame(3, i % 2 == 0, slice_holes[i], 16'hAAAA));
    ring_run(frames);

    // counters after traffic with every outcome on slice 2
    back_to_back(chain, {3'd2, 7'd30}, "gggtg");
    wait_all_left(chain);
    open_message(m, {3'd2, 7'd31}, 3);
    wait_open(m);
    void'(send_verify(m, 0, 0));
    void'(send_verify(m, 0, 1));
    void'(send_stray(m, 1, 2, {3'd2, 7'd32}, m.ctx, 0, 1, m.seq[3:0]));
    void'(send_stray(m, 0, 2, {3'd2, 7'd31}, m.ctx, 3, 1));
    void'(send_stray(m, 1, 3, {3'd2, 7'd31}, m.ctx, 1, 1, ~m.seq[3:0]));
    void'(send_stray(null, 0, 3, {3'd2, 7'd31}, 120, 0, 1));
    send_raw_open({3'd2, 7'd31}, m.ctx, 1, 16'd1, 9'd0);
    wait_accepted();
    wait_cycles(RACE_WINDOW + 20);
    send_events(m, -1, -1, 0, -1);
    wait_left(m);
    wait_idle();
    check_top_counters();
    check_slice_counters(2);

    // every counter written, read back, and counting on from the written value
    frames.delete();
    for (int a = REG_OPENS; a <= REG_SEQ_GAPS; a++) frames.push_back(make_frame(3, 1, 8'(a), 16'hFFF0 + 16'(a)));
    for (int a = REG_TOP_OPENS; a <= REG_TOP_POISONS; a++) frames.push_back(make_frame(0, 1, 8'(a), 16'hFFFE - 16'(a)));
    frames.push_back(make_frame(3, 0, REG_DROP_NOT_OPEN));
    frames.push_back(make_frame(0, 0, REG_TOP_PLACE));
    ring_run(frames);
    back_to_back(chain, {3'd2, 7'd33}, "gtgjgg");
    wait_all_left(chain);
    open_message(m, {3'd2, 7'd34}, 2);
    void'(send_verify(m, 0, 0));
    void'(send_verify(m, 0, 0));
    void'(send_place(m, 1, 1));
    void'(send_place(m, 1, 2));
    void'(send_stray(m, 1, 3, {3'd2, 7'd35}, m.ctx, 0, 1, m.seq[3:0]));
    void'(send_stray(m, 1, 3, {3'd2, 7'd34}, m.ctx, 5, 1, m.seq[3:0]));
    void'(send_stray(m, 1, 3, {3'd2, 7'd34}, m.ctx, 1, 1, ~m.seq[3:0]));
    void'(send_stray(null, 0, 2, {3'd2, 7'd34}, 121, 0, 1));
    send_raw_open({3'd2, 7'd34}, m.ctx, 1, 16'd1, 9'd0);
    wait_accepted();
    wait_cycles(RACE_WINDOW + 20);
    void'(send_verify(m, 1, 0));
    void'(send_place(m, 0, 1));
    wait_left(m);
    wait_idle();
    check_slice_counters(2);
    check_top_counters();

    // connection captures: committed, poisoned, busy, unused
    back_to_back(chain, {3'd2, 7'd36}, "tg");
    wait_all_left(chain);
    open_message(busy, {3'd2, 7'd37}, 1);
    void'(send_verify(busy, 0));
    wait_accepted();
    wait_cycles(40);
    check_connection(2, 36);
    check_connection(2, 37);
    void'(send_place(busy, 0));
    wait_left(busy);
    wait_idle();

    // captures stay until the next write of CONN_SELECT
    frames.delete();
    for (int a = REG_CONN_SELECT; a <= REG_CONN_EXPECTED; a++) frames.push_back(make_frame(3, 0, 8'(a)));
    ring_run(frames);

    // back-to-back core accesses fill the ring
    frames.delete();
    ring_full_seen = 0;
    for (int i = 0; i < 12; i++) frames.push_back(make_frame(8, 0, REG_OPENS + 8'(i)));
    ring_run(frames);
    note(ring_full_seen ? "ring_in_ready fell during 12 back-to-back core reads" : "ring_in_ready never fell during 12 back-to-back core reads");
  endtask

  // ring reset alone

  task automatic test_reset_ring();
    ring_frame frames[$];

    for (int node = 0; node <= SLICES; node++) frames.push_back(make_frame(node, 1, REG_SCRATCH, 16'h7100 + 16'(node)));
    ring_run(frames);

    // in mid-traffic with duplicates, failures, out-of-contract events and random sinks, and with
    // core reads on the ring
    mix_duplicate_pct = 8;
    mix_tag_fail_permille = 10;
    mix_place_fail_permille = 10;
    mix_restart_pct = 5;
    mix_gap_pct = 3;
    mix_stray_pct = 5;
    mix_max_pkts = 64;
    mix_connections = 4;
    fork
      sink_patterns(cycle + 2000);
      mixed_traffic(8'hFF, 2000);
    join_none
    wait_cycles(300);
    frames.delete();
    for (int i = 0; i < 18; i++) frames.push_back(make_frame(1 + i % SLICES, 0, REG_OPENS + 8'(i % SLICE_COUNTERS)));
    foreach (frames[i]) ring_post(frames[i]);
    repeat (6) @(ring_tick);
    ring_reset_assert();
    repeat (5) @(ring_tick);
    frames.delete();
    frames.push_back(make_frame(8, 0, REG_ID));
    ring_post(frames[0]);
    ring_reset_release();
    ring_wait(frames);
    ring_judge(frames[0]);
    frames.delete();
    for (int node = 0; node <= SLICES; node++) frames.push_back(make_frame(node, 0, REG_SCRATCH));
    for (int node = 0; node <= SLICES; node++) frames.push_back(make_frame(node, 0, REG_CORE_STATUS));
    ring_run(frames);
    while (mix_running > 0) @(tick);
    wait_idle();
    check_slice_counters(0);
    check_slice_counters(7);
    check_top_counters();
  endtask

  // core reset alone in mid-traffic, a reused context after it, accesses right after it

  task automatic test_reset_core();
    ring_frame frames[$];
    message first;
    message old;
    message fresh;
    message reused;
    message chain[$];
    message all[$];
    stimulus old_ack;
    longint last_edge;

    for (int node = 0; node <= SLICES; node += 4) frames.push_back(make_frame(node, 1, REG_SCRATCH, 16'h3C00 + 16'(node)));
    ring_run(frames);

    // core accesses in flight as the reset starts
    fork
      mixed_traffic(8'hFF, 800);
    join_none
    wait_cycles(400);
    frames.delete();
    for (int node = 0; node <= SLICES; node += 3) frames.push_back(make_frame(node, 0, REG_OPENS, 0, CORE_CHANGING));
    foreach (frames[i]) ring_post(frames[i]);
    repeat (2) @(ring_tick);
    core_reset_assert();
    ring_wait(frames);
    foreach (frames[i]) ring_judge(frames[i]);

    // core registers answer CORE_RESET during the reset; ring-side ones keep working
    repeat (4) @(ring_tick);
    frames.delete();
    frames.push_back(make_frame(0, 0, REG_TOP_COMPLETIONS, 0, CORE_IN_RESET));
    frames.push_back(make_frame(1, 0, REG_COMPLETIONS, 0, CORE_IN_RESET));
    frames.push_back(make_frame(4, 0, REG_DUPLICATES, 0, CORE_IN_RESET));
    frames.push_back(make_frame(6, 1, REG_COMPLETIONS, 16'h1234, CORE_IN_RESET));
    frames.push_back(make_frame(3, 1, REG_CONN_SELECT, 16'h0011, CORE_IN_RESET));
    frames.push_back(make_frame(8, 0, REG_SEQ_GAPS, 0, CORE_IN_RESET));
    for (int node = 0; node <= SLICES; node += 8) begin
      frames.push_back(make_frame(node, 0, REG_CORE_STATUS, 0, CORE_IN_RESET));
      frames.push_back(make_frame(node, 0, REG_SCRATCH, 0, CORE_IN_RESET));
      frames.push_back(make_frame(node, 0, REG_ID, 0, CORE_IN_RESET));
    end
    ring_run(frames);

    // an open and an event presented in the first cycle after rst_n rises
    open_message(first, {3'd6, 7'd50}, 2);
    void'(send_stray(null, 1, 0, {3'd6, 7'd50}, 120, 0, 1, 4'd0));
    core_reset_release();
    wait_open(first);
    note($sformatf("open presented at the release taken %0d cycles after rst_n rose", first.open_cycle - core_release_cycle));
    send_events(first);
    wait_core_status(0, 1);
    wait_core_status(4, 1);
    while (mix_running > 0) @(tick);
    wait_idle();
    check_slice_counters(3);
    check_top_counters();
    frames.delete();
    for (int node = 0; node <= SLICES; node += 4) frames.push_back(make_frame(node, 0, REG_SCRATCH));
    ring_run(frames);

    // two commits on a new connection right after a reset
    core_reset_assert();
    wait_cycles(3);
    core_reset_release();
    back_to_back(chain, {3'd5, 7'd10}, "gg");
    all = chain;
    back_to_back(chain, {3'd1, 7'd10}, "tg");
    all = {all, chain};
    wait_all_left(all);

    // an old placement ack in flight as the core resets must not complete the reused context
    open_message(old, {3'd0, 7'd3}, 1, 0, 5);
    void'(send_verify(old, 0, 0));
    wait_accepted();
    old_ack = send_place(old, 0, 2);
    while (old_ack.accepted_cycle < 0) @(tick);
    last_edge = cycle;
    core_reset_assert(0);
    open_message(fresh, {3'd0, 7'd4}, 1);
    wait_cycles(2);
    core_reset_release();
    open_message(reused, {3'd0, 7'd3}, 1, 0, 5);
    void'(send_verify(reused, 0, 0));
    wait_open(reused);
    note($sformatf("context reopened %0d cycles after the old ack", reused.open_cycle - last_edge));
    if (reused.open_cycle != last_edge + REOPEN_GUARD + 1) fail("reopen after the reset not at exactly the guard");
    send_events(fresh);
    wait_cycles(150);
    if (reused.seen_cycle >= 0) fail("reused context completed before its own placement ack");
    void'(send_place(reused, 0, 0));
    wait_left(reused);
    wait_idle();
    check_slice_counters(0);
    check_top_counters();
  endtask

  // commit fairness

  task automatic fairness_round(int s, int others, int every);
    int length = CONTEXTS - 10 - others < 100 ? CONTEXTS - 10 - others : 100;
    int port = s / 4;
    int seen_before = 0;
    message chain[$];
    message other[$];
    message m;
    bit [CONN_W-1:0] busy = {3'(s), 7'd10};

    for (int i = 0; i < length; i++) begin
      open_message(m, busy, 1);
      chain.push_back(m);
      if (i > 0) send_events(m);
    end
    for (int i = 0; i < others; i++) begin
      open_message(m, {3'(s), 7'(20 + i)}, 1);
      other.push_back(m);
    end
    void'(send_verify(chain[0], 0));
    wait_accepted();
    wait_cycles(RACE_WINDOW);

    // the chain starts, and the other heads become ready while it runs
    sink_every[port] = every;
    void'(send_place(chain[0], 0, 0));
    wait_cycles(12);
    foreach (chain[j]) if (chain[j].seen_cycle >= 0) seen_before++;
    foreach (other[i]) begin
      void'(send_verify(other[i], 0, 1 + i % 3));
      void'(send_place(other[i], 0, 1 + i % 3));
    end
    foreach (other[i]) begin
      int ahead = 0;
      int after = 0;
      wait_left(other[i]);
      foreach (chain[j]) begin
        if (chain[j].seen_cycle < 0 || chain[j].seen_cycle > other[i].seen_cycle) after++;
        else ahead++;
      end
      note($sformatf("slice %0d, cmpl ready every %0d cycles: other head waited %0d cycles, %0d chained records ahead, %0d behind",
                     s, every, other[i].latency, ahead, after));
      if (after == 0) fail("chain ended before the other head was ready; fairness not exercised");

      // With the port slowed, the chain's records that were committed before the head was ready
      // fill the FIFO, so the bound counts records rather than cycles.
      if (every == 1 && other[i].latency > 14 + 9 + others)
        fail($sformatf("ready head waited %0d cycles behind a chain", other[i].latency));
      if (every > 1 && ahead > seen_before + FIFO_DEPTH + 24)
        fail($sformatf("ready head committed behind %0d chained messages", ahead));
    end
    wait_all_left(chain);
    sink_every[port] = 1;
  endtask

  // A chain of one-packet messages per connection, the connections opening in turn so that their
  // contexts interleave. Every event is sent but the placement ack of each head.
  task automatic rate_chains(output message chain[$], output message heads[$], output stimulus sent[$],
                             input bit [CONN_W-1:0] conns[$], input int length, input int contexts[$]);
    message m;
    chain.delete();
    heads.delete();
    sent.delete();
    for (int i = 0; i < length; i++) begin
      foreach (conns[k]) begin
        open_message(m, conns[k], 1, 0, contexts.size() > 0 ? contexts[i] : -1);
        chain.push_back(m);
        sent.push_back(send_verify(m, 0));
        if (i > 0) sent.push_back(send_place(m, 0));
        else heads.push_back(m);
      end
    end
  endtask

  // One commit per cycle while any chain of the slice has a ready message, and a chain that gives
  // way to another connection has run at least 8 commits.
  function automatic void judge_rate(int s, message chain[$]);
    message by_cycle[longint];
    longint chain_end[int];
    message previous;
    int run = 0;

    // cleared by a statement, because Verilator 5.046 keeps this handle from the previous call
    previous = null;
    foreach (chain[i]) begin
      message m = chain[i];
      by_cycle[m.seen_cycle] = m;
      if (!chain_end.exists(int'(m.conn)) || m.seen_cycle > chain_end[int'(m.conn)])
        chain_end[int'(m.conn)] = m.seen_cycle;
    end
    if (by_cycle.size() != chain.size()) fail($sformatf("slice %0d: two chained records seen in one cycle", s));
    foreach (by_cycle[t]) begin
      message m = by_cycle[t];
      if (previous != null) begin
        if (t != previous.seen_cycle + 1)
          fail($sformatf("slice %0d: chained record %0d cycles after the one before", s, t - previous.seen_cycle));
        if (m.conn != previous.conn) begin
          if (chain_end[int'(previous.conn)] > previous.seen_cycle && run < 8)
            fail($sformatf("slice %0d: chain of connection %0d gave way after %0d commits", s, previous.conn, run));
          run = 0;
        end
      end
      run++;
      previous = m;
    end
  endfunction

  // chain_rate steps, each a slice pair, shared by the thread that fills the chains and the one that
  // releases them
  localparam int RATE_PAIRS = SLICES / 2;
  localparam int RATE_STEPS = 3 * RATE_PAIRS;
  message rate_chain[2 * RATE_STEPS][$];
  message rate_head[2 * RATE_STEPS][$];
  stimulus rate_sent[RATE_STEPS][$];
  int rate_prepared = 0;
  int rate_released = 0;

  task automatic rate_releases();
    for (int step = 0; step < RATE_STEPS; step++) begin
      while (rate_prepared <= step) @(tick);
      wait_taken(rate_sent[step]);
      wait_cycles(16);
      // the heads' acks go ahead of the later pairs' events on their streams
      for (int half = 0; half < 2; half++) begin
        foreach (rate_head[2 * step + half][k]) begin
          message h = rate_head[2 * step + half][k];
          push_first(make_event(h, 0, half == 0 ? k : 3 - k, h.conn, h.ctx, 0, 1, 4'd0, 0, 0));
        end
      end
      for (int half = 0; half < 2; half++) wait_all_left(rate_chain[2 * step + half]);
      for (int half = 0; half < 2; half++) judge_rate(step % RATE_PAIRS + 4 * half, rate_chain[2 * step + half]);
      rate_released++;
    end
  endtask

  // Chains on every slice with cmpl always ready, released a slice pair at a time so that each
  // completion port carries one slice. A single chain takes every context as a successor, and
  // then three chains compete. A pair is released while the next pair's chains fill.
  task automatic chain_rate();
    int every[$];
    int rest[$];
    int none[$];

    // Every context is a chained successor once. The long chain starts at context 0 and leaves out the
    // last one, and the short chain takes both behind its head.
    for (int x = 0; x < CONTEXTS - 1; x++) every.push_back(x);
    rest = '{1, CONTEXTS - 1, 0};
    rate_prepared = 0;
    rate_released = 0;
    fork
      rate_releases();
    join_none

    for (int step = 0; step < RATE_STEPS; step++) begin
      int round = step / RATE_PAIRS;
      stimulus pair_sent[$];
      for (int half = 0; half < 2; half++) begin
        int s = step % RATE_PAIRS + 4 * half;
        int i = 2 * step + half;
        stimulus slice_sent[$];
        bit [CONN_W-1:0] conns[$];
        if (round < 2) conns.push_back({3'(s), 7'(110 + round)});
        else for (int k = 0; k < 3; k++) conns.push_back({3'(s), 7'(112 + k)});
        case (round)
          0: rate_chains(rate_chain[i], rate_head[i], slice_sent, conns, every.size(), every);
          1: rate_chains(rate_chain[i], rate_head[i], slice_sent, conns, rest.size(), rest);
          default: rate_chains(rate_chain[i], rate_head[i], slice_sent, conns, 12, none);
        endcase
        pair_sent = {pair_sent, slice_sent};
      end
      rate_sent[step] = pair_sent;
      rate_prepared++;
    end
    while (rate_released < RATE_STEPS) @(tick);
  endtask

  task automatic test_fairness();
    int others[5] = '{0, 3, 4, 5, 7};
    fairness_round(2, 1, 1);
    fairness_round(6, 2, 1);
    fairness_round(1, 1, 2);

    // the round robin of every other slice
    foreach (others[i]) fairness_round(others[i], 1 + i % 3, 1);
    wait_idle();

    chain_rate();
    wait_idle();
    check_slice_counters(1);
  endtask

  // everything at once, on another draw each seed

  task automatic test_random();
    int duration = 3000;
    void'($value$plusargs("cycles=%d", duration));
    mix_duplicate_pct = 8;
    mix_tag_fail_permille = 10;
    mix_place_fail_permille = 10;
    mix_restart_pct = 5;
    mix_gap_pct = 3;
    mix_stray_pct = 5;
    mix_max_pkts = 64;
    mix_connections = 4;
    fork
      sink_patterns(cycle + duration);
    join_none
    mixed_traffic(8'hFF, duration);
    wait_idle();
    check_slice_counters(3);
    check_slice_counters(4);
    check_top_counters();
  endtask

  // sweep: every context, connection and node of every slice

  int sweep_running = 0;

  // One stray event that every check must drop, pushed ahead of a real event on the same stream
  // so that its message is still open. It fails its status, so a stray that is taken by mistake
  // poisons the record.
  function automatic void send_sweep_stray(message m, int kind, bit verify, int stream, int pkt);
    bit [CONN_W-1:0] other = {m.conn[9:7], m.conn[6:0] + 7'(1 + below(CONNECTIONS - 1))};
    int past = int'(m.last_pkt) + 1 + below(PACKETS - 1 - int'(m.last_pkt));
    bit [3:0] wrong = m.seq[3:0] ^ 4'(1 + below(15));
    case (kind)
      0: void'(send_stray(m, verify, stream, other, m.ctx, pkt, 0, m.seq[3:0]));
      1: void'(send_stray(m, verify, stream, m.conn, m.ctx, past, 0, m.seq[3:0]));
      2: if (verify) void'(send_stray(m, 1, stream, m.conn, m.ctx, pkt, 0, wrong));
      3: if (verify) void'(send_stray(m, 1, stream, m.conn, m.ctx, past, 0, wrong));
      default: ;
    endcase
  endfunction

  // Connections go in groups of four. Every connection gets two or three messages, all opened
  // before any event. One event of each head is held back until every other event of the group
  // has been accepted and has reached the slice, so the later messages wait ready and commit
  // chained behind their head.
  task automatic sweep_slice(int s);
    int serial = 0;
    for (int g = 0; g < CONNECTIONS; g += 4) begin
      message unit_message[$];
      int unit_code[$];
      message held_message[$];
      int held_code[$];
      int order[$];
      stimulus sent[$];
      while (events_backlog()) @(tick);
      // the opens of the four connections take turns, so each list grows between opens of others
      for (int j = 0; j < 3; j++) begin
        for (int i = 0; i < 4; i++) begin
          bit [CONN_W-1:0] conn = {3'(s), 7'(g + i)};
          int held = (g / 4 + i) % 2;
          message m;
          bit [8:0] flags = 9'(random32());
          int seq = below(100) < 4 ? int'(next_seq[conn]) + 2 + below(50) : -1;
          int failing = below(8) == 0 ? below(int'(2 * (j == 0 ? 4 : 3))) : -1;
          if (j == 2 && (g / 4 + i + s) % 4 == 0) continue;
          if (j == 0 && i == 0 && g % 32 == 0 && CONTEXTS < ALL_CONTEXTS) begin
            int x = CONTEXTS + below(ALL_CONTEXTS - CONTEXTS);
            send_raw_open(conn, x, 1 + below(4), next_seq[conn], 9'(random32()));
            void'(send_stray(null, below(2), below(4), conn, x, 0, 0, next_seq[conn][3:0]));
          end
          flags[0] = below(5) == 0;
          open_message(m, conn, 1 + below(j == 0 ? 4 : 3), flags, -1, seq);
          for (int p = 0; p <= int'(m.last_pkt); p++) begin
            for (int v = 0; v < 2; v++) begin
              // code: packet, pipeline, stream, stray kind, failing status
              int code = p | (v << 6) | (below(4) << 7) | (((serial++) % 6) << 9) | ((failing == 2 * p + v) << 12);
              if (j == 0 && p == 0 && v == held) begin
                held_message.push_back(m);
                held_code.push_back(code);
              end else begin
                unit_message.push_back(m);
                unit_code.push_back(code);
              end
            end
          end
        end
      end
      for (int u = 0; u < unit_code.size(); u++) order.push_back(u);
      order.shuffle();
      foreach (order[i]) sent.push_back(sweep_unit(unit_message[order[i]], unit_code[order[i]]));
      wait_taken(sent, 20000);
      wait_cycles(16);
      foreach (held_code[i]) void'(sweep_unit(held_message[i], held_code[i]));
    end
    sweep_running--;
  endtask

  function automatic stimulus sweep_unit(message m, int code);
    int p = code & 63;
    bit verify = code[6] == 0;
    int stream = (code >> 7) & 3;
    bit ok = !code[12];
    send_sweep_stray(m, (code >> 9) & 7, verify, stream, p);
    if (verify) return send_verify(m, p, stream, ok);
    return send_place(m, p, stream, ok);
  endfunction

  // each sink in turn held for a while, the others throttled
  task automatic sweep_sinks();
    int choices[4] = '{100, 100, 70, 40};
    int p = 0;
    while (sweep_running > 0) begin
      wait_cycles(120 + below(120));
      for (int k = 0; k < PORTS; k++) sink_percent[k] = choices[below(4)];
      sink_hold_until[p] = cycle + 100 + below(150);
      p = (p + 1) % PORTS;
    end
    for (int k = 0; k < PORTS; k++) begin
      sink_percent[k] = 100;
      sink_hold_until[k] = 0;
    end
  endtask

  // A chain of one-packet messages on one connection, every event in but the head's placement ack
  task automatic sweep_chain(output message chain[$], input int s, input int length);
    message m;
    bit [CONN_W-1:0] busy = {3'(s), 7'(CONNECTIONS - 1)};
    chain.delete();
    for (int i = 0; i < length; i++) begin
      open_message(m, busy, 1);
      chain.push_back(m);
      if (i > 0) send_events(m);
    end
    void'(send_verify(chain[0], 0));
  endtask

  // A CONN_SELECT capture of an idle connection that lands while the slice commits a chain, then
  // the captured state and the drop counters, back to back on the slice's node
  task automatic sweep_capture(int s, message chain[$]);
    ring_frame frames[$];
    bit [CONN_W-1:0] selected = {3'(s), 7'((s * 13 + 5) % (CONNECTIONS - 1))};
    frames.push_back(make_frame(s + 1, 1, REG_CONN_SELECT, 16'(selected[6:0])));
    for (int a = REG_CONN_STATE; a <= REG_CONN_POISONS; a++) frames.push_back(make_frame(s + 1, 0, 8'(a)));
    frames.push_back(make_frame(s + 1, 0, REG_DROP_NOT_OPEN));
    frames.push_back(make_frame(s + 1, 0, REG_DROP_PKT));
    frames.push_back(make_frame(s + 1, 0, REG_DROP_TAG));
    frames.push_back(make_frame(s + 1, 0, REG_DROP_OPEN));
    foreach (frames[i]) ring_post(frames[i]);

    // The write reaches the node after about one ring cycle per hop, so the chain is released
    // later on later slices.
    wait_cycles(9 * s + 4);
    void'(send_place(chain[0], 0, 0));
    ring_run(frames);
  endtask

  // Four connections of a slice take one message at a time, with the contexts in turn, so every
  // context commits as the only open message of its connection and the connection then opens again.
  task automatic sweep_tails(int s, int lane);
    message m;
    bit [CONN_W-1:0] conn = {3'(s), 7'(96 + lane)};
    for (int x = lane; x < CONTEXTS; x += 4) begin
      open_message(m, conn, 1 + below(3), 9'(random32()) & 9'h1FE, x);
      send_events(m);
      wait_left(m, 1000);
    end
    open_message(m, conn, 1);
    send_events(m);
    wait_left(m, 1000);
    sweep_running--;
  endtask

  task automatic test_sweep();
    message chains[SLICES][$];
    sweep_running = SLICES;
    fork
      sweep_sinks();
    join_none
    for (int s = 0; s < SLICES; s++) begin
      fork
        automatic int slice = s;
        sweep_slice(slice);
      join_none
    end
    wait_cycles(8);
    while (sweep_running > 0) @(tick);
    wait_idle();

    for (int s = 0; s < SLICES; s++) sweep_chain(chains[s], s, 40);
    wait_accepted();
    wait_cycles(RACE_WINDOW);
    for (int s = 0; s < SLICES; s++) sweep_capture(s, chains[s]);
    for (int s = 0; s < SLICES; s++) wait_all_left(chains[s]);
    wait_idle();

    // every context as the tail of its connection
    sweep_running = 4 * SLICES;
    for (int s = 0; s < SLICES; s++) begin
      for (int lane = 0; lane < 4; lane++) begin
        fork
          automatic int slice = s;
          automatic int tail_lane = lane;
          sweep_tails(slice, tail_lane);
        join_none
      end
    end
    wait_cycles(1);
    while (sweep_running > 0) @(tick);
    wait_idle();

    // counters of every slice
    check_every_slice_counters();
    check_top_counters();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "b2b": test_b2b();
      "reuse": test_reuse();
      "errors": test_errors();
      "poison": test_poison();
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "fairness": test_fairness();
      "random": test_random();
      "sweep": test_sweep();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  initial begin
    model = new();
    foreach (stream_queue[k]) stream_queue[k] = new();
    foreach (verify_data[i]) verify_data[i] = 0;
    foreach (place_data[i]) place_data[i] = 0;
    foreach (context_free_at[s, x]) begin
      context_free_at[s][x] = 0;
      context_left_at[s][x] = -1;
      context_busy[s][x] = 0;
      context_queued[s][x] = 0;
    end
    foreach (presented_count[i]) begin
      presented_count[i] = 0;
      test_hold[i] = 0;
    end
    foreach (next_seq[i]) next_seq[i] = 0;
    foreach (allocate_next[s]) allocate_next[s] = 0;
    foreach (records_out[p]) records_out[p] = 0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random32());
    foreach (next_seq[i]) next_seq[i] = 16'(random32());
    $display("test %s seed %0d clk %0.3f ns ring_clk 10 ns phase %0.3f ns", test_name, seed, period_ns, ring_phase_ns);

    // both resets held over several edges of their clocks
    #(44.0);
    ring_reset_release();
    wait_cycles(3);
    core_reset_release();
    repeat (6) @(ring_tick);

    run_test();
    finish_run();
  end

endmodule
