diff -ruN a/rtl/cir_clamp_detect.sv b/rtl/cir_clamp_detect.sv
--- a/rtl/cir_clamp_detect.sv
+++ b/rtl/cir_clamp_detect.sv
@@ -0,0 +1,16 @@
+// Clamp detect of one sum
+//
+// Synthesis keeps the module whole, so that each detect stays beside the eight
+// registers that it reads.
+
+(* keep_hierarchy *)
+module cir_clamp_detect (
+  input  logic [7:0] top,
+  input  logic [6:0] tested,
+  output logic       clamped
+);
+
+  // Look for a tested bit that differs from the sign
+  assign clamped = top[7] ? |(~top[6:0] & tested) : |(top[6:0] & tested);
+
+endmodule
diff -ruN a/rtl/cir_control.sv b/rtl/cir_control.sv
--- a/rtl/cir_control.sv
+++ b/rtl/cir_control.sv
@@ -47,6 +47,7 @@
   state_t state_next;
   logic frame_load;
   logic in_frame;
+  logic found_now;
   logic copy_clk;
   logic [9:0] length_clamped;
 
@@ -55,6 +56,10 @@
   assign frame_load = sfd_sync && config_valid && (state != STATE_SWEEP);
   assign in_frame = (state == STATE_ACCUMULATE) || (state == STATE_DRAIN) || (state == STATE_WAIT);
 
+  // sfd_found starts the sweep at the edge that samples it in wait, or at the end
+  // of the drain, as one recorded before does.
+  assign found_now = found_recorded || sfd_found;
+
   // next state without a start
   always_comb begin
     state_run = state;
@@ -65,14 +70,14 @@
         end
       end
       STATE_DRAIN: begin
-        if (drain_done && found_recorded) begin
+        if (drain_done && found_now) begin
           state_run = STATE_SWEEP;
         end else if (drain_done) begin
           state_run = STATE_WAIT;
         end
       end
       STATE_WAIT: begin
-        if (found_recorded) begin
+        if (found_now) begin
           state_run = STATE_SWEEP;
         end
       end
diff -ruN a/rtl/cir_correlator.sv b/rtl/cir_correlator.sv
--- a/rtl/cir_correlator.sv
+++ b/rtl/cir_correlator.sv
@@ -27,7 +27,9 @@
   input  logic                 peak_final,
   input  logic [6:0]           peak_word,
   output logic                 capture,
-  output logic [7:0][31:0]     capture_word
+  output logic [7:0][31:0]     capture_word,
+
+  output logic                 results_saturated
 );
 
   localparam int PASSES = (CODE_LENGTH + LAG_ROWS - 1) / LAG_ROWS;
@@ -75,6 +77,8 @@
   logic [2:0] select_shift;
   logic [7:0][22:0] select_sum_i;
   logic [7:0][22:0] select_sum_q;
+  logic [7:0][7:0] select_top_i;
+  logic [7:0][7:0] select_top_q;
   logic [7:0][31:0] out_lanes;
   logic [2:0] out_source;
   logic [7:0][31:0] out_banks;
@@ -310,6 +314,24 @@
     assign out_lanes[lane] = {saturate(select_sum_q[lane], select_shift), saturate(select_sum_i[lane], select_shift)};
   end
 
+  // Flag a clamp of any lag that the sweep writes, for the status word. The
+  // flag reads the top bits of the selected sums, which the saturation reads.
+  for (genvar lane = 0; lane < 8; lane++) begin : g_top
+    assign select_top_i[lane] = select_sum_i[lane][22:15];
+    assign select_top_q[lane] = select_sum_q[lane][22:15];
+  end
+
+  cir_saturation_flag u_saturation (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .clear     (frame_start),
+    .write     (select_write),
+    .shift     (select_shift),
+    .sum_i_top (select_top_i),
+    .sum_q_top (select_top_q),
+    .saturated (results_saturated)
+  );
+
   // permute lanes to banks, lane i of word q goes to bank (i + q) mod 8
   always_comb begin
     for (int bank = 0; bank < 8; bank++) begin
