// Channel partition boundary registers

module channel_boundary (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_n_sync,
    input  logic        test_mode,
    input  logic        func_rst_n,
    input  logic        control_rst_n,
    output logic        channel_rst_n,

    // Top side
    input  logic        core_cfg_valid,
    input  logic [1:0]  core_cfg_kind,
    input  logic [6:0]  core_cfg_addr,
    input  logic [29:0] core_cfg_data,
    input  logic        core_cfg_swap,
    input  logic        core_rec_ready,
    output logic        core_rec_valid,
    output logic [79:0] core_rec_data,
    input  logic        core_win_read,
    input  logic [7:0]  core_win_addr,
    input  logic        core_win_release,
    output logic [31:0] core_win_data,
    input  logic        core_bist_en,
    input  logic        core_bist_port_b,
    input  logic        core_bist_men,
    input  logic        core_bist_wen,
    input  logic        core_bist_ren,
    input  logic [7:0]  core_bist_addr,
    input  logic        core_bist_data,
    input  logic        core_bist_check,
    input  logic        core_bist_hold,
    output logic [2:0]  core_bist_fail,

    // Partition side
    output logic        cfg_valid,
    output logic [1:0]  cfg_kind,
    output logic [6:0]  cfg_addr,
    output logic [29:0] cfg_data,
    input  logic        rec_valid,
    input  logic [79:0] rec_data,
    output logic        rec_ready,
    output logic        win_read,
    output logic [7:0]  win_addr,
    output logic        win_release,
    input  logic [31:0] win_data,
    output logic        bist_en,
    output logic        bist_port_b,
    output logic        bist_men,
    output logic        bist_wen,
    output logic        bist_ren,
    output logic [7:0]  bist_addr,
    output logic        bist_data,
    output logic        bist_check,
    output logic        bist_hold,
    input  logic [2:0]  bist_fail
);

    logic reset_pipe1_q;
    logic reset_pipe2_q;

    // Pipe the synchronized reset next to the partition
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_pipe1_q <= 1'b0;
            reset_pipe2_q <= 1'b0;
        end else begin
            reset_pipe1_q <= rst_n_sync;
            reset_pipe2_q <= reset_pipe1_q;
        end
    end

    reset_root u_reset_root (
        .test_mode   (test_mode),
        .rst_n       (rst_n),
        .rst_n_piped (reset_pipe2_q),
        .hold        (1'b0),
        .rst_n_out   (channel_rst_n)
    );

    // Drive the functional inputs of the partition
    always_ff @(posedge clk or negedge func_rst_n) begin
        if (!func_rst_n) begin
            cfg_valid <= 1'b0;
            cfg_kind <= 2'd0;
            cfg_addr <= 7'd0;
            cfg_data <= 30'd0;
            rec_ready <= 1'b0;
            win_read <= 1'b0;
            win_addr <= 8'd0;
            win_release <= 1'b0;
        end else begin
            cfg_valid <= core_cfg_valid;
            cfg_kind <= core_cfg_kind;
            cfg_addr <= core_cfg_addr;
            cfg_data[29:1] <= core_cfg_data[29:1];
            // Put the channel's own table-swap bit into a commit
            cfg_data[0] <= (core_cfg_kind == 2'd2) ? core_cfg_swap : core_cfg_data[0];
            rec_ready <= core_rec_ready;
            win_read <= core_win_read;
            win_addr <= core_win_addr;
            win_release <= core_win_release;
        end
    end

    // Take the partition outputs
    always_ff @(posedge clk or negedge func_rst_n) begin
        if (!func_rst_n) begin
            core_rec_valid <= 1'b0;
        end else begin
            core_rec_valid <= rec_valid;
        end
    end

    // Leave out bits 3:0 of the record, which the partition holds at 0
    always_ff @(posedge clk) begin
        core_rec_data[79:4] <= rec_data[79:4];
        core_win_data <= win_data;
    end

    assign core_rec_data[3:0] = 4'd0;

    // Second stage of the BIST commands
    always_ff @(posedge clk or negedge control_rst_n) begin
        if (!control_rst_n) begin
            bist_en <= 1'b0;
            bist_port_b <= 1'b0;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_addr <= 8'd0;
            bist_data <= 1'b0;
            bist_check <= 1'b0;
            bist_hold <= 1'b0;
            core_bist_fail <= 3'b000;
        end else begin
            bist_en <= core_bist_en;
            bist_port_b <= core_bist_port_b;
            bist_men <= core_bist_men;
            bist_wen <= core_bist_wen;
            bist_ren <= core_bist_ren;
            bist_addr <= core_bist_addr;
            bist_data <= core_bist_data;
            bist_check <= core_bist_check;
            bist_hold <= core_bist_hold;
            core_bist_fail <= bist_fail;
        end
    end

endmodule
