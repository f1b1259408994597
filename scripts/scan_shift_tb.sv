`timescale 1ns/1ps

module scan_shift_tb;

  localparam int PATTERN_BITS = 32;
  localparam int JUDGED_BITS = 40;
  localparam int PREAMBLE = 4;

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

  // TEST PORTS
  logic core_rst_n = 1'b0;
  logic egr_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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
    .test_capture  (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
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

  // CHAINS
  // Ports, lengths and parities come from the trace of the netlist.
  int chain_count;
  int chain_port [16];
  int chain_length [16];
  int chain_parity [16];
  int max_length;

  initial begin
    `include "chains.svh"
  end

  // Each chain gets a pattern of its own, so that two chains swapped at the ports do not pass.
  function automatic logic pattern_bit(int port, int k);
    logic [31:0] word;
    word = 32'hB5C3_8E47 ^ (32'h9E37_79B1 * (port + 1));
    return k < PATTERN_BITS ? word[k] : 1'b0;
  endfunction

  // SHIFT
  int mismatches [16];
  int first_bad [16];
  logic first_value [16];

  initial begin
    #0.01;
    max_length = 0;
    for (int c = 0; c < chain_count; c++) begin
      max_length = chain_length[c] > max_length ? chain_length[c] : max_length;
      mismatches[c] = 0;
      first_bad[c] = -1;
    end
    $display("scan_shift items %0d", chain_count);

    // Reset in function mode, then test mode with the resets held high.
    #100.0;
    core_rst_n = 1'b1;
    egr_rst_n = 1'b1;
    hresetn = 1'b1;
    #50.0;
    @(posedge scan_clk);
    #1.0;
    test_mode = 1'b1;
    repeat (8) @(posedge scan_clk);
    #1.0;
    scan_en = 1'b1;

    // The first edge after scan_en rises does not reach the core and egress chains.
    repeat (PREAMBLE) @(posedge scan_clk);

    // Bit k enters on judged edge k, and leaves after edge k + length - 1.
    for (int edge_index = 0; edge_index < max_length + JUDGED_BITS; edge_index++) begin
      #1.0;
      for (int c = 0; c < chain_count; c++) begin
        scan_in[chain_port[c]] = pattern_bit(chain_port[c], edge_index);
      end
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int c = 0; c < chain_count; c++) begin
        int k;
        logic due;
        k = edge_index - chain_length[c] + 1;
        if (chain_length[c] > 0 && k >= 0 && k < JUDGED_BITS) begin
          due = pattern_bit(chain_port[c], k) ^ chain_parity[c][0];
          if (scan_out[chain_port[c]] !== due) begin
            if (mismatches[c] == 0) begin
              first_bad[c] = k;
              first_value[c] = scan_out[chain_port[c]];
            end
            mismatches[c]++;
          end
        end
      end
    end

    // VERDICT
    for (int c = 0; c < chain_count; c++) begin
      if (chain_length[c] == 0) begin
        $display("FAIL chain%-11d no length to expect, so nothing was judged", chain_port[c]);
      end else if (mismatches[c] != 0) begin
        $display("FAIL chain%-11d %0d of %0d bits wrong after %0d shifts, first bit %0d came out %b",
                 chain_port[c], mismatches[c], JUDGED_BITS, chain_length[c], first_bad[c], first_value[c]);
      end else begin
        $display("PASS chain%-11d %0d bits out of scan_out[%0d] after %0d shifts, parity %0d",
                 chain_port[c], JUDGED_BITS, chain_port[c], chain_length[c], chain_parity[c]);
      end
    end
    $display("scan_shift done");
    $finish;
  end

endmodule
