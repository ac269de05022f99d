// The same two banks after synthesis merged their plane registers into bank 0
module bank_pair(clk, rst_n, lane_plane, drain_plane, saturated);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input lane_plane;
  wire lane_plane;
  input drain_plane;
  wire drain_plane;
  output [1:0] saturated;
  wire [1:0] saturated;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire _09_;
  wire plane;
  wire \u_bank[0].u_bank.plane_0 ;

  sg13g2_dfrbp_1 \u_control.lane_plane$_DFF_PN0_  (
    .CLK(clk),
    .D(lane_plane),
    .Q(plane),
    .Q_N(_00_),
    .RESET_B(rst_n)
  );

  sg13g2_dfrbp_1 \u_bank[0].u_bank.plane_0$_DFF_PN0_  (
    .CLK(clk),
    .D(plane),
    .Q(\u_bank[0].u_bank.plane_0 ),
    .Q_N(_01_),
    .RESET_B(rst_n)
  );
  sg13g2_nand2_1 _10_ (
    .A(\u_bank[0].u_bank.plane_0 ),
    .B(drain_plane),
    .Y(_02_)
  );
  sg13g2_buf_1 _11_ (
    .A(_02_),
    .X(_03_)
  );
  RM_IHPSG13_2P_512x32_c2_bm_bist \u_bank[0].u_bank.u_plane0.u_sram  (
    .A_CLK(clk),
    .A_DOUT(),
    .A_MEN(_03_),
    .A_REN(_03_)
  );
  sg13g2_dfrbp_1 \u_bank[0].u_bank.plane_1$_DFF_PN0_  (
    .CLK(clk),
    .D(_03_),
    .Q(saturated[0]),
    .Q_N(_04_),
    .RESET_B(rst_n)
  );

  sg13g2_nand2_1 _12_ (
    .A(\u_bank[0].u_bank.plane_0 ),
    .B(drain_plane),
    .Y(_06_)
  );
  sg13g2_inv_1 _13_ (
    .A(_06_),
    .Y(_07_)
  );
  RM_IHPSG13_2P_512x32_c2_bm_bist \u_bank[1].u_bank.u_plane0.u_sram  (
    .A_CLK(clk),
    .A_DOUT(),
    .A_MEN(_07_),
    .A_REN(_07_)
  );
  sg13g2_dfrbp_1 \u_bank[1].u_bank.plane_1$_DFF_PN0_  (
    .CLK(clk),
    .D(_07_),
    .Q(_08_),
    .Q_N(_09_),
    .RESET_B(rst_n)
  );
  assign saturated[1] = _08_;
endmodule
