// Bank netlist of the former design, kept to show that the withdrawn macro is caught
module old_bank (input clk);
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_sram (.A_CLK(clk), .B_CLK(clk));
endmodule
