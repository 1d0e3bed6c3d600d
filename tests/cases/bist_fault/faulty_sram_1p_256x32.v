// Walk-table SRAM model with one stuck cell

module RM_IHPSG13_1P_256x32_c2_bm_bist (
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
  input logic [31:0] A_BIST_BM
);

  localparam logic [7:0] FAULT_ADDRESS = 8'h5a;
  localparam int FAULT_BIT = 3;
  localparam logic FAULT_VALUE = 1'b1;

  logic [31:0] memory [0:255];
  logic fault_active;

  // Select the BIST port while its enable is high
  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [31:0] merged = (memory[address] & ~mask) | (data & mask);

  // Force the stuck bit on every read of the faulty word
  function automatic logic [31:0] sensed(input logic [7:0] where, input logic [31:0] word);
    sensed = word;
    if (fault_active && where == FAULT_ADDRESS)
      sensed[FAULT_BIT] = FAULT_VALUE;
  endfunction

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= merged;
      if (read)
        A_DOUT <= sensed(address, merged);
    end else if (enable && read) begin
      A_DOUT <= sensed(address, memory[address]);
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
      $display("fault: %m address %0d bit %0d stuck at %0d", FAULT_ADDRESS, FAULT_BIT, FAULT_VALUE);
    end
  end

endmodule
