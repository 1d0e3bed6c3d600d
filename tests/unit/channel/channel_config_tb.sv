// Channel configuration unit test

`timescale 1ns/1ps

module channel_config_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        cfg_valid = 1'b0;
  logic [1:0]  cfg_kind = '0;
  logic [6:0]  cfg_addr = '0;
  logic [29:0] cfg_data = '0;
  logic        in_start = 1'b0;
  logic [3:0]  ambient_shift;
  logic [3:0]  undershoot_shift;
  logic [9:0]  undershoot_level;
  logic [7:0]  holdoff;
  logic [31:0] coeff;
  logic [7:0]  cfar_scale;
  logic [15:0] cfar_offset;
  logic [3:0]  peak_shift;
  logic        window_enable;
  logic        table_swap;
  logic [7:0]  shot_number;
  logic        table_write;
  logic [6:0]  table_index;
  logic [29:0] table_data;

  channel_config #(.TAPS(8)) dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  int table_writes = 0;

  // Present one bus word to be taken at the next edge
  task automatic word(input logic [1:0] kind, input logic [6:0] addr, input logic [29:0] data);
    cfg_valid = 1'b1;
    cfg_kind  = kind;
    cfg_addr  = addr;
    cfg_data  = data;
    @(posedge clk);
    #1;
    cfg_valid = 1'b0;
  endtask

  task automatic write(input logic [6:0] addr, input logic [23:0] value);
    word(2'd0, addr, {6'd0, value});
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  // Mark a shot: in_start is taken at the next edge, which loads the working set
  task automatic shot();
    in_start = 1'b1;
    @(posedge clk);
    #1;
    in_start = 1'b0;
  endtask

  task automatic expect_set(input string what, input logic [3:0] ambient, input logic [3:0] undershoot,
                            input logic [9:0] level, input logic [7:0] hold, input logic [31:0] taps,
                            input logic [7:0] scale, input logic [15:0] offset, input logic [3:0] peak,
                            input logic window, input logic swap, input logic [7:0] number);
    if ({ambient_shift, undershoot_shift, undershoot_level, holdoff, coeff, cfar_scale, cfar_offset, peak_shift,
         window_enable, table_swap, shot_number}
        !== {ambient, undershoot, level, hold, taps, scale, offset, peak, window, swap, number}) begin
      $display("FAIL %s: got %h %h %h %h %h %h %h %h %b %b %0d", what, ambient_shift, undershoot_shift,
               undershoot_level, holdoff, coeff, cfar_scale, cfar_offset, peak_shift, window_enable, table_swap,
               shot_number);
      $display("     expected %h %h %h %h %h %h %h %h %b %b %0d", ambient, undershoot, level, hold, taps, scale,
               offset, peak, window, swap, number);
      errors++;
    end else begin
      $display("channel_config_tb: %s ok", what);
    end
  endtask

  always @(posedge clk) begin
    if (table_write) begin
      table_writes++;
      if (table_index != 7'(table_writes + 9) || table_data != 30'(table_writes * 1000)) begin
        $display("FAIL table write %0d: index %0d data %0d", table_writes, table_index, table_data);
        errors++;
      end
    end
  end

  initial begin
    logic [7:0] inject;
    inject = $test$plusargs("inject") ? 8'd1 : 8'd0;
    #2 rst_n = 1'b0;
    idle(3);
    rst_n = 1'b1;
    idle(2);
    expect_set("reset values", 6, 4, 0, 16, 32'h20181008, 48, 256, 4, 1, 0, 8'hFF + inject);

    // First shot is number 0 and keeps the reset values
    shot();
    expect_set("first shot", 6, 4, 0, 16, 32'h20181008, 48, 256, 4, 1, 0, 0);

    // A commit taken one edge before the load is included; shifts are clamped
    write(7'h00, 24'd0);
    write(7'h01, 24'd12);
    write(7'h02, 24'h3FF);
    write(7'h03, 24'd5);
    write(7'h04, 24'hFF);
    write(7'h07, 24'h80);
    write(7'h10, 24'd60);
    write(7'h11, 24'hFF80);
    write(7'h12, 24'd9);
    write(7'h13, 24'd0);
    write(7'h20, 24'd77);
    cfg_valid = 1'b1;
    cfg_kind  = 2'd2;
    cfg_data  = 30'd0;
    in_start  = 1'b0;
    @(posedge clk);
    #1;
    cfg_valid = 1'b0;
    shot();
    expect_set("commit one edge ahead", 1, 8, 10'h3FF, 5, 32'h801810FF, 60, 16'hFF80, 9, 0, 0, 1);

    // A commit taken at the loading edge waits for the next shot
    write(7'h03, 24'd7);
    cfg_valid = 1'b1;
    cfg_kind  = 2'd2;
    cfg_data  = 30'd0;
    in_start  = 1'b1;
    @(posedge clk);
    #1;
    cfg_valid = 1'b0;
    in_start  = 1'b0;
    expect_set("commit at the loading edge", 1, 8, 10'h3FF, 5, 32'h801810FF, 60, 16'hFF80, 9, 0, 0, 2);
    idle(5);
    shot();
    expect_set("commit at the next shot", 1, 8, 10'h3FF, 7, 32'h801810FF, 60, 16'hFF80, 9, 0, 0, 3);

    // A suspended commit takes effect with the next one; its swap stays armed
    write(7'h12, 24'd2);
    word(2'd2, 7'd0, 30'd1);
    word(2'd3, 7'd0, 30'd0);
    idle(2);
    shot();
    expect_set("suspended commit", 1, 8, 10'h3FF, 7, 32'h801810FF, 60, 16'hFF80, 9, 0, 0, 4);
    write(7'h13, 24'd1);
    write(7'h7F, 24'd100);
    word(2'd2, 7'd0, 30'd0);
    idle(3);
    shot();
    expect_set("suspended commit with the next", 1, 8, 10'h3FF, 7, 32'h801810FF, 60, 16'hFF80, 2, 1, 1, 100);
    idle(3);
    shot();
    expect_set("swap for one shot only", 1, 8, 10'h3FF, 7, 32'h801810FF, 60, 16'hFF80, 2, 1, 0, 101);

    // Table words pass to the walk table one edge after the bus register
    for (int i = 1; i <= 5; i++) begin
      word(2'd1, 7'(i + 9), 30'(i * 1000));
      idle(1);
    end
    idle(3);
    if (table_writes != 5) begin
      $display("FAIL %0d table writes", table_writes);
      errors++;
    end

    // Reset in mid-operation restores every register
    write(7'h00, 24'd3);
    #2 rst_n = 1'b0;
    idle(2);
    rst_n = 1'b1;
    idle(1);
    word(2'd2, 7'd0, 30'd0);
    shot();
    expect_set("after reset", 6, 4, 0, 16, 32'h20181008, 48, 256, 4, 1, 0, 0);

    if (errors == 0) begin
      $display("PASS channel_config_tb");
    end else begin
      $display("FAIL channel_config_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
