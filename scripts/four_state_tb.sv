`timescale 1ns/1ps

module four_state_tb;

  localparam realtime RESET_NS = 200.0;
  localparam realtime WATCH_NS = 400.0;
  localparam int ITEMS = 45;

  // CLOCKS
  logic core_clk = 1'b0;
  logic egr_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  always #0.5 core_clk = !core_clk;

  initial begin
    #0.13;
    forever #0.4165 egr_clk = !egr_clk;
  end

  initial begin
    #0.29;
    forever #2.0 hclk = !hclk;
  end

  initial begin
    #0.71;
    forever #5.0 scan_clk = !scan_clk;
  end

  // INPUTS
  logic core_rst_n = 1'b0;
  logic egr_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [7:0] out_credit = '0;

  // CONTROL OUTPUTS
  logic [15:0] scan_out;
  logic in_credit;
  logic bus_out_valid;
  logic [511:0] bus_out_data;
  logic [7:0] out_valid;
  logic [7:0] out_last;
  logic [7:0] out_error;
  logic [7:0] out_marker;
  logic [2:0] out_bytes [8];
  logic [63:0] out_data [8];
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  gotland_lb dut (
    .core_clk      (core_clk),
    .egr_clk       (egr_clk),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .egr_rst_n     (egr_rst_n),
    .hresetn       (hresetn),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .test_capture  (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .in_valid      (1'b0),
    .in_sop        (1'b0),
    .in_eop        (1'b0),
    .in_empty      (4'h0),
    .in_error      (1'b0),
    .in_data       (128'h0),
    .in_ts         (64'h0),
    .in_credit     (in_credit),
    .bus_in_valid  (1'b0),
    .bus_in_data   (512'h0),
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
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'h3),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // ITEMS
  // An item is unknown when any of its bits is X or Z.
  string names [ITEMS];
  logic [ITEMS-1:0] unknown;

  initial begin
    names[0] = "in_credit";
    names[1] = "bus_out_valid";
    names[2] = "ahb_hreadyout";
    names[3] = "ahb_hresp";
    names[4] = "scan_out";
    for (int k = 0; k < 8; k++) begin
      names[5 + 5 * k] = $sformatf("out%0d_valid", k);
      names[6 + 5 * k] = $sformatf("out%0d_last", k);
      names[7 + 5 * k] = $sformatf("out%0d_bytes", k);
      names[8 + 5 * k] = $sformatf("out%0d_error", k);
      names[9 + 5 * k] = $sformatf("out%0d_marker", k);
    end
  end

  always_comb begin
    unknown[0] = ^in_credit === 1'bx;
    unknown[1] = ^bus_out_valid === 1'bx;
    unknown[2] = ^ahb_hreadyout === 1'bx;
    unknown[3] = ^ahb_hresp === 1'bx;
    unknown[4] = ^scan_out === 1'bx;
    for (int k = 0; k < 8; k++) begin
      unknown[5 + 5 * k] = ^out_valid[k] === 1'bx;
      unknown[6 + 5 * k] = ^out_last[k] === 1'bx;
      unknown[7 + 5 * k] = ^out_bytes[k] === 1'bx;
      unknown[8 + 5 * k] = ^out_error[k] === 1'bx;
      unknown[9 + 5 * k] = ^out_marker[k] === 1'bx;
    end
  end

  // WATCH
  logic watching = 1'b0;
  logic [ITEMS-1:0] seen = '0;
  realtime first_seen [ITEMS];

  always @(unknown or watching) begin
    if (watching) begin
      for (int i = 0; i < ITEMS; i++) begin
        if (unknown[i] && !seen[i]) begin
          seen[i] = 1'b1;
          first_seen[i] = $realtime;
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    $display("four_state items %0d", ITEMS);

    #(RESET_NS);
    core_rst_n = 1'b1;
    egr_rst_n = 1'b1;
    hresetn = 1'b1;
    watching = 1'b1;

    #(WATCH_NS);
    for (int i = 0; i < ITEMS; i++) begin
      if (seen[i]) begin
        $display("FAIL %-14s unknown at %0.3f ns", names[i], first_seen[i]);
      end else begin
        $display("PASS %-14s known from %0.1f to %0.1f ns", names[i], RESET_NS, RESET_NS + WATCH_NS);
      end
    end
    $display("four_state done");
    $finish;
  end

endmodule
