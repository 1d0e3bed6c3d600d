// Clip timer unit test

`timescale 1ns/1ps

module clip_timer_tb;

  localparam int WORDS = 20000;
  localparam int MAX_ECHOES = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] det_f0;
  logic [15:0] det_f1;
  logic [21:0] det_g0;
  logic [21:0] det_g1;
  logic        det_d0;
  logic        det_d1;
  logic        det_clip0;
  logic        det_clip1;
  logic        det_start;
  logic        det_active;
  logic        det_last;
  logic [9:0]  det_word;
  logic [3:0]  peak_shift;

  logic        shot_parity;
  logic        start_valid;
  logic [1:0]  start_echo;
  logic        echo_valid;
  logic        echo_shot_end;
  logic        echo_lost;
  logic        echo_parity;
  logic [1:0]  echo_index;
  logic        echo_clipped;
  logic [15:0] echo_peak;
  logic [10:0] echo_first;
  logic [15:0] echo_lead;
  logic [15:0] echo_trail;
  logic [6:0]  echo_walk_index;

  clip_timer dut (.*);

  always #5 clk = ~clk;

  // Stimulus, one entry per word
  logic [15:0] f_in [WORDS][2];
  logic [21:0] g_in [WORDS][2];
  logic        clip_in [WORDS][2];
  logic        start_in [WORDS];
  logic        active_in [WORDS];
  logic        last_in [WORDS];
  logic [9:0]  word_in [WORDS];
  logic [3:0]  shift_in [WORDS];

  // Expected events in order: kind 0 echo, 1 shot end
  int          exp_kind [MAX_ECHOES];
  int          exp_index [MAX_ECHOES];
  int          exp_clipped [MAX_ECHOES];
  int          exp_peak [MAX_ECHOES];
  int          exp_first [MAX_ECHOES];
  int          exp_lead [MAX_ECHOES];
  int          exp_trail [MAX_ECHOES];
  int          exp_walk [MAX_ECHOES];
  int          exp_lost [MAX_ECHOES];
  int          exp_cycle [MAX_ECHOES];
  int          exp_count;
  int          exp_starts [MAX_ECHOES];
  int          exp_start_count;

  int          got_count;
  int          got_start_count;
  int          errors;
  int          cycle;
  int          max_latency;
  int          skid_events;

  function automatic int sample_g(int w, int k);
    return $signed(g_in[w][k]);
  endfunction

  // Build a stream of shots: mostly short ones that end at the next marker, some full ones
  task automatic build_stream();
    int w;
    int length;
    int state;
    int run_left;
    int shot;
    w = 0;
    shot = 0;
    while (w < WORDS) begin
      if (shot % 12 == 11) begin
        length = 687;
      end else begin
        length = 1 + $urandom_range(0, 30);
      end
      for (int i = 0; i < length && w < WORDS; i++) begin
        start_in[w]  = (i == 0);
        active_in[w] = 1'b1;
        last_in[w]   = (i == length - 1);
        word_in[w]   = 10'(i);
        w++;
      end
      // Idle words follow a full shot only
      if (length == 687) begin
        for (int i = 0; i < 3 && w < WORDS; i++) begin
          start_in[w]  = 1'b0;
          active_in[w] = 1'b0;
          last_in[w]   = 1'b0;
          word_in[w]   = 10'd0;
          w++;
        end
      end
      shot++;
    end
    // The final shot must end inside the stream
    for (int i = WORDS - 1; i >= 0; i--) begin
      if (start_in[i]) begin
        for (int j = i; j < WORDS; j++) begin
          active_in[j] = 1'b0;
          last_in[j]   = 1'b0;
          start_in[j]  = 1'b0;
        end
        if (i > 0) begin
          last_in[i-1] = active_in[i-1];
        end
        break;
      end
    end

    // Samples: runs of detections of random length with extreme and small values
    state = 0;
    run_left = 0;
    for (int i = 0; i < WORDS; i++) begin
      shift_in[i] = 4'($urandom_range(0, 15));
      for (int k = 0; k < 2; k++) begin
        int magnitude;
        if (run_left == 0) begin
          state = 1 - state;
          run_left = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 40) : $urandom_range(1, 2);
        end
        run_left--;
        case ($urandom_range(0, 3))
          0: magnitude = $urandom_range(0, 3);
          1: magnitude = $urandom_range(0, 1000);
          2: magnitude = $urandom_range(0, 2097151);
          default: magnitude = 2097151;
        endcase
        if (state == 1) begin
          g_in[i][k] = 22'(magnitude < 1 ? 1 : magnitude);
        end else begin
          g_in[i][k] = 22'(-((magnitude == 2097151) ? 2097152 : magnitude));
        end
        f_in[i][k]    = 16'($urandom);
        clip_in[i][k] = ($urandom_range(0, 9) == 0);
      end
    end
  endtask

  // Reference: find runs per shot and time their edges
  task automatic build_expected();
    int w;
    int shot_first;
    int shot_last;
    int n;
    int s;
    int e;
    int count;
    int lost;
    int ps;
    exp_count = 0;
    exp_start_count = 0;
    w = 0;
    while (w < WORDS) begin
      if (!start_in[w]) begin
        w++;
        continue;
      end
      shot_first = w;
      shot_last = w;
      while (!last_in[shot_last]) begin
        shot_last++;
      end
      ps = shift_in[shot_first];
      count = 0;
      lost = 0;
      n = 0;
      while (n < 2 * (shot_last - shot_first + 1)) begin
        if (sample_g(shot_first + n / 2, n % 2) > 0) begin
          int lead;
          int trail;
          int width;
          int peak;
          int clipped;
          int walk;
          int end_cycle;
          s = n;
          e = n;
          while (e + 1 < 2 * (shot_last - shot_first + 1) && sample_g(shot_first + (e + 1) / 2, (e + 1) % 2) > 0) begin
            e++;
          end
          if (count < 4) begin
            longint num;
            longint den;
            exp_starts[exp_start_count] = (count << 16) | (s / 2);
            exp_start_count++;
            if (s == 0) begin
              lead = 0;
            end else begin
              num = -sample_g(shot_first + (s - 1) / 2, (s - 1) % 2);
              den = sample_g(shot_first + s / 2, s % 2) - sample_g(shot_first + (s - 1) / 2, (s - 1) % 2);
              lead = 16 * (s - 1) + int'((16 * num) / den);
            end
            if (e == 2 * (shot_last - shot_first + 1) - 1) begin
              trail = 16 * e;
              end_cycle = shot_last;
            end else begin
              num = sample_g(shot_first + e / 2, e % 2);
              den = sample_g(shot_first + e / 2, e % 2) - sample_g(shot_first + (e + 1) / 2, (e + 1) % 2);
              trail = 16 * e + (((16 * num) / den) > 15 ? 15 : int'((16 * num) / den));
              end_cycle = shot_first + (e + 1) / 2;
            end
            width = (trail - lead > 4095) ? 4095 : trail - lead;
            peak = -32768;
            clipped = 0;
            for (int m = s; m <= e; m++) begin
              int value;
              value = $signed(f_in[shot_first + m / 2][m % 2]);
              if (value > peak) begin
                peak = value;
              end
              clipped |= clip_in[shot_first + m / 2][m % 2];
            end
            if (clipped) begin
              walk = (width >> 4) > 127 ? 127 : (width >> 4);
            end else begin
              walk = ((peak < 0 ? 0 : peak) >> ps) > 127 ? 127 : ((peak < 0 ? 0 : peak) >> ps);
            end
            exp_kind[exp_count]    = 0;
            exp_index[exp_count]   = count;
            exp_clipped[exp_count] = clipped;
            exp_peak[exp_count]    = peak & 16'hFFFF;
            exp_first[exp_count]   = s;
            exp_lead[exp_count]    = lead;
            exp_trail[exp_count]   = trail;
            exp_walk[exp_count]    = walk;
            exp_cycle[exp_count]   = end_cycle;
            exp_count++;
          end else begin
            lost = 1;
          end
          count++;
          n = e + 1;
        end else begin
          n++;
        end
      end
      exp_kind[exp_count]  = 1;
      exp_lost[exp_count]  = lost;
      exp_cycle[exp_count] = shot_last;
      exp_count++;
      w = shot_last + 1;
    end
  endtask

  // Drive one word per cycle
  task automatic drive(int w);
    if (w < WORDS) begin
      det_f0     = f_in[w][0];
      det_f1     = f_in[w][1];
      det_g0     = g_in[w][0];
      det_g1     = g_in[w][1];
      det_d0     = $signed(g_in[w][0]) > 0;
      det_d1     = $signed(g_in[w][1]) > 0;
      det_clip0  = clip_in[w][0];
      det_clip1  = clip_in[w][1];
      det_start  = start_in[w];
      det_active = active_in[w];
      det_last   = last_in[w];
      det_word   = word_in[w];
      peak_shift = start_in[w] ? shift_in[w] : 4'($urandom);
    end else begin
      det_f0     = '0;
      det_f1     = '0;
      det_g0     = '0;
      det_g1     = '0;
      det_d0     = 1'b0;
      det_d1     = 1'b0;
      det_clip0  = 1'b0;
      det_clip1  = 1'b0;
      det_start  = 1'b0;
      det_active = 1'b0;
      det_last   = 1'b0;
      det_word   = '0;
      peak_shift = '0;
    end
  endtask

  task automatic check_echo();
    int i;
    i = got_count;
    if (i >= exp_count || exp_kind[i] != 0) begin
      $display("FAIL cycle %0d: unexpected echo (event %0d)", cycle, i);
      errors++;
    end else begin
      if (echo_index != 2'(exp_index[i]) || echo_clipped != 1'(exp_clipped[i]) || echo_peak != 16'(exp_peak[i])
          || echo_first != 11'(exp_first[i]) || echo_lead != 16'(exp_lead[i]) || echo_trail != 16'(exp_trail[i])
          || echo_walk_index != 7'(exp_walk[i])) begin
        $display("FAIL cycle %0d: echo %0d got idx %0d clip %0d peak %0d s %0d lead %0d trail %0d walk %0d",
                 cycle, i, echo_index, echo_clipped, $signed(echo_peak), echo_first, echo_lead, echo_trail, echo_walk_index);
        $display("     expected idx %0d clip %0d peak %0d s %0d lead %0d trail %0d walk %0d",
                 exp_index[i], exp_clipped[i], $signed(16'(exp_peak[i])), exp_first[i], exp_lead[i], exp_trail[i], exp_walk[i]);
        errors++;
      end
      if (cycle - exp_cycle[i] > max_latency) begin
        max_latency = cycle - exp_cycle[i];
      end
      if (cycle - exp_cycle[i] == 3) begin
        skid_events++;
      end
    end
    got_count++;
  endtask

  task automatic check_shot_end();
    int i;
    i = got_count;
    if (i >= exp_count || exp_kind[i] != 1) begin
      $display("FAIL cycle %0d: unexpected shot end (event %0d)", cycle, i);
      errors++;
    end else if (echo_lost != 1'(exp_lost[i])) begin
      $display("FAIL cycle %0d: shot end lost %0d, expected %0d", cycle, echo_lost, exp_lost[i]);
      errors++;
    end
    got_count++;
  endtask

  initial begin
    errors = 0;
    got_count = 0;
    got_start_count = 0;
    max_latency = 0;
    skid_events = 0;
    build_stream();
    build_expected();
    if ($test$plusargs("inject")) begin
      exp_lead[0] = exp_lead[0] + 1;
    end
    $display("clip_timer_tb: %0d words, %0d expected events, %0d recorded starts", WORDS, exp_count, exp_start_count);
    drive(WORDS);
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    cycle = 0;
    for (int w = 0; w < WORDS + 8; w++) begin
      @(negedge clk);
      drive(w);
      cycle = w;
      #1;
      if (echo_valid) begin
        check_echo();
      end
      if (echo_shot_end) begin
        check_shot_end();
      end
      if (start_valid) begin
        if (got_start_count >= exp_start_count
            || {start_echo, det_word} != {2'(exp_starts[got_start_count] >> 16), 10'(exp_starts[got_start_count])}) begin
          $display("FAIL cycle %0d: start echo %0d word %0d", cycle, start_echo, det_word);
          errors++;
        end
        got_start_count++;
      end
      if (w % 5000 == 0) begin
        $display("clip_timer_tb: word %0d, %0d events checked", w, got_count);
      end
    end
    if (got_count != exp_count || got_start_count != exp_start_count) begin
      $display("FAIL: %0d of %0d events, %0d of %0d starts", got_count, exp_count, got_start_count, exp_start_count);
      errors++;
    end
    $display("clip_timer_tb: latency at most %0d cycles after the closing word, %0d events through the skid register",
             max_latency, skid_events);
    if (max_latency > 3) begin
      $display("FAIL: latency %0d", max_latency);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS clip_timer_tb");
    end else begin
      $display("FAIL clip_timer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
