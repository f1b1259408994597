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
  wire first_in;
  wire first_q0;
  wire first_q1;
  wire first_q2;
  wire second_q0;
  wire second_n0;
  wire second_n1;
  wire gated_clk;

  TIELOx1_ASAP7_75t_R tie (.L(zero));

  // CHAIN 0
  BUFx2_ASAP7_75t_R \scan_in[0]_buffer  (.A(scan_in[0]), .Y(first_in));
  SDFHx1_ASAP7_75t_L \first.stage[0]  (.CLK(scan_clk), .D(zero), .SE(scan_en), .SI(first_in), .QN(first_q0));
  SDFHx1_ASAP7_75t_L \first.stage[1]  (.CLK(scan_clk), .D(first_q0), .SE(scan_en), .SI(first_q0), .QN(first_q1));
  SDFHx1_ASAP7_75t_SL \first.stage[2]  (.CLK(scan_clk), .D(first_q1), .SE(scan_en), .SI(first_q1), .QN(first_q2));
  BUFx2_ASAP7_75t_R \scan_out[0]_buffer  (.A(first_q2), .Y(scan_out[0]));

  // CHAIN 1
  // The second stage sits behind a clock gate, so it sees each edge a few delta cycles late.
  // Its scan input is tied low, which leaves the chain open after the first stage.
  ICGx2_ASAP7_75t_R gate (.CLK(scan_clk), .ENA(zero), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L \second.stage[0]  (.CLK(scan_clk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(second_q0));
  INVx1_ASAP7_75t_R inverter_a (.A(second_q0), .Y(second_n0));
  INVx1_ASAP7_75t_R inverter_b (.A(second_n0), .Y(second_n1));
  SDFHx1_ASAP7_75t_L \second.stage[1]  (.CLK(gated_clk), .D(zero), .SE(scan_en), .SI(zero), .QN(scan_out[1]));

  assign scan_out[15:2] = 14'h0000;
endmodule
