// Top-level stream test: merger, framer and window reader around channel doubles

module tb_stream;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [79:0] adc_data = 80'd0;
    logic        adc_shot = 1'b0;
    logic [31:0] cmd_data = 32'd0;
    logic        cmd_valid = 1'b0;
    logic        cmd_ready;
    logic [63:0] echo_data;
    logic        echo_valid;
    logic        echo_last;
    logic        echo_ready = 1'b1;
    logic [27:0] scan_out;
    logic        bist_done;
    logic [9:0]  bist_fail;

    echo_engine dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .adc_data   (adc_data),
        .adc_shot   (adc_shot),
        .cmd_data   (cmd_data),
        .cmd_valid  (cmd_valid),
        .cmd_ready  (cmd_ready),
        .echo_data  (echo_data),
        .echo_valid (echo_valid),
        .echo_last  (echo_last),
        .echo_ready (echo_ready),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (28'd0),
        .scan_out   (scan_out),
        .bist_start (1'b0),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail)
    );

    always #5 clk = !clk;

    int          edge_index = 0;
    int          failures = 0;
    int          release_edge = -1;

    // Expected output, each word tagged with its shot sequence number
    logic [71:0] expected_records [4][$];
    logic [71:0] expected_headers [$];
    logic [63:0] expected_windows [64][$];
    int          expected_overflow [64];
    int          expected_errors [64];
    int          summary_edge [64];
    int          drain_max = 0;
    int          headers_seen = 0;
    int          current_shot = -1;
    int          records_seen = 0;
    int          windows_seen = 0;
    int          overflow_total = 0;
    logic [63:0] burst_expected [$];
    int          burst_received = 0;
    int          burst_dropped = 0;
    int          latency_max = 0;
    int          latency_check = 0;

    // Ring contents and banks, as the doubles hold them
    logic [31:0] ring [4][256];
    int          next_bank [4];
    logic [1:0]  allocated [4][$];

    logic [31:0] cmd_words [$];
    int          cmd_accept_edge = -1;
    logic        last_valid = 1'b0;
    logic [64:0] last_word;

    // Count edges and take command words
    always @(posedge clk) begin
        edge_index <= edge_index + 1;
        if (cmd_valid && cmd_ready) begin
            cmd_accept_edge <= edge_index;
            void'(cmd_words.pop_front());
        end
    end

    always @(negedge clk) begin
        cmd_valid <= (cmd_words.size() != 0);
        cmd_data <= (cmd_words.size() != 0) ? cmd_words[0] : 32'd0;
    end

    // Queues never take more than they hold
    always @(posedge clk) begin
        if (dut.u_echo_merger.g_channel[0].count_q > 4 || dut.u_echo_merger.g_channel[1].count_q > 4
            || dut.u_echo_merger.g_channel[2].count_q > 4 || dut.u_echo_merger.g_channel[3].count_q > 4
            || dut.u_output_framer.u_record_buffer.skid_count_q > 2 || dut.u_output_framer.u_window_buffer.skid_count_q > 8
            || dut.u_window_reader.credits_q > 8) begin
            $display("FAIL: a queue ran over at edge %0d", edge_index);
            failures++;
        end
    end

    // Count buffer SRAM traffic and dropped banks
    int window_sram_writes = 0;
    int record_sram_writes = 0;
    int dropped_banks = 0;
    always @(posedge clk) begin
        if (dut.u_output_framer.u_window_buffer.skid_write) window_sram_writes++;
        if (dut.u_output_framer.u_record_buffer.skid_write) record_sram_writes++;
        if (echo_valid && echo_ready && echo_data[63:62] == 2'd1) dropped_banks += $countones(echo_data[41:38]);
    end

    // Check every accepted word against the expectation and the order rules
    always @(posedge clk) begin
        if (last_valid && !(echo_valid && {echo_last, echo_data} == last_word)) begin
            $display("FAIL: output word changed before it was accepted");
            failures++;
        end
        last_valid <= echo_valid && !echo_ready;
        last_word <= {echo_last, echo_data};
        if (rst_n && echo_valid && echo_ready) begin
            check_word(echo_data, echo_last);
        end
    end

    task automatic check_word(input logic [63:0] word, input logic last);
        int channel;
        int seq;
        case (word[63:62])
            2'd0: begin
                channel = int'(word[61:60]);
                records_seen++;
                if (last) begin
                    $display("FAIL: echo_last on a record");
                    failures++;
                end
                if (latency_check != 0) begin
                    int launch;
                    launch = pop_launch(channel);
                    if (edge_index - launch > latency_max) latency_max = edge_index - launch;
                end
                if (burst_expected.size() != 0 && channel == 0) begin
                    if (burst_expected[0] !== word) begin
                        $display("FAIL: burst record %h, expected %h", word, burst_expected[0]);
                        failures++;
                    end
                    void'(burst_expected.pop_front());
                    burst_received++;
                end else if (expected_records[channel].size() == 0) begin
                    $display("FAIL: unexpected record %h", word);
                    failures++;
                end else begin
                    seq = int'(expected_records[channel][0][71:64]);
                    if (expected_records[channel][0][63:0] !== word) begin
                        $display("FAIL: record %h, expected %h", word, expected_records[channel][0][63:0]);
                        failures++;
                    end
                    if (seq < headers_seen) begin
                        $display("FAIL: record of shot %0d after its header", seq);
                        failures++;
                    end
                    void'(expected_records[channel].pop_front());
                end
            end
            2'd1: begin
                if (expected_headers.size() == 0) begin
                    $display("FAIL: unexpected header %h", word);
                    failures++;
                end else begin
                    seq = int'(expected_headers[0][71:64]);
                    if (current_shot >= 0 && expected_windows[current_shot].size() != 0) begin
                        $display("FAIL: header of shot %0d before the windows of shot %0d", seq, current_shot);
                        failures++;
                    end
                    for (int c = 0; c < 4; c++) begin
                        if (expected_records[c].size() != 0 && int'(expected_records[c][0][71:64]) <= seq) begin
                            $display("FAIL: header of shot %0d before a record of channel %0d", seq, c);
                            failures++;
                        end
                    end
                    if ({word[63:34], word[17:0]} !== {expected_headers[0][63:34], expected_headers[0][17:0]}) begin
                        $display("FAIL: header %h, expected %h", word, expected_headers[0][63:0]);
                        failures++;
                    end
                    if (expected_overflow[seq] >= 0 && int'(word[33:26]) != expected_overflow[seq]) begin
                        $display("FAIL: header overflow %0d, expected %0d", word[33:26], expected_overflow[seq]);
                        failures++;
                    end
                    overflow_total += int'(word[33:26]);
                    if (burst_expected.size() != 0) begin
                        burst_dropped = burst_expected.size();
                        burst_expected.delete();
                    end
                    if (int'(word[25:18]) != expected_errors[seq]) begin
                        $display("FAIL: header errors %0d, expected %0d", word[25:18], expected_errors[seq]);
                        failures++;
                    end
                    if (last != (word[17:10] == 8'd0)) begin
                        $display("FAIL: echo_last %b on a header with %0d window words", last, word[17:10]);
                        failures++;
                    end
                    void'(expected_headers.pop_front());
                    current_shot = seq;
                    headers_seen = seq + 1;
                end
            end
            2'd2: begin
                int found;
                found = -1;
                windows_seen++;
                if (current_shot >= 0) begin
                    for (int i = 0; i < expected_windows[current_shot].size(); i++) begin
                        if (expected_windows[current_shot][i] === word) found = i;
                    end
                end
                if (found < 0) begin
                    $display("FAIL: unexpected window word %h in shot %0d", word, current_shot);
                    failures++;
                end else begin
                    expected_windows[current_shot].delete(found);
                    if (expected_windows[current_shot].size() == 0 && echo_ready_high_run) begin
                        int drain;
                        drain = edge_index - last_summary_launch();
                        $display("shot %0d: last window word %0d edges after the last summary left its partition",
                                 current_shot, drain);
                        if (measure_drain && drain > drain_max) drain_max = drain;
                    end
                    if (last != (expected_windows[current_shot].size() == 0)) begin
                        $display("FAIL: echo_last %b with %0d window words left", last, expected_windows[current_shot].size());
                        failures++;
                    end
                end
            end
            default: begin
                $display("FAIL: output word of type 3");
                failures++;
            end
        endcase
    endtask

    function automatic int last_summary_launch();
        int latest;
        latest = dut.u_channel0.summary_launch_edge;
        if (dut.u_channel1.summary_launch_edge > latest) latest = dut.u_channel1.summary_launch_edge;
        if (dut.u_channel2.summary_launch_edge > latest) latest = dut.u_channel2.summary_launch_edge;
        if (dut.u_channel3.summary_launch_edge > latest) latest = dut.u_channel3.summary_launch_edge;
        return latest;
    endfunction

    function automatic int pop_launch(input int channel);
        case (channel)
            0: return dut.u_channel0.launch_edges.pop_front();
            1: return dut.u_channel1.launch_edges.pop_front();
            2: return dut.u_channel2.launch_edges.pop_front();
            default: return dut.u_channel3.launch_edges.pop_front();
        endcase
    endfunction

    task automatic send(input int channel, input logic [79:0] word);
        case (channel)
            0: dut.u_channel0.send_queue.push_back(word);
            1: dut.u_channel1.send_queue.push_back(word);
            2: dut.u_channel2.send_queue.push_back(word);
            default: dut.u_channel3.send_queue.push_back(word);
        endcase
    endtask

    task automatic ring_write(input int channel, input logic [7:0] addr, input logic [31:0] data);
        ring[channel][addr] = data;
        case (channel)
            0: dut.u_channel0.ring_writes.push_back({addr, data});
            1: dut.u_channel1.ring_writes.push_back({addr, data});
            2: dut.u_channel2.ring_writes.push_back({addr, data});
            default: dut.u_channel3.ring_writes.push_back({addr, data});
        endcase
    endtask

    function automatic int banks_held(input int channel);
        case (channel)
            0: return dut.u_channel0.banks_in_use.size();
            1: return dut.u_channel1.banks_in_use.size();
            2: return dut.u_channel2.banks_in_use.size();
            default: return dut.u_channel3.banks_in_use.size();
        endcase
    endfunction

    task automatic hold_bank(input int channel, input logic [1:0] bank);
        allocated[channel].push_back(bank);
        case (channel)
            0: dut.u_channel0.banks_in_use.push_back(bank);
            1: dut.u_channel1.banks_in_use.push_back(bank);
            2: dut.u_channel2.banks_in_use.push_back(bank);
            default: dut.u_channel3.banks_in_use.push_back(bank);
        endcase
    endtask

    // Build one shot: echoes per channel, their records, windows, summaries and header
    task automatic make_shot(input int seq, input logic [7:0] shot, input int echoes [4], input logic windows_on,
                             input int errors, input int summary_delay = 0);
        logic [2:0]  records [4];
        logic [3:0]  dropped;
        logic [3:0]  lost;
        logic [1:0]  bank [4];
        int          words;
        logic [79:0] summary [4];

        words = 0;
        expected_windows[seq].delete();
        expected_overflow[seq] = 0;
        expected_errors[seq] = errors;
        for (int c = 0; c < 4; c++) begin
            // Take a free bank as the partition would at the shot start
            dropped[c] = (banks_held(c) >= 4);
            bank[c] = 2'(next_bank[c]);
            if (!dropped[c]) begin
                hold_bank(c, bank[c]);
                next_bank[c] = (next_bank[c] + 1) % 4;
                for (int i = 0; i < 64; i++) begin
                    ring_write(c, {bank[c], 6'(i)}, $urandom);
                end
            end
            records[c] = 3'((echoes[c] > 4) ? 4 : echoes[c]);
            lost[c] = (echoes[c] > 4);
        end

        // Let the rings fill lead_words the records leave
        wait_rings();

        for (int c = 0; c < 4; c++) begin
            for (int e = 0; e < int'(records[c]); e++) begin
                logic [79:0] word;
                logic [5:0]  start;
                logic [2:0]  lead_words;
                logic [4:0]  present;
                logic        window;

                start = 6'($urandom);
                lead_words = 3'($urandom_range(0, 4));
                present = 5'($urandom_range(1, 16 - int'(lead_words)));
                window = windows_on && !dropped[c];
                word = {$urandom, $urandom, $urandom};
                word[79:78] = 2'b00;
                word[77:76] = bank[c];
                word[75:70] = start;
                word[69:67] = lead_words;
                word[66:62] = present;
                word[61:60] = 2'b00;
                word[59:58] = 2'(e);
                word[57:50] = shot;
                word[4] = window;
                word[3:0] = 4'd0;
                send(c, word);
                expected_records[c].push_back({8'(seq), 2'b00, 2'(c), word[59:0]});
                if (window) begin
                    words += 8;
                    for (int j = 0; j < 8; j++) begin
                        logic [63:0] window_word;
                        window_word = 64'd0;
                        window_word[63:62] = 2'b10;
                        window_word[61:60] = 2'(c);
                        window_word[59:58] = 2'(e);
                        window_word[57:55] = 3'(j);
                        for (int h = 0; h < 2; h++) begin
                            int k;
                            k = 2 * j + h;
                            if (k >= int'(lead_words) && k - int'(lead_words) < int'(present)) begin
                                window_word[24*h+:24] = ring[c][{bank[c], 6'(int'(start) + k - int'(lead_words))}][23:0];
                            end else begin
                                window_word[51+2*h] = 1'b1;
                                window_word[52+2*h] = 1'b1;
                            end
                        end
                        expected_windows[seq].push_back(window_word);
                    end
                end
            end
            summary[c] = {1'b1, shot, records[c], dropped[c], lost[c], bank[c], 64'd0};
        end
        repeat (summary_delay) @(posedge clk);
        for (int c = 0; c < 4; c++) begin
            send(c, summary[c]);
        end
        summary_edge[seq] = edge_index;
        expected_headers.push_back({8'(seq), 2'b01, shot, records[3], records[2], records[1], records[0],
                                    dropped, lost, 16'd0, 8'(words), 10'd0});
    endtask

    task automatic wait_rings();
        while (dut.u_channel0.ring_writes.size() + dut.u_channel1.ring_writes.size()
               + dut.u_channel2.ring_writes.size() + dut.u_channel3.ring_writes.size() != 0) begin
            @(posedge clk);
        end
        repeat (3) @(posedge clk);
    endtask

    task automatic wait_drain(input int limit);
        int waited;
        waited = 0;
        while (waited < limit && (expected_headers.size() != 0
               || (current_shot >= 0 && expected_windows[current_shot].size() != 0))) begin
            @(posedge clk);
            waited++;
        end
        repeat (20) @(posedge clk);
    endtask

    int echoes [4];
    int seq = 0;
    logic echo_ready_high_run = 1'b0;
    logic measure_drain = 1'b0;

    initial begin
        $display("stream test");
        for (int c = 0; c < 4; c++) next_bank[c] = 0;

        // Reset release: edge 0 is the first edge with rst_n high
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        release_edge = edge_index;
        for (int k = 0; k < 6; k++) begin
            @(posedge clk);
            #1;
            if (cmd_ready !== (k >= 4)) begin
                $display("FAIL: cmd_ready %b after edge %0d", cmd_ready, k);
                failures++;
            end
            if (echo_valid !== 1'b0) begin
                $display("FAIL: echo_valid high after edge %0d", k);
                failures++;
            end
        end
        if (dut.u_channel0.first_sample_edge - release_edge != 4 || dut.u_channel3.first_sample_edge - release_edge != 4) begin
            $display("FAIL: first sample taken at edge %0d", dut.u_channel0.first_sample_edge - release_edge);
            failures++;
        end else begin
            $display("reset release: samples from edge 4, cmd_ready high after edge 4");
        end

        // Commit path: register packet to all channels
        cmd_words.push_back(32'hA400_0002);
        cmd_words.push_back(32'h1000_0020);
        cmd_words.push_back(32'h1300_0001);
        while (cmd_words.size() != 0) @(posedge clk);
        repeat (8) @(posedge clk);
        if (dut.u_channel1.cfg_log.size() != 4 || dut.u_channel1.cfg_log[3][38:37] != 2'd2) begin
            $display("FAIL: partition saw %0d configuration words", dut.u_channel1.cfg_log.size());
            failures++;
        end else begin
            $display("commit path: at the partition pins after edge A+%0d, taken by its input register at A+%0d",
                     dut.u_channel1.cfg_edges[3] - cmd_accept_edge - 1, dut.u_channel1.cfg_edges[3] - cmd_accept_edge);
            if (dut.u_channel1.cfg_edges[3] - cmd_accept_edge != 3) begin
                $display("FAIL: commit path of %0d edges", dut.u_channel1.cfg_edges[3] - cmd_accept_edge);
                failures++;
            end
        end

        // Lone record latency
        latency_check = 1;
        echoes = '{0, 0, 1, 0};
        make_shot(seq, 8'd0, echoes, 1'b0, 0, 40);
        seq++;
        wait_drain(400);
        latency_check = 0;
        $display("record latency: %0d edges from rec_valid launch to acceptance", latency_max);
        if (latency_max > 7) begin
            $display("FAIL: record latency above 7 edges");
            failures++;
        end

        // Full shots with windows, one after another
        echo_ready_high_run = 1'b1;
        measure_drain = 1'b1;
        for (int s = 0; s < 3; s++) begin
            echoes = '{4, 4, 4, 4};
            if (s == 1) echoes = '{2, 5, 0, 3};
            make_shot(seq, 8'(seq), echoes, 1'b1, 0, 30);
            seq++;
            wait_drain(1000);
        end
        measure_drain = 1'b0;
        $display("full shots done, top share of the drain %0d edges at most", drain_max);
        if (drain_max > 145) begin
            $display("FAIL: top share of the shot drain above 145 edges");
            failures++;
        end

        // Records of the next shot while windows drain
        echoes = '{4, 4, 4, 4};
        make_shot(seq, 8'(seq), echoes, 1'b1, 0);
        seq++;
        repeat (30) @(posedge clk);
        echoes = '{1, 2, 3, 4};
        make_shot(seq, 8'(seq), echoes, 1'b1, 0);
        seq++;
        wait_drain(2000);
        echo_ready_high_run = 1'b0;
        $display("interleaved shots done");

        // Command errors reach the next header
        cmd_words.push_back(32'h0000_0001);
        cmd_words.push_back(32'hC000_0000);
        cmd_words.push_back(32'hA700_0001);
        while (cmd_words.size() != 0) @(posedge clk);
        repeat (4) @(posedge clk);
        echoes = '{1, 0, 0, 0};
        make_shot(seq, 8'(seq), echoes, 1'b0, 3);
        seq++;
        wait_drain(1000);

        // Long stall: windows wait in the buffer, banks run out and drop
        echo_ready = 1'b0;
        for (int s = 0; s < 7; s++) begin
            echoes = '{4, 4, 4, 4};
            make_shot(seq, 8'(seq), echoes, 1'b1, 0);
            seq++;
            repeat (150) @(posedge clk);
        end
        repeat (500) @(posedge clk);
        echo_ready = 1'b1;
        wait_drain(5000);
        $display("stall done");

        // Random backpressure
        for (int s = 0; s < 4; s++) begin
            echoes = '{$urandom_range(0, 4), $urandom_range(0, 4), $urandom_range(0, 4), $urandom_range(0, 6)};
            make_shot(seq, 8'(seq), echoes, 1'b1, 0);
            seq++;
            repeat (40) begin
                @(negedge clk);
                echo_ready = ($urandom_range(0, 2) != 0);
            end
        end
        repeat (3000) begin
            @(negedge clk);
            echo_ready = ($urandom_range(0, 2) != 0);
        end
        echo_ready = 1'b1;
        wait_drain(3000);
        $display("random backpressure done");

        // Overflow: a stalled stream drops records beyond the buffer's share
        echo_ready = 1'b0;
        for (int i = 0; i < 230; i++) begin
            logic [79:0] word;
            word = {$urandom, $urandom, $urandom};
            word[79:62] = 18'd0;
            word[61:60] = 2'b00;
            word[57:50] = 8'(seq);
            word[4:0] = 5'd0;
            send(0, word);
            burst_expected.push_back({2'b00, 2'b00, word[59:0]});
        end
        repeat (1000) @(posedge clk);
        for (int c = 0; c < 4; c++) begin
            send(c, {1'b1, 8'(seq), 3'd4, 1'b1, 1'b0, 2'd0, 64'd0});
        end
        expected_headers.push_back({8'(seq), 2'b01, 8'(seq), 12'o4444, 4'hF, 4'h0, 16'd0, 8'd0, 10'd0});
        expected_overflow[seq] = -1;
        expected_errors[seq] = 0;
        seq++;
        overflow_total = 0;
        repeat (50) @(posedge clk);
        echo_ready = 1'b1;
        wait_drain(2000);
        $display("overflow: %0d of 230 records received, %0d dropped, header overflow field %0d",
                 burst_received, burst_dropped, overflow_total);
        if (overflow_total != burst_dropped || burst_received + burst_dropped != 230 || burst_received < 192) begin
            $display("FAIL: overflow count does not match the dropped records");
            failures++;
        end

        // Records that the partitions dropped are added to the header's overflow
        for (int c = 0; c < 4; c++) begin
            send(c, {1'b1, 8'(seq), 3'd0, 1'b1, 1'b0, 2'd0, 8'(c == 1 ? 3 : (c == 3 ? 2 : 0)), 56'd0});
        end
        expected_headers.push_back({8'(seq), 2'b01, 8'(seq), 12'd0, 4'hF, 4'h0, 16'd0, 8'd0, 10'd0});
        expected_overflow[seq] = 5;
        expected_errors[seq] = 0;
        seq++;
        wait_drain(200);
        $display("partition drops counted");

        // Final checks: nothing left, banks released in order, no stray reads
        for (int c = 0; c < 4; c++) begin
            if (expected_records[c].size() != 0) begin
                $display("FAIL: %0d records of channel %0d missing", expected_records[c].size(), c);
                failures++;
            end
        end
        if (expected_headers.size() != 0) begin
            $display("FAIL: %0d headers missing", expected_headers.size());
            failures++;
        end
        if (dut.u_channel0.bad_reads + dut.u_channel1.bad_reads + dut.u_channel2.bad_reads + dut.u_channel3.bad_reads != 0) begin
            $display("FAIL: ring reads or releases outside the banks in use");
            failures++;
        end
        for (int c = 0; c < 4; c++) begin
            if (banks_held(c) != 0) begin
                $display("FAIL: channel %0d still holds %0d banks", c, banks_held(c));
                failures++;
            end
        end
        $display("%0d records, %0d headers, %0d window words checked", records_seen, seq, windows_seen);
        $display("%0d window and %0d record words through the SRAMs, %0d channel shots without a bank",
                 window_sram_writes, record_sram_writes, dropped_banks);
        if (window_sram_writes == 0 || record_sram_writes == 0 || dropped_banks == 0) begin
            $display("FAIL: the stall did not reach the buffers or the bank limit");
            failures++;
        end
        if (failures == 0) begin
            $display("PASS tb_stream");
        end else begin
            $display("FAIL tb_stream: %0d failures", failures);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #20000000;
        $display("FAIL tb_stream: watchdog");
        $finish;
    end

endmodule
