module gotland_lb (
  input            core_clk,
  input            egr_clk,
  input            hclk,
  input            scan_clk,
  input            core_rst_n,
  input            egr_rst_n,
  input            hresetn,
  input            test_mode,
  input            scan_en,
  input            test_capture,
  input  [15:0]    scan_in,
  output [15:0]    scan_out,
  input            in_valid,
  input            in_sop,
  input            in_eop,
  input  [3:0]     in_empty,
  input            in_error,
  input  [127:0]   in_data,
  input  [63:0]    in_ts,
  output           in_credit,
  input            bus_in_valid,
  input  [511:0]   bus_in_data,
  output           bus_out_valid,
  output [511:0]   bus_out_data,
  output           out0_valid,
  output [63:0]    out0_data,
  output           out0_last,
  output [2:0]     out0_bytes,
  output           out0_error,
  output           out0_marker,
  input            out0_credit,
  output           out1_valid,
  output [63:0]    out1_data,
  output           out1_last,
  output [2:0]     out1_bytes,
  output           out1_error,
  output           out1_marker,
  input            out1_credit,
  output           out2_valid,
  output [63:0]    out2_data,
  output           out2_last,
  output [2:0]     out2_bytes,
  output           out2_error,
  output           out2_marker,
  input            out2_credit,
  output           out3_valid,
  output [63:0]    out3_data,
  output           out3_last,
  output [2:0]     out3_bytes,
  output           out3_error,
  output           out3_marker,
  input            out3_credit,
  output           out4_valid,
  output [63:0]    out4_data,
  output           out4_last,
  output [2:0]     out4_bytes,
  output           out4_error,
  output           out4_marker,
  input            out4_credit,
  output           out5_valid,
  output [63:0]    out5_data,
  output           out5_last,
  output [2:0]     out5_bytes,
  output           out5_error,
  output           out5_marker,
  input            out5_credit,
  output           out6_valid,
  output [63:0]    out6_data,
  output           out6_last,
  output [2:0]     out6_bytes,
  output           out6_error,
  output           out6_marker,
  input            out6_credit,
  output           out7_valid,
  output [63:0]    out7_data,
  output           out7_last,
  output [2:0]     out7_bytes,
  output           out7_error,
  output           out7_marker,
  input            out7_credit,
  input            ahb_hsel,
  input  [11:0]    ahb_haddr,
  input  [1:0]     ahb_htrans,
  input            ahb_hwrite,
  input  [2:0]     ahb_hsize,
  input  [2:0]     ahb_hburst,
  input  [3:0]     ahb_hprot,
  input  [31:0]    ahb_hwdata,
  input            ahb_hready,
  output           ahb_hreadyout,
  output           ahb_hresp,
  output [31:0]    ahb_hrdata
);

  wire credit_n;
  wire credit_d;

  // CREDIT
  // The credit flop toggles and is cleared by a synchronous reset.
  AND2x2_ASAP7_75t_R \credit_reset  (.A(credit_n), .B(core_rst_n), .Y(credit_d));
  DFFHQNx1_ASAP7_75t_L \credit$_DFF_P_  (.CLK(core_clk), .D(credit_d), .QN(credit_n));
  INVx1_ASAP7_75t_R \credit_inverter  (.A(credit_n), .Y(in_credit));

  assign bus_out_valid = 1'b0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign scan_out = 16'h0000;
  assign {out0_valid, out0_last, out0_bytes, out0_error, out0_marker} = 7'h00;
  assign {out1_valid, out1_last, out1_bytes, out1_error, out1_marker} = 7'h00;
  assign {out2_valid, out2_last, out2_bytes, out2_error, out2_marker} = 7'h00;
  assign {out3_valid, out3_last, out3_bytes, out3_error, out3_marker} = 7'h00;
  assign {out4_valid, out4_last, out4_bytes, out4_error, out4_marker} = 7'h00;
  assign {out5_valid, out5_last, out5_bytes, out5_error, out5_marker} = 7'h00;
  assign {out6_valid, out6_last, out6_bytes, out6_error, out6_marker} = 7'h00;
  assign {out7_valid, out7_last, out7_bytes, out7_error, out7_marker} = 7'h00;
endmodule
