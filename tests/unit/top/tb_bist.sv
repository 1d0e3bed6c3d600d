// Memory BIST test: controller, top collars and channel doubles

module tb_bist;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [31:0] cmd_data = 32'd0;
    logic        cmd_valid = 1'b0;
    logic        cmd_ready;
    logic [63:0] echo_data;
    logic        echo_valid;
    logic        echo_last;
    logic [27:0] scan_out;
    logic        bist_start = 1'b0;
    logic        bist_done;
    logic [9:0]  bist_fail;

    echo_engine dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .adc_data   (80'd0),
        .adc_shot   (1'b0),
        .cmd_data   (cmd_data),
        .cmd_valid  (cmd_valid),
        .cmd_ready  (cmd_ready),
        .echo_data  (echo_data),
        .echo_valid (echo_valid),
        .echo_last  (echo_last),
        .echo_ready (1'b1),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (28'd0),
        .scan_out   (scan_out),
        .bist_start (bist_start),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail)
    );

    always #5 clk = !clk;

    int   edge_index = 0;
    int   failures = 0;
    int   start_edge = -1;
    int   done_edge = -1;
    logic running = 1'b0;
    int   record_ops = 0;
    int   ring_b_ops = 0;

    // Watch the run: no stream activity, and count the SRAM operations
    always @(posedge clk) begin
        edge_index <= edge_index + 1;
        if (bist_start && start_edge < 0) begin
            start_edge <= edge_index;
            running <= 1'b1;
        end
        if (running && edge_index > start_edge + 1 && (cmd_ready || echo_valid)) begin
            $display("FAIL: cmd_ready or echo_valid high during the run, edge %0d", edge_index - start_edge);
            failures++;
        end
        if (running && edge_index > start_edge + 4 && !bist_done && !(dut.u_channel0.hold_q && dut.u_channel3.hold_q)) begin
            $display("FAIL: partition not held during the run, edge %0d", edge_index - start_edge);
            failures++;
        end
        if (running && bist_done) begin
            done_edge <= edge_index;
            running <= 1'b0;
        end
        if (dut.u_output_framer.u_record_buffer.u_sram.bist_men_q) record_ops++;
        if (dut.u_channel2.c_men_q && dut.u_channel2.c_port_b_q) ring_b_ops++;
    end

    task automatic run_bist(input logic [9:0] expected, input logic inject);
        start_edge = -1;
        done_edge = -1;
        record_ops = 0;
        ring_b_ops = 0;
        @(negedge clk);
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
        if (inject) begin
            // Flip stored ones while the third element still has to read them
            repeat (900) @(posedge clk);
            dut.u_output_framer.u_record_buffer.u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[200] ^= 64'h10;
            dut.u_channel1.u_walk.i_SRAM_1P_behavioral_bm_bist.memory[201] ^= 32'h1;
            dut.u_output_framer.u_window_buffer.u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[230] ^= 64'h1;
            repeat (2560) @(posedge clk);
            dut.u_channel2.u_ring.i_SRAM_2P_behavioral_bm_bist.mem_arr[220] ^= 32'h8000;
        end
        // A start during the run is ignored
        repeat (1000) @(posedge clk);
        @(negedge clk);
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
        while (!bist_done) @(posedge clk);
        repeat (2) @(posedge clk);
        $display("bist run: done %0d edges after the start edge, fails %b, %0d record buffer and %0d ring B operations",
                 done_edge - start_edge, bist_fail, record_ops, ring_b_ops);
        if (bist_fail !== expected) begin
            $display("FAIL: bist_fail %b, expected %b", bist_fail, expected);
            failures++;
        end
        if (done_edge - start_edge >= 5200) begin
            $display("FAIL: run of %0d cycles", done_edge - start_edge);
            failures++;
        end
        if (record_ops != 2560 || ring_b_ops != 2560) begin
            $display("FAIL: March C- needs 2560 operations a port");
            failures++;
        end
    endtask

    initial begin
        $display("memory BIST test");
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (20) @(posedge clk);
        if (bist_done !== 1'b0 || bist_fail !== 10'd0) begin
            $display("FAIL: BIST outputs not clear after reset");
            failures++;
        end

        // Good memories, then memories with faults
        run_bist(10'b0000000000, 1'b0);
        run_bist(10'b1101000010, 1'b1);
        run_bist(10'b0000000000, 1'b0);

        // The functional logic runs again after the run
        repeat (4) @(posedge clk);
        #1;
        if (cmd_ready !== 1'b1) begin
            $display("FAIL: cmd_ready low after the run");
            failures++;
        end
        if (dut.u_channel0.hold_q !== 1'b0 || dut.u_channel3.hold_q !== 1'b0) begin
            $display("FAIL: partition still held");
            failures++;
        end
        if (bist_done !== 1'b1) begin
            $display("FAIL: bist_done fell before the next start");
            failures++;
        end

        if (failures == 0) begin
            $display("PASS tb_bist");
        end else begin
            $display("FAIL tb_bist: %0d failures", failures);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #1000000;
        $display("FAIL tb_bist: watchdog");
        $finish;
    end

endmodule
