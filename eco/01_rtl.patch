Release 1.1, RTL: STATUS bit 1 ERROR_SEEN. The ingress flags a last beat taken with the error
flag (from in_error, or from the cut at 128 beats) as error_last; the register block keeps it in a
sticky flop, cleared by a write of 1, with set winning over a clearing write in the same core
cycle, reset by core_rst_n only, and read back as STATUS bit 1.

diff --git a/rtl/gotland_lb.sv b/rtl/gotland_lb.sv
index cb55235..b729255 100644
--- a/rtl/gotland_lb.sv
+++ b/rtl/gotland_lb.sv
@@ -183,6 +183,7 @@ module gotland_lb #(
   logic [INDEX_BITS-1:0] table_rd_index;
   logic [2:0]            table_rd_output;
   logic                  ts_decrease;
+  logic                  error_last;
   logic [63:0]           watermark;
   logic [7:0]            pkt_written;
   logic                  pkt_dropped;
@@ -244,6 +245,7 @@ module gotland_lb #(
     .table_rd_index    (table_rd_index),
     .table_rd_output   (table_rd_output),
     .ts_decrease       (ts_decrease),
+    .error_last        (error_last),
     .watermark         (watermark),
     .pkt_written       (pkt_written),
     .pkt_dropped       (pkt_dropped)
@@ -294,7 +296,8 @@ module gotland_lb #(
     .beat_error   (beat_error),
     .beat_data    (beat_data),
     .beat_ts      (beat_ts),
-    .ts_decrease  (ts_decrease)
+    .ts_decrease  (ts_decrease),
+    .error_last   (error_last)
   );
 
   lb_hold_fifo u_hold_fifo (
diff --git a/rtl/lb_ingress.sv b/rtl/lb_ingress.sv
index 726514f..fee5bd2 100644
--- a/rtl/lb_ingress.sv
+++ b/rtl/lb_ingress.sv
@@ -22,7 +22,8 @@ module lb_ingress (
   output logic         beat_error,
   output logic [127:0] beat_data,
   output logic [63:0]  beat_ts,
-  output logic         ts_decrease
+  output logic         ts_decrease,
+  output logic         error_last
 );
 
   // INPUT REGISTER
@@ -126,6 +127,17 @@ module lb_ingress (
     end
   end
 
+  // ERRORED LAST BEAT
+  // One cycle after a packet's last beat is taken with the error flag, from in_error or from the
+  // cut at 128 beats, for STATUS.ERROR_SEEN.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_last <= 1'b0;
+    end else begin
+      error_last <= beat_valid && beat_eop && beat_error;
+    end
+  end
+
   // CREDITS
   // A credit stays outstanding until its beat reaches the input register.
   // The holding FIFO and descriptor counts drop on the same clock edge, so
diff --git a/rtl/lb_regs.sv b/rtl/lb_regs.sv
index a5d511c..338a902 100644
--- a/rtl/lb_regs.sv
+++ b/rtl/lb_regs.sv
@@ -22,6 +22,7 @@ module lb_regs #(
   output logic [$clog2(TABLE_ENTRIES)-1:0] table_rd_index,
   input  logic [2:0]                       table_rd_output,
   input  logic                             ts_decrease,
+  input  logic                             error_last,
   input  logic [63:0]                      watermark,
   input  logic [7:0]                       pkt_written,
   input  logic                             pkt_dropped
@@ -51,6 +52,7 @@ module lb_regs #(
   logic [7:0]       sel_count;
   logic             sel_table;
   logic             ts_sticky;
+  logic             error_seen;
   logic [31:0]      drop_count;
   logic [7:0][31:0] pkt_count;
   logic [31:0]      watermark_lo;
@@ -145,10 +147,11 @@ module lb_regs #(
   end
 
   // STATUS AND COUNTERS
-  // A timestamp decrease in the cycle of a clearing write is kept.
+  // A timestamp decrease or an errored last beat in the cycle of a clearing write is kept.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ts_sticky  <= 1'b0;
+      error_seen <= 1'b0;
       drop_count <= '0;
       pkt_count  <= '0;
     end else begin
@@ -157,6 +160,11 @@ module lb_regs #(
       end else if (write_now && sel_status && op_wdata[0]) begin
         ts_sticky <= 1'b0;
       end
+      if (error_last) begin
+        error_seen <= 1'b1;
+      end else if (write_now && sel_status && op_wdata[1]) begin
+        error_seen <= 1'b0;
+      end
       if (pkt_dropped) begin
         drop_count <= drop_count + 32'd1;
       end
@@ -182,7 +190,7 @@ module lb_regs #(
 
   always_comb begin
     read_value = ({32{sel_control}} & {31'd0, cfg_enable})
-               | ({32{sel_status}} & {31'd0, ts_sticky})
+               | ({32{sel_status}} & {30'd0, error_seen, ts_sticky})
                | ({32{sel_seed}} & cfg_hash_seed)
                | ({32{sel_interval}} & cfg_marker_interval)
                | ({32{sel_entries}} & 32'(TABLE_ENTRIES))
