// BIST collar unit test

`timescale 1ns/1ps

module bist_collar_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        bist_en = 1'b0;
  logic        bist_port_b = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_check = 1'b0;
  logic        bist_hold = 1'b0;
  logic        hold;
  logic        walk_en;
  logic        walk_men;
  logic        walk_wen;
  logic        walk_ren;
  logic [7:0]  walk_addr;
  logic        walk_din;
  logic [31:0] walk_dout;
  logic        ring_en;
  logic        ring_a_men;
  logic        ring_a_wen;
  logic        ring_a_ren;
  logic [7:0]  ring_a_addr;
  logic        ring_a_din;
  logic [31:0] ring_a_dout;
  logic        ring_b_men;
  logic        ring_b_wen;
  logic        ring_b_ren;
  logic [7:0]  ring_b_addr;
  logic        ring_b_din;
  logic [31:0] ring_b_dout;
  logic [2:0]  fail;

  bist_collar dut (.*);

  // The functional side is held in reset, as during a BIST run
  walk_table_sram u_walk (
    .clk (clk), .rst_n (1'b0), .men (1'b0), .wen (1'b0), .ren (1'b0), .addr (8'd0), .din (32'd0),
    .dout (walk_dout), .bist_en (walk_en), .bist_men (walk_men), .bist_wen (walk_wen), .bist_ren (walk_ren),
    .bist_addr (walk_addr), .bist_din (walk_din)
  );

  window_ring_sram u_ring (
    .clk (clk), .rst_n (1'b0), .write (1'b0), .write_addr (8'd0), .write_data (32'd0), .a_dout (ring_a_dout),
    .read (1'b0), .read_addr (8'd0), .b_dout (ring_b_dout), .bist_en (ring_en), .bist_a_men (ring_a_men),
    .bist_a_wen (ring_a_wen), .bist_a_ren (ring_a_ren), .bist_a_addr (ring_a_addr), .bist_a_din (ring_a_din),
    .bist_b_men (ring_b_men), .bist_b_wen (ring_b_wen), .bist_b_ren (ring_b_ren), .bist_b_addr (ring_b_addr),
    .bist_b_din (ring_b_din)
  );

  always #5 clk = ~clk;

  int errors = 0;

  task automatic command(input logic write, input logic read, input int address, input logic data);
    bist_men   = write | read;
    bist_wen   = write;
    bist_ren   = read;
    bist_addr  = 8'(address);
    bist_data  = data;
    bist_check = read;
    @(posedge clk);
    #1;
  endtask

  // March C- over one port: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  task automatic march(input logic port_b, input int fault_element, input int fault_address,
                       input logic ring_target);
    bist_port_b = port_b;
    for (int a = 0; a < 256; a++) command(1'b1, 1'b0, a, 1'b0);
    for (int element = 1; element <= 5; element++) begin
      for (int i = 0; i < 256; i++) begin
        int a;
        logic expect_value;
        a = (element == 3 || element == 4) ? 255 - i : i;
        expect_value = (element == 2 || element == 4);
        if (element == fault_element && a == fault_address) begin
          corrupt(ring_target, a);
        end
        command(1'b0, 1'b1, a, expect_value);
        if (element < 5) begin
          command(1'b1, 1'b0, a, ~expect_value);
        end
      end
    end
    command(1'b0, 1'b0, 0, 1'b0);
    command(1'b0, 1'b0, 0, 1'b0);
  endtask

  // Flip one stored bit behind the BIST's back
  task automatic corrupt(input logic ring_target, input int address);
    if (ring_target) begin
      u_ring.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address][17] =
        ~u_ring.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address][17];
    end else begin
      u_walk.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address][3] =
        ~u_walk.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address][3];
    end
  endtask

  task automatic run(input string name, input int port_a_fault, input logic ring_a, input int ring_b_fault,
                     input logic [2:0] expected);
    bist_hold = 1'b1;
    bist_en   = 1'b1;
    @(posedge clk);
    #1;
    march(1'b0, port_a_fault, 77, ring_a);
    march(1'b1, ring_b_fault, 200, 1'b1);
    bist_en = 1'b0;
    repeat (6) @(posedge clk);
    #1;
    bist_hold = 1'b0;
    if (fail !== expected) begin
      $display("FAIL %s: fail flags %b, expected %b", name, fail, expected);
      errors++;
    end else begin
      $display("bist_collar_tb: %s, fail flags %b", name, fail);
    end
  endtask

  initial begin
    #2 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    if (hold !== 1'b0 || fail !== 3'b000) begin
      $display("FAIL: collar not clear after reset");
      errors++;
    end
    run("clean run", 0, 1'b0, 0, $test$plusargs("inject") ? 3'b001 : 3'b000);
    run("walk table fault", 2, 1'b0, 0, 3'b001);
    repeat (20) @(posedge clk);
    #1;
    if (fail !== 3'b001) begin
      $display("FAIL: fail flags did not hold after the run");
      errors++;
    end
    run("ring port A fault", 3, 1'b1, 0, 3'b010);
    run("ring port B fault", 0, 1'b0, 4, 3'b100);
    if (errors == 0) begin
      $display("PASS bist_collar_tb");
    end else begin
      $display("FAIL bist_collar_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
