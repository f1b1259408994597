// Two register stages for the pass-through result bus.
module lb_bus_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic         stage1_valid;
  logic [511:0] stage1_data;
  logic         stage1_clk;
  logic         stage2_clk;

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      out_valid    <= stage1_valid;
    end
  end

  // STAGE 1 DATA
  lb_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (in_valid),
    .test_en (scan_en),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_data;
  end

  // STAGE 2 DATA
  lb_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (stage1_valid),
    .test_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    out_data <= stage1_data;
  end

endmodule
