diff -ruN a/rtl/adc_format.sv b/rtl/adc_format.sv
--- a/rtl/adc_format.sv
+++ b/rtl/adc_format.sv
@@ -0,0 +1,30 @@
+// ADC word format correction, taken from ADC_FORMAT at each channelizer restart.
+module adc_format (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        restart,           // pulse: the channelizer refills its delay line
+  input  logic [1:0]  format,            // bit 0 offset binary, bit 1 I and Q swapped
+  input  logic [15:0] word_in,
+  output logic [15:0] word_out           // I in 15:8 and Q in 7:0, two's complement
+);
+
+  // ACTIVE FORMAT
+  // A new format acts only from a restart, because the blocks discarded after it refill the
+  // whole delay line and no bin then mixes two formats.
+  logic [1:0] active;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      active <= '0;
+    end else if (restart) begin
+      active <= format;
+    end
+  end
+
+  // CORRECTION
+  logic [15:0] ordered;
+
+  assign ordered = active[1] ? {word_in[7:0], word_in[15:8]} : word_in;
+  assign word_out = ordered ^ {active[0], 7'd0, active[0], 7'd0};
+
+endmodule
diff -ruN a/rtl/giresun_rx.sv b/rtl/giresun_rx.sv
--- a/rtl/giresun_rx.sv
+++ b/rtl/giresun_rx.sv
@@ -244,6 +244,8 @@
   logic         route_write;
   logic [3:0]   route_bin;
   logic [3:0]   route_data;
+  logic [1:0]   adc_format;
+  logic [15:0]  channel_word;
   logic [63:0]  route_shadow;
   logic [63:0]  route_active;
   logic         commit_request;
@@ -271,6 +273,15 @@
     .word_lost  (word_lost)
   );
 
+  adc_format u_adc_format (
+    .clk      (core_clk_pad),
+    .rst_n    (west_rst_n),
+    .restart  (channelizer_restart),
+    .format   (adc_format),
+    .word_in  (word),
+    .word_out (channel_word)
+  );
+
   channelizer #(
     .TAPS (TAPS)
   ) u_channelizer (
@@ -279,7 +290,7 @@
     .scan_en    (scan_en_pad),
     .restart    (channelizer_restart),
     .word_valid (word_valid),
-    .word       (word),
+    .word       (channel_word),
     .bins_valid (bins_valid),
     .bins_i     (bins_i),
     .bins_q     (bins_q)
@@ -382,6 +393,7 @@
     .route_write        (route_write),
     .route_bin          (route_bin),
     .route_data         (route_data),
+    .adc_format         (adc_format),
     .adc_running        (adc_running),
     .host_running       (host_running),
     .adc_ready          (adc_ready),
diff -ruN a/rtl/registers.sv b/rtl/registers.sv
--- a/rtl/registers.sv
+++ b/rtl/registers.sv
@@ -20,6 +20,7 @@
   output logic             route_write,
   output logic [3:0]       route_bin,
   output logic [3:0]       route_data,
+  output logic [1:0]       adc_format,         // written ADC_FORMAT
 
   // STATUS
   input  logic             adc_running,
@@ -150,6 +151,16 @@
   assign route_bin = access_address[3:0];
   assign route_data = access_data[3:0];
 
+  // ADC FORMAT
+  // The written value reads back at once, and the channelizer takes it at its next restart.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      adc_format <= '0;
+    end else if (access_write && access_address == 7'h1E) begin
+      adc_format <= access_data[1:0];
+    end
+  end
+
   // COUNTERS
   // The 32-bit counts step in two halves to keep the carry out of one cycle. A flag registered
   // beside the low half marks it all ones, so both halves change at the same edge.
@@ -356,6 +367,7 @@
       [6'h14:6'h17]: top_read_value = {7'd0, fifo_level[access_address[1:0]]};
       [6'h18:6'h1B]: top_read_value = fifo_drops[access_address[1:0]];
       6'h1C: top_read_value = trigger_count;
+      6'h1E: top_read_value = {14'd0, adc_format};
       [6'h20:6'h2F]: top_read_value = {12'd0, route_shadow[4 * access_address[3:0] +: 4]};
       [6'h30:6'h3F]: top_read_value = {12'd0, route_active[4 * access_address[3:0] +: 4]};
       default: top_read_value = '0;
