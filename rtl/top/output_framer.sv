// Output stream framer

module output_framer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        control_rst_n,

    // Records and headers from the merger
    input  logic        record_valid,
    input  logic [63:0] record_data,
    output logic [3:0]  record_skid_free,
    output logic [9:0]  record_count,
    input  logic [9:0]  overflow,
    input  logic [1:0]  cmd_errors,

    // Window words from the window reader
    input  logic        window_valid,
    input  logic [63:0] window_data,
    output logic        window_absorbed,

    // Output stream
    output logic [63:0] echo_data,
    output logic        echo_valid,
    output logic        echo_last,
    input  logic        echo_ready,

    // Memory BIST of the record and window buffers
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_check,
    output logic        record_bist_fail,
    output logic        window_bist_fail
);

    logic        record_head_valid;
    logic [63:0] record_head;
    logic        window_head_valid;
    logic [63:0] window_head;

    logic [7:0]  words_left_q;
    logic [1:0]  held_q;
    logic [63:0] spare_data_q;
    logic        spare_last_q;
    logic [63:0] next_data;
    logic        next_last;
    logic        accept;
    logic        sending;
    logic [1:0]  held_d;
    logic        primary_load;
    logic        spare_load;
    logic [7:0]  overflow_count_q;
    logic [7:0]  error_count_q;

    logic        load;
    logic        send_record;
    logic        send_header;
    logic        send_window;
    logic [10:0] overflow_sum;
    logic [8:0]  error_sum;

    buffer_fifo #(
        .SKID        (3),
        .SPILL_FIRST (1)
    ) u_record_buffer (
        .clk           (clk),
        .rst_n         (rst_n),
        .control_rst_n (control_rst_n),
        .push_valid    (record_valid),
        .push_data     (record_data),
        .skid_free     (record_skid_free),
        .absorbed      (),
        .pop           (send_record || send_header),
        .head_valid    (record_head_valid),
        .head_data     (record_head),
        .count         (record_count),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_check    (bist_check),
        .bist_fail     (record_bist_fail)
    );

    buffer_fifo #(
        .SKID (8)
    ) u_window_buffer (
        .clk           (clk),
        .rst_n         (rst_n),
        .control_rst_n (control_rst_n),
        .push_valid    (window_valid),
        .push_data     (window_data),
        .skid_free     (),
        .absorbed      (window_absorbed),
        .pop           (send_window),
        .head_valid    (window_head_valid),
        .head_data     (window_head),
        .count         (),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_check    (bist_check),
        .bist_fail     (window_bist_fail)
    );

    // Records first, a header once the last shot's windows are out, then windows.
    // A spare output register keeps echo_ready out of the buffers' control logic.
    assign load = (held_q != 2'd2);
    assign accept = echo_valid && echo_ready;
    assign send_record = load && record_head_valid && (record_head[63:62] == 2'b00);
    assign send_header = load && record_head_valid && (record_head[63:62] == 2'b01) && (words_left_q == 8'd0);
    assign send_window = load && !send_record && (words_left_q != 8'd0) && window_head_valid;

    // Saturating counts since the last header
    assign overflow_sum = (send_header ? 11'd0 : {3'b000, overflow_count_q}) + {1'b0, overflow};
    assign error_sum = (send_header ? 9'd0 : {1'b0, error_count_q}) + {7'd0, cmd_errors};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_count_q <= 8'd0;
            error_count_q <= 8'd0;
        end else begin
            overflow_count_q <= (overflow_sum[10:8] != 3'd0) ? 8'd255 : overflow_sum[7:0];
            error_count_q <= error_sum[8] ? 8'd255 : error_sum[7:0];
        end
    end

    // Form the next word
    always_comb begin
        next_data = window_head;
        next_last = (words_left_q == 8'd1);
        if (send_record) begin
            next_data = record_head;
            next_last = 1'b0;
        end else if (send_header) begin
            next_data = {record_head[63:34], overflow_count_q, error_count_q, record_head[17:0]};
            next_last = (record_head[17:10] == 8'd0);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            words_left_q <= 8'd0;
        end else if (send_header) begin
            words_left_q <= record_head[17:10];
        end else if (send_window) begin
            words_left_q <= words_left_q - 8'd1;
        end
    end

    // Output register and its spare; echo_ready only enables the output register
    assign sending = load && (send_record || send_header || send_window);
    assign primary_load = ((held_q == 2'd0) && sending) || (accept && ((held_q == 2'd2) || sending));
    assign spare_load = sending && (held_q == 2'd1) && !accept;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            echo_data <= 64'd0;
            echo_last <= 1'b0;
        end else if (primary_load) begin
            echo_data <= (held_q == 2'd2) ? spare_data_q : next_data;
            echo_last <= (held_q == 2'd2) ? spare_last_q : next_last;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_data_q <= 64'd0;
            spare_last_q <= 1'b0;
        end else if (spare_load) begin
            spare_data_q <= next_data;
            spare_last_q <= next_last;
        end
    end

    assign held_d = held_q + {1'b0, sending} - {1'b0, accept};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_q <= 2'd0;
            echo_valid <= 1'b0;
        end else begin
            held_q <= held_d;
            echo_valid <= (held_d != 2'd0);
        end
    end

endmodule
