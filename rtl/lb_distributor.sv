// Descriptor FIFO and two read lanes that copy packets from the holding FIFO into the output queues.
module lb_distributor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             beat_valid,
  input  logic             beat_sop,
  input  logic             beat_eop,
  input  logic [3:0]       beat_empty,
  input  logic             beat_error,
  input  logic [63:0]      beat_ts,
  input  logic [6:0]       hold_wr_addr,
  input  logic             route_valid,
  input  logic [2:0]       route_output,
  output logic [5:0]       desc_free,
  output logic [6:0]       hold_free_ptr,
  output logic             lane_a_rd_en,
  output logic [6:0]       lane_a_rd_addr,
  output logic             lane_b_rd_en,
  output logic [6:0]       lane_b_rd_addr,
  output logic             rd_phase,
  input  logic [63:0]      bank0_rd_data,
  input  logic [63:0]      bank1_rd_data,
  output logic [7:0]       q_wr_en,
  output logic [7:0][63:0] q_wr_data,
  output logic [7:0]       q_wr_last,
  output logic [7:0][2:0]  q_wr_bytes,
  output logic [7:0]       q_wr_error,
  input  logic [7:0][8:0]  q_free,
  input  logic [7:0]       q_wr_open,
  output logic [7:0]       pkt_written,
  output logic             pkt_dropped,
  output logic             flight_empty,
  output logic [63:0]      flight_oldest_ts,
  output logic [63:0]      flight_newest_ts
);

  // DESCRIPTOR FIFO
  logic [5:0]        write_ptr;      // next entry to allocate
  logic [5:0]        take_ptr;       // oldest entry no lane has taken
  logic [5:0]        read_ptr;       // oldest entry not read out
  logic [5:0]        retire_ptr;     // oldest entry not written out

  logic [31:0][63:0] desc_ts;
  logic [31:0][7:0]  desc_start;     // first beat, with the holding FIFO lap bit
  logic [31:0][6:0]  desc_end;       // last beat
  logic [31:0]       desc_end_low;   // last word is the bank 0 half of the last beat
  logic [31:0][2:0]  desc_bytes;     // valid bytes of the last word, 0 for 8
  logic [31:0]       desc_error;
  logic [31:0][2:0]  desc_output;
  logic [31:0]       desc_complete;
  logic [31:0]       desc_routed;
  logic [31:0]       desc_taken;
  logic [31:0]       desc_read;
  logic [31:0]       desc_done;

  logic              write_lap;
  logic [7:0]        write_pos;
  logic              allocate;
  logic              close;
  logic [4:0]        close_index;    // entry that the last beat closes
  logic              close_end_low;
  logic [2:0]        close_bytes;
  logic [31:0]       write_onehot;   // entry at write_ptr
  logic [31:0]       route_onehot;   // next entry to get its output
  logic [31:0]       allocate_entry;
  logic [31:0]       close_entry;
  logic [31:0]       route_entry;

  assign write_pos      = {write_lap, hold_wr_addr};
  assign allocate       = beat_valid && beat_sop;
  assign close          = beat_valid && beat_eop;
  assign close_index    = beat_sop ? write_ptr[4:0] : write_ptr[4:0] - 5'd1;
  assign close_end_low  = beat_empty[3];
  assign close_bytes    = 3'd0 - beat_empty[2:0];
  assign allocate_entry = {32{allocate}} & write_onehot;
  assign close_entry    = {32{close}} & (beat_sop ? write_onehot : {write_onehot[0], write_onehot[31:1]});
  assign route_entry    = {32{route_valid}} & route_onehot;

  // lane events that mark entries, driven further down
  logic              take;
  logic [31:0]       take_set;
  logic [1:0]        finish;
  logic [1:0][4:0]   cur_index;
  logic [1:0]        packet_end;
  logic [1:0][4:0]   d2_index;

  logic              take_step;
  logic              read_done;
  logic              read_step;
  logic              retire;
  logic [31:0]       take_onehot;    // entry at take_ptr
  logic [31:0]       read_onehot;    // entry at read_ptr
  logic [31:0]       retire_onehot;  // entry at retire_ptr

  assign take_step = take_ptr != write_ptr && |(desc_taken & take_onehot);
  assign read_done = |(desc_read & read_onehot);
  assign read_step = read_ptr != write_ptr && read_done;
  assign retire    = retire_ptr != write_ptr && |(desc_done & retire_onehot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr     <= '0;
      take_ptr      <= '0;
      read_ptr      <= '0;
      retire_ptr    <= '0;
      write_onehot  <= 32'd1;
      route_onehot  <= 32'd1;
      take_onehot   <= 32'd1;
      read_onehot   <= 32'd1;
      retire_onehot <= 32'd1;
      write_lap     <= 1'b0;
    end else begin
      write_ptr  <= write_ptr + {5'd0, allocate};
      take_ptr   <= take_ptr + {5'd0, take_step};
      read_ptr   <= read_ptr + {5'd0, read_step};
      retire_ptr <= retire_ptr + {5'd0, retire};
      if (allocate) begin
        write_onehot <= {write_onehot[30:0], write_onehot[31]};
      end
      if (route_valid) begin
        route_onehot <= {route_onehot[30:0], route_onehot[31]};
      end
      if (take_step) begin
        take_onehot <= {take_onehot[30:0], take_onehot[31]};
      end
      if (read_step) begin
        read_onehot <= {read_onehot[30:0], read_onehot[31]};
      end
      if (retire) begin
        retire_onehot <= {retire_onehot[30:0], retire_onehot[31]};
      end
      if (beat_valid && hold_wr_addr == 7'd127) begin
        write_lap <= !write_lap;
      end
    end
  end

  // Allocation comes first in each entry, so a last beat or an output that
  // lands on the entry in its allocation cycle is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_complete <= '0;
      desc_routed   <= '0;
      desc_taken    <= '0;
      desc_read     <= '0;
      desc_done     <= '0;
    end else begin
      for (int e = 0; e < 32; e++) begin
        if (allocate_entry[e]) begin
          desc_complete[e] <= 1'b0;
          desc_routed[e]   <= 1'b0;
          desc_taken[e]    <= 1'b0;
          desc_read[e]     <= 1'b0;
          desc_done[e]     <= 1'b0;
        end
        if (close_entry[e]) begin
          desc_complete[e] <= 1'b1;
        end
        if (route_entry[e]) begin
          desc_routed[e] <= 1'b1;
        end
        if (take_set[e]) begin
          desc_taken[e] <= 1'b1;
        end
        if ((finish[0] && cur_index[0] == 5'(e)) || (finish[1] && cur_index[1] == 5'(e))) begin
          desc_read[e] <= 1'b1;
        end
        if ((packet_end[0] && d2_index[0] == 5'(e)) || (packet_end[1] && d2_index[1] == 5'(e))) begin
          desc_done[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (allocate_entry[e]) begin
        desc_ts[e]    <= beat_ts;
        desc_start[e] <= write_pos;
      end
      if (close_entry[e]) begin
        desc_end[e]     <= hold_wr_addr;
        desc_end_low[e] <= close_end_low;
        desc_bytes[e]   <= close_bytes;
        desc_error[e]   <= beat_error;
      end
      if (route_entry[e]) begin
        desc_output[e] <= route_output;
      end
    end
  end

  logic [5:0] desc_used;

  assign desc_used = write_ptr - retire_ptr;
  assign desc_free = 6'd32 - desc_used;

  // IN-FLIGHT TIMESTAMPS
  // A cycle after an entry retires, flight_oldest_ts still holds its
  // timestamp, and flight_newest_ts is copied from there. That keeps a
  // single 32:1 mux on the timestamps, with nothing behind it.
  logic retired;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_empty     <= 1'b1;
      retired          <= 1'b0;
      flight_newest_ts <= '0;
    end else begin
      flight_empty <= retire_ptr == write_ptr;
      retired      <= retire;
      if (retired) begin
        flight_newest_ts <= flight_oldest_ts;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [63:0] head_ts;

    head_ts = '0;
    for (int e = 0; e < 32; e++) begin
      head_ts = head_ts | ({64{retire_onehot[e]}} & desc_ts[e]);
    end
    flight_oldest_ts <= head_ts;
  end

  // WINDOW READ
  // The four entries from take_ptr sit in four different columns of
  // index mod 4, so each column needs one 8-way AND-OR and a final rotate.
  logic [31:0]     in_window;
  logic [1:0]      take_column;
  logic [3:0]      column_ready;
  logic [3:0]      column_complete;
  logic [3:0][2:0] column_output;
  logic [3:0][7:0] column_start;
  logic [3:0][6:0] column_end;
  logic [3:0]      column_end_low;
  logic [3:0][2:0] column_bytes;
  logic [3:0]      column_error;

  assign in_window   = take_onehot | {take_onehot[30:0], take_onehot[31]} |
                       {take_onehot[29:0], take_onehot[31:30]} | {take_onehot[28:0], take_onehot[31:29]};
  assign take_column = take_ptr[1:0];

  always_comb begin
    column_ready    = '0;
    column_complete = '0;
    column_output  = '0;
    column_start   = '0;
    column_end     = '0;
    column_end_low = '0;
    column_bytes   = '0;
    column_error   = '0;
    for (int column = 0; column < 4; column++) begin
      for (int r = 0; r < 8; r++) begin
        if (in_window[4*r+column]) begin
          column_ready[column]    = column_ready[column] | (desc_routed[4*r+column] & !desc_taken[4*r+column]);
          column_complete[column] = column_complete[column] | desc_complete[4*r+column];
          column_output[column]  = column_output[column]  | desc_output[4*r+column];
          column_start[column]   = column_start[column]   | desc_start[4*r+column];
          column_end[column]     = column_end[column]     | desc_end[4*r+column];
          column_end_low[column] = column_end_low[column] | desc_end_low[4*r+column];
          column_bytes[column]   = column_bytes[column]   | desc_bytes[4*r+column];
          column_error[column]   = column_error[column]   | desc_error[4*r+column];
        end
      end
    end
  end

  // WINDOW SNAPSHOT
  // The snapshot is one cycle old. An entry taken in the last cycle still
  // looks free here, but its output is then held by the lane that took it,
  // so the other lane skips it, and the same lane takes again two cycles on.
  logic [3:0]      win_ready;
  logic [3:0]      win_complete;
  logic [3:0][2:0] win_output;
  logic [3:0][7:0] win_start;
  logic [3:0][6:0] win_end;
  logic [3:0]      win_end_low;
  logic [3:0][2:0] win_bytes;
  logic [3:0]      win_error;
  logic [3:0][4:0] win_index;
  logic [31:0]     win_base;        // one-hot of the entry in slot 0

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_ready <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        win_ready[slot] <= column_ready[take_column + 2'(slot)];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      win_complete[slot] <= column_complete[take_column + 2'(slot)];
      win_output[slot]  <= column_output[take_column + 2'(slot)];
      win_start[slot]   <= column_start[take_column + 2'(slot)];
      win_end[slot]     <= column_end[take_column + 2'(slot)];
      win_end_low[slot] <= column_end_low[take_column + 2'(slot)];
      win_bytes[slot]   <= column_bytes[take_column + 2'(slot)];
      win_error[slot]   <= column_error[take_column + 2'(slot)];
      win_index[slot]   <= take_ptr[4:0] + 5'(slot);
    end
    win_base <= take_onehot;
  end

  // LANE STATE
  // Lane 0 is lane A, lane 1 is lane B.
  logic [1:0]      cur_valid;
  logic [1:0][7:0] cur_pos;         // beat being read, with lap bit
  logic [1:0][6:0] cur_end;
  logic [1:0]      cur_end_low;
  logic [1:0][2:0] cur_bytes;
  logic [1:0]      cur_error;
  logic [1:0][2:0] cur_output;
  logic [1:0]      cur_half;        // next word is the bank 1 half
  logic [1:0]      cur_first;
  logic [1:0]      cur_complete;    // last beat written, end fields known

  logic [1:0]      next_valid;
  logic [1:0][4:0] next_index;
  logic [1:0][7:0] next_start;
  logic [1:0][6:0] next_end;
  logic [1:0]      next_end_low;
  logic [1:0][2:0] next_bytes;
  logic [1:0]      next_error;
  logic [1:0][2:0] next_output;
  logic [1:0]      next_complete;

  logic [1:0]      near_end;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [6:0] beat;

      beat           = 7'(cur_pos[lane]);
      near_end[lane] = cur_complete[lane] && 7'(cur_end[lane] - beat) < 7'd4;
    end
  end

  // SELECTION
  // Lane A chooses on even phases and lane B on odd ones, so the two never
  // take in the same cycle. A lane chooses once its next slot is empty and it
  // is idle or within four beats of the end of its packet.
  logic            turn;
  logic            own_busy;
  logic [2:0]      own_output;
  logic            other_busy;
  logic [2:0]      other_output;
  logic            other_next;
  logic [2:0]      other_next_output;
  logic            wanting;
  logic [3:0]      held;
  logic [3:0]      eligible;
  logic [3:0]      same;
  logic [3:0]      candidate;
  logic [3:0]      pick;

  assign turn              = rd_phase;
  assign own_busy          = cur_valid[turn];
  assign own_output        = cur_output[turn];
  assign other_busy        = cur_valid[!turn];
  assign other_output      = cur_output[!turn];
  assign other_next        = next_valid[!turn];
  assign other_next_output = next_output[!turn];
  assign wanting           = !next_valid[turn] && (!cur_valid[turn] || near_end[turn]);

  // Entries become ready in ingress order, so an older untaken entry with
  // the same output is always eligible as well. Taking the oldest eligible
  // entry therefore keeps the order per output without comparing the slots.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      held[slot]     = (other_busy && win_output[slot] == other_output) ||
                       (other_next && win_output[slot] == other_next_output);
      eligible[slot] = win_ready[slot] && !held[slot];
      same[slot]     = eligible[slot] && own_busy && win_output[slot] == own_output;
    end
  end

  // the same output first, so a lane keeps its output without a gap
  assign candidate = (|same) ? same : eligible;
  assign pick[0]   = candidate[0];
  assign pick[1]   = candidate[1] && !candidate[0];
  assign pick[2]   = candidate[2] && !(|candidate[1:0]);
  assign pick[3]   = candidate[3] && !(|candidate[2:0]);
  assign take      = wanting && (|eligible);

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      take_set[e] = 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        take_set[e] = take_set[e] || (pick[slot] && win_base[(e - slot) & 31]);
      end
      take_set[e] = take_set[e] && take;
    end
  end

  logic [4:0] pick_index;
  logic [7:0] pick_start;
  logic [6:0] pick_end;
  logic       pick_end_low;
  logic [2:0] pick_bytes;
  logic       pick_error;
  logic [2:0] pick_output;
  logic       pick_complete;

  always_comb begin
    pick_complete = 1'b0;
    pick_index   = '0;
    pick_start   = '0;
    pick_end     = '0;
    pick_end_low = 1'b0;
    pick_bytes   = '0;
    pick_error   = 1'b0;
    pick_output  = '0;
    for (int slot = 0; slot < 4; slot++) begin
      pick_index   = pick_index   | ({5{pick[slot]}} & win_index[slot]);
      pick_start   = pick_start   | ({8{pick[slot]}} & win_start[slot]);
      pick_end     = pick_end     | ({7{pick[slot]}} & win_end[slot]);
      pick_end_low = pick_end_low | (pick[slot] & win_end_low[slot]);
      pick_bytes   = pick_bytes   | ({3{pick[slot]}} & win_bytes[slot]);
      pick_error   = pick_error   | (pick[slot] & win_error[slot]);
      pick_output  = pick_output  | ({3{pick[slot]}} & win_output[slot]);
      pick_complete = pick_complete | (pick[slot] & win_complete[slot]);
    end
  end

  // CLOSES AFTER THE SNAPSHOT
  // A lane may take a packet before its last beat is written. The snapshot misses a close in its
  // own cycle and in the take cycle, so both are matched against the pick here, and later closes
  // against each lane's packets.
  logic       close_last;
  logic [4:0] close_last_index;
  logic [6:0] close_last_end;
  logic       close_last_end_low;
  logic [2:0] close_last_bytes;
  logic       close_last_error;
  logic       pick_close;
  logic       pick_close_last;
  logic [1:0] cur_close;
  logic [1:0] next_close;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_last <= 1'b0;
    end else begin
      close_last <= close;
    end
  end

  always_ff @(posedge clk) begin
    close_last_index   <= close_index;
    close_last_end     <= hold_wr_addr;
    close_last_end_low <= close_end_low;
    close_last_bytes   <= close_bytes;
    close_last_error   <= beat_error;
  end

  assign pick_close      = close && close_index == pick_index;
  assign pick_close_last = close_last && close_last_index == pick_index;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      cur_close[lane]  = close && close_index == cur_index[lane];
      next_close[lane] = close && close_index == next_index[lane];
    end
  end

  // QUEUE ROOM
  // A lane issues only with eight free words in its queue. That covers the
  // words already in the three-stage pipeline, this register and the queue's
  // own delay in counting writes. A closed queue needs no room, because its
  // words are dropped.
  logic [7:0] room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        room[k] <= q_free[k] >= 9'd8 || !q_wr_open[k];
      end
    end
  end

  // READ PHASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_phase <= 1'b0;
    end else begin
      rd_phase <= !rd_phase;
    end
  end

  // LANES
  logic [1:0]       issue;
  logic [1:0]       slot_bank;
  logic [1:0]       last_word;
  logic [1:0]       load;

  logic [1:0]       d1_valid;
  logic [1:0]       d1_bank;
  logic [1:0]       d1_last;
  logic [1:0]       d1_first;
  logic [1:0][2:0]  d1_output;
  logic [1:0][4:0]  d1_index;
  logic [1:0][2:0]  d1_bytes;
  logic [1:0]       d1_error;

  logic [1:0]       d2_valid;
  logic [1:0][63:0] d2_word;
  logic [1:0]       d2_last;
  logic [1:0]       d2_first;
  logic [1:0][2:0]  d2_output;
  logic [1:0][2:0]  d2_bytes;
  logic [1:0]       d2_error;

  logic [1:0]       take_here;
  logic [1:0]       written;

  // lane A reads bank 0 when rd_phase is 0, lane B when it is 1
  assign slot_bank = {!rd_phase, rd_phase};
  assign take_here = {take && turn, take && !turn};

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [6:0] beat;

      beat            = 7'(cur_pos[lane]);
      // the beat is in the bank once the write position has passed it
      written[lane]   = cur_complete[lane] || cur_pos[lane] != write_pos;
      last_word[lane] = cur_complete[lane] && beat == cur_end[lane] && (cur_half[lane] || cur_end_low[lane]);
      issue[lane]     = cur_valid[lane] && cur_half[lane] == slot_bank[lane] && room[cur_output[lane]] &&
                        written[lane];
      finish[lane]    = issue[lane] && last_word[lane];
      load[lane]      = next_valid[lane] && (!cur_valid[lane] || finish[lane]);
    end
  end

  // current and next packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid     <= '0;
      next_valid    <= '0;
      cur_complete  <= '0;
      next_complete <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (load[lane]) begin
          cur_complete[lane] <= next_complete[lane] || next_close[lane];
        end else if (cur_close[lane]) begin
          cur_complete[lane] <= 1'b1;
        end
        if (take_here[lane]) begin
          next_complete[lane] <= pick_complete || pick_close || pick_close_last;
        end else if (next_close[lane]) begin
          next_complete[lane] <= 1'b1;
        end
        if (load[lane]) begin
          cur_valid[lane] <= 1'b1;
        end else if (finish[lane]) begin
          cur_valid[lane] <= 1'b0;
        end
        if (load[lane]) begin
          next_valid[lane] <= 1'b0;
        end else if (take_here[lane]) begin
          next_valid[lane] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (load[lane]) begin
        cur_index[lane]   <= next_index[lane];
        cur_pos[lane]     <= next_start[lane];
        cur_output[lane]  <= next_output[lane];
        cur_half[lane]    <= 1'b0;
        cur_first[lane]   <= 1'b1;
      end else if (issue[lane]) begin
        cur_half[lane]  <= !cur_half[lane];
        cur_first[lane] <= 1'b0;
        if (cur_half[lane]) begin
          cur_pos[lane] <= cur_pos[lane] + 8'd1;
        end
      end
      if (take_here[lane]) begin
        next_index[lane]   <= pick_index;
        next_start[lane]   <= pick_start;
        next_output[lane]  <= pick_output;
      end
    end
  end

  // packet end fields, from the close itself while it is newer than the copy
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if ((load[lane] && next_close[lane]) || (!load[lane] && cur_close[lane])) begin
        cur_end[lane]     <= hold_wr_addr;
        cur_end_low[lane] <= close_end_low;
        cur_bytes[lane]   <= close_bytes;
        cur_error[lane]   <= beat_error;
      end else if (load[lane]) begin
        cur_end[lane]     <= next_end[lane];
        cur_end_low[lane] <= next_end_low[lane];
        cur_bytes[lane]   <= next_bytes[lane];
        cur_error[lane]   <= next_error[lane];
      end
      if ((take_here[lane] && pick_close) || (!take_here[lane] && next_close[lane])) begin
        next_end[lane]     <= hold_wr_addr;
        next_end_low[lane] <= close_end_low;
        next_bytes[lane]   <= close_bytes;
        next_error[lane]   <= beat_error;
      end else if (take_here[lane] && pick_close_last) begin
        next_end[lane]     <= close_last_end;
        next_end_low[lane] <= close_last_end_low;
        next_bytes[lane]   <= close_last_bytes;
        next_error[lane]   <= close_last_error;
      end else if (take_here[lane]) begin
        next_end[lane]     <= pick_end;
        next_end_low[lane] <= pick_end_low;
        next_bytes[lane]   <= pick_bytes;
        next_error[lane]   <= pick_error;
      end
    end
  end

  // read issued, data out of the macro next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= '0;
      d2_valid <= '0;
    end else begin
      d1_valid <= issue;
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (issue[lane]) begin
        d1_bank[lane]   <= slot_bank[lane];
        d1_last[lane]   <= last_word[lane];
        d1_first[lane]  <= cur_first[lane];
        d1_output[lane] <= cur_output[lane];
        d1_index[lane]  <= cur_index[lane];
        d1_bytes[lane]  <= last_word[lane] ? cur_bytes[lane] : 3'd0;
        d1_error[lane]  <= last_word[lane] && cur_error[lane];
      end
    end
  end

  // Macro data arrives late in the cycle, so it is only registered here
  // and written to the queue from flops in the next cycle.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      d2_word[lane] <= d1_bank[lane] ? bank1_rd_data : bank0_rd_data;
    end
    d2_last   <= d1_last;
    d2_first  <= d1_first;
    d2_output <= d1_output;
    d2_index  <= d1_index;
    d2_bytes  <= d1_bytes;
    d2_error  <= d1_error;
  end

  assign lane_a_rd_en   = issue[0];
  assign lane_a_rd_addr = cur_pos[0][6:0];
  assign lane_b_rd_en   = issue[1];
  assign lane_b_rd_addr = cur_pos[1][6:0];

  // QUEUE WRITE
  // The two lanes never hold the same output, so at most one hits a queue.
  // A lane that reads a packet still arriving can wait between two words for
  // its next beat, so a queue may close and open again with no word of the
  // packet at this stage. The lane then drops the rest of the packet all the
  // same: it starts dropping whenever its queue is closed while a word of the
  // packet, but not the last, has passed this stage. Every word issued in
  // between belongs to that packet, so d2_output holds its output.
  logic [1:0] dropping;          // lane is discarding the rest of a packet
  logic [1:0] midway;            // a word of the lane's packet has passed, its last has not
  logic [1:0] keep;
  logic [1:0] dropped;
  logic [1:0] drop_end;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      keep[lane]       = !dropping[lane] || d2_first[lane];
      dropped[lane]    = d2_valid[lane] && !(keep[lane] && q_wr_open[d2_output[lane]]);
      packet_end[lane] = d2_valid[lane] && d2_last[lane];
      drop_end[lane]   = packet_end[lane] && dropped[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= '0;
      midway   <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (d2_valid[lane]) begin
          dropping[lane] <= dropped[lane] && !d2_last[lane];
          midway[lane]   <= !d2_last[lane];
        end else if (midway[lane] && !q_wr_open[d2_output[lane]]) begin
          dropping[lane] <= 1'b1;
        end
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_queue
    logic hit_a;
    logic hit_b;

    assign hit_a = d2_valid[0] && d2_output[0] == 3'(k);
    assign hit_b = d2_valid[1] && d2_output[1] == 3'(k);

    assign q_wr_en[k]    = q_wr_open[k] && ((hit_a && keep[0]) || (hit_b && keep[1]));
    assign q_wr_data[k]  = hit_b ? d2_word[1]  : d2_word[0];
    assign q_wr_last[k]  = hit_b ? d2_last[1]  : d2_last[0];
    assign q_wr_bytes[k] = hit_b ? d2_bytes[1] : d2_bytes[0];
    assign q_wr_error[k] = hit_b ? d2_error[1] : d2_error[0];
  end

  // PACKET EVENTS
  // Both lanes can end a dropped packet in one cycle. The second pulse waits
  // a cycle, and a lane ends at most one packet every two cycles.
  logic [1:0] drops_waiting;
  logic [1:0] drops_due;

  assign drops_due = drops_waiting + {1'b0, drop_end[0]} + {1'b0, drop_end[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_written   <= '0;
      pkt_dropped   <= 1'b0;
      drops_waiting <= '0;
    end else begin
      pkt_written   <= q_wr_en & q_wr_last;
      pkt_dropped   <= drops_due != 2'd0;
      drops_waiting <= drops_due - {1'b0, drops_due != 2'd0};
    end
  end

  // HOLDING FIFO RELEASE
  // The bound is the read position of the oldest entry not read out, or the
  // write position when there is none. It is held for the cycle in which
  // read_ptr steps over a finished entry.
  logic [1:0] lane_on_read;
  logic [7:0] read_start;
  logic [7:0] free_bound;
  logic [7:0] free_pos;
  logic       full_lap;

  assign lane_on_read[0] = cur_valid[0] && cur_index[0] == read_ptr[4:0];
  assign lane_on_read[1] = cur_valid[1] && cur_index[1] == read_ptr[4:0];

  always_comb begin
    read_start = '0;
    for (int e = 0; e < 32; e++) begin
      read_start = read_start | ({8{read_onehot[e]}} & desc_start[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_bound <= '0;
    end else if (read_ptr == write_ptr) begin
      free_bound <= write_pos;
    end else if (!read_done) begin
      if (lane_on_read[0]) begin
        free_bound <= cur_pos[0];
      end else if (lane_on_read[1]) begin
        free_bound <= cur_pos[1];
      end else begin
        free_bound <= read_start;
      end
    end
  end

  // A step of 128 would look like no step at all to the holding FIFO, so
  // the release is split into 127 and 1.
  assign full_lap = (free_bound ^ free_pos) == 8'h80;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pos <= '0;
    end else begin
      free_pos <= full_lap ? free_pos + 8'd127 : free_bound;
    end
  end

  assign hold_free_ptr = free_pos[6:0];

endmodule
