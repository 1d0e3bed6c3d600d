// ADC sample input

module sample_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] adc_data,
  input  logic        adc_shot,
  output logic [9:0]  in_x0,
  output logic [9:0]  in_x1,
  output logic        in_start,
  output logic        in_active,
  output logic        in_last,
  output logic [9:0]  in_word
);

  localparam logic [9:0] LAST_WORD = 10'd686;

  logic [19:0] pin_data;
  logic        pin_shot;
  logic [19:0] count_data;
  logic        count_start;
  logic        count_active;
  logic [9:0]  count_word;

  // Register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_data <= '0;
      pin_shot <= 1'b0;
    end else begin
      pin_data <= adc_data;
      pin_shot <= adc_shot;
    end
  end

  // Count the words of the shot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_data   <= '0;
      count_start  <= 1'b0;
      count_active <= 1'b0;
      count_word   <= '0;
    end else begin
      count_data  <= pin_data;
      count_start <= pin_shot;
      if (pin_shot) begin
        count_active <= 1'b1;
        count_word   <= '0;
      end else if (count_active && count_word != LAST_WORD) begin
        count_word <= count_word + 10'd1;
      end else begin
        count_active <= 1'b0;
        count_word   <= '0;
      end
    end
  end

  // Mark the last word once the shot bit of the next word is known
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_x0     <= '0;
      in_x1     <= '0;
      in_start  <= 1'b0;
      in_active <= 1'b0;
      in_last   <= 1'b0;
      in_word   <= '0;
    end else begin
      in_x0     <= count_data[9:0];
      in_x1     <= count_data[19:10];
      in_start  <= count_start;
      in_active <= count_active;
      in_last   <= count_active && (count_word == LAST_WORD || pin_shot);
      in_word   <= count_word;
    end
  end

endmodule
