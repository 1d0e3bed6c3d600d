// Memory BIST testbench with stuck SRAM cells

`timescale 1ns/1ps

package stuck_cell_pkg;

  // The bist case reaches word 90 of no SRAM before its first run, so the fault shows
  // in the BIST result alone
  localparam int ADDRESS = 8'h5a;
  localparam int BIT = 3;
  localparam logic VALUE = 1'b1;

  // Select an instance whose path holds the text of the plusarg
  function automatic bit selected(input string plusarg, input string path);
    string wanted;
    if (!$value$plusargs({plusarg, "=%s"}, wanted) || wanted.len() == 0)
      return 1'b0;
    for (int i = 0; i + wanted.len() <= path.len(); i++)
      if (path.substr(i, i + wanted.len() - 1) == wanted)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage

// The cell is written back at every falling clock edge, so a plain read returns the stuck
// value. A read with the write enable high still returns the written data, because the
// kit's model passes that data straight to the output. Only an SRAM whose March C- reads
// are plain reads therefore reports the fault.
module stuck_cell_1p (
  input logic clk
);

  bit active;

  initial begin
    active = stuck_cell_pkg::selected("stuck_cell", $sformatf("%m"));
    if (active) begin
      $display("stuck cell: %m, address %0d bit %0d stuck at %0d", stuck_cell_pkg::ADDRESS, stuck_cell_pkg::BIT,
               stuck_cell_pkg::VALUE);
      SRAM_1P_behavioral_bm_bist.memory[stuck_cell_pkg::ADDRESS][stuck_cell_pkg::BIT] = stuck_cell_pkg::VALUE;
    end
  end

  always @(negedge clk)
    if (active)
      SRAM_1P_behavioral_bm_bist.memory[stuck_cell_pkg::ADDRESS][stuck_cell_pkg::BIT] = stuck_cell_pkg::VALUE;

endmodule

// A cell that reads stuck through one port of a two-port SRAM. After a plain read of the
// cell on that port, its output register takes the stuck bit at the falling edge, before
// the read-data register behind the macro samples it. Writes and the other port are not
// affected, so each port's March C- is checked on its own.
module stuck_cell_2p #(
  parameter int ADDRESS_BITS = 8
) (
  input logic                    a_clk,
  input logic                    a_men,
  input logic                    a_wen,
  input logic                    a_ren,
  input logic [ADDRESS_BITS-1:0] a_address,
  input logic                    b_clk,
  input logic                    b_men,
  input logic                    b_wen,
  input logic                    b_ren,
  input logic [ADDRESS_BITS-1:0] b_address
);

  bit port_a;
  bit port_b;
  bit a_read;
  bit b_read;

  initial begin
    port_a = stuck_cell_pkg::selected("stuck_read_a", $sformatf("%m"));
    port_b = stuck_cell_pkg::selected("stuck_read_b", $sformatf("%m"));
    if (port_a)
      $display("stuck cell: %m, address %0d bit %0d stuck at %0d as port A reads it", stuck_cell_pkg::ADDRESS,
               stuck_cell_pkg::BIT, stuck_cell_pkg::VALUE);
    if (port_b)
      $display("stuck cell: %m, address %0d bit %0d stuck at %0d as port B reads it", stuck_cell_pkg::ADDRESS,
               stuck_cell_pkg::BIT, stuck_cell_pkg::VALUE);
  end

  // Note plain reads of the cell
  always @(posedge a_clk)
    a_read <= port_a && a_men && a_ren && !a_wen && a_address == ADDRESS_BITS'(stuck_cell_pkg::ADDRESS);

  always @(posedge b_clk)
    b_read <= port_b && b_men && b_ren && !b_wen && b_address == ADDRESS_BITS'(stuck_cell_pkg::ADDRESS);

  // Overwrite the bit in the port's output register
  always @(negedge a_clk)
    if (a_read)
      SRAM_2P_behavioral_bm_bist.dr_a_r[stuck_cell_pkg::BIT] = stuck_cell_pkg::VALUE;

  always @(negedge b_clk)
    if (b_read)
      SRAM_2P_behavioral_bm_bist.dr_b_r[stuck_cell_pkg::BIT] = stuck_cell_pkg::VALUE;

endmodule

module stuck_cell_tb;

  echo_engine_tb bench ();

  // Place a fault in every SRAM model; the plusargs switch it on by instance path
  bind SRAM_1P_behavioral_bm_bist stuck_cell_1p u_stuck_cell (
    .clk (CLK_MUX)
  );

  bind SRAM_2P_behavioral_bm_bist stuck_cell_2p #(
    .ADDRESS_BITS (P_ADDR_WIDTH)
  ) u_stuck_cell (
    .a_clk     (A_CLK_MUX),
    .a_men     (A_MEN_MUX),
    .a_wen     (A_WEN_MUX),
    .a_ren     (A_REN_MUX),
    .a_address (A_ADDR_MUX),
    .b_clk     (B_CLK_MUX),
    .b_men     (B_MEN_MUX),
    .b_wen     (B_WEN_MUX),
    .b_ren     (B_REN_MUX),
    .b_address (B_ADDR_MUX)
  );

endmodule
