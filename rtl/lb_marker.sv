// Global watermark and the pending marker slot of every output queue.
module lb_marker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0]      cfg_marker_interval,
  input  logic             cfg_marker_restart,
  input  logic             flight_empty,
  input  logic [63:0]      flight_oldest_ts,
  input  logic [63:0]      flight_newest_ts,
  input  logic [7:0][8:0]  q_wr_ptr,
  output logic [63:0]      watermark,
  output logic [7:0]       mk_pending,
  output logic [7:0][63:0] mk_w,
  output logic [7:0][8:0]  mk_tag,
  input  logic [7:0]       mk_take
);

  // WATERMARK
  logic [63:0] candidate;

  assign candidate = flight_empty ? flight_newest_ts : flight_oldest_ts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watermark <= '0;
    end else if (candidate > watermark) begin
      watermark <= candidate;
    end
  end

  // INTERVAL
  // elapsed starts at 1, so an interval of 1 expires on every cycle
  logic [31:0] elapsed;
  logic        expire;

  assign expire = cfg_marker_interval != 32'd0 && elapsed >= cfg_marker_interval;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elapsed <= 32'd1;
    end else if (cfg_marker_restart || expire || cfg_marker_interval == 32'd0) begin
      elapsed <= 32'd1;
    end else begin
      elapsed <= elapsed + 32'd1;
    end
  end

  // PENDING SLOTS
  // Every expiry loads all eight slots with the same watermark, so one
  // register serves them all. Only the tags differ.
  logic [63:0] marker_w;

  always_ff @(posedge clk) begin
    if (expire) begin
      marker_w <= watermark;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mk_pending <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (expire) begin
          mk_pending[k] <= 1'b1;
        end else if (mk_take[k]) begin
          mk_pending[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (expire) begin
      mk_tag <= q_wr_ptr;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_slot
    assign mk_w[k] = marker_w;
  end

endmodule
