// Two-clock output queue with its egress link, marker slot and flush handshake.
module lb_out_queue (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        egr_clk,
  input  logic        egr_rst_n,

  // WRITE PORT
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  input  logic        wr_last,
  input  logic [2:0]  wr_bytes,
  input  logic        wr_error,
  output logic [8:0]  wr_free,
  output logic [8:0]  wr_ptr,
  output logic        wr_open,

  // MARKER SLOT
  input  logic        mk_pending,
  input  logic [63:0] mk_w,
  input  logic [8:0]  mk_tag,
  output logic        mk_take,

  // OUTPUT LINK
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic [2:0]  out_bytes,
  output logic        out_error,
  output logic        out_marker,
  input  logic        out_credit
);

  localparam int DEPTH = 128;
  localparam int PREFETCH = 2;
  localparam logic [8:0] AHEAD_LIMIT = 9'd160;

  function automatic logic [8:0] bin_to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] gray_to_bin(input logic [8:0] gray);
    logic [8:0] value;
    value[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // CROSSING REGISTERS
  logic [8:0]  write_gray;
  logic        flush_req;
  logic        marker_req;
  logic [63:0] marker_cross_w;
  logic [8:0]  marker_cross_tag;
  logic [DEPTH-1:0][4:0] sideband;     // {last, bytes, error} per word

  logic [8:0]  read_gray;
  logic        flush_ack;
  logic        marker_ack;
  logic        egress_down;            // in reset or waiting for its flush

  // CORE SIDE SYNCHRONIZERS
  logic [8:0]  read_gray_core;
  logic        flush_ack_core;
  logic        marker_ack_core;
  logic        egress_down_core;
  logic        egr_rst_n_core;

  lb_sync #(.WIDTH(9)) u_read_gray_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  lb_sync u_flush_ack_sync (
    .clk (core_clk),
    .d   (flush_ack),
    .q   (flush_ack_core)
  );

  lb_sync u_marker_ack_sync (
    .clk (core_clk),
    .d   (marker_ack),
    .q   (marker_ack_core)
  );

  lb_sync u_egress_down_sync (
    .clk (core_clk),
    .d   (egress_down),
    .q   (egress_down_core)
  );

  lb_sync u_egress_reset_sync (
    .clk (core_clk),
    .d   (egr_rst_n),
    .q   (egr_rst_n_core)
  );

  // CORE FLUSH HANDSHAKE
  // The flush request is a toggle that is never withdrawn. A level request
  // dropped by a core reset lets a late acknowledge of the old request
  // complete the next one, and the egress then flushes while the core writes.
  logic       core_run;
  logic       flush_requested;         // request sent since writing stopped
  logic       flush_pending;
  logic       flush_flip;
  logic       flush_done;
  logic       both_reset_core;

  // request and completion
  assign both_reset_core = !core_rst_n && !egr_rst_n_core;
  assign flush_pending = flush_req != flush_ack_core;
  assign flush_done = core_rst_n && !core_run && !flush_pending && flush_requested && !egress_down_core;
  assign flush_flip = core_rst_n && !core_run && !flush_pending && !flush_done;

  // write enable state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_run        <= 1'b0;
      flush_requested <= 1'b0;
    end else if (core_run) begin
      if (egress_down_core) begin
        core_run <= 1'b0;
      end
    end else if (flush_done) begin
      core_run        <= 1'b1;
      flush_requested <= 1'b0;
    end else if (flush_flip) begin
      flush_requested <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (both_reset_core) begin
      flush_req <= 1'b0;
    end else if (flush_flip) begin
      flush_req <= !flush_req;
    end
  end

  assign wr_open = core_run;

  // WRITE POINTER
  logic       write_accept;
  logic [8:0] write_ptr;
  logic [8:0] write_next;

  assign write_accept = wr_en && core_run;
  assign write_next = write_ptr + 9'd1;

  always_ff @(posedge core_clk) begin
    if (both_reset_core) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_ptr  <= write_next;
      write_gray <= bin_to_gray(write_next);
    end
  end

  assign wr_ptr = write_ptr;

  // SIDEBAND STORE
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_accept && write_ptr[6:0] == 7'(i)) begin
        sideband[i] <= {wr_last, wr_bytes, wr_error};
      end
    end
  end

  // FREE COUNT
  logic [8:0] read_ptr_core;
  logic [8:0] free_now;

  always_ff @(posedge core_clk) begin
    read_ptr_core <= gray_to_bin(read_gray_core);
  end

  assign free_now = 9'(DEPTH) - (write_ptr - read_ptr_core);

  // count after this cycle's write
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wr_free <= '0;
    end else if (write_accept) begin
      wr_free <= free_now - 9'd1;
    end else begin
      wr_free <= free_now;
    end
  end

  // MARKER CROSSING
  assign mk_take = mk_pending && core_run && (marker_req == marker_ack_core);

  always_ff @(posedge core_clk) begin
    if (both_reset_core) begin
      marker_req <= 1'b0;
    end else if (mk_take) begin
      marker_req <= !marker_req;
    end
  end

  // held until the acknowledge
  always_ff @(posedge core_clk) begin
    if (mk_take) begin
      marker_cross_w   <= mk_w;
      marker_cross_tag <= mk_tag;
    end
  end

  // MACRO
  logic        read_issue;
  logic [8:0]  read_ptr;
  logic [63:0] ram_rdata;

  lb_ram_1r1w u_ram (
    .wclk  (core_clk),
    .wen   (write_accept),
    .waddr (write_ptr[6:0]),
    .wdata (wr_data),
    .rclk  (egr_clk),
    .ren   (read_issue),
    .raddr (read_ptr[6:0]),
    .rdata (ram_rdata)
  );

  // EGRESS SIDE SYNCHRONIZERS
  logic [8:0] write_gray_egr;
  logic       flush_req_egr;
  logic       marker_req_egr;
  logic       core_rst_n_egr;

  lb_sync #(.WIDTH(9)) u_write_gray_sync (
    .clk (egr_clk),
    .d   (write_gray),
    .q   (write_gray_egr)
  );

  lb_sync u_flush_req_sync (
    .clk (egr_clk),
    .d   (flush_req),
    .q   (flush_req_egr)
  );

  lb_sync u_marker_req_sync (
    .clk (egr_clk),
    .d   (marker_req),
    .q   (marker_req_egr)
  );

  lb_sync u_core_reset_sync (
    .clk (egr_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_egr)
  );

  // EGRESS FLUSH HANDSHAKE
  logic       both_reset_egr;
  logic       in_packet;
  logic       data_go;
  logic       marker_go;
  logic       term_go;
  logic       read_inflight;
  logic [3:0] settle;
  logic [2:0] egress_quiet;
  logic       flushing;
  logic       flush_now;
  logic       output_cut;              // terminator sent, flush still to come
  logic       output_hold;

  // flush enable
  assign both_reset_egr = !egr_rst_n && !core_rst_n_egr;
  assign flushing = flush_req_egr != flush_ack && settle == 4'b0000 && egress_quiet == 3'd7;
  assign flush_now = flushing && !in_packet && !read_inflight;
  assign output_hold = flushing || output_cut;

  // The core clears its write pointer and request toggle while it sees both
  // sides in reset, and that view lags by its synchronizers. Requests are
  // served only once both resets have been released for seven cycles, so
  // the flush never samples a pointer that is still being cleared.
  always_ff @(posedge egr_clk) begin
    if (!egr_rst_n || !core_rst_n_egr) begin
      egress_quiet <= 3'd0;
    end else if (egress_quiet != 3'd7) begin
      egress_quiet <= egress_quiet + 3'd1;
    end
  end

  // A core reset that arrives after the terminator postpones the flush, and
  // the words behind the cut must still not go out.
  always_ff @(posedge egr_clk) begin
    if (!egr_rst_n) begin
      egress_down <= 1'b1;
      output_cut  <= 1'b0;
      settle      <= 4'b0000;
    end else begin
      settle <= {settle[2:0], flush_now};
      if (flush_now) begin
        egress_down <= 1'b0;
        output_cut  <= 1'b0;
      end else if (term_go) begin
        output_cut <= 1'b1;
      end
    end
  end

  // The acknowledge trails the read pointer jump by four cycles, so the core's
  // free count already holds the new pointer when writing reopens.
  always_ff @(posedge egr_clk) begin
    if (both_reset_egr) begin
      flush_ack <= 1'b0;
    end else if (egr_rst_n && settle[3]) begin
      flush_ack <= flush_req_egr;
    end
  end

  // READ POINTERS
  logic        read_avail;
  logic        read_room;
  logic [8:0]  read_next;
  logic [8:0]  send_ptr;
  logic [8:0]  send_next;
  logic [8:0]  write_ptr_egr;
  logic [1:0]  fifo_count;

  // read issue
  assign read_avail = write_gray_egr != read_gray;
  assign read_room = (fifo_count + 2'(read_inflight)) < 2'(PREFETCH) || data_go;
  assign read_issue = read_avail && read_room && !egress_down && !output_hold;
  assign read_next = read_ptr + 9'd1;
  assign send_next = send_ptr + 9'd1;
  assign write_ptr_egr = gray_to_bin(write_gray_egr);

  // issue, send and flush positions
  always_ff @(posedge egr_clk) begin
    if (both_reset_egr) begin
      read_ptr  <= '0;
      read_gray <= '0;
      send_ptr  <= '0;
    end else if (flush_now) begin
      read_ptr  <= write_ptr_egr;
      read_gray <= write_gray_egr;
      send_ptr  <= write_ptr_egr;
    end else begin
      if (read_issue) begin
        read_ptr  <= read_next;
        read_gray <= bin_to_gray(read_next);
      end
      if (data_go) begin
        send_ptr <= send_next;
      end
    end
  end

  // READ PIPELINE
  // The sideband mux is split in two stages to match the macro's read latency,
  // and its first stage selects with a one-hot copy of read_ptr[4:0] to keep
  // the decoder out of the egress cycle.
  logic [3:0][4:0] side_pick;
  logic [1:0]      side_group;
  logic [31:0]     side_line;
  logic [31:0]     flush_line;
  logic [3:0][4:0] side_mux;

  always_comb begin
    flush_line = '0;
    flush_line[write_ptr_egr[4:0]] = 1'b1;
  end

  always_ff @(posedge egr_clk) begin
    if (both_reset_egr) begin
      side_line <= 32'd1;
    end else if (flush_now) begin
      side_line <= flush_line;
    end else if (read_issue) begin
      side_line <= {side_line[30:0], side_line[31]};
    end
  end

  // sideband select, first stage
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      side_mux[g] = '0;
      for (int i = 0; i < 32; i++) begin
        side_mux[g] = side_mux[g] | ({5{side_line[i]}} & sideband[32 * g + i]);
      end
    end
  end

  always_ff @(posedge egr_clk) begin
    if (!egr_rst_n) begin
      read_inflight <= 1'b0;
    end else begin
      read_inflight <= read_issue;
    end
  end

  always_ff @(posedge egr_clk) begin
    if (read_issue) begin
      side_pick  <= side_mux;
      side_group <= read_ptr[6:5];
    end
  end

  // PREFETCH BUFFER
  logic [PREFETCH-1:0][63:0] fifo_data;
  logic [PREFETCH-1:0][4:0]  fifo_side;
  logic        fifo_write;
  logic        fifo_read;
  logic [63:0] head_data;
  logic        head_last;
  logic [2:0]  head_bytes;
  logic        head_error;

  // macro word and sideband
  always_ff @(posedge egr_clk) begin
    if (read_inflight) begin
      fifo_data[fifo_write] <= ram_rdata;
      fifo_side[fifo_write] <= side_pick[side_group];
    end
  end

  // buffer pointers
  always_ff @(posedge egr_clk) begin
    if (!egr_rst_n || flush_now) begin
      fifo_count <= '0;
      fifo_write <= '0;
      fifo_read  <= '0;
    end else begin
      if (read_inflight) begin
        fifo_write <= !fifo_write;
      end
      if (data_go) begin
        fifo_read <= !fifo_read;
      end
      fifo_count <= fifo_count + 2'(read_inflight) - 2'(data_go);
    end
  end

  assign head_data = fifo_data[fifo_read];
  assign {head_last, head_bytes, head_error} = fifo_side[fifo_read];

  // CREDITS
  logic       credit_in;
  logic [7:0] credit_count;
  logic       credit_nonzero;
  logic [8:0] credit_sum;
  logic       credit_ok;
  logic       spend;

  always_ff @(posedge egr_clk) begin
    if (!egr_rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= out_credit;
    end
  end

  assign credit_sum = {1'b0, credit_count} + {8'd0, credit_in};
  assign credit_ok = credit_nonzero || credit_in;
  assign spend = data_go || marker_go || term_go;

  // saturating count
  always_ff @(posedge egr_clk) begin
    if (!egr_rst_n) begin
      credit_count   <= '0;
      credit_nonzero <= 1'b0;
    end else if (spend) begin
      credit_count   <= 8'(credit_sum - 9'd1);
      credit_nonzero <= credit_sum > 9'd1;
    end else begin
      credit_count   <= credit_sum[8] ? 8'hFF : credit_sum[7:0];
      credit_nonzero <= credit_sum != 9'd0;
    end
  end

  // MARKER SLOT
  logic        marker_seen;
  logic        marker_new;
  logic        marker_realign;
  logic        marker_valid;
  logic        marker_fresh;
  logic        marker_reached;
  logic        marker_at_tag;
  logic [63:0] marker_w;
  logic [8:0]  marker_tag;
  logic [8:0]  marker_distance;
  logic        marker_window;

  assign marker_new = marker_req_egr != marker_seen;
  assign marker_realign = !egr_rst_n || egress_down || flush_now;

  // A tag up to 160 words ahead is waited for, and anything further is a tag
  // that the output has already passed.
  assign marker_distance = marker_tag - send_ptr;
  assign marker_window = marker_distance == 9'd0 || marker_distance > AHEAD_LIMIT;

  // handshake toggles
  always_ff @(posedge egr_clk) begin
    if (both_reset_egr) begin
      marker_seen <= 1'b0;
      marker_ack  <= 1'b0;
    end else if (marker_realign) begin
      marker_seen <= marker_req_egr;
      marker_ack  <= marker_req_egr;
    end else begin
      if (marker_new) begin
        marker_seen <= marker_req_egr;
      end
      if (marker_go) begin
        marker_ack <= marker_seen;
      end
    end
  end

  // slot state
  always_ff @(posedge egr_clk) begin
    if (marker_realign) begin
      marker_valid   <= 1'b0;
      marker_fresh   <= 1'b0;
      marker_reached <= 1'b0;
    end else if (marker_new) begin
      marker_valid   <= 1'b1;
      marker_fresh   <= 1'b1;
      marker_reached <= 1'b0;
    end else begin
      marker_fresh <= 1'b0;
      if (marker_go) begin
        marker_valid   <= 1'b0;
        marker_reached <= 1'b0;
      end else if (marker_fresh) begin
        marker_reached <= marker_window;
      end else if (marker_at_tag) begin
        marker_reached <= 1'b1;
      end
    end
  end

  // slot contents
  always_ff @(posedge egr_clk) begin
    if (marker_new && !marker_realign) begin
      marker_w   <= marker_cross_w;
      marker_tag <= marker_cross_tag;
    end
  end

  // next word is the tagged one
  always_ff @(posedge egr_clk) begin
    if (data_go) begin
      marker_at_tag <= marker_tag == send_next;
    end else begin
      marker_at_tag <= marker_tag == send_ptr;
    end
  end

  // SEND SELECT
  assign marker_go = marker_valid && !marker_fresh && (marker_reached || marker_at_tag) &&
                     !in_packet && credit_ok && !output_hold;
  assign data_go = fifo_count != 2'd0 && credit_ok && !marker_go && !output_hold;
  assign term_go = flushing && in_packet && credit_ok;

  // packet in progress
  always_ff @(posedge egr_clk) begin
    if (!egr_rst_n) begin
      in_packet <= 1'b0;
    end else if (data_go) begin
      in_packet <= !head_last;
    end else if (term_go) begin
      in_packet <= 1'b0;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge egr_clk) begin
    if (!egr_rst_n) begin
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      out_bytes  <= '0;
      out_error  <= 1'b0;
      out_marker <= 1'b0;
    end else begin
      out_valid  <= spend;
      out_last   <= (data_go && head_last) || term_go;
      out_bytes  <= data_go ? head_bytes : 3'd0;
      out_error  <= (data_go && head_error) || term_go;
      out_marker <= marker_go;
    end
  end

  always_ff @(posedge egr_clk) begin
    if (data_go) begin
      out_data <= head_data;
    end else if (marker_go) begin
      out_data <= marker_w;
    end else if (term_go) begin
      out_data <= '0;
    end
  end

endmodule
