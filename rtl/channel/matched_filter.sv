// Matched filter

module matched_filter #(
  parameter int TAPS = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic signed [11:0]     y0,
  input  logic signed [11:0]     y1,
  input  logic                   y_full0,
  input  logic                   y_full1,
  input  logic                   y_start,
  input  logic                   y_active,
  input  logic                   y_last,
  input  logic [9:0]             y_word,
  input  logic [TAPS/2*8-1:0]    coeff,
  output logic signed [15:0]     f0,
  output logic signed [15:0]     f1,
  output logic                   f_clip0,
  output logic                   f_clip1,
  output logic                   f_start,
  output logic                   f_active,
  output logic                   f_last,
  output logic [9:0]             f_word
);

  localparam int PAIRS = TAPS / 2;
  localparam int DIGITS = 4;
  localparam int SUM_WIDTH = 22;
  localparam int ROW_WIDTH = 14;
  localparam int ROWS = PAIRS * DIGITS + 1;

  // Booth digit of a coefficient: bit 0 one, bit 1 two, bit 2 negative
  typedef logic [2:0] digit_t;

  logic signed [11:0]             history [TAPS-1];
  logic                           full_history [TAPS-1];
  logic signed [11:0]             sample [TAPS+1];
  logic                           full [TAPS+1];
  logic                           clip0;
  logic                           clip1;
  logic signed [12:0]             pair_early [PAIRS];
  logic signed [12:0]             pair_late [PAIRS];
  logic                           pair_clip0;
  logic                           pair_clip1;
  logic                           pair_start;
  logic                           pair_active;
  logic                           pair_last;
  logic [9:0]                     pair_word;

  digit_t                         digit [PAIRS][DIGITS];
  logic [SUM_WIDTH-1:0]           correction;
  logic [ROWS-1:0][SUM_WIDTH-1:0] rows_early;
  logic [ROWS-1:0][SUM_WIDTH-1:0] rows_late;
  logic [SUM_WIDTH-1:0]           tree_early_sum;
  logic [SUM_WIDTH-1:0]           tree_early_carry;
  logic [SUM_WIDTH-1:0]           tree_late_sum;
  logic [SUM_WIDTH-1:0]           tree_late_carry;

  logic [SUM_WIDTH-1:0]           save_early_sum;
  logic [SUM_WIDTH-1:0]           save_early_carry;
  logic [SUM_WIDTH-1:0]           save_late_sum;
  logic [SUM_WIDTH-1:0]           save_late_carry;
  logic                           save_clip0;
  logic                           save_clip1;
  logic                           save_start;
  logic                           save_active;
  logic                           save_last;
  logic [9:0]                     save_word;
  logic [SUM_WIDTH-1:0]           total_early;
  logic [SUM_WIDTH-1:0]           total_late;

  function automatic digit_t booth_digit(input logic [7:0] value, input int position);
    logic high;
    logic middle;
    logic low;
    high   = value[2 * position + 1];
    middle = value[2 * position];
    low    = position == 0 ? 1'b0 : value[2 * position - 1];
    return {high, (high && !middle && !low) || (!high && middle && low), middle ^ low};
  endfunction

  function automatic logic [7:0] coeff_reset(input int index);
    return index < 4 ? 8'(8 * (index + 1)) : 8'd0;
  endfunction

  // One Booth row with its sign bit inverted
  function automatic logic [SUM_WIDTH-1:0] booth_row(input logic signed [12:0] value, input digit_t code, input int position);
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] row;
    magnitude = code[1] ? ROW_WIDTH'(value) << 1 : code[0] ? ROW_WIDTH'(value) : '0;
    row       = code[2] ? ~magnitude : magnitude;
    row[ROW_WIDTH-1] = !row[ROW_WIDTH-1];
    return SUM_WIDTH'(row) << (2 * position);
  endfunction

  // Constant row of the sum
  // It adds the sign extension missing from every row and the one of every negative digit.
  function automatic logic [SUM_WIDTH-1:0] correction_of(input logic [PAIRS*8-1:0] values);
    logic [SUM_WIDTH-1:0] total;
    digit_t code;
    total = '0;
    for (int i = 0; i < PAIRS; i++) begin
      for (int j = 0; j < DIGITS; j++) begin
        code  = booth_digit(values[8*i +: 8], j);
        total = total - (SUM_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * j));
        total = total + (SUM_WIDTH'(code[2]) << (2 * j));
      end
    end
    return total;
  endfunction

  function automatic logic [PAIRS*8-1:0] coeff_reset_all();
    logic [PAIRS*8-1:0] values;
    for (int i = 0; i < PAIRS; i++) begin
      values[8*i +: 8] = coeff_reset(i);
    end
    return values;
  endfunction

  // Line up the newest samples
  // Sample k is y[2w+1-k] of word w at the input.
  always_comb begin
    sample[0] = y1;
    sample[1] = y0;
    full[0]   = y_full1;
    full[1]   = y_full0;
    for (int k = 2; k <= TAPS; k++) begin
      sample[k] = history[k-2];
      full[k]   = full_history[k-2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS - 1; k++) begin
        history[k]      <= '0;
        full_history[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < TAPS - 1; k++) begin
        history[k]      <= sample[k];
        full_history[k] <= full[k];
      end
    end
  end

  // Flag spans that hold a full-scale sample
  always_comb begin
    clip0 = 1'b0;
    clip1 = 1'b0;
    for (int k = 0; k < TAPS; k++) begin
      clip0 = clip0 | full[k+1];
      clip1 = clip1 | full[k];
    end
  end

  // Add the symmetric pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PAIRS; i++) begin
        pair_early[i] <= '0;
        pair_late[i]  <= '0;
      end
      pair_clip0  <= 1'b0;
      pair_clip1  <= 1'b0;
      pair_start  <= 1'b0;
      pair_active <= 1'b0;
      pair_last   <= 1'b0;
      pair_word   <= '0;
    end else begin
      for (int i = 0; i < PAIRS; i++) begin
        pair_early[i] <= 13'(sample[i+1]) + 13'(sample[TAPS-i]);
        pair_late[i]  <= 13'(sample[i]) + 13'(sample[TAPS-1-i]);
      end
      pair_clip0  <= clip0;
      pair_clip1  <= clip1;
      pair_start  <= y_start;
      pair_active <= y_active;
      pair_last   <= y_last;
      pair_word   <= y_word;
    end
  end

  // Keep the coefficients of the shot as Booth digits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PAIRS; i++) begin
        for (int j = 0; j < DIGITS; j++) begin
          digit[i][j] <= booth_digit(coeff_reset(i), j);
        end
      end
      correction <= correction_of(coeff_reset_all());
    end else if (y_start) begin
      for (int i = 0; i < PAIRS; i++) begin
        for (int j = 0; j < DIGITS; j++) begin
          digit[i][j] <= booth_digit(coeff[8*i +: 8], j);
        end
      end
      correction <= correction_of(coeff);
    end
  end

  // Form the Booth rows
  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      for (int j = 0; j < DIGITS; j++) begin
        rows_early[DIGITS*i+j] = booth_row(pair_early[i], digit[i][j], j);
        rows_late[DIGITS*i+j]  = booth_row(pair_late[i], digit[i][j], j);
      end
    end
    rows_early[ROWS-1] = correction;
    rows_late[ROWS-1]  = correction;
  end

  // Reduce the rows to carry-save form
  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (SUM_WIDTH)
  ) u_tree_early (
    .rows  (rows_early),
    .sum   (tree_early_sum),
    .carry (tree_early_carry)
  );

  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (SUM_WIDTH)
  ) u_tree_late (
    .rows  (rows_late),
    .sum   (tree_late_sum),
    .carry (tree_late_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_early_sum   <= '0;
      save_early_carry <= '0;
      save_late_sum    <= '0;
      save_late_carry  <= '0;
      save_clip0       <= 1'b0;
      save_clip1       <= 1'b0;
      save_start       <= 1'b0;
      save_active      <= 1'b0;
      save_last        <= 1'b0;
      save_word        <= '0;
    end else begin
      save_early_sum   <= tree_early_sum;
      save_early_carry <= tree_early_carry;
      save_late_sum    <= tree_late_sum;
      save_late_carry  <= tree_late_carry;
      save_clip0       <= pair_clip0;
      save_clip1       <= pair_clip1;
      save_start       <= pair_start;
      save_active      <= pair_active;
      save_last        <= pair_last;
      save_word        <= pair_word;
    end
  end

  // Add and scale
  assign total_early = save_early_sum + save_early_carry;
  assign total_late  = save_late_sum + save_late_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f0       <= '0;
      f1       <= '0;
      f_clip0  <= 1'b0;
      f_clip1  <= 1'b0;
      f_start  <= 1'b0;
      f_active <= 1'b0;
      f_last   <= 1'b0;
      f_word   <= '0;
    end else begin
      f0       <= total_early[21:6];
      f1       <= total_late[21:6];
      f_clip0  <= save_clip0;
      f_clip1  <= save_clip1;
      f_start  <= save_start;
      f_active <= save_active;
      f_last   <= save_last;
      f_word   <= save_word;
    end
  end

endmodule
