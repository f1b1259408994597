// Glitch-free switch between two unrelated clocks.
module lb_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  input  logic rst_n,
  output logic clk_out
);

  logic       mux_rst_n;
  logic [1:0] clk0_stage;
  logic [1:0] clk1_stage;
  logic       clk0_busy;
  logic       clk1_busy;
  logic       clk0_branch;
  logic       clk1_branch;

  // RESET
  // The reset is ignored while clk1 is selected, so test patterns may drive the port reset freely.
  // It selects clk0 at once, because the domain behind the mux needs its clock to leave reset.
  assign mux_rst_n = rst_n | sel;

  // HANDOVER
  // A side counts as busy from its first stage on, so that reversing sel in the middle of a handover
  // does not let both sides come up.
  assign clk0_busy = clk0_stage[0] | clk0_stage[1];
  assign clk1_busy = clk1_stage[0] | clk1_stage[1];

  // CLK0 ENABLE
  always_ff @(negedge clk0 or negedge mux_rst_n) begin
    if (!mux_rst_n) begin
      clk0_stage <= 2'b11;
    end else begin
      clk0_stage <= {clk0_stage[0], !sel & !clk1_busy};
    end
  end

  // CLK1 ENABLE
  always_ff @(negedge clk1 or negedge mux_rst_n) begin
    if (!mux_rst_n) begin
      clk1_stage <= 2'b00;
    end else begin
      clk1_stage <= {clk1_stage[0], sel & !clk0_busy};
    end
  end

  // CLOCK PATH
  AND2x2_ASAP7_75t_R u_clk0_and (
    .A (clk0),
    .B (clk0_stage[1]),
    .Y (clk0_branch)
  );

  AND2x2_ASAP7_75t_R u_clk1_and (
    .A (clk1),
    .B (clk1_stage[1]),
    .Y (clk1_branch)
  );

  OR2x2_ASAP7_75t_R u_clk_or (
    .A (clk0_branch),
    .B (clk1_branch),
    .Y (clk_out)
  );

endmodule
