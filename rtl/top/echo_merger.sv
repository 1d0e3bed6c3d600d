// Four-channel echo merger

module echo_merger (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Channel records and summaries from the boundary registers, channel c in bits 80c+79 to 80c
    input  logic [3:0]   rec_valid,
    input  logic [319:0] rec_data,
    output logic [3:0]   rec_ready,

    // Record buffer
    output logic         out_valid,
    output logic [63:0]  out_data,
    input  logic [3:0]   buffer_skid_free,
    input  logic [9:0]   buffer_count,
    output logic [9:0]   overflow,

    // Window reader; table entry 16c+4b+e holds channel c, bank b, echo e
    output logic         job_valid,
    output logic         job_discard,
    output logic [3:0]   job_has_bank,
    output logic [7:0]   job_bank,
    output logic [895:0] window_table,
    output logic [63:0]  window_mask,
    input  logic [3:0]   release_valid,
    input  logic [7:0]   release_bank
);

    localparam int DEPTH = 4;
    localparam logic [9:0] RECORD_LIMIT = 10'd192;
    localparam logic [9:0] HEADER_LIMIT = 10'd256;

    logic [62:0] head [4];
    logic [3:0]  head_valid;
    logic [3:0]  eligible;
    logic [3:0]  grant;
    logic [3:0]  summary_take;
    logic [1:0]  grant_channel;
    logic        grant_any;
    logic [62:0] grant_word;
    logic        out_room;
    logic        header_now;
    logic        header_fits;
    logic        header_move;
    logic        record_move;
    logic        record_fits;
    logic [7:0]  window_words;
    logic [9:0]  channel_drops;
    logic [63:0] header_word;

    logic [3:0]  summary_seen_q;
    logic [2:0]  summary_records_q [4];
    logic [3:0]  summary_dropped_q;
    logic [3:0]  summary_lost_q;
    logic [1:0]  summary_bank_q [4];
    logic [7:0]  summary_shot_q;
    logic [1:0]  round_robin_q;

    // Channel queues
    for (genvar c = 0; c < 4; c++) begin : g_channel
        logic [63*DEPTH-1:0] queue_q;
        logic [1:0]  read_q;
        logic [1:0]  write_q;
        logic [2:0]  count_q;
        logic [2:0]  ready_history_q;
        logic [79:0] word;
        logic [62:0] incoming;
        logic        pop;
        logic        push;

        // Keep records whole and pack summaries low, with the partition's own drops
        assign word = rec_data[80*c+:80];
        assign incoming = word[79] ? {1'b1, 39'd0, word[63:56], word[78:64]} : {1'b0, word[61:0]};
        // Words from the far boundary register always land in the queue first
        assign head_valid[c] = (count_q != 3'd0);
        assign head[c] = queue_q[63*read_q+:63];
        assign eligible[c] = head_valid[c] && !head[c][62] && !summary_seen_q[c];
        assign summary_take[c] = head_valid[c] && head[c][62] && !summary_seen_q[c];
        assign pop = grant[c] || summary_take[c];
        assign push = rec_valid[c];

        // Gate the clock of each queue slot with its write
        for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
            logic        slot_clk;
            logic [62:0] slot_q;

            clock_gate u_slot_gate (
                .clk       (clk),
                .enable    (push && (write_q == 2'(slot))),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always_ff @(posedge slot_clk) begin
                slot_q <= incoming;
            end

            assign queue_q[63*slot+:63] = slot_q;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_q <= 2'd0;
                write_q <= 2'd0;
                count_q <= 3'd0;
                ready_history_q <= 3'b000;
            end else begin
                if (push) begin
                    write_q <= write_q + 2'd1;
                end
                if (pop) begin
                    read_q <= read_q + 2'd1;
                end
                count_q <= count_q + {2'b00, push} - {2'b00, pop};
                ready_history_q <= {ready_history_q[1:0], rec_ready[c]};
            end
        end

        // Grant a word only if the queue takes every word that may still come
        assign rec_ready[c] = ({1'b0, count_q} + {3'b000, rec_valid[c]} + {3'b000, ready_history_q[0]}
                               + {3'b000, ready_history_q[1]} + {3'b000, ready_history_q[2]}) < 4'(DEPTH);
    end

    // Pick the next channel after the last one served
    always_comb begin
        grant_channel = 2'd0;
        for (int step = 3; step >= 0; step--) begin
            if (eligible[2'(round_robin_q + 2'(step))]) begin
                grant_channel = 2'(round_robin_q + 2'(step));
            end
        end
    end

    assign grant_any = (eligible != 4'b0000);
    assign header_now = (summary_seen_q == 4'b1111);
    assign out_room = (buffer_skid_free > {3'b000, out_valid});
    assign record_fits = (buffer_count + {9'd0, out_valid}) < RECORD_LIMIT;
    assign header_fits = (buffer_count + {9'd0, out_valid}) < HEADER_LIMIT;
    // A word that the record buffer will not take is dropped without waiting for room
    assign header_move = header_now && (out_room || !header_fits);
    assign record_move = grant_any && !header_now && (out_room || !record_fits);
    assign grant = record_move ? (4'b0001 << grant_channel) : 4'b0000;
    assign grant_word = head[grant_channel];

    // Add up the records that the partitions dropped, as their summaries report
    always_comb begin
        channel_drops = 10'd0;
        for (int c = 0; c < 4; c++) begin
            if (summary_take[c]) begin
                channel_drops = channel_drops + {2'b00, head[c][22:15]};
            end
        end
    end

    // Count the windows of the shot for its header
    always_comb begin
        window_words = 8'd0;
        for (int c = 0; c < 4; c++) begin
            if (!summary_dropped_q[c]) begin
                for (int e = 0; e < 4; e++) begin
                    window_words = window_words + {4'd0, window_mask[16 * c + 4 * summary_bank_q[c] + e], 3'd0};
                end
            end
        end
    end

    assign header_word = {2'b01, summary_shot_q,
                          summary_records_q[3], summary_records_q[2], summary_records_q[1], summary_records_q[0],
                          summary_dropped_q, summary_lost_q, 16'd0, window_words, 10'd0};

    // Output register, summaries and headers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data <= 64'd0;
            overflow <= 10'd0;
            round_robin_q <= 2'd0;
            summary_seen_q <= 4'b0000;
            for (int c = 0; c < 4; c++) begin
                summary_records_q[c] <= 3'd0;
                summary_bank_q[c] <= 2'd0;
            end
            summary_dropped_q <= 4'b0000;
            summary_lost_q <= 4'b0000;
            summary_shot_q <= 8'd0;
            job_valid <= 1'b0;
            job_discard <= 1'b0;
            job_has_bank <= 4'b0000;
            job_bank <= 8'd0;
        end else begin
            out_valid <= 1'b0;
            overflow <= channel_drops;
            job_valid <= 1'b0;

            if (header_move) begin
                // Hand the shot to the framer and the window reader together
                summary_seen_q <= 4'b0000;
                out_valid <= header_fits;
                out_data <= header_word;
                job_valid <= (summary_dropped_q != 4'b1111);
                job_discard <= !header_fits;
                job_has_bank <= ~summary_dropped_q;
                job_bank <= {summary_bank_q[3], summary_bank_q[2], summary_bank_q[1], summary_bank_q[0]};
            end else if (record_move) begin
                round_robin_q <= grant_channel + 2'd1;
                if (record_fits) begin
                    out_valid <= 1'b1;
                    out_data <= {2'b00, grant_channel, grant_word[59:0]};
                end else begin
                    overflow <= channel_drops + 10'd1;
                end
            end

            // Take summaries at once; they need no output slot
            for (int c = 0; c < 4; c++) begin
                if (summary_take[c]) begin
                    summary_seen_q[c] <= 1'b1;
                    summary_records_q[c] <= head[c][6:4];
                    summary_dropped_q[c] <= head[c][3];
                    summary_lost_q[c] <= head[c][2];
                    summary_bank_q[c] <= head[c][1:0];
                    if (c == 0) begin
                        summary_shot_q <= head[c][14:7];
                    end
                end
            end
        end
    end

    // Window descriptors and masks, by channel, bank and echo
    for (genvar c = 0; c < 4; c++) begin : g_table_channel
        for (genvar b = 0; b < 4; b++) begin : g_bank
            for (genvar e = 0; e < 4; e++) begin : g_echo
                localparam int ENTRY = 16 * c + 4 * b + e;
                logic        store;
                logic        entry_clk;
                logic [13:0] entry_q;

                assign store = rec_valid[c] && !rec_data[80*c+79] && rec_data[80*c+4]
                               && (rec_data[80*c+76+:2] == 2'(b)) && (rec_data[80*c+58+:2] == 2'(e));

                clock_gate u_entry_gate (
                    .clk       (clk),
                    .enable    (store),
                    .scan_en   (scan_en),
                    .gated_clk (entry_clk)
                );

                always_ff @(posedge entry_clk) begin
                    entry_q <= rec_data[80*c+62+:14];
                end

                assign window_table[14*ENTRY+:14] = entry_q;

                always_ff @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        window_mask[ENTRY] <= 1'b0;
                    end else if (store) begin
                        window_mask[ENTRY] <= 1'b1;
                    end else if (release_valid[c] && (release_bank[2*c+:2] == 2'(b))) begin
                        window_mask[ENTRY] <= 1'b0;
                    end
                end
            end
        end
    end

endmodule
