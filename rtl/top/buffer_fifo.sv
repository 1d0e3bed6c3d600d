// Output buffer FIFO

module buffer_fifo #(
    parameter int SKID = 2,
    parameter bit SPILL_FIRST = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        control_rst_n,

    // Write side
    input  logic        push_valid,
    input  logic [63:0] push_data,
    output logic [3:0]  skid_free,
    output logic        absorbed,

    // Read side
    input  logic        pop,
    output logic        head_valid,
    output logic [63:0] head_data,
    output logic [9:0]  count,

    // Memory BIST
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_check,
    output logic        bist_fail
);

    localparam int PREFETCH = 4;
    localparam int SKID_BITS = (SKID > 1) ? $clog2(SKID) : 1;

    logic [63:0]          skid_q [SKID];
    logic [SKID_BITS-1:0] skid_read_q;
    logic [SKID_BITS-1:0] skid_write_q;
    logic [3:0]           skid_count_q;

    logic [63:0]          prefetch_q [PREFETCH];
    logic [1:0]           prefetch_read_q;
    logic [1:0]           prefetch_write_q;
    logic [2:0]           prefetch_count_q;

    logic [7:0]           sram_write_addr_q;
    logic [7:0]           sram_read_addr_q;
    logic [8:0]           sram_count_q;
    logic [2:0]           read_pipe_q;
    logic                 sram_idle_q;
    logic [8:0]           sram_count_d;
    logic [2:0]           read_pipe_d;
    logic [9:0]           count_q;

    logic [63:0]          skid_head;
    logic [63:0]          read_data;
    logic [2:0]           prefetch_level;
    logic [2:0]           reads_in_flight;
    logic                 sram_idle;
    logic                 skid_valid;
    logic                 read_want;
    logic                 write_want;
    logic                 read_issue;
    logic                 skid_direct;
    logic                 push_direct;
    logic                 skid_write;
    logic                 push_skid;
    logic                 skid_leave;
    logic                 prefetch_load;
    logic [63:0]          prefetch_data;
    logic                 pop_taken;

    // Decide this cycle's moves
    assign skid_valid = (skid_count_q != 4'd0);
    assign skid_head = skid_q[skid_read_q];
    assign pop_taken = pop && head_valid;
    assign prefetch_level = prefetch_count_q - {2'b00, pop_taken};
    assign reads_in_flight = {2'b00, read_pipe_q[0]} + {2'b00, read_pipe_q[1]} + {2'b00, read_pipe_q[2]};
    assign sram_idle = sram_idle_q;

    // Give the single port to reads, spilling a full skid in the free cycles, or with
    // SPILL_FIRST to every skid word that cannot go straight on, so that the writer is
    // never held while the SRAM has room and the reads take the cycles left over
    assign read_want = (sram_count_q != 9'd0) && ((prefetch_level + reads_in_flight) < 3'(PREFETCH));
    assign write_want = (SPILL_FIRST || (skid_count_q == 4'(SKID))) && skid_valid && !skid_direct
                        && (sram_count_q != 9'd256);
    assign read_issue = SPILL_FIRST ? (read_want && !write_want) : read_want;
    // Direct moves look at the prefetch count before this cycle's pop, to keep the
    // read side out of the write side's timing
    assign skid_direct = skid_valid && sram_idle && (prefetch_count_q < 3'(PREFETCH));
    assign push_direct = push_valid && !skid_valid && sram_idle && (prefetch_count_q < 3'(PREFETCH));

    // Spill to the SRAM only from a full skid, so that a short stop of the stream
    // never sends words on a write and read round trip through the single port
    assign skid_write = write_want && !read_issue;
    assign push_skid = push_valid && !push_direct;
    assign skid_leave = skid_direct || skid_write;
    assign absorbed = skid_leave || push_direct;

    // Fill the prefetch queue from the read data, the skid or the input
    assign prefetch_load = read_pipe_q[2] || skid_direct || push_direct;
    always_comb begin
        if (read_pipe_q[2]) begin
            prefetch_data = read_data;
        end else if (skid_valid) begin
            prefetch_data = skid_head;
        end else begin
            prefetch_data = push_data;
        end
    end

    // Skid queue
    always_ff @(posedge clk) begin
        if (push_skid) begin
            skid_q[skid_write_q] <= push_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_read_q <= '0;
            skid_write_q <= '0;
            skid_count_q <= 4'd0;
        end else begin
            if (push_skid) begin
                skid_write_q <= (skid_write_q == SKID_BITS'(SKID - 1)) ? '0 : skid_write_q + 1'b1;
            end
            if (skid_leave) begin
                skid_read_q <= (skid_read_q == SKID_BITS'(SKID - 1)) ? '0 : skid_read_q + 1'b1;
            end
            skid_count_q <= skid_count_q + {3'b000, push_skid} - {3'b000, skid_leave};
        end
    end

    assign skid_free = 4'(SKID) - skid_count_q;

    // Prefetch queue
    always_ff @(posedge clk) begin
        if (prefetch_load) begin
            prefetch_q[prefetch_write_q] <= prefetch_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefetch_read_q <= 2'd0;
            prefetch_write_q <= 2'd0;
            prefetch_count_q <= 3'd0;
        end else begin
            if (prefetch_load) begin
                prefetch_write_q <= prefetch_write_q + 2'd1;
            end
            if (pop_taken) begin
                prefetch_read_q <= prefetch_read_q + 2'd1;
            end
            prefetch_count_q <= prefetch_count_q + {2'b00, prefetch_load} - {2'b00, pop_taken};
        end
    end

    assign head_valid = (prefetch_count_q != 3'd0);
    assign head_data = prefetch_q[prefetch_read_q];

    // SRAM pointers and reads in flight
    assign sram_count_d = sram_count_q + {8'd0, skid_write} - {8'd0, read_issue};
    assign read_pipe_d = {read_pipe_q[1:0], read_issue};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_write_addr_q <= 8'd0;
            sram_read_addr_q <= 8'd0;
            sram_count_q <= 9'd0;
            read_pipe_q <= 3'b000;
            sram_idle_q <= 1'b1;
        end else begin
            if (skid_write) begin
                sram_write_addr_q <= sram_write_addr_q + 8'd1;
            end
            if (read_issue) begin
                sram_read_addr_q <= sram_read_addr_q + 8'd1;
            end
            sram_count_q <= sram_count_d;
            read_pipe_q <= read_pipe_d;
            sram_idle_q <= (sram_count_d == 9'd0) && (read_pipe_d == 3'b000);
        end
    end

    // Count every word held
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= 10'd0;
        end else begin
            count_q <= count_q + {9'd0, push_valid} - {9'd0, pop_taken};
        end
    end

    assign count = count_q;

    buffer_sram u_sram (
        .clk           (clk),
        .rst_n         (rst_n),
        .control_rst_n (control_rst_n),
        .men           (read_issue || skid_write),
        .wen           (skid_write),
        .ren           (read_issue),
        .addr          (read_issue ? sram_read_addr_q : sram_write_addr_q),
        .din           (skid_head),
        .read_data     (read_data),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_check    (bist_check),
        .bist_fail     (bist_fail)
    );

endmodule
