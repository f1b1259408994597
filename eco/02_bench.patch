Release 1.1, reference model and bench: the STATUS model (ERROR_SEEN set on an errored last beat,
written 1 clears it, set wins, cleared by core_rst_n alone), STATUS reads checked against it in
every run, and the directed ERROR_SEEN cases of +test=registers and of the reset runs (an errored
beat with the AHB idle, cut packets, the dropped tail of a cut packet, the same-cycle clear, and
each reset alone).

diff --git a/tb/gotland_lb_tb.sv b/tb/gotland_lb_tb.sv
index 71cf6b6..b6a37ec 100644
--- a/tb/gotland_lb_tb.sv
+++ b/tb/gotland_lb_tb.sv
@@ -16,6 +16,10 @@ module gotland_lb_tb;
   localparam logic [11:0] PKT_COUNT       = 12'h040;
   localparam logic [11:0] TABLE           = 12'h800;
 
+  // STATUS BITS
+  localparam logic [31:0] TS_DECREASE = 32'h1;
+  localparam logic [31:0] ERROR_SEEN  = 32'h2;
+
   // Clock edges are placed so that no two domains share a time step in the test-mode run.
   localparam longint EGR_PERIOD_PS = 833;
   localparam longint EGR_FIRST_PS = 517;
@@ -177,6 +181,7 @@ module gotland_lb_tb;
   // BENCH STATE
   RouteModel route = new();
   Scoreboard sb = new(route);
+  StatusModel status = new();
   string test_name = "workload";
   int seed = 1;
   real core_period = 1.0;
@@ -190,6 +195,7 @@ module gotland_lb_tb;
   int core_high = 0;
   bit credit_seen = 1'b0;
   realtime core_release = 0.0;
+  realtime core_assert = 0.0;
   realtime hresetn_release = 0.0;
   int hclk_low = 0;
   int egr_low = 0;
@@ -227,9 +233,15 @@ module gotland_lb_tb;
 
   always @(posedge core_clk) core_cycle++;
   always @(posedge core_rst_n) core_release = $realtime;
+  always @(negedge core_rst_n) core_assert = $realtime;
   always @(posedge hresetn) hresetn_release = $realtime;
   always @(posedge egr_clk) egr_cycle++;
 
+  // In test mode a reset port acts only with a capture, so only resets released in function count.
+  always @(posedge core_rst_n) begin
+    if (!test_mode) status.core_reset(core_assert, $realtime + 10.0 * core_period, $realtime - core_assert >= 64.0);
+  end
+
   // INGRESS SENDER
   Packet tx_queue[$];
   Packet tx_packet = null;
@@ -288,12 +300,18 @@ module gotland_lb_tb;
     end
 
     // one beat
-    if (tx_beat == 0) sb.add(tx_packet, $realtime);
+    if (tx_beat == 0) begin
+      sb.add(tx_packet, $realtime);
+      status.first_beat(tx_packet.ts, $realtime);
+    end
+    if (tx_beat == (tx_packet.is_cut() ? 127 : tx_packet.beats() - 1)) begin
+      status.last_beat(tx_packet.tail_error(), $realtime);
+    end
     in_valid = 1'b1;
     in_sop = (tx_beat == 0);
     in_eop = (tx_beat == tx_packet.beats() - 1);
     in_empty = in_eop ? tx_packet.empty() : 4'($urandom);
-    in_error = in_eop ? tx_packet.error_in : 1'b0;
+    in_error = in_eop ? tx_packet.error_in : tx_packet.error_early;
     in_data = tx_packet.beat(tx_beat);
     in_ts = in_sop ? tx_packet.ts : {$urandom, $urandom};
     in_credits--;
@@ -513,12 +531,25 @@ module gotland_lb_tb;
     bit error;
     bit aborted;
     int waits;
