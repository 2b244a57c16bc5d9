diff --git a/tests/xprop/lph_array_xprop_tb.sv b/tests/xprop/lph_array_xprop_tb.sv
index 2d9099e..32e5603 100644
--- a/tests/xprop/lph_array_xprop_tb.sv
+++ b/tests/xprop/lph_array_xprop_tb.sv
@@ -10,7 +10,7 @@ module lph_array_xprop_tb;
   localparam int RESET_CYCLES = 8;
   localparam int SETTLE_CYCLES = 64;
   localparam int ACK_TIMEOUT = 200;
-  localparam logic [31:0] ID_VALUE = 32'h0110_4C50;
+  localparam logic [31:0] ID_VALUE = 32'h0210_4C50;
 
   // ports
   logic                 clk = 1'b0;
diff --git a/tests/xprop/lph_xprop_tb.sv b/tests/xprop/lph_xprop_tb.sv
index 6e156ea..6ffaacf 100644
--- a/tests/xprop/lph_xprop_tb.sv
+++ b/tests/xprop/lph_xprop_tb.sv
@@ -10,7 +10,7 @@ module lph_xprop_tb;
   localparam int RESET_CYCLES = 8;
   localparam int SETTLE_CYCLES = 64;
   localparam int ACK_TIMEOUT = 200;
-  localparam logic [31:0] ID_VALUE = {8'h01, 8'(LANES), 16'h4C50};
+  localparam logic [31:0] ID_VALUE = {8'h02, 8'(LANES), 16'h4C50};
 
   // ports
   logic                 clk = 1'b0;
