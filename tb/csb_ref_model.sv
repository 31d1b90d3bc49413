// Transaction-level reference model of csb_top
package csb_ref_model_pkg;
  import csb_pkg::*;

  // event outcomes, in the order of the slice's checks
  typedef enum int {
    OUTCOME_NOT_OPEN,
    OUTCOME_CONN,
    OUTCOME_PKT,
    OUTCOME_TAG,
    OUTCOME_DUPLICATE,
    OUTCOME_NEW
  } outcome_t;

  typedef enum int {
    CONTEXT_IDLE,
    CONTEXT_OPEN,
    CONTEXT_COMMITTED
  } context_phase_t;

  // slice counters, by address less REG_OPENS
  localparam int SLICE_COUNTERS = 12;
  localparam int COUNT_OPENS = 0;
  localparam int COUNT_VERIFY_NEW = 1;
  localparam int COUNT_PLACE_NEW = 2;
  localparam int COUNT_DUPLICATES = 3;
  localparam int COUNT_DROP_NOT_OPEN = 4;
  localparam int COUNT_DROP_CONN = 5;
  localparam int COUNT_DROP_PKT = 6;
  localparam int COUNT_DROP_TAG = 7;
  localparam int COUNT_DROP_OPEN = 8;
  localparam int COUNT_COMPLETIONS = 9;
  localparam int COUNT_POISONS = 10;
  localparam int COUNT_SEQ_GAPS = 11;

  // top counters, by address less REG_TOP_OPENS
  localparam int TOP_COUNTERS = 5;
  localparam int TOP_OPENS = 0;
  localparam int TOP_VERIFY = 1;
  localparam int TOP_PLACE = 2;
  localparam int TOP_COMPLETIONS = 3;
  localparam int TOP_POISONS = 4;

  // output ports
  localparam int PORT_CMPL0 = 0;
  localparam int PORT_CMPL1 = 1;
  localparam int PORT_POISON = 2;

  // state of clk as a ring access sees it
  localparam int CORE_RUNNING = 0;
  localparam int CORE_IN_RESET = 1;
  localparam int CORE_CHANGING = 2;

  // A duplicate or dropped event that is accepted less than this many cycles before its message's
  // commit may still reach the slice after the commit, and is then dropped as not open instead.
  localparam int RACE_WINDOW = 40;

  localparam int ALL_CONTEXTS = 1 << CTX_W;

  class context_state;
    context_phase_t phase = CONTEXT_IDLE;
    bit [LOCAL_CONN_W-1:0] conn;
    bit [PKT_W-1:0] last_pkt;
    bit [SEQ_W-1:0] seq;
    bit [8:0] flags;
    int verify_count;
    int place_count;
    bit [PACKETS-1:0] verify_bits;
    bit [PACKETS-1:0] place_bits;
    bit [1:0] reasons;
    bit visible;
    outcome_t race_outcome[$];
    longint race_cycle[$];
  endclass

  class record_queue;
    bit [CMPL_W-1:0] records[$];
  endclass

  class connection_state;
    int list[$];
    bit valid;
    bit poison;
    bit [15:0] expected;
    bit [15:0] completions;
    bit [15:0] poisons;
  endclass

  class csb_ref_model;
    context_state contexts[SLICES][ALL_CONTEXTS];
    connection_state connections[SLICES][CONNECTIONS];

    // Counters hold the sure part in exact; ambiguous counts events that went either to their
    // own counter or to DROP_NOT_OPEN.
    bit [15:0] exact[SLICES][SLICE_COUNTERS];
    int ambiguous[SLICES][SLICE_COUNTERS];
    bit [15:0] top[TOP_COUNTERS];

    // connection capture registers
    bit [15:0] conn_select[SLICES];
    bit [15:0] captured[SLICES][4];

    // ring-side registers, node 0 is the top
    bit [15:0] scratch[SLICES + 1];

    // Predicted records by port and connection, poison notices zero-extended. Every queue is
    // reached through a plain handle, because Verilator 5.046 can apply a method of an indexed
    // queue to a copy.
    record_queue expected_records[int];
    int outstanding;

    function new();
      foreach (contexts[s, x]) contexts[s][x] = new();
      foreach (connections[s, c]) connections[s][c] = new();
      reset_core();
      reset_ring();
    endfunction

    // resets

    function void reset_core();
      foreach (contexts[s, x]) begin
        context_state c = contexts[s][x];
        c.phase = CONTEXT_IDLE;
        c.race_outcome.delete();
        c.race_cycle.delete();
      end
      foreach (connections[s, i]) begin
        connection_state k = connections[s][i];
        k.list.delete();
        k.valid = 0;
        k.poison = 0;
        k.expected = 0;
        k.completions = 0;
        k.poisons = 0;
      end
      foreach (exact[s, i]) begin
        exact[s][i] = 0;
        ambiguous[s][i] = 0;
      end
      foreach (top[i]) top[i] = 0;
      foreach (conn_select[s]) conn_select[s] = 0;
      foreach (captured[s, i]) captured[s][i] = 0;
      expected_records.delete();
      outstanding = 0;
    endfunction

    function void reset_ring();
      foreach (scratch[n]) scratch[n] = 0;
    endfunction

    // opens

    function bit open_in(bit [OPEN_W-1:0] data);
      bit [CONN_W-1:0] conn = data[47:38];
      int x = data[37:31];
      int s = conn[9:7];
      context_state c;
      connection_state k;

      top[TOP_OPENS]++;
      if (x >= CONTEXTS || contexts[s][x].phase == CONTEXT_OPEN) begin
        exact[s][COUNT_DROP_OPEN]++;
        return 0;
      end

      c = contexts[s][x];
      c.phase = CONTEXT_OPEN;
      c.conn = conn[6:0];
      c.last_pkt = data[30:25];
      c.seq = data[24:9];
      c.flags = data[8:0];
      c.verify_count = int'(c.last_pkt) + 1;
      c.place_count = int'(c.last_pkt) + 1;
      c.verify_bits = 0;
      c.place_bits = 0;
      c.reasons = 0;
      c.visible = 0;
      c.race_outcome.delete();
      c.race_cycle.delete();
      k = connections[s][c.conn];
      k.list.push_back(x);
      exact[s][COUNT_OPENS]++;
      return 1;
    endfunction

    // events

    function outcome_t check_event(context_state c, bit verify, bit [6:0] conn, int pkt, bit [3:0] tag);
      if (conn != c.conn) return OUTCOME_CONN;
      if (pkt > int'(c.last_pkt)) return OUTCOME_PKT;
      if (verify && tag != c.seq[3:0]) return OUTCOME_TAG;
      if (verify ? c.verify_bits[pkt] : c.place_bits[pkt]) return OUTCOME_DUPLICATE;
      return OUTCOME_NEW;
    endfunction

    function int outcome_counter(outcome_t outcome);
      case (outcome)
        OUTCOME_CONN: return COUNT_DROP_CONN;
        OUTCOME_PKT: return COUNT_DROP_PKT;
        OUTCOME_TAG: return COUNT_DROP_TAG;
        OUTCOME_DUPLICATE: return COUNT_DUPLICATES;
        default: return COUNT_DROP_NOT_OPEN;
      endcase
    endfunction

    function outcome_t verify_in(bit [VERIFY_W-1:0] data, longint cycle);
      top[TOP_VERIFY]++;
      return event_in(1, data[27:18], data[17:11], data[10:5], data[4], data[3:0], cycle);
    endfunction

    function outcome_t place_in(bit [PLACE_W-1:0] data, longint cycle);
      top[TOP_PLACE]++;
      return event_in(0, data[23:14], data[13:7], data[6:1], data[0], 4'd0, cycle);
    endfunction

    function outcome_t event_in(bit verify, bit [9:0] conn, int x, int pkt, bit ok, bit [3:0] tag, longint cycle);
      int s = conn[9:7];
      context_state c;
      outcome_t outcome;

      if (x >= CONTEXTS || contexts[s][x].phase == CONTEXT_IDLE) begin
        exact[s][COUNT_DROP_NOT_OPEN]++;
        return OUTCOME_NOT_OPEN;
      end

      c = contexts[s][x];
      outcome = check_event(c, verify, conn[6:0], pkt, tag);

      // committed here but perhaps not yet in the block
      if (c.phase == CONTEXT_COMMITTED) begin
        if (c.visible) begin
          exact[s][COUNT_DROP_NOT_OPEN]++;
          return OUTCOME_NOT_OPEN;
        end
        ambiguous[s][outcome_counter(outcome)]++;
        return outcome;
      end

      if (outcome != OUTCOME_NEW) begin
        exact[s][outcome_counter(outcome)]++;
        c.race_outcome.push_back(outcome);
        c.race_cycle.push_back(cycle);
        return outcome;
      end

      if (verify) begin
        c.verify_bits[pkt] = 1;
        c.verify_count--;
        exact[s][COUNT_VERIFY_NEW]++;
        if (!ok) c.reasons[REASON_TAG] = 1;
      end else begin
        c.place_bits[pkt] = 1;
        c.place_count--;
        exact[s][COUNT_PLACE_NEW]++;
        if (!ok) c.reasons[REASON_PLACE] = 1;
      end
      try_commit(s, c.conn, cycle);
      return OUTCOME_NEW;
    endfunction

    // commits

    function void try_commit(int s, int conn, longint cycle);
      connection_state k = connections[s][conn];
      while (k.list.size() > 0) begin
        context_state c = contexts[s][k.list[0]];
        if (c.verify_count != 0 || c.place_count != 0) break;
        commit(s, k.list[0], cycle);
      end
    endfunction

    function void commit(int s, int x, longint cycle);
      context_state c = contexts[s][x];
      connection_state k = connections[s][c.conn];
      bit [CONN_W-1:0] conn = {s[2:0], c.conn};
      bit [CTX_W-1:0] ctx = x[CTX_W-1:0];
      bit restart = c.flags[0];
      bit inherited;
      bit gap;
      record_queue predicted;

      if (restart) k.poison = 0;
      inherited = k.poison;
      gap = k.valid && !restart && c.seq != k.expected;
      if (gap) exact[s][COUNT_SEQ_GAPS]++;

      if (c.reasons != 0 || inherited) begin
        k.poison = 1;
        k.poisons++;
        exact[s][COUNT_POISONS]++;
        predicted = record_list(PORT_POISON, conn);
        predicted.records.push_back(CMPL_W'({conn, ctx, c.seq, inherited, c.reasons}));
      end else begin
        k.completions++;
        exact[s][COUNT_COMPLETIONS]++;
        predicted = record_list(s / 4, conn);
        predicted.records.push_back({conn, ctx, c.seq, c.last_pkt, c.flags[5:1], gap, restart});
      end
      outstanding++;
      k.valid = 1;
      k.expected = c.seq + 16'd1;
      void'(k.list.pop_front());

      // events that may have arrived after the commit
      foreach (c.race_cycle[i]) begin
        if (cycle - c.race_cycle[i] < RACE_WINDOW) begin
          exact[s][outcome_counter(c.race_outcome[i])]--;
          ambiguous[s][outcome_counter(c.race_outcome[i])]++;
        end
      end
      c.race_outcome.delete();
      c.race_cycle.delete();
      c.phase = CONTEXT_COMMITTED;
      c.visible = 0;
    endfunction

    // records at the ports

    function record_queue record_list(int port, bit [CONN_W-1:0] conn);
      int key = (port << CONN_W) + int'(conn);
      if (!expected_records.exists(key)) expected_records[key] = new();
      return expected_records[key];
    endfunction

    function void record_seen(int port, bit [CMPL_W-1:0] data);
      int s;
      int x;
      bit [15:0] seq;
      if (port == PORT_POISON) begin
        s = data[35:33];
        x = data[25:19];
        seq = data[18:3];
      end else begin
        s = data[45:43];
        x = data[35:29];
        seq = data[28:13];
      end
      if (contexts[s][x].phase == CONTEXT_COMMITTED && contexts[s][x].seq == seq) contexts[s][x].visible = 1;
    endfunction

    function bit record_out(int port, bit [CMPL_W-1:0] data, output string message);
      bit [CONN_W-1:0] conn = port == PORT_POISON ? data[35:26] : data[45:36];
      record_queue list = record_list(port, conn);
      bit [CMPL_W-1:0] predicted;

      message = "";
      top[port == PORT_POISON ? TOP_POISONS : TOP_COMPLETIONS]++;
      if (list.records.size() == 0) begin
        message = $sformatf("unexpected %s on port %0d: %s", port == PORT_POISON ? "poison notice" : "completion",
                            port, describe(port, data));
        return 0;
      end
      predicted = list.records[0];
      list.records.delete(0);
      outstanding--;
      if (predicted != data) begin
        message = $sformatf("port %0d record mismatch: expected %s, seen %s", port, describe(port, predicted),
                            describe(port, data));
        return 0;
      end
      return 1;
    endfunction

    function string describe(int port, bit [CMPL_W-1:0] data);
      if (port == PORT_POISON)
        return $sformatf("poison(conn %0d ctx %0d seq 0x%04h reason %03b)", data[35:26], data[25:19], data[18:3],
                         data[2:0]);
      return $sformatf("completion(conn %0d ctx %0d seq 0x%04h last_pkt %0d user %05b seq_gap %0d restart %0d)",
                       data[45:36], data[35:29], data[28:13], data[12:7], data[6:2], data[1], data[0]);
    endfunction

    function void report_outstanding();
      foreach (expected_records[key]) begin
        record_queue list = expected_records[key];
        foreach (list.records[i]) $display("  missing on port %0d: %s", key >> CONN_W, describe(key >> CONN_W, list.records[i]));
      end
    endfunction

    // register map

    function bit core_register(int node, bit [7:0] address);
      if (node == 0) return address >= REG_TOP_OPENS && address <= REG_TOP_POISONS;
      if (address >= REG_OPENS && address <= REG_SEQ_GAPS) return 1;
      return address >= REG_CONN_SELECT && address <= REG_CONN_POISONS;
    endfunction

    function bit ring_register(bit [7:0] address);
      return address == REG_ID || address == REG_SCRATCH || address == REG_CORE_STATUS;
    endfunction

    // Predicts the answer to a request frame. The data flit is checked as value within slack
    // (modulo 2^16) under mask when check_data is set.
    function void predict(int node, bit write, bit [7:0] address, bit [15:0] data, int core,
                          output bit [1:0] status, output bit [1:0] other_status, output bit check_data,
                          output bit [15:0] value, output bit [15:0] mask, output int slack);
      int s = node - 1;
      status = RING_DONE;
      other_status = RING_DONE;
      check_data = 1;
      value = data;
      mask = 16'hFFFF;
      slack = 0;

      if (node > SLICES) begin
        status = RING_REQUEST;
        other_status = RING_REQUEST;
        return;
      end
      if (!ring_register(address) && !core_register(node, address)) begin
        status = RING_NO_REGISTER;
        other_status = RING_NO_REGISTER;
        check_data = 0;
        return;
      end
      if (core_register(node, address) && core != CORE_RUNNING) begin
        status = RING_CORE_RESET;
        other_status = core == CORE_CHANGING ? RING_DONE : RING_CORE_RESET;
        check_data = 0;
        return;
      end
      if (write) return;

      case (address)
        REG_ID: value = node == 0 ? TOP_ID : SLICE_ID_BASE + 16'(s);
        REG_SCRATCH: value = scratch[node];
        REG_CORE_STATUS: begin
          mask = 16'h0001;
          value = core == CORE_RUNNING ? 16'h0001 : 16'h0000;
          check_data = core != CORE_CHANGING;
        end
        default: begin
          if (node == 0) begin
            value = top[address - REG_TOP_OPENS];
          end else if (address <= REG_SEQ_GAPS) begin
            int i = address - REG_OPENS;
            value = exact[s][i];
            if (i == COUNT_DROP_NOT_OPEN) begin
              slack = ambiguous[s][COUNT_DUPLICATES] + ambiguous[s][COUNT_DROP_CONN] +
                      ambiguous[s][COUNT_DROP_PKT] + ambiguous[s][COUNT_DROP_TAG];
            end else begin
              slack = ambiguous[s][i];
            end
          end else if (address == REG_CONN_SELECT) begin
            value = conn_select[s];
          end else begin
            value = captured[s][address - REG_CONN_STATE];
          end
        end
      endcase
    endfunction

    // Applies a write that the block answered with DONE.
    function void write_done(int node, bit [7:0] address, bit [15:0] data);
      int s = node - 1;
      if (node > SLICES) return;
      if (address == REG_SCRATCH) begin
        scratch[node] = data;
        return;
      end
      if (!core_register(node, address)) return;
      if (node == 0) begin
        top[address - REG_TOP_OPENS] = data;
      end else if (address <= REG_SEQ_GAPS) begin
        exact[s][address - REG_OPENS] = data;
        ambiguous[s][address - REG_OPENS] = 0;
      end else if (address == REG_CONN_SELECT) begin
        conn_select[s] = data;
        capture(s, data[6:0]);
      end
    endfunction

    function void capture(int s, int conn);
      connection_state k = connections[s][conn];
      captured[s][0] = {13'd0, k.list.size() > 0, k.poison, k.valid};
      captured[s][1] = k.valid ? k.expected : 16'd0;
      captured[s][2] = k.valid ? k.completions : 16'd0;
      captured[s][3] = k.valid ? k.poisons : 16'd0;
    endfunction

    // Checks all twelve counters of a slice read at rest, and takes the read values as settled.
    function bit check_slice_counters(int s, bit [15:0] value[SLICE_COUNTERS], output string message);
      int spill = 0;
      bit good = 1;
      message = "";
      for (int i = 0; i < SLICE_COUNTERS; i++) begin
        bit [15:0] over = value[i] - exact[s][i];
        if (i == COUNT_DROP_NOT_OPEN) continue;
        if (int'(over) > ambiguous[s][i]) begin
          good = 0;
          message = {message, $sformatf(" [0x%02h] 0x%04h expected 0x%04h+%0d;", REG_OPENS + i, value[i], exact[s][i],
                                        ambiguous[s][i])};
        end else begin
          spill += ambiguous[s][i] - int'(over);
        end
      end
      if (value[COUNT_DROP_NOT_OPEN] != exact[s][COUNT_DROP_NOT_OPEN] + 16'(spill)) begin
        good = 0;
        message = {message, $sformatf(" [0x14] 0x%04h expected 0x%04h;", value[COUNT_DROP_NOT_OPEN],
                                      exact[s][COUNT_DROP_NOT_OPEN] + 16'(spill))};
      end
      if (good) begin
        for (int i = 0; i < SLICE_COUNTERS; i++) begin
          exact[s][i] = value[i];
          ambiguous[s][i] = 0;
        end
      end
      return good;
    endfunction

  endclass

endpackage
