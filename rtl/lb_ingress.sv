// Ingress beat register, credit grant and holding FIFO write address.
module lb_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_enable,
  input  logic         in_valid,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [3:0]   in_empty,
  input  logic         in_error,
  input  logic [127:0] in_data,
  input  logic [63:0]  in_ts,
  output logic         in_credit,
  input  logic [7:0]   hold_free,
  input  logic [5:0]   desc_free,
  output logic         hold_wr_en,
  output logic [6:0]   hold_wr_addr,
  output logic         beat_valid,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic [3:0]   beat_empty,
  output logic         beat_error,
  output logic [127:0] beat_data,
  output logic [63:0]  beat_ts,
  output logic         ts_decrease,
  output logic         error_last
);

  // INPUT REGISTER
  logic         in_valid_q;
  logic         in_sop_q;
  logic         in_eop_q;
  logic [3:0]   in_empty_q;
  logic         in_error_q;
  logic [127:0] in_data_q;
  logic [63:0]  in_ts_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_sop_q   <= 1'b0;
      in_eop_q   <= 1'b0;
      in_empty_q <= '0;
      in_error_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      in_sop_q   <= in_sop;
      in_eop_q   <= in_eop;
      in_empty_q <= in_empty;
      in_error_q <= in_error;
    end
  end

  // data is qualified by in_valid_q, so it loads every cycle without a reset
  always_ff @(posedge clk) begin
    in_data_q <= in_data;
    in_ts_q   <= in_ts;
  end

  // PACKET LENGTH LIMIT
  logic [6:0] beat_count;   // beats of the current packet already taken
  logic       cutting;      // dropping the tail of an overlong packet
  logic       at_limit;
  logic       cut;

  // The 128th beat closes the packet. When the sender's own end comes later,
  // the beat is marked as an errored last beat and the rest is dropped.
  assign at_limit = !in_sop_q && beat_count == 7'd127;
  assign cut      = at_limit && !in_eop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      cutting    <= 1'b0;
    end else if (in_valid_q) begin
      if (cutting) begin
        cutting <= !in_eop_q;
      end else begin
        beat_count <= in_sop_q ? 7'd1 : beat_count + 7'd1;
        cutting    <= cut;
      end
    end
  end

  // BEAT STREAM
  assign beat_valid = in_valid_q && !cutting;
  assign beat_sop   = in_sop_q;
  assign beat_eop   = in_eop_q || at_limit;
  assign beat_empty = cut ? 4'd0 : in_empty_q;
  assign beat_error = in_error_q || cut;
  assign beat_data  = in_data_q;
  assign beat_ts    = in_ts_q;

  // HOLDING FIFO WRITE
  logic [6:0] write_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (beat_valid) begin
      write_ptr <= write_ptr + 7'd1;
    end
  end

  assign hold_wr_en   = beat_valid;
  assign hold_wr_addr = write_ptr;

  // TIMESTAMP ORDER
  logic [63:0] last_ts;
  logic        last_ts_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_ts_valid <= 1'b0;
      ts_decrease   <= 1'b0;
    end else begin
      ts_decrease <= beat_valid && beat_sop && last_ts_valid && in_ts_q < last_ts;
      if (beat_valid && beat_sop) begin
        last_ts_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_sop) begin
      last_ts <= in_ts_q;
    end
  end

  // ERRORED LAST BEAT
  // One cycle after a packet's last beat is taken with the error flag, from in_error or from the
  // cut at 128 beats, for STATUS.ERROR_SEEN.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_last <= 1'b0;
    end else begin
      error_last <= beat_valid && beat_eop && beat_error;
    end
  end

  // CREDITS
  // A credit stays outstanding until its beat reaches the input register.
  // The holding FIFO and descriptor counts drop on the same clock edge, so
  // free space less outstanding credits is exact in every cycle.
  logic [7:0] outstanding;
  logic       grant;

  assign grant = cfg_enable && hold_free > outstanding && {2'b00, desc_free} > outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit   <= 1'b0;
      outstanding <= '0;
    end else begin
      in_credit   <= grant;
      outstanding <= outstanding + {7'd0, grant} - {7'd0, in_valid_q};
    end
  end

endmodule
