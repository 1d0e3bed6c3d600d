// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst_n_sync
);

    logic stage1_q;
    logic stage2_q;

    // Assert at once, release two edges after the pin rises
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    assign rst_n_sync = stage2_q;

endmodule
