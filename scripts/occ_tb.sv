`timescale 1ns/1ps

module occ_pulses #(
  parameter real PLL_HALF = 0.5,
  parameter real SCAN_HALF = 5.0
) (
  input logic clock,
  input logic pll_clock,
  input logic watching
);

  localparam int DEPTH = 16384;
  localparam real TOLERANCE = 0.002;

  real rise [DEPTH];
  real high [DEPTH];
  real low [DEPTH];
  int count = 0;
  real pll_rise [DEPTH];
  int pll_count = 0;
  real last_rise = 0.0;
  real last_fall = -1.0;
  int unknown_count = 0;
  real first_unknown = 0.0;

  always @(posedge pll_clock) begin
    if (pll_count < DEPTH) begin
      pll_rise[pll_count] = $realtime;
      pll_count++;
    end
  end

  // A pulse is recorded at its falling edge, with the low time before it.
  always @(clock) begin
    if (clock === 1'b1) begin
      last_rise = $realtime;
    end else if (clock === 1'b0) begin
      if (last_rise > last_fall && count < DEPTH) begin
        rise[count] = last_rise;
        high[count] = $realtime - last_rise;
        low[count] = last_fall < 0.0 ? 1.0e6 : last_rise - last_fall;
        count++;
      end
      last_fall = $realtime;
    end else if (watching) begin
      if (unknown_count == 0) begin
        first_unknown = $realtime;
      end
      unknown_count++;
    end
  end

  function automatic bit near(real value, real target);
    return value > target - TOLERANCE && value < target + TOLERANCE;
  endfunction

  function automatic bit pll_rate(int i);
    return near(high[i], PLL_HALF);
  endfunction

  function automatic bit scan_rate(int i);
    return near(high[i], SCAN_HALF);
  endfunction

  function automatic int pulses(real from, real to);
    int n = 0;
    for (int i = 0; i < count; i++) begin
      n += rise[i] >= from && rise[i] < to;
    end
    return n;
  endfunction

  function automatic int pll_pulses(real from, real to);
    int n = 0;
    for (int i = 0; i < count; i++) begin
      n += rise[i] >= from && rise[i] < to && pll_rate(i);
    end
    return n;
  endfunction

  function automatic int scan_pulses(real from, real to);
    int n = 0;
    for (int i = 0; i < count; i++) begin
      n += rise[i] >= from && rise[i] < to && scan_rate(i);
    end
    return n;
  endfunction

  function automatic int pll_edges(real from, real to);
    int n = 0;
    for (int i = 0; i < pll_count; i++) begin
      n += pll_rise[i] >= from && pll_rise[i] < to;
    end
    return n;
  endfunction

  function automatic real last_pulse(real from, real to);
    real last = -1.0;
    for (int i = 0; i < count; i++) begin
      if (rise[i] >= from && rise[i] < to) begin
        last = rise[i] + high[i];
      end
    end
    return last;
  endfunction

  // VERDICTS
  task automatic judge_passes(string item, real from, real to);
    int edges = pll_edges(from, to);
    int total = pulses(from, to);
    int whole = pll_pulses(from, to);
    if (edges > 0 && total == edges && whole == edges) begin
      $display("PASS %-16s %0d of %0d PLL pulses passed whole from %0.1f to %0.1f ns", item, whole, edges, from, to);
    end else begin
      $display("FAIL %-16s %0d pulses, %0d at the PLL's width, for %0d PLL edges from %0.1f to %0.1f ns",
               item, total, whole, edges, from, to);
    end
  endtask

  task automatic judge_entry(string item, real changed, real to, real limit);
    real last = last_pulse(changed, to);
    if (last < changed + limit) begin
      $display("PASS %-16s PLL branch closed %0.1f ns after test_mode rose, %0d pulses before",
               item, last < 0.0 ? 0.0 : last - changed, pulses(changed, to));
    end else begin
      $display("FAIL %-16s pulse at %0.3f ns, %0.1f ns after test_mode rose", item, last, last - changed);
    end
  endtask

  task automatic judge_capture(string item, real trigger, real next_edge, real from, real to);
    int total = pulses(from, to);
    int whole = pll_pulses(from, to);
    int between = pll_pulses(trigger, next_edge);
    int pair = -1;
    for (int i = 0; i < count; i++) begin
      if (pair < 0 && rise[i] >= from && rise[i] < to) begin
        pair = i;
      end
    end
    if (total == 2 && whole == 2 && between == 2 && near(low[pair + 1], PLL_HALF)) begin
      $display("PASS %-16s 2 PLL pulses at %0.3f and %0.3f ns, high %0.3f and %0.3f ns, low %0.3f ns between",
               item, rise[pair], rise[pair + 1], high[pair], high[pair + 1], low[pair + 1]);
    end else begin
      $display("FAIL %-16s %0d pulses from %0.1f to %0.1f ns, %0d at the PLL's width, %0d between trigger edge and next edge",
               item, total, from, to, whole, between);
    end
  endtask

  task automatic judge_whole(string item, real from);
    int bad = -1;
    real shortest_high = 1.0e6;
    real shortest_low = 1.0e6;
    for (int i = 0; i < count; i++) begin
      if (rise[i] >= from) begin
        shortest_high = high[i] < shortest_high ? high[i] : shortest_high;
        shortest_low = low[i] < shortest_low ? low[i] : shortest_low;
        if (bad < 0 && (!(pll_rate(i) || scan_rate(i)) || low[i] < PLL_HALF - TOLERANCE)) begin
          bad = i;
        end
      end
    end
    if (unknown_count != 0) begin
      $display("FAIL %-16s output unknown at %0.3f ns", item, first_unknown);
    end else if (bad >= 0) begin
      $display("FAIL %-16s cut pulse at %0.3f ns, high %0.3f ns after %0.3f ns low", item, rise[bad], high[bad], low[bad]);
    end else begin
      $display("PASS %-16s %0d pulses whole and known, shortest high %0.3f ns, shortest low %0.3f ns",
               item, count, shortest_high, shortest_low);
    end
  endtask

endmodule

module occ_tb;

  localparam real CORE_HALF = 0.5;
  localparam real EGR_HALF = 0.4165;
  localparam real SCAN_HALF = 5.0;
  localparam int SHIFTS = 24;

  // CLOCKS
  logic core_clk = 1'b0;
  logic egr_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    #0.13;
    forever #(CORE_HALF) core_clk = !core_clk;
  end

  initial begin
    #0.29;
    forever #(EGR_HALF) egr_clk = !egr_clk;
  end

  initial begin
    #0.37;
    forever #2.0 hclk = !hclk;
  end

  initial begin
    #0.71;
    forever #(SCAN_HALF) scan_clk = !scan_clk;
  end

  // TEST PORTS
  logic core_rst_n = 1'b0;
  logic egr_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_capture = 1'b0;
  logic [15:0] scan_in = '0;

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
    .scan_out      (),
    .in_valid      (1'b0),
    .in_sop        (1'b0),
    .in_eop        (1'b0),
    .in_empty      (4'h0),
    .in_error      (1'b0),
    .in_data       (128'h0),
    .in_ts         (64'h0),
    .in_credit     (),
    .bus_in_valid  (1'b0),
    .bus_in_data   (512'h0),
    .bus_out_valid (),
    .bus_out_data  (),
    .out0_valid    (),
    .out0_data     (),
    .out0_last     (),
    .out0_bytes    (),
    .out0_error    (),
    .out0_marker   (),
    .out0_credit   (1'b0),
    .out1_valid    (),
    .out1_data     (),
    .out1_last     (),
    .out1_bytes    (),
    .out1_error    (),
    .out1_marker   (),
    .out1_credit   (1'b0),
    .out2_valid    (),
    .out2_data     (),
    .out2_last     (),
    .out2_bytes    (),
    .out2_error    (),
    .out2_marker   (),
    .out2_credit   (1'b0),
    .out3_valid    (),
    .out3_data     (),
    .out3_last     (),
    .out3_bytes    (),
    .out3_error    (),
    .out3_marker   (),
    .out3_credit   (1'b0),
    .out4_valid    (),
    .out4_data     (),
    .out4_last     (),
    .out4_bytes    (),
    .out4_error    (),
    .out4_marker   (),
    .out4_credit   (1'b0),
    .out5_valid    (),
    .out5_data     (),
    .out5_last     (),
    .out5_bytes    (),
    .out5_error    (),
    .out5_marker   (),
    .out5_credit   (1'b0),
    .out6_valid    (),
    .out6_data     (),
    .out6_last     (),
    .out6_bytes    (),
    .out6_error    (),
    .out6_marker   (),
    .out6_credit   (1'b0),
    .out7_valid    (),
    .out7_data     (),
    .out7_last     (),
    .out7_bytes    (),
    .out7_error    (),
    .out7_marker   (),
    .out7_credit   (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'h3),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    ()
  );

  // OCC OUTPUTS
  // Each OCC ends in its own OR cell, whose output is the root of its domain's clock.
  logic watching = 1'b0;
  wire occ_a_clock = dut.\u_occ_a.u_clk_or .Y;
  wire occ_b_clock = dut.\u_occ_b.u_clk_or .Y;

  occ_pulses #(.PLL_HALF(CORE_HALF), .SCAN_HALF(SCAN_HALF)) occ_a (
    .clock     (occ_a_clock),
    .pll_clock (core_clk),
    .watching  (watching)
  );

  occ_pulses #(.PLL_HALF(EGR_HALF), .SCAN_HALF(SCAN_HALF)) occ_b (
    .clock     (occ_b_clock),
    .pll_clock (egr_clk),
    .watching  (watching)
  );

  // PROTOCOL STEPS
  // Each step starts on a scan_clk rising edge. scan_en and test_capture change a set time after
  // that edge, at most 2 ns.
  real func_start;
  real func_end;
  real entry_time;
  real entry_end;
  real refunc_start;
  real refunc_end;
  real last_shift_edge;
  real shift_from [8];
  real first_shift_edge [8];
  real shift_to [8];
  int shift_due [8];
  int shift_phases = 0;
  real capture_from [4];
  real trigger_edge [4];
  real next_edge [4];

  // Toggling scan data puts a rising edge on every chain flop at one edge or the next, the last
  // shift edge included.
  logic toggling = 1'b0;

  always @(posedge scan_clk) begin
    if (scan_en && toggling) begin
      #0.5;
      scan_in = ~scan_in;
    end
  end

  // One shift phase, from scan_en rising to the edge after it falls. The scan branch's gate latch
  // opens while scan_clk is low, so every edge from the first after scan_en rises is passed.
  task automatic shift(logic fill, logic toggle, logic trigger, real fall_delay);
    #1.0;
    scan_en = 1'b1;
    scan_in = {16{fill}};
    toggling = toggle;
    shift_from[shift_phases] = $realtime;
    for (int i = 0; i < SHIFTS; i++) begin
      @(posedge scan_clk);
      if (i == 0) begin
        first_shift_edge[shift_phases] = $realtime;
      end
      if (trigger && i < SHIFTS - 1) begin
        #1.0;
        test_capture = i >= 4 && i < 8;
      end
    end
    last_shift_edge = $realtime;
    #(fall_delay);
    scan_en = 1'b0;
    shift_due[shift_phases] = SHIFTS;
    @(posedge scan_clk);
    shift_to[shift_phases] = $realtime;
    shift_phases++;
  endtask

  // One at-speed capture, edges s0 to s4 of the interface's table.
  task automatic capture(int index, logic fill, logic toggle, real fall_delay);
    shift(fill, toggle, 1'b0, fall_delay);
    capture_from[index] = last_shift_edge + 0.001;
    #1.0;
    test_capture = 1'b1;
    @(posedge scan_clk);
    trigger_edge[index] = $realtime;
    @(posedge scan_clk);
    next_edge[index] = $realtime;
    #1.0;
    test_capture = 1'b0;
    @(posedge scan_clk);
  endtask

  // SEQUENCE
  initial begin
    $display("occ_sim items 18");

    // Function mode out of reset
    #100.0;
    core_rst_n = 1'b1;
    egr_rst_n = 1'b1;
    hresetn = 1'b1;
    #50.0;
    watching = 1'b1;
    func_start = $realtime;
    #100.0;
    func_end = $realtime;

    // Into test mode
    @(posedge scan_clk);
    #1.0;
    test_mode = 1'b1;
    entry_time = $realtime;
    repeat (8) @(posedge scan_clk);
    entry_end = $realtime;

    // A capture trigger under scan_en, then captures after shifts of zeros, of ones and of toggling
    // data in both phases, with scan_en falling late and early after the last shift edge.
    shift(1'b0, 1'b0, 1'b1, 1.9);
    capture(0, 1'b0, 1'b0, 1.9);
    capture(1, 1'b0, 1'b1, 0.1);
    capture(2, 1'b1, 1'b1, 0.1);
    capture(3, 1'b1, 1'b0, 1.9);
    shift(1'b0, 1'b0, 1'b0, 1.0);

    // Back to function mode
    repeat (2) @(posedge scan_clk);
    #1.0;
    test_mode = 1'b0;
    repeat (8) @(posedge scan_clk);
    refunc_start = $realtime;
    #100.0;
    refunc_end = $realtime;
    #10.0;

    // VERDICT
    // A capture's window runs from its last load edge to the first edge of its unload.
    occ_a.judge_passes("func_a", func_start, func_end);
    occ_b.judge_passes("func_b", func_start, func_end);
    occ_a.judge_entry("test_entry_a", entry_time, entry_end, 20.0);
    occ_b.judge_entry("test_entry_b", entry_time, entry_end, 20.0);
    judge_shifts("shift_a", 0);
    judge_shifts("shift_b", 1);
    for (int c = 0; c < 4; c++) begin
      occ_a.judge_capture($sformatf("capture%0d_a", c + 1), trigger_edge[c], next_edge[c], capture_from[c],
                          first_shift_edge[c + 2]);
      occ_b.judge_capture($sformatf("capture%0d_b", c + 1), trigger_edge[c], next_edge[c], capture_from[c],
                          first_shift_edge[c + 2]);
    end
    occ_a.judge_passes("refunc_a", refunc_start, refunc_end);
    occ_b.judge_passes("refunc_b", refunc_start, refunc_end);
    occ_a.judge_whole("whole_a", func_start);
    occ_b.judge_whole("whole_b", func_start);
    $display("occ_sim done");
    $finish;
  end

  task automatic judge_shifts(string item, int which);
    int pulses = 0;
    int bad = -1;
    int total;
    int whole;
    for (int p = 0; p < shift_phases; p++) begin
      total = which == 0 ? occ_a.pulses(shift_from[p], shift_to[p]) : occ_b.pulses(shift_from[p], shift_to[p]);
      whole = which == 0 ? occ_a.scan_pulses(shift_from[p], shift_to[p]) : occ_b.scan_pulses(shift_from[p], shift_to[p]);
      pulses += whole;
      if (bad < 0 && (total != shift_due[p] || whole != shift_due[p])) begin
        bad = p;
        $display("FAIL %-16s shift %0d from %0.1f ns: %0d pulses, %0d of them scan_clk pulses, %0d due",
                 item, p + 1, shift_from[p], total, whole, shift_due[p]);
      end
    end
    if (bad < 0) begin
      $display("PASS %-16s %0d shifts, %0d scan_clk pulses of %0.1f ns under scan_en, none from a PLL",
               item, shift_phases, pulses, SCAN_HALF);
    end
  endtask

endmodule
