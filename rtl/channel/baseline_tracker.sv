// Baseline tracker

module baseline_tracker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [9:0]         in_x0,
  input  logic [9:0]         in_x1,
  input  logic               in_start,
  input  logic               in_active,
  input  logic               in_last,
  input  logic [9:0]         in_word,
  input  logic [3:0]         ambient_shift,
  input  logic [3:0]         undershoot_shift,
  input  logic [9:0]         undershoot_level,
  input  logic [7:0]         holdoff,
  output logic signed [11:0] y0,
  output logic signed [11:0] y1,
  output logic               y_full0,
  output logic               y_full1,
  output logic               y_start,
  output logic               y_active,
  output logic               y_last,
  output logic [9:0]         y_word
);

  localparam logic [9:0] FULL_SCALE = 10'd1023;

  // Ranks of sample_input between the pins and in_x0, in_x1
  localparam int INPUT_RANKS = 3;

  logic [INPUT_RANKS:0] input_fill;
  logic [9:0]           take_x0;
  logic [9:0]           take_x1;
  logic [10:0]          take_sum;
  logic                 take_full0;
  logic                 take_full1;
  logic                 take_first;
  logic                 take_start;
  logic                 take_active;
  logic                 take_last;
  logic [9:0]           take_word;

  logic [7:0]           ambient_shift_given;
  logic [7:0]           undershoot_shift_given;
  logic [7:0]           ambient_shift_copy;
  logic [7:0]           undershoot_shift_copy;
  logic [9:0]           undershoot_level_copy;
  logic [7:0]           holdoff_copy;
  logic [7:0]           ambient_shift_now;
  logic [7:0]           undershoot_shift_now;
  logic [9:0]           undershoot_level_now;
  logic [7:0]           holdoff_now;

  logic [7:0]           hold_count;
  logic                 hold_zero;
  logic                 hold_one;
  logic [7:0]           hold_middle;
  logic [7:0]           hold_next;
  logic                 enable0;
  logic                 enable1;

  logic [25:0]          ambient_rise;
  logic [25:0]          ambient_fall;
  logic [25:0]          ambient_both;
  logic [25:0]          ambient_early;
  logic [25:0]          ambient_late;
  logic [25:0]          ambient_term_next;
  logic                 ambient_keep_next;
  logic [8:0]           ambient_minus_next;
  logic [7:0]           ambient_plus_next;
  logic [10:0]          undershoot_input;
  logic [9:0]           undershoot_lead;
  logic [25:0]          undershoot_rise;
  logic [25:0]          undershoot_fall;
  logic [25:0]          undershoot_term_next;

  logic [9:0]           loop_x0;
  logic [9:0]           loop_x1;
  logic                 loop_full0;
  logic                 loop_full1;
  logic                 loop_start;
  logic                 loop_active;
  logic                 loop_last;
  logic [9:0]           loop_word;
  logic [25:0]          ambient_term;
  logic                 ambient_keep;
  logic [8:0]           ambient_minus;
  logic [7:0]           ambient_plus;
  logic [25:0]          undershoot_term;
  logic [8:0]           undershoot_minus;
  logic [7:0]           undershoot_plus;
  logic [25:0]          ambient;
  logic [25:0]          undershoot;

  function automatic logic [7:0] decode_shift(input logic [3:0] shift);
    if (shift <= 4'd1) begin
      return 8'b0000_0001;
    end else if (shift >= 4'd8) begin
      return 8'b1000_0000;
    end else begin
      return 8'b0000_0001 << (shift - 4'd1);
    end
  endfunction

  // Track the sample_input ranks filling after reset
  // The word that reaches the input when the fill completes is the first word taken at the pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_fill <= '0;
    end else begin
      input_fill <= {input_fill[INPUT_RANKS-1:0], 1'b1};
    end
  end

  // Take the word
  // This rank uses no configuration, because the working set may change at the edge that takes in_start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_x0     <= '0;
      take_x1     <= '0;
      take_sum    <= '0;
      take_full0  <= 1'b0;
      take_full1  <= 1'b0;
      take_first  <= 1'b0;
      take_start  <= 1'b0;
      take_active <= 1'b0;
      take_last   <= 1'b0;
      take_word   <= '0;
    end else begin
      take_x0     <= in_x0;
      take_x1     <= in_x1;
      take_sum    <= {1'b0, in_x0} + {1'b0, in_x1};
      take_full0  <= in_x0 == FULL_SCALE;
      take_full1  <= in_x1 == FULL_SCALE;
      take_first  <= input_fill[INPUT_RANKS-1] && !input_fill[INPUT_RANKS];
      take_start  <= in_start;
      take_active <= in_active;
      take_last   <= in_last;
      take_word   <= in_word;
    end
  end

  // Decode the shifts
  // Shift k (1 to 8, with 0 read as 1 and above 8 as 8) is kept one-hot in bit k-1.
  assign ambient_shift_given    = decode_shift(ambient_shift);
  assign undershoot_shift_given = decode_shift(undershoot_shift);

  // Keep the configuration of the shot
  // The word in this rank still takes the working set directly, since the copy loads at the next edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ambient_shift_copy    <= 8'b0010_0000;
      undershoot_shift_copy <= 8'b0000_1000;
      undershoot_level_copy <= 10'd0;
      holdoff_copy          <= 8'd16;
    end else if (take_start) begin
      ambient_shift_copy    <= ambient_shift_given;
      undershoot_shift_copy <= undershoot_shift_given;
      undershoot_level_copy <= undershoot_level;
      holdoff_copy          <= holdoff;
    end
  end

  assign ambient_shift_now    = take_start ? ambient_shift_given : ambient_shift_copy;
  assign undershoot_shift_now = take_start ? undershoot_shift_given : undershoot_shift_copy;
  assign undershoot_level_now = take_start ? undershoot_level : undershoot_level_copy;
  assign holdoff_now          = take_start ? holdoff : holdoff_copy;

  // Freeze after full scale
  // The counter keeps its zero and one flags in flops, so the enables are ready early.
  assign enable0     = !take_full0 && hold_zero;
  assign enable1     = !take_full1 && (take_full0 ? holdoff_now == 8'd0 : hold_one);
  assign hold_middle = take_full0 ? holdoff_now : hold_zero ? 8'd0 : hold_count - 8'd1;
  assign hold_next   = take_full1 ? holdoff_now : hold_middle == 8'd0 ? 8'd0 : hold_middle - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
      hold_zero  <= 1'b1;
      hold_one   <= 1'b1;
    end else begin
      hold_count <= hold_next;
      hold_zero  <= hold_next == 8'd0;
      hold_one   <= hold_next <= 8'd1;
    end
  end

  // Form the ambient sample terms of every enable pattern
  always_comb begin
    ambient_rise  = '0;
    ambient_fall  = '0;
    ambient_early = '0;
    ambient_late  = '0;
    for (int j = 0; j < 8; j++) begin
      if (ambient_shift_now[j]) begin
        ambient_rise  = ambient_rise | (26'(take_sum) << (15 - j));
        ambient_fall  = ambient_fall | (26'(take_x0) << (14 - 2 * j));
        ambient_early = ambient_early | (26'(take_x0) << (15 - j));
        ambient_late  = ambient_late | (26'(take_x1) << (15 - j));
      end
    end
  end

  assign ambient_both = ambient_rise - ambient_fall;

  // Select the ambient term and loop selects
  always_comb begin
    if (take_first) begin
      ambient_term_next  = {take_x1, 16'd0};
      ambient_keep_next  = 1'b0;
      ambient_minus_next = '0;
      ambient_plus_next  = '0;
    end else begin
      case ({enable0, enable1})
        2'b11:   ambient_term_next = ambient_both;
        2'b10:   ambient_term_next = ambient_early;
        2'b01:   ambient_term_next = ambient_late;
        default: ambient_term_next = '0;
      endcase
      ambient_keep_next  = 1'b1;
      ambient_minus_next = '0;
      ambient_plus_next  = '0;
      if (enable0 && enable1) begin
        ambient_minus_next = {1'b0, ambient_shift_now};
        ambient_plus_next  = ambient_shift_now;
      end else if (enable0 || enable1) begin
        ambient_minus_next = {ambient_shift_now, 1'b0};
      end
    end
  end

  // Form the undershoot sample term
  always_comb begin
    case ({take_full0, take_full1})
      2'b11:   undershoot_input = {undershoot_level_now, 1'b0};
      2'b10:   undershoot_input = {1'b0, undershoot_level_now};
      2'b01:   undershoot_input = {1'b0, undershoot_level_now};
      default: undershoot_input = '0;
    endcase
  end

  assign undershoot_lead      = take_full0 ? undershoot_level_now : '0;
  always_comb begin
    undershoot_rise = '0;
    undershoot_fall = '0;
    for (int j = 0; j < 8; j++) begin
      if (undershoot_shift_now[j]) begin
        undershoot_rise = undershoot_rise | (26'(undershoot_input) << (15 - j));
        undershoot_fall = undershoot_fall | (26'(undershoot_lead) << (14 - 2 * j));
      end
    end
  end

  assign undershoot_term_next = undershoot_rise - undershoot_fall;

  // Register the loop inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_x0          <= '0;
      loop_x1          <= '0;
      loop_full0       <= 1'b0;
      loop_full1       <= 1'b0;
      loop_start       <= 1'b0;
      loop_active      <= 1'b0;
      loop_last        <= 1'b0;
      loop_word        <= '0;
      ambient_term     <= '0;
      ambient_keep     <= 1'b1;
      ambient_minus    <= '0;
      ambient_plus     <= '0;
      undershoot_term  <= '0;
      undershoot_minus <= '0;
      undershoot_plus  <= '0;
    end else begin
      loop_x0          <= take_x0;
      loop_x1          <= take_x1;
      loop_full0       <= take_full0;
      loop_full1       <= take_full1;
      loop_start       <= take_start;
      loop_active      <= take_active;
      loop_last        <= take_last;
      loop_word        <= take_word;
      ambient_term     <= ambient_term_next;
      ambient_keep     <= ambient_keep_next;
      ambient_minus    <= ambient_minus_next;
      ambient_plus     <= ambient_plus_next;
      undershoot_term  <= undershoot_term_next;
      undershoot_minus <= {1'b0, undershoot_shift_now};
      undershoot_plus  <= undershoot_shift_now;
    end
  end

  // Update both states by two samples
  lookahead_filter u_ambient (
    .clk          (clk),
    .rst_n        (rst_n),
    .keep         (ambient_keep),
    .minus_select (ambient_minus),
    .plus_select  (ambient_plus),
    .sample_term  (ambient_term),
    .state        (ambient)
  );

  lookahead_filter u_undershoot (
    .clk          (clk),
    .rst_n        (rst_n),
    .keep         (1'b1),
    .minus_select (undershoot_minus),
    .plus_select  (undershoot_plus),
    .sample_term  (undershoot_term),
    .state        (undershoot)
  );

  // Correct both samples with the states of the previous word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y0       <= '0;
      y1       <= '0;
      y_full0  <= 1'b0;
      y_full1  <= 1'b0;
      y_start  <= 1'b0;
      y_active <= 1'b0;
      y_last   <= 1'b0;
      y_word   <= '0;
    end else begin
      y0       <= $signed({2'b00, loop_x0}) - $signed({2'b00, ambient[25:16]}) + $signed({2'b00, undershoot[25:16]});
      y1       <= $signed({2'b00, loop_x1}) - $signed({2'b00, ambient[25:16]}) + $signed({2'b00, undershoot[25:16]});
      y_full0  <= loop_full0;
      y_full1  <= loop_full1;
      y_start  <= loop_start;
      y_active <= loop_active;
      y_last   <= loop_last;
      y_word   <= loop_word;
    end
  end

endmodule
