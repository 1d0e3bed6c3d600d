// Look-ahead recursive filter state

module lookahead_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        keep,
  input  logic [8:0]  minus_select,
  input  logic [7:0]  plus_select,
  input  logic [25:0] sample_term,
  output logic [25:0] state
);

  logic [25:0] kept_term;
  logic [25:0] minus_term;
  logic [25:0] plus_term;
  logic [25:0] next_state;

  // Select the shifted state terms
  // The selects are one-hot and registered, so no barrel shifter sits in the loop.
  always_comb begin
    kept_term  = keep ? state : '0;
    minus_term = '0;
    plus_term  = '0;
    for (int j = 0; j < 9; j++) begin
      minus_term = minus_term | (minus_select[j] ? state >> j : '0);
    end
    for (int j = 0; j < 8; j++) begin
      plus_term = plus_term | (plus_select[j] ? state >> (2 * j + 2) : '0);
    end
  end

  // Add the four terms
  assign next_state = kept_term - minus_term + plus_term + sample_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else begin
      state <= next_state;
    end
  end

endmodule
