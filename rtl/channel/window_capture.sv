// Waveform window capture

module window_capture #(
  parameter int DETECT_LAG = 11
) (
  input  logic        clk,
  input  logic        rst_n,

  // Baseline-corrected stream
  input  logic [11:0] y0,
  input  logic [11:0] y1,
  input  logic        y_start,
  input  logic        y_active,
  input  logic        y_last,
  input  logic [9:0]  y_word,

  // Detector stream position
  input  logic        det_start,
  input  logic        det_active,
  input  logic [9:0]  det_word,
  input  logic        shot_parity,
  input  logic        window_enable,

  // Recorded echo starting in this word
  input  logic        start_valid,
  input  logic [1:0]  start_echo,

  // Descriptor lookup
  input  logic        lookup_parity,
  input  logic [1:0]  lookup_echo,
  input  logic [9:0]  lookup_word,
  output logic        window,
  output logic [1:0]  window_bank,
  output logic [5:0]  window_start,
  output logic [2:0]  window_before,
  output logic [4:0]  window_present,
  output logic        shot_dropped,

  // Ring read pins
  input  logic        win_read,
  input  logic [7:0]  win_addr,
  input  logic        win_release,
  output logic [31:0] win_data,

  // Ring BIST port and read data
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [7:0]  bist_a_addr,
  input  logic        bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_b_addr,
  input  logic        bist_b_din,
  output logic [31:0] ring_a_dout
);

  // Capture handles word w four cycles after the detector stream shows it, so a window
  // that starts at word ws-4 begins in the cycle that detects its first sample.
  localparam int CAPTURE_LAG = 4;
  localparam int DELAY       = DETECT_LAG + CAPTURE_LAG;

  logic [23:0] delay_line [DELAY];
  logic [CAPTURE_LAG-1:0] delayed_start;
  logic [CAPTURE_LAG-1:0] delayed_active;

  logic [1:0]  bank_head;
  logic [2:0]  banks_used;
  logic        release_q;
  logic        release_bank;
  logic        bank_free;
  logic [1:0]  shot_bank [2];
  logic [1:0]  shot_capture;
  logic [1:0]  shot_drop;

  logic [5:0]  window_address [2][4];
  logic [5:0]  start_address;
  logic [9:0]  last_word;
  logic [5:0]  last_address;
  logic [9:0]  first_present;
  logic [9:0]  last_first_present;
  logic [9:0]  segment_end;
  logic [9:0]  address_sum;

  logic        end_parity;
  logic        end_parity_now;
  logic [1:0]  end_known;
  logic [9:0]  end_word [2];

  logic        begin_now;
  logic        begin_later;
  logic        pending;
  logic [9:0]  pending_end;
  logic        union_open;
  logic [9:0]  union_end;
  logic        capture_parity;
  logic        capture_parity_now;
  logic [9:0]  capture_word;
  logic [9:0]  capture_word_now;
  logic [5:0]  write_pointer;
  logic [5:0]  write_pointer_now;
  logic        capture_start;
  logic        capture_active;
  logic        member;
  logic        write;

  logic [9:0]  lookup_first;
  logic [9:0]  lookup_end;
  logic [9:0]  lookup_last;

  // Delay the samples past detection
  always_ff @(posedge clk) begin
    delay_line[0] <= {y1, y0};
    for (int i = 1; i < DELAY; i++) begin
      delay_line[i] <= delay_line[i-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_start  <= '0;
      delayed_active <= '0;
    end else begin
      delayed_start  <= {delayed_start[CAPTURE_LAG-2:0], det_start};
      delayed_active <= {delayed_active[CAPTURE_LAG-2:0], det_active};
    end
  end

  assign capture_start  = delayed_start[CAPTURE_LAG-1];
  assign capture_active = delayed_active[CAPTURE_LAG-1];

  // Allocate a ring bank at each shot start; the top frees the oldest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= win_release;
    end
  end

  assign release_bank = release_q & (banks_used != 3'd0);
  assign bank_free    = (banks_used != 3'd4) | release_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_head    <= 2'd0;
      banks_used   <= 3'd0;
      shot_bank[0] <= 2'd0;
      shot_bank[1] <= 2'd0;
      shot_capture <= 2'b00;
      shot_drop    <= 2'b00;
    end else begin
      if (det_start) begin
        shot_bank[shot_parity]    <= bank_head;
        shot_capture[shot_parity] <= bank_free & window_enable;
        shot_drop[shot_parity]    <= ~bank_free;
      end
      bank_head  <= bank_head + {1'b0, det_start & bank_free};
      banks_used <= banks_used + {2'b00, det_start & bank_free} - {2'b00, release_bank};
    end
  end

  // Place each window after the union of the shot's earlier windows
  assign first_present      = (det_word < 10'd4) ? 10'd0 : det_word - 10'd4;
  assign last_first_present = (last_word < 10'd4) ? 10'd0 : last_word - 10'd4;
  assign segment_end        = (first_present < last_word + 10'd12) ? first_present : last_word + 10'd12;
  assign address_sum        = {4'd0, last_address} + segment_end - last_first_present;
  assign start_address      = (start_echo == 2'd0) ? 6'd0 : address_sum[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_word    <= 10'd0;
      last_address <= 6'd0;
    end else if (start_valid) begin
      last_word    <= det_word;
      last_address <= start_address;
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      window_address[shot_parity][start_echo] <= start_address;
    end
  end

  // Note where each shot ends
  // The y stream shows a shot's last word ten cycles ahead of the detector stream, early
  // enough to cut the window of any record whose window reaches past the shot end.
  assign end_parity_now = y_start ? ~end_parity : end_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_parity <= 1'b0;
      end_known  <= 2'b00;
    end else begin
      end_parity <= end_parity_now;
      if (y_active & y_last) begin
        end_known[end_parity_now] <= 1'b1;
      end else if (y_start) begin
        end_known[end_parity_now] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (y_active & y_last) begin
      end_word[end_parity_now] <= y_word;
    end
  end

  // Open windows: one from word ws-4 now, or ones from word 0 of the next shot
  assign begin_now   = start_valid & (det_word >= 10'd4);
  assign begin_later = start_valid & (det_word < 10'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      pending_end <= 10'd0;
      union_open  <= 1'b0;
      union_end   <= 10'd0;
    end else begin
      if (begin_later) begin
        pending     <= 1'b1;
        pending_end <= det_word + 10'd11;
      end else if (capture_start) begin
        pending <= 1'b0;
      end

      if (begin_now) begin
        union_open <= 1'b1;
        union_end  <= det_word + 10'd11;
      end else if (capture_start) begin
        union_open <= pending;
        union_end  <= pending_end;
      end
    end
  end

  // Write each word of the windows' union once, in order
  assign capture_parity_now = capture_start ? ~capture_parity : capture_parity;
  assign capture_word_now   = capture_start ? 10'd0 : capture_word + 10'd1;
  assign write_pointer_now  = capture_start ? 6'd0 : write_pointer;

  always_comb begin
    if (begin_now) begin
      member = 1'b1;
    end else if (capture_start) begin
      member = pending;
    end else begin
      member = union_open & (capture_word_now <= union_end);
    end
  end

  assign write = capture_active & shot_capture[capture_parity_now] & member;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_parity <= 1'b0;
      capture_word   <= 10'd0;
      write_pointer  <= 6'd0;
    end else begin
      capture_parity <= capture_parity_now;
      capture_word   <= capture_word_now;
      write_pointer  <= write_pointer_now + {5'd0, write};
    end
  end

  window_ring_sram u_ring (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (write),
    .write_addr  ({shot_bank[capture_parity_now], write_pointer_now}),
    .write_data  ({8'd0, delay_line[DELAY-1]}),
    .a_dout      (ring_a_dout),
    .read        (win_read),
    .read_addr   (win_addr),
    .b_dout      (win_data),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_a_addr),
    .bist_a_din  (bist_a_din),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_b_wen),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_b_addr),
    .bist_b_din  (bist_b_din)
  );

  // Describe the window of a record
  assign lookup_first = (lookup_word < 10'd4) ? 10'd0 : lookup_word - 10'd4;
  assign lookup_last  = end_known[lookup_parity] ? end_word[lookup_parity] : 10'h3FF;
  assign lookup_end   = (lookup_word + 10'd11 < lookup_last) ? lookup_word + 10'd11 : lookup_last;

  assign window         = shot_capture[lookup_parity];
  assign window_bank    = shot_bank[lookup_parity];
  assign window_start   = window_address[lookup_parity][lookup_echo];
  assign window_before  = (lookup_word < 10'd4) ? 3'(10'd4 - lookup_word) : 3'd0;
  assign window_present = 5'(lookup_end - lookup_first + 10'd1);
  assign shot_dropped   = shot_drop[lookup_parity];

endmodule
