// CFAR detector

module cfar_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] f0,
  input  logic signed [15:0] f1,
  input  logic               f_clip0,
  input  logic               f_clip1,
  input  logic               f_start,
  input  logic               f_active,
  input  logic               f_last,
  input  logic [9:0]         f_word,
  input  logic [7:0]         cfar_scale,
  input  logic [15:0]        cfar_offset,
  output logic signed [15:0] det_f0,
  output logic signed [15:0] det_f1,
  output logic signed [21:0] det_g0,
  output logic signed [21:0] det_g1,
  output logic               det_d0,
  output logic               det_d1,
  output logic               det_clip0,
  output logic               det_clip1,
  output logic               det_start,
  output logic               det_active,
  output logic               det_last,
  output logic [9:0]         det_word
);

  // Words from the input to the newest lagging cell of the cells under test
  localparam int LAG_WORDS = 5;

  // Words of f kept for the window changes
  localparam int EARLY_HISTORY = 9;
  localparam int LATE_HISTORY = 10;

  localparam int DIGITS = 5;
  localparam int ROW_WIDTH = 17;
  localparam int LEVEL_WIDTH = 26;
  localparam int ROWS = DIGITS + 2;

  typedef struct packed {
    logic       clip0;
    logic       clip1;
    logic       start;
    logic       active;
    logic       last;
    logic [9:0] word;
  } marker_t;

  logic signed [15:0] early [EARLY_HISTORY];
  logic signed [15:0] late [LATE_HISTORY];
  marker_t            marker [LAG_WORDS+1];
  marker_t            marker_in;
  marker_t            marker_settings;
  marker_t            marker_out;

  logic signed [19:0] early_delta;
  logic signed [19:0] late_delta;
  logic signed [19:0] early_sum;
  logic signed [19:0] late_sum;

  // Booth digit of the negative scale as selects: bit 0 +1, bit 1 +2, bit 2 -1, bit 3 -2
  typedef logic [3:0] digit_t;

  digit_t                            digit [DIGITS];
  logic [LEVEL_WIDTH-1:0]            constant;
  logic signed [15:0]                early_noise;
  logic signed [15:0]                late_noise;
  logic signed [15:0]                early_cell;
  logic signed [15:0]                late_cell;
  logic [ROWS-1:0][LEVEL_WIDTH-1:0]  early_rows;
  logic [ROWS-1:0][LEVEL_WIDTH-1:0]  late_rows;
  logic [LEVEL_WIDTH-1:0]            early_tree_sum;
  logic [LEVEL_WIDTH-1:0]            early_tree_carry;
  logic [LEVEL_WIDTH-1:0]            late_tree_sum;
  logic [LEVEL_WIDTH-1:0]            late_tree_carry;
  logic [LEVEL_WIDTH-1:0]            early_level;
  logic [LEVEL_WIDTH-1:0]            late_level;
  logic [4:0]                        early_low;
  logic [4:0]                        late_low;
  logic                              early_low_carry;
  logic                              late_low_carry;
  logic                              early_zero;
  logic                              late_zero;

  function automatic digit_t select_of(input logic negative, input logic two, input logic one);
    return {negative && two, negative && one, !negative && two, !negative && one};
  endfunction

  // Digit k of an unsigned 8-bit value, with the value extended by a zero bit
  function automatic digit_t negative_digit(input logic [7:0] value, input int position);
    logic [9:0] extended;
    logic       high;
    logic       middle;
    logic       low;
    extended = {2'b00, value};
    high     = extended[2 * position + 1];
    middle   = extended[2 * position];
    low      = position == 0 ? 1'b0 : extended[2 * position - 1];
    return select_of(!high, (high && !middle && !low) || (!high && middle && low), middle ^ low);
  endfunction

  // Constant row of the threshold sum
  // It holds 15 - 16 * offset, the sign extension missing from every row and the one of every negative digit.
  function automatic logic [LEVEL_WIDTH-1:0] constant_of(input logic [7:0] scale_value, input logic [15:0] offset_value);
    logic [LEVEL_WIDTH-1:0] total;
    digit_t code;
    total = LEVEL_WIDTH'(15) - (LEVEL_WIDTH'(signed'(offset_value)) << 4) - (LEVEL_WIDTH'(1) << 19);
    for (int j = 0; j < DIGITS; j++) begin
      code  = negative_digit(scale_value, j);
      total = total - (LEVEL_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * j));
      total = total + (LEVEL_WIDTH'(code[3:2] != 2'b00) << (2 * j));
    end
    return total;
  endfunction

  // One Booth row with its sign bit inverted
  function automatic logic [LEVEL_WIDTH-1:0] booth_row(input logic signed [15:0] value, input digit_t code, input int position);
    logic [ROW_WIDTH-1:0] once;
    logic [ROW_WIDTH-1:0] twice;
    logic [ROW_WIDTH-1:0] row;
    once  = ROW_WIDTH'(value);
    twice = ROW_WIDTH'(value) << 1;
    row   = ({ROW_WIDTH{code[0]}} & once) | ({ROW_WIDTH{code[1]}} & twice) | ({ROW_WIDTH{code[2]}} & ~once) | ({ROW_WIDTH{code[3]}} & ~twice);
    row[ROW_WIDTH-1] = !row[ROW_WIDTH-1];
    return LEVEL_WIDTH'(row) << (2 * position);
  endfunction

  // Delay the stream
  // Word k of the history is f of the word k+1 words before the input word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < EARLY_HISTORY; k++) begin
        early[k] <= '0;
      end
    end else begin
      early[0] <= f0;
      for (int k = 1; k < EARLY_HISTORY; k++) begin
        early[k] <= early[k-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LATE_HISTORY; k++) begin
        late[k] <= '0;
      end
    end else begin
      late[0] <= f1;
      for (int k = 1; k < LATE_HISTORY; k++) begin
        late[k] <= late[k-1];
      end
    end
  end

  assign marker_in.clip0  = f_clip0;
  assign marker_in.clip1  = f_clip1;
  assign marker_in.start  = f_start;
  assign marker_in.active = f_active;
  assign marker_in.last   = f_last;
  assign marker_in.word   = f_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= LAG_WORDS; k++) begin
        marker[k] <= '0;
      end
    end else begin
      marker[0] <= marker_in;
      for (int k = 1; k <= LAG_WORDS; k++) begin
        marker[k] <= marker[k-1];
      end
    end
  end

  // Form the window changes of the next cells
  // With word w+4 at the input, cell 2w gains f[2w-3] and loses f[2w-11] and f[2w+2] against cell 2w-1,
  // and cell 2w+1 also gains f[2w-2] and loses f[2w-10] and f[2w+3]. The newest samples are added below.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_delta <= '0;
      late_delta  <= '0;
    end else begin
      early_delta <= 20'(late[5]) - 20'(late[9]) - 20'(early[2]);
      late_delta  <= 20'(early[4]) - 20'(early[8]) + 20'(late[5]) - 20'(late[9]) - 20'(early[2]) - 20'(late[2]);
    end
  end

  // Update the running window sums
  // Both cells of a word start from the sum of the later cell of the previous word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_sum <= '0;
      late_sum  <= '0;
    end else begin
      early_sum <= late_sum + early_delta + 20'(f0);
      late_sum  <= late_sum + late_delta + 20'(f0) + 20'(f1);
    end
  end

  assign marker_settings = marker[LAG_WORDS-1];
  assign marker_out      = marker[LAG_WORDS];

  // Keep the threshold settings of the shot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < DIGITS; j++) begin
        digit[j] <= negative_digit(8'd48, j);
      end
      constant <= constant_of(8'd48, 16'd256);
    end else if (marker_settings.start) begin
      for (int j = 0; j < DIGITS; j++) begin
        digit[j] <= negative_digit(cfar_scale, j);
      end
      constant <= constant_of(cfar_scale, cfar_offset);
    end
  end

  // Compare the cells with their thresholds
  // g = f - ((N * scale) >> 4) - offset is formed as the sum (16 f + 15 - 16 offset - N * scale) >> 4, which floors the same way.
  assign early_noise = early_sum[19:4];
  assign late_noise  = late_sum[19:4];
  assign early_cell  = early[LAG_WORDS];
  assign late_cell   = late[LAG_WORDS];

  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      early_rows[j] = booth_row(early_noise, digit[j], j);
      late_rows[j]  = booth_row(late_noise, digit[j], j);
    end
    early_rows[DIGITS]   = LEVEL_WIDTH'({!early_cell[15], early_cell[14:0]}) << 4;
    late_rows[DIGITS]    = LEVEL_WIDTH'({!late_cell[15], late_cell[14:0]}) << 4;
    early_rows[DIGITS+1] = constant;
    late_rows[DIGITS+1]  = constant;
  end

  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (LEVEL_WIDTH)
  ) u_tree_early (
    .rows  (early_rows),
    .sum   (early_tree_sum),
    .carry (early_tree_carry)
  );

  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (LEVEL_WIDTH)
  ) u_tree_late (
    .rows  (late_rows),
    .sum   (late_tree_sum),
    .carry (late_tree_carry)
  );

  assign early_level = early_tree_sum + early_tree_carry;
  assign late_level  = late_tree_sum + late_tree_carry;

  // Test g for zero on the carry-save form
  // Bits 25:4 of sum + carry are zero when every bit's half sum equals the carry that the bit below
  // must pass up, which is that bit's OR; this avoids waiting for the adder.
  assign early_low       = 5'(early_tree_sum[3:0]) + 5'(early_tree_carry[3:0]);
  assign late_low        = 5'(late_tree_sum[3:0]) + 5'(late_tree_carry[3:0]);
  assign early_low_carry = early_low[4];
  assign late_low_carry  = late_low[4];
  assign early_zero      = ((early_tree_sum[25:4] ^ early_tree_carry[25:4]) == {early_tree_sum[24:4] | early_tree_carry[24:4], early_low_carry});
  assign late_zero       = ((late_tree_sum[25:4] ^ late_tree_carry[25:4]) == {late_tree_sum[24:4] | late_tree_carry[24:4], late_low_carry});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_f0     <= '0;
      det_f1     <= '0;
      det_g0     <= '0;
      det_g1     <= '0;
      det_d0     <= 1'b0;
      det_d1     <= 1'b0;
      det_clip0  <= 1'b0;
      det_clip1  <= 1'b0;
      det_start  <= 1'b0;
      det_active <= 1'b0;
      det_last   <= 1'b0;
      det_word   <= '0;
    end else begin
      det_f0     <= early_cell;
      det_f1     <= late_cell;
      det_g0     <= early_level[25:4];
      det_g1     <= late_level[25:4];
      det_d0     <= !early_level[25] && !early_zero;
      det_d1     <= !late_level[25] && !late_zero;
      det_clip0  <= marker_out.clip0;
      det_clip1  <= marker_out.clip1;
      det_start  <= marker_out.start;
      det_active <= marker_out.active;
      det_last   <= marker_out.last;
      det_word   <= marker_out.word;
    end
  end

endmodule
