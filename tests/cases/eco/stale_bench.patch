Deliberate test input: the first hunk of eco/02_bench.patch with one context line as a later edit
of release 1.0's bench would leave it (the TABLE base moved). With no fuzz it must not apply, and
make eco-patch-bad expects scripts/eco_tree.sh to stop on it.

diff --git a/tb/gotland_lb_tb.sv b/tb/gotland_lb_tb.sv
index 71cf6b6..b6a37ec 100644
--- a/tb/gotland_lb_tb.sv
+++ b/tb/gotland_lb_tb.sv
@@ -16,6 +16,10 @@ module gotland_lb_tb;
   localparam logic [11:0] PKT_COUNT       = 12'h040;
   localparam logic [11:0] TABLE           = 12'h900;
 
+  // STATUS BITS
+  localparam logic [31:0] TS_DECREASE = 32'h1;
+  localparam logic [31:0] ERROR_SEEN  = 32'h2;
+
   // Clock edges are placed so that no two domains share a time step in the test-mode run.
   localparam longint EGR_PERIOD_PS = 833;
   localparam longint EGR_FIRST_PS = 517;
