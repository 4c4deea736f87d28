--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -77,6 +77,7 @@
   logic read_value;
   logic last_of_group;
   logic more_groups;
+  logic hold_delayed;
 
   assign rst = !rst_n;
 
@@ -262,6 +263,13 @@
     endcase
   end
 
-  assign running = bist_active;
+  // STATUS STRETCH
+  // running rises a cycle after the engine takes the macros and falls two cycles after it releases
+  // them, so that done and refused reach the tck synchronizers a whole cycle ahead of its fall. The
+  // registers have no reset, since the held engine clears them in the two cycles after reset.
+  always_ff @(posedge clk) begin
+    hold_delayed <= bist_hold;
+    running <= bist_hold | hold_delayed;
+  end
 
 endmodule
--- a/rtl/tap.sv
+++ b/rtl/tap.sv
@@ -40,7 +40,7 @@
   localparam logic [3:0] IDCODE = 4'b0001;
   localparam logic [3:0] MBIST_CTRL = 4'b1000;
   localparam logic [3:0] MBIST_STATUS = 4'b1001;
-  localparam logic [3:0] REVISION = 4'h1;          // set by tie cells, changed in metal only
+  localparam logic [3:0] REVISION = 4'h2;          // set by tie cells, changed in metal only
   localparam logic [27:0] IDCODE_BASE = 28'hBAF_A001;     // part number, manufacturer, fixed 1
 
   tap_state_e state;
