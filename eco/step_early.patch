--- a/rtl/fft_delay_sram.sv
+++ b/rtl/fft_delay_sram.sv
@@ -7,8 +7,9 @@
   parameter int DELAY = 128
 ) (
   input  logic        clk,
+  input  logic        mem_clk,
   input  logic        rst_n,
-  input  logic        step,
+  input  logic        step_early,
   input  logic [31:0] data_in,
   output logic [31:0] data_out,
   output logic        mem_enable,
@@ -33,6 +34,7 @@
   logic                 write_phase;
   logic [ADDR_BITS-1:0] write_addr;
   logic [ADDR_BITS-1:0] read_addr;
+  logic                 step_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -46,11 +48,20 @@
     end
   end
 
+  // step of this cycle, registered beside the macro
+  always_ff @(posedge mem_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      step_q <= 1'b0;
+    end else begin
+      step_q <= step_early;
+    end
+  end
+
   // derived rather than counted, so any start state gives the right delay
   assign read_addr = write_addr + ADDR_BITS'(2);
 
-  assign mem_enable = step;
-  assign mem_write  = step & write_phase;
+  assign mem_enable = step_q;
+  assign mem_write  = step_q & write_phase;
   assign mem_addr   = 6'(write_phase ? write_addr : read_addr);
 
   // ---------------------------------------------------------------------------
--- a/rtl/fft_engine.sv
+++ b/rtl/fft_engine.sv
@@ -7,7 +7,7 @@
   input  logic               clk,
   input  logic               rst_n,
   input  logic               scan_en,
-  input  logic               step,
+  input  logic               step_early,
   input  logic               in_first,
   input  logic               in_inverse,
   input  logic [7:0]         in_scale,
@@ -32,12 +32,23 @@
   // ---------------------------------------------------------------------------
   // Every engine register runs on step_clk, so a stall freezes the whole
   // pipeline. The delay memories stay on clk and are enabled only in step
-  // cycles.
+  // cycles. The gate and the memories are clocked ahead of the registers
+  // (the gate by about 2.9 ns), so the step comes a cycle early from the
+  // sequencer and each of them takes it from a register of its own.
+  logic step_gate_q;
   logic step_clk;
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      step_gate_q <= 1'b0;
+    end else begin
+      step_gate_q <= step_early;
+    end
+  end
+
   clock_gate u_clock_gate (
     .clk     (clk),
-    .enable  (step),
+    .enable  (step_gate_q),
     .scan_en (scan_en),
     .gclk    (step_clk)
   );
@@ -157,8 +168,9 @@
     .DELAY (128)
   ) u_delay128 (
     .clk        (step_clk),
+    .mem_clk    (clk),
     .rst_n      (rst_n),
-    .step       (step),
+    .step_early (step_early),
     .data_in    (delay_in[1]),
     .data_out   (delay_out[1]),
     .mem_enable (dly128_enable),
@@ -172,8 +184,9 @@
     .DELAY (64)
   ) u_delay64 (
     .clk        (step_clk),
+    .mem_clk    (clk),
     .rst_n      (rst_n),
-    .step       (step),
+    .step_early (step_early),
     .data_in    (delay_in[2]),
     .data_out   (delay_out[2]),
     .mem_enable (dly64_enable),
--- a/rtl/ordos_eq.sv
+++ b/rtl/ordos_eq.sv
@@ -271,7 +271,7 @@
   // ---------------------------------------------------------------------------
   // Transform engine
   // ---------------------------------------------------------------------------
-  logic               step;
+  logic               step_early;
   logic               in_first;
   logic               in_inverse;
   logic [7:0]         in_scale;
@@ -284,7 +284,7 @@
     .clk           (clk),
     .rst_n         (core_rst_n),
     .scan_en       (scan_en),
-    .step          (step),
+    .step_early    (step_early),
     .in_first      (in_first),
     .in_inverse    (in_inverse),
     .in_scale      (in_scale),
@@ -484,7 +484,7 @@
     .buf_b_enable          (buf_b_enable),
     .buf_b_addr            (buf_b_addr),
     .buf_b_rdata           (buf_b_rdata),
-    .step                  (step),
+    .step_early            (step_early),
     .in_first              (in_first),
     .in_inverse            (in_inverse),
     .in_scale              (in_scale),
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -57,7 +57,7 @@
   input  logic [31:0]        buf_b_rdata,
 
   // transform engine
-  output logic               step,
+  output logic               step_early,
   output logic               in_first,
   output logic               in_inverse,
   output logic [7:0]         in_scale,
@@ -576,6 +576,7 @@
   // ---------------------------------------------------------------------------
   // Transform engine feed
   // ---------------------------------------------------------------------------
+  logic       step;
   logic       t1_step;
   logic [1:0] fixed_pass;
   logic [7:0] fixed_index;
@@ -584,6 +585,18 @@
   assign fixed_pass  = fixed_offset[9:8];
   assign fixed_index = fixed_offset[7:0];
   assign step        = fixed_step | t1_step | filler_step | t4_step | bubble_step;
+
+  // Step of the next cycle, for the registers beside the engine's clock gate
+  // and the delay memories. It is decoded from the present state, so that it
+  // is no deeper than step: each step range moves one count earlier, except
+  // where the period ends or starts in this cycle. A tail step needs
+  // tail_run, because without it the tail count is zero, below the first
+  // filler step.
+  assign step_early = (running & (cycle >= 11'(PRODUCT_LEAD - 1))
+                       & (cycle < 11'(PRODUCT_LEAD + FIXED_STEPS - 1)) & ~period_end)
+                    | t1_step_pipe[0]
+                    | (tail_run & (tail_q >= 10'(FILLER_FIRST - 1)) & (tail_q < 10'(BUBBLE_END - 1)) & ~start_now);
+
   assign in_first    = (fixed_step & (fixed_index == 8'd0)) | (t1_step & t1_first_pipe[1])
                      | (t4_step & (tail == 10'(PRODUCT_LEAD)));
 
