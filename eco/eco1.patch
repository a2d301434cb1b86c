--- a/rtl/tofh_bank.sv
+++ b/rtl/tofh_bank.sv
@@ -19,7 +19,8 @@
     output logic        ready,
     output logic        busy,
     output logic        probe_written,
-    output logic        probe_contended
+    output logic        probe_contended,
+    output logic        saturated
 );
 
     // An entry waits at most COALESCE_ENTRIES + 2 cycles at one merge per cycle, so we size for one more
@@ -109,7 +110,8 @@
         .clear_data        (clear_data),
         .increment_pending (increment_pending),
         .probe_written     (probe_written),
-        .probe_contended   (probe_contended)
+        .probe_contended   (probe_contended),
+        .saturated         (saturated)
     );
 
     tofh_sram_bank u_sram (
--- a/rtl/tofh_bank_update.sv
+++ b/rtl/tofh_bank_update.sv
@@ -31,7 +31,8 @@
     output logic [31:0]            clear_data,
     output logic                   increment_pending,
     output logic                   probe_written,
-    output logic                   probe_contended
+    output logic                   probe_contended,
+    output logic                   saturated
 );
 
     // Issue stage
@@ -157,6 +158,7 @@
     logic        result_probe;
     logic        result_contended;
     logic        result_increment;
+    logic        result_saturated;
     logic        history_valid;
     logic [9:0]  history_address;
     logic [31:0] history_value;
@@ -257,6 +259,7 @@
             result_probe <= 1'b0;
             result_contended <= 1'b0;
             result_increment <= 1'b0;
+            result_saturated <= 1'b0;
             history_valid <= 1'b0;
             history_address <= '0;
             history_value <= '0;
@@ -267,6 +270,7 @@
             result_probe <= add_probe;
             result_contended <= add_contended;
             result_increment <= add_valid && !add_clear && !add_load;
+            result_saturated <= add_valid && !add_clear && !add_load && sum[32];
             history_valid <= result_valid;
             history_address <= result_address;
             history_value <= result_value;
@@ -280,6 +284,9 @@
     assign probe_written = result_probe;
     assign probe_contended = result_contended;
 
+    // The clamp flag leaves with the clamped value, on the edge that writes it
+    assign saturated = result_saturated;
+
     // Read-and-clear return
     logic clear_capture;
     logic clear_clk;
--- a/rtl/tofh_core.sv
+++ b/rtl/tofh_core.sv
@@ -176,6 +176,7 @@
     logic [7:0]       bank_busy;
     logic [7:0]       bank_probe_written;
     logic [7:0]       bank_probe_contended;
+    logic [7:0]       bank_saturated;
 
     for (genvar bank = 0; bank < 8; bank++) begin : g_bank
         tofh_bank #(
@@ -198,7 +199,8 @@
             .ready           (bank_ready[bank]),
             .busy            (bank_busy[bank]),
             .probe_written   (bank_probe_written[bank]),
-            .probe_contended (bank_probe_contended[bank])
+            .probe_contended (bank_probe_contended[bank]),
+            .saturated       (bank_saturated[bank])
         );
     end
 
@@ -313,6 +315,7 @@
         .trigger_popped     (trigger_popped),
         .pop                (pop),
         .fifo_empty         (fifo_empty),
+        .bank_saturated     (bank_saturated),
         .irq                (irq)
     );
 
--- a/rtl/tofh_regfile.sv
+++ b/rtl/tofh_regfile.sv
@@ -43,6 +43,7 @@
     input  logic              trigger_popped,
     input  logic              pop,
     input  logic              fifo_empty,
+    input  logic [7:0]        bank_saturated,
     output logic              irq
 );
 
@@ -162,7 +163,7 @@
     assign snapshot_taken = write_command && request_data[2];
 
     // Settings
-    logic [3:0] irq_enable;
+    logic [4:0] irq_enable;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -178,7 +179,7 @@
             end
 
             if (write_irq_enable) begin
-                irq_enable <= request_data[3:0];
+                irq_enable <= request_data[4:0];
             end
 
             if (region_taken) begin
@@ -384,9 +385,9 @@
     end
 
     // Flags
-    logic [3:0]  flags;
-    logic [3:0]  flags_set;
-    logic [3:0]  flags_clear;
+    logic [4:0]  flags;
+    logic [4:0]  flags_set;
+    logic [4:0]  flags_clear;
     logic [31:0] drop_link_value;
     logic [31:0] drop_link_previous;
 
@@ -406,8 +407,9 @@
     assign flags_set[1] = write_refused;
     assign flags_set[2] = drop_link_value != drop_link_previous;
     assign flags_set[3] = start_refused;
+    assign flags_set[4] = |bank_saturated;
 
-    assign flags_clear = write_flags ? request_data[3:0] : 4'd0;
+    assign flags_clear = write_flags ? request_data[4:0] : 5'd0;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -446,8 +448,8 @@
             ADDRESS_ID: register_value = CHIP_ID;
             ADDRESS_CONTROL: register_value = {31'd0, acquire};
             ADDRESS_STATUS: register_value = {28'd0, link_ready, readout_busy, ready, idle};
-            ADDRESS_FLAGS: register_value = {28'd0, flags};
-            ADDRESS_IRQ_ENABLE: register_value = {28'd0, irq_enable};
+            ADDRESS_FLAGS: register_value = {27'd0, flags};
+            ADDRESS_IRQ_ENABLE: register_value = {27'd0, irq_enable};
             ADDRESS_REGION: register_value = {13'd0, shift, y_origin, x_origin};
             ADDRESS_PROBE: register_value = {21'd0, probe_was_dropped, probe_met_contention, probe_done, probe_latency};
             ADDRESS_COUNTER_INDEX: register_value = {19'd0, load_index};