+    realtime started;  // address phase
   } ahb_result_t;
 
   function automatic bit routed_address(logic [11:0] addr);
     return addr == HASH_SEED || (addr >= TABLE && int'(addr - TABLE) / 4 < route.entries);
   endfunction
 
+  // STATUS read against the reference model, where the model is certain
+  function automatic void status_check(logic [31:0] data, realtime from_time, realtime until_time);
+    string names[2] = '{"TS_DECREASE", "ERROR_SEEN"};
+    int value;
+    for (int b = 0; b < 2; b++) begin
+      value = status.expected(b, from_time, until_time);
+      if (value >= 0 && data[b] != value[0]) begin
+        fail($sformatf("STATUS reads %08h, the reference model gives %s = %0d", data, names[b], value));
+      end
+    end
+  endfunction
+
   task automatic ahb_idle();
     ahb_hsel = 1'b0;
     ahb_htrans = 2'b00;
@@ -531,12 +562,14 @@ module gotland_lb_tb;
                               output ahb_result_t result);
     Version version;
     bit routed;
+    bit status_access;
     bit error_first;
     bit timed;
     result.rdata = '0;
     result.error = 0;
     result.aborted = 0;
     result.waits = 0;
+    result.started = 0.0;
 
     // address phase
     @(negedge hclk);
