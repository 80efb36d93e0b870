diff --git a/rtl/tdmr.sv b/rtl/tdmr.sv
index 40df533..d95549c 100644
--- a/rtl/tdmr.sv
+++ b/rtl/tdmr.sv
@@ -158,6 +158,7 @@ module tdmr #(
         .clk                 (clk),
         .rst_n               (core_rst_n),
         .scan_en             (scan_en),
+        .test_mode           (test_mode),
         .symbol_valid        (symbol_valid),
         .symbol_i            (symbol_i),
         .symbol_q            (symbol_q),
diff --git a/rtl/tdmr_acquisition.sv b/rtl/tdmr_acquisition.sv
index 8c3055a..44457fe 100644
--- a/rtl/tdmr_acquisition.sv
+++ b/rtl/tdmr_acquisition.sv
@@ -5,6 +5,7 @@ module tdmr_acquisition #(
     input  logic         clk,
     input  logic         rst_n,
     input  logic         scan_en,
+    input  logic         test_mode,
     input  logic         symbol_valid,
     input  logic [9:0]   symbol_i,
     input  logic [9:0]   symbol_q,
@@ -120,6 +121,7 @@ module tdmr_acquisition #(
         .clk            (clk),
         .rst_n          (rst_n),
         .scan_en        (scan_en),
+        .test_mode      (test_mode),
         .carrier_valid  (carrier_valid),
         .carrier_i      (carrier_i),
         .carrier_q      (carrier_q),
diff --git a/rtl/tdmr_correlator.sv b/rtl/tdmr_correlator.sv
index 6c53226..1b774ff 100644
--- a/rtl/tdmr_correlator.sv
+++ b/rtl/tdmr_correlator.sv
@@ -10,6 +10,7 @@ module tdmr_correlator #(
     input  logic         clk,
     input  logic         rst_n,
     input  logic         scan_en,
+    input  logic         test_mode,
     input  logic         carrier_valid,
     input  logic [9:0]   carrier_i,
     input  logic [9:0]   carrier_q,
@@ -184,15 +185,31 @@ module tdmr_correlator #(
     // We switch the bin clocks only between symbols, because a bin stopped in the
     // middle of a turn would leave its banks out of order.
     logic bins_running;
+    logic bins_running_next;
+
+    assign bins_running_next = (!carrier_valid && !derotate && !insert && !stepping && !finish) ? searching : bins_running;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             bins_running <= 1'b0;
-        end else if (!carrier_valid && !derotate && !insert && !stepping && !finish) begin
-            bins_running <= searching;
+        end else begin
+            bins_running <= bins_running_next;
         end
     end
 
+    // Search start
+    // The gated bins also get the edge on which bins_running sets, an idle
+    // cycle in which their phase clears. Every bin's phasor is reset in the
+    // cycle after a search starts, so the search's first symbol enters each
+    // delay line as zero. Every search starts that way, so the phasors need
+    // no core reset, and without one synthesis builds the derotators as it
+    // did in release 1.1. Test mode holds the reset off.
+    logic bins_gate_enable;
+    logic phasor_rst_n;
+
+    assign bins_gate_enable = bins_running || bins_running_next;
+    assign phasor_rst_n = !(clear_peak && !test_mode);
+
     // Bins
     logic [11:0] bin_metric [CORR_BINS];
     logic [11:0] bin_re [CORR_BINS];
@@ -206,7 +223,7 @@ module tdmr_correlator #(
         end else begin : gen_gated
             tdmr_clock_gate u_gate (
                 .clk        (clk),
-                .enable     (bins_running),
+                .enable     (bins_gate_enable),
                 .test_enable(scan_en),
                 .gated_clk  (bin_clock)
             );
@@ -217,6 +234,7 @@ module tdmr_correlator #(
         ) u_bin (
             .clk           (bin_clock),
             .rst_n         (rst_n),
+            .phasor_rst_n  (phasor_rst_n),
             .scan_en       (scan_en),
             .derotate      (derotate),
             .carrier_i     (symbol_i),
diff --git a/rtl/tdmr_correlator_bin.sv b/rtl/tdmr_correlator_bin.sv
index 27e99ba..e5c2eba 100644
--- a/rtl/tdmr_correlator_bin.sv
+++ b/rtl/tdmr_correlator_bin.sv
@@ -8,6 +8,7 @@ module tdmr_correlator_bin #(
 ) (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        phasor_rst_n,
     input  logic        scan_en,
     input  logic        derotate,
     input  logic [9:0]  carrier_i,
@@ -154,11 +155,19 @@ module tdmr_correlator_bin #(
             table_index <= angle[8] ? 9'd256 - 9'(angle[7:0]) : 9'(angle[7:0]);
             table_negative <= angle[9];
         end
-        if (first_step) begin
-            bin_sin <= table_value;
-        end
-        if (second_step) begin
-            bin_cos <= table_value;
+    end
+
+    always_ff @(posedge symbol_clock or negedge phasor_rst_n) begin
+        if (!phasor_rst_n) begin
+            bin_sin <= '0;
+            bin_cos <= '0;
+        end else begin
+            if (first_step) begin
+                bin_sin <= table_value;
+            end
+            if (second_step) begin
+                bin_cos <= table_value;
+            end
         end
     end
 
