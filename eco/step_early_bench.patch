--- a/tests/unit/fft_engine/tb_fft_engine.sv
+++ b/tests/unit/fft_engine/tb_fft_engine.sv
@@ -9,7 +9,7 @@
 
   logic               clk = 1'b0;
   logic               rst_n = 1'b1;
-  logic               step = 1'b0;
+  logic               step_early = 1'b0;
   logic               in_first = 1'b0;
   logic               in_inverse = 1'b0;
   logic [7:0]         in_scale = '0;
@@ -38,7 +38,7 @@
     .clk           (clk),
     .rst_n         (rst_n),
     .scan_en       (1'b0),
-    .step          (step),
+    .step_early    (step_early),
     .in_first      (in_first),
     .in_inverse    (in_inverse),
     .in_scale      (in_scale),
@@ -82,7 +82,9 @@
   // Stimulus and check
   // ---------------------------------------------------------------------------
   // Each line is one clock cycle. Outputs are compared at the falling edge,
-  // before the inputs of the same cycle are applied.
+  // before the inputs of the same cycle are applied. The engine registers
+  // step_early at the rising edge, so it is driven from the next line, which
+  // is read one cycle ahead.
   initial begin
     string       path;
     int          file;
@@ -91,7 +93,8 @@
     int          checks;
     int          errors;
     int          cycle;
-    logic        line_step;
+    int          next_fields;
+    logic        next_step;
     logic        line_first;
     logic        line_inverse;
     logic [7:0]  line_scale;
@@ -100,6 +103,14 @@
     logic        line_check;
     logic [15:0] expect_re;
     logic [15:0] expect_im;
+    logic        next_first;
+    logic        next_inverse;
+    logic [7:0]  next_scale;
+    logic [15:0] next_re;
+    logic [15:0] next_im;
+    logic        next_check;
+    logic [15:0] next_expect_re;
+    logic [15:0] next_expect_im;
 
     if (!$value$plusargs("stimulus=%s", path)) begin
       $fatal(1, "FFT ENGINE FAIL: no +stimulus= file");
@@ -116,22 +127,33 @@
     errors = 0;
     cycle  = 0;
 
+    next_fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h\n", next_step, next_first, next_inverse,
+                          next_scale, next_re, next_im, next_check, next_expect_re, next_expect_im);
+
     // reset needs a falling edge because the engine clock is gated off
     @(negedge clk);
     rst_n = 1'b0;
     repeat (4) @(negedge clk);
-    rst_n = 1'b1;
+    rst_n      = 1'b1;
+    step_early = (next_fields == 9) ? next_step : 1'b0;
 
     forever begin
       @(negedge clk);
-      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h\n", line_step, line_first, line_inverse,
-                       line_scale, line_re, line_im, line_check, expect_re, expect_im);
+      fields = next_fields;
       if (fields == -1) begin
         break;
       end
       if (fields != 9) begin
         $fatal(1, "FFT ENGINE FAIL: unparsed stimulus line at cycle %0d", cycle);
       end
+      line_first   = next_first;
+      line_inverse = next_inverse;
+      line_scale   = next_scale;
+      line_re      = next_re;
+      line_im      = next_im;
+      line_check   = next_check;
+      expect_re    = next_expect_re;
+      expect_im    = next_expect_im;
 
       if (line_check) begin
         checks++;
@@ -144,7 +166,10 @@
         end
       end
 
-      step       = line_step;
+      next_fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h\n", next_step, next_first, next_inverse,
+                            next_scale, next_re, next_im, next_check, next_expect_re, next_expect_im);
+
+      step_early = (next_fields == 9) ? next_step : 1'b0;
       in_first   = line_first;
       in_inverse = line_inverse;
       in_scale   = line_scale;
--- a/tests/unit/sequencer/sequencer_tb.sv
+++ b/tests/unit/sequencer/sequencer_tb.sv
@@ -118,7 +118,7 @@
       if (dut.buf_b_enable) begin
         $display("%0d bufb r %0d", cycle, dut.buf_b_addr);
       end
