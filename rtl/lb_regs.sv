// Core-clock register file behind the AHB request and acknowledge handshake.
module lb_regs #(
  parameter int TABLE_ENTRIES = 256
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             h_rst_n,
  input  logic                             req_toggle,
  input  logic                             req_write,
  input  logic [9:0]                       req_addr,
  input  logic [31:0]                      req_wdata,
  output logic                             ack_toggle,
  output logic                             ack_error,
  output logic [31:0]                      ack_rdata,
  output logic                             cfg_enable,
  output logic [31:0]                      cfg_hash_seed,
  output logic [31:0]                      cfg_marker_interval,
  output logic                             cfg_marker_restart,
  output logic                             table_wr_en,
  output logic [$clog2(TABLE_ENTRIES)-1:0] table_wr_index,
  output logic [2:0]                       table_wr_output,
  output logic [$clog2(TABLE_ENTRIES)-1:0] table_rd_index,
  input  logic [2:0]                       table_rd_output,
  input  logic                             ts_decrease,
  input  logic                             error_last,
  input  logic [63:0]                      watermark,
  input  logic [7:0]                       pkt_written,
  input  logic                             pkt_dropped
);

  localparam int INDEX_BITS = $clog2(TABLE_ENTRIES);

  logic             req_sync;
  logic             h_rst_sync_n;
  logic [1:0]       h_rst_delay_n;
  logic             slave_in_reset;
  logic             take;
  logic             decode_valid;
  logic             execute_valid;
  logic             req_taken;
  logic             op_write;
  logic [9:0]       op_addr;
  logic [31:0]      op_wdata;
  logic             sel_control;
  logic             sel_status;
  logic             sel_seed;
  logic             sel_interval;
  logic             sel_entries;
  logic             sel_drop;
  logic             sel_watermark_lo;
  logic             sel_watermark_hi;
  logic [7:0]       sel_count;
  logic             sel_table;
  logic             ts_sticky;
  logic             error_seen;
  logic [31:0]      drop_count;
  logic [7:0][31:0] pkt_count;
  logic [31:0]      watermark_lo;
  logic [31:0]      watermark_hi;      // W[63:32] as of the last WATERMARK_LO read
  logic [31:0]      read_value;
  logic             write_now;

  // CROSSINGS
  lb_sync u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  lb_sync u_h_rst_sync (
    .clk (clk),
    .d   (h_rst_n),
    .q   (h_rst_sync_n)
  );

  // The slave's reset is stretched by two cycles here. Its toggle clear and its release leave the slave
  // on the same edge, and the clear can come through its synchronizer a cycle later.
  always_ff @(posedge clk) begin
    h_rst_delay_n <= {h_rst_delay_n[0], h_rst_sync_n};
  end

  assign slave_in_reset = !h_rst_sync_n | !h_rst_delay_n[0] | !h_rst_delay_n[1];

  // REQUEST PIPELINE
  assign take = !decode_valid & !execute_valid & !slave_in_reset & (req_sync != ack_toggle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid  <= 1'b0;
      execute_valid <= 1'b0;
    end else begin
      decode_valid  <= take;
      execute_valid <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      req_taken <= req_sync;
      op_write  <= req_write;
      op_addr   <= req_addr;
      op_wdata  <= req_wdata;
    end
  end

  // ADDRESS DECODE
  always_ff @(posedge clk) begin
    sel_control      <= op_addr == 10'h000;
    sel_status       <= op_addr == 10'h001;
    sel_seed         <= op_addr == 10'h002;
    sel_interval     <= op_addr == 10'h003;
    sel_entries      <= op_addr == 10'h004;
    sel_drop         <= op_addr == 10'h005;
    sel_watermark_lo <= op_addr == 10'h006;
    sel_watermark_hi <= op_addr == 10'h007;
    for (int k = 0; k < 8; k++) begin
      sel_count[k] <= op_addr == 10'h010 + 10'(k);
    end
    sel_table        <= op_addr[9] && (32'(op_addr[8:0]) < TABLE_ENTRIES);
  end

  assign table_rd_index  = op_addr[INDEX_BITS-1:0];
  assign table_wr_index  = op_addr[INDEX_BITS-1:0];
  assign table_wr_output = op_wdata[2:0];
  assign table_wr_en     = execute_valid & op_write & sel_table & rst_n;
  assign write_now       = execute_valid & op_write;

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable          <= 1'b1;
      cfg_hash_seed       <= 32'hFFFF_FFFF;
      cfg_marker_interval <= '0;
      cfg_marker_restart  <= 1'b0;
    end else begin
      cfg_marker_restart <= write_now & sel_interval;
      if (write_now && sel_control) begin
        cfg_enable <= op_wdata[0];
      end
      if (write_now && sel_seed) begin
        cfg_hash_seed <= op_wdata;
      end
      if (write_now && sel_interval) begin
        cfg_marker_interval <= op_wdata;
      end
    end
  end

  // STATUS AND COUNTERS
  // A timestamp decrease or an errored last beat in the cycle of a clearing write is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_sticky  <= 1'b0;
      error_seen <= 1'b0;
      drop_count <= '0;
      pkt_count  <= '0;
    end else begin
      if (ts_decrease) begin
        ts_sticky <= 1'b1;
      end else if (write_now && sel_status && op_wdata[0]) begin
        ts_sticky <= 1'b0;
      end
      if (error_last) begin
        error_seen <= 1'b1;
      end else if (write_now && sel_status && op_wdata[1]) begin
        error_seen <= 1'b0;
      end
      if (pkt_dropped) begin
        drop_count <= drop_count + 32'd1;
      end
      for (int k = 0; k < 8; k++) begin
        if (pkt_written[k]) begin
          pkt_count[k] <= pkt_count[k] + 32'd1;
        end
      end
    end
  end

  // WATERMARK SNAPSHOT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watermark_hi <= '0;
    end else if (execute_valid && !op_write && sel_watermark_lo) begin
      watermark_hi <= watermark[63:32];
    end
  end

  // READ DATA
  assign watermark_lo = watermark[31:0];

  always_comb begin
    read_value = ({32{sel_control}} & {31'd0, cfg_enable})
               | ({32{sel_status}} & {30'd0, error_seen, ts_sticky})
               | ({32{sel_seed}} & cfg_hash_seed)
               | ({32{sel_interval}} & cfg_marker_interval)
               | ({32{sel_entries}} & 32'(TABLE_ENTRIES))
               | ({32{sel_drop}} & drop_count)
               | ({32{sel_watermark_lo}} & watermark_lo)
               | ({32{sel_watermark_hi}} & watermark_hi)
               | ({32{sel_table}} & {29'd0, table_rd_output});
    for (int k = 0; k < 8; k++) begin
      read_value = read_value | ({32{sel_count[k]}} & pkt_count[k]);
    end
  end

  // ACKNOWLEDGE
  // In reset, and while the slave is in reset, every request that arrives is answered ERROR and not run.
  // Error and read data change only together with the toggle, because the slave samples them after it.
  always_ff @(posedge clk) begin
    if (!rst_n || (slave_in_reset && !decode_valid && !execute_valid)) begin
      ack_toggle <= req_sync;
      if (req_sync != ack_toggle) begin
        ack_error <= 1'b1;
        ack_rdata <= '0;
      end
    end else if (execute_valid) begin
      ack_toggle <= req_taken;
      ack_error  <= 1'b0;
      ack_rdata  <= read_value;
    end
  end

endmodule
