diff --git a/rtl/core_registers.sv b/rtl/core_registers.sv
index e8ae0ff..473ba00 100644
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -16,6 +16,7 @@ module core_registers (
   input  logic        epoch_load,
   output logic        dpd_enable,
   output logic        bank,
+  output logic        offset_binary,
   output logic [31:0] ratio,
   output logic [31:0] start_phase,
   output logic [15:0] capture_delay,
@@ -52,7 +53,8 @@ module core_registers (
   input  logic        capture_busy,
   input  logic        lms_busy,
   input  logic        capture_done,
-  input  logic        lms_done
+  input  logic        lms_done,
+  input  logic        format
 );
 
   localparam logic [3:0] ID = 4'h0;
@@ -80,7 +82,7 @@ module core_registers (
 
   phase_t phase;
 
-  logic [1:0] control;
+  logic [2:0] control;
   logic [7:0] sticky;
 
   // address decode
@@ -117,7 +119,7 @@ module core_registers (
 
   assign sticky_set = {lms_done, capture_done, obs_restart, obs_overflow, obs_underflow,
                        chip_restart, chip_overflow, chip_underflow};
-  assign status_word = {18'b0, sticky[7:6], lms_busy, capture_busy, obs_running, synced,
+  assign status_word = {17'b0, format, sticky[7:6], lms_busy, capture_busy, obs_running, synced,
                         2'b0, sticky[5:0]};
   assign status_write = register_write && index == STATUS;
   assign sticky_clear[5:0] = access_wdata[5:0] & {6{status_write && access_wstrb[0]}};
@@ -129,7 +131,7 @@ module core_registers (
   always_comb begin
     case (index)
       ID: register_rdata = IDENTIFIER;
-      CONTROL: register_rdata = {30'b0, control};
+      CONTROL: register_rdata = {29'b0, control};
       STATUS: register_rdata = status_word;
       RATIO: register_rdata = ratio;
       START_PHASE: register_rdata = start_phase;
@@ -156,7 +158,7 @@ module core_registers (
       case (index)
         CONTROL: begin
           if (access_wstrb[0]) begin
-            control <= access_wdata[1:0];
+            control <= access_wdata[2:0];
           end
         end
         RATIO: begin
@@ -207,9 +209,11 @@ module core_registers (
     if (!rst_n) begin
       dpd_enable <= 1'b0;
       bank <= 1'b0;
+      offset_binary <= 1'b0;
     end else if (epoch_load) begin
       dpd_enable <= control[0];
       bank <= control[1];
+      offset_binary <= control[2];
     end
   end
 
diff --git a/rtl/output_stage.sv b/rtl/output_stage.sv
index f30086f..68c8d0a 100644
--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -5,14 +5,18 @@ module output_stage (
   input  logic signed [13:0] y_q,
   input  logic               y_mark,
   input  logic               mute_req,
+  input  logic               offset_binary,
   output logic signed [13:0] dac_i,
-  output logic signed [13:0] dac_q
+  output logic signed [13:0] dac_q,
+  output logic               format
 );
 
   logic mute;
   logic mute_next;
+  logic format_next;
 
   assign mute_next = mute_req || (mute && !y_mark);
+  assign format_next = y_mark ? offset_binary : format;
 
   // mute resets to 1
   always_ff @(posedge clk or negedge rst_n) begin
@@ -20,10 +24,12 @@ module output_stage (
       mute <= 1'b1;
       dac_i <= '0;
       dac_q <= '0;
+      format <= 1'b0;
     end else begin
       mute <= mute_next;
-      dac_i <= mute_next ? '0 : y_i;
-      dac_q <= mute_next ? '0 : y_q;
+      format <= format_next;
+      dac_i <= (mute_next ? '0 : y_i) ^ {format_next, 13'b0};
+      dac_q <= (mute_next ? '0 : y_q) ^ {format_next, 13'b0};
     end
   end
 
diff --git a/rtl/tributary.sv b/rtl/tributary.sv
index adc0749..887a38b 100644
--- a/rtl/tributary.sv
+++ b/rtl/tributary.sv
@@ -138,6 +138,8 @@ module tributary #(
   // settings and accesses
   logic                      dpd_enable;
   logic                      bank;
+  logic                      offset_binary;
+  logic                      format;
   logic [31:0]               ratio;
   logic [31:0]               start_phase;
   logic [15:0]               capture_delay;
@@ -262,6 +264,7 @@ module tributary #(
     .epoch_load(epoch_load[3]),
     .dpd_enable(dpd_enable),
     .bank(bank),
+    .offset_binary(offset_binary),
     .ratio(ratio),
     .start_phase(start_phase),
     .capture_delay(capture_delay),
@@ -295,7 +298,8 @@ module tributary #(
     .capture_busy(capture_busy),
     .lms_busy(lms_busy),
     .capture_done(capture_done),
-    .lms_done(lms_done)
+    .lms_done(lms_done),
+    .format(format)
   );
 
   // datapath
@@ -416,8 +420,10 @@ module tributary #(
     .y_q(y_q),
     .y_mark(y_mark),
     .mute_req(chip_mute_req),
+    .offset_binary(offset_binary),
     .dac_i(dac_i),
-    .dac_q(dac_q)
+    .dac_q(dac_q),
+    .format(format)
   );
 
 endmodule
