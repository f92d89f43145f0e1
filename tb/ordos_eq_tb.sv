// =============================================================================
// ordos_eq_tb.sv
// Self-checking top-level testbench of the equalizer
// =============================================================================

`timescale 1ns/1ps

module ordos_eq_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int         MAX_BEATS          = 32768;
  localparam int         MAX_EVENTS         = 4096;
  localparam int         MAX_SYMBOLS        = 32768;
  localparam int         PERIOD_CYCLES      = 1664;
  localparam int         MEASURED_BLOCKS    = 16;
  localparam int         FIRST_TOLERANCE    = 32;
  localparam int         JUDGE_FROM_EDGE    = 2;
  localparam real        RING_PERIOD_NS     = 40.0;
  localparam real        RING_OFFSET_NS     = 13.3;
  localparam logic [7:0] NODE_ADDRESS       = 8'h05;
  localparam int         RING_RELEASE_EDGES = 2;

  localparam logic [7:0] KIND_CORE_RESET        = 8'h01;
  localparam logic [7:0] KIND_RING_RESET        = 8'h02;
  localparam logic [7:0] KIND_PACKET            = 8'h03;
  localparam logic [7:0] KIND_PACKET_AFTER_RING = 8'h13;
  localparam logic [7:0] KIND_CORE_AFTER_PACKET = 8'h21;
  localparam logic [7:0] KIND_RING_AFTER_PACKET = 8'h22;
  localparam logic [7:0] KIND_END               = 8'h7F;

  localparam int FLAG_EVERY_CYCLE = 0;
  localparam int FLAG_BURST_CYCLE = 1;
  localparam int FLAG_DATA_ONLY   = 2;
  localparam int FLAG_TIMED       = 3;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------
  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic [23:0] s_axis_tdata  = '0;
  logic [1:0]  s_axis_tuser  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic [15:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic        ring_clk      = 1'b0;
  logic        ring_rst_n    = 1'b0;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en       = 1'b0;
  logic        scan_mode     = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;

  ordos_eq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run settings and vectors
  // ---------------------------------------------------------------------------
  string       test_name;
  string       case_path;
  real         period_ns;
  real         clk_high_ns;
  real         clk_low_ns;
  int          flip_symbol;
  int          flip_read;
  int          max_errors;
  bit          settings_ready = 1'b0;

  logic [31:0]  info   [8];
  logic [63:0]  beats  [MAX_BEATS];
  logic [127:0] events [MAX_EVENTS];
  logic [63:0]  expect_words [MAX_SYMBOLS];

  int unsigned beat_count;
  int unsigned event_count;
  int unsigned symbol_count;
  int unsigned end_cycle;
  int unsigned first_valid_expected;
  logic [31:0] flags;

  // ---------------------------------------------------------------------------
  // Shared state
  // ---------------------------------------------------------------------------
  int unsigned edge_count      = 0;
  int unsigned ring_edge_count = 0;
  int          error_count     = 0;

  function automatic void fail(string message);
    error_count++;
    $display("%.1f ns  error: %s", $realtime, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Plusargs and vector files
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.147;
    if (!$value$plusargs("flip_symbol=%d", flip_symbol)) flip_symbol = -1;
    if (!$value$plusargs("flip_read=%d", flip_read)) flip_read = -1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 10;

    // split the period into whole picoseconds so that it stays exact
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns  = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;

    case_path = {"tests/cases/", test_name};
    for (int n = 0; n < 8; n++) info[n] = '0;
    $readmemh({case_path, ".info.hex"}, info);
    beat_count           = info[0];
    event_count          = info[1];
    symbol_count         = info[2];
    end_cycle            = info[3];
    first_valid_expected = info[4];
    flags                = info[5];

    if (beat_count > MAX_BEATS || event_count == 0 || event_count > MAX_EVENTS
        || symbol_count > MAX_SYMBOLS || end_cycle == 0) begin
      $display("BENCH FAIL %s: unusable info file (beats %0d, events %0d, symbols %0d, end %0d)",
               test_name, beat_count, event_count, symbol_count, end_cycle);
      $finish;
    end
    // all-ones words in the last places show a file shorter than its count
    if (beat_count > 0) begin
      beats[beat_count - 1] = '1;
      $readmemh({case_path, ".beats.hex"}, beats, 0, beat_count - 1);
    end
    $readmemh({case_path, ".events.hex"}, events, 0, event_count - 1);
    if (symbol_count > 0) begin
      expect_words[symbol_count - 1] = '1;
      $readmemh({case_path, ".expect.hex"}, expect_words, 0, symbol_count - 1);
    end
    if ((beat_count > 0 && beats[beat_count - 1] === '1)
        || (symbol_count > 0 && expect_words[symbol_count - 1] === '1)) begin
      $display("BENCH FAIL %s: a vector file is shorter than the info file says", test_name);
      $finish;
    end

    if (events[event_count - 1][95:88] !== KIND_END || events[event_count - 1][127:96] != end_cycle) begin
      $display("BENCH FAIL %s: event list does not end with the end marker at cycle %0d",
               test_name, end_cycle);
      $finish;
    end
    if (symbol_count > 0 && expect_words[symbol_count - 1][63:32] >= end_cycle) begin
      $display("BENCH FAIL %s: last expected symbol lies beyond the end cycle", test_name);
      $finish;
    end

    // Writes timed to the clock phases decide their period only at the
    // phases they were generated for.
    if (flags[FLAG_TIMED] && (info[6] != 32'($rtoi(RING_OFFSET_NS * 1000.0 + 0.5))
                              || info[7] != 32'($rtoi(period_ns * 1000.0 + 0.5)))) begin
      $display("BENCH FAIL %s: vectors timed for ring_clk at %0d ps and a clk period of %0d ps",
               test_name, info[6], info[7]);
      $finish;
    end

    // deliberate corruption for the bench's own check
    if (flip_symbol >= 0 && flip_symbol < int'(symbol_count)) begin
      expect_words[flip_symbol][0] = ~expect_words[flip_symbol][0];
      $display("note: expected symbol %0d altered on request", flip_symbol);
    end

    $display("run %s: %0d beats, %0d events, %0d symbols, end cycle %0d, flags %0h, clk %.3f ns",
             test_name, beat_count, event_count, symbol_count, end_cycle, flags, period_ns);
    settings_ready = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial begin
    wait (settings_ready);
    forever begin
      #(clk_low_ns)  clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    wait (settings_ready);
    #(RING_OFFSET_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // edge_count is the index of the next rising edge of clk
  always @(posedge clk) edge_count <= edge_count + 1;

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin
    wait (settings_ready);
    #((real'(end_cycle) + 4.0 * PERIOD_CYCLES) * period_ns);
    $display("BENCH FAIL %s: watchdog expired at %.1f ns", test_name, $realtime);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Sample stream driver
  // ---------------------------------------------------------------------------
  // Every input is driven at the falling edge before the rising edge that
  // samples it, so the bench never changes an input at a sampling edge.
  int unsigned beat_index = 0;
  int unsigned beat_cycle = 0;

  initial begin
    wait (settings_ready);
    if (beat_count > 0) beat_cycle = beats[0][63:32];
    forever begin
      @(negedge clk);
      if (beat_index < beat_count && beat_cycle < edge_count) begin
        $display("BENCH FAIL %s: beat %0d at cycle %0d lies in the past", test_name, beat_index, beat_cycle);
        $finish;
      end
      if (beat_index < beat_count && beat_cycle == edge_count) begin
        s_axis_tvalid = 1'b1;
        s_axis_tuser  = beats[beat_index][25:24];
        s_axis_tdata  = beats[beat_index][23:0];
        beat_index++;
        if (beat_index < beat_count) beat_cycle += beats[beat_index][63:32];
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tuser  = '0;
        s_axis_tdata  = '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------
  // Both resets are kept as lists of windows rather than forked processes,
  // because Verilator lets a later fork overwrite the arguments of an earlier
  // child of the same fork statement while that child still waits.
  typedef struct packed {
    int unsigned first;
    int unsigned last;
  } core_window_t;

  core_window_t core_windows [$];
  int unsigned  core_releases = 0;

  // rst_n is low at the rising edges first .. first + length - 1
  function automatic void add_core_reset(int unsigned first, int unsigned length);
    core_windows.push_back('{first: first, last: first + length - 1});
    apply_core_reset();
  endfunction

  // rst_n changes right after a rising edge, never at the falling edge where
  // the outputs are read
  function automatic void apply_core_reset();
    bit low;
    low = 1'b0;
    for (int n = core_windows.size() - 1; n >= 0; n--) begin
      if (core_windows[n].last < edge_count) core_windows.delete(n);
      else if (core_windows[n].first <= edge_count) low = 1'b1;
    end
    if (!low && rst_n === 1'b0) core_releases++;
    rst_n = !low;
  endfunction

  always @(edge_count) apply_core_reset();

  // ---------------------------------------------------------------------------
  // Ring reset
  // ---------------------------------------------------------------------------
  typedef struct packed {
    int unsigned delay;
    int unsigned length;
    bit          low;
    bit          armed;
  } ring_window_t;

  ring_window_t ring_windows [$];
  int unsigned  ring_resets_done = 0;
  realtime      ring_fall_time   = -1.0;

  // ring_rst_n falls after delay more rising edges of ring_clk (at once for 0),
  // stays low for length rising edges and rises at the next falling edge. A
  // window added at a rising edge is armed at the falling edge after it, so
  // that it never counts the edge it was added at.
  function automatic void add_ring_reset(int unsigned delay, int unsigned length);
    ring_windows.push_back('{delay: delay, length: length, low: delay == 0, armed: ring_clk === 1'b0});
    if (delay == 0) pull_ring_reset();
  endfunction

  function automatic void pull_ring_reset();
    if (ring_rst_n === 1'b1) ring_fall_time = $realtime;
    ring_rst_n = 1'b0;
  endfunction

  always @(posedge ring_clk) begin
    for (int n = 0; n < ring_windows.size(); n++) begin
      if (ring_windows[n].armed && ring_windows[n].low) begin
        if (ring_windows[n].length > 0) ring_windows[n].length--;
      end else if (ring_windows[n].armed) begin
        ring_windows[n].delay--;
        if (ring_windows[n].delay == 0) begin
          ring_windows[n].low = 1'b1;
          pull_ring_reset();
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    bit ended;
    bit held;
    ended = 1'b0;
    held  = 1'b0;
    for (int n = ring_windows.size() - 1; n >= 0; n--) begin
      ring_windows[n].armed = 1'b1;
      if (ring_windows[n].low && ring_windows[n].length == 0) begin
        ring_windows.delete(n);
        ring_resets_done++;
        ended = 1'b1;
      end else if (ring_windows[n].low) begin
        held = 1'b1;
      end
    end
    if (ended && !held) ring_rst_n = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Ring master
  // ---------------------------------------------------------------------------
  typedef struct packed {
    int unsigned number;
    logic [7:0]  kind;
    int unsigned after_reset;
  } ring_item_t;

  ring_item_t  ring_queue [$];
  bit          ring_busy = 1'b0;
  int          ring_tag  = -1;

  // Bytes change only while ring_clk is low. Resets placed relative to a packet
  // are scheduled at the edge of its last byte, before the master moves on.
  task automatic send_packet(int unsigned number);
    logic [127:0] word;
    int unsigned  count;
    int unsigned  edge_at_last;
    word  = events[number];
    count = word[87:80];
    while (ring_rst_n !== 1'b1) @(negedge ring_clk);
    if (ring_clk) @(negedge ring_clk);
    for (int n = 0; n < int'(count); n++) begin
      if (n > 0) @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = word[79 - 8 * n -: 8];
      ring_tag      = int'(number);
      @(posedge ring_clk);
    end
    edge_at_last = edge_count;
    while (ring_queue.size() > 0
           && (ring_queue[0].kind == KIND_CORE_AFTER_PACKET || ring_queue[0].kind == KIND_RING_AFTER_PACKET)) begin
      ring_item_t item;
      item = ring_queue.pop_front();
      if (item.kind == KIND_CORE_AFTER_PACKET) begin
        add_core_reset(edge_at_last + events[item.number][127:96], events[item.number][15:0]);
      end else begin
        add_ring_reset(events[item.number][127:96], events[item.number][15:0]);
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    ring_tag      = -1;
    @(posedge ring_clk);
  endtask

  initial begin
    wait (settings_ready);
    forever begin
      ring_item_t item;
      wait (ring_queue.size() > 0);
      item = ring_queue.pop_front();
      ring_busy = 1'b1;
      case (item.kind)
        KIND_PACKET: begin
          wait (edge_count > events[item.number][127:96]);
          send_packet(item.number);
        end
        KIND_PACKET_AFTER_RING: begin
          wait (ring_resets_done >= item.after_reset && ring_rst_n === 1'b1);
          send_packet(item.number);
        end
        default: fail($sformatf("event %0d of kind %0h has no packet before it", item.number, item.kind));
      endcase
      ring_busy = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Event dispatcher
  // ---------------------------------------------------------------------------
  int unsigned ring_resets_listed = 0;
  int unsigned reads_listed       = 0;
  bit          events_done        = 1'b0;

  function automatic bit is_node_read(logic [127:0] word);
    return word[87:80] == 4 && word[79:72] == NODE_ADDRESS && !word[71];
  endfunction

  initial begin
    wait (settings_ready);
    for (int unsigned number = 0; number < event_count; number++) begin
      logic [127:0] word;
      logic [7:0]   kind;
      int unsigned  cycle;
      word  = events[number];
      kind  = word[95:88];
      cycle = word[127:96];
      case (kind)
        KIND_CORE_RESET: begin
          add_core_reset(cycle, word[15:0]);
        end
        KIND_RING_RESET: begin
          ring_resets_listed++;
          wait (edge_count > cycle);
          add_ring_reset(0, word[15:0]);
        end
        KIND_PACKET, KIND_PACKET_AFTER_RING: begin
          if (word[87:80] < 1 || word[87:80] > 4) fail($sformatf("event %0d: packet of %0d bytes", number, word[87:80]));
          if (is_node_read(word)) reads_listed++;
          ring_queue.push_back('{number: number, kind: kind, after_reset: ring_resets_listed});
        end
        KIND_CORE_AFTER_PACKET: begin
          ring_queue.push_back('{number: number, kind: kind, after_reset: ring_resets_listed});
        end
        KIND_RING_AFTER_PACKET: begin
          ring_resets_listed++;
          ring_queue.push_back('{number: number, kind: kind, after_reset: ring_resets_listed});
        end
        KIND_END: ;
        default: fail($sformatf("event %0d has unknown kind %0h", number, kind));
      endcase
    end
    events_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Symbol stream checker
  // ---------------------------------------------------------------------------
  int unsigned symbol_index     = 0;
  bit          valid_before     = 1'b0;
  bit          awaiting_first   = 1'b0;
  int unsigned first_valid_seen = 0;
  int unsigned seen_releases    = 0;
  bit          holding          = 1'b0;
  logic [17:0] held_word        = '0;
  int unsigned burst_start [$];

  // A symbol seen here counts for the rising edge that follows (edge_count).
  initial begin
    wait (settings_ready);
    forever begin
      @(negedge clk);
      if (core_releases != seen_releases) begin
        seen_releases    = core_releases;
        awaiting_first   = 1'b1;
        first_valid_seen = 0;
        holding          = 1'b0;
        burst_start.delete();
      end
      if (!rst_n) holding = 1'b0;
      if (edge_count >= JUDGE_FROM_EDGE) begin
        if (m_axis_tvalid === 1'b1) begin
          check_symbol(edge_count);
        end else if (holding && {m_axis_tuser, m_axis_tdata} !== held_word) begin
          fail($sformatf("m_axis_tdata/tuser changed to %h/%b at cycle %0d between bursts",
                         m_axis_tdata, m_axis_tuser, edge_count));
          holding = 1'b0;
        end
      end
      valid_before = (m_axis_tvalid === 1'b1);
    end
  end

  task automatic check_symbol(int unsigned cycle);
    logic [63:0] word;
    bit          first_of_burst;
    first_of_burst = !valid_before;
    holding        = 1'b1;
    held_word      = {m_axis_tuser, m_axis_tdata};
    if (core_releases == 0) fail($sformatf("m_axis_tvalid high at cycle %0d before the first reset release", cycle));
    if (awaiting_first) begin
      awaiting_first   = 1'b0;
      first_valid_seen = cycle;
    end
    if (first_of_burst) burst_start.push_back(cycle);
    if (symbol_index >= symbol_count) begin
      fail($sformatf("symbol %0d at cycle %0d: tdata %h tuser %b beyond the %0d expected",
                     symbol_index, cycle, m_axis_tdata, m_axis_tuser, symbol_count));
    end else begin
      word = expect_words[symbol_index];
      if (m_axis_tdata !== word[15:0] || m_axis_tuser !== word[17:16]) begin
        fail($sformatf("symbol %0d at cycle %0d: tdata %h tuser %b, expected tdata %h tuser %b",
                       symbol_index, cycle, m_axis_tdata, m_axis_tuser, word[15:0], word[17:16]));
      end
      if (!flags[FLAG_DATA_ONLY]
          && (flags[FLAG_EVERY_CYCLE] || (flags[FLAG_BURST_CYCLE] && first_of_burst))
          && cycle != word[63:32]) begin
        fail($sformatf("symbol %0d seen at cycle %0d, expected at cycle %0d",
                       symbol_index, cycle, word[63:32]));
      end
    end
    symbol_index++;
  endtask

  // ---------------------------------------------------------------------------
  // Ring output checker
  // ---------------------------------------------------------------------------
  // Reference of the node as seen at the ports. It takes bytes from the third
  // rising edge after ring_rst_n rises, drops a run already going at release up
  // to its first idle cycle, cuts runs into packets of four and forwards every
  // byte it takes one ring cycle later.
  int unsigned node_high_edges     = 0;
  bit          node_skip_run       = 1'b0;
  bit          node_previous_valid = 1'b0;
  int unsigned node_index          = 0;
  logic [7:0]  node_address        = '0;
  logic [7:0]  node_command        = '0;
  bit          want_valid          = 1'b0;
  logic [7:0]  want_data           = '0;
  bit          want_replaced       = 1'b0;
  int          want_tag            = -1;
  int unsigned want_byte           = 0;
  logic [7:0]  read_high           = '0;
  int unsigned reads_checked       = 0;
  int unsigned ring_bytes_checked  = 0;
  bit          read_answered [MAX_EVENTS] = '{default: 1'b0};

  always @(posedge ring_clk) begin
    bit live;
    ring_edge_count <= ring_edge_count + 1;
    live = ring_rst_n === 1'b1 && node_high_edges >= RING_RELEASE_EDGES;
    if (ring_rst_n !== 1'b1) node_high_edges = 0;
    else if (!live) node_high_edges++;

    if (!live) begin
      node_skip_run       = (ring_in_valid === 1'b1);
      node_previous_valid = 1'b0;
      want_valid          = 1'b0;
    end else if (node_skip_run && ring_in_valid === 1'b1) begin
      want_valid = 1'b0;
    end else begin
      node_skip_run = 1'b0;
      want_valid    = (ring_in_valid === 1'b1);
      if (want_valid) begin
        node_index = node_previous_valid ? (node_index + 1) % 4 : 0;
        if (node_index == 0) node_address = ring_in_data;
        if (node_index == 1) node_command = ring_in_data;
        want_data     = ring_in_data;
        want_replaced = node_index >= 2 && node_address == NODE_ADDRESS && !node_command[7];
        want_tag      = ring_tag;
        want_byte     = node_index;
      end
      node_previous_valid = want_valid;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edge_count >= JUDGE_FROM_EDGE) check_ring_byte();
  end

  // A ring reset that falls at this very falling edge may not have reached
  // the outputs yet, so that one sample is not judged.
  task automatic check_ring_byte();
    bit expected_valid;
    if (ring_rst_n !== 1'b1 && ring_fall_time == $realtime) return;
    expected_valid = want_valid && ring_rst_n === 1'b1;
    if (ring_out_valid !== expected_valid) begin
      fail($sformatf("ring_out_valid %b, expected %b (byte %0d of event %0d)",
                     ring_out_valid, expected_valid, want_byte, want_tag));
    end else if (!expected_valid) begin
      if (ring_out_data !== 8'h00) fail($sformatf("ring_out_data %h while ring_out_valid is 0", ring_out_data));
    end else begin
      ring_bytes_checked++;
      if (!want_replaced) begin
        if (ring_out_data !== want_data) fail($sformatf("ring byte %0d of event %0d came back as %h, expected %h",
                                                        want_byte, want_tag, ring_out_data, want_data));
      end else if (want_byte == 2) begin
        read_high = ring_out_data;
      end else begin
        check_read({read_high, ring_out_data});
      end
    end
  endtask

  task automatic check_read(logic [15:0] value);
    logic [127:0] word;
    logic [15:0]  first_value;
    logic [15:0]  second_value;
    logic [15:0]  mask;
    reads_checked++;
    if (want_tag < 0) begin
      fail($sformatf("read answer %h for a packet the bench did not send", value));
      return;
    end
    word = events[want_tag];
    if (!is_node_read(word) || word[79:72] != node_address || word[71:64] != node_command) begin
      fail($sformatf("read answer %h for event %0d, which the bench sent otherwise", value, want_tag));
      return;
    end
    first_value  = word[47:32];
    second_value = word[31:16];
    mask         = word[15:0];
    if (int'(reads_checked) == flip_read + 1) begin
      first_value[0]  = ~first_value[0];
      second_value[0] = ~second_value[0];
      $display("note: expected value of read %0d altered on request", flip_read);
    end
    read_answered[want_tag] = 1'b1;
    if ((value & mask) != (first_value & mask) && (value & mask) != (second_value & mask)) begin
      fail($sformatf("read of register %h (event %0d) returned %h, expected %h or %h under mask %h",
                     node_command[6:0], want_tag, value, first_value, second_value, mask));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Port assertions
  // ---------------------------------------------------------------------------
  bit core_judged;
  bit ring_judged;

  assign core_judged = edge_count >= JUDGE_FROM_EDGE;
  assign ring_judged = ring_edge_count >= JUDGE_FROM_EDGE;

  symbol_valid_known: assert property (@(negedge clk) disable iff (!core_judged)
    !$isunknown(m_axis_tvalid));

  symbol_data_known: assert property (@(negedge clk) disable iff (!core_judged)
    m_axis_tvalid |-> !$isunknown({m_axis_tuser, m_axis_tdata}));

  symbol_quiet_in_reset: assert property (@(negedge clk) disable iff (!core_judged)
    !rst_n |-> !m_axis_tvalid);

  ring_valid_known: assert property (@(negedge ring_clk) disable iff (!ring_judged)
    !$isunknown(ring_out_valid));

  ring_data_known: assert property (@(negedge ring_clk) disable iff (!ring_judged)
    ring_out_valid |-> !$isunknown(ring_out_data));

  ring_quiet_in_reset: assert property (@(negedge ring_clk) disable iff (!ring_judged)
    !ring_rst_n |-> !ring_out_valid);

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------
  initial begin
    wait (settings_ready);
    while (edge_count < end_cycle) @(negedge clk);
    finish_run();
  end

  task automatic finish_run();
    if (!events_done || ring_queue.size() != 0 || ring_busy || ring_windows.size() != 0) begin
      fail($sformatf("ring traffic still open at the end cycle (%0d items queued)", ring_queue.size()));
    end
    if (symbol_index != symbol_count) begin
      fail($sformatf("%0d symbols seen, %0d expected", symbol_index, symbol_count));
    end
    for (int unsigned number = 0; number < event_count; number++) begin
      if (is_node_read(events[number]) && !read_answered[number]) begin
        $display("note: read of event %0d was dropped by a ring reset, as the node reference predicts", number);
      end
    end
    if (symbol_count > 0) begin
      int unsigned tolerance;
      tolerance = (flags[FLAG_EVERY_CYCLE] || flags[FLAG_BURST_CYCLE]) && !flags[FLAG_DATA_ONLY] ? 0 : FIRST_TOLERANCE;
      if (first_valid_seen + tolerance < first_valid_expected || first_valid_seen > first_valid_expected + tolerance) begin
        fail($sformatf("first valid symbol after the last reset at cycle %0d, expected %0d",
                       first_valid_seen, first_valid_expected));
      end
    end
    if (test_name == "workload") report_throughput();

    $display("run %s: %0d symbols, %0d ring bytes, %0d of %0d reads checked, %0d errors",
             test_name, symbol_index, ring_bytes_checked, reads_checked, reads_listed, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  // Skip the first burst after reset and average over the rest.
  task automatic report_throughput();
    int unsigned intervals;
    real         cycles_per_block;
    intervals = burst_start.size() > 1 ? burst_start.size() - 2 : 0;
    if (intervals < MEASURED_BLOCKS) begin
      fail($sformatf("only %0d blocks to measure throughput over", intervals));
      return;
    end
    cycles_per_block = real'(burst_start[intervals + 1] - burst_start[1]) / real'(intervals);
    $display("throughput: %0d blocks from cycle %0d to %0d", intervals, burst_start[1], burst_start[intervals + 1]);
    $display("FIGURE cycles_per_block %.1f", cycles_per_block);
    $display("FIGURE steady_from_ns %.1f", clk_low_ns + real'(burst_start[1]) * period_ns);
    $display("FIGURE steady_to_ns %.1f", clk_low_ns + real'(burst_start[intervals + 1]) * period_ns);
    if (cycles_per_block > real'(PERIOD_CYCLES)) begin
      fail($sformatf("%.1f cycles per block, the specification allows %0d", cycles_per_block, PERIOD_CYCLES));
    end
  endtask

endmodule
