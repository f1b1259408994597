// Symmetric flow key and its seeded CRC-32C, one key per cycle.
module lb_hash (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  cfg_hash_seed,
  input  logic         tuple_valid,
  input  logic [127:0] tuple_src_addr,
  input  logic [127:0] tuple_dst_addr,
  input  logic [15:0]  tuple_src_port,
  input  logic [15:0]  tuple_dst_port,
  input  logic [7:0]   tuple_proto,
  input  logic [15:0]  tuple_ethertype,
  input  logic [7:0]   tuple_kind,
  output logic         hash_valid,
  output logic [31:0]  hash_value
);

  localparam int          KEY_BITS   = 320;
  localparam int          PART_BITS  = 80;
  localparam int          PARTS      = KEY_BITS / PART_BITS;
  localparam logic [31:0] CRC32C_POLY = 32'h82F63B78;

  // CRC MATRIX
  // Row i has a one for every key bit (0-319, in CRC order) and seed bit (320-351) that folds
  // into bit i of the final CRC register. The CRC is linear in both, so each part of the key and
  // the seed get their own XOR trees and meet in the last stage.
  function automatic logic [31:0][KEY_BITS+31:0] crc_matrix();
    logic [31:0][KEY_BITS+31:0] state;
    logic [KEY_BITS+31:0]       feedback;
    for (int i = 0; i < 32; i++) begin
      state[i]              = '0;
      state[i][KEY_BITS+i]  = 1'b1;
    end
    for (int n = 0; n < KEY_BITS; n++) begin
      feedback    = state[0];
      feedback[n] = !feedback[n];
      for (int i = 0; i < 31; i++) begin
        state[i] = CRC32C_POLY[i] ? state[i+1] ^ feedback : state[i+1];
      end
      state[31] = CRC32C_POLY[31] ? feedback : '0;
    end
    return state;
  endfunction

  localparam logic [31:0][KEY_BITS+31:0] CRC_ROWS = crc_matrix();

  // ENDPOINT COMPARE
  logic [143:0] src_end;
  logic [143:0] dst_end;
  logic [8:0]   slice_greater;
  logic [8:0]   slice_equal;
  logic         src_greater;

  assign src_end = {tuple_src_addr, tuple_src_port};
  assign dst_end = {tuple_dst_addr, tuple_dst_port};

  // Written as a flat sum of products over 16-bit slices so that synthesis starts from a tree.
  always_comb begin
    logic above_equal;
    for (int c = 0; c < 9; c++) begin
      slice_greater[c] = src_end[16*c +: 16] > dst_end[16*c +: 16];
      slice_equal[c]   = src_end[16*c +: 16] == dst_end[16*c +: 16];
    end
    src_greater = 1'b0;
    for (int c = 0; c < 9; c++) begin
      above_equal = 1'b1;
      for (int d = c + 1; d < 9; d++) begin
        above_equal = above_equal && slice_equal[d];
      end
      src_greater = src_greater || (slice_greater[c] && above_equal);
    end
  end

  logic         order_valid;
  logic [143:0] order_src;
  logic [143:0] order_dst;
  logic [31:0]  order_rest;
  logic         swap;              // source endpoint is the larger one

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= tuple_valid;
    end
  end

  always_ff @(posedge clk) begin
    order_src  <= src_end;
    order_dst  <= dst_end;
    order_rest <= {tuple_proto, tuple_ethertype, tuple_kind};
    swap       <= src_greater;
  end

  // KEY
  logic [143:0] low_end;
  logic [143:0] high_end;
  logic [319:0] key_wire;          // network order, key byte 0 in the top bits

  assign low_end  = swap ? order_dst : order_src;
  assign high_end = swap ? order_src : order_dst;
  assign key_wire = {low_end[143:16], high_end[143:16], low_end[15:0], high_end[15:0], order_rest};

  logic                key_valid;
  logic [KEY_BITS-1:0] key;        // CRC order, key byte k in bits 8k+7:8k

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= order_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 40; k++) begin
      key[8*k +: 8] <= key_wire[319-8*k -: 8];
    end
  end

  // CRC PARTS
  logic                    part_valid;
  logic [PARTS-1:0][31:0]  part_crc;
  logic [31:0]             seed_crc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      for (int i = 0; i < 32; i++) begin
        part_crc[p][i] <= ^(key[PART_BITS*p +: PART_BITS] & CRC_ROWS[i][PART_BITS*p +: PART_BITS]);
      end
    end
    for (int i = 0; i < 32; i++) begin
      seed_crc[i] <= ^(cfg_hash_seed & CRC_ROWS[i][KEY_BITS +: 32]);
    end
  end

  // RESULT
  logic [31:0] crc_sum;

  always_comb begin
    crc_sum = seed_crc;
    for (int p = 0; p < PARTS; p++) begin
      crc_sum = crc_sum ^ part_crc[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    hash_value <= ~crc_sum;
  end

endmodule
