// Two-flop synchronizer for signals that cross into the clock domain of clk.
module lb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // no reset, so the first stage sees nothing but the foreign signal
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
