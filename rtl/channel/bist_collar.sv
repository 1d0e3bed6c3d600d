// Memory BIST collar

module bist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bist_en,
  input  logic        bist_port_b,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_hold,
  output logic        hold,

  // Walk table port A
  output logic        walk_en,
  output logic        walk_men,
  output logic        walk_wen,
  output logic        walk_ren,
  output logic [7:0]  walk_addr,
  output logic        walk_din,
  input  logic [31:0] walk_dout,

  // Window ring ports A and B
  output logic        ring_en,
  output logic        ring_a_men,
  output logic        ring_a_wen,
  output logic        ring_a_ren,
  output logic [7:0]  ring_a_addr,
  output logic        ring_a_din,
  input  logic [31:0] ring_a_dout,
  output logic        ring_b_men,
  output logic        ring_b_wen,
  output logic        ring_b_ren,
  output logic [7:0]  ring_b_addr,
  output logic        ring_b_din,
  input  logic [31:0] ring_b_dout,

  output logic [2:0]  fail
);

  logic       check_q;
  logic       port_b_q;
  logic       data_q;
  logic [1:0] check_delay;
  logic [1:0] port_b_delay;
  logic [1:0] data_delay;
  logic       collar_enable;
  logic       awake_q;
  logic       collar_clk;
  logic       walk_mismatch;
  logic       ring_a_mismatch;
  logic       ring_b_mismatch;

  // Hold the functional logic in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= bist_hold;
    end
  end

  // Keep the collar clock running through a reset, so that the synchronous reset below acts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake_q <= 1'b0;
    end else begin
      awake_q <= 1'b1;
    end
  end

  // Run the collar clock only around a BIST run and its last compares
  assign collar_enable = bist_en | walk_en | check_q | check_delay[0] | check_delay[1] | ~awake_q;

  clock_gate u_collar_gate (
    .clk       (clk),
    .enable    (collar_enable),
    .scan_en   (scan_en),
    .gated_clk (collar_clk)
  );

  // Register the commands for each port, with a synchronous reset so that the SRAM
  // enables change only at a clock edge
  always_ff @(posedge collar_clk) begin
    if (!rst_n) begin
      walk_en     <= 1'b0;
      walk_men    <= 1'b0;
      walk_wen    <= 1'b0;
      walk_ren    <= 1'b0;
      walk_addr   <= 8'd0;
      walk_din    <= 1'b0;
      ring_en     <= 1'b0;
      ring_a_men  <= 1'b0;
      ring_a_wen  <= 1'b0;
      ring_a_ren  <= 1'b0;
      ring_a_addr <= 8'd0;
      ring_a_din  <= 1'b0;
      ring_b_men  <= 1'b0;
      ring_b_wen  <= 1'b0;
      ring_b_ren  <= 1'b0;
      ring_b_addr <= 8'd0;
      ring_b_din  <= 1'b0;
      check_q     <= 1'b0;
      port_b_q    <= 1'b0;
      data_q      <= 1'b0;
    end else begin
      walk_en     <= bist_en;
      walk_men    <= bist_men & ~bist_port_b;
      walk_wen    <= bist_wen & ~bist_port_b;
      walk_ren    <= bist_ren & ~bist_port_b;
      walk_addr   <= bist_addr;
      walk_din    <= bist_data;
      ring_en     <= bist_en;
      ring_a_men  <= bist_men & ~bist_port_b;
      ring_a_wen  <= bist_wen & ~bist_port_b;
      ring_a_ren  <= bist_ren & ~bist_port_b;
      ring_a_addr <= bist_addr;
      ring_a_din  <= bist_data;
      ring_b_men  <= bist_men & bist_port_b;
      ring_b_wen  <= bist_wen & bist_port_b;
      ring_b_ren  <= bist_ren & bist_port_b;
      ring_b_addr <= bist_addr;
      ring_b_din  <= bist_data;
      check_q     <= bist_check & bist_en;
      port_b_q    <= bist_port_b;
      data_q      <= bist_data;
    end
  end

  // Follow each read to its read-data registers
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_delay  <= 2'b00;
      port_b_delay <= 2'b00;
      data_delay   <= 2'b00;
    end else begin
      check_delay  <= {check_delay[0], check_q};
      port_b_delay <= {port_b_delay[0], port_b_q};
      data_delay   <= {data_delay[0], data_q};
    end
  end

  // Compare every bit with the background
  assign walk_mismatch   = |(walk_dout ^ {32{data_delay[1]}});
  assign ring_a_mismatch = |(ring_a_dout ^ {32{data_delay[1]}});
  assign ring_b_mismatch = |(ring_b_dout ^ {32{data_delay[1]}});

  // Keep the fails until the next run starts
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 3'b000;
    end else if (bist_en & ~walk_en) begin
      fail <= 3'b000;
    end else if (check_delay[1]) begin
      fail[0] <= fail[0] | (~port_b_delay[1] & walk_mismatch);
      fail[1] <= fail[1] | (~port_b_delay[1] & ring_a_mismatch);
      fail[2] <= fail[2] | (port_b_delay[1] & ring_b_mismatch);
    end
  end

endmodule
