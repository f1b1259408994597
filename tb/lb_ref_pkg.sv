`timescale 1ns/1ps

package lb_ref_pkg;

  typedef logic [319:0] flow_key_t;  // byte 0 in bits 319:312

  localparam realtime FOREVER = 1.0e12;

  // ERRORS
  int error_count = 0;
  int error_limit = 40;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
    if (error_count == error_limit) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  // CRC-32C
  function automatic logic [31:0] crc32c_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int b = 0; b < 8; b++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'h82F63B78) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic logic [31:0] flow_hash(flow_key_t key, logic [31:0] seed);
    logic [31:0] crc = '0;
    crc = seed;
    for (int i = 0; i < 40; i++) begin
      crc = crc32c_byte(crc, key[319 - 8 * i -: 8]);
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] crc_check_value();
    string text;
    logic [31:0] crc = '0;
    text = "123456789";
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < text.len(); i++) begin
      crc = crc32c_byte(crc, text[i]);
    end
    return ~crc;
  endfunction

  // PACKET
  class Packet;
    int id = -1;
    byte unsigned data[$];
    bit junk_tail = 1'b0;  // bytes past the end in the last beat carry noise
    logic [63:0] ts = '0;
    bit error_in = 1'b0;
    bit error_early = 1'b0;  // in_error also high on every beat before the last
    flow_key_t key = '0;
    realtime t_first = 0.0;
    int epoch = 0;
    logic [7:0] mask_at_ingress = '0;
    bit done = 1'b0;
    bit lossable = 1'b0;
    bit aborted = 1'b0;
    int output_seen = -1;

    function int beats();
      return (data.size() + 15) / 16;
    endfunction

    function bit is_cut();
      return beats() > 128;
    endfunction

    function int kept();
      return is_cut() ? 2048 : data.size();
    endfunction

    function int words();
      return (kept() + 7) / 8;
    endfunction

    function logic [7:0] byte_at(int i);
      return (i < kept()) ? data[i] : 8'h00;
    endfunction

    function logic [63:0] word(int w);
      logic [63:0] value;
      for (int j = 0; j < 8; j++) begin
        value[8 * j +: 8] = byte_at(8 * w + j);
      end
      return value;
    endfunction

    function logic [63:0] word_mask(int w);
      logic [63:0] mask;
      for (int j = 0; j < 8; j++) begin
        mask[8 * j +: 8] = (8 * w + j < kept()) ? 8'hFF : 8'h00;
      end
      return mask;
    endfunction

    function logic [2:0] tail_bytes();
      return 3'(kept() % 8);
    endfunction

    function bit tail_error();
      return error_in || is_cut();
    endfunction

    function logic [127:0] beat(int b);
      logic [127:0] value;
      for (int j = 0; j < 16; j++) begin
        int i = 16 * b + j;
        if (i < data.size()) begin
          value[8 * j +: 8] = data[i];
        end else begin
          value[8 * j +: 8] = junk_tail ? 8'($urandom) : 8'h00;
        end
      end
      return value;
    endfunction

    function logic [3:0] empty();
      return 4'(16 * beats() - data.size());
    endfunction
  endclass

  // PARSER AND KEY
  function automatic logic [15:0] field16(Packet p, int at);
    return {p.byte_at(at), p.byte_at(at + 1)};
  endfunction

  function automatic logic [127:0] field_bytes(Packet p, int at, int count);
    logic [127:0] value = '0;
    value = '0;
    for (int i = 0; i < count; i++) begin
      value = {value[119:0], p.byte_at(at + i)};
    end
    return value;
  endfunction

  function automatic flow_key_t flow_key(Packet p);
    logic [15:0] ethertype = '0;
    int type_at = 0;
    int ip = 0;
    int l4 = 0;
    int ihl = 0;
    logic [15:0] fragment = '0;
    logic [127:0] src_addr = '0;
    logic [127:0] dst_addr = '0;
    logic [15:0] src_port = '0;
    logic [15:0] dst_port = '0;
    logic [7:0] protocol = '0;
    logic [15:0] key_type = '0;
    logic [7:0] kind = '0;
    logic [143:0] src_end = '0;
    logic [143:0] dst_end = '0;
    logic [143:0] low = '0;
    logic [143:0] high = '0;

    type_at = 12;
    ethertype = field16(p, type_at);
    for (int t = 0; t < 2; t++) begin
      if (ethertype == 16'h8100 || ethertype == 16'h88A8) begin
        type_at += 4;
        ethertype = field16(p, type_at);
      end
    end
    ip = type_at + 2;
    src_port = '0;
    dst_port = '0;
    protocol = '0;
    key_type = '0;

    if (ethertype == 16'h0800) begin
      kind = 8'd4;
      ihl = p.byte_at(ip) & 8'h0F;
      protocol = p.byte_at(ip + 9);
      src_addr = field_bytes(p, ip + 12, 4);
      dst_addr = field_bytes(p, ip + 16, 4);
      fragment = field16(p, ip + 6);
      l4 = ip + 4 * ihl;
      if (!fragment[13] && fragment[12:0] == 0 &&
          (protocol == 8'd6 || protocol == 8'd17 || protocol == 8'd132)) begin
        src_port = field16(p, l4);
        dst_port = field16(p, l4 + 2);
      end
    end else if (ethertype == 16'h86DD) begin
      kind = 8'd6;
      protocol = p.byte_at(ip + 6);
      src_addr = field_bytes(p, ip + 8, 16);
      dst_addr = field_bytes(p, ip + 24, 16);
      if (protocol == 8'd6 || protocol == 8'd17 || protocol == 8'd132) begin
        src_port = field16(p, ip + 40);
        dst_port = field16(p, ip + 42);
      end
    end else begin
      kind = 8'd0;
      src_addr = field_bytes(p, 6, 6);
      dst_addr = field_bytes(p, 0, 6);
      key_type = ethertype;
    end

    // symmetric order
    src_end = {src_addr, src_port};
    dst_end = {dst_addr, dst_port};
    low = (src_end < dst_end) ? src_end : dst_end;
    high = (src_end < dst_end) ? dst_end : src_end;
    return {low[143:16], high[143:16], low[15:0], high[15:0], protocol, key_type, kind};
  endfunction

  // FLOWS AND FRAMES
  class Flow;
    int kind = 0;  // 0 non-IP, 4 IPv4, 6 IPv6
    int tags = 0;  // 0 to 3 VLAN tags
    logic [15:0] tpid[3] = '{default: 16'h8100};
    logic [47:0] dst_mac = '0;
    logic [47:0] src_mac = '0;
    logic [127:0] src_ip = '0;
    logic [127:0] dst_ip = '0;
    logic [15:0] src_port = '0;
    logic [15:0] dst_port = '0;
    logic [7:0] protocol = '0;
    int ihl = 5;
    logic [15:0] fragment = '0;
    logic [15:0] ethertype = 16'h0806;

    function void randomize_flow(int with_kind);
      kind = with_kind;
      tags = 0;
      foreach (tpid[t]) tpid[t] = ($urandom % 2) ? 16'h8100 : 16'h88A8;
      dst_mac = {$urandom, $urandom};
      src_mac = {$urandom, $urandom};
      src_ip = {$urandom, $urandom, $urandom, $urandom};
      dst_ip = {$urandom, $urandom, $urandom, $urandom};
      if (kind == 4) begin
        src_ip[127:32] = '0;
        dst_ip[127:32] = '0;
      end
      src_port = 16'($urandom);
      dst_port = 16'($urandom);
      case ($urandom % 4)
        0: protocol = 8'd17;
        1: protocol = 8'd132;
        default: protocol = 8'd6;
      endcase
      ihl = 5;
      fragment = 16'h4000;
      ethertype = 16'h0806;
    endfunction

    function Flow reversed();
      Flow other;
      other = new();
      other.kind = kind;
      other.tags = tags;
      other.tpid = tpid;
      other.dst_mac = src_mac;
      other.src_mac = dst_mac;
      other.src_ip = dst_ip;
      other.dst_ip = src_ip;
      other.src_port = dst_port;
      other.dst_port = src_port;
      other.protocol = protocol;
      other.ihl = ihl;
      other.fragment = fragment;
      other.ethertype = ethertype;
      return other;
    endfunction
  endclass

  function automatic void put16(Packet p, int at, logic [15:0] value);
    p.data[at] = value[15:8];
    p.data[at + 1] = value[7:0];
  endfunction

  function automatic void put_bytes(Packet p, int at, logic [127:0] value, int count);
    for (int i = 0; i < count; i++) begin
      p.data[at + i] = value[8 * (count - 1 - i) +: 8];
    end
  endfunction

  // Header first, then a random payload. A length below the header cuts the header.
  function automatic Packet make_frame(Flow f, int length);
    Packet p;
    int at = 0;
    int ip_length = 0;
    p = new();
    for (int i = 0; i < 200; i++) begin
      p.data.push_back(8'($urandom));
    end
    put_bytes(p, 0, {80'd0, f.dst_mac}, 6);
    put_bytes(p, 6, {80'd0, f.src_mac}, 6);
    at = 12;
    for (int t = 0; t < f.tags; t++) begin
      put16(p, at, f.tpid[t]);
      at += 4;
    end
    case (f.kind)
      4: begin
        put16(p, at, 16'h0800);
        at += 2;
        ip_length = (length > at) ? length - at : 0;
        p.data[at] = 8'h40 | 8'(f.ihl);
        put16(p, at + 2, 16'(ip_length));
        put16(p, at + 6, f.fragment);
        p.data[at + 8] = 8'd64;
        p.data[at + 9] = f.protocol;
        put_bytes(p, at + 12, f.src_ip, 4);
        put_bytes(p, at + 16, f.dst_ip, 4);
        at += 4 * f.ihl;
        put16(p, at, f.src_port);
        put16(p, at + 2, f.dst_port);
      end
      6: begin
        put16(p, at, 16'h86DD);
        at += 2;
        p.data[at] = 8'h60;
        p.data[at + 6] = f.protocol;
        p.data[at + 7] = 8'd64;
        put_bytes(p, at + 8, f.src_ip, 16);
        put_bytes(p, at + 24, f.dst_ip, 16);
        at += 40;
        put16(p, at, f.src_port);
        put16(p, at + 2, f.dst_port);
      end
      default: begin
        put16(p, at, f.ethertype);
      end
    endcase
    while (p.data.size() > length) void'(p.data.pop_back());
    while (p.data.size() < length) p.data.push_back(8'($urandom));
    return p;
  endfunction

  // ROUTE MODEL
  // A write may act anywhere between its address phase and its response, so each value keeps
  // the span in which it can be in force. A packet may take any value whose span meets its own.
  class Version;
    logic [31:0] value = '0;
    realtime from_time = 0.0;
    realtime until_time = FOREVER;
    bit dead = 1'b0;
    Version older;

    function new(logic [31:0] value, realtime from_time, Version older);
      this.value = value;
      this.from_time = from_time;
      this.older = older;
    endfunction

    function bit meets(realtime t0, realtime t1);
      return !dead && from_time <= t1 && until_time >= t0;
    endfunction
  endclass

  class RouteModel;
    int entries = 256;
    Version seed;
    Version entry[512];
    int epoch = 0;
    int writes_open = 0;

    function new();
      seed = new(32'hFFFFFFFF, 0.0, null);
      for (int i = 0; i < 512; i++) begin
        entry[i] = new(i % 8, 0.0, null);
      end
    endfunction

    function Version live(Version v);
      while (v != null && v.dead) v = v.older;
      return v;
    endfunction

    function logic [31:0] seed_now();
      return live(seed).value;
    endfunction

    function logic [2:0] entry_now(int i);
      return live(entry[i]).value[2:0];
    endfunction

    // defaults at a core reset
    function void clear(realtime t_assert, realtime t_settled);
      Version v;
      v = live(seed);
      v.until_time = t_settled;
      seed = new(32'hFFFFFFFF, t_assert, seed);
      for (int i = 0; i < 512; i++) begin
        v = live(entry[i]);
        v.until_time = t_settled;
        entry[i] = new(i % 8, t_assert, entry[i]);
      end
      epoch++;
    endfunction

    // index -1 is HASH_SEED
    function Version begin_write(int index, logic [31:0] value, realtime t);
      Version v;
      epoch++;
      writes_open++;
      if (index < 0) begin
        v = new(value, t, seed);
        seed = v;
      end else begin
        v = new(value & 32'h7, t, entry[index]);
        entry[index] = v;
      end
      return v;
    endfunction

    function void end_write(Version v, bit done_ok, realtime t);
      Version previous;
      writes_open--;
      epoch++;
      previous = live(v.older);
      if (done_ok) begin
        if (previous != null && previous.until_time > t) previous.until_time = t;
      end else begin
        v.dead = 1;
      end
    endfunction

    function logic [7:0] possible(flow_key_t key, realtime t0, realtime t1);
      logic [7:0] mask;
      logic [31:0] hash;
      int index;
      mask = '0;
      for (Version s = seed; s != null; s = s.older) begin
        if (s.meets(t0, t1)) begin
          hash = flow_hash(key, s.value);
          index = int'(hash) & (entries - 1);
          for (Version e = entry[index]; e != null; e = e.older) begin
            if (e.meets(t0, t1)) mask[e.value[2:0]] = 1'b1;
          end
        end
      end
      return mask;
    endfunction

    function int output_now(flow_key_t key);
      logic [31:0] hash;
      hash = flow_hash(key, seed_now());
      return entry_now(int'(hash) & (entries - 1));
    endfunction
  endclass

  function automatic int single_output(logic [7:0] mask);
    int found = 0;
    found = -1;
    for (int k = 0; k < 8; k++) begin
      if (mask[k]) begin
        if (found >= 0) return -1;
        found = k;
      end
    end
    return found;
  endfunction

  // SCOREBOARD
  // Packets are kept in ingress order. A packet read on an output is matched by content against
  // the oldest open packet that its route allows there, so identical packets keep their order.
  class Scoreboard;
    RouteModel route;
    Packet sent[$];
    int open_from = 0;
    bit loss_window = 1'b0;
    logic [63:0] newest_ts = '0;

    int last_id[8] = '{default: 0};
    int packets_out[8] = '{default: 0};
    int truncated_out[8] = '{default: 0};
    logic [63:0] assembly[8][$];
    bit in_packet[8] = '{default: 0};
    int stale_below[8] = '{default: -1};  // packets below this id were discarded by a queue flush

    // watermark rules
    bit check_marker_order = 1;
    bit check_marker_ts = 1;
    int spacing_limit = 0;  // data words allowed between two markers, 0 for no limit
    logic [63:0] w_limit = '1;  // timestamp of a packet known to be not completely written
    bit marker_seen[8] = '{default: 0};
    logic [63:0] marker_w[8] = '{default: 0};
    int markers_out[8] = '{default: 0};
    int spacing_now[8] = '{default: 0};
    int spacing_max[8] = '{default: 0};
    bit spacing_armed[8] = '{default: 0};

    function new(RouteModel route);
      this.route = route;
      for (int k = 0; k < 8; k++) last_id[k] = -1;
    endfunction

    function void add(Packet p, realtime t);
      p.id = sent.size();
      p.key = flow_key(p);
      p.t_first = t;
      p.epoch = route.epoch;
      if (route.writes_open == 0) begin
        p.mask_at_ingress = 8'd1 << route.output_now(p.key);
      end else begin
        p.mask_at_ingress = '0;
      end
      p.lossable = loss_window;
      if (sent.size() == 0 || p.ts > newest_ts) newest_ts = p.ts;
      sent.push_back(p);
    endfunction

    function void open_loss_window();
      loss_window = 1;
      for (int i = open_from; i < sent.size(); i++) begin
        if (!sent[i].done) sent[i].lossable = 1;
      end
    endfunction

    function void close_loss_window();
      loss_window = 0;
    endfunction

    function int certain_output(Packet p, realtime now);
      if (p.epoch == route.epoch && route.writes_open == 0 && p.mask_at_ingress != 0) begin
        return single_output(p.mask_at_ingress);
      end
      return single_output(route.possible(p.key, p.t_first, now));
    endfunction

    function bit same_content(Packet p, logic [63:0] words[$], logic [2:0] bytes, bit error);
      logic [63:0] mask;
      if (words.size() != p.words()) return 0;
      if (bytes != p.tail_bytes() || error != p.tail_error()) return 0;
      for (int w = 0; w < words.size(); w++) begin
        mask = p.word_mask(w);
        if ((words[w] & mask) != (p.word(w) & mask)) return 0;
      end
      return 1;
    endfunction

    function bit same_prefix(Packet p, logic [63:0] words[$]);
      int count;
      count = words.size() - 1;
      if (count < 1 || count >= p.words()) return 0;
      for (int w = 0; w < count; w++) begin
        if (words[w] != p.word(w)) return 0;
      end
      return 1;
    endfunction

    function void advance();
      while (open_from < sent.size() && sent[open_from].done) open_from++;
    endfunction

    function void packet_out(int k, logic [63:0] words[$], logic [2:0] bytes, bit error, realtime now);
      Packet found;
      Packet misrouted;
      Packet passed;
      logic [7:0] mask;
      bit cut_short;
      int other;

      cut_short = 0;

      // whole packet
      // Short packets of one flow can be identical. One that could have been dropped, and that
      // would break the order or the watermark here, was dropped, so a later copy is taken.
      for (int i = open_from; i < sent.size() && found == null; i++) begin
        Packet p = sent[i];
        if (!p.done && same_content(p, words, bytes, error)) begin
          mask = route.possible(p.key, p.t_first, now);
          if (!mask[k]) begin
            if (misrouted == null) misrouted = p;
          end else if (p.lossable && (p.id < last_id[k] || (check_marker_ts && marker_seen[k] && p.ts < marker_w[k]))) begin
            if (passed == null) passed = p;
          end else begin
            found = p;
          end
        end
      end
      if (found == null) found = passed;

      // packet ended early by a core reset
      if (found == null && misrouted == null && error && bytes == 0) begin
        for (int i = open_from; i < sent.size() && found == null; i++) begin
          Packet p = sent[i];
          if (!p.done && p.lossable && p.id > last_id[k] && same_prefix(p, words)) begin
            mask = route.possible(p.key, p.t_first, now);
            if (mask[k]) begin
              found = p;
              cut_short = 1;
            end
          end
        end
      end

      // packet cut at the ingress by a core reset, whose first beats a lane had already forwarded
      if (found == null && misrouted == null && error && bytes == 0) begin
        for (int i = sent.size() - 1; i >= 0 && i >= open_from - 4000 && found == null; i--) begin
          Packet p = sent[i];
          if (p.aborted && p.output_seen < 0 && p.id > last_id[k] && same_prefix(p, words)) begin
            mask = route.possible(p.key, p.t_first, now);
            if (mask[k]) begin
              found = p;
              cut_short = 1;
            end
          end
        end
      end

      if (found == null) begin
        if (misrouted != null) begin
          mask = route.possible(misrouted.key, misrouted.t_first, now);
          fail($sformatf("packet %0d (ts %0d, %0d words) left on out%0d, the reference gives outputs %08b",
                         misrouted.id, misrouted.ts, misrouted.words(), k, mask));
          misrouted.done = 1;
          advance();
        end else begin
          for (int i = sent.size() - 1; i >= 0 && i >= open_from - 4000 && found == null; i--) begin
            if (sent[i].done && !sent[i].aborted && same_content(sent[i], words, bytes, error)) found = sent[i];
          end
          if (found != null) begin
            fail($sformatf("out%0d repeated packet %0d (ts %0d), first sent on out%0d", k, found.id, found.ts,
                           found.output_seen));
          end else begin
            fail($sformatf("out%0d sent a packet that was never sent in or is corrupt: %0d words, first %016h, bytes %0d, error %0d",
                           k, words.size(), words.size() ? words[0] : 64'd0, bytes, error));
          end
        end
        return;
      end

      if (!cut_short && found.id < stale_below[k]) begin
        fail($sformatf("out%0d sent packet %0d (ts %0d) from its backlog at the core reset, which the flush discards",
                       k, found.id, found.ts));
      end

      // order on this output
      if (found.id < last_id[k]) begin
        fail($sformatf("out%0d: packet %0d (%0d bytes) arrived after packet %0d", k, found.id, found.data.size(),
                       last_id[k]));
      end
      last_id[k] = found.id;

      // nothing older for this output may still be missing
      for (int i = open_from; i < found.id; i++) begin
        Packet q = sent[i];
        if (!q.done && !q.lossable) begin
          other = certain_output(q, now);
          if (other == k) begin
            fail($sformatf("out%0d: packet %0d (ts %0d) is missing, later packet %0d arrived",
                           k, q.id, q.ts, found.id));
            q.done = 1;
          end
        end
      end

      // watermark
      if (check_marker_ts && marker_seen[k] && found.ts < marker_w[k]) begin
        fail($sformatf("out%0d: packet %0d (%0d bytes) with ts %0d came after a marker with W %0d",
                       k, found.id, found.data.size(), found.ts, marker_w[k]));
      end

      found.done = 1;
      found.output_seen = k;
      packets_out[k]++;
      if (cut_short) truncated_out[k]++;
      spacing_now[k] += words.size();
      advance();
    endfunction

    // one egress word
    function void word_out(int k, logic [63:0] data, bit last, logic [2:0] bytes, bit error, bit marker,
                           realtime now);
      if (marker) begin
        if (in_packet[k]) begin
          fail($sformatf("out%0d: marker inside a packet after %0d words", k, assembly[k].size()));
        end
        if (last || bytes != 0 || error) begin
          fail($sformatf("out%0d: marker word with last %0d bytes %0d error %0d", k, last, bytes, error));
        end
        marker_out(k, data);
        return;
      end
      if (!last && (bytes != 0 || error)) begin
        fail($sformatf("out%0d: word %0d of a packet has bytes %0d error %0d before its last word",
                       k, assembly[k].size(), bytes, error));
      end
      assembly[k].push_back(data);
      in_packet[k] = 1;
      if (last) begin
        packet_out(k, assembly[k], bytes, error, now);
        assembly[k].delete();
        in_packet[k] = 0;
      end
    endfunction

    function void marker_out(int k, logic [63:0] w);
      markers_out[k]++;
      if (check_marker_order && marker_seen[k] && w < marker_w[k]) begin
        fail($sformatf("out%0d: marker W went back from %0d to %0d", k, marker_w[k], w));
      end
      if (sent.size() > 0 && w > newest_ts) begin
        fail($sformatf("out%0d: marker W %0d is above every timestamp sent (newest %0d)", k, w, newest_ts));
      end
      if (w > w_limit) begin
        fail($sformatf("out%0d: marker W %0d is above the timestamp %0d of a packet still in flight", k, w, w_limit));
      end
      if (spacing_limit > 0 && spacing_armed[k] && spacing_now[k] > spacing_limit) begin
        fail($sformatf("out%0d: %0d data words between two markers, limit %0d", k, spacing_now[k],
                       spacing_limit));
      end
      if (spacing_armed[k] && spacing_now[k] > spacing_max[k]) spacing_max[k] = spacing_now[k];
      spacing_armed[k] = 1;
      spacing_now[k] = 0;
      if (!marker_seen[k] || w > marker_w[k]) marker_w[k] = w;
      marker_seen[k] = 1;
    endfunction

    // receiver reset by egr_rst_n
    function void drop_partial(int k);
      assembly[k].delete();
      in_packet[k] = 0;
      spacing_armed[k] = 0;
      spacing_now[k] = 0;
    endfunction

    function void restart_markers();
      for (int k = 0; k < 8; k++) begin
        marker_seen[k] = 0;
        marker_w[k] = '0;
        spacing_armed[k] = 0;
        spacing_now[k] = 0;
      end
    endfunction

    function int missing();
      int count;
      count = 0;
      for (int i = open_from; i < sent.size(); i++) begin
        if (!sent[i].done && !sent[i].lossable) count++;
      end
      return count;
    endfunction

    function int lost();
      int count;
      count = 0;
      for (int i = open_from; i < sent.size(); i++) begin
        if (!sent[i].done && sent[i].lossable) count++;
      end
      return count;
    endfunction

    function void final_check(realtime now);
      int reported;
      reported = 0;
      for (int i = open_from; i < sent.size(); i++) begin
        Packet p = sent[i];
        if (!p.done && !p.lossable) begin
          if (reported < 8) begin
            fail($sformatf("packet %0d (ts %0d, %0d bytes, outputs %08b) never arrived", p.id, p.ts,
                           p.data.size(), route.possible(p.key, p.t_first, now)));
          end else begin
            error_count++;
          end
          reported++;
        end
      end
      for (int k = 0; k < 8; k++) begin
        if (in_packet[k]) fail($sformatf("out%0d stopped inside a packet after %0d words", k, assembly[k].size()));
      end
    endfunction
  endclass

  // STATUS BITS
  // Each event is known only as a span of time. A set lasts from its beat at the port until it can
  // have reached the register, a write from its address phase to its response, and a core reset
  // from the port falling until the domain is out of reset. A read is judged only where no order of
  // these spans could change the value it returns.
  class StickyBit;
    realtime set_from[$];
    realtime set_until[$];
    bit set_sure[$];
    realtime clear_from[$];
    realtime clear_until[$];
    bit clear_sure[$];
    bit clear_by_reset[$];

    function void set(realtime from_time, realtime until_time, bit sure);
      set_from.push_back(from_time);
      set_until.push_back(until_time);
      set_sure.push_back(sure);
    endfunction

    function void clear(realtime from_time, realtime until_time, bit sure, bit by_reset);
      clear_from.push_back(from_time);
      clear_until.push_back(until_time);
      clear_sure.push_back(sure);
      clear_by_reset.push_back(by_reset);
    endfunction

    // A reset removes every set whose beat came before the reset began, because none is taken in reset.
    function bit clear_survives(int c, realtime read_until);
      foreach (set_from[s]) begin
        if (clear_by_reset[c]) begin
          if (set_from[s] >= clear_from[c] && set_from[s] <= read_until) return 0;
        end else if (set_until[s] >= clear_from[c] && set_from[s] <= read_until) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // 1 or 0 where the value is certain, -1 where the read may return either
    function int expected(realtime read_from, realtime read_until);
      int latest;
      bit kept;
      latest = -1;
      foreach (set_from[s]) begin
        if (set_sure[s] && set_until[s] < read_from && (latest < 0 || set_from[s] > set_from[latest])) latest = s;
      end
      if (latest >= 0) begin
        kept = 1;
        foreach (clear_from[c]) begin
          if (clear_until[c] >= set_from[latest] && clear_from[c] <= read_until) kept = 0;
        end
        if (kept) return 1;
      end
      foreach (clear_from[c]) begin
        if (clear_sure[c] && clear_until[c] < read_from && clear_survives(c, read_until)) return 0;
      end
      return -1;
    endfunction
  endclass

  // STATUS: bit 0 TS_DECREASE, bit 1 ERROR_SEEN
  class StatusModel;
    StickyBit bits[2];
    realtime latency = 10.0;  // beat at the port to its effect on STATUS, an upper bound
    logic [63:0] last_ts = '0;
    bit last_ts_valid = 1'b0;

    function new();
      foreach (bits[b]) bits[b] = new();
    endfunction

    function void first_beat(logic [63:0] ts, realtime t);
      if (last_ts_valid && ts < last_ts) bits[0].set(t, t + latency, 1);
      last_ts = ts;
      last_ts_valid = 1;
    endfunction

    // the beat that the ingress takes as a packet's last one, the 128th of a cut packet included
    function void last_beat(bit error, realtime t);
      if (error) bits[1].set(t, t + latency, 1);
    endfunction

    // a write of value to STATUS, carried out (sure) or perhaps carried out
    function void write(logic [31:0] value, realtime from_time, realtime until_time, bit sure);
      foreach (bits[b]) begin
        if (value[b]) bits[b].clear(from_time, until_time, sure, 0);
      end
    endfunction

    // A reset shorter than the stated minimum may leave the domain as it was.
    function void core_reset(realtime from_time, realtime until_time, bit sure);
      foreach (bits[b]) bits[b].clear(from_time, until_time, sure, 1);
      last_ts_valid = 0;
    endfunction

    function int expected(int b, realtime read_from, realtime read_until);
      return bits[b].expected(read_from, read_until);
    endfunction
  endclass

endpackage
