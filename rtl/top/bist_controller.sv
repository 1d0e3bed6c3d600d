// Memory BIST controller

module bist_controller #(
    parameter int DRAIN = 10
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       bist_start,

    // Commands, first register stage
    output logic       bist_en,
    output logic       bist_port_b,
    output logic       bist_men,
    output logic       bist_wen,
    output logic       bist_ren,
    output logic [7:0] bist_addr,
    output logic       bist_data,
    output logic       bist_check,
    output logic       bist_hold,

    // Sticky fails of every SRAM, and the result
    input  logic [9:0] fail_flags,
    output logic       bist_done,
    output logic [9:0] bist_fail
);

    logic       running_q;
    logic       draining_q;
    logic       port_b_q;
    logic [2:0] element_q;
    logic       second_op_q;
    logic [7:0] addr_q;
    logic [3:0] drain_q;

    logic       descending;
    logic       two_ops;
    logic       read_op;
    logic       op_data;
    logic       last_addr;
    logic       last_op;

    // March C-: w0; r0 w1; r1 w0; down r0 w1; down r1 w0; r0
    always_comb begin
        descending = (element_q == 3'd3) || (element_q == 3'd4);
        two_ops = (element_q != 3'd0) && (element_q != 3'd5);
        read_op = (element_q != 3'd0) && !second_op_q;
        case (element_q)
            3'd0: op_data = 1'b0;
            3'd1: op_data = second_op_q;
            3'd2: op_data = !second_op_q;
            3'd3: op_data = second_op_q;
            3'd4: op_data = !second_op_q;
            default: op_data = 1'b0;
        endcase
        last_addr = descending ? (addr_q == 8'd0) : (addr_q == 8'd255);
        last_op = !two_ops || second_op_q;
    end

    // Step through ports, elements, addresses and operations
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_q <= 1'b0;
            draining_q <= 1'b0;
            port_b_q <= 1'b0;
            element_q <= 3'd0;
            second_op_q <= 1'b0;
            addr_q <= 8'd0;
            drain_q <= 4'd0;
        end else if (!running_q) begin
            if (bist_start) begin
                running_q <= 1'b1;
                draining_q <= 1'b0;
                port_b_q <= 1'b0;
                element_q <= 3'd0;
                second_op_q <= 1'b0;
                // The start itself issues the write of address 0
                addr_q <= 8'd1;
            end
        end else if (draining_q) begin
            drain_q <= drain_q - 4'd1;
            if (drain_q == 4'd0) begin
                running_q <= 1'b0;
                draining_q <= 1'b0;
            end
        end else begin
            second_op_q <= two_ops && !second_op_q;
            if (last_op) begin
                if (!last_addr) begin
                    addr_q <= descending ? addr_q - 8'd1 : addr_q + 8'd1;
                end else if (element_q != 3'd5) begin
                    element_q <= element_q + 3'd1;
                    addr_q <= ((element_q == 3'd2) || (element_q == 3'd3)) ? 8'd255 : 8'd0;
                end else if (!port_b_q) begin
                    port_b_q <= 1'b1;
                    element_q <= 3'd0;
                    addr_q <= 8'd0;
                end else begin
                    draining_q <= 1'b1;
                    drain_q <= 4'(DRAIN - 1);
                end
            end
        end
    end

    // Command register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en <= 1'b0;
            bist_port_b <= 1'b0;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_addr <= 8'd0;
            bist_data <= 1'b0;
            bist_check <= 1'b0;
            bist_hold <= 1'b0;
        end else begin
            bist_en <= (running_q && !(draining_q && (drain_q == 4'd0))) || (!running_q && bist_start);
            bist_hold <= (running_q && !(draining_q && (drain_q == 4'd0))) || (!running_q && bist_start);
            if (!running_q) begin
                bist_port_b <= 1'b0;
                bist_men <= bist_start;
                bist_wen <= bist_start;
                bist_ren <= 1'b0;
                bist_addr <= 8'd0;
                bist_data <= 1'b0;
                bist_check <= 1'b0;
            end else begin
                bist_port_b <= port_b_q;
                bist_men <= !draining_q;
                bist_wen <= !draining_q && !read_op;
                bist_ren <= !draining_q && read_op;
                bist_addr <= addr_q;
                bist_data <= op_data;
                bist_check <= !draining_q && read_op;
            end
        end
    end

    // Latch the fails as the run ends
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_done <= 1'b0;
            bist_fail <= 10'd0;
        end else if (!running_q && bist_start) begin
            bist_done <= 1'b0;
            bist_fail <= 10'd0;
        end else if (draining_q && (drain_q == 4'd0)) begin
            bist_done <= 1'b1;
            bist_fail <= fail_flags;
        end
    end

endmodule
