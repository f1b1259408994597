// Holding FIFO of two 128x64 banks, one per half beat, read by two lanes in turn.
module lb_hold_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wr_en,
  input  logic [6:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic [6:0]   free_ptr,
  output logic [7:0]   free_count,
  input  logic         lane_a_rd_en,
  input  logic [6:0]   lane_a_rd_addr,
  input  logic         lane_b_rd_en,
  input  logic [6:0]   lane_b_rd_addr,
  input  logic         rd_phase,
  output logic [63:0]  bank0_rd_data,
  output logic [63:0]  bank1_rd_data
);

  // READ PORT SHARING
  // rd_phase 0 gives bank 0 to lane A and bank 1 to lane B, rd_phase 1 the reverse
  logic       bank0_rd_en;
  logic [6:0] bank0_rd_addr;
  logic       bank1_rd_en;
  logic [6:0] bank1_rd_addr;

  assign bank0_rd_en   = rd_phase ? lane_b_rd_en   : lane_a_rd_en;
  assign bank0_rd_addr = rd_phase ? lane_b_rd_addr : lane_a_rd_addr;
  assign bank1_rd_en   = rd_phase ? lane_a_rd_en   : lane_b_rd_en;
  assign bank1_rd_addr = rd_phase ? lane_a_rd_addr : lane_b_rd_addr;

  // BANKS
  lb_ram_1r1w u_bank0 (
    .wclk  (clk),
    .wen   (wr_en),
    .waddr (wr_addr),
    .wdata (wr_data[63:0]),
    .rclk  (clk),
    .ren   (bank0_rd_en),
    .raddr (bank0_rd_addr),
    .rdata (bank0_rd_data)
  );

  lb_ram_1r1w u_bank1 (
    .wclk  (clk),
    .wen   (wr_en),
    .waddr (wr_addr),
    .wdata (wr_data[127:64]),
    .rclk  (clk),
    .ren   (bank1_rd_en),
    .raddr (bank1_rd_addr),
    .rdata (bank1_rd_data)
  );

  // FREE COUNT
  // The free pointer never moves by 128 or more in one cycle, so its step
  // is the seven-bit difference from its last value.
  logic [6:0] seen_free_ptr;
  logic [6:0] released;

  assign released = free_ptr - seen_free_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_free_ptr <= '0;
      free_count    <= 8'd128;
    end else begin
      seen_free_ptr <= free_ptr;
      free_count    <= free_count + {1'b0, released} - {7'd0, wr_en};
    end
  end

endmodule
