diff -ru a/rtl/accumulator.sv b/rtl/accumulator.sv
--- a/rtl/accumulator.sv
+++ b/rtl/accumulator.sv
@@ -34,7 +34,10 @@
   output logic [63:0]      stream0_data,
   output logic             stream1_valid,
   output logic             stream1_odd,
-  output logic [63:0]      stream1_data
+  output logic [63:0]      stream1_data,
+
+  // output shift of the packet in the streams
+  input  logic [3:0]       round_shift
 );
 
   localparam int LAST_K = 838;
@@ -150,6 +153,9 @@
 
   // Build the banks
   logic [7:0][63:0] read_data;
+  logic [7:0][7:0]  bank_slot;
+  logic [7:0]       stream0_select;
+  logic [7:0]       stream1_select;
 
   for (genvar b = 0; b < 8; b++) begin : g_bank
     bank_unit #(
@@ -164,16 +170,29 @@
       .sample_q       (sample_q),
       .drain_valid    (drain_valid),
       .drain_address  (drain_address),
-      .read_data      (read_data[b])
+      .read_data      (read_data[b]),
+      .slot           (bank_slot[b])
     );
+
+    assign stream0_select[b] = bank_slot[b][4];
+    assign stream1_select[b] = bank_slot[b][7];
   end
 
   // Return the drain words from the bank in slot 4 and slot 7
-  logic [2:0] stream0_bank;
-  logic [2:0] stream1_bank;
+  // Each bank's own slot register selects its word, so that the select is a
+  // register output and the rounding addition behind the multiplexer fits the
+  // core period. A bank is in slot 4 when the phase is 4 above its number.
+  logic [63:0] stream0_word;
+  logic [63:0] stream1_word;
 
-  assign stream0_bank = tdm_phase - 3'd4;
-  assign stream1_bank = tdm_phase - 3'd7;
+  always_comb begin
+    stream0_word = '0;
+    stream1_word = '0;
+    for (int b = 0; b < 8; b++) begin
+      stream0_word = stream0_word | ({64{stream0_select[b]}} & read_data[b]);
+      stream1_word = stream1_word | ({64{stream1_select[b]}} & read_data[b]);
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -185,12 +204,29 @@
     end
   end
 
+  // Add half an output step to each sum, saturating at the largest sum
+  // The output stage shifts and saturates the word, so the sum is rounded half
+  // up by its shift. The saturation gives the same output as the exact sum,
+  // because any sum that it clamps saturates to 32767 after the shift.
+  logic [31:0] round_half;
+
+  assign round_half = 32'((33'd1 << round_shift) >> 1);
+
+  function automatic logic [31:0] round(input logic [31:0] sum, input logic [31:0] half);
+    logic [32:0] rounded;
+    rounded = {sum[31], sum} + {1'b0, half};
+    if (rounded[32:31] == 2'b01) begin
+      return 32'h7fffffff;
+    end
+    return rounded[31:0];
+  endfunction
+
   always_ff @(posedge clk) begin
     stream0_odd <= track_odd_q[3];
     stream0_last <= track_last_q[3];
     stream1_odd <= track_odd_q[6];
-    stream0_data <= read_data[stream0_bank];
-    stream1_data <= read_data[stream1_bank];
+    stream0_data <= {round(stream0_word[63:32], round_half), round(stream0_word[31:0], round_half)};
+    stream1_data <= {round(stream1_word[63:32], round_half), round(stream1_word[31:0], round_half)};
   end
 
   // Advance the clear position of each slot
diff -ru a/rtl/bank_unit.sv b/rtl/bank_unit.sv
--- a/rtl/bank_unit.sv
+++ b/rtl/bank_unit.sv
@@ -18,7 +18,10 @@
   input  logic [1:0][7:0]  drain_address,
 
   // registered read data
-  output logic [63:0]      read_data
+  output logic [63:0]      read_data,
+
+  // schedule slot of this bank
+  output logic [7:0]       slot
 );
 
   localparam logic [7:0] SLOT_RESET = 8'(1) << ((8 - BANK) % 8);
@@ -50,6 +53,8 @@
     end
   end
 
+  assign slot = slot_q;
+
   // Gate the bank while no operation is near
   assign gate_enable = (|sample_valid) | (|drain_valid) | (|pipe_valid_q) | (|clear_pending_q) | ~rst_n;
 
diff -ru a/rtl/output_stage.sv b/rtl/output_stage.sv
--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -13,6 +13,7 @@
   input  logic        packet_grouped,
   input  logic [1:0]  packet_discards,
   input  logic [3:0]  packet_shift,
+  output logic [3:0]  round_shift,
 
   // drain streams
   input  logic [1:0]  beat_claim,
@@ -94,6 +95,8 @@
     end
   end
 
+  assign round_shift = shift_q;
+
   // Shift and saturate both streams
   function automatic logic [15:0] scale(input logic [31:0] sum, input logic [3:0] shift, input logic [16:0] mask);
     logic [31:0] shifted;
diff -ru a/rtl/prach_combiner.sv b/rtl/prach_combiner.sv
--- a/rtl/prach_combiner.sv
+++ b/rtl/prach_combiner.sv
@@ -424,6 +424,7 @@
   logic        stream1_valid;
   logic        stream1_odd;
   logic [63:0] stream1_data;
+  logic [3:0]  round_shift;
 
   accumulator u_accumulator (
     .clk            (core_clk),
@@ -449,7 +450,8 @@
     .stream0_data   (stream0_data),
     .stream1_valid  (stream1_valid),
     .stream1_odd    (stream1_odd),
-    .stream1_data   (stream1_data)
+    .stream1_data   (stream1_data),
+    .round_shift    (round_shift)
   );
 
   // Output stage and AXI4-Stream master
@@ -464,6 +466,7 @@
     .packet_grouped     (packet_grouped),
     .packet_discards    (packet_discards),
     .packet_shift       (packet_shift),
+    .round_shift        (round_shift),
     .beat_claim         (beat_claim),
     .stream0_valid      (stream0_valid),
     .stream0_odd        (stream0_odd),
