// Shot command decoder

module command_decoder (
    input  logic        clk,
    input  logic        rst_n,

    // Command stream
    input  logic [31:0] cmd_data,
    input  logic        cmd_valid,
    output logic        cmd_ready,
    input  logic        adc_shot,

    // Configuration bus to the channel boundaries
    output logic [3:0]  cfg_valid,
    output logic [1:0]  cfg_kind,
    output logic [6:0]  cfg_addr,
    output logic [29:0] cfg_data,
    output logic [3:0]  cfg_swap,

    // Command errors found in the last cycle
    output logic [1:0]  cmd_errors
);

    localparam logic [1:0] KIND_WRITE = 2'd0;
    localparam logic [1:0] KIND_TABLE = 2'd1;
    localparam logic [1:0] KIND_COMMIT = 2'd2;
    localparam logic [1:0] KIND_SUSPEND = 2'd3;
    localparam logic [6:0] SHOT_NUMBER_ADDR = 7'h7F;

    logic        register_packet_q;
    logic        table_packet_q;
    logic [7:0]  remaining_q;
    logic [3:0]  target_q;
    logic        commit_pending_q;
    logic [3:0]  commit_swap_q;
    logic        ready_q;
    logic        shot_q;
    logic [4:0]  blackout_count_q;
    logic        blackout_q;

    logic        accept;
    logic        control_word;
    logic [2:0]  opcode;
    logic [3:0]  word_target;
    logic [7:0]  word_count;
    logic        target_known;
    logic [3:0]  word_target_mask;
    logic [6:0]  table_entry;

    logic        register_packet_d;
    logic        table_packet_d;
    logic [7:0]  remaining_d;
    logic [3:0]  target_d;
    logic        commit_pending_d;
    logic [3:0]  commit_swap_d;
    logic        bubble;
    logic [1:0]  errors_d;
    logic [3:0]  op_valid;
    logic [1:0]  op_kind;
    logic [6:0]  op_addr;
    logic [29:0] op_data;
    logic [3:0]  op_swap;

    // Split the accepted word into its fields
    assign accept = cmd_valid && cmd_ready;
    assign control_word = cmd_data[31];
    assign opcode = cmd_data[30:28];
    assign word_target = cmd_data[27:24];
    assign word_count = cmd_data[7:0];
    assign target_known = (word_target <= 4'd4);
    assign word_target_mask = (word_target == 4'd4) ? 4'b1111 : (4'b0001 << word_target[1:0]);
    assign table_entry = 7'(8'd128 - remaining_q);

    // Hold table words back after a shot start and between table words
    assign cmd_ready = ready_q && !(table_packet_q && (shot_q || blackout_q));

    // Decode the word and queue the second operation of a commit
    always_comb begin
        register_packet_d = register_packet_q;
        table_packet_d = table_packet_q;
        remaining_d = remaining_q;
        target_d = target_q;
        commit_pending_d = 1'b0;
        commit_swap_d = 4'b0000;
        bubble = 1'b0;
        errors_d = 2'd0;
        op_valid = 4'b0000;
        op_kind = KIND_WRITE;
        op_addr = cmd_data[30:24];
        op_data = {6'd0, cmd_data[23:0]};
        op_swap = 4'b0000;

        if (commit_pending_q) begin
            op_valid = 4'b1111;
            op_kind = KIND_COMMIT;
            op_addr = 7'd0;
            op_data = 30'd0;
            op_swap = commit_swap_q;
        end

        if (accept && control_word) begin
            // A control word ends an unfinished packet, which is an error
            if (register_packet_q || table_packet_q) begin
                errors_d = errors_d + 2'd1;
            end
            register_packet_d = 1'b0;
            table_packet_d = 1'b0;
            case (opcode)
                3'd1: begin
                    op_valid = 4'b1111;
                    op_kind = KIND_WRITE;
                    op_addr = SHOT_NUMBER_ADDR;
                    op_data = {22'd0, word_count};
                    commit_pending_d = 1'b1;
                    bubble = 1'b1;
                end
                3'd2: begin
                    if (target_known && (word_count != 8'd0)) begin
                        op_valid = 4'b1111;
                        op_kind = KIND_SUSPEND;
                        op_addr = 7'd0;
                        op_data = 30'd0;
                        register_packet_d = 1'b1;
                        remaining_d = word_count;
                        target_d = word_target_mask;
                    end else begin
                        errors_d = errors_d + 2'd1;
                    end
                end
                3'd3: begin
                    if (target_known) begin
                        op_valid = 4'b1111;
                        op_kind = KIND_SUSPEND;
                        op_addr = 7'd0;
                        op_data = 30'd0;
                        table_packet_d = 1'b1;
                        remaining_d = 8'd128;
                        target_d = word_target_mask;
                    end else begin
                        errors_d = errors_d + 2'd1;
                    end
                end
                default: begin
                    errors_d = errors_d + 2'd1;
                end
            endcase
        end else if (accept) begin
            if (register_packet_q) begin
                // The shot number is written by its own packet only
                if (cmd_data[30:24] != SHOT_NUMBER_ADDR) begin
                    op_valid = target_q;
                end
                remaining_d = remaining_q - 8'd1;
                if (remaining_q == 8'd1) begin
                    register_packet_d = 1'b0;
                    commit_pending_d = 1'b1;
                    bubble = 1'b1;
                end
            end else if (table_packet_q) begin
                op_valid = target_q;
                op_kind = KIND_TABLE;
                op_addr = table_entry;
                op_data = cmd_data[29:0];
                remaining_d = remaining_q - 8'd1;
                bubble = 1'b1;
                if (remaining_q == 8'd1) begin
                    table_packet_d = 1'b0;
                    commit_pending_d = 1'b1;
                    commit_swap_d = target_q;
                end
            end else begin
                errors_d = 2'd1;
            end
        end
    end

    // Packet state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            register_packet_q <= 1'b0;
            table_packet_q <= 1'b0;
            remaining_q <= 8'd0;
            target_q <= 4'd0;
            commit_pending_q <= 1'b0;
            commit_swap_q <= 4'd0;
            ready_q <= 1'b0;
            cmd_errors <= 2'd0;
        end else begin
            register_packet_q <= register_packet_d;
            table_packet_q <= table_packet_d;
            remaining_q <= remaining_d;
            target_q <= target_d;
            commit_pending_q <= commit_pending_d;
            commit_swap_q <= commit_swap_d;
            ready_q <= !bubble;
            cmd_errors <= errors_d;
        end
    end

    // Shot sequencer and the table blackout after each shot start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shot_q <= 1'b0;
            blackout_count_q <= 5'd0;
            blackout_q <= 1'b0;
        end else begin
            shot_q <= adc_shot;
            if (shot_q) begin
                blackout_count_q <= 5'd31;
            end else if (blackout_count_q != 5'd0) begin
                blackout_count_q <= blackout_count_q - 5'd1;
            end
            blackout_q <= shot_q || (blackout_count_q > 5'd1);
        end
    end

    // Configuration bus register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid <= 4'b0000;
            cfg_kind <= KIND_WRITE;
            cfg_addr <= 7'd0;
            cfg_data <= 30'd0;
            cfg_swap <= 4'b0000;
        end else begin
            cfg_valid <= op_valid;
            cfg_kind <= op_kind;
            cfg_addr <= op_addr;
            cfg_data <= op_data;
            cfg_swap <= op_swap;
        end
    end

endmodule
