// Reset synchronizer with asynchronous assertion and a bypass for test mode.
module lb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] release_stage;
  logic [1:0] delay_stage;

  // ASYNCHRONOUS STAGES
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // SYNCHRONOUS STAGES
  // The last stage is held low in test mode, so the bypass below needs a single AO21 cell.
  always_ff @(posedge clk) begin
    delay_stage[0] <= release_stage[1];
    delay_stage[1] <= delay_stage[0] & !test_mode;
  end

  // TEST BYPASS
  AO21x2_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B  (delay_stage[1]),
    .Y  (rst_n_out)
  );

endmodule
