// Buffer SRAM with its BIST collar

module buffer_sram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        control_rst_n,

    // Functional port, next-cycle pin values
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [7:0]  addr,
    input  logic [63:0] din,
    output logic [63:0] read_data,

    // BIST commands from the second top register stage
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_check,
    output logic        bist_fail
);

    logic        men_q;
    logic        wen_q;
    logic        ren_q;
    logic [7:0]  addr_q;
    logic [63:0] din_q;
    logic [63:0] dout;
    logic [63:0] dout_q;

    logic        bist_en_q;
    logic        bist_men_q;
    logic        bist_wen_q;
    logic        bist_ren_q;
    logic [7:0]  bist_addr_q;
    logic        bist_data_q;
    logic        bist_check_q;
    logic        check_delay_q;
    logic        check_compare_q;
    logic        data_delay_q;
    logic        data_compare_q;
    logic        fail_q;

    // Enable registers take the reset synchronously
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            men_q <= 1'b0;
            wen_q <= 1'b0;
            ren_q <= 1'b0;
        end else begin
            men_q <= men;
            wen_q <= wen;
            ren_q <= ren;
        end
    end

    // Register address and data next to the pins
    always_ff @(posedge clk) begin
        addr_q <= addr;
        din_q <= din;
    end

    // Capture every read data bit in one flop
    always_ff @(posedge clk) begin
        dout_q <= dout;
    end

    assign read_data = dout_q;

    // Register the BIST commands, enables with a synchronous reset
    always_ff @(posedge clk) begin
        if (!control_rst_n) begin
            bist_en_q <= 1'b0;
            bist_men_q <= 1'b0;
            bist_wen_q <= 1'b0;
            bist_ren_q <= 1'b0;
            bist_check_q <= 1'b0;
        end else begin
            bist_en_q <= bist_en;
            bist_men_q <= bist_men;
            bist_wen_q <= bist_wen;
            bist_ren_q <= bist_ren;
            bist_check_q <= bist_check;
        end
    end

    always_ff @(posedge clk) begin
        bist_addr_q <= bist_addr;
        bist_data_q <= bist_data;
    end

    // Align the expected data with the read data register
    always_ff @(posedge clk or negedge control_rst_n) begin
        if (!control_rst_n) begin
            check_delay_q <= 1'b0;
            check_compare_q <= 1'b0;
            data_delay_q <= 1'b0;
            data_compare_q <= 1'b0;
        end else begin
            check_delay_q <= bist_check_q;
            check_compare_q <= check_delay_q;
            data_delay_q <= bist_data_q;
            data_compare_q <= data_delay_q;
        end
    end

    // Keep a fail until the run ends
    always_ff @(posedge clk or negedge control_rst_n) begin
        if (!control_rst_n) begin
            fail_q <= 1'b0;
        end else if (!bist_en_q) begin
            fail_q <= 1'b0;
        end else if (check_compare_q && (dout_q != {64{data_compare_q}})) begin
            fail_q <= 1'b1;
        end
    end

    assign bist_fail = fail_q;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (men_q),
        .A_WEN       (wen_q),
        .A_REN       (ren_q),
        .A_ADDR      (addr_q),
        .A_DIN       (din_q),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en_q),
        .A_BIST_MEN  (bist_men_q),
        .A_BIST_WEN  (bist_wen_q),
        .A_BIST_REN  (bist_ren_q),
        .A_BIST_ADDR (bist_addr_q),
        .A_BIST_DIN  ({64{bist_data_q}}),
        .A_BIST_BM   ({64{1'b1}})
    );

endmodule
