// Header parser that turns the first six beats of every packet into a flow tuple.
module lb_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [3:0]   beat_empty,
  input  logic [127:0] beat_data,
  output logic         tuple_valid,
  output logic [127:0] tuple_src_addr,
  output logic [127:0] tuple_dst_addr,
  output logic [15:0]  tuple_src_port,
  output logic [15:0]  tuple_dst_port,
  output logic [7:0]   tuple_proto,
  output logic [15:0]  tuple_ethertype,
  output logic [7:0]   tuple_kind
);

  function automatic logic is_vlan_tpid(logic [15:0] tpid);
    return tpid == 16'h8100 || tpid == 16'h88A8;
  endfunction

  function automatic logic has_ports(logic [7:0] proto);
    return proto == 8'd6 || proto == 8'd17 || proto == 8'd132;
  endfunction

  // HEADER WINDOW
  logic [85:0][7:0] window;        // bytes 0-85, the deepest one read is the last TCP port byte
  logic             window_open;   // packet still filling the window
  logic [2:0]       window_slot;   // slot of the next beat
  logic             window_full;   // window is read by the link stage this cycle

  logic [15:0][7:0] beat_bytes;
  logic             beat_take;
  logic [2:0]       beat_slot;
  logic             beat_last;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (beat_eop && 5'(j) + {1'b0, beat_empty} > 5'd15) begin
        beat_bytes[j] = 8'd0;
      end else begin
        beat_bytes[j] = beat_data[8*j +: 8];
      end
    end
  end

  assign beat_take = beat_valid && (beat_sop || window_open);
  assign beat_slot = beat_sop ? 3'd0 : window_slot;
  assign beat_last = beat_eop || beat_slot == 3'd5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_slot <= 3'd0;
      window_full <= 1'b0;
    end else begin
      window_full <= beat_take && beat_last;
      if (beat_take) begin
        window_open <= !beat_last;
        window_slot <= beat_slot + 3'd1;
      end
    end
  end

  // A first beat clears the later slots, so that bytes past a short packet's end read as zero.
  // The link stage reads the finished window in the same cycle as the next first beat lands.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 86; n++) begin
      if (beat_take && beat_slot == 3'(n / 16)) begin
        window[n] <= beat_bytes[n % 16];
      end else if (beat_valid && beat_sop) begin
        window[n] <= 8'd0;
      end
    end
  end

  // VLAN tags are recognized as their beats arrive, so that the link stage only has to steer.
  logic tpid_at_12;
  logic tpid_at_16;

  always_ff @(posedge clk) begin
    if (beat_take && beat_slot == 3'd0) begin
      tpid_at_12 <= is_vlan_tpid({beat_bytes[12], beat_bytes[13]});
    end
    if (beat_take && beat_slot == 3'd1) begin
      tpid_at_16 <= is_vlan_tpid({beat_bytes[0], beat_bytes[1]});
    end else if (beat_valid && beat_sop) begin
      tpid_at_16 <= 1'b0;
    end
  end

  // LINK LAYER
  logic             vlan_outer;
  logic             vlan_inner;
  logic [15:0]      link_type;
  logic [63:0][7:0] link_l3;
  logic [47:0]      link_dst_mac;
  logic [47:0]      link_src_mac;

  assign vlan_outer = tpid_at_12;
  assign vlan_inner = tpid_at_12 && tpid_at_16;

  always_comb begin
    if (vlan_inner) begin
      link_type = {window[20], window[21]};
      link_l3   = window[85:22];
    end else if (vlan_outer) begin
      link_type = {window[16], window[17]};
      link_l3   = window[81:18];
    end else begin
      link_type = {window[12], window[13]};
      link_l3   = window[77:14];
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      link_dst_mac[47-8*k -: 8] = window[k];
      link_src_mac[47-8*k -: 8] = window[6+k];
    end
  end

  logic             l3_valid;
  logic [47:0]      l3_dst_mac;
  logic [47:0]      l3_src_mac;
  logic [15:0]      l3_ethertype;
  logic             l3_ipv4;
  logic             l3_ipv6;
  logic [63:0][7:0] l3_header;     // from the first IP byte on

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= window_full;
    end
  end

  always_ff @(posedge clk) begin
    l3_dst_mac   <= link_dst_mac;
    l3_src_mac   <= link_src_mac;
    l3_ethertype <= link_type;
    l3_ipv4      <= link_type == 16'h0800;
    l3_ipv6      <= link_type == 16'h86DD;
    l3_header    <= link_l3;
  end

  // NETWORK AND TRANSPORT LAYERS
  logic [3:0][7:0] l4_word;
  logic            fragment;
  logic            ports4;
  logic            ports6;
  logic [127:0]    ip6_src;
  logic [127:0]    ip6_dst;

  // The IHL is taken as it stands, so a header length below 5 still points the ports into the header.
  assign l4_word  = l3_header[{l3_header[0][3:0], 2'b00} +: 4];
  assign fragment = l3_header[6][5] || {l3_header[6][4:0], l3_header[7]} != 13'd0;
  assign ports4   = !fragment && has_ports(l3_header[9]);
  assign ports6   = has_ports(l3_header[6]);

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      ip6_src[127-8*k -: 8] = l3_header[8+k];
      ip6_dst[127-8*k -: 8] = l3_header[24+k];
    end
  end

  logic [127:0] next_src_addr;
  logic [127:0] next_dst_addr;
  logic [15:0]  next_src_port;
  logic [15:0]  next_dst_port;
  logic [7:0]   next_proto;
  logic [15:0]  next_ethertype;
  logic [7:0]   next_kind;

  always_comb begin
    next_src_addr  = {80'd0, l3_src_mac};
    next_dst_addr  = {80'd0, l3_dst_mac};
    next_src_port  = 16'd0;
    next_dst_port  = 16'd0;
    next_proto     = 8'd0;
    next_ethertype = l3_ethertype;
    next_kind      = 8'd0;

    if (l3_ipv4) begin
      next_src_addr  = {96'd0, l3_header[12], l3_header[13], l3_header[14], l3_header[15]};
      next_dst_addr  = {96'd0, l3_header[16], l3_header[17], l3_header[18], l3_header[19]};
      next_proto     = l3_header[9];
      next_ethertype = 16'd0;
      next_kind      = 8'd4;
      if (ports4) begin
        next_src_port = {l4_word[0], l4_word[1]};
        next_dst_port = {l4_word[2], l4_word[3]};
      end
    end else if (l3_ipv6) begin
      next_src_addr  = ip6_src;
      next_dst_addr  = ip6_dst;
      next_proto     = l3_header[6];
      next_ethertype = 16'd0;
      next_kind      = 8'd6;
      if (ports6) begin
        next_src_port = {l3_header[40], l3_header[41]};
        next_dst_port = {l3_header[42], l3_header[43]};
      end
    end
  end

  // TUPLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tuple_valid <= 1'b0;
    end else begin
      tuple_valid <= l3_valid;
    end
  end

  always_ff @(posedge clk) begin
    tuple_src_addr  <= next_src_addr;
    tuple_dst_addr  <= next_dst_addr;
    tuple_src_port  <= next_src_port;
    tuple_dst_port  <= next_dst_port;
    tuple_proto     <= next_proto;
    tuple_ethertype <= next_ethertype;
    tuple_kind      <= next_kind;
  end

endmodule
