// Echo engine top level

module echo_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [79:0] adc_data,
    input  logic        adc_shot,
    input  logic [31:0] cmd_data,
    input  logic        cmd_valid,
    output logic        cmd_ready,
    output logic [63:0] echo_data,
    output logic        echo_valid,
    output logic        echo_last,
    input  logic        echo_ready,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [27:0] scan_in,
    output logic [27:0] scan_out,
    input  logic        bist_start,
    output logic        bist_done,
    output logic [9:0]  bist_fail
);

    logic                       rst_n_sync;
    logic                       reset_pipe1_q;
    logic                       reset_pipe2_q;
    logic                       control_rst_n;
    logic                       bist_start_q;
    logic                       func_rst_n;
    logic                       hold_stage2_q;
    logic                       hold_stage3_q;

    logic [3:0]                 cfg_valid;
    logic [1:0]                 cfg_kind;
    logic [6:0]                 cfg_addr;
    logic [29:0]                cfg_data;
    logic [3:0]                 cfg_swap;
    logic [1:0]                 cmd_errors;

    logic [3:0]                 core_rec_valid;
    logic [319:0]               core_rec_data;
    logic [3:0]                 core_rec_ready;
    logic                       record_valid;
    logic [63:0]                record_data;
    logic [3:0]                 record_skid_free;
    logic [9:0]                 record_count;
    logic [9:0]                 overflow;

    logic                       job_valid;
    logic                       job_discard;
    logic [3:0]                 job_has_bank;
    logic [7:0]                 job_bank;
    logic [895:0]               window_table;
    logic [63:0]                window_mask;
    logic [3:0]                 release_valid;
    logic [7:0]                 release_bank;
    logic [3:0]                 core_win_read;
    logic [31:0]                core_win_addr;
    logic [3:0]                 core_win_release;
    logic [127:0]               core_win_data;
    logic                       window_valid;
    logic [63:0]                window_data;
    logic                       window_absorbed;

    logic                       bist_en;
    logic                       bist_port_b;
    logic                       bist_men;
    logic                       bist_wen;
    logic                       bist_ren;
    logic [7:0]                 bist_addr;
    logic                       bist_data;
    logic                       bist_check;
    logic                       bist_hold;
    logic [9:0]                 fail_flags;
    logic [11:0]                channel_bist_fail;
    logic                       buffer_bist_en_q;
    logic                       buffer_bist_men_q;
    logic                       buffer_bist_wen_q;
    logic                       buffer_bist_ren_q;
    logic [7:0]                 buffer_bist_addr_q;
    logic                       buffer_bist_data_q;
    logic                       buffer_bist_check_q;
    logic                       record_bist_fail;
    logic                       window_bist_fail;
    logic [3:0]                 channel_rst_n;
    logic [3:0]                 cfg_valid_pin;
    logic [7:0]                 cfg_kind_pin;
    logic [27:0]                cfg_addr_pin;
    logic [119:0]               cfg_data_pin;
    logic [3:0]                 rec_valid_pin;
    logic [319:0]               rec_data_pin;
    logic [3:0]                 rec_ready_pin;
    logic [3:0]                 win_read_pin;
    logic [31:0]                win_addr_pin;
    logic [3:0]                 win_release_pin;
    logic [127:0]               win_data_pin;
    logic [3:0]                 bist_en_pin;
    logic [3:0]                 bist_port_b_pin;
    logic [3:0]                 bist_men_pin;
    logic [3:0]                 bist_wen_pin;
    logic [3:0]                 bist_ren_pin;
    logic [31:0]                bist_addr_pin;
    logic [3:0]                 bist_data_pin;
    logic [3:0]                 bist_check_pin;
    logic [3:0]                 bist_hold_pin;
    logic [11:0]                bist_fail_pin;

    // Synchronize the reset pin
    reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_n_sync (rst_n_sync)
    );

    // Pipe it to the top's own logic, as the boundaries do for each partition
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_pipe1_q <= 1'b0;
            reset_pipe2_q <= 1'b0;
        end else begin
            reset_pipe1_q <= rst_n_sync;
            reset_pipe2_q <= reset_pipe1_q;
        end
    end

    reset_root u_control_reset (
        .test_mode   (test_mode),
        .rst_n       (rst_n),
        .rst_n_piped (reset_pipe2_q),
        .hold        (1'b0),
        .rst_n_out   (control_rst_n)
    );

    // Hold the top at once on a BIST start, and free it with the partitions
    always_ff @(posedge clk or negedge control_rst_n) begin
        if (!control_rst_n) begin
            hold_stage2_q <= 1'b0;
            hold_stage3_q <= 1'b0;
        end else begin
            hold_stage2_q <= bist_hold;
            hold_stage3_q <= hold_stage2_q;
        end
    end

    reset_root u_func_reset (
        .test_mode   (test_mode),
        .rst_n       (rst_n),
        .rst_n_piped (reset_pipe2_q),
        .hold        (bist_hold || hold_stage2_q || hold_stage3_q),
        .rst_n_out   (func_rst_n)
    );

    command_decoder u_command_decoder (
        .clk        (clk),
        .rst_n      (func_rst_n),
        .cmd_data   (cmd_data),
        .cmd_valid  (cmd_valid),
        .cmd_ready  (cmd_ready),
        .adc_shot   (adc_shot),
        .cfg_valid  (cfg_valid),
        .cfg_kind   (cfg_kind),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data),
        .cfg_swap   (cfg_swap),
        .cmd_errors (cmd_errors)
    );

    echo_merger u_echo_merger (
        .clk              (clk),
        .rst_n            (func_rst_n),
        .scan_en          (scan_en),
        .rec_valid        (core_rec_valid),
        .rec_data         (core_rec_data),
        .rec_ready        (core_rec_ready),
        .out_valid        (record_valid),
        .out_data         (record_data),
        .buffer_skid_free (record_skid_free),
        .buffer_count     (record_count),
        .overflow         (overflow),
        .job_valid        (job_valid),
        .job_discard      (job_discard),
        .job_has_bank     (job_has_bank),
        .job_bank         (job_bank),
        .window_table     (window_table),
        .window_mask      (window_mask),
        .release_valid    (release_valid),
        .release_bank     (release_bank)
    );

    window_reader u_window_reader (
        .clk           (clk),
        .rst_n         (func_rst_n),
        .scan_en       (scan_en),
        .job_valid     (job_valid),
        .job_discard   (job_discard),
        .job_has_bank  (job_has_bank),
        .job_bank      (job_bank),
        .window_table  (window_table),
        .window_mask   (window_mask),
        .release_valid (release_valid),
        .release_bank  (release_bank),
        .win_read      (core_win_read),
        .win_addr      (core_win_addr),
        .win_release   (core_win_release),
        .win_data      (core_win_data),
        .push_valid    (window_valid),
        .push_data     (window_data),
        .absorbed      (window_absorbed)
    );

    output_framer u_output_framer (
        .clk              (clk),
        .rst_n            (func_rst_n),
        .control_rst_n    (control_rst_n),
        .record_valid     (record_valid),
        .record_data      (record_data),
        .record_skid_free (record_skid_free),
        .record_count     (record_count),
        .overflow         (overflow),
        .cmd_errors       (cmd_errors),
        .window_valid     (window_valid),
        .window_data      (window_data),
        .window_absorbed  (window_absorbed),
        .echo_data        (echo_data),
        .echo_valid       (echo_valid),
        .echo_last        (echo_last),
        .echo_ready       (echo_ready),
        .bist_en          (buffer_bist_en_q),
        .bist_men         (buffer_bist_men_q),
        .bist_wen         (buffer_bist_wen_q),
        .bist_ren         (buffer_bist_ren_q),
        .bist_addr        (buffer_bist_addr_q),
        .bist_data        (buffer_bist_data_q),
        .bist_check       (buffer_bist_check_q),
        .record_bist_fail (record_bist_fail),
        .window_bist_fail (window_bist_fail)
    );

    // Register the BIST start at its pin, because the test pins keep only 3 ns of the period
    always_ff @(posedge clk or negedge control_rst_n) begin
        if (!control_rst_n) begin
            bist_start_q <= 1'b0;
        end else begin
            bist_start_q <= bist_start;
        end
    end

    bist_controller u_bist_controller (
        .clk         (clk),
        .rst_n       (control_rst_n),
        .bist_start  (bist_start_q),
        .bist_en     (bist_en),
        .bist_port_b (bist_port_b),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_hold   (bist_hold),
        .fail_flags  (fail_flags),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail)
    );

    // Second BIST stage for the top's own SRAMs, idle during the port B phase
    always_ff @(posedge clk or negedge control_rst_n) begin
        if (!control_rst_n) begin
            buffer_bist_en_q <= 1'b0;
            buffer_bist_men_q <= 1'b0;
            buffer_bist_wen_q <= 1'b0;
            buffer_bist_ren_q <= 1'b0;
            buffer_bist_addr_q <= 8'd0;
            buffer_bist_data_q <= 1'b0;
            buffer_bist_check_q <= 1'b0;
        end else begin
            buffer_bist_en_q <= bist_en;
            buffer_bist_men_q <= bist_men && !bist_port_b;
            buffer_bist_wen_q <= bist_wen && !bist_port_b;
            buffer_bist_ren_q <= bist_ren && !bist_port_b;
            buffer_bist_addr_q <= bist_addr;
            buffer_bist_data_q <= bist_data;
            buffer_bist_check_q <= bist_check && !bist_port_b;
        end
    end

    // Fail flags in the order of the bist_fail pins
    for (genvar c = 0; c < 4; c++) begin : g_fail
        assign fail_flags[c] = channel_bist_fail[3*c];
        assign fail_flags[4 + c] = channel_bist_fail[3*c+1] || channel_bist_fail[3*c+2];
    end
    assign fail_flags[8] = record_bist_fail;
    assign fail_flags[9] = window_bist_fail;

    // The top's own four chains are stitched by the flow
    assign scan_out[27:24] = 4'b0000;

    // Channel partitions behind their boundary registers
    channel_boundary u_boundary0 (
        .clk              (clk),
        .rst_n            (rst_n),
        .rst_n_sync       (rst_n_sync),
        .test_mode        (test_mode),
        .func_rst_n       (func_rst_n),
        .control_rst_n    (control_rst_n),
        .channel_rst_n    (channel_rst_n[0]),
        .core_cfg_valid   (cfg_valid[0]),
        .core_cfg_kind    (cfg_kind),
        .core_cfg_addr    (cfg_addr),
        .core_cfg_data    (cfg_data),
        .core_cfg_swap    (cfg_swap[0]),
        .core_rec_ready   (core_rec_ready[0]),
        .core_rec_valid   (core_rec_valid[0]),
        .core_rec_data    (core_rec_data[79:0]),
        .core_win_read    (core_win_read[0]),
        .core_win_addr    (core_win_addr[7:0]),
        .core_win_release (core_win_release[0]),
        .core_win_data    (core_win_data[31:0]),
        .core_bist_en     (bist_en),
        .core_bist_port_b (bist_port_b),
        .core_bist_men    (bist_men),
        .core_bist_wen    (bist_wen),
        .core_bist_ren    (bist_ren),
        .core_bist_addr   (bist_addr),
        .core_bist_data   (bist_data),
        .core_bist_check  (bist_check),
        .core_bist_hold   (bist_hold),
        .core_bist_fail   (channel_bist_fail[2:0]),
        .cfg_valid        (cfg_valid_pin[0]),
        .cfg_kind         (cfg_kind_pin[1:0]),
        .cfg_addr         (cfg_addr_pin[6:0]),
        .cfg_data         (cfg_data_pin[29:0]),
        .rec_valid        (rec_valid_pin[0]),
        .rec_data         (rec_data_pin[79:0]),
        .rec_ready        (rec_ready_pin[0]),
        .win_read         (win_read_pin[0]),
        .win_addr         (win_addr_pin[7:0]),
        .win_release      (win_release_pin[0]),
        .win_data         (win_data_pin[31:0]),
        .bist_en          (bist_en_pin[0]),
        .bist_port_b      (bist_port_b_pin[0]),
        .bist_men         (bist_men_pin[0]),
        .bist_wen         (bist_wen_pin[0]),
        .bist_ren         (bist_ren_pin[0]),
        .bist_addr        (bist_addr_pin[7:0]),
        .bist_data        (bist_data_pin[0]),
        .bist_check       (bist_check_pin[0]),
        .bist_hold        (bist_hold_pin[0]),
        .bist_fail        (bist_fail_pin[2:0])
    );

    echo_channel u_channel0 (
        .clk         (clk),
        .rst_n       (channel_rst_n[0]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[5:0]),
        .scan_out    (scan_out[5:0]),
        .adc_data    (adc_data[19:0]),
        .adc_shot    (adc_shot),
        .cfg_valid   (cfg_valid_pin[0]),
        .cfg_kind    (cfg_kind_pin[1:0]),
        .cfg_addr    (cfg_addr_pin[6:0]),
        .cfg_data    (cfg_data_pin[29:0]),
        .rec_valid   (rec_valid_pin[0]),
        .rec_data    (rec_data_pin[79:0]),
        .rec_ready   (rec_ready_pin[0]),
        .win_read    (win_read_pin[0]),
        .win_addr    (win_addr_pin[7:0]),
        .win_release (win_release_pin[0]),
        .win_data    (win_data_pin[31:0]),
        .bist_en     (bist_en_pin[0]),
        .bist_port_b (bist_port_b_pin[0]),
        .bist_men    (bist_men_pin[0]),
        .bist_wen    (bist_wen_pin[0]),
        .bist_ren    (bist_ren_pin[0]),
        .bist_addr   (bist_addr_pin[7:0]),
        .bist_data   (bist_data_pin[0]),
        .bist_check  (bist_check_pin[0]),
        .bist_hold   (bist_hold_pin[0]),
        .bist_fail   (bist_fail_pin[2:0])
    );

    channel_boundary u_boundary1 (
        .clk              (clk),
        .rst_n            (rst_n),
        .rst_n_sync       (rst_n_sync),
        .test_mode        (test_mode),
        .func_rst_n       (func_rst_n),
        .control_rst_n    (control_rst_n),
        .channel_rst_n    (channel_rst_n[1]),
        .core_cfg_valid   (cfg_valid[1]),
        .core_cfg_kind    (cfg_kind),
        .core_cfg_addr    (cfg_addr),
        .core_cfg_data    (cfg_data),
        .core_cfg_swap    (cfg_swap[1]),
        .core_rec_ready   (core_rec_ready[1]),
        .core_rec_valid   (core_rec_valid[1]),
        .core_rec_data    (core_rec_data[159:80]),
        .core_win_read    (core_win_read[1]),
        .core_win_addr    (core_win_addr[15:8]),
        .core_win_release (core_win_release[1]),
        .core_win_data    (core_win_data[63:32]),
        .core_bist_en     (bist_en),
        .core_bist_port_b (bist_port_b),
        .core_bist_men    (bist_men),
        .core_bist_wen    (bist_wen),
        .core_bist_ren    (bist_ren),
        .core_bist_addr   (bist_addr),
        .core_bist_data   (bist_data),
        .core_bist_check  (bist_check),
        .core_bist_hold   (bist_hold),
        .core_bist_fail   (channel_bist_fail[5:3]),
        .cfg_valid        (cfg_valid_pin[1]),
        .cfg_kind         (cfg_kind_pin[3:2]),
        .cfg_addr         (cfg_addr_pin[13:7]),
        .cfg_data         (cfg_data_pin[59:30]),
        .rec_valid        (rec_valid_pin[1]),
        .rec_data         (rec_data_pin[159:80]),
        .rec_ready        (rec_ready_pin[1]),
        .win_read         (win_read_pin[1]),
        .win_addr         (win_addr_pin[15:8]),
        .win_release      (win_release_pin[1]),
        .win_data         (win_data_pin[63:32]),
        .bist_en          (bist_en_pin[1]),
        .bist_port_b      (bist_port_b_pin[1]),
        .bist_men         (bist_men_pin[1]),
        .bist_wen         (bist_wen_pin[1]),
        .bist_ren         (bist_ren_pin[1]),
        .bist_addr        (bist_addr_pin[15:8]),
        .bist_data        (bist_data_pin[1]),
        .bist_check       (bist_check_pin[1]),
        .bist_hold        (bist_hold_pin[1]),
        .bist_fail        (bist_fail_pin[5:3])
    );

    echo_channel u_channel1 (
        .clk         (clk),
        .rst_n       (channel_rst_n[1]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[11:6]),
        .scan_out    (scan_out[11:6]),
        .adc_data    (adc_data[39:20]),
        .adc_shot    (adc_shot),
        .cfg_valid   (cfg_valid_pin[1]),
        .cfg_kind    (cfg_kind_pin[3:2]),
        .cfg_addr    (cfg_addr_pin[13:7]),
        .cfg_data    (cfg_data_pin[59:30]),
        .rec_valid   (rec_valid_pin[1]),
        .rec_data    (rec_data_pin[159:80]),
        .rec_ready   (rec_ready_pin[1]),
        .win_read    (win_read_pin[1]),
        .win_addr    (win_addr_pin[15:8]),
        .win_release (win_release_pin[1]),
        .win_data    (win_data_pin[63:32]),
        .bist_en     (bist_en_pin[1]),
        .bist_port_b (bist_port_b_pin[1]),
        .bist_men    (bist_men_pin[1]),
        .bist_wen    (bist_wen_pin[1]),
        .bist_ren    (bist_ren_pin[1]),
        .bist_addr   (bist_addr_pin[15:8]),
        .bist_data   (bist_data_pin[1]),
        .bist_check  (bist_check_pin[1]),
        .bist_hold   (bist_hold_pin[1]),
        .bist_fail   (bist_fail_pin[5:3])
    );

    channel_boundary u_boundary2 (
        .clk              (clk),
        .rst_n            (rst_n),
        .rst_n_sync       (rst_n_sync),
        .test_mode        (test_mode),
        .func_rst_n       (func_rst_n),
        .control_rst_n    (control_rst_n),
        .channel_rst_n    (channel_rst_n[2]),
        .core_cfg_valid   (cfg_valid[2]),
        .core_cfg_kind    (cfg_kind),
        .core_cfg_addr    (cfg_addr),
        .core_cfg_data    (cfg_data),
        .core_cfg_swap    (cfg_swap[2]),
        .core_rec_ready   (core_rec_ready[2]),
        .core_rec_valid   (core_rec_valid[2]),
        .core_rec_data    (core_rec_data[239:160]),
        .core_win_read    (core_win_read[2]),
        .core_win_addr    (core_win_addr[23:16]),
        .core_win_release (core_win_release[2]),
        .core_win_data    (core_win_data[95:64]),
        .core_bist_en     (bist_en),
        .core_bist_port_b (bist_port_b),
        .core_bist_men    (bist_men),
        .core_bist_wen    (bist_wen),
        .core_bist_ren    (bist_ren),
        .core_bist_addr   (bist_addr),
        .core_bist_data   (bist_data),
        .core_bist_check  (bist_check),
        .core_bist_hold   (bist_hold),
        .core_bist_fail   (channel_bist_fail[8:6]),
        .cfg_valid        (cfg_valid_pin[2]),
        .cfg_kind         (cfg_kind_pin[5:4]),
        .cfg_addr         (cfg_addr_pin[20:14]),
        .cfg_data         (cfg_data_pin[89:60]),
        .rec_valid        (rec_valid_pin[2]),
        .rec_data         (rec_data_pin[239:160]),
        .rec_ready        (rec_ready_pin[2]),
        .win_read         (win_read_pin[2]),
        .win_addr         (win_addr_pin[23:16]),
        .win_release      (win_release_pin[2]),
        .win_data         (win_data_pin[95:64]),
        .bist_en          (bist_en_pin[2]),
        .bist_port_b      (bist_port_b_pin[2]),
        .bist_men         (bist_men_pin[2]),
        .bist_wen         (bist_wen_pin[2]),
        .bist_ren         (bist_ren_pin[2]),
        .bist_addr        (bist_addr_pin[23:16]),
        .bist_data        (bist_data_pin[2]),
        .bist_check       (bist_check_pin[2]),
        .bist_hold        (bist_hold_pin[2]),
        .bist_fail        (bist_fail_pin[8:6])
    );

    echo_channel u_channel2 (
        .clk         (clk),
        .rst_n       (channel_rst_n[2]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[17:12]),
        .scan_out    (scan_out[17:12]),
        .adc_data    (adc_data[59:40]),
        .adc_shot    (adc_shot),
        .cfg_valid   (cfg_valid_pin[2]),
        .cfg_kind    (cfg_kind_pin[5:4]),
        .cfg_addr    (cfg_addr_pin[20:14]),
        .cfg_data    (cfg_data_pin[89:60]),
        .rec_valid   (rec_valid_pin[2]),
        .rec_data    (rec_data_pin[239:160]),
        .rec_ready   (rec_ready_pin[2]),
        .win_read    (win_read_pin[2]),
        .win_addr    (win_addr_pin[23:16]),
        .win_release (win_release_pin[2]),
        .win_data    (win_data_pin[95:64]),
        .bist_en     (bist_en_pin[2]),
        .bist_port_b (bist_port_b_pin[2]),
        .bist_men    (bist_men_pin[2]),
        .bist_wen    (bist_wen_pin[2]),
        .bist_ren    (bist_ren_pin[2]),
        .bist_addr   (bist_addr_pin[23:16]),
        .bist_data   (bist_data_pin[2]),
        .bist_check  (bist_check_pin[2]),
        .bist_hold   (bist_hold_pin[2]),
        .bist_fail   (bist_fail_pin[8:6])
    );

    channel_boundary u_boundary3 (
        .clk              (clk),
        .rst_n            (rst_n),
        .rst_n_sync       (rst_n_sync),
        .test_mode        (test_mode),
        .func_rst_n       (func_rst_n),
        .control_rst_n    (control_rst_n),
        .channel_rst_n    (channel_rst_n[3]),
        .core_cfg_valid   (cfg_valid[3]),
        .core_cfg_kind    (cfg_kind),
        .core_cfg_addr    (cfg_addr),
        .core_cfg_data    (cfg_data),
        .core_cfg_swap    (cfg_swap[3]),
        .core_rec_ready   (core_rec_ready[3]),
        .core_rec_valid   (core_rec_valid[3]),
        .core_rec_data    (core_rec_data[319:240]),
        .core_win_read    (core_win_read[3]),
        .core_win_addr    (core_win_addr[31:24]),
        .core_win_release (core_win_release[3]),
        .core_win_data    (core_win_data[127:96]),
        .core_bist_en     (bist_en),
        .core_bist_port_b (bist_port_b),
        .core_bist_men    (bist_men),
        .core_bist_wen    (bist_wen),
        .core_bist_ren    (bist_ren),
        .core_bist_addr   (bist_addr),
        .core_bist_data   (bist_data),
        .core_bist_check  (bist_check),
        .core_bist_hold   (bist_hold),
        .core_bist_fail   (channel_bist_fail[11:9]),
        .cfg_valid        (cfg_valid_pin[3]),
        .cfg_kind         (cfg_kind_pin[7:6]),
        .cfg_addr         (cfg_addr_pin[27:21]),
        .cfg_data         (cfg_data_pin[119:90]),
        .rec_valid        (rec_valid_pin[3]),
        .rec_data         (rec_data_pin[319:240]),
        .rec_ready        (rec_ready_pin[3]),
        .win_read         (win_read_pin[3]),
        .win_addr         (win_addr_pin[31:24]),
        .win_release      (win_release_pin[3]),
        .win_data         (win_data_pin[127:96]),
        .bist_en          (bist_en_pin[3]),
        .bist_port_b      (bist_port_b_pin[3]),
        .bist_men         (bist_men_pin[3]),
        .bist_wen         (bist_wen_pin[3]),
        .bist_ren         (bist_ren_pin[3]),
        .bist_addr        (bist_addr_pin[31:24]),
        .bist_data        (bist_data_pin[3]),
        .bist_check       (bist_check_pin[3]),
        .bist_hold        (bist_hold_pin[3]),
        .bist_fail        (bist_fail_pin[11:9])
    );

    echo_channel u_channel3 (
        .clk         (clk),
        .rst_n       (channel_rst_n[3]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[23:18]),
        .scan_out    (scan_out[23:18]),
        .adc_data    (adc_data[79:60]),
        .adc_shot    (adc_shot),
        .cfg_valid   (cfg_valid_pin[3]),
        .cfg_kind    (cfg_kind_pin[7:6]),
        .cfg_addr    (cfg_addr_pin[27:21]),
        .cfg_data    (cfg_data_pin[119:90]),
        .rec_valid   (rec_valid_pin[3]),
        .rec_data    (rec_data_pin[319:240]),
        .rec_ready   (rec_ready_pin[3]),
        .win_read    (win_read_pin[3]),
        .win_addr    (win_addr_pin[31:24]),
        .win_release (win_release_pin[3]),
        .win_data    (win_data_pin[127:96]),
        .bist_en     (bist_en_pin[3]),
        .bist_port_b (bist_port_b_pin[3]),
        .bist_men    (bist_men_pin[3]),
        .bist_wen    (bist_wen_pin[3]),
        .bist_ren    (bist_ren_pin[3]),
        .bist_addr   (bist_addr_pin[31:24]),
        .bist_data   (bist_data_pin[3]),
        .bist_check  (bist_check_pin[3]),
        .bist_hold   (bist_hold_pin[3]),
        .bist_fail   (bist_fail_pin[11:9])
    );

endmodule