@@ -555,6 +588,8 @@ module gotland_lb_tb;
     ahb_hprot = 4'($urandom);
     routed = select && write && size == 3'd2 && trans[1] && routed_address(addr);
     if (routed) version = route.begin_write(addr == HASH_SEED ? -1 : int'(addr - TABLE) / 4, wdata, $realtime);
+    status_access = select && size == 3'd2 && trans[1] && addr[11:2] == STATUS[11:2];
+    result.started = $realtime;
     @(negedge hclk);
 
     // data phase
@@ -565,6 +600,7 @@ module gotland_lb_tb;
       if (!hresetn) begin
         result.aborted = 1;
         if (routed) route.end_write(version, 1, FOREVER);
+        if (status_access && write) status.write(wdata, result.started, $realtime + 400.0, 0);
         return;
       end
       if (ahb_hreadyout) break;
@@ -580,6 +616,7 @@ module gotland_lb_tb;
         fail($sformatf("AHB access to %03h not answered after 400 hclk cycles", addr));
         result.aborted = 1;
         if (routed) route.end_write(version, 1, FOREVER);
+        if (status_access && write) status.write(wdata, result.started, FOREVER, 0);
         return;
       end
       @(negedge hclk);
@@ -589,6 +626,13 @@ module gotland_lb_tb;
     if (timed && result.waits > 16) fail($sformatf("AHB access to %03h took %0d wait states", addr, result.waits));
     if (ahb_hresp && !error_first) fail($sformatf("AHB ERROR at %03h without its first cycle", addr));
     if (routed) route.end_write(version, !result.error, $realtime + HCLK_PERIOD);
+    if (status_access && !result.error) begin
+      if (write) begin
+        status.write(wdata, result.started, $realtime, 1);
+      end else begin
+        status_check(result.rdata, result.started, $realtime);
+      end
+    end
   endtask
 
   task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
@@ -748,6 +792,7 @@ module gotland_lb_tb;
   // START AND END
   task automatic start_up();
     logic [31:0] entries;
+    status.latency = 10.0 * core_period;
     ahb_idle();
     core_rst_n = 1'b0;
     egr_rst_n = 1'b0;
@@ -954,6 +999,7 @@ module gotland_lb_tb;
     int figure;
     logic [31:0] count;
     logic [31:0] last_count[8];
+    int errored;
 
     set_receivers(64, 1000, 1000);
     start_up();
@@ -1000,7 +1046,10 @@ module gotland_lb_tb;
 
     check_counts(-1);
     check_watermark();
-    reg_expect(STATUS, 32'd0, 32'h1, "STATUS");
+    errored = 0;
+    foreach (sb.sent[i]) errored += sb.sent[i].tail_error();
+    $display("%0d packets with an errored last beat", errored);
+    reg_expect(STATUS, (errored > 0) ? ERROR_SEEN : 32'h0, 32'h3, "STATUS");
     $display("FIGURE random_beats_per_kcycle %0d", figure);
     $display("FIGURE bus_latency_cycles %0d", bus_latency_min);
   endtask
@@ -1190,6 +1239,7 @@ module gotland_lb_tb;
     for (int i = 0; i < 34; i++) send(make_packet(case_flow(4, 0, 8'd6, 5, 16'h4000), 2048));
     wait_drain(40000.0);
     check_counts(-1);
+    reg_expect(STATUS, ERROR_SEEN, 32'h3, "STATUS after errored and cut packets");
   endtask
 
   // TEST: CONFIGURATION CHANGES IN TRAFFIC
@@ -1243,6 +1293,160 @@ module gotland_lb_tb;
   endtask
 
   // TEST: REGISTERS
+  // The beat goes out `offset` core cycles after an hclk falling edge, and the access starts at the
+  // next one. The clock phases are fixed, so one offset always meets the access in the same core cycle.
+  task automatic error_beside_status(input bit write, input int offset, input Flow flow,
+                                     output logic [31:0] value, output int waits);
+    ahb_result_t result;
+    Packet p;
+    p = make_packet(flow, 16);
+    p.error_in = 1;
+    reg_write(STATUS, ERROR_SEEN);
+    core_cycles(10);
+    @(negedge hclk);
+    fork
+      ahb_transfer(write, STATUS, ERROR_SEEN, 3'd2, 2'b10, 1, result);
+      begin
+        core_cycles(offset);
+        #(core_period / 4.0);
+        send(p);
+      end
+    join
+    if (result.error) fail($sformatf("STATUS %s beside an errored beat got ERROR", write ? "write" : "read"));
+    waits = result.waits;
+    if (write) begin
+      wait_sent(1000.0);
+      core_cycles(10);
+      reg_read(STATUS, value);
+    end else begin
+      value = result.rdata;
+    end
+  endtask
+
+  task automatic error_seen_cases();
+    Flow flow;
+    Packet p;
+    longint start_beats;
+    logic [31:0] value;
+    int read_waits;
+    int write_waits;
+    int last_seen;
+    logic [31:0] after_write[3];
+
+    // errored last beat with the AHB idle throughout
+    flow = flow_for(2, 40);
+    reg_expect(STATUS, 32'h0, 32'h3, "STATUS before any errored packet");
+    p = make_packet(flow, 40);
+    p.error_in = 1;
+    send(p);
+    wait_drain(5000.0);
+    reg_expect(STATUS, ERROR_SEEN, 32'h3, "STATUS after an errored last beat with the AHB idle");
+    reg_expect(STATUS, ERROR_SEEN, 32'h3, "STATUS read a second time");
+
+    // writes that leave it set
+    reg_write(STATUS, 32'h0);
+    reg_expect(STATUS, ERROR_SEEN, 32'h3, "STATUS after writing 0");
+    reg_write(STATUS, TS_DECREASE);
+    reg_expect(STATUS, ERROR_SEEN, 32'h3, "STATUS after writing 1 to TS_DECREASE only");
+    reg_write(STATUS, ~ERROR_SEEN);
+    reg_expect(STATUS, ERROR_SEEN, 32'hFFFFFFFF, "STATUS after writing 1 to every other bit");
+    reg_write(CONTROL, 32'hFFFF_FFFF);
+    reg_write(HASH_SEED, 32'hFFFF_FFFF);
+    reg_write(DROP_COUNT, 32'hFFFF_FFFF);
+    reg_write(12'h020, 32'hFFFF_FFFF);
+    reg_expect(STATUS, ERROR_SEEN, 32'h3, "STATUS after writing ones to other addresses");
+
+    // written 1 clears it
+    reg_write(STATUS, ERROR_SEEN);
+    reg_expect(STATUS, 32'h0, 32'h3, "STATUS after writing 1 to ERROR_SEEN");
+
+    // the two bits set and cleared apart
+    p = make_packet(flow, 40);
+    p.ts = 64'd7500;
+    send(p);
+    wait_drain(5000.0);
+    reg_expect(STATUS, TS_DECREASE, 32'h3, "STATUS after a lower timestamp on a good packet");
+    p = make_packet(flow, 40);
+    p.error_in = 1;
+    send(p);
+    wait_drain(5000.0);
+    reg_expect(STATUS, TS_DECREASE | ERROR_SEEN, 32'h3, "STATUS with both bits set");
+    reg_write(STATUS, ERROR_SEEN);
+    reg_expect(STATUS, TS_DECREASE, 32'h3, "STATUS after clearing ERROR_SEEN alone");
+    p = make_packet(flow, 40);
+    p.error_in = 1;
+    send(p);
+    wait_drain(5000.0);
+    reg_write(STATUS, TS_DECREASE);
+    reg_expect(STATUS, ERROR_SEEN, 32'h3, "STATUS after clearing TS_DECREASE alone");
+    p = make_packet(flow, 40);
+    p.ts = 64'd7800;
+    p.error_in = 1;
+    send(p);
+    wait_drain(5000.0);
+    reg_expect(STATUS, TS_DECREASE | ERROR_SEEN, 32'h3, "STATUS after one errored packet with a lower timestamp");
+    reg_write(STATUS, TS_DECREASE | ERROR_SEEN);
+    reg_expect(STATUS, 32'h0, 32'h3, "STATUS after clearing both bits");
+    ts_next = 64'd9000;
+
+    // in_error away from the last beat, and noise between beats
+    p = make_packet(flow, 80);
+    p.error_early = 1;
+    send(p);
+    wait_drain(5000.0);
+    reg_expect(STATUS, 32'h0, 32'h3, "STATUS after in_error on every beat but the last");
+    ingress_noise = 1;
+    core_cycles(200);
+    ingress_noise = 0;
+    reg_expect(STATUS, 32'h0, 32'h3, "STATUS after noise between beats");
+
+    // the cut at 128 beats
+    send(make_packet(flow, 2048));
+    wait_drain(10000.0);
+    reg_expect(STATUS, 32'h0, 32'h3, "STATUS after a good packet of 128 beats");
+    send(make_packet(flow, 2049));
+    wait_drain(10000.0);
+    reg_expect(STATUS, ERROR_SEEN, 32'h3, "STATUS after a good packet of 129 beats");
+    reg_write(STATUS, ERROR_SEEN);
+
+    // The dropped tail of a cut packet is no last beat, so its in_error comes after the clear and sets nothing.
+    p = make_packet(flow, 6400);
+    p.error_in = 1;
+    start_beats = beats_in;
+    send(p);
+    wait_beats(start_beats + 160, 5000.0);
+    reg_write(STATUS, ERROR_SEEN);
+    if (beats_in >= start_beats + 400) fail("the cut packet ended before ERROR_SEEN was cleared");
+    wait_drain(10000.0);
+    reg_expect(STATUS, 32'h0, 32'h3, "STATUS after the errored tail of a cut packet");
+
+    // A read finds the latest beat that it still sees. The write with the same timing is carried out
+    // in the same core cycle, so the next beat meets its clear.
+    last_seen = -1;
+    for (int offset = 0; offset < 40 && last_seen == offset - 1; offset++) begin
+      error_beside_status(0, offset, flow, value, read_waits);
+      if (value[1]) last_seen = offset;
+    end
+    if (last_seen < 0 || last_seen >= 39) begin
+      fail($sformatf("STATUS reads beside errored beats found no change of ERROR_SEEN, last seen at offset %0d",
+                     last_seen));
+    end else begin
+      $display("ERROR_SEEN: the read sees a beat at offset %0d after %0d wait states", last_seen, read_waits);
+      for (int k = 0; k < 3; k++) begin
+        error_beside_status(1, last_seen + k, flow, after_write[k], write_waits);
+        if (write_waits != read_waits) begin
+          fail($sformatf("STATUS write took %0d wait states, the read %0d", write_waits, read_waits));
+        end
+      end
+      if (after_write[0][1]) fail("ERROR_SEEN set one core cycle before a clearing write was kept");
+      if (!after_write[1][1]) fail("ERROR_SEEN set in the core cycle of a clearing write was lost");
+      if (!after_write[2][1]) fail("ERROR_SEEN set one core cycle after a clearing write was lost");
+    end
+    reg_write(STATUS, ERROR_SEEN);
+    wait_drain(5000.0);
+    reg_expect(STATUS, 32'h0, 32'h3, "STATUS after the clearing writes");
+  endtask
+
   task automatic test_registers();
     ahb_result_t result;
     Flow flow;
@@ -1271,7 +1475,7 @@ module gotland_lb_tb;
 
     // reset values and wait states
     reg_expect(CONTROL, 32'h1, 32'h1, "CONTROL");
-    reg_expect(STATUS, 32'h0, 32'h1, "STATUS");
+    reg_expect(STATUS, 32'h0, 32'h3, "STATUS");
     reg_expect(HASH_SEED, 32'hFFFFFFFF, 32'hFFFFFFFF, "HASH_SEED");
     reg_expect(MARKER_INTERVAL, 32'h0, 32'hFFFFFFFF, "MARKER_INTERVAL");
     reg_expect(TABLE_ENTRIES, 32'(route.entries), 32'hFFFFFFFF, "TABLE_ENTRIES");
@@ -1405,6 +1609,7 @@ module gotland_lb_tb;
     reg_expect(STATUS, 32'h0, 32'h1, "STATUS after writing 1");
     reg_expect(WATERMARK_LO, 32'd7000, 32'hFFFFFFFF, "WATERMARK_LO after a lower timestamp");
     ts_next = 64'd8000;
+    error_seen_cases();
 
     // ENABLE low: no new credits, credited beats still taken
     reg_write(CONTROL, 32'h0);
@@ -1672,9 +1877,34 @@ module gotland_lb_tb;
     end
   endtask
 
+  // STATUS read in the first hclk cycle after a release, which a core reset may refuse, and again
+  // in the 8th, where every access is carried out
+  task automatic status_after_release(input logic [31:0] value, input bit carried_out, input string name);
+    ahb_result_t result;
+    realtime released;
+    released = $realtime;
+    ahb_transfer(0, STATUS, 32'h0, 3'd2, 2'b10, 1, result);
+    if (result.aborted) begin
+      fail($sformatf("STATUS read in the first hclk cycle after %s was abandoned", name));
+    end else if (result.error) begin
+      $display("STATUS read in the first hclk cycle after %s: ERROR after %0d wait states", name, result.waits);
+      if (carried_out) fail($sformatf("STATUS read in the first hclk cycle after %s got ERROR", name));
+    end else begin
+      $display("STATUS read in the first hclk cycle after %s: %08h after %0d wait states", name, result.rdata,
+               result.waits);
+      if ((result.rdata & 32'h3) != value) begin
+        fail($sformatf("STATUS reads %08h in the first hclk cycle after %s, expected %08h under mask 00000003",
+                       result.rdata, name, value));
+      end
+    end
+    if ($realtime < released + 8 * HCLK_PERIOD) #(released + 8 * HCLK_PERIOD - $realtime);
+    reg_expect(STATUS, value, 32'h3, $sformatf("STATUS from the 8th hclk cycle after %s", name));
+  endtask
+
   task automatic test_core_reset();
     Flow pool[$];
     Flow long_flow;
+    Packet p;
     ahb_result_t result;
     realtime asserted;
     longint start_beats;
@@ -1758,6 +1988,25 @@ module gotland_lb_tb;
     core_reset_settle();
     random_traffic(pool, 80, 10);
     wait_drain(40000.0);
+
+    // ERROR_SEEN set in traffic and cleared by the reset
+    start_beats = beats_in;
+    p = make_packet(pool[0], 200);
+    p.error_in = 1;
+    send(p);
+    random_traffic(pool, 150, 0);
+    wait_beats(start_beats + p.beats() + 20, 5000.0);
+    reg_expect(STATUS, ERROR_SEEN, 32'h3, "STATUS in traffic before the core reset");
+    core_cycles(200);
+    if (tx_queue.size() == 0) fail("traffic ended before the core reset");
+    core_reset_assert();
+    #100.0;
+    core_rst_n = 1'b1;
+    status_after_release(32'h0, 0, "core_rst_n");
+    core_reset_settle();
+    reg_expect(STATUS, 32'h0, 32'h3, "STATUS after the core reset");
+    wait_drain(40000.0);
+    reg_expect(STATUS, 32'h0, 32'h3, "STATUS after good traffic");
     bus_mode = 0;
 
     // accesses beside a core reset
@@ -1829,7 +2078,9 @@ module gotland_lb_tb;
   task automatic test_egr_reset();
     Flow pool[$];
     Flow long_flow;
+    Packet p;
     ahb_result_t result;
+    longint start_beats;
 
     set_receivers(64, 600, 1000);
     start_up();
@@ -1871,14 +2122,36 @@ module gotland_lb_tb;
     egress_reset(64.0);
     random_traffic(pool, 60, 10);
     wait_drain(40000.0);
+
+    // ERROR_SEEN kept through an egress reset in traffic
+    start_beats = beats_in;
+    p = make_packet(pool[0], 200);
+    p.error_in = 1;
+    send(p);
+    random_traffic(pool, 120, 0);
+    wait_beats(start_beats + p.beats() + 20, 5000.0);
+    reg_expect(STATUS, ERROR_SEEN, ERROR_SEEN, "STATUS in traffic before the egress reset");
+    core_cycles(200);
+    if (tx_queue.size() == 0) fail("traffic ended before the egress reset");
+    fork
+      egress_reset(80.0);
+      begin
+        @(posedge egr_rst_n);
+        status_after_release(ERROR_SEEN, 1, "egr_rst_n");
+      end
+    join
+    wait_drain(40000.0);
+    reg_expect(STATUS, ERROR_SEEN, ERROR_SEEN, "STATUS after the egress reset");
     bus_mode = 0;
     check_counts(1);
   endtask
 
   task automatic test_ahb_reset();
     Flow pool[$];
+    Packet p;
     ahb_result_t result;
     logic [31:0] data;
+    longint start_beats;
 
     set_receivers(64, 400, 1000);
     start_up();
@@ -1936,6 +2209,24 @@ module gotland_lb_tb;
     if (result.waits < 2) fail("byte write in the first hclk cycle after hresetn was not held");
     reg_expect(MARKER_INTERVAL, data, 32'hFFFFFFFF, "MARKER_INTERVAL after a refused byte write");
     wait_drain(60000.0);
+
+    // ERROR_SEEN kept through hresetn in traffic
+    start_beats = beats_in;
+    p = make_packet(pool[0], 200);
+    p.error_in = 1;
+    send(p);
+    random_traffic(pool, 120, 0);
+    wait_beats(start_beats + p.beats() + 20, 5000.0);
+    reg_expect(STATUS, ERROR_SEEN, ERROR_SEEN, "STATUS in traffic before hresetn");
+    core_cycles(200);
+    if (tx_queue.size() == 0) fail("traffic ended before hresetn");
+    @(negedge hclk);
+    hresetn = 1'b0;
+    #40.0;
+    hresetn = 1'b1;
+    status_after_release(ERROR_SEEN, 1, "hresetn");
+    wait_drain(60000.0);
+    reg_expect(STATUS, ERROR_SEEN, ERROR_SEEN, "STATUS after hresetn");
     bus_mode = 0;
     check_counts(-1);
   endtask
@@ -2155,6 +2446,7 @@ module gotland_lb_tb;
     reg_expect(HASH_SEED, 32'hFFFFFFFF, 32'hFFFFFFFF, "HASH_SEED after shift and reset");
     reg_expect(MARKER_INTERVAL, 32'h0, 32'hFFFFFFFF, "MARKER_INTERVAL after shift and reset");
     reg_expect(DROP_COUNT, 32'h0, 32'hFFFFFFFF, "DROP_COUNT after shift and reset");
+    reg_expect(STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after shift and reset");
     for (int i = 0; i < 8; i++) begin
       reg_expect(TABLE + 12'(4 * (16 * i + 5)), 32'((16 * i + 5) % 8), 32'h7, "TABLE after shift and reset");
     end
diff --git a/tb/lb_ref_pkg.sv b/tb/lb_ref_pkg.sv
index 4753734..cb00ce5 100644
--- a/tb/lb_ref_pkg.sv
+++ b/tb/lb_ref_pkg.sv
@@ -56,6 +56,7 @@ package lb_ref_pkg;
     bit junk_tail = 1'b0;  // bytes past the end in the last beat carry noise
     logic [63:0] ts = '0;
     bit error_in = 1'b0;
+    bit error_early = 1'b0;  // in_error also high on every beat before the last
     flow_key_t key = '0;
     realtime t_first = 0.0;
     int epoch = 0;
@@ -759,4 +760,105 @@ package lb_ref_pkg;
     endfunction
   endclass
 
+  // STATUS BITS
+  // Each event is known only as a span of time. A set lasts from its beat at the port until it can
+  // have reached the register, a write from its address phase to its response, and a core reset
+  // from the port falling until the domain is out of reset. A read is judged only where no order of
+  // these spans could change the value it returns.
+  class StickyBit;
+    realtime set_from[$];
+    realtime set_until[$];
+    bit set_sure[$];
+    realtime clear_from[$];
+    realtime clear_until[$];
+    bit clear_sure[$];
+    bit clear_by_reset[$];
+
+    function void set(realtime from_time, realtime until_time, bit sure);
+      set_from.push_back(from_time);
+      set_until.push_back(until_time);
+      set_sure.push_back(sure);
+    endfunction
+
+    function void clear(realtime from_time, realtime until_time, bit sure, bit by_reset);
+      clear_from.push_back(from_time);
+      clear_until.push_back(until_time);
+      clear_sure.push_back(sure);
+      clear_by_reset.push_back(by_reset);
+    endfunction
+
+    // A reset removes every set whose beat came before the reset began, because none is taken in reset.
+    function bit clear_survives(int c, realtime read_until);
+      foreach (set_from[s]) begin
+        if (clear_by_reset[c]) begin
+          if (set_from[s] >= clear_from[c] && set_from[s] <= read_until) return 0;
+        end else if (set_until[s] >= clear_from[c] && set_from[s] <= read_until) begin
+          return 0;
+        end
+      end
+      return 1;
+    endfunction
+
+    // 1 or 0 where the value is certain, -1 where the read may return either
+    function int expected(realtime read_from, realtime read_until);
+      int latest;
+      bit kept;
+      latest = -1;
+      foreach (set_from[s]) begin
+        if (set_sure[s] && set_until[s] < read_from && (latest < 0 || set_from[s] > set_from[latest])) latest = s;
+      end
+      if (latest >= 0) begin
+        kept = 1;
+        foreach (clear_from[c]) begin
+          if (clear_until[c] >= set_from[latest] && clear_from[c] <= read_until) kept = 0;
+        end
+        if (kept) return 1;
+      end
+      foreach (clear_from[c]) begin
+        if (clear_sure[c] && clear_until[c] < read_from && clear_survives(c, read_until)) return 0;
+      end
+      return -1;
+    endfunction
+  endclass
+
+  // STATUS: bit 0 TS_DECREASE, bit 1 ERROR_SEEN
+  class StatusModel;
+    StickyBit bits[2];
+    realtime latency = 10.0;  // beat at the port to its effect on STATUS, an upper bound
+    logic [63:0] last_ts = '0;
+    bit last_ts_valid = 1'b0;
+
+    function new();
+      foreach (bits[b]) bits[b] = new();
+    endfunction
+
+    function void first_beat(logic [63:0] ts, realtime t);
+      if (last_ts_valid && ts < last_ts) bits[0].set(t, t + latency, 1);
+      last_ts = ts;
+      last_ts_valid = 1;
+    endfunction
+
+    // the beat that the ingress takes as a packet's last one, the 128th of a cut packet included
+    function void last_beat(bit error, realtime t);
+      if (error) bits[1].set(t, t + latency, 1);
+    endfunction
+
+    // a write of value to STATUS, carried out (sure) or perhaps carried out
+    function void write(logic [31:0] value, realtime from_time, realtime until_time, bit sure);
+      foreach (bits[b]) begin
+        if (value[b]) bits[b].clear(from_time, until_time, sure, 0);
+      end
+    endfunction
+
+    // A reset shorter than the stated minimum may leave the domain as it was.
+    function void core_reset(realtime from_time, realtime until_time, bit sure);
+      foreach (bits[b]) bits[b].clear(from_time, until_time, sure, 1);
+      last_ts_valid = 0;
+    endfunction
+
+    function int expected(int b, realtime read_from, realtime read_until);
+      return bits[b].expected(read_from, read_until);
+    endfunction
+  endclass
+
 endpackage
