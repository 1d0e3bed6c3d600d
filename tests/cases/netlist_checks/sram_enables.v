// SRAM enable registers with and without asynchronous resets

// Read data registers, one flop for each bit
module read_registers (clk, dout);
  input clk;
  input [31:0] dout;
  wire high;

  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_dfrbpq_1 u_dout_0 (.CLK(clk), .D(dout[0]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_1 (.CLK(clk), .D(dout[1]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_2 (.CLK(clk), .D(dout[2]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_3 (.CLK(clk), .D(dout[3]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_4 (.CLK(clk), .D(dout[4]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_5 (.CLK(clk), .D(dout[5]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_6 (.CLK(clk), .D(dout[6]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_7 (.CLK(clk), .D(dout[7]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_8 (.CLK(clk), .D(dout[8]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_9 (.CLK(clk), .D(dout[9]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_10 (.CLK(clk), .D(dout[10]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_11 (.CLK(clk), .D(dout[11]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_12 (.CLK(clk), .D(dout[12]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_13 (.CLK(clk), .D(dout[13]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_14 (.CLK(clk), .D(dout[14]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_15 (.CLK(clk), .D(dout[15]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_16 (.CLK(clk), .D(dout[16]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_17 (.CLK(clk), .D(dout[17]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_18 (.CLK(clk), .D(dout[18]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_19 (.CLK(clk), .D(dout[19]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_20 (.CLK(clk), .D(dout[20]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_21 (.CLK(clk), .D(dout[21]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_22 (.CLK(clk), .D(dout[22]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_23 (.CLK(clk), .D(dout[23]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_24 (.CLK(clk), .D(dout[24]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_25 (.CLK(clk), .D(dout[25]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_26 (.CLK(clk), .D(dout[26]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_27 (.CLK(clk), .D(dout[27]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_28 (.CLK(clk), .D(dout[28]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_29 (.CLK(clk), .D(dout[29]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_30 (.CLK(clk), .D(dout[30]), .RESET_B(high));
  sg13g2_dfrbpq_1 u_dout_31 (.CLK(clk), .D(dout[31]), .RESET_B(high));
endmodule

// Every enable register with its asynchronous pins tied off
module sram_enables_clean (clk, rst_n, men, wen, ren, bist_en, bist_men, bist_wen, bist_ren);
  input clk;
  input rst_n;
  input men;
  input wen;
  input ren;
  input bist_en;
  input bist_men;
  input bist_wen;
  input bist_ren;
  wire high;
  wire low;
  wire high_buffered;
  wire reset_buffered;
  wire reset_sync;
  wire [31:0] dout;
  wire men_q;
  wire wen_q;
  wire ren_q;
  wire bist_en_q;
  wire bist_men_q;
  wire bist_wen_q;
  wire bist_ren_q;
  wire bist_men_pin;

  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_buf_1 u_high_buffer (.A(high), .X(high_buffered));
  sg13g2_buf_1 u_reset_buffer (.A(rst_n), .X(reset_buffered));
  sg13g2_dfrbpq_1 u_reset_sync (.CLK(clk), .D(high), .RESET_B(reset_buffered), .Q(reset_sync));
  sg13g2_dfrbpq_1 u_men (.CLK(clk), .D(men), .RESET_B(high_buffered), .Q(men_q));
  sg13g2_dfrbpq_1 u_wen (.CLK(clk), .D(wen), .RESET_B(high_buffered), .Q(wen_q));
  sg13g2_dfrbpq_1 u_ren (.CLK(clk), .D(ren), .RESET_B(high_buffered), .Q(ren_q));
  sg13g2_dfrbpq_1 u_bist_wen (.CLK(clk), .D(bist_wen), .RESET_B(high_buffered), .Q(bist_wen_q));
  sg13g2_dfrbpq_1 u_bist_ren (.CLK(clk), .D(bist_ren), .RESET_B(high_buffered), .Q(bist_ren_q));
  sg13g2_dfrbpq_1 u_bist_en (.CLK(clk), .D(bist_en), .RESET_B(high), .Q(bist_en_q));
  sg13g2_sdfbbp_1 u_bist_men (.CLK(clk), .D(bist_men), .SCD(low), .SCE(low), .RESET_B(high), .SET_B(high), .Q(bist_men_q));
  sg13g2_buf_1 u_bist_men_buffer (.A(bist_men_q), .X(bist_men_pin));
  RM_IHPSG13_1P_256x32_c2_bm_bist u_table (.A_CLK(clk), .A_MEN(men_q), .A_WEN(wen_q), .A_REN(ren_q),
    .A_ADDR(8'h00), .A_DIN(32'h00000000), .A_DLY(high), .A_DOUT(dout), .A_BM(32'hffffffff), .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en_q), .A_BIST_MEN(bist_men_pin), .A_BIST_WEN(bist_wen_q), .A_BIST_REN(bist_ren_q),
    .A_BIST_ADDR(8'h00), .A_BIST_DIN(32'h00000000), .A_BIST_BM(32'h00000000));
  read_registers u_read (.clk(clk), .dout(dout));
endmodule

// BIST enable register cleared by the reset pin
module sram_enables_clear (clk, rst_n, men, wen, ren, bist_en, bist_men, bist_wen, bist_ren);
  input clk;
  input rst_n;
  input men;
  input wen;
  input ren;
  input bist_en;
  input bist_men;
  input bist_wen;
  input bist_ren;
  wire high;
  wire low;
  wire high_buffered;
  wire reset_buffered;
  wire reset_sync;
  wire [31:0] dout;
  wire men_q;
  wire wen_q;
  wire ren_q;
  wire bist_en_q;
  wire bist_men_q;
  wire bist_wen_q;
  wire bist_ren_q;
  wire bist_men_pin;

  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_buf_1 u_high_buffer (.A(high), .X(high_buffered));
  sg13g2_buf_1 u_reset_buffer (.A(rst_n), .X(reset_buffered));
  sg13g2_dfrbpq_1 u_reset_sync (.CLK(clk), .D(high), .RESET_B(reset_buffered), .Q(reset_sync));
  sg13g2_dfrbpq_1 u_men (.CLK(clk), .D(men), .RESET_B(high_buffered), .Q(men_q));
  sg13g2_dfrbpq_1 u_wen (.CLK(clk), .D(wen), .RESET_B(high_buffered), .Q(wen_q));
  sg13g2_dfrbpq_1 u_ren (.CLK(clk), .D(ren), .RESET_B(high_buffered), .Q(ren_q));
  sg13g2_dfrbpq_1 u_bist_wen (.CLK(clk), .D(bist_wen), .RESET_B(high_buffered), .Q(bist_wen_q));
  sg13g2_dfrbpq_1 u_bist_ren (.CLK(clk), .D(bist_ren), .RESET_B(high_buffered), .Q(bist_ren_q));
  sg13g2_dfrbpq_1 u_bist_en (.CLK(clk), .D(bist_en), .RESET_B(reset_buffered), .Q(bist_en_q));
  sg13g2_sdfbbp_1 u_bist_men (.CLK(clk), .D(bist_men), .SCD(low), .SCE(low), .RESET_B(high), .SET_B(high), .Q(bist_men_q));
  sg13g2_buf_1 u_bist_men_buffer (.A(bist_men_q), .X(bist_men_pin));
  RM_IHPSG13_1P_256x32_c2_bm_bist u_table (.A_CLK(clk), .A_MEN(men_q), .A_WEN(wen_q), .A_REN(ren_q),
    .A_ADDR(8'h00), .A_DIN(32'h00000000), .A_DLY(high), .A_DOUT(dout), .A_BM(32'hffffffff), .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en_q), .A_BIST_MEN(bist_men_pin), .A_BIST_WEN(bist_wen_q), .A_BIST_REN(bist_ren_q),
    .A_BIST_ADDR(8'h00), .A_BIST_DIN(32'h00000000), .A_BIST_BM(32'h00000000));
  read_registers u_read (.clk(clk), .dout(dout));
endmodule

// BIST memory enable register set by the reset synchronizer
module sram_enables_preset (clk, rst_n, men, wen, ren, bist_en, bist_men, bist_wen, bist_ren);
  input clk;
  input rst_n;
  input men;
  input wen;
  input ren;
  input bist_en;
  input bist_men;
  input bist_wen;
  input bist_ren;
  wire high;
  wire low;
  wire high_buffered;
  wire reset_buffered;
  wire reset_sync;
  wire [31:0] dout;
  wire men_q;
  wire wen_q;
  wire ren_q;
  wire bist_en_q;
  wire bist_men_q;
  wire bist_wen_q;
  wire bist_ren_q;
  wire bist_men_pin;

  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_buf_1 u_high_buffer (.A(high), .X(high_buffered));
  sg13g2_buf_1 u_reset_buffer (.A(rst_n), .X(reset_buffered));
  sg13g2_dfrbpq_1 u_reset_sync (.CLK(clk), .D(high), .RESET_B(reset_buffered), .Q(reset_sync));
  sg13g2_dfrbpq_1 u_men (.CLK(clk), .D(men), .RESET_B(high_buffered), .Q(men_q));
  sg13g2_dfrbpq_1 u_wen (.CLK(clk), .D(wen), .RESET_B(high_buffered), .Q(wen_q));
  sg13g2_dfrbpq_1 u_ren (.CLK(clk), .D(ren), .RESET_B(high_buffered), .Q(ren_q));
  sg13g2_dfrbpq_1 u_bist_wen (.CLK(clk), .D(bist_wen), .RESET_B(high_buffered), .Q(bist_wen_q));
  sg13g2_dfrbpq_1 u_bist_ren (.CLK(clk), .D(bist_ren), .RESET_B(high_buffered), .Q(bist_ren_q));
  sg13g2_dfrbpq_1 u_bist_en (.CLK(clk), .D(bist_en), .RESET_B(high), .Q(bist_en_q));
  sg13g2_sdfbbp_1 u_bist_men (.CLK(clk), .D(bist_men), .SCD(low), .SCE(low), .RESET_B(high), .SET_B(reset_sync), .Q(bist_men_q));
  sg13g2_buf_1 u_bist_men_buffer (.A(bist_men_q), .X(bist_men_pin));
  RM_IHPSG13_1P_256x32_c2_bm_bist u_table (.A_CLK(clk), .A_MEN(men_q), .A_WEN(wen_q), .A_REN(ren_q),
    .A_ADDR(8'h00), .A_DIN(32'h00000000), .A_DLY(high), .A_DOUT(dout), .A_BM(32'hffffffff), .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en_q), .A_BIST_MEN(bist_men_pin), .A_BIST_WEN(bist_wen_q), .A_BIST_REN(bist_ren_q),
    .A_BIST_ADDR(8'h00), .A_BIST_DIN(32'h00000000), .A_BIST_BM(32'h00000000));
  read_registers u_read (.clk(clk), .dout(dout));
endmodule
