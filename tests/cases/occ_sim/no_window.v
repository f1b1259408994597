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

  wire zero;
  wire pll_open;

  TIELOx1_ASAP7_75t_R tie (.L(zero));

  // Each PLL branch is gated by test_mode alone, with no latch and no capture window.
  INVx1_ASAP7_75t_R \pll_open_inverter  (.A(test_mode), .Y(pll_open));

  // OCC A
  wire u_occ_a_pll_branch;
  wire u_occ_a_scan_enable;
  wire u_occ_a_scan_branch;
  wire clk_core;

  AND2x2_ASAP7_75t_R \u_occ_a.u_pll_and  (.A(core_clk), .B(pll_open), .Y(u_occ_a_pll_branch));
  AND2x2_ASAP7_75t_R \u_occ_a.u_scan_and  (.A(test_mode), .B(scan_en), .Y(u_occ_a_scan_enable));
  ICGx2_ASAP7_75t_R \u_occ_a.u_scan_gate.u_icg  (.CLK(scan_clk), .ENA(u_occ_a_scan_enable), .SE(zero), .GCLK(u_occ_a_scan_branch));
  OR2x2_ASAP7_75t_R \u_occ_a.u_clk_or  (.A(u_occ_a_pll_branch), .B(u_occ_a_scan_branch), .Y(clk_core));

  // OCC B
  wire u_occ_b_pll_branch;
  wire u_occ_b_scan_enable;
  wire u_occ_b_scan_branch;
  wire clk_egr;

  AND2x2_ASAP7_75t_R \u_occ_b.u_pll_and  (.A(egr_clk), .B(pll_open), .Y(u_occ_b_pll_branch));
  AND2x2_ASAP7_75t_R \u_occ_b.u_scan_and  (.A(test_mode), .B(scan_en), .Y(u_occ_b_scan_enable));
  ICGx2_ASAP7_75t_R \u_occ_b.u_scan_gate.u_icg  (.CLK(scan_clk), .ENA(u_occ_b_scan_enable), .SE(zero), .GCLK(u_occ_b_scan_branch));
  OR2x2_ASAP7_75t_R \u_occ_b.u_clk_or  (.A(u_occ_b_pll_branch), .B(u_occ_b_scan_branch), .Y(clk_egr));
endmodule