diff -ruN a/rtl/cir_ring.sv b/rtl/cir_ring.sv
--- a/rtl/cir_ring.sv
+++ b/rtl/cir_ring.sv
@@ -26,6 +26,7 @@
   logic need_sync;
   logic hold_valid;
   logic pending;
+  logic load_seen;
   logic load_accept;
   logic refetch;
 
@@ -63,8 +64,10 @@
     .q     (need_sync)
   );
 
+  // The ring takes no load while it is in reset, the hold register included
+  assign load_seen = ring_load && ring_rst_n;
   assign pending = request || acknowledge_sync;
-  assign load_accept = ring_load && !pending;
+  assign load_accept = load_seen && !pending;
   assign refetch = need_sync && hold_valid && !pending;
 
   // hold register, no reset
@@ -98,7 +101,7 @@
 
       if (load_accept) begin
         load_refused <= 1'b0;
-      end else if (ring_load) begin
+      end else if (load_seen) begin
         load_refused <= 1'b1;
       end
     end
diff -ruN a/rtl/cir_saturation_flag.sv b/rtl/cir_saturation_flag.sv
--- a/rtl/cir_saturation_flag.sv
+++ b/rtl/cir_saturation_flag.sv
@@ -0,0 +1,59 @@
+// Results-saturated flag
+//
+// Set when the shift and saturation of the write-out clamped the I or Q sum of
+// a lag that the sweep writes, and cleared at an accepted start. A sum clamps
+// when bits [22:15 + shift] of the selected sum are not all equal, which is the
+// test of the saturation itself. The register sits on the ungated clock, since
+// it changes both at a write and at a start. Synthesis keeps the module whole,
+// so that its cells are the flag's own, apart from the saturation's.
+
+(* keep_hierarchy *)
+module cir_saturation_flag (
+  input  logic             clk,
+  input  logic             rst_n,
+
+  input  logic             clear,
+  input  logic             write,
+  input  logic [2:0]       shift,
+  input  logic [7:0][7:0]  sum_i_top,
+  input  logic [7:0][7:0]  sum_q_top,
+
+  output logic             saturated
+);
+
+  logic [6:0] tested;
+  logic [15:0] clamped;
+
+  // Mark the bits above bit 15 that the shift keeps in the result
+  always_comb begin
+    for (int bit_index = 0; bit_index < 7; bit_index++) begin
+      tested[bit_index] = (3'(bit_index) >= shift);
+    end
+  end
+
+  // Detect a clamp of each of the sixteen sums of the selected word
+  for (genvar lane = 0; lane < 8; lane++) begin : g_detect
+    cir_clamp_detect u_sum_i (
+      .top     (sum_i_top[lane]),
+      .tested  (tested),
+      .clamped (clamped[2 * lane])
+    );
+
+    cir_clamp_detect u_sum_q (
+      .top     (sum_q_top[lane]),
+      .tested  (tested),
+      .clamped (clamped[2 * lane + 1])
+    );
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated <= 1'b0;
+    end else if (clear) begin
+      saturated <= 1'b0;
+    end else if (write && (clamped != 16'd0)) begin
+      saturated <= 1'b1;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/nakara_cir.sv b/rtl/nakara_cir.sv
--- a/rtl/nakara_cir.sv
+++ b/rtl/nakara_cir.sv
@@ -79,6 +79,7 @@
   logic correlator_wr_last;
   logic capture;
   logic [7:0][31:0] capture_word;
+  logic results_saturated;
 
   logic result_rd_en;
   logic [7:0] result_rd_addr;
@@ -318,7 +319,8 @@
     .peak_final   (peak_final),
     .peak_word    (peak_lag[9:3]),
     .capture      (capture),
-    .capture_word (capture_word)
+    .capture_word (capture_word),
+    .results_saturated (results_saturated)
   );
 
   cir_peak u_peak (
@@ -354,6 +356,7 @@
     status_word[161] = dropped_frame;
     status_word[162] = load_refused;
     status_word[163] = res_done;
+    status_word[164] = res_done && results_saturated;
   end
 
   // result port
