// Window ring SRAM

module window_ring_sram (
  input  logic        clk,
  input  logic        rst_n,

  // Port A, capture writes
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  output logic [31:0] a_dout,

  // Port B, window reads
  input  logic        read,
  input  logic [7:0]  read_addr,
  output logic [31:0] b_dout,

  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [7:0]  bist_a_addr,
  input  logic        bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_b_addr,
  input  logic        bist_b_din
);

  logic        a_men_q;
  logic        a_wen_q;
  logic [7:0]  a_addr_q;
  logic [31:0] a_din_q;
  logic        b_men_q;
  logic        b_ren_q;
  logic [7:0]  b_addr_q;
  logic [31:0] a_macro_dout;
  logic [31:0] b_macro_dout;

  // Register both ports; enables take the reset synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_men_q <= 1'b0;
      a_wen_q <= 1'b0;
      b_men_q <= 1'b0;
      b_ren_q <= 1'b0;
    end else begin
      a_men_q <= write;
      a_wen_q <= write;
      b_men_q <= read;
      b_ren_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    a_addr_q <= write_addr;
    a_din_q  <= write_data;
    b_addr_q <= read_addr;
  end

  // Capture read data next to the macro
  always_ff @(posedge clk) begin
    a_dout <= a_macro_dout;
    b_dout <= b_macro_dout;
  end

  // Port A only writes and port B only reads in functional mode
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men_q),
    .A_WEN       (a_wen_q),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr_q),
    .A_DIN       (a_din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (a_macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  ({32{bist_a_din}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men_q),
    .B_WEN       (1'b0),
    .B_REN       (b_ren_q),
    .B_ADDR      (b_addr_q),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_macro_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  ({32{bist_b_din}}),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
