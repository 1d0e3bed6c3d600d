// Window-ring SRAM model with one cell stuck as port B reads it

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic [7:0] A_ADDR,
  input logic [31:0] A_DIN,
  input logic A_DLY,
  output logic [31:0] A_DOUT,
  input logic [31:0] A_BM,
  input logic A_BIST_CLK,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN,
  input logic [7:0] A_BIST_ADDR,
  input logic [31:0] A_BIST_DIN,
  input logic [31:0] A_BIST_BM,
  input logic B_CLK,
  input logic B_MEN,
  input logic B_WEN,
  input logic B_REN,
  input logic [7:0] B_ADDR,
  input logic [31:0] B_DIN,
  input logic B_DLY,
  output logic [31:0] B_DOUT,
  input logic [31:0] B_BM,
  input logic B_BIST_CLK,
  input logic B_BIST_EN,
  input logic B_BIST_MEN,
  input logic B_BIST_WEN,
  input logic B_BIST_REN,
  input logic [7:0] B_BIST_ADDR,
  input logic [31:0] B_BIST_DIN,
  input logic [31:0] B_BIST_BM
);

  // The fault lies in port B's read path, so only a port B pass can find it
  localparam logic [7:0] FAULT_ADDRESS = 8'hc3;
  localparam int FAULT_BIT = 17;
  localparam logic FAULT_VALUE = 1'b0;

  logic [31:0] memory [0:255];
  logic fault_active;

  // Select each port's BIST inputs while its enable is high
  wire a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0] a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [31:0] a_merged = (memory[a_address] & ~a_mask) | (a_data & a_mask);

  wire b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire b_read = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0] b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_mask = B_BIST_EN ? B_BIST_BM : B_BM;
  wire [31:0] b_merged = (memory[b_address] & ~b_mask) | (b_data & b_mask);

  // Force the stuck bit on port B reads of the faulty word
  function automatic logic [31:0] sensed(input logic [7:0] where, input logic [31:0] word);
    sensed = word;
    if (fault_active && where == FAULT_ADDRESS)
      sensed[FAULT_BIT] = FAULT_VALUE;
  endfunction

  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      memory[a_address] <= a_merged;
      if (a_read)
        A_DOUT <= a_merged;
    end else if (a_enable && a_read) begin
      A_DOUT <= memory[a_address];
    end
  end

  always @(posedge b_clock) begin
    if (b_enable && b_write) begin
      memory[b_address] <= b_merged;
      if (b_read)
        B_DOUT <= sensed(b_address, b_merged);
    end else if (b_enable && b_read) begin
      B_DOUT <= sensed(b_address, memory[b_address]);
    end
  end

  // Enable the fault in the instance named by +fault_instance
  function automatic bit path_contains(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin : select_fault
    string wanted;
    fault_active = 1'b0;
    if ($value$plusargs("fault_instance=%s", wanted) && path_contains($sformatf("%m"), wanted)) begin
      fault_active = 1'b1;
      $display("fault: %m address %0d bit %0d stuck at %0d on port B reads", FAULT_ADDRESS, FAULT_BIT, FAULT_VALUE);
    end
  end

endmodule
