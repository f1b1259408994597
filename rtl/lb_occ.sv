// On-chip clock controller for one PLL domain.
module lb_occ (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic capture_req,
  output logic clk_out
);

  logic       func_rst_n;
  logic       control_rst_n;
  logic       test_mode_sync;
  logic       capture_sync;
  logic       scan_en_sync;
  logic       capture_seen;
  logic [1:0] pulses_left;
  logic       capture_window;
  logic       pll_enable;
  logic       scan_enable;
  logic       pll_branch;
  logic       scan_branch;

  // RESET
  // The port reset acts only in function mode, so capture patterns may drive it without stopping the OCC.
  // The synchronizer's plain stages are cleared by the port itself, so the controller stays in reset
  // across the exit from test mode while the port is low.
  assign func_rst_n = rst_n | test_mode;

  lb_reset_sync u_reset (
    .clk        (pll_clk),
    .rst_n_in   (func_rst_n),
    .port_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (control_rst_n)
  );

  // CROSSINGS
  // test_mode is synchronized as well, because it switches while the PLL clock runs and feeds the gate latch.
  lb_sync u_test_mode_sync (
    .clk (pll_clk),
    .d   (test_mode),
    .q   (test_mode_sync)
  );

  lb_sync u_capture_sync (
    .clk (pll_clk),
    .d   (capture_req),
    .q   (capture_sync)
  );

  lb_sync u_scan_en_sync (
    .clk (pll_clk),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  // CAPTURE WINDOW
  // capture_seen resets high, so a capture level that is already high opens nothing.
  always_ff @(posedge pll_clk) begin
    if (!control_rst_n) begin
      capture_seen <= 1'b1;
      pulses_left  <= 2'd0;
    end else begin
      capture_seen <= capture_sync;
      if (scan_en_sync) begin
        pulses_left <= 2'd0;
      end else if (capture_sync && !capture_seen) begin
        pulses_left <= 2'd2;
      end else if (pulses_left != 2'd0) begin
        pulses_left <= pulses_left - 2'd1;
      end
    end
  end

  assign capture_window = pulses_left != 2'd0;

  // PLL BRANCH
  // Test enable is tied low so that scan_en never opens the PLL branch.
  assign pll_enable = !test_mode_sync | capture_window;

  lb_clock_gate u_pll_gate (
    .clk     (pll_clk),
    .enable  (pll_enable),
    .test_en (1'b0),
    .gclk    (pll_branch)
  );

  // SCAN BRANCH
  // scan_en and test_mode are timed against scan_clk, so the gate latch alone gives whole pulses.
  assign scan_enable = test_mode & scan_en;

  lb_clock_gate u_scan_gate (
    .clk     (scan_clk),
    .enable  (scan_enable),
    .test_en (1'b0),
    .gclk    (scan_branch)
  );

  // CLOCK OUT
  OR2x2_ASAP7_75t_R u_clk_or (
    .A (pll_branch),
    .B (scan_branch),
    .Y (clk_out)
  );

endmodule
