--- a/tests/unit/crossings/run.sh
+++ b/tests/unit/crossings/run.sh
@@ -0,0 +1,41 @@
+#!/usr/bin/env bash
+# =============================================================================
+# run.sh
+# Build and run the crossings unit testbench
+# =============================================================================
+set -euo pipefail
+
+root=$(cd "$(dirname "$0")/../../.." && pwd)
+rtl=${RTL_DIR:-$root/rtl}
+build=${BUILD_DIR:-$root/build/crossings/unit_crossings}
+seeds=${SEEDS:-"1 2"}
+
+rm -rf "$build"
+mkdir -p "$build"
+
+verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
+  --x-assign unique --x-initial unique \
+  --top-module crossings_tb --Mdir "$build" -o crossings_tb \
+  "$rtl/ordos_eq_pkg.sv" "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" \
+  "$rtl/ring_regs.sv" "$rtl/register_receiver.sv" "$rtl/status_sender.sv" \
+  "$root/tests/unit/crossings/crossings_tb.sv" > "$build/build.log" 2>&1 \
+  || { tail -30 "$build/build.log"; echo "crossings: build failed"; exit 1; }
+
+status=0
+for seed in $seeds; do
+  log="$build/seed_$seed.log"
+  start=$SECONDS
+  "$build/crossings_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1 \
+    || status=1
+  sed -n "s/^SUMMARY /crossings: seed $seed /p" "$log"
+
+  # Four tests must report, and the bench must end with its pass line
+  if [ "$(grep -c '^SUMMARY' "$log" || true)" -ne 4 ] || ! grep -q "^CROSSINGS PASS" "$log"; then
+    grep -m 6 "^ERROR\|%Error" "$log" || tail -5 "$log"
+    echo "crossings: seed $seed FAILED ($((SECONDS - start)) s)"
+    status=1
+  else
+    echo "crossings: seed $seed passed ($((SECONDS - start)) s)"
+  fi
+done
+exit $status
--- a/tests/unit/crossings/crossings_tb.sv
+++ b/tests/unit/crossings/crossings_tb.sv
@@ -0,0 +1,679 @@
+// =============================================================================
+// crossings_tb.sv
+// Register and status crossings under core and ring resets
+// =============================================================================
+
+`timescale 1ns/1ps
+
+module crossings_tb;
+  import ordos_eq_pkg::*;
+
+  // ---------------------------------------------------------------------------
+  // Timing
+  // ---------------------------------------------------------------------------
+  localparam real CLK_PERIOD  = 7.147;
+  localparam real CLK_HIGH    = 3.573;
+  localparam real CLK_LOW     = 3.574;
+  localparam real RING_PERIOD = 40.0;
+
+  localparam real RING_HOLD   = 3000.0;
+  localparam real CORE_HOLD   = 2000.0;
+  localparam real TAIL        = 400.0;
+  localparam real RING_STEP   = 0.25;
+  localparam real CORE_STEP   = 0.125;
+  localparam int  PHASE_BINS  = 8;
+  localparam int  SEARCH_MAX  = 400;
+
+  // The ring leaves reset at the second edge after the pin rises and loads the
+  // defaults at the third. The core copies them at its third edge after that.
+  localparam real BUNDLE_ARRIVAL = 3.0 * RING_PERIOD + 3.0 * CLK_PERIOD;
+  localparam real STATUS_ARRIVAL = 150.0;
+
+  localparam logic [6:0] ID             = 7'h00;
+  localparam logic [6:0] CONTROL        = 7'h01;
+  localparam logic [6:0] FFE_STEP       = 7'h02;
+  localparam logic [6:0] DFE_STEP       = 7'h03;
+  localparam logic [6:0] LOCK_THRESHOLD = 7'h04;
+  localparam logic [6:0] MSE            = 7'h05;
+  localparam logic [6:0] STATUS         = 7'h06;
+
+  localparam logic [32:0] DEFAULT_WORD = {CONTROL_DEFAULT[2:0], FFE_STEP_DEFAULT[12:8],
+                                          FFE_STEP_DEFAULT[4:0], DFE_STEP_DEFAULT[3:0],
+                                          LOCK_THRESHOLD_DEFAULT};
+
+  // ---------------------------------------------------------------------------
+  // Clocks and reset pins
+  // ---------------------------------------------------------------------------
+  logic clk        = 1'b0;
+  logic ring_clk   = 1'b0;
+  logic rst_n      = 1'b1;
+  logic ring_rst_n = 1'b1;
+  real  clk_rise   = 0.0;
+  real  ring_rise  = 0.0;
+  real  ring_start;
+
+  // The two halves differ by 1 ps so that the period is exactly 7.147 ns at
+  // the 1 ps resolution, and the phase against ring_clk is predictable.
+  initial begin
+    forever begin
+      #(CLK_LOW);
+      clk      = 1'b1;
+      clk_rise = $realtime;
+      #(CLK_HIGH);
+      clk = 1'b0;
+    end
+  end
+
+  initial begin
+    ring_start = 1.0 + real'($urandom_range(38999)) / 1000.0;
+    #(ring_start);
+    forever begin
+      ring_clk  = 1'b1;
+      ring_rise = $realtime;
+      #(RING_PERIOD / 2.0);
+      ring_clk = 1'b0;
+      #(RING_PERIOD / 2.0);
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Design under test
+  // ---------------------------------------------------------------------------
+  logic        core_rst_n;
+  logic        ring_sync_rst_n;
+  logic        reg_write   = 1'b0;
+  logic [6:0]  reg_address = ID;
+  logic [15:0] reg_wdata   = '0;
+  logic [15:0] reg_rdata;
+  logic [32:0] bundle_data;
+  logic        bundle_req;
+  logic        bundle_ack;
+  logic [17:0] status_data;
+  logic        status_req;
+  logic        status_ack;
+  logic        core_ready;
+  logic        regs_valid;
+  logic        ffe_adapt;
+  logic        dfe_adapt;
+  logic        dd_adapt;
+  logic [4:0]  ffe_step;
+  logic [4:0]  ffe_leak;
+  logic [3:0]  dfe_step;
+  logic [15:0] lock_threshold;
+  logic [15:0] core_mse;
+  logic        core_lock;
+  logic        core_send;
+
+  reset_sync u_core_reset (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .scan_mode  (1'b0),
+    .sync_rst_n (core_rst_n)
+  );
+
+  reset_sync u_ring_reset (
+    .clk        (ring_clk),
+    .rst_n      (ring_rst_n),
+    .scan_mode  (1'b0),
+    .sync_rst_n (ring_sync_rst_n)
+  );
+
+  ring_regs u_regs (
+    .ring_clk    (ring_clk),
+    .ring_rst_n  (ring_sync_rst_n),
+    .reg_write   (reg_write),
+    .reg_address (reg_address),
+    .reg_wdata   (reg_wdata),
+    .reg_rdata   (reg_rdata),
+    .bundle_data (bundle_data),
+    .bundle_req  (bundle_req),
+    .bundle_ack  (bundle_ack),
+    .status_data (status_data),
+    .status_req  (status_req),
+    .status_ack  (status_ack),
+    .core_ready  (core_ready)
+  );
+
+  register_receiver u_receiver (
+    .clk            (clk),
+    .rst_n          (core_rst_n),
+    .bundle_data    (bundle_data),
+    .bundle_req     (bundle_req),
+    .bundle_ack     (bundle_ack),
+    .core_ready     (core_ready),
+    .regs_valid     (regs_valid),
+    .ffe_adapt      (ffe_adapt),
+    .dfe_adapt      (dfe_adapt),
+    .dd_adapt       (dd_adapt),
+    .ffe_step       (ffe_step),
+    .ffe_leak       (ffe_leak),
+    .dfe_step       (dfe_step),
+    .lock_threshold (lock_threshold)
+  );
+
+  status_sender u_sender (
+    .clk         (clk),
+    .rst_n       (core_rst_n),
+    .send        (core_send),
+    .mse         (core_mse),
+    .lock        (core_lock),
+    .beat_error  (1'b0),
+    .status_data (status_data),
+    .status_req  (status_req),
+    .status_ack  (status_ack)
+  );
+
+  wire [32:0] core_word = {dd_adapt, dfe_adapt, ffe_adapt, ffe_leak, ffe_step, dfe_step,
+                           lock_threshold};
+
+  // ---------------------------------------------------------------------------
+  // Status source
+  // ---------------------------------------------------------------------------
+  // Stands in for lock_monitor, whose mse and lock outputs are cleared by a
+  // core reset like the rest of the datapath.
+  logic [15:0] next_mse  = '0;
+  logic        next_lock = 1'b0;
+  logic        next_send = 1'b0;
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      core_mse  <= '0;
+      core_lock <= 1'b0;
+      core_send <= 1'b0;
+    end else begin
+      core_send <= next_send;
+      if (next_send) begin
+        core_mse  <= next_mse;
+        core_lock <= next_lock;
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Results
+  // ---------------------------------------------------------------------------
+  string test_name;
+  string point_name;
+  string first_failure;
+  int    points;
+  int    failing_points;
+  int    point_errors;
+  int    samples;
+  int    point_samples;
+  int    failed_tests = 0;
+  real   latest_arrival;
+
+  task automatic fail(input string message);
+    point_errors++;
+    if (point_errors == 1) begin
+      failing_points++;
+      if (failing_points <= 20) begin
+        $display("ERROR %s %s at %0.3f ns: %s", test_name, point_name, $realtime, message);
+      end
+      if (failing_points == 1) begin
+        first_failure = $sformatf("%s: %s", point_name, message);
+      end
+    end
+  endtask
+
+  task automatic begin_test(input string name);
+    test_name      = name;
+    first_failure  = "";
+    points         = 0;
+    failing_points = 0;
+    samples        = 0;
+    latest_arrival = 0.0;
+  endtask
+
+  task automatic begin_point(input real offset, input int bin);
+    point_name    = $sformatf("offset %0.2f ns bin %0d", offset, bin);
+    point_errors  = 0;
+    point_samples = 0;
+    points++;
+  endtask
+
+  task automatic end_test(input int expected_points);
+    if (points != expected_points) begin
+      point_name   = "sweep";
+      point_errors = 0;
+      fail($sformatf("ran %0d points of %0d", points, expected_points));
+    end
+    if (failing_points == 0) begin
+      $display("SUMMARY %s PASS, %0d points, %0d reset cycles checked, latest arrival %0.1f ns",
+               test_name, points, samples, latest_arrival);
+    end else begin
+      failed_tests++;
+      $display("SUMMARY %s FAIL, %0d of %0d points failed, first at %s", test_name,
+               failing_points, points, first_failure);
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Phase helpers
+  // ---------------------------------------------------------------------------
+  function automatic real wrap(input real value, input real period);
+    return value - period * $floor(value / period);
+  endfunction
+
+  function automatic int phase_bin(input real phase, input real period);
+    int bin;
+    bin = int'($floor(phase * real'(PHASE_BINS) / period));
+    return (bin >= PHASE_BINS) ? PHASE_BINS - 1 : bin;
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Register model
+  // ---------------------------------------------------------------------------
+  logic [15:0] control_value;
+  logic [15:0] ffe_value;
+  logic [15:0] dfe_value;
+  logic [15:0] threshold_value;
+
+  task automatic model_defaults();
+    control_value   = CONTROL_DEFAULT & 16'h0007;
+    ffe_value       = FFE_STEP_DEFAULT & 16'h1F1F;
+    dfe_value       = DFE_STEP_DEFAULT & 16'h000F;
+    threshold_value = LOCK_THRESHOLD_DEFAULT;
+  endtask
+
+  function automatic logic [32:0] model_word();
+    return {control_value[2:0], ffe_value[12:8], ffe_value[4:0], dfe_value[3:0],
+            threshold_value};
+  endfunction
+
+  function automatic string describe(input logic [32:0] word, input logic [32:0] last);
+    if (word === last)         return "last word sent";
+    if (word === DEFAULT_WORD) return "defaults";
+    return "mixture";
+  endfunction
+
+  // Every field differs from its default and from the value it replaces, so
+  // that a stale, reset or torn copy cannot match by chance.
+  function automatic logic [15:0] new_value(input logic [6:0] address);
+    logic [15:0] value;
+    logic [4:0]  step;
+    logic [4:0]  leak;
+    case (address)
+      CONTROL: begin
+        do value = 16'($urandom_range(6)); while (value[2:0] == control_value[2:0]);
+      end
+      FFE_STEP: begin
+        do step = 5'($urandom_range(31, 1)); while (step == ffe_value[4:0]);
+        do leak = 5'($urandom_range(31)); while (leak == FFE_STEP_DEFAULT[12:8]
+                                                 || leak == ffe_value[12:8]);
+        value = {3'd0, leak, 3'd0, step};
+      end
+      DFE_STEP: begin
+        do value = 16'($urandom_range(15)); while (value == DFE_STEP_DEFAULT[15:0]
+                                                   || value == dfe_value);
+      end
+      default: begin
+        do value = 16'($urandom); while (value == LOCK_THRESHOLD_DEFAULT
+                                         || value == threshold_value);
+      end
+    endcase
+    return value;
+  endfunction
+
+  task automatic model_write(input logic [6:0] address, input logic [15:0] value);
+    case (address)
+      CONTROL:  control_value = value & 16'h0007;
+      FFE_STEP: ffe_value     = value & 16'h1F1F;
+      DFE_STEP: dfe_value     = value & 16'h000F;
+      default:  threshold_value = value;
+    endcase
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Ring port access
+  // ---------------------------------------------------------------------------
+  // Drive one write per cycle, with the address on an RW register. Gaps of up
+  // to two idle cycles vary how the writes coalesce into transfers.
+  task automatic write_registers(input int count);
+    logic [6:0]  address;
+    logic [15:0] value;
+    int          first;
+    first = $urandom_range(3);
+    @(negedge ring_clk);
+    for (int index = 0; index < count; index++) begin
+      address = 7'(1 + (first + index) % 4);
+      value   = new_value(address);
+      model_write(address, value);
+      reg_write   = 1'b1;
+      reg_address = address;
+      reg_wdata   = value;
+      @(negedge ring_clk);
+      reg_write   = 1'b0;
+      reg_address = ID;
+      repeat ($urandom_range(2)) @(negedge ring_clk);
+    end
+  endtask
+
+  task automatic read_status(output logic [15:0] mse_value, output logic lock_value,
+                             output logic error_value);
+    reg_address = MSE;
+    #1;
+    mse_value   = reg_rdata;
+    reg_address = STATUS;
+    #1;
+    lock_value  = reg_rdata[0];
+    error_value = reg_rdata[2];
+    reg_address = ID;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Idle detection
+  // ---------------------------------------------------------------------------
+  task automatic wait_bundle_idle();
+    int   quiet;
+    int   cycles;
+    logic previous;
+    quiet    = 0;
+    cycles   = 0;
+    previous = bundle_req;
+    while (quiet < 8) begin
+      @(posedge ring_clk);
+      cycles++;
+      quiet    = (bundle_req === bundle_ack && bundle_req === previous) ? quiet + 1 : 0;
+      previous = bundle_req;
+      if (cycles > 200) begin
+        fail("bundle crossing never went idle");
+        return;
+      end
+    end
+  endtask
+
+  task automatic wait_status_idle();
+    int   quiet;
+    int   cycles;
+    logic previous;
+    quiet    = 0;
+    cycles   = 0;
+    previous = status_req;
+    while (quiet < 4) begin
+      @(posedge ring_clk);
+      cycles++;
+      quiet    = (status_req === status_ack && status_req === previous) ? quiet + 1 : 0;
+      previous = status_req;
+      if (cycles > 200) begin
+        fail("status crossing never went idle");
+        return;
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Core copy during and after a ring reset
+  // ---------------------------------------------------------------------------
+  task automatic check_core_copy(input logic [32:0] last_word, input real release_time);
+    bit  arrived;
+    real arrival;
+    arrived = 1'b0;
+    while ($realtime < release_time + TAIL) begin
+      @(negedge clk);
+      if ($realtime < release_time) begin
+        samples++;
+        point_samples++;
+        if (!regs_valid) begin
+          fail("regs_valid 0 during ring reset");
+        end else if (core_word !== last_word) begin
+          fail($sformatf("core word 0x%09h (%s) during ring reset, expected 0x%09h (last word sent)",
+                         core_word, describe(core_word, last_word), last_word));
+        end
+      end else if (regs_valid && core_word === DEFAULT_WORD) begin
+        if (!arrived) begin
+          arrived = 1'b1;
+          arrival = $realtime - release_time;
+          if (arrival > latest_arrival) latest_arrival = arrival;
+          if (arrival > BUNDLE_ARRIVAL + CLK_PERIOD / 2.0) begin
+            fail($sformatf("defaults reached the core %0.1f ns after ring_rst_n rose", arrival));
+          end
+        end
+      end else if (arrived || !regs_valid || core_word !== last_word) begin
+        fail($sformatf("core word 0x%09h (%s) regs_valid %0d after release, expected the last word sent 0x%09h then the defaults",
+                       core_word, describe(core_word, last_word), regs_valid, last_word));
+      end
+    end
+    if (!arrived) begin
+      fail($sformatf("defaults never reached the core, core word 0x%09h (%s)",
+                     core_word, describe(core_word, last_word)));
+    end
+    if (point_samples == 0) begin
+      fail("no clk cycle checked during the reset");
+    end
+  endtask
+
+  task automatic ring_reset_point(input real offset, input int bin, input logic target);
+    logic [32:0] last_word;
+    real         hold;
+    real         release_time;
+    bit          found;
+
+    begin_point(offset, bin);
+
+    // Load distinct values and set the request parity
+    write_registers(4);
+    wait_bundle_idle();
+    if (bundle_req !== target) begin
+      write_registers(1);
+      wait_bundle_idle();
+    end
+    last_word = model_word();
+    if (bundle_req !== target) begin
+      fail($sformatf("bundle_req %0d before the reset, wanted %0d", bundle_req, target));
+    end
+    if (!regs_valid || core_word !== last_word) begin
+      fail($sformatf("core word 0x%09h before the reset, expected 0x%09h", core_word, last_word));
+    end
+
+    // Assert at the offset after a ring edge, in the wanted clk phase bin
+    found = 1'b0;
+    for (int edge_count = 0; edge_count < SEARCH_MAX && !found; edge_count++) begin
+      @(posedge ring_clk);
+      found = phase_bin(wrap($realtime + offset - clk_rise, CLK_PERIOD), CLK_PERIOD) == bin;
+    end
+    if (!found) begin
+      fail("clk phase bin never reached");
+    end
+    #(offset);
+    ring_rst_n = 1'b0;
+
+    // A release within 0.2 ns of a ring edge is moved by 1 ns, because a
+    // coincident release may take one more edge and the arrival bound is exact.
+    hold = RING_HOLD + real'($urandom_range(39999)) / 1000.0;
+    release_time = $realtime + hold;
+    if (wrap(release_time - ring_rise + 0.2, RING_PERIOD) < 0.4) begin
+      hold         += 1.0;
+      release_time += 1.0;
+    end
+
+    fork
+      begin
+        #(hold);
+        ring_rst_n = 1'b1;
+      end
+      check_core_copy(last_word, release_time);
+    join
+
+    model_defaults();
+  endtask
+
+  task automatic run_ring_reset_test(input string name, input logic target);
+    int offsets;
+    offsets = int'(RING_PERIOD / RING_STEP);
+    begin_test(name);
+    for (int step = 0; step < offsets; step++) begin
+      for (int bin = 0; bin < PHASE_BINS; bin++) begin
+        ring_reset_point(real'(step) * RING_STEP, bin, target);
+      end
+    end
+    end_test(offsets * PHASE_BINS);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Ring status during and after a core reset
+  // ---------------------------------------------------------------------------
+  logic [15:0] last_mse  = '0;
+  logic        last_lock = 1'b0;
+
+  task automatic send_status();
+    logic [15:0] value;
+    logic        lock;
+    do value = 16'($urandom_range(16'h7FFF, 1)); while (value == last_mse);
+    lock = 1'($urandom_range(1));
+    @(negedge clk);
+    next_mse  = value;
+    next_lock = lock;
+    next_send = 1'b1;
+    @(negedge clk);
+    next_send = 1'b0;
+    last_mse  = value;
+    last_lock = lock;
+    wait_status_idle();
+  endtask
+
+  task automatic check_ring_status(input real release_time);
+    logic [15:0] mse_seen;
+    logic        lock_seen;
+    logic        error_seen;
+    bit          arrived;
+    real         sample_time;
+    real         arrival;
+    arrived = 1'b0;
+    while ($realtime < release_time + TAIL) begin
+      @(negedge ring_clk);
+      sample_time = $realtime;
+      read_status(mse_seen, lock_seen, error_seen);
+      if (error_seen !== 1'b0) begin
+        fail("STATUS.beat_error set, no beat error was sent");
+      end
+      if (sample_time < release_time) begin
+        samples++;
+        point_samples++;
+        if (mse_seen !== last_mse || lock_seen !== last_lock) begin
+          fail($sformatf("ring MSE 0x%04h lock %0d during core reset, expected MSE 0x%04h lock %0d (last word sent)",
+                         mse_seen, lock_seen, last_mse, last_lock));
+        end
+      end else if (mse_seen === 16'h0000 && lock_seen === 1'b0) begin
+        if (!arrived) begin
+          arrived = 1'b1;
+          arrival = sample_time - RING_PERIOD / 2.0 - release_time;
+          if (arrival > latest_arrival) latest_arrival = arrival;
+          if (arrival > STATUS_ARRIVAL) begin
+            fail($sformatf("reset status word reached the ring %0.1f ns after rst_n rose",
+                           arrival));
+          end
+        end
+      end else if (arrived || mse_seen !== last_mse || lock_seen !== last_lock) begin
+        fail($sformatf("ring MSE 0x%04h lock %0d after release, expected MSE 0x%04h lock %0d then 0",
+                       mse_seen, lock_seen, last_mse, last_lock));
+      end
+    end
+    if (!arrived) begin
+      fail($sformatf("reset status word never reached the ring, MSE 0x%04h lock %0d",
+                     mse_seen, lock_seen));
+    end
+    if (point_samples == 0) begin
+      fail("no ring_clk cycle checked during the reset");
+    end
+  endtask
+
+  task automatic core_reset_point(input real offset, input int bin, input logic target);
+    logic [15:0] mse_seen;
+    logic        lock_seen;
+    logic        error_seen;
+    real         hold;
+    bit          found;
+
+    begin_point(offset, bin);
+
+    // Send distinct words and set the request parity
+    wait_status_idle();
+    repeat (1 + $urandom_range(2)) send_status();
+    if (status_req !== target) begin
+      send_status();
+    end
+    if (status_req !== target) begin
+      fail($sformatf("status_req %0d before the reset, wanted %0d", status_req, target));
+    end
+    @(negedge ring_clk);
+    read_status(mse_seen, lock_seen, error_seen);
+    if (mse_seen !== last_mse || lock_seen !== last_lock) begin
+      fail($sformatf("ring MSE 0x%04h lock %0d before the reset, expected MSE 0x%04h lock %0d",
+                     mse_seen, lock_seen, last_mse, last_lock));
+    end
+
+    // Assert at the offset after a clk edge, in the wanted ring_clk phase bin
+    found = 1'b0;
+    for (int edge_count = 0; edge_count < SEARCH_MAX && !found; edge_count++) begin
+      @(posedge clk);
+      found = phase_bin(wrap($realtime + offset - ring_rise, RING_PERIOD), RING_PERIOD) == bin;
+    end
+    if (!found) begin
+      fail("ring_clk phase bin never reached");
+    end
+    #(offset);
+    rst_n = 1'b0;
+    hold  = CORE_HOLD + real'($urandom_range(39999)) / 1000.0;
+
+    fork
+      begin
+        #(hold);
+        rst_n = 1'b1;
+      end
+      check_ring_status($realtime + hold);
+    join
+
+    last_mse  = '0;
+    last_lock = 1'b0;
+  endtask
+
+  task automatic run_core_reset_test(input string name, input logic target);
+    int offsets;
+    offsets = int'($floor(CLK_PERIOD / CORE_STEP)) + 1;
+    begin_test(name);
+    for (int step = 0; step < offsets; step++) begin
+      for (int bin = 0; bin < PHASE_BINS; bin++) begin
+        core_reset_point(real'(step) * CORE_STEP, bin, target);
+      end
+    end
+    end_test(offsets * PHASE_BINS);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Sequence
+  // ---------------------------------------------------------------------------
+  initial begin
+    model_defaults();
+    $display("ring_clk starts at %0.3f ns", ring_start);
+
+    #1;
+    rst_n      = 1'b0;
+    ring_rst_n = 1'b0;
+    #400;
+    rst_n      = 1'b1;
+    ring_rst_n = 1'b1;
+    #1000;
+
+    run_ring_reset_test("ring_reset_odd", 1'b1);
+    run_ring_reset_test("ring_reset_even", 1'b0);
+    run_core_reset_test("core_reset_odd", 1'b1);
+    run_core_reset_test("core_reset_even", 1'b0);
+
+    if (failed_tests == 0) begin
+      $display("CROSSINGS PASS");
+    end else begin
+      $display("CROSSINGS FAIL, %0d tests failed", failed_tests);
+    end
+    $finish;
+  end
+
+  // Watchdog
+  initial begin
+    #50ms;
+    $display("ERROR watchdog expired in %s", test_name);
+    $display("CROSSINGS FAIL, watchdog");
+    $finish;
+  end
+
+endmodule
