// Flow-hash load-balancing splitter with eight egress outputs and a 512-bit pass-through bus.
module gotland_lb #(
  parameter int TABLE_ENTRIES = 128
) (
  // CLOCKS, RESETS AND TEST
  input  logic         core_clk,
  input  logic         egr_clk,
  input  logic         hclk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         egr_rst_n,
  input  logic         hresetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         test_capture,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // INGRESS
  input  logic         in_valid,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [3:0]   in_empty,
  input  logic         in_error,
  input  logic [127:0] in_data,
  input  logic [63:0]  in_ts,
  output logic         in_credit,

  // PASS-THROUGH BUS
  input  logic         bus_in_valid,
  input  logic [511:0] bus_in_data,
  output logic         bus_out_valid,
  output logic [511:0] bus_out_data,

  // OUTPUTS
  output logic         out0_valid,
  output logic [63:0]  out0_data,
  output logic         out0_last,
  output logic [2:0]   out0_bytes,
  output logic         out0_error,
  output logic         out0_marker,
  input  logic         out0_credit,
  output logic         out1_valid,
  output logic [63:0]  out1_data,
  output logic         out1_last,
  output logic [2:0]   out1_bytes,
  output logic         out1_error,
  output logic         out1_marker,
  input  logic         out1_credit,
  output logic         out2_valid,
  output logic [63:0]  out2_data,
  output logic         out2_last,
  output logic [2:0]   out2_bytes,
  output logic         out2_error,
  output logic         out2_marker,
  input  logic         out2_credit,
  output logic         out3_valid,
  output logic [63:0]  out3_data,
  output logic         out3_last,
  output logic [2:0]   out3_bytes,
  output logic         out3_error,
  output logic         out3_marker,
  input  logic         out3_credit,
  output logic         out4_valid,
  output logic [63:0]  out4_data,
  output logic         out4_last,
  output logic [2:0]   out4_bytes,
  output logic         out4_error,
  output logic         out4_marker,
  input  logic         out4_credit,
  output logic         out5_valid,
  output logic [63:0]  out5_data,
  output logic         out5_last,
  output logic [2:0]   out5_bytes,
  output logic         out5_error,
  output logic         out5_marker,
  input  logic         out5_credit,
  output logic         out6_valid,
  output logic [63:0]  out6_data,
  output logic         out6_last,
  output logic [2:0]   out6_bytes,
  output logic         out6_error,
  output logic         out6_marker,
  input  logic         out6_credit,
  output logic         out7_valid,
  output logic [63:0]  out7_data,
  output logic         out7_last,
  output logic [2:0]   out7_bytes,
  output logic         out7_error,
  output logic         out7_marker,
  input  logic         out7_credit,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  localparam int INDEX_BITS = $clog2(TABLE_ENTRIES);

  // CLOCKS
  logic clk_core;
  logic clk_egr;
  logic clk_h;
  logic capture_level;

  // test_capture is sampled at its pin, then synchronized inside each OCC
  always_ff @(posedge scan_clk) begin
    capture_level <= test_capture;
  end

  lb_occ u_occ_a (
    .pll_clk     (core_clk),
    .scan_clk    (scan_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .capture_req (capture_level),
    .clk_out     (clk_core)
  );

  lb_occ u_occ_b (
    .pll_clk     (egr_clk),
    .scan_clk    (scan_clk),
    .rst_n       (egr_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .capture_req (capture_level),
    .clk_out     (clk_egr)
  );

  lb_clock_mux u_hclk_mux (
    .clk0    (hclk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .rst_n   (hresetn),
    .clk_out (clk_h)
  );

  // RESETS
  logic core_rst_sync_n;
  logic egr_rst_sync_n;
  logic h_rst_sync_n;

  lb_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n_in   (core_rst_n),
    .port_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_sync_n)
  );

  lb_reset_sync u_egr_reset (
    .clk        (clk_egr),
    .rst_n_in   (egr_rst_n),
    .port_rst_n (egr_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (egr_rst_sync_n)
  );

  lb_reset_sync u_h_reset (
    .clk        (clk_h),
    .rst_n_in   (hresetn),
    .port_rst_n (hresetn),
    .test_mode  (test_mode),
    .rst_n_out  (h_rst_sync_n)
  );

  // CONFIGURATION AND STATUS
  logic                  cfg_enable;
  logic [31:0]           cfg_hash_seed;
  logic [31:0]           cfg_marker_interval;
  logic                  cfg_marker_restart;
  logic                  table_wr_en;
  logic [INDEX_BITS-1:0] table_wr_index;
  logic [2:0]            table_wr_output;
  logic [INDEX_BITS-1:0] table_rd_index;
  logic [2:0]            table_rd_output;
  logic                  ts_decrease;
  logic                  error_last;
  logic [63:0]           watermark;
  logic [7:0]            pkt_written;
  logic                  pkt_dropped;

  // AHB SLAVE AND REGISTERS
  logic        reg_req_toggle;
  logic        reg_req_write;
  logic [9:0]  reg_req_addr;
  logic [31:0] reg_req_wdata;
  logic        reg_ack_toggle;
  logic        reg_ack_error;
  logic [31:0] reg_ack_rdata;

  lb_ahb_slave u_ahb (
    .clk            (clk_h),
    .rst_n          (h_rst_sync_n),
    .core_rst_n     (core_rst_sync_n),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hburst         (ahb_hburst),
    .hprot          (ahb_hprot),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .hrdata         (ahb_hrdata),
    .req_toggle     (reg_req_toggle),
    .req_write      (reg_req_write),
    .req_addr       (reg_req_addr),
    .req_wdata      (reg_req_wdata),
    .ack_toggle     (reg_ack_toggle),
    .ack_error      (reg_ack_error),
    .ack_rdata      (reg_ack_rdata)
  );

  lb_regs #(
    .TABLE_ENTRIES (TABLE_ENTRIES)
  ) u_regs (
    .clk               (clk_core),
    .rst_n             (core_rst_sync_n),
    .h_rst_n           (h_rst_sync_n),
    .req_toggle        (reg_req_toggle),
    .req_write         (reg_req_write),
    .req_addr          (reg_req_addr),
    .req_wdata         (reg_req_wdata),
    .ack_toggle        (reg_ack_toggle),
    .ack_error         (reg_ack_error),
    .ack_rdata         (reg_ack_rdata),
    .cfg_enable        (cfg_enable),
    .cfg_hash_seed     (cfg_hash_seed),
    .cfg_marker_interval (cfg_marker_interval),
    .cfg_marker_restart  (cfg_marker_restart),
    .table_wr_en       (table_wr_en),
    .table_wr_index    (table_wr_index),
    .table_wr_output   (table_wr_output),
    .table_rd_index    (table_rd_index),
    .table_rd_output   (table_rd_output),
    .ts_decrease       (ts_decrease),
    .error_last        (error_last),
    .watermark         (watermark),
    .pkt_written       (pkt_written),
    .pkt_dropped       (pkt_dropped)
  );

  // INGRESS AND HOLDING FIFO
  logic         beat_valid;
  logic         beat_sop;
  logic         beat_eop;
  logic [3:0]   beat_empty;
  logic         beat_error;
  logic [127:0] beat_data;
  logic [63:0]  beat_ts;

  logic         hold_wr_en;
  logic [6:0]   hold_wr_addr;
  logic [7:0]   hold_free;
  logic [5:0]   desc_free;
  logic         lane_a_rd_en;
  logic [6:0]   lane_a_rd_addr;
  logic         lane_b_rd_en;
  logic [6:0]   lane_b_rd_addr;
  logic         hold_rd_phase;
  logic [63:0]  bank0_rd_data;
  logic [63:0]  bank1_rd_data;
  logic [6:0]   hold_free_ptr;

  lb_ingress u_ingress (
    .clk          (clk_core),
    .rst_n        (core_rst_sync_n),
    .cfg_enable   (cfg_enable),
    .in_valid     (in_valid),
    .in_sop       (in_sop),
    .in_eop       (in_eop),
    .in_empty     (in_empty),
    .in_error     (in_error),
    .in_data      (in_data),
    .in_ts        (in_ts),
    .in_credit    (in_credit),
    .hold_free    (hold_free),
    .desc_free    (desc_free),
    .hold_wr_en   (hold_wr_en),
    .hold_wr_addr (hold_wr_addr),
    .beat_valid   (beat_valid),
    .beat_sop     (beat_sop),
    .beat_eop     (beat_eop),
    .beat_empty   (beat_empty),
    .beat_error   (beat_error),
    .beat_data    (beat_data),
    .beat_ts      (beat_ts),
    .ts_decrease  (ts_decrease),
    .error_last   (error_last)
  );

  lb_hold_fifo u_hold_fifo (
    .clk            (clk_core),
    .rst_n          (core_rst_sync_n),
    .wr_en          (hold_wr_en),
    .wr_addr        (hold_wr_addr),
    .wr_data        (beat_data),
    .free_ptr       (hold_free_ptr),
    .free_count     (hold_free),
    .lane_a_rd_en   (lane_a_rd_en),
    .lane_a_rd_addr (lane_a_rd_addr),
    .lane_b_rd_en   (lane_b_rd_en),
    .lane_b_rd_addr (lane_b_rd_addr),
    .rd_phase       (hold_rd_phase),
    .bank0_rd_data  (bank0_rd_data),
    .bank1_rd_data  (bank1_rd_data)
  );

  // PARSER, HASH AND TABLE
  logic         tuple_valid;
  logic [127:0] tuple_src_addr;
  logic [127:0] tuple_dst_addr;
  logic [15:0]  tuple_src_port;
  logic [15:0]  tuple_dst_port;
  logic [7:0]   tuple_proto;
  logic [15:0]  tuple_ethertype;
  logic [7:0]   tuple_kind;
  logic         hash_valid;
  logic [31:0]  hash_value;
  logic         route_valid;
  logic [2:0]   route_output;

  lb_parser u_parser (
    .clk             (clk_core),
    .rst_n           (core_rst_sync_n),
    .beat_valid      (beat_valid),
    .beat_sop        (beat_sop),
    .beat_eop        (beat_eop),
    .beat_empty      (beat_empty),
    .beat_data       (beat_data),
    .tuple_valid     (tuple_valid),
    .tuple_src_addr  (tuple_src_addr),
    .tuple_dst_addr  (tuple_dst_addr),
    .tuple_src_port  (tuple_src_port),
    .tuple_dst_port  (tuple_dst_port),
    .tuple_proto     (tuple_proto),
    .tuple_ethertype (tuple_ethertype),
    .tuple_kind      (tuple_kind)
  );

  lb_hash u_hash (
    .clk             (clk_core),
    .rst_n           (core_rst_sync_n),
    .cfg_hash_seed   (cfg_hash_seed),
    .tuple_valid     (tuple_valid),
    .tuple_src_addr  (tuple_src_addr),
    .tuple_dst_addr  (tuple_dst_addr),
    .tuple_src_port  (tuple_src_port),
    .tuple_dst_port  (tuple_dst_port),
    .tuple_proto     (tuple_proto),
    .tuple_ethertype (tuple_ethertype),
    .tuple_kind      (tuple_kind),
    .hash_valid      (hash_valid),
    .hash_value      (hash_value)
  );

  lb_table #(
    .TABLE_ENTRIES (TABLE_ENTRIES)
  ) u_table (
    .clk          (clk_core),
    .rst_n        (core_rst_sync_n),
    .hash_valid   (hash_valid),
    .hash_value   (hash_value),
    .route_valid  (route_valid),
    .route_output (route_output),
    .wr_en        (table_wr_en),
    .wr_index     (table_wr_index),
    .wr_output    (table_wr_output),
    .rd_index     (table_rd_index),
    .rd_output    (table_rd_output)
  );

  // DISTRIBUTOR AND MARKERS
  logic [7:0]       q_wr_en;
  logic [7:0][63:0] q_wr_data;
  logic [7:0]       q_wr_last;
  logic [7:0][2:0]  q_wr_bytes;
  logic [7:0]       q_wr_error;
  logic [7:0][8:0]  q_free;
  logic [7:0][8:0]  q_wr_ptr;
  logic [7:0]       q_wr_open;
  logic [7:0]       mk_pending;
  logic [7:0][63:0] mk_w;
  logic [7:0][8:0]  mk_tag;
  logic [7:0]       mk_take;
  logic             flight_empty;
  logic [63:0]      flight_oldest_ts;
  logic [63:0]      flight_newest_ts;

  lb_distributor u_distributor (
    .clk              (clk_core),
    .rst_n            (core_rst_sync_n),
    .beat_valid       (beat_valid),
    .beat_sop         (beat_sop),
    .beat_eop         (beat_eop),
    .beat_empty       (beat_empty),
    .beat_error       (beat_error),
    .beat_ts          (beat_ts),
    .hold_wr_addr     (hold_wr_addr),
    .route_valid      (route_valid),
    .route_output     (route_output),
    .desc_free        (desc_free),
    .hold_free_ptr    (hold_free_ptr),
    .lane_a_rd_en     (lane_a_rd_en),
    .lane_a_rd_addr   (lane_a_rd_addr),
    .lane_b_rd_en     (lane_b_rd_en),
    .lane_b_rd_addr   (lane_b_rd_addr),
    .rd_phase         (hold_rd_phase),
    .bank0_rd_data    (bank0_rd_data),
    .bank1_rd_data    (bank1_rd_data),
    .q_wr_en          (q_wr_en),
    .q_wr_data        (q_wr_data),
    .q_wr_last        (q_wr_last),
    .q_wr_bytes       (q_wr_bytes),
    .q_wr_error       (q_wr_error),
    .q_free           (q_free),
    .q_wr_open        (q_wr_open),
    .pkt_written      (pkt_written),
    .pkt_dropped      (pkt_dropped),
    .flight_empty     (flight_empty),
    .flight_oldest_ts (flight_oldest_ts),
    .flight_newest_ts (flight_newest_ts)
  );

  lb_marker u_marker (
    .clk                 (clk_core),
    .rst_n               (core_rst_sync_n),
    .cfg_marker_interval (cfg_marker_interval),
    .cfg_marker_restart  (cfg_marker_restart),
    .flight_empty        (flight_empty),
    .flight_oldest_ts    (flight_oldest_ts),
    .flight_newest_ts    (flight_newest_ts),
    .q_wr_ptr            (q_wr_ptr),
    .watermark           (watermark),
    .mk_pending          (mk_pending),
    .mk_w                (mk_w),
    .mk_tag              (mk_tag),
    .mk_take             (mk_take)
  );

  // OUTPUT QUEUES AND EGRESS
  logic [7:0]  out_valid;
  logic [7:0][63:0] out_data;
  logic [7:0]  out_last;
  logic [7:0][2:0]  out_bytes;
  logic [7:0]  out_error;
  logic [7:0]  out_marker;
  logic [7:0]  out_credit;

  for (genvar k = 0; k < 8; k++) begin : g_queue
    lb_out_queue u_queue (
      .core_clk    (clk_core),
      .core_rst_n  (core_rst_sync_n),
      .egr_clk     (clk_egr),
      .egr_rst_n   (egr_rst_sync_n),
      .wr_en       (q_wr_en[k]),
      .wr_data     (q_wr_data[k]),
      .wr_last     (q_wr_last[k]),
      .wr_bytes    (q_wr_bytes[k]),
      .wr_error    (q_wr_error[k]),
      .wr_free     (q_free[k]),
      .wr_ptr      (q_wr_ptr[k]),
      .wr_open     (q_wr_open[k]),
      .mk_pending  (mk_pending[k]),
      .mk_w        (mk_w[k]),
      .mk_tag      (mk_tag[k]),
      .mk_take     (mk_take[k]),
      .out_valid   (out_valid[k]),
      .out_data    (out_data[k]),
      .out_last    (out_last[k]),
      .out_bytes   (out_bytes[k]),
      .out_error   (out_error[k]),
      .out_marker  (out_marker[k]),
      .out_credit  (out_credit[k])
    );
  end

  assign out_credit = {out7_credit, out6_credit, out5_credit, out4_credit,
                       out3_credit, out2_credit, out1_credit, out0_credit};

  assign out0_valid  = out_valid[0];
  assign out0_data   = out_data[0];
  assign out0_last   = out_last[0];
  assign out0_bytes  = out_bytes[0];
  assign out0_error  = out_error[0];
  assign out0_marker = out_marker[0];
  assign out1_valid  = out_valid[1];
  assign out1_data   = out_data[1];
  assign out1_last   = out_last[1];
  assign out1_bytes  = out_bytes[1];
  assign out1_error  = out_error[1];
  assign out1_marker = out_marker[1];
  assign out2_valid  = out_valid[2];
  assign out2_data   = out_data[2];
  assign out2_last   = out_last[2];
  assign out2_bytes  = out_bytes[2];
  assign out2_error  = out_error[2];
  assign out2_marker = out_marker[2];
  assign out3_valid  = out_valid[3];
  assign out3_data   = out_data[3];
  assign out3_last   = out_last[3];
  assign out3_bytes  = out_bytes[3];
  assign out3_error  = out_error[3];
  assign out3_marker = out_marker[3];
  assign out4_valid  = out_valid[4];
  assign out4_data   = out_data[4];
  assign out4_last   = out_last[4];
  assign out4_bytes  = out_bytes[4];
  assign out4_error  = out_error[4];
  assign out4_marker = out_marker[4];
  assign out5_valid  = out_valid[5];
  assign out5_data   = out_data[5];
  assign out5_last   = out_last[5];
  assign out5_bytes  = out_bytes[5];
  assign out5_error  = out_error[5];
  assign out5_marker = out_marker[5];
  assign out6_valid  = out_valid[6];
  assign out6_data   = out_data[6];
  assign out6_last   = out_last[6];
  assign out6_bytes  = out_bytes[6];
  assign out6_error  = out_error[6];
  assign out6_marker = out_marker[6];
  assign out7_valid  = out_valid[7];
  assign out7_data   = out_data[7];
  assign out7_last   = out_last[7];
  assign out7_bytes  = out_bytes[7];
  assign out7_error  = out_error[7];
  assign out7_marker = out_marker[7];

  // PASS-THROUGH BUS
  lb_bus_pipe u_bus (
    .clk       (clk_core),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (bus_in_valid),
    .in_data   (bus_in_data),
    .out_valid (bus_out_valid),
    .out_data  (bus_out_data)
  );

  // SCAN PORTS
  // chains are stitched after placement; the outputs stand tied low until then
  assign scan_out = '0;

endmodule
