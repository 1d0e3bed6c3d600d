// Channel partition test double for the top-level unit tests

module echo_channel (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [5:0]  scan_in,
    output logic [5:0]  scan_out,
    input  logic [19:0] adc_data,
    input  logic        adc_shot,
    input  logic        cfg_valid,
    input  logic [1:0]  cfg_kind,
    input  logic [6:0]  cfg_addr,
    input  logic [29:0] cfg_data,
    output logic        rec_valid,
    output logic [79:0] rec_data,
    input  logic        rec_ready,
    input  logic        win_read,
    input  logic [7:0]  win_addr,
    input  logic        win_release,
    output logic [31:0] win_data,
    input  logic        bist_en,
    input  logic        bist_port_b,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_check,
    input  logic        bist_hold,
    output logic [2:0]  bist_fail
);

    int           edge_index = 0;
    logic         hold_q;
    logic         func_rst_n;

    // Script and logs, used by the testbench
    logic [79:0]  send_queue [$];
    int           launch_edges [$];
    logic [39:0]  ring_writes [$];
    logic [1:0]   banks_in_use [$];
    logic [1:0]   released [$];
    logic [40:0]  cfg_log [$];
    int           cfg_edges [$];
    int           first_sample_edge = -1;
    int           summary_launch_edge = -1;
    int           bad_reads = 0;
    int           words_in_hold = 0;

    assign scan_out = 6'd0;

    always @(posedge clk) begin
        edge_index <= edge_index + 1;
    end

    // Functional reset with the registered BIST hold
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_q <= 1'b0;
        end else begin
            hold_q <= bist_hold;
        end
    end

    assign func_rst_n = test_mode ? rst_n : (rst_n && !hold_q);

    // Sample input register: note the first edge that takes a word
    logic        shot_q;
    logic [19:0] sample_q;
    always_ff @(posedge clk or negedge func_rst_n) begin
        if (!func_rst_n) begin
            shot_q <= 1'b0;
            sample_q <= 20'd0;
        end else begin
            shot_q <= adc_shot;
            sample_q <= adc_data;
            if (first_sample_edge < 0) begin
                first_sample_edge <= edge_index;
            end
        end
    end

    // Configuration pins
    logic        cfg_valid_q;
    logic [1:0]  cfg_kind_q;
    logic [6:0]  cfg_addr_q;
    logic [29:0] cfg_data_q;
    always_ff @(posedge clk or negedge func_rst_n) begin
        if (!func_rst_n) begin
            cfg_valid_q <= 1'b0;
        end else begin
            cfg_valid_q <= cfg_valid;
            cfg_kind_q <= cfg_kind;
            cfg_addr_q <= cfg_addr;
            cfg_data_q <= cfg_data;
            if (cfg_valid) begin
                cfg_log.push_back({2'b00, cfg_kind, cfg_addr, cfg_data});
                cfg_edges.push_back(edge_index);
            end
        end
    end

    // Records: one word in a cycle whose registered copy of rec_ready is high
    logic ready_copy_q;
    always_ff @(posedge clk or negedge func_rst_n) begin
        if (!func_rst_n) begin
            ready_copy_q <= 1'b0;
            rec_valid <= 1'b0;
            rec_data <= 80'd0;
        end else begin
            ready_copy_q <= rec_ready;
            rec_valid <= 1'b0;
            if (ready_copy_q && (send_queue.size() != 0)) begin
                rec_valid <= 1'b1;
                if (send_queue[0][79]) begin
                    summary_launch_edge <= edge_index;
                end
                rec_data <= send_queue.pop_front();
                launch_edges.push_back(edge_index);
            end
            if (!ready_copy_q && (send_queue.size() != 0)) begin
                words_in_hold <= words_in_hold + 1;
            end
        end
    end

    // Window ring: port A written from the script, port B read by the top
    logic        a_men_q;
    logic [7:0]  a_addr_q;
    logic [31:0] a_din_q;
    logic        b_read_q;
    logic [7:0]  b_addr_q;
    logic [31:0] ring_a_dout;
    logic [31:0] ring_b_dout;
    logic [31:0] ring_a_dout_q;
    logic        release_q;

    always_ff @(posedge clk or negedge func_rst_n) begin
        if (!func_rst_n) begin
            a_men_q <= 1'b0;
            b_read_q <= 1'b0;
            release_q <= 1'b0;
        end else begin
            a_men_q <= 1'b0;
            if (ring_writes.size() != 0) begin
                a_men_q <= 1'b1;
                {a_addr_q, a_din_q} <= ring_writes.pop_front();
            end
            b_read_q <= win_read;
            b_addr_q <= win_addr;
            release_q <= win_release;
            if (win_read) begin
                if (banks_in_use.size() == 0 || !(win_addr[7:6] inside {banks_in_use})) begin
                    bad_reads <= bad_reads + 1;
                end
            end
            if (release_q) begin
                if (banks_in_use.size() == 0) begin
                    bad_reads <= bad_reads + 1;
                end else begin
                    released.push_back(banks_in_use.pop_front());
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        win_data <= ring_b_dout;
        ring_a_dout_q <= ring_a_dout;
    end

    // Collar: third command stage and compare two edges after the SRAM edge
    logic       c_en_q;
    logic       c_port_b_q;
    logic       c_men_q;
    logic       c_wen_q;
    logic       c_ren_q;
    logic [7:0] c_addr_q;
    logic       c_data_q;
    logic       c_check_q;
    logic [1:0] check_delay_q;
    logic [1:0] port_b_delay_q;
    logic [1:0] data_delay_q;
    logic [31:0] walk_dout;
    logic [31:0] walk_dout_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c_en_q <= 1'b0;
            c_port_b_q <= 1'b0;
            c_men_q <= 1'b0;
            c_wen_q <= 1'b0;
            c_ren_q <= 1'b0;
            c_addr_q <= 8'd0;
            c_data_q <= 1'b0;
            c_check_q <= 1'b0;
            check_delay_q <= 2'b00;
            port_b_delay_q <= 2'b00;
            data_delay_q <= 2'b00;
            bist_fail <= 3'b000;
        end else begin
            c_en_q <= bist_en;
            c_port_b_q <= bist_port_b;
            c_men_q <= bist_men;
            c_wen_q <= bist_wen;
            c_ren_q <= bist_ren;
            c_addr_q <= bist_addr;
            c_data_q <= bist_data;
            c_check_q <= bist_check && bist_en;
            check_delay_q <= {check_delay_q[0], c_check_q};
            port_b_delay_q <= {port_b_delay_q[0], c_port_b_q};
            data_delay_q <= {data_delay_q[0], c_data_q};
            if (bist_en && !c_en_q) begin
                bist_fail <= 3'b000;
            end else if (check_delay_q[1]) begin
                if (!port_b_delay_q[1] && walk_dout_q != {32{data_delay_q[1]}}) bist_fail[0] <= 1'b1;
                if (!port_b_delay_q[1] && ring_a_dout_q != {32{data_delay_q[1]}}) bist_fail[1] <= 1'b1;
                if (port_b_delay_q[1] && win_data != {32{data_delay_q[1]}}) bist_fail[2] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        walk_dout_q <= walk_dout;
    end

    RM_IHPSG13_1P_256x32_c2_bm_bist u_walk (
        .A_CLK (clk), .A_MEN (1'b0), .A_WEN (1'b0), .A_REN (1'b0), .A_ADDR (8'd0), .A_DIN (32'd0),
        .A_DLY (1'b1), .A_DOUT (walk_dout), .A_BM ({32{1'b1}}),
        .A_BIST_CLK (clk), .A_BIST_EN (c_en_q), .A_BIST_MEN (c_men_q && !c_port_b_q),
        .A_BIST_WEN (c_wen_q && !c_port_b_q), .A_BIST_REN (c_ren_q && !c_port_b_q), .A_BIST_ADDR (c_addr_q),
        .A_BIST_DIN ({32{c_data_q}}), .A_BIST_BM ({32{1'b1}})
    );

    RM_IHPSG13_2P_256x32_c2_bm_bist u_ring (
        .A_CLK (clk), .A_MEN (a_men_q), .A_WEN (a_men_q), .A_REN (1'b0), .A_ADDR (a_addr_q), .A_DIN (a_din_q),
        .A_DLY (1'b1), .A_DOUT (ring_a_dout), .A_BM ({32{1'b1}}),
        .A_BIST_CLK (clk), .A_BIST_EN (c_en_q), .A_BIST_MEN (c_men_q && !c_port_b_q),
        .A_BIST_WEN (c_wen_q && !c_port_b_q), .A_BIST_REN (c_ren_q && !c_port_b_q), .A_BIST_ADDR (c_addr_q),
        .A_BIST_DIN ({32{c_data_q}}), .A_BIST_BM ({32{1'b1}}),
        .B_CLK (clk), .B_MEN (b_read_q), .B_WEN (1'b0), .B_REN (b_read_q), .B_ADDR (b_addr_q), .B_DIN (32'd0),
        .B_DLY (1'b1), .B_DOUT (ring_b_dout), .B_BM ({32{1'b1}}),
        .B_BIST_CLK (clk), .B_BIST_EN (c_en_q), .B_BIST_MEN (c_men_q && c_port_b_q),
        .B_BIST_WEN (c_wen_q && c_port_b_q), .B_BIST_REN (c_ren_q && c_port_b_q), .B_BIST_ADDR (c_addr_q),
        .B_BIST_DIN ({32{c_data_q}}), .B_BIST_BM ({32{1'b1}})
    );

endmodule