-      if (dut.step) begin
+      if (dut.u_sequencer.step) begin
         $display("%0d %0s", cycle, dut.in_first ? "step first" : "step");
       end
       if (dut.sym_valid) begin
--- a/tests/unit/step_copies/run.sh
+++ b/tests/unit/step_copies/run.sh
@@ -0,0 +1,32 @@
+#!/usr/bin/env bash
+# =============================================================================
+# run.sh
+# Build the top level and check the engine step copies
+# =============================================================================
+set -euo pipefail
+
+here=$(cd "$(dirname "$0")" && pwd)
+root=$(cd "$here/../../.." && pwd)
+build=${STEP_COPIES_UNIT_BUILD:-$root/build/step/unit}
+sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
+mkdir -p "$build"
+
+rtl=$(ls "$root"/rtl/*.sv | grep -v ordos_eq_pkg.sv)
+
+verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
+  -DFUNCTIONAL --top-module step_copies_tb -Mdir "$build/obj" \
+  "$root/rtl/ordos_eq_pkg.sv" $rtl \
+  "$root/tests/models/sg13g2_slgcp_1.v" \
+  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
+  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
+  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
+  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
+  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
+  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
+  "$here/step_copies_tb.sv" > "$build/build.log" 2>&1 || {
+    tail -30 "$build/build.log"
+    exit 1
+  }
+
+"$build/obj/Vstep_copies_tb" | tee "$build/run.log"
+grep -qx "STEP COPIES PASS" "$build/run.log"
--- a/tests/unit/step_copies/step_copies_tb.sv
+++ b/tests/unit/step_copies/step_copies_tb.sv
@@ -0,0 +1,267 @@
+// =============================================================================
+// step_copies_tb.sv
+// Registered engine step copies against the sequencer
+// =============================================================================
+
+`timescale 1ns/1ps
+
+module step_copies_tb;
+
+  import ordos_eq_pkg::*;
+
+  localparam int BEAT_CYCLES  = 13;
+  localparam int BEAT_JITTER  = 5;
+  localparam int RESET_CYCLES = 30;
+  localparam int CYCLE_LIMIT  = 40000;
+
+  logic        clk = 1'b0;
+  logic        ring_clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic        ring_rst_n = 1'b0;
+  logic [23:0] s_axis_tdata = '0;
+  logic [1:0]  s_axis_tuser = '0;
+  logic        s_axis_tvalid = 1'b0;
+  logic [15:0] m_axis_tdata;
+  logic [1:0]  m_axis_tuser;
+  logic        m_axis_tvalid;
+  logic [7:0]  ring_out_data;
+  logic        ring_out_valid;
+  logic [7:0]  scan_out;
+
+  always #3.5735 clk = ~clk;
+  always #20.0 ring_clk = ~ring_clk;
+
+  ordos_eq dut (
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .s_axis_tdata   (s_axis_tdata),
+    .s_axis_tuser   (s_axis_tuser),
+    .s_axis_tvalid  (s_axis_tvalid),
+    .m_axis_tdata   (m_axis_tdata),
+    .m_axis_tuser   (m_axis_tuser),
+    .m_axis_tvalid  (m_axis_tvalid),
+    .ring_clk       (ring_clk),
+    .ring_rst_n     (ring_rst_n),
+    .ring_in_data   (8'd0),
+    .ring_in_valid  (1'b0),
+    .ring_out_data  (ring_out_data),
+    .ring_out_valid (ring_out_valid),
+    .scan_en        (1'b0),
+    .scan_mode      (1'b0),
+    .scan_in        (8'd0),
+    .scan_out       (scan_out)
+  );
+
+  // ---------------------------------------------------------------------------
+  // Beats
+  // ---------------------------------------------------------------------------
+  // One beat every 13 cycles with up to 5 cycles of jitter, counted from each
+  // core reset release, so the T1 stalls move against the period.
+  int beat_index;
+  int beat_due;
+  int core_cycle;
+
+  always @(negedge clk) begin
+    s_axis_tvalid <= 1'b0;
+    if (!dut.core_rst_n) begin
+      beat_index <= 0;
+      beat_due   <= 0;
+      core_cycle <= 0;
+    end else begin
+      if (core_cycle == beat_due) begin
+        s_axis_tvalid <= 1'b1;
+        s_axis_tdata  <= 24'($urandom);
+        beat_index    <= beat_index + 1;
+        beat_due      <= BEAT_CYCLES * (beat_index + 1) + int'($urandom_range(0, BEAT_JITTER));
+      end
+      core_cycle <= core_cycle + 1;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Gated clock edges
+  // ---------------------------------------------------------------------------
+  int pulses = 0;
+
+  always @(posedge dut.u_fft_engine.step_clk) begin
+    pulses = pulses + 1;
+  end
+
+  // ---------------------------------------------------------------------------
+  // Checks, sampled in the middle of every cycle
+  // ---------------------------------------------------------------------------
+  int       cycle = 0;
+  int       errors = 0;
+  int       starts = 0;
+  int       pulses_seen = 0;
+  logic     core_last = 1'b0;
+  logic     step_last = 1'b0;
+  logic     stall_last = 1'b0;
+  logic     any_copy_last = 1'b0;
+  int       since_release = 0;
+  logic [1:0] held_pipe = '0;
+  logic [1:0] held_write_pipe = '0;
+
+  int count_stall_write = 0;
+  int count_stall_wait = 0;
+  int count_resume = 0;
+  int count_reset = 0;
+  int count_reset_traffic = 0;
+  int count_release = 0;
+  int count_first_after = 0;
+  int count_steps = 0;
+
+  task automatic report(input string what);
+    errors++;
+    if (errors <= 20) begin
+      $display("STEP COPIES MISMATCH cycle %0d: %0s (step %0d, gate %0d, delay128 %0d, delay64 %0d, core_rst_n %0d)",
+               cycle, what, dut.u_sequencer.step, dut.u_fft_engine.step_gate_q,
+               dut.u_fft_engine.u_delay128.step_q, dut.u_fft_engine.u_delay64.step_q, dut.core_rst_n);
+    end
+  endtask
+
+  always @(negedge clk) begin
+    logic core;
+    logic step;
+    logic gate_copy;
+    logic copy128;
+    logic copy64;
+    logic held;
+    logic held_write;
+    logic stall;
+    int   new_pulses;
+
+    core      = dut.core_rst_n;
+    step      = dut.u_sequencer.step;
+    gate_copy = dut.u_fft_engine.step_gate_q;
+    copy128   = dut.u_fft_engine.u_delay128.step_q;
+    copy64    = dut.u_fft_engine.u_delay64.step_q;
+
+    // copies
+    if (gate_copy !== step) report("clock gate copy differs from step");
+    if (copy128 !== step) report("delay128 copy differs from step");
+    if (copy64 !== step) report("delay64 copy differs from step");
+    if (!core && (gate_copy !== 1'b0 || copy128 !== 1'b0 || copy64 !== 1'b0)) begin
+      report("copy set while core reset is asserted");
+    end
+
+    // The gated edge that closes a cycle is enabled by that cycle's step.
+    new_pulses  = pulses - pulses_seen;
+    pulses_seen = pulses;
+    if (new_pulses != int'(step_last)) begin
+      report($sformatf("%0d gated clock edges after a cycle with step %0d", new_pulses, step_last));
+    end
+
+    // memory pins as in 1.0
+    if (dut.u_dly128.enable !== step) report("delay128 memory enable differs from step");
+    if (dut.u_dly128.write !== (step & dut.u_fft_engine.u_delay128.write_phase)) begin
+      report("delay128 memory write differs from step & write_phase");
+    end
+    if (dut.u_dly64.enable !== step) report("delay64 memory enable differs from step");
+    if (dut.u_dly64.write !== (step & dut.u_fft_engine.u_delay64.write_phase)) begin
+      report("delay64 memory write differs from step & write_phase");
+    end
+
+    // situations
+    held       = core & dut.u_sequencer.running & (dut.u_sequencer.cycle >= 11'(T1_FIRST_READ))
+               & ~dut.u_sequencer.t1_done & ~dut.u_sequencer.t1_read;
+    held_write = held & dut.u_sequencer.win_write;
+    stall      = core & held_pipe[1];
+
+    if (!core) begin
+      count_reset++;
+      if (core_last && (step_last || any_copy_last)) begin
+        count_reset_traffic++;
+      end
+      since_release = 0;
+    end else begin
+      since_release++;
+      if (since_release == 1) count_release++;
+      if (since_release == 2) count_first_after++;
+      if (stall && held_write_pipe[1]) count_stall_write++;
+      if (stall && !held_write_pipe[1]) count_stall_wait++;
+      if (step && stall_last) count_resume++;
+      if (step) count_steps++;
+      if (dut.u_sequencer.start_now) starts++;
+    end
+
+    held_pipe       = core ? {held_pipe[0], held} : 2'b00;
+    held_write_pipe = core ? {held_write_pipe[0], held_write} : 2'b00;
+    core_last       = core;
+    step_last       = step;
+    stall_last      = stall;
+    any_copy_last   = gate_copy | copy128 | copy64;
+    cycle++;
+  end
+
+  // ---------------------------------------------------------------------------
+  // Sequence: two core resets in traffic
+  // ---------------------------------------------------------------------------
+  task automatic wait_starts(input int count);
+    int target;
+    target = starts + count;
+    while (starts < target) @(negedge clk);
+  endtask
+
+  // The pin falls just after a rising edge, ahead of the mid-cycle sample.
+  task automatic core_reset();
+    @(posedge clk);
+    #1.0;
+    rst_n = 1'b0;
+    repeat (RESET_CYCLES) @(negedge clk);
+    rst_n = 1'b1;
+  endtask
+
+  initial begin
+    repeat (5) @(posedge ring_clk);
+    ring_rst_n = 1'b1;
+    repeat (3) @(posedge clk);
+    rst_n = 1'b1;
+
+    // inside T1 of the third period, between stalls
+    wait_starts(3);
+    do @(negedge clk);
+    while (!(dut.u_sequencer.step && dut.u_sequencer.cycle >= 11'(T1_FIRST_READ + 40)));
+    core_reset();
+
+    // inside T2 of the first period after it
+    wait_starts(1);
+    do @(negedge clk);
+    while (!(dut.u_sequencer.step && dut.u_sequencer.cycle >= 11'(PRODUCT_LEAD + 100)));
+    core_reset();
+
+    // two whole periods after the last release
+    wait_starts(3);
+    @(negedge clk);
+
+    $display("STEP COPIES %0d cycles checked, %0d failed checks", cycle, errors);
+    $display("STEP COPIES situation              cycles");
+    $display("STEP COPIES   T1 stall, input write %6d", count_stall_write);
+    $display("STEP COPIES   T1 stall, beat wait   %6d", count_stall_wait);
+    $display("STEP COPIES   step after a stall    %6d", count_resume);
+    $display("STEP COPIES   core reset asserted   %6d", count_reset);
+    $display("STEP COPIES   reset while stepping  %6d", count_reset_traffic);
+    $display("STEP COPIES   reset release         %6d", count_release);
+    $display("STEP COPIES   first cycle after     %6d", count_first_after);
+    $display("STEP COPIES   steady steps          %6d", count_steps);
+
+    if (count_stall_write == 0 || count_stall_wait == 0 || count_resume == 0 || count_reset == 0
+        || count_reset_traffic == 0 || count_release == 0 || count_first_after == 0 || count_steps == 0) begin
+      $display("STEP COPIES FAIL: a situation was never reached");
+      $fatal(1, "STEP COPIES FAIL");
+    end
+    if (errors != 0) begin
+      $display("STEP COPIES FAIL: %0d failed checks", errors);
+      $fatal(1, "STEP COPIES FAIL");
+    end
+    $display("STEP COPIES PASS");
+    $finish;
+  end
+
+  initial begin
+    repeat (CYCLE_LIMIT) @(negedge clk);
+    $display("STEP COPIES FAIL: time-out after %0d cycles", CYCLE_LIMIT);
+    $fatal(1, "STEP COPIES FAIL");
+  end
+
+endmodule
