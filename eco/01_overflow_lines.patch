diff --git a/regs/lph.regs b/regs/lph.regs
index 9373c0e..0b12130 100644
--- a/regs/lph.regs
+++ b/regs/lph.regs
@@ -13,7 +13,7 @@ register ID
   brief    Part number, lane count and design version
   field    PART           15:0   0x4C50  Part number
   field    LANES          23:16  -       Lanes per instance (the LANES parameter)
-  field    VERSION        31:24  0x01    Design version
+  field    VERSION        31:24  0x02    Design version
 
 register CTRL
   address  0x0001
@@ -64,6 +64,12 @@ register LINE_COUNT
   brief    Lines scheduled since core reset
   field    COUNT          31:0   0       Line count, wraps at 2^32
 
+register OVERFLOW_LINES
+  address  0x0009
+  access   RO
+  brief    Overflowing lines since core reset
+  field    COUNT          15:0   0       Lines that set STATUS.OVERFLOW, wraps at 2^16
+
 register COEF_FILL
   address  0x0008
   access   WO
diff --git a/rtl/lph.sv b/rtl/lph.sv
index 90c417f..da9cd80 100644
--- a/rtl/lph.sv
+++ b/rtl/lph.sv
@@ -84,7 +84,7 @@ module lph
   logic [LPH_EVENT_COUNT-1:0]        event_toggle;
   logic [LPH_EVENT_COUNT-1:0]        event_ack_toggle;
   logic                              count_toggle;
-  logic [31:0]                       count_snapshot;
+  logic [47:0]                       count_snapshot;
   logic                              count_ack_toggle;
   logic                              fill_busy_level;
 
diff --git a/rtl/lph_cfg_regs.sv b/rtl/lph_cfg_regs.sv
index b994020..ddf73e1 100644
--- a/rtl/lph_cfg_regs.sv
+++ b/rtl/lph_cfg_regs.sv
@@ -39,7 +39,7 @@ module lph_cfg_regs
   output logic [LPH_EVENT_COUNT-1:0]        event_ack_toggle,
 
   input  logic                              count_toggle,
-  input  logic [31:0]                       count_snapshot,
+  input  logic [47:0]                       count_snapshot,
   output logic                              count_ack_toggle
 );
 
@@ -168,6 +168,7 @@ module lph_cfg_regs
   logic [LPH_EXPOSURE_EXPOSURE_WIDTH-1:0] exposure;
   logic [3:0] status;
   logic [31:0] line_count;
+  logic [15:0] overflow_lines;
   logic param_pending;
   logic param_in_flight;
   logic update_busy;
@@ -212,6 +213,9 @@ module lph_cfg_regs
       LPH_ADDR_LINE_COUNT: begin
         local_rdata[LPH_LINE_COUNT_COUNT_LSB +: LPH_LINE_COUNT_COUNT_WIDTH] = line_count;
       end
+      LPH_ADDR_OVERFLOW_LINES: begin
+        local_rdata[LPH_OVERFLOW_LINES_COUNT_LSB +: LPH_OVERFLOW_LINES_COUNT_WIDTH] = overflow_lines;
+      end
       LPH_ADDR_COEF_FILL: begin
         local_rdata = '0;
       end
@@ -314,8 +318,10 @@ module lph_cfg_regs
   always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
     if (!cfg_reset_n) begin
       line_count <= LPH_LINE_COUNT_COUNT_RESET;
+      overflow_lines <= LPH_OVERFLOW_LINES_COUNT_RESET;
     end else if (count_seen) begin
-      line_count <= count_snapshot;
+      line_count <= count_snapshot[31:0];
+      overflow_lines <= count_snapshot[47:32];
     end
   end
 
diff --git a/rtl/lph_core_ctrl.sv b/rtl/lph_core_ctrl.sv
index ae96d52..beb2fad 100644
--- a/rtl/lph_core_ctrl.sv
+++ b/rtl/lph_core_ctrl.sv
@@ -47,7 +47,7 @@ module lph_core_ctrl
   output logic [LPH_EVENT_COUNT-1:0]        event_toggle,
   input  logic [LPH_EVENT_COUNT-1:0]        event_ack_toggle,
   output logic                              count_toggle,
-  output logic [31:0]                       count_snapshot,
+  output logic [47:0]                       count_snapshot,
   input  logic                              count_ack_toggle,
   output logic                              fill_busy_level
 );
@@ -244,22 +244,28 @@ module lph_core_ctrl
     end
   end
 
-  // line count sender
+  // line and overflow count sender
+  // Both counts travel in one snapshot, so a read of the two after the stream stops counts the same lines.
   logic [31:0] line_count;
   logic [31:0] line_count_next;
+  logic [15:0] overflow_count;
+  logic [15:0] overflow_count_next;
   logic count_dirty;
   logic count_send;
 
   assign line_count_next = line_count + 32'(evt_line_scheduled);
+  assign overflow_count_next = overflow_count + 16'(evt_overflow);
   assign count_send = count_dirty && (count_toggle == count_ack_sync) && may_send;
 
   always_ff @(posedge clk) begin
     if (!core_reset_n) begin
       line_count <= LPH_LINE_COUNT_COUNT_RESET;
+      overflow_count <= LPH_OVERFLOW_LINES_COUNT_RESET;
       count_dirty <= 1'b1;
       count_toggle <= 1'b0;
     end else begin
       line_count <= line_count_next;
+      overflow_count <= overflow_count_next;
       if (evt_line_scheduled || cfg_in_reset) begin
         count_dirty <= 1'b1;
       end else if (count_send) begin
@@ -273,7 +279,7 @@ module lph_core_ctrl
 
   always_ff @(posedge clk) begin
     if (count_send) begin
-      count_snapshot <= line_count_next;
+      count_snapshot <= {overflow_count_next, line_count_next};
     end
   end
 
