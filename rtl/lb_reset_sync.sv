// Reset synchronizer with asynchronous assertion and a bypass for test mode.
module lb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic port_rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] release_stage;
  logic [1:0] delay_stage;
  logic       delay_clear_n;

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
  // A low port also clears both stages in test mode. A domain gets no clock edge between the
  // last shift and the exit, so its first stage would otherwise keep the 1 of the shift and
  // release the domain for one cycle after the exit. In function mode the clear is off, so
  // assertion stays synchronous there.
  assign delay_clear_n = port_rst_n | !test_mode;

  always_ff @(posedge clk or negedge delay_clear_n) begin
    if (!delay_clear_n) begin
      delay_stage <= 2'b00;
    end else begin
      delay_stage[0] <= release_stage[1];
      delay_stage[1] <= delay_stage[0] & !test_mode;
    end
  end

  // TEST BYPASS
  AO21x2_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B  (delay_stage[1]),
    .Y  (rst_n_out)
  );

endmodule
