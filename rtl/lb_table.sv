// Indirection table from the low hash bits to one of the eight outputs.
module lb_table #(
  parameter int TABLE_ENTRIES = 256
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             hash_valid,
  input  logic [31:0]                      hash_value,
  output logic                             route_valid,
  output logic [2:0]                       route_output,
  input  logic                             wr_en,
  input  logic [$clog2(TABLE_ENTRIES)-1:0] wr_index,
  input  logic [2:0]                       wr_output,
  input  logic [$clog2(TABLE_ENTRIES)-1:0] rd_index,
  output logic [2:0]                       rd_output     // registered, valid the cycle after rd_index
);

  localparam int INDEX_BITS = $clog2(TABLE_ENTRIES);
  localparam int GROUP_BITS = 4;
  localparam int GROUPS     = TABLE_ENTRIES >> GROUP_BITS;

  // ENTRIES
  logic [TABLE_ENTRIES-1:0][2:0] entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        entry[i] <= 3'(i);
      end
    end else if (wr_en) begin
      entry[wr_index] <= wr_output;
    end
  end

  // LOOKUP
  logic                             group_valid;
  logic [INDEX_BITS-GROUP_BITS-1:0] group_select;
  logic [GROUPS-1:0][2:0]           group_output;   // one entry of every 16, by the low index bits
  logic [31:INDEX_BITS]             hash_unused;

  assign hash_unused = hash_value[31:INDEX_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= hash_valid;
    end
  end

  // A write in the lookup cycle lands after the entries are read, so the packet gets the old value.
  always_ff @(posedge clk) begin
    group_select <= hash_value[INDEX_BITS-1:GROUP_BITS];
    for (int g = 0; g < GROUPS; g++) begin
      group_output[g] <= entry[{g[INDEX_BITS-GROUP_BITS-1:0], hash_value[GROUP_BITS-1:0]}];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid <= 1'b0;
    end else begin
      route_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    route_output <= group_output[group_select];
  end

  // REGISTER READ
  always_ff @(posedge clk) begin
    rd_output <= entry[rd_index];
  end

endmodule
