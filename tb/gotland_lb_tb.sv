`timescale 1ns/1ps

module gotland_lb_tb;

  import lb_ref_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] CONTROL         = 12'h000;
  localparam logic [11:0] STATUS          = 12'h004;
  localparam logic [11:0] HASH_SEED       = 12'h008;
  localparam logic [11:0] MARKER_INTERVAL = 12'h00C;
  localparam logic [11:0] TABLE_ENTRIES   = 12'h010;
  localparam logic [11:0] DROP_COUNT      = 12'h014;
  localparam logic [11:0] WATERMARK_LO    = 12'h018;
  localparam logic [11:0] WATERMARK_HI    = 12'h01C;
  localparam logic [11:0] PKT_COUNT       = 12'h040;
  localparam logic [11:0] TABLE           = 12'h800;

  // STATUS BITS
  localparam logic [31:0] TS_DECREASE = 32'h1;
  localparam logic [31:0] ERROR_SEEN  = 32'h2;

  // Clock edges are placed so that no two domains share a time step in the test-mode run.
  localparam longint EGR_PERIOD_PS = 833;
  localparam longint EGR_FIRST_PS = 517;
  localparam longint SCAN_PERIOD_PS = 10000;
  localparam longint SCAN_FIRST_PS = 5550;
  localparam realtime HCLK_PERIOD = 4.0;

  // CLOCKS, RESETS AND TEST
  logic core_clk = 1'b0;
  logic egr_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic egr_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_capture = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // INGRESS
  logic in_valid = 1'b0;
  logic in_sop = 1'b0;
  logic in_eop = 1'b0;
  logic [3:0] in_empty = '0;
  logic in_error = 1'b0;
  logic [127:0] in_data = '0;
  logic [63:0] in_ts = '0;
  logic in_credit;

  // PASS-THROUGH BUS
  logic bus_in_valid = 1'b0;
  logic [511:0] bus_in_data = '0;
  logic bus_out_valid;
  logic [511:0] bus_out_data;

  // OUTPUTS
  logic [7:0] out_valid;
  logic [7:0] out_last;
  logic [7:0] out_error;
  logic [7:0] out_marker;
  logic [7:0] out_credit = '0;
  logic [63:0] out_data [8];
  logic [2:0] out_bytes [8];

  // AHB-LITE
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Single slave on the bus, so the bus ready is its own ready. The interconnect holds it high in reset.
  assign ahb_hready = ahb_hreadyout | !hresetn;

  gotland_lb dut (
    .core_clk      (core_clk),
    .egr_clk       (egr_clk),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .egr_rst_n     (egr_rst_n),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .test_capture  (test_capture),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_empty      (in_empty),
    .in_error      (in_error),
    .in_data       (in_data),
    .in_ts         (in_ts),
    .in_credit     (in_credit),
    .bus_in_valid  (bus_in_valid),
    .bus_in_data   (bus_in_data),
    .bus_out_valid (bus_out_valid),
    .bus_out_data  (bus_out_data),
    .out0_valid    (out_valid[0]),
    .out0_data     (out_data[0]),
    .out0_last     (out_last[0]),
    .out0_bytes    (out_bytes[0]),
    .out0_error    (out_error[0]),
    .out0_marker   (out_marker[0]),
    .out0_credit   (out_credit[0]),
    .out1_valid    (out_valid[1]),
    .out1_data     (out_data[1]),
    .out1_last     (out_last[1]),
    .out1_bytes    (out_bytes[1]),
    .out1_error    (out_error[1]),
    .out1_marker   (out_marker[1]),
    .out1_credit   (out_credit[1]),
    .out2_valid    (out_valid[2]),
    .out2_data     (out_data[2]),
    .out2_last     (out_last[2]),
    .out2_bytes    (out_bytes[2]),
    .out2_error    (out_error[2]),
    .out2_marker   (out_marker[2]),
    .out2_credit   (out_credit[2]),
    .out3_valid    (out_valid[3]),
    .out3_data     (out_data[3]),
    .out3_last     (out_last[3]),
    .out3_bytes    (out_bytes[3]),
    .out3_error    (out_error[3]),
    .out3_marker   (out_marker[3]),
    .out3_credit   (out_credit[3]),
    .out4_valid    (out_valid[4]),
    .out4_data     (out_data[4]),
    .out4_last     (out_last[4]),
    .out4_bytes    (out_bytes[4]),
    .out4_error    (out_error[4]),
    .out4_marker   (out_marker[4]),
    .out4_credit   (out_credit[4]),
    .out5_valid    (out_valid[5]),
    .out5_data     (out_data[5]),
    .out5_last     (out_last[5]),
    .out5_bytes    (out_bytes[5]),
    .out5_error    (out_error[5]),
    .out5_marker   (out_marker[5]),
    .out5_credit   (out_credit[5]),
    .out6_valid    (out_valid[6]),
    .out6_data     (out_data[6]),
    .out6_last     (out_last[6]),
    .out6_bytes    (out_bytes[6]),
    .out6_error    (out_error[6]),
    .out6_marker   (out_marker[6]),
    .out6_credit   (out_credit[6]),
    .out7_valid    (out_valid[7]),
    .out7_data     (out_data[7]),
    .out7_last     (out_last[7]),
    .out7_bytes    (out_bytes[7]),
    .out7_error    (out_error[7]),
    .out7_marker   (out_marker[7]),
    .out7_credit   (out_credit[7]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // BENCH STATE
  RouteModel route = new();
  Scoreboard sb = new(route);
  StatusModel status = new();
  string test_name = "workload";
  int seed = 1;
  real core_period = 1.0;
  realtime watchdog_ns = 80000.0;
  bit checks_on = 1'b0;
  bit finished = 1'b0;

  longint core_cycle = 0;
  longint egr_cycle = 0;
  int core_low = 0;
  int core_high = 0;
  bit credit_seen = 1'b0;
  realtime core_release = 0.0;
  realtime core_assert = 0.0;
  realtime hresetn_release = 0.0;
  int hclk_low = 0;
  int egr_low = 0;
  int egr_high = 0;
  bit scan_loaded = 1'b0;  // chain data shifted in, no core reset since

  // CLOCK GENERATION
  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core_clk period %0.4f ns", core_period);
    end
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  // 833 ps, alternating 417 and 416 ps halves
  initial begin
    #0.1;
    forever begin
      #0.417 egr_clk = 1'b1;
      #0.416 egr_clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    #0.55;
    forever #5.0 scan_clk = ~scan_clk;
  end

  always @(posedge core_clk) core_cycle++;
  always @(posedge core_rst_n) core_release = $realtime;
  always @(negedge core_rst_n) core_assert = $realtime;
  always @(posedge hresetn) hresetn_release = $realtime;
  always @(posedge egr_clk) egr_cycle++;

  // In test mode a reset port acts only with a capture, so only resets released in function count.
  always @(posedge core_rst_n) begin
    if (!test_mode) status.core_reset(core_assert, $realtime + 10.0 * core_period, $realtime - core_assert >= 64.0);
  end

  // INGRESS SENDER
  Packet tx_queue[$];
  Packet tx_packet = null;
  int tx_beat = 0;
  int in_credits = 0;  // credits held by the sender
  longint beats_in = 0;
  longint packets_in = 0;
  bit ingress_noise = 1'b0;
  int tx_hold_at = -1;  // the sender holds the packet in progress before this beat, -1 for none
  int tx_pause_permille = 0;  // chance per beat inside a packet of a long pause before it
  int tx_pause_left = 0;  // core cycles of the pause still to wait
  int tx_pauses = 0;  // pauses started
  int tx_pause_beat = 0;  // beat before which the last pause started
  logic [63:0] ts_next = 64'h0000_0000_FFFF_F000;

  function automatic void ingress_idle();
    in_valid = 1'b0;
    if (ingress_noise) begin
      in_sop = 1'($urandom);
      in_eop = 1'($urandom);
      in_empty = 4'($urandom);
      in_error = 1'($urandom);
      in_data = {$urandom, $urandom, $urandom, $urandom};
      in_ts = {$urandom, $urandom};
    end else begin
      in_sop = 1'b0;
      in_eop = 1'b0;
      in_empty = '0;
      in_error = 1'b0;
      in_data = '0;
      in_ts = '0;
    end
  endfunction

  function automatic void ingress_step();
    bit fresh_credit;
    if (!core_rst_n) begin
      in_credits = 0;
      if (!test_mode) scan_loaded = 0;
      if (tx_packet != null && tx_beat > 0) begin
        tx_packet.aborted = 1;
        tx_packet.done = 1;
        tx_packet = null;
      end
      ingress_idle();
      return;
    end

    // A credit counts from the cycle after its pulse, so the beat that it grants goes out one cycle later.
    fresh_credit = checks_on && in_credit && !scan_loaded;
    if (fresh_credit) in_credits++;
    if (in_credits > 32) begin
      fail($sformatf("ingress granted %0d credits outstanding, at most 32", in_credits));
      in_credits = 32;
    end

    if (tx_packet == null && tx_queue.size() > 0) begin
      tx_packet = tx_queue.pop_front();
      tx_beat = 0;
    end
    if (tx_packet == null || in_credits - int'(fresh_credit) == 0 || scan_loaded) begin
      ingress_idle();
      return;
    end

    // The link lets a sender leave idle cycles between the beats of a packet.
    if (tx_beat > 0 && tx_beat == tx_hold_at) begin
      ingress_idle();
      return;
    end
    if (tx_pause_left > 0) begin
      tx_pause_left--;
      ingress_idle();
      return;
    end
    if (tx_pause_permille > 0 && tx_beat > 0 && ($urandom % 1000) < tx_pause_permille) begin
      tx_pause_left = 300 + $urandom % 500;
      tx_pauses++;
      tx_pause_beat = tx_beat;
      ingress_idle();
      return;
    end

    // one beat
    if (tx_beat == 0) begin
      sb.add(tx_packet, $realtime);
      status.first_beat(tx_packet.ts, $realtime);
    end
    if (tx_beat == (tx_packet.is_cut() ? 127 : tx_packet.beats() - 1)) begin
      status.last_beat(tx_packet.tail_error(), $realtime);
    end
    in_valid = 1'b1;
    in_sop = (tx_beat == 0);
    in_eop = (tx_beat == tx_packet.beats() - 1);
    in_empty = in_eop ? tx_packet.empty() : 4'($urandom);
    in_error = in_eop ? tx_packet.error_in : tx_packet.error_early;
    in_data = tx_packet.beat(tx_beat);
    in_ts = in_sop ? tx_packet.ts : {$urandom, $urandom};
    in_credits--;
    beats_in++;
    tx_beat++;
    if (in_eop) begin
      tx_packet = null;
      packets_in++;
    end
  endfunction

  // PASS-THROUGH BUS
  // bus_mode 0 idle, 1 random pulses and bursts, 2 scripted pattern, 3 a new word every cycle
  int bus_mode = 0;
  bit bus_script[$];
  logic [511:0] bus_expected[$];
  longint bus_expected_cycle[$];
  int bus_burst = 0;
  int bus_latency_min = 1000;
  int bus_latency_max = -1;
  longint bus_beats = 0;

  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  function automatic void bus_step();
    int latency;
    bit send;

    // monitor
    if (checks_on && core_rst_n && core_high > 8 && bus_mode != 3) begin
      if (bus_out_valid) begin
        if (bus_expected.size() == 0) begin
          fail("bus_out_valid with no bus word in flight");
        end else begin
          latency = int'(core_cycle - bus_expected_cycle[0]);
          if (latency < bus_latency_min) bus_latency_min = latency;
          if (latency > bus_latency_max) bus_latency_max = latency;
          if (latency != 2) fail($sformatf("bus word came out after %0d core cycles", latency));
          if (bus_out_data !== bus_expected[0]) fail("bus_out_data differs from the word sent in");
          void'(bus_expected.pop_front());
          void'(bus_expected_cycle.pop_front());
        end
      end
      while (bus_expected.size() > 0 && core_cycle - bus_expected_cycle[0] > 2) begin
        fail($sformatf("bus word sent at cycle %0d never came out", bus_expected_cycle[0]));
        void'(bus_expected.pop_front());
        void'(bus_expected_cycle.pop_front());
      end
    end

    // driver
    send = 0;
    if (core_rst_n && core_high > 8) begin
      case (bus_mode)
        1: begin
          if (bus_burst > 0) begin
            send = 1;
            bus_burst--;
          end else if ($urandom % 4 == 0) begin
            send = 1;
            bus_burst = ($urandom % 3 == 0) ? $urandom % 12 : 0;
          end
        end
        2: begin
          if (bus_script.size() > 0) send = bus_script.pop_front();
        end
        default: ;
      endcase
    end
    if (bus_mode == 3) begin
      bus_in_valid = 1'b1;
      bus_in_data = {16{core_cycle[31:0]}};
    end else if (send) begin
      bus_in_valid = 1'b1;
      bus_in_data = random_wide();
      bus_expected.push_back(bus_in_data);
      bus_expected_cycle.push_back(core_cycle);
      bus_beats++;
    end else begin
      bus_in_valid = 1'b0;
      bus_in_data = (bus_mode == 1) ? random_wide() : bus_in_data;
    end
  endfunction

  function automatic void bus_pattern(int valid_cycles, int idle_cycles);
    repeat (valid_cycles) bus_script.push_back(1'b1);
    repeat (idle_cycles) bus_script.push_back(1'b0);
  endfunction

  // CORE DOMAIN STEP
  // In test mode the core domain sees no PLL edge outside a capture, so reset cycles count only in function.
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      core_low = test_mode ? 0 : core_low + 1;
      core_high = 0;
    end else begin
      core_high++;
      core_low = 0;
    end
    if (checks_on && core_low > 5 && !test_mode) begin
      if (in_credit) fail("in_credit pulsed while the core was in reset");
      if (bus_out_valid) fail("bus_out_valid high while the core was in reset");
    end
    if (!core_rst_n) begin
      bus_expected.delete();
      bus_expected_cycle.delete();
      credit_seen = 0;
    end else if (in_credit) begin
      credit_seen = 1;
    end
    if (checks_on && core_rst_n && core_high == 17 && !credit_seen && !test_mode) begin
      fail("no in_credit within 16 core cycles after core_rst_n release");
    end
    ingress_step();
    bus_step();
  end

  // OUTPUT RECEIVERS
  int rx_window[8] = '{default: 0};  // credits granted after each egress reset
  int rx_rate[8] = '{default: 0};  // chance per mille per cycle of returning an owed credit
  bit rx_hold[8] = '{default: 0};
  bit rx_early[8] = '{default: 0};  // one credit in the first cycle after egr_rst_n release
  int rx_burst[8] = '{default: 0};  // credits to grant one per cycle, beyond the window
  bit rx_on = 1;
  int rx_owed[8] = '{default: 0};
  longint rx_granted[8] = '{default: 0};
  longint rx_words[8] = '{default: 0};
  bit step_request[8] = '{default: 0};
  bit step_wait[8] = '{default: 0};
  longint step_cycle[8] = '{default: 0};
  int credit_to_beat_max = -1;

  function automatic void receiver_step(int k);
    int latency;
    if (!rx_on) return;
    out_credit[k] = 1'b0;
    if (!egr_rst_n) begin
      if (checks_on && egr_low > 4 && out_valid[k]) fail($sformatf("out%0d_valid high in egress reset", k));
      rx_owed[k] = 0;
      rx_granted[k] = 0;
      rx_words[k] = 0;
      step_request[k] = 0;
      step_wait[k] = 0;
      sb.drop_partial(k);
      return;
    end
    if (!checks_on) return;

    // word
    if (out_valid[k]) begin
      rx_words[k]++;
      if (rx_words[k] > rx_granted[k]) begin
        fail($sformatf("out%0d sent word %0d with %0d credits granted", k, rx_words[k], rx_granted[k]));
      end
      if (step_wait[k]) begin
        latency = int'(egr_cycle - step_cycle[k]);
        if (latency > credit_to_beat_max) credit_to_beat_max = latency;
        if (latency > 6) fail($sformatf("out%0d: next word %0d egress cycles after its credit", k, latency));
        step_wait[k] = 0;
      end
      sb.word_out(k, out_data[k], out_last[k], out_bytes[k], out_error[k], out_marker[k], $realtime);
      rx_owed[k]++;
    end

    // credit
    if (egr_high == 1 && rx_early[k]) begin
      out_credit[k] = 1'b1;
      rx_granted[k]++;
    end
    if (egr_high == 8) rx_owed[k] += rx_window[k];
    if (egr_high >= 8) begin
      if (step_request[k]) begin
        out_credit[k] = 1'b1;
        rx_granted[k]++;
        step_request[k] = 0;
        step_wait[k] = 1;
        step_cycle[k] = egr_cycle + 1;
      end else if (rx_burst[k] > 0) begin
        out_credit[k] = 1'b1;
        rx_granted[k]++;
        rx_burst[k]--;
      end else if (!rx_hold[k] && rx_owed[k] > 0 && ($urandom % 1000) < rx_rate[k]) begin
        out_credit[k] = 1'b1;
        rx_granted[k]++;
        rx_owed[k]--;
      end
    end
  endfunction

  always @(negedge egr_clk) begin
    if (!egr_rst_n) begin
      egr_low = test_mode ? 0 : egr_low + 1;
      egr_high = 0;
    end else begin
      egr_high++;
      egr_low = 0;
    end
    for (int k = 0; k < 8; k++) receiver_step(k);
  end

  // AHB-LITE MASTER
  always @(negedge hresetn) ahb_idle();

  always @(negedge hclk) begin
    hclk_low = hresetn ? 0 : hclk_low + 1;
    if (checks_on && hclk_low > 3 && (!ahb_hreadyout || ahb_hresp)) begin
      fail("AHB slave not idle with OKAY in hresetn");
    end
  end

  typedef struct {
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
    realtime started;  // address phase
  } ahb_result_t;

  function automatic bit routed_address(logic [11:0] addr);
    return addr == HASH_SEED || (addr >= TABLE && int'(addr - TABLE) / 4 < route.entries);
  endfunction

  // STATUS read against the reference model, where the model is certain
  function automatic void status_check(logic [31:0] data, realtime from_time, realtime until_time);
    string names[2] = '{"TS_DECREASE", "ERROR_SEEN"};
    int value;
    for (int b = 0; b < 2; b++) begin
      value = status.expected(b, from_time, until_time);
      if (value >= 0 && data[b] != value[0]) begin
        fail($sformatf("STATUS reads %08h, the reference model gives %s = %0d", data, names[b], value));
      end
    end
  endfunction

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, input logic [1:0] trans, input bit select,
                              output ahb_result_t result);
    Version version;
    bit routed;
    bit status_access;
    bit error_first;
    bit timed;
    result.rdata = '0;
    result.error = 0;
    result.aborted = 0;
    result.waits = 0;
    result.started = 0.0;

    // address phase
    @(negedge hclk);
    while (hresetn && !ahb_hreadyout) @(negedge hclk);
    if (!hresetn) begin
      result.aborted = 1;
      return;
    end
    timed = core_rst_n && $realtime - core_release > 200.0 && $realtime - hresetn_release > 200.0;
    ahb_hsel = select;
    ahb_haddr = addr;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);
    routed = select && write && size == 3'd2 && trans[1] && routed_address(addr);
    if (routed) version = route.begin_write(addr == HASH_SEED ? -1 : int'(addr - TABLE) / 4, wdata, $realtime);
    status_access = select && size == 3'd2 && trans[1] && addr[11:2] == STATUS[11:2];
    result.started = $realtime;
    @(negedge hclk);

    // data phase
    ahb_idle();
    ahb_hwdata = write ? wdata : 32'($urandom);
    error_first = 0;
    forever begin
      if (!hresetn) begin
        result.aborted = 1;
        if (routed) route.end_write(version, 1, FOREVER);
        if (status_access && write) status.write(wdata, result.started, $realtime + 400.0, 0);
        return;
      end
      if (ahb_hreadyout) break;
      if (ahb_hresp) begin
        if (error_first) fail($sformatf("AHB ERROR first cycle lasted more than one cycle at %03h", addr));
        error_first = 1;
      end else if (error_first) begin
        fail($sformatf("AHB hresp fell before hreadyout rose at %03h", addr));
        error_first = 0;
      end
      result.waits++;
      if (result.waits > 400) begin
        fail($sformatf("AHB access to %03h not answered after 400 hclk cycles", addr));
        result.aborted = 1;
        if (routed) route.end_write(version, 1, FOREVER);
        if (status_access && write) status.write(wdata, result.started, FOREVER, 0);
        return;
      end
      @(negedge hclk);
    end
    result.error = ahb_hresp;
    result.rdata = ahb_hrdata;
    if (timed && result.waits > 16) fail($sformatf("AHB access to %03h took %0d wait states", addr, result.waits));
    if (ahb_hresp && !error_first) fail($sformatf("AHB ERROR at %03h without its first cycle", addr));
    if (routed) route.end_write(version, !result.error, $realtime + HCLK_PERIOD);
    if (status_access && !result.error) begin
      if (write) begin
        status.write(wdata, result.started, $realtime, 1);
      end else begin
        status_check(result.rdata, result.started, $realtime);
      end
    end
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_result_t result;
    ahb_transfer(1, addr, data, 3'd2, 2'b10, 1, result);
    if (!result.aborted && result.error) fail($sformatf("write of %08h to %03h got ERROR", data, addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_result_t result;
    ahb_transfer(0, addr, 32'd0, 3'd2, 2'b10, 1, result);
    if (!result.aborted && result.error) fail($sformatf("read of %03h got ERROR", addr));
    data = result.rdata;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                            input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s (%03h) reads %08h, expected %08h under mask %08h", name, addr, data, value, mask));
    end
  endtask

  task automatic table_write(input int index, input logic [2:0] value);
    reg_write(TABLE + 12'(4 * index), {29'($urandom), value});
  endtask

  // STIMULUS
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic egr_cycles(input int count);
    repeat (count) @(negedge egr_clk);
  endtask

  task automatic wait_beats(input longint count, input realtime timeout);
    realtime start;
    start = $realtime;
    while (beats_in < count && $realtime - start < timeout) core_cycles(1);
    if (beats_in < count) fail($sformatf("ingress took %0d beats, %0d expected", beats_in, count));
  endtask

  // until the sender starts a pause before beat first_beat or later of a packet
  task automatic wait_pause(input int first_beat, input realtime timeout);
    realtime start;
    int pauses;
    start = $realtime;
    pauses = tx_pauses;
    while ((tx_pauses == pauses || tx_pause_beat < first_beat) && $realtime - start < timeout) begin
      if (tx_pauses != pauses) pauses = tx_pauses;
      core_cycles(1);
    end
    if (tx_pauses == pauses || tx_pause_beat < first_beat) fail("the sender made no pause inside a packet");
  endtask

  task automatic wait_words(input int k, input int count, input realtime timeout);
    realtime start;
    start = $realtime;
    while (sb.assembly[k].size() < count && $realtime - start < timeout) egr_cycles(1);
    if (sb.assembly[k].size() < count) fail($sformatf("out%0d is not inside a long packet", k));
  endtask

  function automatic logic [63:0] take_ts();
    ts_next += 64'(1 + $urandom % 7);
    return ts_next;
  endfunction

  function automatic Packet make_packet(Flow flow, int length);
    Packet p;
    p = make_frame(flow, length);
    p.ts = take_ts();
    return p;
  endfunction

  function automatic void send(Packet p);
    tx_queue.push_back(p);
  endfunction

  function automatic Flow random_flow();
    Flow flow;
    int pick;
    flow = new();
    pick = $urandom % 10;
    flow.randomize_flow(pick < 5 ? 4 : (pick < 8 ? 6 : 0));
    flow.tags = ($urandom % 4 == 0) ? 1 + $urandom % 2 : 0;
    if (flow.kind == 0) flow.ethertype = ($urandom % 2) ? 16'h0806 : 16'h88CC;
    return flow;
  endfunction

  // a flow that the present seed and table send to one output
  function automatic Flow flow_for(int out, int length);
    Flow flow;
    Packet probe;
    repeat (2000) begin
      flow = random_flow();
      probe = make_frame(flow, length);
      if (route.output_now(flow_key(probe)) == out) return flow;
    end
    fail($sformatf("no flow found for out%0d", out));
    return flow;
  endfunction

  function automatic int random_length();
    case ($urandom % 20)
      0, 1, 2: return 1 + $urandom % 16;
      3, 4, 5: return 17 + $urandom % 47;
      6: return 600 + $urandom % 900;
      default: return 64 + $urandom % 256;
    endcase
  endfunction

  // bursts of back-to-back packets of one flow
  task automatic random_traffic(Flow pool[$], int count, int error_permille);
    Flow flow;
    Packet p;
    int burst;
    while (count > 0) begin
      flow = pool[$urandom % pool.size()];
      burst = 1 + $urandom % 6;
      while (burst > 0 && count > 0) begin
        p = make_packet(flow, random_length());
        p.error_in = ($urandom % 1000) < error_permille;
        send(p);
        burst--;
        count--;
      end
    end
  endtask

  task automatic wait_sent(input realtime timeout);
    realtime start;
    start = $realtime;
    while (tx_queue.size() > 0 || tx_packet != null) begin
      if ($realtime - start > timeout) begin
        fail($sformatf("ingress stalled: %0d packets not sent, %0d credits held", tx_queue.size(), in_credits));
        tx_queue.delete();
        tx_packet = null;
        return;
      end
      core_cycles(8);
    end
  endtask

  task automatic wait_drain(input realtime timeout);
    realtime start;
    start = $realtime;
    wait_sent(timeout);
    while (sb.missing() > 0) begin
      if ($realtime - start > timeout) begin
        fail($sformatf("%0d packets still missing after %0.0f ns", sb.missing(), timeout));
        sb.final_check($realtime);
        for (int i = sb.open_from; i < sb.sent.size(); i++) sb.sent[i].done = 1;
        sb.advance();
        return;
      end
      core_cycles(16);
    end
    core_cycles(100);
  endtask

  task automatic set_receivers(input int window, input int rate_low, input int rate_high);
    for (int k = 0; k < 8; k++) begin
      rx_window[k] = window;
      rx_rate[k] = rate_low + $urandom % (rate_high - rate_low + 1);
    end
  endtask

  // START AND END
  task automatic start_up();
    logic [31:0] entries;
    status.latency = 10.0 * core_period;
    ahb_idle();
    core_rst_n = 1'b0;
    egr_rst_n = 1'b0;
    hresetn = 1'b0;
    #100.0;
    hresetn = 1'b1;
    #1.3;
    egr_rst_n = 1'b1;
    #0.7;
    core_rst_n = 1'b1;
    checks_on = 1;
    core_cycles(20);
    reg_read(TABLE_ENTRIES, entries);
    if (entries >= 128 && entries <= 512 && (entries & (entries - 1)) == 0) begin
      route.entries = int'(entries);
    end else begin
      fail($sformatf("TABLE_ENTRIES reads %0d, not a power of two from 128 to 512", entries));
    end
  endtask

  task automatic finish_test();
    if (finished) return;
    finished = 1;
    $display("packets in %0d, beats in %0d, bus words %0d, packets lost in reset windows %0d", packets_in, beats_in,
             bus_beats, sb.lost());
    for (int k = 0; k < 8; k++) begin
      $display("out%0d: %0d packets, %0d cut short, %0d markers", k, sb.packets_out[k], sb.truncated_out[k],
               sb.markers_out[k]);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // A run may raise watchdog_ns while it waits.
  initial begin
    while ($realtime < watchdog_ns) #(watchdog_ns - $realtime);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
    finish_test();
  end

  task automatic check_counts(input int drops);
    logic [31:0] count;
    int total;
    total = 0;
    for (int k = 0; k < 8; k++) begin
      reg_read(PKT_COUNT + 12'(4 * k), count);
      total += int'(count);
      if (drops < 0 && count != 32'(sb.packets_out[k])) begin
        fail($sformatf("PKT_COUNT %0d reads %0d, out%0d delivered %0d packets", k, count, k, sb.packets_out[k]));
      end
      if (drops >= 0 && count < 32'(sb.packets_out[k])) begin
        fail($sformatf("PKT_COUNT %0d reads %0d, below the %0d packets delivered", k, count, sb.packets_out[k]));
      end
    end
    reg_read(DROP_COUNT, count);
    $display("PKT_COUNT total %0d, DROP_COUNT %0d", total, count);
    if (drops < 0 && count != 0) fail($sformatf("DROP_COUNT reads %0d with no egress reset", count));
    if (drops >= 0) begin
      if (count == 0) fail("DROP_COUNT reads 0 after an egress reset in mid-traffic");
      if (total + int'(count) != sb.sent.size()) begin
        fail($sformatf("PKT_COUNT total %0d plus DROP_COUNT %0d is not the %0d packets sent in", total, count,
                       sb.sent.size()));
      end
    end
  endtask

  task automatic check_watermark();
    logic [31:0] low;
    logic [31:0] high;
    reg_read(WATERMARK_LO, low);
    reg_read(WATERMARK_HI, high);
    if ({high, low} != sb.newest_ts) begin
      fail($sformatf("watermark reads %0d with nothing in flight, newest timestamp %0d", {high, low}, sb.newest_ts));
    end
  endtask

  // RATE AT EVERY PACKET SIZE
  localparam int RATE_WARM_CYCLES = 1500;
  localparam int RATE_COUNT_CYCLES = 3000;
  localparam int RATE_SIZES[8] = '{32, 64, 256, 512, 1024, 1500, 1792, 2048};

  // Packets of one size, in turn to all eight outputs or all to one. The sender keeps a backlog
  // through the window and every receiver grants a credit in every egr_clk cycle.
  task automatic size_rate(input int bytes, input bit spread, input int out, output int rate);
    Flow flows[8];
    int count;
    longint start_beats;
    for (int k = 0; k < 8; k++) flows[k] = flow_for(spread ? k : out, bytes);
    count = (RATE_WARM_CYCLES + RATE_COUNT_CYCLES) / ((bytes + 15) / 16) + 16;
    start_beats = beats_in;
    for (int i = 0; i < count; i++) send(make_packet(flows[i % 8], bytes));
    wait_beats(start_beats + 1, 1000.0);
    core_cycles(RATE_WARM_CYCLES);
    start_beats = beats_in;
    core_cycles(RATE_COUNT_CYCLES);
    rate = int'((beats_in - start_beats) * 1000 / RATE_COUNT_CYCLES);
    if (tx_queue.size() == 0) fail($sformatf("the sender ran out of %0d-byte packets inside the window", bytes));

    // Packets not yet started were never presented, so they are dropped before the drain.
    tx_queue.delete();
    wait_drain(40000.0);
  endtask

  task automatic size_rates(output int spread_least, output int single_least);
    int rate;
    spread_least = 1000000;
    single_least = 1000000;
    for (int k = 0; k < 8; k++) rx_burst[k] = 1000000000;
    foreach (RATE_SIZES[i]) begin
      size_rate(RATE_SIZES[i], 1, 0, rate);
      $display("spread over all outputs, %0d-byte packets: %0d beats per 1000 cycles", RATE_SIZES[i], rate);
      if (rate < spread_least) spread_least = rate;
      size_rate(RATE_SIZES[i], 0, i % 8, rate);
      $display("single output out%0d, %0d-byte packets: %0d beats per 1000 cycles", i % 8, RATE_SIZES[i], rate);
      if (rate < single_least) single_least = rate;
    end
    for (int k = 0; k < 8; k++) rx_burst[k] = 0;
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    Flow flows[16];
    longint start_beats;
    int spread;
    int single;
    longint mixed;
    Flow short_flows[8];
    int short_rate;
    int spread_least;
    int single_least;

    watchdog_ns = 300000.0;
    set_receivers(64, 1000, 1000);
    start_up();
    for (int i = 0; i < 16; i++) flows[i] = flow_for(i / 2, 256);
    bus_mode = 1;

    // spread over all outputs
    for (int i = 0; i < 200; i++) send(make_packet(flows[2 * (i % 8) + (i / 8) % 2], 256));
    wait_beats(300, 5000.0);
    start_beats = beats_in;
    core_cycles(2000);
    spread = int'((beats_in - start_beats) * 1000 / 2000);
    wait_drain(20000.0);

    // two- to four-beat packets over all outputs
    // Each lane chooses its next packet while it reads the last beats of the one before. One-beat
    // packets are held back by the descriptor FIFO instead, so they are not measured.
    for (int beats = 2; beats <= 4; beats++) begin
      for (int k = 0; k < 8; k++) short_flows[k] = flow_for(k, 16 * beats);
      for (int i = 0; i < 3200 / beats; i++) send(make_packet(short_flows[i % 8], 16 * beats));
      wait_beats(beats_in + 300, 5000.0);
      start_beats = beats_in;
      core_cycles(2000);
      short_rate = int'((beats_in - start_beats) * 1000 / 2000);
      $display("spread over all outputs, %0d-beat packets: %0d beats per 1000 cycles", beats, short_rate);
      if (short_rate < 1000) begin
        fail($sformatf("spread traffic of %0d-beat packets passed %0d beats per 1000 cycles, at least 1000 wanted",
                       beats, short_rate));
      end
      wait_drain(20000.0);
    end

    // single output
    start_beats = beats_in;
    for (int i = 0; i < 100; i++) send(make_packet(flows[i % 2], 256));

    // The window opens once the holding FIFO has filled, so the figure is the queue's rate.
    wait_beats(start_beats + 400, 10000.0);
    start_beats = beats_in;
    core_cycles(2000);
    single = int'((beats_in - start_beats) * 1000 / 2000);
    wait_drain(20000.0);

    // Single output again, with whole-beat packets of 9 to 16 beats, so the last beats fall on
    // every holding FIFO address. It starts once on an even and once on an odd core cycle, so
    // each lane carries the stream once. The count may miss one beat at each end of the window.
    for (int parity = 0; parity < 2; parity++) begin
      while (core_cycle % 2 != parity) core_cycles(1);
      start_beats = beats_in;
      for (int i = 0; i < 200; i++) send(make_packet(flows[i % 2], 16 * (9 + $urandom % 8)));
      wait_beats(start_beats + 400, 10000.0);
      start_beats = beats_in;
      core_cycles(4000);
      mixed = beats_in - start_beats;
      $display("single output, 9 to 16 beats, start parity %0d: %0d beats in 4000 core cycles", parity, mixed);
      if (mixed < 1999) begin
        fail($sformatf("single-output traffic of 9 to 16 beats passed %0d beats in 4000 cycles, 1999 wanted", mixed));
      end
      wait_drain(20000.0);
    end

    // bus pulse, idle and back to back
    bus_mode = 2;
    bus_pattern(1, 8);
    bus_pattern(16, 3);
    repeat (3) bus_pattern(1, 1);
    bus_pattern(1, 10);
    bus_pattern(32, 4);
    core_cycles(100);

    // credit to beat, one credit at a time with data waiting
    for (int k = 0; k < 8; k++) rx_hold[k] = 1;
    for (int i = 0; i < 64; i++) send(make_packet(flows[2 * (i % 8) + (i / 8) % 2], 128));
    wait_sent(10000.0);
    for (int k = 0; k < 8; k++) begin
      realtime start = $realtime;
      while (rx_words[k] < rx_granted[k] && $realtime - start < 5000.0) egr_cycles(4);
      if (rx_words[k] != rx_granted[k]) fail($sformatf("out%0d kept %0d credits unused with data queued", k,
                                                    rx_granted[k] - rx_words[k]));
    end
    core_cycles(100);
    for (int k = 0; k < 8; k++) begin
      repeat (10) begin
        realtime start = $realtime;
        step_request[k] = 1;
        egr_cycles(1);
        while ((step_request[k] || step_wait[k]) && $realtime - start < 200.0) egr_cycles(1);
        if (step_wait[k]) begin
          fail($sformatf("out%0d sent nothing within 200 ns of a credit with data queued", k));
          step_wait[k] = 0;
        end
        egr_cycles(12);
      end
    end
    for (int k = 0; k < 8; k++) rx_hold[k] = 0;
    wait_drain(20000.0);
    bus_mode = 0;
    check_counts(-1);

    // every packet size, last because the receivers then hold more credits than the outputs count
    // The least rates are bounded by sign-off's goals on the two figures, not by a failure here,
    // because a run that fails gives sign-off none of its figures.
    size_rates(spread_least, single_least);
    check_counts(-1);

    $display("FIGURE spread_beats_per_kcycle %0d", spread);
    $display("FIGURE single_beats_per_kcycle %0d", single);
    $display("FIGURE spread_least_beats_per_kcycle %0d", spread_least);
    $display("FIGURE single_least_beats_per_kcycle %0d", single_least);
    $display("FIGURE bus_latency_cycles %0d", bus_latency_max);
    $display("FIGURE credit_to_beat_cycles %0d", credit_to_beat_max);
    if (spread < 1000) fail($sformatf("spread traffic passed %0d beats per 1000 cycles, at least 1000 wanted", spread));
    if (single < 500) fail($sformatf("single-output traffic passed %0d beats per 1000 cycles, at least 500 wanted", single));
    if (credit_to_beat_max < 0) fail("no credit-to-beat time was measured");
  endtask

  // TEST: RANDOM FLOWS
  task automatic test_random();
    Flow pool[$];
    longint start_beats;
    longint start_cycle;
    longint end_cycle;
    int figure;
    logic [31:0] count;
    logic [31:0] last_count[8];
    int errored;

    set_receivers(64, 1000, 1000);
    start_up();
    for (int i = 0; i < 40; i++) pool.push_back(random_flow());

    // free-running outputs, for the figure
    bus_mode = 1;
    random_traffic(pool, 220, 20);
    wait_beats(1, 1000.0);
    start_beats = beats_in;
    start_cycle = core_cycle;
    wait_sent(40000.0);
    end_cycle = core_cycle;
    figure = int'((beats_in - start_beats) * 1000 / (end_cycle - start_cycle));
    wait_drain(20000.0);

    // backpressure, holds and noise
    set_receivers(48, 150, 1000);
    ingress_noise = 1;
    random_traffic(pool, 220, 20);
    fork
      begin
        while (tx_queue.size() > 0) begin
          int k = $urandom % 8;
          rx_hold[k] = 1;
          core_cycles(200 + $urandom % 800);
          rx_hold[k] = 0;
          core_cycles(200);
        end
      end
      begin
        foreach (last_count[k]) last_count[k] = '0;
        while (tx_queue.size() > 0) begin
          int k = $urandom % 8;
          reg_read(PKT_COUNT + 12'(4 * k), count);
          if (count < last_count[k]) fail($sformatf("PKT_COUNT %0d went back from %0d to %0d", k, last_count[k], count));
          last_count[k] = count;
        end
      end
    join
    wait_drain(40000.0);
    ingress_noise = 0;
    bus_mode = 0;

    check_counts(-1);
    check_watermark();
    errored = 0;
    foreach (sb.sent[i]) errored += sb.sent[i].tail_error();
    $display("%0d packets with an errored last beat", errored);
    reg_expect(STATUS, (errored > 0) ? ERROR_SEEN : 32'h0, 32'h3, "STATUS");
    $display("FIGURE random_beats_per_kcycle %0d", figure);
    $display("FIGURE bus_latency_cycles %0d", bus_latency_min);
  endtask

  // TEST: PARSER CASES
  function automatic Flow case_flow(int kind, int tags, logic [7:0] protocol, int ihl, logic [15:0] fragment);
    Flow flow;
    flow = new();
    flow.randomize_flow(kind);
    flow.tags = tags;
    flow.protocol = protocol;
    flow.ihl = ihl;
    flow.fragment = fragment;
    return flow;
  endfunction

  // both directions, back to back
  task automatic send_pair(Flow flow, int length);
    Packet forward;
    Packet backward;
    forward = make_packet(flow, length);
    backward = make_packet(flow.reversed(), length);
    if (flow_key(forward) != flow_key(backward)) fail("reference key is not symmetric");
    send(forward);
    send(backward);
  endtask

  task automatic parser_cases();
    Flow flow;
    Packet p;
    int ipv4_cut[6] = '{20, 30, 36, 40, 46, 50};
    int ipv6_cut[6] = '{30, 54, 62, 70, 74, 78};
    int options_cut[4] = '{70, 83, 84, 85};

    // IPv4
    send_pair(case_flow(4, 0, 8'd6, 5, 16'h4000), 64);
    send_pair(case_flow(4, 0, 8'd17, 15, 16'h0000), 120);
    send_pair(case_flow(4, 0, 8'd132, 8, 16'h4000), 90);
    send_pair(case_flow(4, 0, 8'd1, 5, 16'h0000), 64);
    send_pair(case_flow(4, 0, 8'd47, 6, 16'h0000), 100);
    send_pair(case_flow(4, 0, 8'd6, 5, 16'h2000), 80);
    send_pair(case_flow(4, 0, 8'd17, 5, 16'h0064), 80);
    send_pair(case_flow(4, 0, 8'd6, 7, 16'h0001), 80);
    send_pair(case_flow(4, 0, 8'd6, 5, 16'h3FFF), 80);

    // IPv6
    send_pair(case_flow(6, 0, 8'd6, 5, 0), 100);
    send_pair(case_flow(6, 0, 8'd17, 5, 0), 100);
    send_pair(case_flow(6, 0, 8'd132, 5, 0), 100);
    send_pair(case_flow(6, 0, 8'd0, 5, 0), 100);
    send_pair(case_flow(6, 0, 8'd58, 5, 0), 100);
    send_pair(case_flow(6, 0, 8'd44, 5, 0), 100);

    // VLAN tags
    flow = case_flow(4, 1, 8'd6, 5, 16'h4000);
    flow.tpid[0] = 16'h8100;
    send_pair(flow, 70);
    flow = case_flow(6, 1, 8'd17, 5, 0);
    flow.tpid[0] = 16'h88A8;
    send_pair(flow, 90);
    flow = case_flow(4, 2, 8'd17, 15, 16'h0000);
    flow.tpid[0] = 16'h88A8;
    flow.tpid[1] = 16'h8100;
    send_pair(flow, 128);
    flow = case_flow(6, 2, 8'd6, 5, 0);
    send_pair(flow, 100);
    flow = case_flow(4, 3, 8'd6, 5, 16'h4000);
    flow.tpid = '{16'h8100, 16'h8100, 16'h8100};
    send_pair(flow, 100);

    // non-IP
    flow = case_flow(0, 0, 8'd0, 5, 0);
    send_pair(flow, 60);
    flow = case_flow(0, 1, 8'd0, 5, 0);
    flow.ethertype = 16'h88CC;
    send_pair(flow, 64);
    flow = case_flow(0, 0, 8'd0, 5, 0);
    flow.ethertype = 16'h8847;
    send_pair(flow, 200);

    // equal endpoints, equal addresses
    flow = case_flow(4, 0, 8'd6, 5, 16'h4000);
    flow.dst_ip = flow.src_ip;
    flow.dst_port = flow.src_port;
    send_pair(flow, 64);
    flow = case_flow(6, 0, 8'd17, 5, 0);
    flow.dst_ip = flow.src_ip;
    send_pair(flow, 80);

    // endpoints equal down to each 16-bit slice
    for (int shared = 1; shared <= 8; shared++) begin
      repeat (2) begin
        flow = case_flow(6, 0, 8'd17, 5, 0);
        for (int b = 127; b > 127 - 16 * shared; b--) flow.dst_ip[b] = flow.src_ip[b];
        send_pair(flow, 100);
      end
    end
    for (int shared = 1; shared <= 2; shared++) begin
      repeat (2) begin
        flow = case_flow(4, 0, 8'd6, 5, 16'h4000);
        for (int b = 31; b > 31 - 16 * shared; b--) flow.dst_ip[b] = flow.src_ip[b];
        send_pair(flow, 64);
        flow = case_flow(0, 0, 8'd0, 5, 0);
        for (int b = 47; b > 47 - 16 * shared; b--) flow.dst_mac[b] = flow.src_mac[b];
        send_pair(flow, 64);
      end
    end

    // long packets, key ends after six beats
    send_pair(case_flow(4, 0, 8'd6, 5, 16'h4000), 150);
    send_pair(case_flow(6, 2, 8'd17, 5, 0), 400);

    // with in_error
    p = make_packet(case_flow(4, 0, 8'd6, 5, 16'h4000), 77);
    p.error_in = 1;
    send(p);

    // one-beat packets back to back
    for (int i = 0; i < 12; i++) begin
      p = make_packet(random_flow(), 1 + $urandom % 16);
      p.junk_tail = i % 2;
      send(p);
    end
    for (int i = 0; i < 6; i++) send_pair(case_flow(0, 0, 8'd0, 5, 0), 16);

    // short packets with cut headers and noise past the end
    foreach (ipv4_cut[i]) begin
      p = make_packet(case_flow(4, 0, 8'd6, 5, 16'h4000), ipv4_cut[i]);
      p.junk_tail = 1;
      send(p);
    end
    foreach (ipv6_cut[i]) begin
      p = make_packet(case_flow(6, 0, 8'd17, 5, 0), ipv6_cut[i]);
      p.junk_tail = 1;
      send(p);
    end
    flow = case_flow(4, 2, 8'd6, 15, 16'h0000);
    foreach (options_cut[i]) begin
      p = make_packet(flow, options_cut[i]);
      p.junk_tail = 1;
      send(p);
    end
  endtask

  task automatic test_parser();
    logic [31:0] seeds[4];
    int pairs;
    Packet a;
    Packet b;

    set_receivers(64, 1000, 1000);
    start_up();
    seeds = '{32'hFFFFFFFF, $urandom, $urandom, $urandom};
    foreach (seeds[s]) begin
      if (s > 0) reg_write(HASH_SEED, seeds[s]);
      parser_cases();
      wait_drain(20000.0);
    end

    // both directions on one output
    pairs = 0;
    for (int i = 0; i + 1 < sb.sent.size(); i++) begin
      a = sb.sent[i];
      b = sb.sent[i + 1];
      if (a.output_seen >= 0 && b.output_seen >= 0 && flow_key(a) == flow_key(b) && a.output_seen != b.output_seen) begin
        fail($sformatf("packets %0d and %0d of one flow left on out%0d and out%0d", a.id, b.id, a.output_seen,
                       b.output_seen));
      end
      if (a.output_seen >= 0 && flow_key(a) == flow_key(b)) pairs++;
    end
    $display("%0d flow pairs compared", pairs);

    // packets over 128 beats are cut and marked
    send(make_packet(case_flow(4, 0, 8'd6, 5, 16'h4000), 2048));
    a = make_packet(case_flow(4, 0, 8'd17, 5, 16'h4000), 2048);
    a.error_in = 1;
    send(a);
    send(make_packet(case_flow(6, 0, 8'd6, 5, 0), 2049));
    send(make_packet(case_flow(4, 1, 8'd6, 5, 16'h4000), 3200));
    send(make_packet(case_flow(0, 0, 8'd0, 5, 0), 16));
    send(make_packet(case_flow(4, 0, 8'd6, 5, 16'h4000), 64));
    wait_drain(20000.0);

    // 128-beat packets back to back
    // Each waits at the head of the holding FIFO until its last beat has arrived, with the FIFO all
    // but full behind it. There are more than the 32 descriptor entries, so every entry holds one.
    for (int i = 0; i < 34; i++) send(make_packet(case_flow(4, 0, 8'd6, 5, 16'h4000), 2048));
    wait_drain(40000.0);
    check_counts(-1);
    reg_expect(STATUS, ERROR_SEEN, 32'h3, "STATUS after errored and cut packets");
  endtask

  // TEST: CONFIGURATION CHANGES IN TRAFFIC
  task automatic test_config();
    Flow pool[$];
    int index;
    Flow flow;
    Flow entry_flows[512];
    int found;

    set_receivers(64, 500, 1000);
    start_up();
    for (int i = 0; i < 32; i++) pool.push_back(random_flow());
    bus_mode = 1;
    random_traffic(pool, 450, 10);
    fork
      begin
        for (int i = 0; i < 90 && tx_queue.size() > 0; i++) begin
          index = $urandom % route.entries;
          table_write(index, 3'($urandom));
          if (i % 4 == 0) reg_expect(TABLE + 12'(4 * index), {29'd0, route.entry_now(index)}, 32'h7, "TABLE");
          if (i % 30 == 29) reg_write(HASH_SEED, $urandom);
        end
      end
    join
    wait_drain(40000.0);
    bus_mode = 0;

    reg_expect(HASH_SEED, route.seed_now(), 32'hFFFFFFFF, "HASH_SEED");
    for (int i = 0; i < 24; i++) begin
      index = $urandom % route.entries;
      reg_expect(TABLE + 12'(4 * index), {29'd0, route.entry_now(index)}, 32'h7, "TABLE");
    end

    // every entry at i mod 8, then inverted
    found = 0;
    while (found < route.entries) begin
      flow = random_flow();
      index = int'(flow_hash(flow_key(make_frame(flow, 64)), route.seed_now())) & (route.entries - 1);
      if (entry_flows[index] == null) begin
        entry_flows[index] = flow;
        found++;
      end
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < route.entries; i++) table_write(i, (pass == 0) ? 3'(i) : ~3'(i));
      for (int i = 0; i < route.entries; i++) send(make_packet(entry_flows[i], 64));
      wait_drain(20000.0);
    end
    check_counts(-1);
  endtask

  // TEST: REGISTERS
  // The beat goes out `offset` core cycles after an hclk falling edge, and the access starts at the
  // next one. The clock phases are fixed, so one offset always meets the access in the same core cycle.
  task automatic error_beside_status(input bit write, input int offset, input Flow flow,
                                     output logic [31:0] value, output int waits);
    ahb_result_t result;
    Packet p;
    p = make_packet(flow, 16);
    p.error_in = 1;
    reg_write(STATUS, ERROR_SEEN);
    core_cycles(10);
    @(negedge hclk);
    fork
      ahb_transfer(write, STATUS, ERROR_SEEN, 3'd2, 2'b10, 1, result);
      begin
        core_cycles(offset);
        #(core_period / 4.0);
        send(p);
      end
    join
    if (result.error) fail($sformatf("STATUS %s beside an errored beat got ERROR", write ? "write" : "read"));
    waits = result.waits;
    if (write) begin
      wait_sent(1000.0);
      core_cycles(10);
      reg_read(STATUS, value);
    end else begin
      value = result.rdata;
    end
  endtask

  task automatic error_seen_cases();
    Flow flow;
    Packet p;
    longint start_beats;
    logic [31:0] value;
    int read_waits;
    int write_waits;
    int last_seen;
    logic [31:0] after_write[3];

    // errored last beat with the AHB idle throughout
    flow = flow_for(2, 40);
    reg_expect(STATUS, 32'h0, 32'h3, "STATUS before any errored packet");
    p = make_packet(flow, 40);
    p.error_in = 1;
    send(p);
    wait_drain(5000.0);
    reg_expect(STATUS, ERROR_SEEN, 32'h3, "STATUS after an errored last beat with the AHB idle");
    reg_expect(STATUS, ERROR_SEEN, 32'h3, "STATUS read a second time");

    // writes that leave it set
    reg_write(STATUS, 32'h0);
    reg_expect(STATUS, ERROR_SEEN, 32'h3, "STATUS after writing 0");
    reg_write(STATUS, TS_DECREASE);
    reg_expect(STATUS, ERROR_SEEN, 32'h3, "STATUS after writing 1 to TS_DECREASE only");
    reg_write(STATUS, ~ERROR_SEEN);
    reg_expect(STATUS, ERROR_SEEN, 32'hFFFFFFFF, "STATUS after writing 1 to every other bit");
    reg_write(CONTROL, 32'hFFFF_FFFF);
    reg_write(HASH_SEED, 32'hFFFF_FFFF);
    reg_write(DROP_COUNT, 32'hFFFF_FFFF);
    reg_write(12'h020, 32'hFFFF_FFFF);
    reg_expect(STATUS, ERROR_SEEN, 32'h3, "STATUS after writing ones to other addresses");

    // written 1 clears it
    reg_write(STATUS, ERROR_SEEN);
    reg_expect(STATUS, 32'h0, 32'h3, "STATUS after writing 1 to ERROR_SEEN");

    // the two bits set and cleared apart
    p = make_packet(flow, 40);
    p.ts = 64'd7500;
    send(p);
    wait_drain(5000.0);
    reg_expect(STATUS, TS_DECREASE, 32'h3, "STATUS after a lower timestamp on a good packet");
    p = make_packet(flow, 40);
    p.error_in = 1;
    send(p);
    wait_drain(5000.0);
    reg_expect(STATUS, TS_DECREASE | ERROR_SEEN, 32'h3, "STATUS with both bits set");
    reg_write(STATUS, ERROR_SEEN);
    reg_expect(STATUS, TS_DECREASE, 32'h3, "STATUS after clearing ERROR_SEEN alone");
    p = make_packet(flow, 40);
    p.error_in = 1;
    send(p);
    wait_drain(5000.0);
    reg_write(STATUS, TS_DECREASE);
    reg_expect(STATUS, ERROR_SEEN, 32'h3, "STATUS after clearing TS_DECREASE alone");
    p = make_packet(flow, 40);
    p.ts = 64'd7800;
    p.error_in = 1;
    send(p);
    wait_drain(5000.0);
    reg_expect(STATUS, TS_DECREASE | ERROR_SEEN, 32'h3, "STATUS after one errored packet with a lower timestamp");
    reg_write(STATUS, TS_DECREASE | ERROR_SEEN);
    reg_expect(STATUS, 32'h0, 32'h3, "STATUS after clearing both bits");
    ts_next = 64'd9000;

    // in_error away from the last beat, and noise between beats
    p = make_packet(flow, 80);
    p.error_early = 1;
    send(p);
    wait_drain(5000.0);
    reg_expect(STATUS, 32'h0, 32'h3, "STATUS after in_error on every beat but the last");
    ingress_noise = 1;
    core_cycles(200);
    ingress_noise = 0;
    reg_expect(STATUS, 32'h0, 32'h3, "STATUS after noise between beats");

    // the cut at 128 beats
    send(make_packet(flow, 2048));
    wait_drain(10000.0);
    reg_expect(STATUS, 32'h0, 32'h3, "STATUS after a good packet of 128 beats");
    send(make_packet(flow, 2049));
    wait_drain(10000.0);
    reg_expect(STATUS, ERROR_SEEN, 32'h3, "STATUS after a good packet of 129 beats");
    reg_write(STATUS, ERROR_SEEN);

    // The dropped tail of a cut packet is no last beat, so its in_error comes after the clear and sets nothing.
    p = make_packet(flow, 6400);
    p.error_in = 1;
    start_beats = beats_in;
    send(p);
    wait_beats(start_beats + 160, 5000.0);
    reg_write(STATUS, ERROR_SEEN);
    if (beats_in >= start_beats + 400) fail("the cut packet ended before ERROR_SEEN was cleared");
    wait_drain(10000.0);
    reg_expect(STATUS, 32'h0, 32'h3, "STATUS after the errored tail of a cut packet");

    // A read finds the latest beat that it still sees. The write with the same timing is carried out
    // in the same core cycle, so the next beat meets its clear.
    last_seen = -1;
    for (int offset = 0; offset < 40 && last_seen == offset - 1; offset++) begin
      error_beside_status(0, offset, flow, value, read_waits);
      if (value[1]) last_seen = offset;
    end
    if (last_seen < 0 || last_seen >= 39) begin
      fail($sformatf("STATUS reads beside errored beats found no change of ERROR_SEEN, last seen at offset %0d",
                     last_seen));
    end else begin
      $display("ERROR_SEEN: the read sees a beat at offset %0d after %0d wait states", last_seen, read_waits);
      for (int k = 0; k < 3; k++) begin
        error_beside_status(1, last_seen + k, flow, after_write[k], write_waits);
        if (write_waits != read_waits) begin
          fail($sformatf("STATUS write took %0d wait states, the read %0d", write_waits, read_waits));
        end
      end
      if (after_write[0][1]) fail("ERROR_SEEN set one core cycle before a clearing write was kept");
      if (!after_write[1][1]) fail("ERROR_SEEN set in the core cycle of a clearing write was lost");
      if (!after_write[2][1]) fail("ERROR_SEEN set one core cycle after a clearing write was lost");
    end
    reg_write(STATUS, ERROR_SEEN);
    wait_drain(5000.0);
    reg_expect(STATUS, 32'h0, 32'h3, "STATUS after the clearing writes");
  endtask

  task automatic test_registers();
    ahb_result_t result;
    Flow flow;
    Packet p;
    int credits_seen;
    int sample_entries[10];
    logic [11:0] wait_probes[5] = '{CONTROL, HASH_SEED, TABLE_ENTRIES, PKT_COUNT, TABLE};
    logic [11:0] unmapped[8];
    int last;
    logic [2:0] sizes[3] = '{3'd0, 3'd1, 3'd3};
    longint words_before;
    logic [31:0] low;
    logic [31:0] high;

    set_receivers(64, 1000, 1000);
    start_up();
    last = route.entries - 1;
    sample_entries = '{0, 1, 2, 7, 8, 9, route.entries / 2 + 3, last - 8, last - 1, last};
    // just above the table, where a short decode would reach entries 0 and 5
    unmapped = '{12'h020, 12'h03C, 12'h060, 12'h400, 12'h7FC, 12'h024, 12'h07C, 12'hFFC};
    if (route.entries < 512) begin
      unmapped[5] = TABLE + 12'(4 * route.entries);
      unmapped[6] = TABLE + 12'(4 * route.entries + 20);
    end
    $display("TABLE_ENTRIES %0d", route.entries);

    // reset values and wait states
    reg_expect(CONTROL, 32'h1, 32'h1, "CONTROL");
    reg_expect(STATUS, 32'h0, 32'h3, "STATUS");
    reg_expect(HASH_SEED, 32'hFFFFFFFF, 32'hFFFFFFFF, "HASH_SEED");
    reg_expect(MARKER_INTERVAL, 32'h0, 32'hFFFFFFFF, "MARKER_INTERVAL");
    reg_expect(TABLE_ENTRIES, 32'(route.entries), 32'hFFFFFFFF, "TABLE_ENTRIES");
    reg_expect(DROP_COUNT, 32'h0, 32'hFFFFFFFF, "DROP_COUNT");
    // the upper-half snapshot starts at 0, before any read of WATERMARK_LO
    reg_expect(WATERMARK_HI, 32'h0, 32'hFFFFFFFF, "WATERMARK_HI before a WATERMARK_LO read");
    reg_expect(WATERMARK_LO, 32'h0, 32'hFFFFFFFF, "WATERMARK_LO");
    reg_expect(WATERMARK_HI, 32'h0, 32'hFFFFFFFF, "WATERMARK_HI");
    for (int k = 0; k < 8; k++) reg_expect(PKT_COUNT + 12'(4 * k), 32'h0, 32'hFFFFFFFF, "PKT_COUNT");
    foreach (sample_entries[i]) begin
      reg_expect(TABLE + 12'(4 * sample_entries[i]), 32'(sample_entries[i] % 8), 32'h7, "TABLE");
    end
    foreach (wait_probes[i]) begin
      ahb_transfer(0, wait_probes[i], 32'd0, 3'd2, 2'b10, 1, result);
      if (result.waits == 0) fail($sformatf("read of %03h answered with no wait state", wait_probes[i]));
    end

    // read-write
    reg_write(HASH_SEED, 32'h1234_5678);
    reg_expect(HASH_SEED, 32'h1234_5678, 32'hFFFFFFFF, "HASH_SEED");
    reg_write(HASH_SEED, 32'hFFFFFFFF);
    reg_write(MARKER_INTERVAL, 32'h0000_005A);
    reg_expect(MARKER_INTERVAL, 32'h0000_005A, 32'h0000_FFFF, "MARKER_INTERVAL");
    reg_write(MARKER_INTERVAL, 32'h0);
    reg_write(CONTROL, 32'hFFFF_FFFE);
    reg_expect(CONTROL, 32'h0, 32'hFFFFFFFF, "CONTROL");
    reg_write(CONTROL, 32'hFFFF_FFFF);
    reg_expect(CONTROL, 32'h1, 32'hFFFFFFFF, "CONTROL");
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'h0, 32'hFFFFFFFF, "STATUS");
    reg_write(TABLE + 12'(4 * 5), 32'hFFFF_FFF2);
    reg_expect(TABLE + 12'(4 * 5), 32'h2, 32'hFFFFFFFF, "TABLE 5");

    // byte lanes of the address are ignored
    reg_write(HASH_SEED + 12'h3, 32'hA5A5_0F0F);
    reg_expect(HASH_SEED + 12'h1, 32'hA5A5_0F0F, 32'hFFFFFFFF, "HASH_SEED through 009");
    reg_expect(HASH_SEED, 32'hA5A5_0F0F, 32'hFFFFFFFF, "HASH_SEED");
    reg_expect(TABLE + 12'(4 * 5) + 12'h2, 32'h2, 32'hFFFFFFFF, "TABLE 5 through 816");
    reg_write(HASH_SEED, 32'hFFFFFFFF);
    reg_write(TABLE + 12'(4 * last), 32'h0000_0003);
    reg_expect(TABLE + 12'(4 * last), 32'h3, 32'h7, "last TABLE entry");
    reg_expect(TABLE + 12'(4 * (last - 1)), 32'((last - 1) % 8), 32'h7, "next to last TABLE entry");
    table_write(5, 3'd5);
    table_write(last, 3'(last % 8));

    // read-only
    reg_write(TABLE_ENTRIES, 32'h0000_0080);
    reg_write(DROP_COUNT, 32'h0000_0011);
    reg_write(WATERMARK_LO, 32'h0000_0022);
    reg_write(WATERMARK_HI, 32'h0000_0033);
    reg_write(PKT_COUNT + 12'h00C, 32'h0000_0044);
    reg_expect(TABLE_ENTRIES, 32'(route.entries), 32'hFFFFFFFF, "TABLE_ENTRIES after a write");
    reg_expect(DROP_COUNT, 32'h0, 32'hFFFFFFFF, "DROP_COUNT after a write");
    reg_expect(WATERMARK_LO, 32'h0, 32'hFFFFFFFF, "WATERMARK_LO after a write");
    reg_expect(WATERMARK_HI, 32'h0, 32'hFFFFFFFF, "WATERMARK_HI after a write");
    reg_expect(PKT_COUNT + 12'h00C, 32'h0, 32'hFFFFFFFF, "PKT_COUNT 3 after a write");

    // unmapped addresses read zero and ignore writes
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, 32'hFFFFFFFF, "unmapped address");
    end
    reg_expect(TABLE, 32'h0, 32'h7, "TABLE 0 after a write above the table");
    reg_expect(TABLE + 12'h014, 32'h5, 32'h7, "TABLE 5 after a write above the table");
    reg_expect(CONTROL, 32'h1, 32'h1, "CONTROL after unmapped writes");
    reg_expect(HASH_SEED, 32'hFFFFFFFF, 32'hFFFFFFFF, "HASH_SEED after unmapped writes");
    table_write(2, 3'd4);
    reg_expect(HASH_SEED, 32'hFFFFFFFF, 32'hFFFFFFFF, "HASH_SEED after a write to TABLE 2");
    reg_expect(TABLE + 12'h008, 32'h4, 32'h7, "TABLE 2");
    table_write(2, 3'd2);

    // byte and halfword transfers
    foreach (sizes[i]) begin
      ahb_transfer(1, HASH_SEED, 32'h0, sizes[i], 2'b10, 1, result);
      if (!result.error) fail($sformatf("write with hsize %0d answered OKAY", sizes[i]));
      ahb_transfer(0, CONTROL, 32'h0, sizes[i], 2'b10, 1, result);
      if (!result.error) fail($sformatf("read with hsize %0d answered OKAY", sizes[i]));
    end
    ahb_transfer(0, 12'h020, 32'h0, 3'd0, 2'b10, 1, result);
    if (!result.error) fail("unmapped byte read answered OKAY");
    reg_expect(HASH_SEED, 32'hFFFFFFFF, 32'hFFFFFFFF, "HASH_SEED after refused writes");

    // IDLE, BUSY, not selected, SEQ
    ahb_transfer(1, HASH_SEED, 32'h0, 3'd2, 2'b00, 1, result);
    if (result.error || result.waits != 0) fail("IDLE transfer not answered OKAY at once");
    ahb_transfer(1, HASH_SEED, 32'h0, 3'd2, 2'b01, 1, result);
    if (result.error || result.waits != 0) fail("BUSY transfer not answered OKAY at once");
    ahb_transfer(1, HASH_SEED, 32'h0, 3'd2, 2'b10, 0, result);
    reg_expect(HASH_SEED, 32'hFFFFFFFF, 32'hFFFFFFFF, "HASH_SEED after IDLE, BUSY and unselected writes");
    ahb_transfer(1, MARKER_INTERVAL, 32'h0000_0033, 3'd2, 2'b11, 1, result);
    reg_expect(MARKER_INTERVAL, 32'h33, 32'h0000_FFFF, "MARKER_INTERVAL after a SEQ write");

    // write then read back to back
    @(negedge hclk);
    while (!ahb_hreadyout) @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = MARKER_INTERVAL;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_haddr = MARKER_INTERVAL;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0000_0007;
    while (!ahb_hreadyout) @(negedge hclk);
    if (ahb_hresp) fail("pipelined write got ERROR");
    @(negedge hclk);
    ahb_idle();
    while (!ahb_hreadyout) @(negedge hclk);
    if (ahb_hresp || ahb_hrdata[15:0] != 16'h7) fail($sformatf("read right after a write gave %08h", ahb_hrdata));
    reg_write(MARKER_INTERVAL, 32'h0);

    // decreasing timestamp and write-one-to-clear
    sb.check_marker_ts = 0;
    flow = flow_for(3, 64);
    p = make_packet(flow, 64);
    p.ts = 64'd5000;
    send(p);
    p = make_packet(flow, 64);
    p.ts = 64'd7000;
    send(p);
    wait_drain(5000.0);
    reg_expect(STATUS, 32'h0, 32'h1, "STATUS with rising timestamps");
    p = make_packet(flow, 64);
    p.ts = 64'd6000;
    send(p);
    wait_drain(5000.0);
    reg_expect(STATUS, 32'h1, 32'h1, "STATUS after a lower timestamp");
    reg_write(STATUS, 32'h0);
    reg_expect(STATUS, 32'h1, 32'h1, "STATUS after writing 0");
    reg_write(STATUS, 32'h1);
    reg_expect(STATUS, 32'h0, 32'h1, "STATUS after writing 1");
    reg_expect(WATERMARK_LO, 32'd7000, 32'hFFFFFFFF, "WATERMARK_LO after a lower timestamp");
    ts_next = 64'd8000;
    error_seen_cases();

    // ENABLE low: no new credits, credited beats still taken
    reg_write(CONTROL, 32'h0);
    @(posedge hclk);
    @(posedge core_clk);
    credits_seen = 0;
    for (int i = 0; i < 24; i++) send(make_packet(flow_for(i % 8, 256), 256));
    repeat (600) begin
      @(negedge core_clk);
      if (in_credit) credits_seen++;
    end
    if (credits_seen > 0) fail($sformatf("%0d credits granted with CONTROL.ENABLE low", credits_seen));
    reg_write(CONTROL, 32'h1);
    wait_drain(20000.0);

    // An idle output granted 300 credits keeps 255 of them, so it sends exactly 255 words.
    rx_hold[6] = 1;
    egr_cycles(20);
    rx_burst[6] = 300 - int'(rx_granted[6] - rx_words[6]);
    while (rx_burst[6] > 0) egr_cycles(1);
    egr_cycles(8);
    words_before = rx_words[6];
    flow = flow_for(6, 64);
    for (int i = 0; i < 40; i++) send(make_packet(flow, 64));
    wait_sent(20000.0);
    core_cycles(1000);
    if (rx_words[6] - words_before != 255) begin
      fail($sformatf("out6 sent %0d words against 300 credits, 255 expected", rx_words[6] - words_before));
    end
    rx_hold[6] = 0;
    wait_drain(20000.0);

    // WATERMARK_HI after a write to WATERMARK_LO
    reg_read(WATERMARK_LO, low);
    reg_read(WATERMARK_HI, high);
    ts_next = {high + 32'd1, 32'h0000_0100};
    send(make_packet(flow_for(1, 64), 64));
    wait_drain(5000.0);
    reg_write(WATERMARK_LO, 32'hFFFF_FFFF);
    reg_expect(WATERMARK_HI, high, 32'hFFFFFFFF, "WATERMARK_HI after a write to WATERMARK_LO");
    reg_read(WATERMARK_LO, low);
    reg_expect(WATERMARK_HI, high + 32'd1, 32'hFFFFFFFF, "WATERMARK_HI after the next read of WATERMARK_LO");
    check_counts(-1);
    check_watermark();
  endtask

  // TEST: OUTPUT QUEUES
  task automatic test_queues();
    Flow small_flows[8];
    Flow three_word_flows[8];
    Flow flow;
    Packet p;

    set_receivers(32, 1000, 1000);
    start_up();
    for (int k = 0; k < 8; k++) begin
      small_flows[k] = flow_for(k, 7);
      three_word_flows[k] = flow_for(k, 24);
    end

    // sideband at every queue address
    // Each address holds a last word of 7 bytes with the error flag, then last and other words of
    // whole bytes without it.
    for (int i = 0; i < 128; i++) begin
      for (int k = 0; k < 8; k++) begin
        p = make_packet(small_flows[k], 7);
        p.error_in = 1;
        send(p);
      end
    end
    wait_drain(40000.0);
    for (int i = 0; i < 128; i++) begin
      for (int k = 0; k < 8; k++) send(make_packet(three_word_flows[k], 24));
    end
    wait_drain(40000.0);

    // One slow output at a time
    // Its lane waits on a full queue while the read pointer passes every address many times, and
    // no queued word may be overwritten.
    for (int k = 0; k < 8; k++) begin
      flow = flow_for(k, 256);
      rx_rate[k] = 200;
      for (int i = 0; i < 12; i++) send(make_packet(flow, 256));
      wait_drain(20000.0);
      rx_rate[k] = 1000;
    end
    check_counts(-1);
  endtask

  // TEST: MARKERS
  // Data words allowed between two markers on one output. The next marker is captured while the
  // words of the last handshake go (under 16), its tag is at most 128 words and the 3 of the
  // prefetch ahead, and it waits for the end of the packet that holds the tag. A tag that was
  // passed unnoticed would wait for the 512-word pointer wrap.
  function automatic int spacing_limit_for(int longest_bytes);
    return 16 + 128 + 3 + (longest_bytes + 7) / 8 - 1;
  endfunction

  task automatic test_markers();
    Flow pool[$];
    Flow flows[8];
    Flow wide_flows[8];
    Packet p;
    int markers_before;
    int held_markers[8];
    int held;
    logic [31:0] w_low;
    logic [31:0] w_high;

    set_receivers(32, 1000, 1000);
    start_up();
    for (int k = 0; k < 8; k++) flows[k] = flow_for(k, 16);
    for (int k = 0; k < 8; k++) wide_flows[k] = flow_for(k, 128);
    for (int i = 0; i < 24; i++) pool.push_back(random_flow());
    reg_write(MARKER_INTERVAL, 32'd1);

    // one-beat packets held in prefetch
    sb.spacing_limit = spacing_limit_for(16);
    set_receivers(32, 80, 300);
    for (int i = 0; i < 400; i++) send(make_packet(flows[$urandom % 8], 1 + $urandom % 16));
    wait_drain(40000.0);

    // every queue pointer wraps at least twice
    sb.spacing_limit = spacing_limit_for(128);
    set_receivers(32, 300, 1000);
    for (int i = 0; i < 528; i++) send(make_packet(wide_flows[i % 8], 128));
    wait_drain(40000.0);

    // a backlogged output still gets markers
    sb.spacing_limit = spacing_limit_for(139);
    set_receivers(32, 1000, 1000);
    rx_rate[3] = 80;
    markers_before = sb.markers_out[3];
    for (int i = 0; i < 100; i++) begin
      p = make_packet((i % 4 == 0) ? wide_flows[3] : pool[$urandom % pool.size()], 100 + $urandom % 40);
      send(p);
    end
    wait_sent(40000.0);
    if (sb.markers_out[3] - markers_before < 3) begin
      fail($sformatf("backlogged out3 got %0d markers while its queue drained", sb.markers_out[3] - markers_before));
    end
    wait_drain(60000.0);

    // long hold on one output while the others run
    rx_rate[3] = 1000;
    rx_hold[5] = 1;
    for (int i = 0; i < 120; i++) begin
      p = make_packet((i % 12 == 0) ? wide_flows[5] : pool[$urandom % pool.size()], 100 + $urandom % 40);
      send(p);
    end
    core_cycles(3000);
    markers_before = sb.markers_out[5];
    rx_hold[5] = 0;
    wait_drain(40000.0);
    if (sb.markers_out[5] == markers_before) fail("out5 got no marker after its hold ended");

    // other intervals
    // random_length draws up to 1,499 bytes
    sb.spacing_limit = spacing_limit_for(1499);
    reg_write(MARKER_INTERVAL, 32'd3);
    random_traffic(pool, 60, 0);
    wait_drain(20000.0);
    reg_write(MARKER_INTERVAL, 32'd7);
    set_receivers(32, 200, 1000);
    random_traffic(pool, 60, 0);
    wait_drain(20000.0);

    // two markers waiting for a held output
    // The older waits in the egress side and the newer in the core side, and both go out once the
    // hold ends. A third expiry would only replace the newer.
    reg_write(MARKER_INTERVAL, 32'd0);
    set_receivers(32, 1000, 1000);
    core_cycles(500);
    sb.spacing_limit = spacing_limit_for(128);
    for (int k = 0; k < 8; k++) rx_hold[k] = 1;
    for (int i = 0; i < 24; i++) send(make_packet(wide_flows[i % 8], 128));
    wait_sent(20000.0);
    core_cycles(300);
    for (int k = 0; k < 8; k++) held_markers[k] = sb.markers_out[k];
    reg_write(MARKER_INTERVAL, 32'd400);
    core_cycles(1000);
    reg_write(MARKER_INTERVAL, 32'd0);
    for (int k = 0; k < 8; k++) begin
      if (sb.markers_out[k] != held_markers[k]) fail($sformatf("out%0d sent a marker with no credit", k));
      rx_hold[k] = 0;
    end
    wait_drain(20000.0);
    core_cycles(500);
    for (int k = 0; k < 8; k++) begin
      if (sb.markers_out[k] - held_markers[k] != 2) begin
        fail($sformatf("out%0d sent %0d markers after a hold over two expiries, 2 expected", k,
                       sb.markers_out[k] - held_markers[k]));
      end
    end

    // a packet longer than its held queue stays in flight
    // W must hold its timestamp until the hold ends, while the two packets behind it go out on
    // other outputs. Three packets a round put the held one in each of the 32 descriptor entries.
    sb.spacing_limit = spacing_limit_for(1500);
    reg_write(MARKER_INTERVAL, 32'd7);
    for (int r = 0; r < 32; r++) begin
      held = r % 8;
      rx_hold[held] = 1;
      p = make_packet(wide_flows[held], 1500);
      sb.w_limit = p.ts;
      send(p);
      send(make_packet(flows[(held + 1) % 8], 16));
      send(make_packet(flows[(held + 2) % 8], 16));
      wait_sent(5000.0);
      core_cycles(100);
      reg_read(WATERMARK_LO, w_low);
      reg_read(WATERMARK_HI, w_high);
      if ({w_high, w_low} != p.ts) begin
        fail($sformatf("watermark reads %0d while out%0d holds packet %0d with ts %0d", {w_high, w_low}, held,
                       p.id, p.ts));
      end
      rx_hold[held] = 0;
      sb.w_limit = '1;
      wait_drain(5000.0);
    end

    // every idle output settles on the newest timestamp
    reg_write(MARKER_INTERVAL, 32'd7);
    set_receivers(32, 1000, 1000);
    core_cycles(1500);
    for (int k = 0; k < 8; k++) begin
      if (!sb.marker_seen[k]) begin
        fail($sformatf("out%0d never got a marker", k));
      end else if (sb.marker_w[k] != sb.newest_ts) begin
        fail($sformatf("out%0d: last marker W %0d, newest timestamp %0d with nothing in flight", k, sb.marker_w[k],
                       sb.newest_ts));
      end
      $display("out%0d: most data words between markers %0d", k, sb.spacing_max[k]);
    end
    check_watermark();
    check_counts(-1);
  endtask

  // RESETS
  task automatic core_reset_assert();
    sb.open_loss_window();
    sb.check_marker_order = 0;
    route.clear($realtime, $realtime + 10.0);
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_settle();
    core_cycles(400);
    sb.close_loss_window();
    sb.restart_markers();
    sb.check_marker_order = 1;
  endtask

  task automatic access_after_release(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] other,
                                      input string name, input bit carried_out);
    ahb_result_t result;
    logic [31:0] data;
    realtime released;
    released = $realtime;
    ahb_transfer(1, addr, value, 3'd2, 2'b10, 1, result);
    $display("write to %s in the first hclk cycle after release: %s after %0d wait states", name,
             result.error ? "ERROR" : "OKAY", result.waits);
    if (carried_out && result.error) fail($sformatf("write to %s in the first hclk cycle after release got ERROR", name));

    // from the 8th hclk cycle on every access is carried out
    if ($realtime < released + 8 * HCLK_PERIOD) #(released + 8 * HCLK_PERIOD - $realtime);
    reg_read(CONTROL, data);
    repeat (2) begin
      core_cycles(300);
      reg_read(addr, data);
      if (!result.error && data != value) begin
        fail($sformatf("%s reads %08h after an OKAY write of %08h", name, data, value));
      end
      if (result.error && data != other) begin
        fail($sformatf("%s reads %08h after a refused write, expected %08h", name, data, other));
      end
    end
  endtask

  // STATUS read in the first hclk cycle after a release, which a core reset may refuse, and again
  // in the 8th, where every access is carried out
  task automatic status_after_release(input logic [31:0] value, input bit carried_out, input string name);
    ahb_result_t result;
    realtime released;
    released = $realtime;
    ahb_transfer(0, STATUS, 32'h0, 3'd2, 2'b10, 1, result);
    if (result.aborted) begin
      fail($sformatf("STATUS read in the first hclk cycle after %s was abandoned", name));
    end else if (result.error) begin
      $display("STATUS read in the first hclk cycle after %s: ERROR after %0d wait states", name, result.waits);
      if (carried_out) fail($sformatf("STATUS read in the first hclk cycle after %s got ERROR", name));
    end else begin
      $display("STATUS read in the first hclk cycle after %s: %08h after %0d wait states", name, result.rdata,
               result.waits);
      if ((result.rdata & 32'h3) != value) begin
        fail($sformatf("STATUS reads %08h in the first hclk cycle after %s, expected %08h under mask 00000003",
                       result.rdata, name, value));
      end
    end
    if ($realtime < released + 8 * HCLK_PERIOD) #(released + 8 * HCLK_PERIOD - $realtime);
    reg_expect(STATUS, value, 32'h3, $sformatf("STATUS from the 8th hclk cycle after %s", name));
  endtask

  task automatic test_core_reset();
    Flow pool[$];
    Flow long_flow;
    Packet p;
    ahb_result_t result;
    realtime asserted;
    longint start_beats;
    int refused;
    int answered;
    int markers_before;
    int markers_after;

    set_receivers(64, 1000, 1000);
    rx_rate[2] = 250;
    start_up();
    for (int i = 0; i < 32; i++) pool.push_back(random_flow());
    reg_write(MARKER_INTERVAL, 32'd3);
    for (int i = 0; i < 8; i++) table_write(16 * i + 3, 3'(7 - i));
    long_flow = flow_for(2, 1600);
    bus_mode = 1;

    // long packet in progress on out2, and a write waiting for the core, when the core resets
    send(make_packet(long_flow, 1600));
    random_traffic(pool, 120, 10);
    wait_words(2, 20, 20000.0);
    fork
      ahb_transfer(1, HASH_SEED, 32'hDEAD_BEEF, 3'd2, 2'b10, 1, result);
      begin
        @(negedge hclk);
        @(negedge hclk);
        #1.7;
        core_reset_assert();
        asserted = $realtime;
      end
    join
    $display("write to HASH_SEED as the core reset: %s", result.error ? "ERROR" : "OKAY");
    #(asserted + 60.0 - $realtime);
    ahb_transfer(0, CONTROL, 32'h0, 3'd2, 2'b10, 1, result);
    if (!result.error) fail("read of CONTROL answered OKAY with the core in reset");
    ahb_transfer(1, MARKER_INTERVAL, 32'd9, 3'd2, 2'b10, 1, result);
    if (!result.error) fail("write to MARKER_INTERVAL answered OKAY with the core in reset");
    if ($realtime < asserted + 150.0) #(asserted + 150.0 - $realtime);
    #(($urandom % 1000) / 1000.0);
    core_rst_n = 1'b1;
    access_after_release(HASH_SEED, 32'h0BAD_CAFE, 32'hFFFFFFFF, "HASH_SEED", 0);
    core_reset_settle();
    if (sb.truncated_out[2] == 0) fail("out2 did not end its packet with a last and error word after the core reset");
    for (int i = 0; i < 8; i++) reg_expect(TABLE + 12'(4 * (16 * i + 3)), 32'((16 * i + 3) % 8), 32'h7, "TABLE after core reset");
    reg_expect(MARKER_INTERVAL, 32'h0, 32'hFFFFFFFF, "MARKER_INTERVAL after core reset");
    reg_expect(CONTROL, 32'h1, 32'h1, "CONTROL after core reset");
    random_traffic(pool, 80, 10);
    wait_drain(40000.0);

    // A 2 ns pulse, below the minimum reset width, which the egress side barely sees.
    // No stale word may follow it.
    reg_write(MARKER_INTERVAL, 32'd2);
    random_traffic(pool, 200, 10);
    core_cycles(600);
    #(($urandom % 1000) / 1000.0);
    core_reset_assert();
    #2.0;
    core_rst_n = 1'b1;
    core_reset_settle();
    reg_write(MARKER_INTERVAL, 32'd2);
    random_traffic(pool, 100, 10);
    wait_drain(60000.0);

    // backlog on every output, held by its receiver through a core reset
    for (int k = 0; k < 8; k++) rx_hold[k] = 1;
    core_cycles(200);
    for (int i = 0; i < 64; i++) send(make_packet(flow_for(i % 8, 128), 128));
    wait_sent(20000.0);
    core_cycles(400);
    for (int k = 0; k < 8; k++) begin
      if (waiting_for(k) == 0) fail($sformatf("out%0d holds no backlog before the core reset", k));
      sb.stale_below[k] = sb.sent.size();
    end
    core_reset_assert();
    #100.0;
    core_rst_n = 1'b1;

    // The credits return only after the flush, so the whole backlog must be gone.
    core_cycles(300);
    for (int k = 0; k < 8; k++) rx_hold[k] = 0;
    core_reset_settle();
    random_traffic(pool, 80, 10);
    wait_drain(40000.0);

    // ERROR_SEEN set in traffic and cleared by the reset
    start_beats = beats_in;
    p = make_packet(pool[0], 200);
    p.error_in = 1;
    send(p);
    random_traffic(pool, 150, 0);
    wait_beats(start_beats + p.beats() + 20, 5000.0);
    reg_expect(STATUS, ERROR_SEEN, 32'h3, "STATUS in traffic before the core reset");
    core_cycles(200);
    if (tx_queue.size() == 0) fail("traffic ended before the core reset");
    core_reset_assert();
    #100.0;
    core_rst_n = 1'b1;
    status_after_release(32'h0, 0, "core_rst_n");
    core_reset_settle();
    reg_expect(STATUS, 32'h0, 32'h3, "STATUS after the core reset");
    wait_drain(40000.0);
    reg_expect(STATUS, 32'h0, 32'h3, "STATUS after good traffic");
    bus_mode = 0;

    // accesses beside a core reset
    // The reset falls in 0.25 ns steps across the cycles in which the request reaches the core. A
    // write of 1 to MARKER_INTERVAL that was carried out sends a marker to every idle output at once,
    // so one refused with ERROR must send none. Each read follows one of HASH_SEED, whose value
    // differs from the TABLE_ENTRIES that an OKAY must return.
    refused = 0;
    answered = 0;
    for (int step = 0; step < 56; step++) begin
      reg_expect(HASH_SEED, 32'hFFFFFFFF, 32'hFFFFFFFF, "HASH_SEED before an access beside a core reset");
      markers_before = 0;
      for (int k = 0; k < 8; k++) markers_before += sb.markers_out[k];
      fork
        if (step % 2 == 0) begin
          ahb_transfer(1, MARKER_INTERVAL, 32'd1, 3'd2, 2'b10, 1, result);
        end else begin
          ahb_transfer(0, TABLE_ENTRIES, 32'h0, 3'd2, 2'b10, 1, result);
        end
        begin
          @(negedge hclk);
          #(2.5 + 0.25 * (step / 2));
          core_reset_assert();
        end
      join
      #100.0;
      markers_after = 0;
      for (int k = 0; k < 8; k++) markers_after += sb.markers_out[k];
      if (result.error) begin
        refused++;
        if (step % 2 == 0 && markers_after != markers_before) begin
          fail($sformatf("a write of 1 to MARKER_INTERVAL beside a core reset got ERROR, but %0d markers followed",
                         markers_after - markers_before));
        end
      end else begin
        answered++;
        if (step % 2 == 1 && result.rdata != 32'(route.entries)) begin
          fail($sformatf("TABLE_ENTRIES read beside a core reset answered OKAY with %08h", result.rdata));
        end
      end
      core_rst_n = 1'b1;
      core_reset_settle();
    end
    $display("accesses beside a core reset: %0d refused, %0d carried out", refused, answered);
    if (refused == 0 || answered == 0) fail("the accesses beside a core reset did not span both outcomes");
  endtask

  // packets for out k that have neither arrived nor been lost
  function automatic int waiting_for(int k);
    int count;
    count = 0;
    for (int i = sb.open_from; i < sb.sent.size(); i++) begin
      if (!sb.sent[i].done && sb.certain_output(sb.sent[i], $realtime) == k) count++;
    end
    return count;
  endfunction

  task automatic egress_reset(input realtime length);
    sb.open_loss_window();
    for (int k = 0; k < 8; k++) rx_early[k] = $urandom % 2;
    #(0.1 * ($urandom % 8));
    egr_rst_n = 1'b0;
    #(length);
    egr_rst_n = 1'b1;
    core_cycles(400);
    sb.close_loss_window();
  endtask

  // A packet held by its sender inside the packet while an egress reset passes, with every
  // receiver returning a credit in every cycle. A packet partly written when the reset comes is
  // dropped to its last word and counted once in DROP_COUNT, and after the release its output
  // starts with a whole packet (Interface, section Resets). So none of the rest of the held packet
  // may come out, and the three short packets sent after it are the only words on its output.
  task automatic held_packet_reset(input int out, input int bytes, input int hold_beat);
    Flow flow;
    Packet p;
    Packet tail[3];
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [31:0] written_before;
    logic [31:0] written_after;
    realtime first_beat;
    longint start_beats;
    longint words_expected;

    flow = flow_for(out, bytes);
    reg_read(DROP_COUNT, drops_before);
    reg_read(PKT_COUNT + 12'(4 * out), written_before);
    p = make_packet(flow, bytes);
    tx_hold_at = hold_beat;
    start_beats = beats_in;
    send(p);
    wait_beats(start_beats + 1, 2000.0);
    first_beat = $realtime;
    wait_beats(start_beats + hold_beat, 2000.0);
    wait_words(out, 2 * hold_beat, 2000.0);
    if (sb.assembly[out].size() != 2 * hold_beat) begin
      fail($sformatf("out%0d sent %0d words of a packet whose sender holds after %0d beats", out,
                     sb.assembly[out].size(), hold_beat));
    end
    if ($realtime < first_beat + 300.0) #(first_beat + 300.0 - $realtime);
    egress_reset(100.0);
    core_cycles(100);
    tx_hold_at = -1;
    wait_beats(start_beats + p.beats(), 2000.0);
    words_expected = 0;
    for (int i = 0; i < 3; i++) begin
      tail[i] = make_packet(flow, 40 + 70 * i);
      words_expected += tail[i].words();
      send(tail[i]);
    end
    wait_drain(20000.0);
    if (p.done) fail($sformatf("out%0d sent the packet held across the egress reset", out));
    if (rx_words[out] != words_expected) begin
      fail($sformatf("out%0d sent %0d words after the egress reset, the three packets after it have %0d", out,
                     rx_words[out], words_expected));
    end
    for (int i = 0; i < 3; i++) begin
      if (!tail[i].done) fail($sformatf("packet %0d after the held packet did not come out on out%0d", i, out));
    end
    reg_read(DROP_COUNT, drops_after);
    reg_read(PKT_COUNT + 12'(4 * out), written_after);
    if (drops_after - drops_before != 32'd1) begin
      fail($sformatf("DROP_COUNT went from %0d to %0d for one packet held across an egress reset", drops_before,
                     drops_after));
    end
    if (written_after - written_before != 32'd3) begin
      fail($sformatf("PKT_COUNT %0d went from %0d to %0d for the three packets after the held one", out,
                     written_before, written_after));
    end
    $display("held %0d-byte packet on out%0d after %0d beats: %0d words after the release, DROP_COUNT +%0d, PKT_COUNT +%0d",
             bytes, out, hold_beat, rx_words[out], drops_after - drops_before, written_after - written_before);
  endtask

  task automatic test_egr_reset();
    Flow pool[$];
    Flow long_flow;
    Packet p;
    ahb_result_t result;
    longint start_beats;

    set_receivers(64, 1000, 1000);
    start_up();

    // senders that hold a packet across an egress reset
    held_packet_reset(3, 1142, 12);
    held_packet_reset(5, 2048, 90);
    held_packet_reset(0, 300, 6);

    set_receivers(64, 600, 1000);
    for (int i = 0; i < 32; i++) pool.push_back(random_flow());
    reg_write(MARKER_INTERVAL, 32'd5);
    long_flow = flow_for(4, 960);
    bus_mode = 1;

    // reset with a packet half sent on out4, and a register read during it
    random_traffic(pool, 40, 10);
    send(make_packet(long_flow, 960));
    random_traffic(pool, 120, 10);
    wait_words(4, 10, 20000.0);
    fork
      egress_reset(80.0);
      begin
        #20.0;
        ahb_transfer(0, DROP_COUNT, 32'h0, 3'd2, 2'b10, 1, result);
        if (result.error) fail("DROP_COUNT read refused during an egress reset");
      end
    join
    random_traffic(pool, 60, 10);
    wait_drain(40000.0);

    // shortest reset in mid-traffic
    random_traffic(pool, 120, 10);
    core_cycles(600 + $urandom % 400);
    egress_reset(64.0);

    // every output held, so lanes stall inside packets at full queues
    random_traffic(pool, 100, 10);
    for (int k = 0; k < 8; k++) rx_hold[k] = 1;
    core_cycles(500);
    egress_reset(100.0);
    for (int k = 0; k < 8; k++) rx_hold[k] = 0;

    // again soon after traffic resumes
    core_cycles(150);
    egress_reset(64.0);
    random_traffic(pool, 60, 10);
    wait_drain(40000.0);

    // senders that pause inside packets, with egress resets in some of the pauses
    tx_pause_permille = 20;
    random_traffic(pool, 100, 10);
    repeat (4) begin
      wait_pause(6, 20000.0);
      core_cycles($urandom % 60);
      egress_reset(64.0 + 0.5 * ($urandom % 80));
    end
    wait_drain(40000.0);
    tx_pause_permille = 0;

    // ERROR_SEEN kept through an egress reset in traffic
    start_beats = beats_in;
    p = make_packet(pool[0], 200);
    p.error_in = 1;
    send(p);
    random_traffic(pool, 120, 0);
    wait_beats(start_beats + p.beats() + 20, 5000.0);
    reg_expect(STATUS, ERROR_SEEN, ERROR_SEEN, "STATUS in traffic before the egress reset");
    core_cycles(200);
    if (tx_queue.size() == 0) fail("traffic ended before the egress reset");
    fork
      egress_reset(80.0);
      begin
        @(posedge egr_rst_n);
        status_after_release(ERROR_SEEN, 1, "egr_rst_n");
      end
    join
    wait_drain(40000.0);
    reg_expect(STATUS, ERROR_SEEN, ERROR_SEEN, "STATUS after the egress reset");
    bus_mode = 0;
    check_counts(1);
  endtask

  task automatic test_ahb_reset();
    Flow pool[$];
    Packet p;
    ahb_result_t result;
    logic [31:0] data;
    longint start_beats;

    set_receivers(64, 400, 1000);
    start_up();
    for (int i = 0; i < 32; i++) pool.push_back(random_flow());
    table_write(7, 3'd1);
    reg_write(HASH_SEED, 32'h5EED_0001);
    reg_write(MARKER_INTERVAL, 32'd20);
    bus_mode = 1;
    random_traffic(pool, 260, 10);
    core_cycles(1500);

    // reset during a write that waits for the core
    fork
      ahb_transfer(1, MARKER_INTERVAL, 32'd40, 3'd2, 2'b10, 1, result);
      begin
        @(negedge hclk);
        @(negedge hclk);
        #0.9;
        hresetn = 1'b0;
        #80.0;
        hresetn = 1'b1;
      end
    join
    ahb_idle();
    access_after_release(MARKER_INTERVAL, 32'd60, 32'd60, "MARKER_INTERVAL", 1);
    reg_expect(HASH_SEED, 32'h5EED_0001, 32'hFFFFFFFF, "HASH_SEED after hresetn");
    reg_expect(TABLE + 12'(4 * 7), 32'h1, 32'h7, "TABLE 7 after hresetn");
    reg_read(MARKER_INTERVAL, data);

    // reset during a read
    core_cycles(500);
    fork
      ahb_transfer(0, PKT_COUNT, 32'h0, 3'd2, 2'b10, 1, result);
      begin
        @(negedge hclk);
        @(negedge hclk);
        hresetn = 1'b0;
        #70.0;
        hresetn = 1'b1;
      end
    join
    ahb_idle();
    repeat (2) begin
      reg_expect(MARKER_INTERVAL, data, 32'hFFFFFFFF, "MARKER_INTERVAL after hresetn during a read");
      core_cycles(300);
    end

    // a byte write in the first hclk cycle after hresetn is held, then refused
    @(negedge hclk);
    hresetn = 1'b0;
    #20.0;
    hresetn = 1'b1;
    ahb_transfer(1, MARKER_INTERVAL, 32'd70, 3'd0, 2'b10, 1, result);
    if (!result.error) fail("byte write in the first hclk cycle after hresetn answered OKAY");
    if (result.waits < 2) fail("byte write in the first hclk cycle after hresetn was not held");
    reg_expect(MARKER_INTERVAL, data, 32'hFFFFFFFF, "MARKER_INTERVAL after a refused byte write");
    wait_drain(60000.0);

    // ERROR_SEEN kept through hresetn in traffic
    start_beats = beats_in;
    p = make_packet(pool[0], 200);
    p.error_in = 1;
    send(p);
    random_traffic(pool, 120, 0);
    wait_beats(start_beats + p.beats() + 20, 5000.0);
    reg_expect(STATUS, ERROR_SEEN, ERROR_SEEN, "STATUS in traffic before hresetn");
    core_cycles(200);
    if (tx_queue.size() == 0) fail("traffic ended before hresetn");
    @(negedge hclk);
    hresetn = 1'b0;
    #40.0;
    hresetn = 1'b1;
    status_after_release(ERROR_SEEN, 1, "hresetn");
    wait_drain(60000.0);
    reg_expect(STATUS, ERROR_SEEN, ERROR_SEEN, "STATUS after hresetn");
    bus_mode = 0;
    check_counts(-1);
  endtask

  // TEST MODE
  // Outputs may move only on the clock edge that a capture trigger or scan_en allows.
  bit tm_watch = 1'b0;
  bit tm_window = 1'b0;
  longint tm_core_edges[$];
  longint tm_egr_edges[$];
  logic [511:0] bus_in_ring[256] = '{default: '0};
  wire [513:0] core_outputs = {in_credit, bus_out_valid, bus_out_data};
  wire [8 * 71 - 1:0] egress_outputs = {out_valid, out_last, out_error, out_marker,
                                        out_data[0], out_data[1], out_data[2], out_data[3],
                                        out_data[4], out_data[5], out_data[6], out_data[7],
                                        out_bytes[0], out_bytes[1], out_bytes[2], out_bytes[3],
                                        out_bytes[4], out_bytes[5], out_bytes[6], out_bytes[7]};
  longint tm_shift_edges[$];
  longint tm_egr_shift_edges[$];
  logic [63:0] tm_last_data = '0;
  logic tm_last_valid = 1'b0;
  bit tm_feed = 1'b0;

  // A cast of $realtime loses its fraction in Verilator, so it goes through a variable first.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // core_clk rises half a period after time zero
  function automatic longint core_edge_at(longint t);
    longint period;
    longint first;
    period = longint'(core_period * 1000.0);
    first = longint'(core_period * 500.0);
    return (t >= first && (t - first) % period == 0) ? (t - first) / period : -1;
  endfunction

  function automatic longint egr_edge_at(longint t);
    return (t >= EGR_FIRST_PS && (t - EGR_FIRST_PS) % EGR_PERIOD_PS == 0) ? (t - EGR_FIRST_PS) / EGR_PERIOD_PS : -1;
  endfunction

  function automatic bit scan_edge_at(longint t);
    return t >= SCAN_FIRST_PS && (t - SCAN_FIRST_PS) % SCAN_PERIOD_PS == 0;
  endfunction

  always @(posedge core_clk) begin
    automatic longint index = core_edge_at(now_ps());
    if (index >= 0) bus_in_ring[index[7:0]] = bus_in_data;
  end

  always @(core_outputs) begin
    if (tm_watch) begin
      automatic longint t = now_ps();
      if (scan_en) begin
        if (!scan_edge_at(t)) fail("core output moved under scan_en off a scan_clk edge");
        if (tm_shift_edges.size() == 0 || tm_shift_edges[$] != t) tm_shift_edges.push_back(t);
      end else if (core_edge_at(t) < 0) begin
        fail($sformatf("core output moved off a core_clk edge in test mode (%0d ps)", t));
      end else if (!tm_window) begin
        fail("core output moved in test mode with no capture trigger");
      end else if (tm_core_edges.size() == 0 || tm_core_edges[$] != core_edge_at(t)) begin
        tm_core_edges.push_back(core_edge_at(t));
      end
    end
  end

  always @(egress_outputs) begin
    if (tm_watch) begin
      automatic longint t = now_ps();
      if (scan_en) begin
        if (!scan_edge_at(t)) fail("egress output moved under scan_en off a scan_clk edge");
        if (tm_egr_shift_edges.size() == 0 || tm_egr_shift_edges[$] != t) tm_egr_shift_edges.push_back(t);
      end else if (egr_edge_at(t) < 0) begin
        fail($sformatf("egress output moved off an egr_clk edge in test mode (%0d ps)", t));
      end else if (!tm_window) begin
        fail("egress output moved in test mode with no capture trigger");
      end else if (tm_egr_edges.size() == 0 || tm_egr_edges[$] != egr_edge_at(t)) begin
        tm_egr_edges.push_back(egr_edge_at(t));
      end
    end
  end

  // The hclk domain runs on scan_clk throughout test mode.
  always @(ahb_hreadyout, ahb_hresp, ahb_hrdata) begin
    if (tm_watch && !scan_edge_at(now_ps())) fail("AHB output moved in test mode off a scan_clk edge");
  end

  // A held word shows at every negedge, so a new word is one whose data differs from the last.
  always @(negedge egr_clk) begin
    if (tm_feed) begin
      if (out_valid[0] && (!tm_last_valid || out_data[0] != tm_last_data)) begin
        sb.word_out(0, out_data[0], out_last[0], out_bytes[0], out_error[0], out_marker[0], $realtime);
      end
      tm_last_valid = out_valid[0];
      tm_last_data = out_data[0];
    end
  end

  // test controls change shortly after a scan_clk rising edge
  task automatic scan_step();
    @(posedge scan_clk);
    #0.5;
  endtask

  task automatic capture_trigger();
    tm_core_edges.delete();
    tm_egr_edges.delete();
    scan_step();
    tm_window = 1;
    test_capture = 1'b1;
    repeat (2) scan_step();
    test_capture = 1'b0;
    repeat (3) scan_step();
    tm_window = 0;

    if (tm_core_edges.size() > 2) begin
      fail($sformatf("core domain clocked on %0d edges for one capture trigger", tm_core_edges.size()));
    end else if (tm_core_edges.size() == 2 && tm_core_edges[1] != tm_core_edges[0] + 1) begin
      fail("core capture pulses not on consecutive core_clk edges");
    end
    if (tm_core_edges.size() != 2) begin
      fail($sformatf("bus moved on %0d core_clk edges for one capture trigger, two expected", tm_core_edges.size()));
    end else if (bus_out_data !== bus_in_ring[8'(tm_core_edges[0])]) begin
      fail("bus_out_data after a capture is not the word on bus_in at the first capture edge");
    end
    if (tm_egr_edges.size() > 2) begin
      fail($sformatf("egress clocked on %0d edges for one capture trigger", tm_egr_edges.size()));
    end else if (tm_egr_edges.size() == 2 && tm_egr_edges[1] != tm_egr_edges[0] + 1) begin
      fail("egress capture pulses not on consecutive egr_clk edges");
    end
  endtask

  // test-mode AHB address phase, timed on scan_clk like the other test controls
  task automatic scan_ahb_address(input bit write, input logic [11:0] addr);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    scan_step();
    ahb_idle();
  endtask

  // an access that the slave passes on and the unclocked core leaves waiting
  task automatic scan_ahb_waiting(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    scan_step();
    if (!ahb_hreadyout) fail("AHB slave busy before a test-mode access");
    scan_ahb_address(write, addr);
    if (write) ahb_hwdata = wdata;
    repeat (4) scan_step();
    if (ahb_hreadyout) fail("AHB access answered in test mode with no core clock pulse");
  endtask

  task automatic scan_hresetn(input int captures);
    hresetn = 1'b0;
    for (int i = 1; i <= 4; i++) begin
      scan_step();
      if (i >= 3 && (!ahb_hreadyout || ahb_hresp)) begin
        fail($sformatf("AHB slave not idle with OKAY %0d scan_clk cycles into hresetn in test mode", i));
      end
    end

    // capture triggers clock the core while the slave is held in reset
    for (int i = 0; i < captures; i++) begin
      capture_trigger();
      if (!ahb_hreadyout || ahb_hresp) fail("AHB slave not idle with OKAY over a capture in hresetn");
    end
    hresetn = 1'b1;
  endtask

  // the data phase, with capture triggers to clock the core
  task automatic scan_ahb_answer(output bit answered, output bit error, output logic [31:0] data);
    bit done;
    done = 0;
    error = 0;
    data = '0;
    fork
      begin
        for (int i = 0; i < 16 && !done; i++) capture_trigger();
      end
      begin
        for (int i = 0; i < 100 && !done; i++) begin
          if (ahb_hreadyout) begin
            done = 1;
            error = ahb_hresp;
            data = ahb_hrdata;
          end else begin
            scan_step();
          end
        end
      end
    join
    answered = done;
  endtask

  // all three resets held across the exit, then released as at power-up
  task automatic leave_test_mode();
    core_reset_assert();
    egr_rst_n = 1'b0;
    hresetn = 1'b0;
    for (int k = 0; k < 8; k++) sb.stale_below[k] = sb.sent.size();
    scan_step();
    tm_watch = 0;
    test_mode = 1'b0;
    set_receivers(64, 500, 1000);
    rx_on = 1;
    bus_mode = 1;
    #100.0;
    hresetn = 1'b1;
    #1.3;
    egr_rst_n = 1'b1;
    #0.7;
    core_rst_n = 1'b1;
  endtask

  task automatic function_after_shift();
    int delivered[8];
    logic [31:0] count;
    for (int k = 0; k < 8; k++) delivered[k] = sb.packets_out[k];
    core_reset_settle();
    reg_expect(CONTROL, 32'h1, 32'hFFFFFFFF, "CONTROL after shift and reset");
    reg_expect(HASH_SEED, 32'hFFFFFFFF, 32'hFFFFFFFF, "HASH_SEED after shift and reset");
    reg_expect(MARKER_INTERVAL, 32'h0, 32'hFFFFFFFF, "MARKER_INTERVAL after shift and reset");
    reg_expect(DROP_COUNT, 32'h0, 32'hFFFFFFFF, "DROP_COUNT after shift and reset");
    reg_expect(STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after shift and reset");
    for (int i = 0; i < 8; i++) begin
      reg_expect(TABLE + 12'(4 * (16 * i + 5)), 32'((16 * i + 5) % 8), 32'h7, "TABLE after shift and reset");
    end
    for (int i = 0; i < 24; i++) send(make_packet(flow_for(i % 8, 64 + 8 * i), 64 + 8 * i));
    wait_drain(20000.0);
    for (int k = 0; k < 8; k++) begin
      reg_read(PKT_COUNT + 12'(4 * k), count);
      if (count != 32'(sb.packets_out[k] - delivered[k])) begin
        fail($sformatf("PKT_COUNT %0d reads %0d after shift and reset, out%0d delivered %0d", k, count, k,
                       sb.packets_out[k] - delivered[k]));
      end
    end
    check_watermark();
    bus_mode = 0;
    core_cycles(20);
  endtask

  task automatic enter_test_mode();
    bus_mode = 3;
    core_cycles(20);
    rx_on = 0;
    out_credit = '0;
    scan_step();
    test_mode = 1'b1;
    repeat (8) scan_step();
    tm_watch = 1;
  endtask

  // EXIT AFTER A SHIFT
  // From the exit on, a domain whose reset port is low is in reset from the first PLL edge that its OCC
  // passes, within three PLL cycles. Before that edge an output may keep what the shift left in it, so
  // it may fall, but it never rises, and from the third edge on it is low.
  bit exit_core_watch = 1'b0;
  bit exit_egr_watch = 1'b0;
  int exit_core_edges = 0;
  int exit_egr_edges = 0;
  logic [1:0] exit_core_last;
  logic [7:0] exit_egr_last;

  always @(posedge core_clk) if (exit_core_watch) exit_core_edges++;
  always @(posedge egr_clk) if (exit_egr_watch) exit_egr_edges++;

  always @(negedge core_clk) begin
    if (exit_core_watch) begin
      automatic logic [1:0] now = {in_credit, bus_out_valid};
      automatic string names[2] = '{"bus_out_valid", "in_credit"};
      for (int i = 0; i < 2; i++) begin
        if (now[i] !== 1'b0 && exit_core_last[i] === 1'b0) begin
          fail($sformatf("%s rose at core_clk edge %0d after the exit from test mode, with core_rst_n low",
                         names[i], exit_core_edges));
        end else if (now[i] !== 1'b0 && exit_core_edges >= 3) begin
          fail($sformatf("%s high at core_clk edge %0d after the exit from test mode, with core_rst_n low",
                         names[i], exit_core_edges));
        end
      end
      exit_core_last = now;
    end
  end

  always @(negedge egr_clk) begin
    if (exit_egr_watch) begin
      for (int k = 0; k < 8; k++) begin
        if (out_valid[k] !== 1'b0 && exit_egr_last[k] === 1'b0) begin
          fail($sformatf("out%0d_valid rose at egr_clk edge %0d after the exit from test mode, with egr_rst_n low",
                         k, exit_egr_edges));
        end else if (out_valid[k] !== 1'b0 && exit_egr_edges >= 3) begin
          fail($sformatf("out%0d_valid high at egr_clk edge %0d after the exit from test mode, with egr_rst_n low",
                         k, exit_egr_edges));
        end
      end
      exit_egr_last = out_valid;
    end
  end

  always @(posedge core_rst_n) exit_core_watch = 0;
  always @(posedge egr_rst_n) exit_egr_watch = 0;

  // Words left on every output, so that an egress domain out of reset would send
  task automatic egress_backlog();
    for (int k = 0; k < 8; k++) rx_hold[k] = 1;
    for (int i = 0; i < 32; i++) send(make_packet(flow_for(i % 8, 256), 256));
    wait_sent(10000.0);
    core_cycles(300);
  endtask

  // Shift of 40 edges, the three resets `reset_delay` after scan_en falls, test_mode `exit_phase` after
  // a scan_clk rising edge, and the resets held 90 ns more. The bus input stays valid throughout, and
  // every output gets a credit at each shift edge.
  task automatic exit_after_shift(input realtime reset_delay, input realtime exit_phase);
    realtime scan_en_fell;
    scan_step();
    tm_watch = 1;
    scan_loaded = 1;
    scan_en = 1'b1;
    out_credit = '1;
    repeat (40) scan_step();
    scan_en = 1'b0;
    out_credit = '0;
    scan_en_fell = $realtime;

    #(reset_delay);
    core_reset_assert();
    egr_rst_n = 1'b0;
    hresetn = 1'b0;
    for (int k = 0; k < 8; k++) sb.stale_below[k] = sb.sent.size();

    @(posedge scan_clk);
    while ($realtime + exit_phase < scan_en_fell + 10.0) @(posedge scan_clk);
    #(exit_phase);
    $display("exit from test mode at %0.3f ns, %0.1f ns after the resets and %0.1f ns after scan_en", $realtime,
             $realtime - core_assert, $realtime - scan_en_fell);
    tm_watch = 0;
    test_mode = 1'b0;
    exit_core_last = {in_credit, bus_out_valid};
    exit_egr_last = out_valid;
    exit_core_edges = 0;
    exit_egr_edges = 0;
    exit_core_watch = 1;
    exit_egr_watch = 1;
    set_receivers(64, 500, 1000);
    for (int k = 0; k < 8; k++) rx_hold[k] = 0;
    rx_on = 1;

    #90.0;
    bus_mode = 1;
    hresetn = 1'b1;
    #1.3;
    egr_rst_n = 1'b1;
    #0.7;
    core_rst_n = 1'b1;
    if (exit_core_edges < 90 || exit_egr_edges < 108) begin
      fail($sformatf("exit check saw %0d core_clk and %0d egr_clk edges in the reset hold", exit_core_edges,
                     exit_egr_edges));
    end
  endtask

  task automatic test_test_mode();
    Flow flow;
    int packets_before;
    bit answered;
    bit answer_error;
    logic [31:0] answer_data;
    bit first_cycle;
    realtime exit_delay[5] = '{2.0, 2.0, 60.0, 60.0, 31.0};
    realtime exit_phase[5] = '{0.7, 0.2, 1.9, 1.4, 1.15};

    set_receivers(64, 1000, 1000);
    rx_window[0] = 0;
    start_up();
    flow = flow_for(0, 64);
    for (int i = 0; i < 8; i++) send(make_packet(flow, 64));
    wait_sent(5000.0);
    core_cycles(300);
    sb.open_loss_window();

    // capture without shift
    enter_test_mode();
    tm_feed = 1;
    tm_last_valid = out_valid[0];
    tm_last_data = out_data[0];
    out_credit[0] = 1'b1;
    packets_before = sb.packets_out[0];
    repeat (16) capture_trigger();
    tm_feed = 0;
    if (sb.packets_out[0] == packets_before) fail("no packet left out0 over 16 capture triggers");

    // shift
    // The core domain runs on scan_clk under scan_en, so the bus takes a new word on every shift edge.
    // The egress domain shifts too, so out0 sends its backlog one word per shift edge.
    scan_step();
    tm_shift_edges.delete();
    tm_egr_shift_edges.delete();
    scan_loaded = 1;
    scan_en = 1'b1;
    repeat (12) scan_step();
    scan_en = 1'b0;
    if (tm_shift_edges.size() < 11) begin
      fail($sformatf("core outputs moved on %0d of 12 shift edges", tm_shift_edges.size()));
    end
    if (tm_egr_shift_edges.size() < 10) begin
      fail($sformatf("egress outputs moved on %0d of 12 shift edges", tm_egr_shift_edges.size()));
    end
    repeat (2) scan_step();

    // Shifted chain data means nothing to the function, so every domain is reset across the exit.
    leave_test_mode();
    function_after_shift();
    enter_test_mode();
    repeat (7) capture_trigger();

    // hresetn in test mode, with a read waiting for a core that gets no clock
    scan_ahb_waiting(0, CONTROL, 32'h0);
    scan_hresetn(0);

    // an access in the first cycle after release, answered over capture triggers
    scan_ahb_address(0, TABLE_ENTRIES);
    scan_ahb_answer(answered, answer_error, answer_data);
    if (!answered) begin
      fail("AHB read after hresetn in test mode not answered over 16 capture triggers");
    end else if (answer_error) begin
      fail("AHB read after hresetn in test mode got ERROR");
    end else if (answer_data != 32'(route.entries)) begin
      fail($sformatf("TABLE_ENTRIES reads %0d after hresetn in test mode", answer_data));
    end

    // An access that waits behind a request from before hresetn is refused when the core resets.
    scan_ahb_waiting(0, CONTROL, 32'h0);
    scan_hresetn(0);
    scan_ahb_address(1, HASH_SEED);
    scan_step();
    core_rst_n = 1'b0;
    answered = 0;
    for (int i = 0; i < 6 && !answered; i++) begin
      scan_step();
      answered = ahb_hreadyout;
      answer_error = ahb_hresp;
    end
    core_rst_n = 1'b1;
    if (!answered || !answer_error) fail("AHB write during a core reset in test mode not answered ERROR");

    // the AHB side still works once the slave has seen the core leave reset
    repeat (3) scan_step();
    scan_ahb_address(0, HASH_SEED);
    scan_ahb_answer(answered, answer_error, answer_data);
    if (!answered || answer_error || answer_data != 32'hFFFFFFFF) begin
      fail($sformatf("HASH_SEED read in test mode after a refused write: answered %0d, error %0d, data %08h",
                     answered, answer_error, answer_data));
    end

    // write waiting for the core, then hresetn over captures
    // The unclocked core can first see the request only at a capture pulse. Holding hresetn over two
    // triggers makes it reach the core while the slave is in reset, so it must never be carried out.
    scan_ahb_waiting(1, HASH_SEED, 32'h2468ACE0);
    scan_hresetn(2);

    // The read waits one capture, unless +first_cycle_read is given. In test mode an access in the first
    // hclk cycle after hresetn may get ERROR, and a refused read is then made again one capture later.
    first_cycle = $test$plusargs("first_cycle_read");
    if (!first_cycle) capture_trigger();
    scan_ahb_address(0, HASH_SEED);
    scan_ahb_answer(answered, answer_error, answer_data);
    if (answered && answer_error && first_cycle) begin
      $display("HASH_SEED read in the first hclk cycle after hresetn over captures: ERROR");
      capture_trigger();
      scan_ahb_address(0, HASH_SEED);
      scan_ahb_answer(answered, answer_error, answer_data);
    end
    if (!answered || answer_error) begin
      fail($sformatf("HASH_SEED read after hresetn over captures: answered %0d, error %0d", answered, answer_error));
    end else if (answer_data != 32'hFFFFFFFF) begin
      fail($sformatf("HASH_SEED reads %08h after a write refused in hresetn over captures, expected FFFFFFFF",
                     answer_data));
    end
    tm_watch = 0;

    // exits after a shift, with the resets 2 to 60 ns after scan_en and test_mode at several phases
    foreach (exit_delay[i]) begin
      if (!test_mode) begin
        egress_backlog();
        enter_test_mode();
      end
      exit_after_shift(exit_delay[i], exit_phase[i]);
      function_after_shift();
    end
  endtask

  // TEST SELECTION
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (crc_check_value() != 32'hE3069283) begin
      fail($sformatf("CRC-32C of \"123456789\" is %08h, expected E3069283", crc_check_value()));
    end
    for (int k = 0; k < 8; k++) begin
      rx_window[k] = 32;
      rx_rate[k] = 1000;
    end
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "parser": test_parser();
      "config": test_config();
      "registers": test_registers();
      "markers": test_markers();
      "queues": test_queues();
      "core_reset": test_core_reset();
      "egr_reset": test_egr_reset();
      "ahb_reset": test_ahb_reset();
      "test_mode": test_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name != "test_mode") sb.final_check($realtime);
    finish_test();
  end

endmodule
