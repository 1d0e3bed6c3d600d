// Command decoder unit test

module tb_command_decoder;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [31:0] cmd_data = 32'd0;
    logic        cmd_valid = 1'b0;
    logic        cmd_ready;
    logic        adc_shot = 1'b0;
    logic [3:0]  cfg_valid;
    logic [1:0]  cfg_kind;
    logic [6:0]  cfg_addr;
    logic [29:0] cfg_data;
    logic [3:0]  cfg_swap;
    logic [1:0]  cmd_errors;

    int          edge_index = 0;
    int          failures = 0;
    logic [31:0] words [$];
    int          accept_edges [$];
    logic [42:0] ops [$];
    int          op_edges [$];
    logic [42:0] expected [$];
    int          error_total = 0;
    int          shot_edge = -100;
    logic [3:0]  expected_swap = 4'b0000;
    logic        table_word_pending;

    command_decoder dut (
        .clk        (clk),
        .rst_n      (rst_n),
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

    always #5 clk = !clk;

    assign table_word_pending = cmd_valid && !cmd_data[31] && dut.table_packet_q;

    // Count edges, record transfers, operations and errors
    always @(posedge clk) begin
        edge_index <= edge_index + 1;
        if (cmd_valid && cmd_ready) begin
            accept_edges.push_back(edge_index);
            if (table_word_pending && (edge_index - shot_edge) >= 1 && (edge_index - shot_edge) <= 32) begin
                $display("FAIL: table word accepted %0d edges after a shot start", edge_index - shot_edge);
                failures++;
            end
            void'(words.pop_front());
        end
        if (cfg_valid != 4'b0000) begin
            ops.push_back({cfg_valid, cfg_kind, cfg_addr, cfg_data});
            op_edges.push_back(edge_index);
            if (cfg_kind == 2'd2 && cfg_swap != expected_swap) begin
                $display("FAIL: commit swap bits %b, expected %b", cfg_swap, expected_swap);
                failures++;
            end
        end
        error_total <= error_total + int'(cmd_errors);
        if (adc_shot) begin
            shot_edge <= edge_index;
        end
    end

    // Offer the queued words, one a cycle
    always @(negedge clk) begin
        cmd_valid <= (words.size() != 0);
        cmd_data <= (words.size() != 0) ? words[0] : 32'd0;
    end

    function automatic logic [42:0] op(input logic [3:0] mask, input logic [1:0] kind, input logic [6:0] addr,
                                       input logic [29:0] data);
        return {mask, kind, addr, data};
    endfunction

    task automatic wait_idle();
        while (words.size() != 0) begin
            @(posedge clk);
        end
        repeat (6) @(posedge clk);
    endtask

    task automatic check_ops(input string name);
        if (ops.size() != expected.size()) begin
            $display("FAIL: %s: %0d operations, expected %0d", name, ops.size(), expected.size());
            failures++;
        end else begin
            for (int i = 0; i < ops.size(); i++) begin
                if (ops[i] !== expected[i]) begin
                    $display("FAIL: %s: operation %0d is %h, expected %h", name, i, ops[i], expected[i]);
                    failures++;
                end
            end
        end
        ops.delete();
        op_edges.delete();
        expected.delete();
        accept_edges.delete();
        $display("checked %s", name);
    endtask

    initial begin
        $display("command decoder test");
        repeat (3) @(posedge clk);
        if (cmd_ready !== 1'b0) begin
            $display("FAIL: cmd_ready high in reset");
            failures++;
        end
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        #1;
        if (cmd_ready !== 1'b1) begin
            $display("FAIL: cmd_ready not high after the first edge out of reset");
            failures++;
        end

        // Register packet to channel 2; the commit is on the bus after the edge that follows acceptance
        words.push_back(32'hA200_0003);
        words.push_back(32'h1000_0030);
        words.push_back(32'h1100_1234);
        words.push_back(32'h7F00_0055);
        wait_idle();
        expected.push_back(op(4'b1111, 2'd3, 7'h00, 30'd0));
        expected.push_back(op(4'b0100, 2'd0, 7'h10, 30'h30));
        expected.push_back(op(4'b0100, 2'd0, 7'h11, 30'h1234));
        expected.push_back(op(4'b1111, 2'd2, 7'h00, 30'd0));
        if (op_edges.size() != 4 || accept_edges.size() != 4 || op_edges[3] != accept_edges[3] + 2) begin
            $display("FAIL: commit not on the bus right after the edge that follows acceptance");
            failures++;
        end
        check_ops("register packet");

        // Shot number packet writes register 0x7F and commits
        words.push_back(32'h9000_002A);
        words.push_back(32'hA400_0001);
        words.push_back(32'h0000_0007);
        wait_idle();
        expected.push_back(op(4'b1111, 2'd0, 7'h7F, 30'h2A));
        expected.push_back(op(4'b1111, 2'd2, 7'h00, 30'd0));
        expected.push_back(op(4'b1111, 2'd3, 7'h00, 30'd0));
        expected.push_back(op(4'b1111, 2'd0, 7'h00, 30'h7));
        expected.push_back(op(4'b1111, 2'd2, 7'h00, 30'd0));
        if (accept_edges.size() == 3 && accept_edges[1] - accept_edges[0] != 2) begin
            $display("FAIL: no bubble after the shot number word");
            failures++;
        end
        check_ops("shot number packet");

        // Faulty words: each is dropped and counted
        error_total = 0;
        words.push_back(32'h0000_0001);
        words.push_back(32'hC000_0000);
        words.push_back(32'hA500_0001);
        words.push_back(32'hA000_0000);
        words.push_back(32'hB500_0000);
        words.push_back(32'hA100_0002);
        words.push_back(32'h0300_0010);
        words.push_back(32'hA000_0001);
        words.push_back(32'h0000_0003);
        wait_idle();
        expected.push_back(op(4'b1111, 2'd3, 7'h00, 30'd0));
        expected.push_back(op(4'b0010, 2'd0, 7'h03, 30'h10));
        expected.push_back(op(4'b1111, 2'd3, 7'h00, 30'd0));
        expected.push_back(op(4'b0001, 2'd0, 7'h00, 30'h3));
        expected.push_back(op(4'b1111, 2'd2, 7'h00, 30'd0));
        if (error_total != 6) begin
            $display("FAIL: %0d command errors, expected 6", error_total);
            failures++;
        end
        check_ops("faulty words");

        // Walk table to channel 1: every second cycle, none within 32 cycles of a shot start
        expected_swap = 4'b0010;
        words.push_back(32'hB100_0000);
        for (int i = 0; i < 128; i++) begin
            words.push_back(32'(i * 3 + 1));
        end
        repeat (40) @(posedge clk);
        @(negedge clk);
        adc_shot = 1'b1;
        @(negedge clk);
        adc_shot = 1'b0;
        wait_idle();
        expected.push_back(op(4'b1111, 2'd3, 7'h00, 30'd0));
        for (int i = 0; i < 128; i++) begin
            expected.push_back(op(4'b0010, 2'd1, 7'(i), 30'(i * 3 + 1)));
        end
        expected.push_back(op(4'b1111, 2'd2, 7'h00, 30'd0));
        for (int i = 2; i < accept_edges.size(); i++) begin
            if (accept_edges[i] - accept_edges[i-1] < 2) begin
                $display("FAIL: table words accepted at edges %0d and %0d", accept_edges[i-1], accept_edges[i]);
                failures++;
            end
        end
        for (int i = 1; i < accept_edges.size(); i++) begin
            if (accept_edges[i] > shot_edge + 32 && accept_edges[i-1] <= shot_edge) begin
                if (accept_edges[i] != shot_edge + 33) begin
                    $display("FAIL: table words resume at %0d edges after the shot start", accept_edges[i] - shot_edge);
                    failures++;
                end
            end
        end
        check_ops("walk table packet");
        expected_swap = 4'b0000;

        if (failures == 0) begin
            $display("PASS tb_command_decoder");
        end else begin
            $display("FAIL tb_command_decoder: %0d failures", failures);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #1000000;
        $display("FAIL tb_command_decoder: watchdog");
        $finish;
    end

endmodule
