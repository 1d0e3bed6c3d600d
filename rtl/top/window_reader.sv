// Window reader

module window_reader #(
    parameter int CREDITS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Finished shots from the merger; table entry 16c+4b+e holds channel c, bank b, echo e
    input  logic         job_valid,
    input  logic         job_discard,
    input  logic [3:0]   job_has_bank,
    input  logic [7:0]   job_bank,
    input  logic [895:0] window_table,
    input  logic [63:0]  window_mask,
    output logic [3:0]   release_valid,
    output logic [7:0]   release_bank,

    // Ring port B, next-cycle values of the boundary registers, channel c in its own slice
    output logic [3:0]   win_read,
    output logic [31:0]  win_addr,
    output logic [3:0]   win_release,
    input  logic [127:0] win_data,

    // Window words to the window buffer
    output logic         push_valid,
    output logic [63:0]  push_data,
    input  logic         absorbed
);

    localparam int JOBS = 16;
    localparam int TAG_STAGES = 5;

    // Job queue: discard, banks present, banks
    logic [13*JOBS-1:0] job_q;
    logic [3:0]  job_read_q;
    logic [3:0]  job_write_q;
    logic [4:0]  job_count_q;
    logic [12:0] job_head;
    logic        job_start;

    logic [7:0]  job_banks_q;
    logic [3:0]  credits_q;
    logic        phase_q;

    logic [1:0]  lane_step;
    logic [1:0]  lane_start_pair;
    logic [1:0]  lane_done;
    logic [1:0]  lane_push;
    logic [63:0] lane_word [2];
    logic [1:0]  lane_channel_sel;
    logic [1:0]  lane_present;
    logic [7:0]  lane_addr [2];
    logic [3:0]  lane_release;

    // Queue the jobs
    assign job_head = job_q[13*job_read_q+:13];
    assign job_start = (job_count_q != 5'd0) && (lane_done == 2'b11);

    // Gate the clock of each job slot with its write
    for (genvar slot = 0; slot < JOBS; slot++) begin : g_job
        logic        slot_clk;
        logic [12:0] slot_q;

        clock_gate u_slot_gate (
            .clk       (clk),
            .enable    (job_valid && (job_write_q == 4'(slot))),
            .scan_en   (scan_en),
            .gated_clk (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot_q <= {job_discard, job_has_bank, job_bank};
        end

        assign job_q[13*slot+:13] = slot_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_read_q <= 4'd0;
            job_write_q <= 4'd0;
            job_count_q <= 5'd0;
        end else begin
            if (job_valid) begin
                job_write_q <= job_write_q + 4'd1;
            end
            if (job_start) begin
                job_read_q <= job_read_q + 4'd1;
            end
            job_count_q <= job_count_q + {4'd0, job_valid} - {4'd0, job_start};
        end
    end

    // Banks of the shot being read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_banks_q <= 8'd0;
        end else if (job_start) begin
            job_banks_q <= job_head[7:0];
        end
    end

    // Lane l reads the windows of channels 2l and 2l+1, one ring word a cycle
    for (genvar l = 0; l < 2; l++) begin : g_lane
        logic [7:0]  pending_q;
        logic [1:0]  need_release_q;
        logic        current_q;
        logic        current_sel_q;
        logic [1:0]  current_echo_q;
        logic [1:0]  window_bank_q;
        logic [5:0]  base_q;
        logic [2:0]  first_q;
        logic [4:0]  end_q;
        logic [3:0]  word_q;

        logic [2:0]  next_index;
        logic [1:0]  next_channel;
        logic [1:0]  next_bank;
        logic [13:0] next_descriptor;
        logic        last_step;
        logic        load_next;
        logic [3:0]  load_mask [2];

        logic [TAG_STAGES-1:0] tag_valid_q;
        logic [1:0]            tag_channel_q [TAG_STAGES];
        logic [1:0]            tag_echo_q [TAG_STAGES];
        logic [3:0]            tag_word_q [TAG_STAGES];
        logic [TAG_STAGES-1:0] tag_absent_q;
        logic [23:0]           even_samples_q;
        logic                  even_absent_q;
        logic [23:0]           samples;

        // Look up the lowest pending window: channel in bit 2, echo in bits 1:0
        always_comb begin
            next_index = 3'd0;
            for (int i = 7; i >= 0; i--) begin
                if (pending_q[i]) begin
                    next_index = 3'(i);
                end
            end
        end

        assign next_channel = {1'(l), next_index[2]};
        assign next_bank = job_banks_q[2*next_channel+:2];
        assign next_descriptor = window_table[14*(16*int'(next_channel)+4*int'(next_bank)+int'(next_index[1:0]))+:14];

        // Even words start a pair on the lane's own phase, with a credit
        assign lane_start_pair[l] = current_q && !word_q[0] && (phase_q == 1'(l)) && (credits_q != 4'd0);
        assign lane_step[l] = lane_start_pair[l] || (current_q && word_q[0]);
        assign last_step = lane_step[l] && (word_q == 4'd15);
        assign load_next = (pending_q != 8'd0) && (!current_q || last_step);

        // Address and presence of the word from the window's registered descriptor
        assign lane_channel_sel[l] = current_sel_q;
        assign lane_present[l] = (word_q >= {1'b0, first_q}) && ({1'b0, word_q} < end_q);
        assign lane_addr[l] = {window_bank_q, base_q + {2'b00, word_q}};

        // Release a channel's bank one cycle after its last read
        assign lane_release[2*l] = need_release_q[0] && (pending_q[3:0] == 4'd0) && !(current_q && !current_sel_q);
        assign lane_release[2*l+1] = need_release_q[1] && (pending_q[7:4] == 4'd0) && !(current_q && current_sel_q);
        assign lane_done[l] = !current_q && (pending_q == 8'd0) && (need_release_q == 2'b00);

        for (genvar s = 0; s < 2; s++) begin : g_load
            assign load_mask[s] = (job_head[12] || !job_head[8+2*l+s]) ? 4'd0
                                  : window_mask[16*(2*l+s)+4*job_head[2*(2*l+s)+:2]+:4];
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pending_q <= 8'd0;
                need_release_q <= 2'b00;
                current_q <= 1'b0;
                current_sel_q <= 1'b0;
                current_echo_q <= 2'd0;
                window_bank_q <= 2'd0;
                base_q <= 6'd0;
                first_q <= 3'd0;
                end_q <= 5'd0;
                word_q <= 4'd0;
            end else if (job_start) begin
                pending_q <= {load_mask[1], load_mask[0]};
                need_release_q <= job_head[8+2*l+:2];
            end else begin
                if (lane_step[l]) begin
                    word_q <= word_q + 4'd1;
                end
                if (last_step) begin
                    current_q <= 1'b0;
                end
                // Take the next window and its descriptor: start 13:8, absent words before 7:5, present 4:0
                if (load_next) begin
                    pending_q[next_index] <= 1'b0;
                    current_q <= 1'b1;
                    current_sel_q <= next_index[2];
                    current_echo_q <= next_index[1:0];
                    window_bank_q <= next_bank;
                    base_q <= next_descriptor[13:8] - {3'b000, next_descriptor[7:5]};
                    first_q <= next_descriptor[7:5];
                    end_q <= {2'b00, next_descriptor[7:5]} + next_descriptor[4:0];
                end
                need_release_q <= need_release_q & ~lane_release[2*l+:2];
            end
        end

        // Follow each read to its data, three edges after the boundary register
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                tag_valid_q <= '0;
            end else begin
                tag_valid_q <= {tag_valid_q[TAG_STAGES-2:0], lane_step[l]};
            end
        end

        always_ff @(posedge clk) begin
            tag_channel_q[0] <= {1'(l), current_sel_q};
            tag_echo_q[0] <= current_echo_q;
            tag_word_q[0] <= word_q;
            tag_absent_q <= {tag_absent_q[TAG_STAGES-2:0], !lane_present[l]};
            for (int k = 1; k < TAG_STAGES; k++) begin
                tag_channel_q[k] <= tag_channel_q[k-1];
                tag_echo_q[k] <= tag_echo_q[k-1];
                tag_word_q[k] <= tag_word_q[k-1];
            end
        end

        // Pair the even and odd ring words into one window word
        assign samples = tag_absent_q[TAG_STAGES-1] ? 24'd0 : win_data[32*tag_channel_q[TAG_STAGES-1]+:24];

        always_ff @(posedge clk) begin
            if (tag_valid_q[TAG_STAGES-1] && !tag_word_q[TAG_STAGES-1][0]) begin
                even_absent_q <= tag_absent_q[TAG_STAGES-1];
                even_samples_q <= samples;
            end
        end

        assign lane_push[l] = tag_valid_q[TAG_STAGES-1] && tag_word_q[TAG_STAGES-1][0];
        assign lane_word[l] = {2'b10, tag_channel_q[TAG_STAGES-1], tag_echo_q[TAG_STAGES-1],
                               tag_word_q[TAG_STAGES-1][3:1], {2{tag_absent_q[TAG_STAGES-1]}},
                               {2{even_absent_q}}, 3'b000, samples, even_samples_q};
    end

    // Phase and credits: one window word a cycle at most
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= 1'b0;
            credits_q <= 4'(CREDITS);
        end else begin
            phase_q <= !phase_q;
            credits_q <= credits_q - {3'd0, |lane_start_pair} + {3'd0, absorbed};
        end
    end

    // Drive the ring reads and releases
    for (genvar c = 0; c < 4; c++) begin : g_ring
        assign win_read[c] = lane_step[c/2] && lane_present[c/2] && (lane_channel_sel[c/2] == 1'(c % 2));
        assign win_addr[8*c+:8] = lane_addr[c/2];
        assign win_release[c] = lane_release[c];
        assign release_valid[c] = lane_release[c];
    end

    assign release_bank = job_banks_q;

    // The lanes finish pairs on opposite phases, so at most one word a cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_valid <= 1'b0;
            push_data <= 64'd0;
        end else begin
            push_valid <= |lane_push;
            if (lane_push[1]) begin
                push_data <= lane_word[1];
            end else if (lane_push[0]) begin
                push_data <= lane_word[0];
            end
        end
    end

endmodule
