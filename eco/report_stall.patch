diff --git a/rtl/acq_axil_regs.sv b/rtl/acq_axil_regs.sv
index 72ba653..0a81d76 100644
--- a/rtl/acq_axil_regs.sv
+++ b/rtl/acq_axil_regs.sv
@@ -37,6 +37,7 @@ module acq_axil_regs #(
   input  logic        status_busy,
   input  logic [1:0]  status_user,
   input  logic        status_report,
+  input  logic        status_stall,
   input  logic [15:0] short_count,
   input  logic [15:0] long_count,
   input  logic [15:0] user_count,
@@ -93,7 +94,7 @@ module acq_axil_regs #(
     unique case (address_q)
       11'd0:   register_value = IdValue;
       11'd1:   register_value = {31'd0, ctrl_enable_q};
-      11'd2:   register_value = {16'd0, 8'(PEAK_DEPTH), 4'd0, status_report, status_user, status_busy};
+      11'd2:   register_value = {16'd0, 8'(PEAK_DEPTH), 3'd0, status_stall, status_report, status_user, status_busy};
       11'd3:   register_value = {16'd0, short_count};
       11'd4:   register_value = {16'd0, long_count};
       11'd5:   register_value = {16'd0, user_count};
diff --git a/rtl/acq_report_out.sv b/rtl/acq_report_out.sv
index ed9d2d4..68bdbbe 100644
--- a/rtl/acq_report_out.sv
+++ b/rtl/acq_report_out.sv
@@ -6,7 +6,8 @@
 // ahead into a flop, because it clears or loads every list and buffer bit.
 // The batch field is bits 7:2 of the user count, which equals the number of
 // the user being reported, since a report is copied only after the previous
-// one has been counted.
+// one has been counted. The stall flag records any cycle that ends with a
+// beat offered and not accepted, and only the core reset clears it.
 module acq_report_out #(
   parameter int PEAK_DEPTH = acq_pkg::PEAK_DEPTH
 ) (
@@ -27,6 +28,7 @@ module acq_report_out #(
 
   output logic                     report_sent,
   output logic                     report_pending,
+  output logic                     report_stall,
   output logic [15:0]              user_count
 );
 
@@ -47,6 +49,7 @@ module acq_report_out #(
   logic [63:0]              tdata_q;
   logic                     tvalid_q;
   logic                     tlast_q;
+  logic                     stall_q;
   logic                     accept;
   logic                     accept_last;
   logic [36:0]              next_entry;
@@ -155,11 +158,21 @@ module acq_report_out #(
     end
   end
 
+  // Stall flag
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stall_q <= 1'b0;
+    end else if (tvalid_q && !m_axis_tready) begin
+      stall_q <= 1'b1;
+    end
+  end
+
   assign m_axis_tdata   = tdata_q;
   assign m_axis_tvalid  = tvalid_q;
   assign m_axis_tlast   = tlast_q;
   assign report_sent    = sent_q;
   assign report_pending = done_q | tvalid_q;
+  assign report_stall   = stall_q;
   assign user_count     = user_count_q;
 
 endmodule
diff --git a/rtl/pagosa_acq.sv b/rtl/pagosa_acq.sv
index 1d0e283..4ad8ea0 100644
--- a/rtl/pagosa_acq.sv
+++ b/rtl/pagosa_acq.sv
@@ -320,6 +320,7 @@ module pagosa_acq (
 
   // Report stream
   logic        report_pending;
+  logic        report_stall;
   logic [15:0] user_count;
 
   acq_report_out #(
@@ -339,6 +340,7 @@ module pagosa_acq (
     .m_axis_tready  (m_axis_tready),
     .report_sent    (report_sent),
     .report_pending (report_pending),
+    .report_stall   (report_stall),
     .user_count     (user_count)
   );
 
@@ -378,6 +380,7 @@ module pagosa_acq (
     .status_busy    (status_busy),
     .status_user    (status_user),
     .status_report  (report_pending),
+    .status_stall   (report_stall),
     .short_count    (short_count),
     .long_count     (long_count),
     .user_count     (user_count),
diff --git a/tb/unit/acq_report_out_tb.sv b/tb/unit/acq_report_out_tb.sv
index a8003b6..2394c4f 100644
--- a/tb/unit/acq_report_out_tb.sv
+++ b/tb/unit/acq_report_out_tb.sv
@@ -31,6 +31,7 @@ module acq_report_out_tb;
   logic                   m_axis_tready = 1'b0;
   logic                   report_sent;
   logic                   report_pending;
+  logic                   report_stall;
   logic [15:0]            user_count;
 
   always #4.1665 clk = ~clk;
@@ -50,6 +51,7 @@ module acq_report_out_tb;
     .m_axis_tready  (m_axis_tready),
     .report_sent    (report_sent),
     .report_pending (report_pending),
+    .report_stall   (report_stall),
     .user_count     (user_count)
   );
 
