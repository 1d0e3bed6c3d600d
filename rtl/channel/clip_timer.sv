// Echo edge timer

module clip_timer (
  input  logic        clk,
  input  logic        rst_n,

  // Detector stream
  input  logic [15:0] det_f0,
  input  logic [15:0] det_f1,
  input  logic [21:0] det_g0,
  input  logic [21:0] det_g1,
  input  logic        det_d0,
  input  logic        det_d1,
  input  logic        det_clip0,
  input  logic        det_clip1,
  input  logic        det_start,
  input  logic        det_active,
  input  logic        det_last,
  input  logic [9:0]  det_word,

  input  logic [3:0]  peak_shift,

  // Parity of the shot in the detector stream this cycle
  output logic        shot_parity,

  // Recorded echo starting in this word
  output logic        start_valid,
  output logic [1:0]  start_echo,

  // Timed echo or shot end, in order
  output logic        echo_valid,
  output logic        echo_shot_end,
  output logic        echo_lost,
  output logic        echo_parity,
  output logic [1:0]  echo_index,
  output logic        echo_clipped,
  output logic [15:0] echo_peak,
  output logic [10:0] echo_first,
  output logic [15:0] echo_lead,
  output logic [15:0] echo_trail,
  output logic [6:0]  echo_walk_index
);

  // Run that ends, with the operands of both edge divisions
  typedef struct packed {
    logic        echo;
    logic        shot_end;
    logic        lost;
    logic        parity;
    logic [1:0]  index;
    logic        clipped;
    logic [15:0] peak;
    logic [10:0] first;
    logic        first_zero;
    logic [21:0] lead_num;
    logic [21:0] lead_den;
    logic [10:0] last;
    logic [21:0] trail_num;
    logic [21:0] trail_den;
  } entry_t;

  // Run in progress
  typedef struct packed {
    logic        recorded;
    logic [1:0]  index;
    logic        clipped;
    logic [15:0] peak;
    logic [10:0] first;
    logic        first_zero;
    logic [21:0] lead_num;
    logic [21:0] lead_den;
  } run_t;

  // Entry after two quotient bits
  typedef struct packed {
    logic        echo;
    logic        shot_end;
    logic        lost;
    logic        parity;
    logic [1:0]  index;
    logic        clipped;
    logic [15:0] peak;
    logic [10:0] first;
    logic [10:0] lead_int;
    logic [10:0] last;
    logic [6:0]  width_index;
    logic [6:0]  width_index_less;
    logic [6:0]  peak_index;
    logic [21:0] lead_rem;
    logic [21:0] lead_den;
    logic [23:0] lead_den3;
    logic [1:0]  lead_quot;
    logic [21:0] trail_rem;
    logic [21:0] trail_den;
    logic [23:0] trail_den3;
    logic [1:0]  trail_quot;
  } divided_t;

  // Take two quotient bits in one radix-4 step
  function automatic logic [23:0] divide_step(input logic [21:0] rem, input logic [21:0] den,
                                              input logic [23:0] den3);
    logic [24:0] times4;
    logic [24:0] less1;
    logic [24:0] less2;
    logic [24:0] less3;
    times4 = {1'b0, rem, 2'b00};
    less1  = times4 - {3'b000, den};
    less2  = times4 - {2'b00, den, 1'b0};
    less3  = times4 - {1'b0, den3};
    if (!less3[24]) begin
      divide_step = {less3[21:0], 2'd3};
    end else if (!less2[24]) begin
      divide_step = {less2[21:0], 2'd2};
    end else if (!less1[24]) begin
      divide_step = {less1[21:0], 2'd1};
    end else begin
      divide_step = {times4[21:0], 2'd0};
    end
  endfunction

  logic        parity_q;
  logic        prev_d;
  logic [21:0] prev_g;
  logic [9:0]  prev_word;
  logic [2:0]  echo_count;
  logic        lost_q;
  run_t        run_q;
  logic [3:0]  peak_shift_copy [2];

  logic        stream_d;
  logic        continues;
  logic        start0;
  logic        start1;
  logic        end0;
  logic        end1;
  logic        forced;
  logic        shot_end;
  logic [2:0]  count_now;
  logic        recorded_start;
  logic        lost_next;
  logic [21:0] lead_low;
  logic [21:0] lead_high;
  logic [21:0] lead_num;
  logic [21:0] lead_den;
  logic [21:0] trail_high;
  logic [21:0] trail_low;
  logic [21:0] trail_den;
  run_t        run_new0;
  run_t        run_new1;
  run_t        run_at0;
  run_t        run_at1;
  entry_t      entry_a;
  entry_t      entry_b;
  logic        entry_a_valid;
  logic        entry_b_valid;
  logic        echo_b;

  logic        skid_valid;
  entry_t      skid_q;
  logic        stage1_valid;
  entry_t      stage1_q;
  logic        stage2_valid;
  divided_t    stage2_d;
  divided_t    stage2_q;
  logic [23:0] lead_den3;
  logic [23:0] trail_den3;
  logic [23:0] lead_high_bits;
  logic [23:0] trail_high_bits;
  logic [10:0] lead_int;
  logic [10:0] span;
  logic [15:0] peak_positive;
  logic [15:0] peak_shifted;
  logic [23:0] lead_low_bits;
  logic [23:0] trail_low_bits;
  logic [3:0]  lead_frac;
  logic [3:0]  trail_frac;

  // Track the shot parity shared by all shot tables
  assign shot_parity = det_start ? ~parity_q : parity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_q <= 1'b0;
    end else if (det_start) begin
      parity_q <= ~parity_q;
    end
  end

  // Keep the peak shift of each shot in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_shift_copy[0] <= 4'd4;
      peak_shift_copy[1] <= 4'd4;
    end else if (det_start) begin
      peak_shift_copy[~parity_q] <= peak_shift;
    end
  end

  // Find run edges in this word
  assign stream_d  = prev_d & ~det_start;
  assign continues = stream_d & det_d0;
  assign start0    = det_active & ~stream_d & det_d0;
  assign start1    = det_active & ~det_d0 & det_d1;
  assign end0      = det_active & stream_d & ~det_d0;
  assign end1      = det_active & det_d0 & ~det_d1;
  assign shot_end  = det_active & det_last;
  assign forced    = shot_end & det_d1;

  // Count echoes from zero in the first word of a shot
  assign count_now      = det_start ? 3'd0 : echo_count;
  assign recorded_start = ~count_now[2];
  assign lost_next      = (lost_q & ~det_start) | ((start0 | start1) & count_now[2]);

  // Form the leading-edge operands of a run that starts here
  assign lead_low  = start1 ? det_g0 : prev_g;
  assign lead_high = start1 ? det_g1 : det_g0;
  assign lead_num  = -lead_low;
  assign lead_den  = lead_high - lead_low;

  // Form the trailing-edge operands of a run that ends here
  // A crossing exactly at sample e+1 makes the numerator equal the divisor, which the
  // divider turns into the fraction 15 that the trailing edge is held at.
  assign trail_high = end1 ? det_g0 : prev_g;
  assign trail_low  = end1 ? det_g1 : det_g0;
  assign trail_den  = trail_high - trail_low;

  always_comb begin
    run_new0.recorded   = recorded_start;
    run_new0.index      = count_now[1:0];
    run_new0.clipped    = det_clip0;
    run_new0.peak       = det_f0;
    run_new0.first      = {det_word, 1'b0};
    run_new0.first_zero = det_start;
    run_new0.lead_num   = det_start ? 22'd0 : lead_num;
    run_new0.lead_den   = det_start ? 22'd1 : lead_den;

    run_new1.recorded   = recorded_start;
    run_new1.index      = count_now[1:0];
    run_new1.clipped    = det_clip1;
    run_new1.peak       = det_f1;
    run_new1.first      = {det_word, 1'b1};
    run_new1.first_zero = 1'b0;
    run_new1.lead_num   = lead_num;
    run_new1.lead_den   = lead_den;

    // Extend the run through sample 0
    if (continues) begin
      run_at0 = run_q;
      run_at0.clipped = run_q.clipped | det_clip0;
      if ($signed(det_f0) > $signed(run_q.peak)) begin
        run_at0.peak = det_f0;
      end
    end else begin
      run_at0 = run_new0;
    end

    // Extend the run through sample 1
    if (det_d0) begin
      run_at1 = run_at0;
      run_at1.clipped = run_at0.clipped | det_clip1;
      if ($signed(det_f1) > $signed(run_at0.peak)) begin
        run_at1.peak = det_f1;
      end
    end else begin
      run_at1 = run_new1;
    end
  end

  // Build up to two entries: a run that ends here, and a one-sample run at the shot end
  always_comb begin
    entry_a = '0;
    entry_a.parity = shot_parity;
    entry_a.lost   = lost_next;
    if (end0) begin
      entry_a.echo       = run_q.recorded;
      entry_a.index      = run_q.index;
      entry_a.clipped    = run_q.clipped;
      entry_a.peak       = run_q.peak;
      entry_a.first      = run_q.first;
      entry_a.first_zero = run_q.first_zero;
      entry_a.lead_num   = run_q.lead_num;
      entry_a.lead_den   = run_q.lead_den;
      entry_a.last       = {prev_word, 1'b1};
      entry_a.trail_num  = trail_high;
      entry_a.trail_den  = trail_den;
    end else if (end1) begin
      entry_a.echo       = run_at0.recorded;
      entry_a.index      = run_at0.index;
      entry_a.clipped    = run_at0.clipped;
      entry_a.peak       = run_at0.peak;
      entry_a.first      = run_at0.first;
      entry_a.first_zero = run_at0.first_zero;
      entry_a.lead_num   = run_at0.lead_num;
      entry_a.lead_den   = run_at0.lead_den;
      entry_a.last       = {det_word, 1'b0};
      entry_a.trail_num  = trail_high;
      entry_a.trail_den  = trail_den;
    end else if (forced) begin
      entry_a.echo       = run_at1.recorded;
      entry_a.index      = run_at1.index;
      entry_a.clipped    = run_at1.clipped;
      entry_a.peak       = run_at1.peak;
      entry_a.first      = run_at1.first;
      entry_a.first_zero = run_at1.first_zero;
      entry_a.lead_num   = run_at1.lead_num;
      entry_a.lead_den   = run_at1.lead_den;
      entry_a.last       = {det_word, 1'b1};
      entry_a.trail_num  = 22'd0;
      entry_a.trail_den  = 22'd1;
    end

    entry_b = '0;
    entry_b.parity     = shot_parity;
    entry_b.lost       = lost_next;
    entry_b.shot_end   = 1'b1;
    entry_b.echo       = run_new1.recorded;
    entry_b.index      = run_new1.index;
    entry_b.clipped    = run_new1.clipped;
    entry_b.peak       = run_new1.peak;
    entry_b.first      = run_new1.first;
    entry_b.lead_num   = run_new1.lead_num;
    entry_b.lead_den   = run_new1.lead_den;
    entry_b.last       = {det_word, 1'b1};
    entry_b.trail_num  = 22'd0;
    entry_b.trail_den  = 22'd1;

    // The shot end rides on the last entry of the shot
    echo_b           = end0 & forced & run_new1.recorded;
    entry_a.shot_end = shot_end & ~echo_b;
    entry_a_valid    = entry_a.echo | entry_a.shot_end;
    entry_b_valid    = echo_b;
  end

  // Update the run state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_d     <= 1'b0;
      prev_g     <= 22'd0;
      prev_word  <= 10'd0;
      echo_count <= 3'd0;
      lost_q     <= 1'b0;
      run_q      <= '0;
    end else begin
      prev_d    <= det_active & det_d1 & ~det_last;
      prev_g    <= det_g1;
      prev_word <= det_word;
      run_q     <= run_at1;
      echo_count <= count_now + {2'b00, (start0 | start1) & recorded_start};
      lost_q     <= lost_next;
    end
  end

  // Report recorded starts to the window capture
  assign start_valid = (start0 | start1) & recorded_start;
  assign start_echo  = count_now[1:0];

  // Issue one entry a cycle; a second one waits a cycle in the skid register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid   <= 1'b0;
      skid_q       <= '0;
      stage1_valid <= 1'b0;
      stage1_q     <= '0;
    end else begin
      if (skid_valid) begin
        stage1_valid <= 1'b1;
        stage1_q     <= skid_q;
        skid_valid   <= entry_a_valid;
        skid_q       <= entry_a;
      end else begin
        stage1_valid <= entry_a_valid;
        stage1_q     <= entry_a;
        skid_valid   <= entry_b_valid;
        skid_q       <= entry_b;
      end
    end
  end

  // Divide: two quotient bits, width index bounds, peak index
  always_comb begin
    lead_den3       = {2'b00, stage1_q.lead_den} + {1'b0, stage1_q.lead_den, 1'b0};
    trail_den3      = {2'b00, stage1_q.trail_den} + {1'b0, stage1_q.trail_den, 1'b0};
    lead_high_bits  = divide_step(stage1_q.lead_num, stage1_q.lead_den, lead_den3);
    trail_high_bits = divide_step(stage1_q.trail_num, stage1_q.trail_den, trail_den3);

    lead_int = stage1_q.first_zero ? 11'd0 : stage1_q.first - 11'd1;
    span     = stage1_q.last - lead_int;

    peak_positive = stage1_q.peak[15] ? 16'd0 : stage1_q.peak;
    peak_shifted  = peak_positive >> peak_shift_copy[stage1_q.parity];

    stage2_d.echo             = stage1_q.echo;
    stage2_d.shot_end         = stage1_q.shot_end;
    stage2_d.lost             = stage1_q.lost;
    stage2_d.parity           = stage1_q.parity;
    stage2_d.index            = stage1_q.index;
    stage2_d.clipped          = stage1_q.clipped;
    stage2_d.peak             = stage1_q.peak;
    stage2_d.first            = stage1_q.first;
    stage2_d.lead_int         = lead_int;
    stage2_d.last             = stage1_q.last;
    stage2_d.width_index      = (span > 11'd127) ? 7'd127 : span[6:0];
    stage2_d.width_index_less = (span > 11'd128) ? 7'd127 : (span == 11'd0) ? 7'd0 : 7'(span - 11'd1);
    stage2_d.peak_index       = (peak_shifted > 16'd127) ? 7'd127 : peak_shifted[6:0];
    stage2_d.lead_rem         = lead_high_bits[23:2];
    stage2_d.lead_den         = stage1_q.lead_den;
    stage2_d.lead_den3        = lead_den3;
    stage2_d.lead_quot        = lead_high_bits[1:0];
    stage2_d.trail_rem        = trail_high_bits[23:2];
    stage2_d.trail_den        = stage1_q.trail_den;
    stage2_d.trail_den3       = trail_den3;
    stage2_d.trail_quot       = trail_high_bits[1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_q     <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_q     <= stage2_d;
    end
  end

  // Finish both divisions and pick the walk-table index
  always_comb begin
    lead_low_bits  = divide_step(stage2_q.lead_rem, stage2_q.lead_den, stage2_q.lead_den3);
    trail_low_bits = divide_step(stage2_q.trail_rem, stage2_q.trail_den, stage2_q.trail_den3);
    lead_frac      = {stage2_q.lead_quot, lead_low_bits[1:0]};
    trail_frac     = {stage2_q.trail_quot, trail_low_bits[1:0]};

    echo_valid    = stage2_valid & stage2_q.echo;
    echo_shot_end = stage2_valid & stage2_q.shot_end;
    echo_lost     = stage2_q.lost;
    echo_parity   = stage2_q.parity;
    echo_index    = stage2_q.index;
    echo_clipped  = stage2_q.clipped;
    echo_peak     = stage2_q.peak;
    echo_first    = stage2_q.first;
    echo_lead     = {1'b0, stage2_q.lead_int, lead_frac};
    echo_trail    = {1'b0, stage2_q.last, trail_frac};

    // Width >> 4 is the span less one when the trailing fraction is below the leading one
    if (!stage2_q.clipped) begin
      echo_walk_index = stage2_q.peak_index;
    end else if (trail_frac < lead_frac) begin
      echo_walk_index = stage2_q.width_index_less;
    end else begin
      echo_walk_index = stage2_q.width_index;
    end
  end

endmodule
