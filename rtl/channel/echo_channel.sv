// Echo channel partition

module echo_channel #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,

  // ADC samples
  input  logic [19:0] adc_data,
  input  logic        adc_shot,

  // Configuration bus
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_kind,
  input  logic [6:0]  cfg_addr,
  input  logic [29:0] cfg_data,

  // Record stream
  output logic        rec_valid,
  output logic [79:0] rec_data,
  input  logic        rec_ready,

  // Window ring reads
  input  logic        win_read,
  input  logic [7:0]  win_addr,
  input  logic        win_release,
  output logic [31:0] win_data,

  // Memory BIST
  input  logic        bist_en,
  input  logic        bist_port_b,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_hold,
  output logic [2:0]  bist_fail
);

  // Cycles from a word on the y stream to the same word on the detector stream
  localparam int DETECT_LAG = 10;

  logic        func_rst_n;
  logic        bist_hold_q;

  logic [9:0]  in_x0;
  logic [9:0]  in_x1;
  logic        in_start;
  logic        in_active;
  logic        in_last;
  logic [9:0]  in_word;

  logic signed [11:0] y0;
  logic signed [11:0] y1;
  logic        y_full0;
  logic        y_full1;
  logic        y_start;
  logic        y_active;
  logic        y_last;
  logic [9:0]  y_word;

  logic signed [15:0] f0;
  logic signed [15:0] f1;
  logic        f_clip0;
  logic        f_clip1;
  logic        f_start;
  logic        f_active;
  logic        f_last;
  logic [9:0]  f_word;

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

  logic [3:0]  ambient_shift;
  logic [3:0]  undershoot_shift;
  logic [9:0]  undershoot_level;
  logic [7:0]  holdoff;
  logic [TAPS/2*8-1:0] coeff;
  logic [7:0]  cfar_scale;
  logic [15:0] cfar_offset;
  logic [3:0]  peak_shift;
  logic        window_enable;
  logic        table_swap;
  logic [7:0]  shot_number;
  logic        table_write;
  logic [6:0]  table_index;
  logic [29:0] table_data;

  logic        shot_parity;
  logic        start_valid;
  logic [1:0]  start_echo;

  logic        timed_valid;
  logic        timed_shot_end;
  logic        timed_lost;
  logic        timed_parity;
  logic [1:0]  timed_index;
  logic        timed_clipped;
  logic [15:0] timed_peak;
  logic [10:0] timed_first;
  logic [15:0] timed_lead;
  logic [15:0] timed_trail;
  logic [6:0]  timed_walk_index;

  logic        corrected_valid;
  logic        corrected_shot_end;
  logic        corrected_lost;
  logic        corrected_parity;
  logic [1:0]  corrected_index;
  logic        corrected_clipped;
  logic [15:0] corrected_peak;
  logic [9:0]  corrected_word;
  logic [15:0] corrected_time;
  logic [11:0] corrected_width;

  logic        window;
  logic [1:0]  window_bank;
  logic [5:0]  window_start;
  logic [2:0]  window_before;
  logic [4:0]  window_present;
  logic        shot_dropped;

  logic        walk_bist_en;
  logic        walk_bist_men;
  logic        walk_bist_wen;
  logic        walk_bist_ren;
  logic [7:0]  walk_bist_addr;
  logic        walk_bist_din;
  logic [31:0] walk_dout;
  logic        ring_bist_en;
  logic        ring_a_bist_men;
  logic        ring_a_bist_wen;
  logic        ring_a_bist_ren;
  logic [7:0]  ring_a_bist_addr;
  logic        ring_a_bist_din;
  logic        ring_b_bist_men;
  logic        ring_b_bist_wen;
  logic        ring_b_bist_ren;
  logic [7:0]  ring_b_bist_addr;
  logic        ring_b_bist_din;
  logic [31:0] ring_a_dout;

  // Scan chains are stitched after synthesis
  assign scan_out = 6'd0;

  // Hold the functional logic in reset during BIST
  reset_root u_func_reset (
    .test_mode   (test_mode),
    .rst_n       (rst_n),
    .rst_n_piped (rst_n),
    .hold        (bist_hold_q),
    .rst_n_out   (func_rst_n)
  );

  // Signal processing front end
  sample_input u_sample_input (
    .clk       (clk),
    .rst_n     (func_rst_n),
    .adc_data  (adc_data),
    .adc_shot  (adc_shot),
    .in_x0     (in_x0),
    .in_x1     (in_x1),
    .in_start  (in_start),
    .in_active (in_active),
    .in_last   (in_last),
    .in_word   (in_word)
  );

  baseline_tracker u_baseline_tracker (
    .clk              (clk),
    .rst_n            (func_rst_n),
    .in_x0            (in_x0),
    .in_x1            (in_x1),
    .in_start         (in_start),
    .in_active        (in_active),
    .in_last          (in_last),
    .in_word          (in_word),
    .ambient_shift    (ambient_shift),
    .undershoot_shift (undershoot_shift),
    .undershoot_level (undershoot_level),
    .holdoff          (holdoff),
    .y0               (y0),
    .y1               (y1),
    .y_full0          (y_full0),
    .y_full1          (y_full1),
    .y_start          (y_start),
    .y_active         (y_active),
    .y_last           (y_last),
    .y_word           (y_word)
  );

  matched_filter #(
    .TAPS (TAPS)
  ) u_matched_filter (
    .clk      (clk),
    .rst_n    (func_rst_n),
    .y0       (y0),
    .y1       (y1),
    .y_full0  (y_full0),
    .y_full1  (y_full1),
    .y_start  (y_start),
    .y_active (y_active),
    .y_last   (y_last),
    .y_word   (y_word),
    .coeff    (coeff),
    .f0       (f0),
    .f1       (f1),
    .f_clip0  (f_clip0),
    .f_clip1  (f_clip1),
    .f_start  (f_start),
    .f_active (f_active),
    .f_last   (f_last),
    .f_word   (f_word)
  );

  cfar_detector u_cfar_detector (
    .clk         (clk),
    .rst_n       (func_rst_n),
    .f0          (f0),
    .f1          (f1),
    .f_clip0     (f_clip0),
    .f_clip1     (f_clip1),
    .f_start     (f_start),
    .f_active    (f_active),
    .f_last      (f_last),
    .f_word      (f_word),
    .cfar_scale  (cfar_scale),
    .cfar_offset (cfar_offset),
    .det_f0      (det_f0),
    .det_f1      (det_f1),
    .det_g0      (det_g0),
    .det_g1      (det_g1),
    .det_d0      (det_d0),
    .det_d1      (det_d1),
    .det_clip0   (det_clip0),
    .det_clip1   (det_clip1),
    .det_start   (det_start),
    .det_active  (det_active),
    .det_last    (det_last),
    .det_word    (det_word)
  );

  // Configuration
  channel_config #(
    .TAPS (TAPS)
  ) u_config (
    .clk              (clk),
    .rst_n            (func_rst_n),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_kind         (cfg_kind),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .in_start         (in_start),
    .ambient_shift    (ambient_shift),
    .undershoot_shift (undershoot_shift),
    .undershoot_level (undershoot_level),
    .holdoff          (holdoff),
    .coeff            (coeff),
    .cfar_scale       (cfar_scale),
    .cfar_offset      (cfar_offset),
    .peak_shift       (peak_shift),
    .window_enable    (window_enable),
    .table_swap       (table_swap),
    .shot_number      (shot_number),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_data       (table_data)
  );

  // Echo timing, walk correction and records
  clip_timer u_clip_timer (
    .clk             (clk),
    .rst_n           (func_rst_n),
    .det_f0          (det_f0),
    .det_f1          (det_f1),
    .det_g0          (det_g0),
    .det_g1          (det_g1),
    .det_d0          (det_d0),
    .det_d1          (det_d1),
    .det_clip0       (det_clip0),
    .det_clip1       (det_clip1),
    .det_start       (det_start),
    .det_active      (det_active),
    .det_last        (det_last),
    .det_word        (det_word),
    .peak_shift      (peak_shift),
    .shot_parity     (shot_parity),
    .start_valid     (start_valid),
    .start_echo      (start_echo),
    .echo_valid      (timed_valid),
    .echo_shot_end   (timed_shot_end),
    .echo_lost       (timed_lost),
    .echo_parity     (timed_parity),
    .echo_index      (timed_index),
    .echo_clipped    (timed_clipped),
    .echo_peak       (timed_peak),
    .echo_first      (timed_first),
    .echo_lead       (timed_lead),
    .echo_trail      (timed_trail),
    .echo_walk_index (timed_walk_index)
  );

  walk_corrector u_walk_corrector (
    .clk             (clk),
    .rst_n           (func_rst_n),
    .det_start       (det_start),
    .shot_parity     (shot_parity),
    .table_swap      (table_swap),
    .table_write     (table_write),
    .table_index     (table_index),
    .table_data      (table_data),
    .echo_valid      (timed_valid),
    .echo_shot_end   (timed_shot_end),
    .echo_lost       (timed_lost),
    .echo_parity     (timed_parity),
    .echo_index      (timed_index),
    .echo_clipped    (timed_clipped),
    .echo_peak       (timed_peak),
    .echo_first      (timed_first),
    .echo_lead       (timed_lead),
    .echo_trail      (timed_trail),
    .echo_walk_index (timed_walk_index),
    .bist_en         (walk_bist_en),
    .bist_men        (walk_bist_men),
    .bist_wen        (walk_bist_wen),
    .bist_ren        (walk_bist_ren),
    .bist_addr       (walk_bist_addr),
    .bist_din        (walk_bist_din),
    .table_dout      (walk_dout),
    .out_valid       (corrected_valid),
    .out_shot_end    (corrected_shot_end),
    .out_lost        (corrected_lost),
    .out_parity      (corrected_parity),
    .out_index       (corrected_index),
    .out_clipped     (corrected_clipped),
    .out_peak        (corrected_peak),
    .out_word        (corrected_word),
    .out_time        (corrected_time),
    .out_width       (corrected_width)
  );

  window_capture #(
    .DETECT_LAG (DETECT_LAG)
  ) u_window_capture (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .y0             (y0),
    .y1             (y1),
    .y_start        (y_start),
    .y_active       (y_active),
    .y_last         (y_last),
    .y_word         (y_word),
    .det_start      (det_start),
    .det_active     (det_active),
    .det_word       (det_word),
    .shot_parity    (shot_parity),
    .window_enable  (window_enable),
    .start_valid    (start_valid),
    .start_echo     (start_echo),
    .lookup_parity  (corrected_parity),
    .lookup_echo    (corrected_index),
    .lookup_word    (corrected_word),
    .window         (window),
    .window_bank    (window_bank),
    .window_start   (window_start),
    .window_before  (window_before),
    .window_present (window_present),
    .shot_dropped   (shot_dropped),
    .win_read       (win_read),
    .win_addr       (win_addr),
    .win_release    (win_release),
    .win_data       (win_data),
    .bist_en        (ring_bist_en),
    .bist_a_men     (ring_a_bist_men),
    .bist_a_wen     (ring_a_bist_wen),
    .bist_a_ren     (ring_a_bist_ren),
    .bist_a_addr    (ring_a_bist_addr),
    .bist_a_din     (ring_a_bist_din),
    .bist_b_men     (ring_b_bist_men),
    .bist_b_wen     (ring_b_bist_wen),
    .bist_b_ren     (ring_b_bist_ren),
    .bist_b_addr    (ring_b_bist_addr),
    .bist_b_din     (ring_b_bist_din),
    .ring_a_dout    (ring_a_dout)
  );

  record_builder u_record_builder (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .scan_en        (scan_en),
    .det_start      (det_start),
    .shot_parity    (shot_parity),
    .shot_number    (shot_number),
    .echo_valid     (corrected_valid),
    .echo_shot_end  (corrected_shot_end),
    .echo_lost      (corrected_lost),
    .echo_parity    (corrected_parity),
    .echo_index     (corrected_index),
    .echo_clipped   (corrected_clipped),
    .echo_peak      (corrected_peak),
    .echo_time      (corrected_time),
    .echo_width     (corrected_width),
    .window         (window),
    .window_bank    (window_bank),
    .window_start   (window_start),
    .window_before  (window_before),
    .window_present (window_present),
    .shot_dropped   (shot_dropped),
    .rec_ready      (rec_ready),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data)
  );

  // Memory BIST collar
  bist_collar u_bist_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bist_en     (bist_en),
    .bist_port_b (bist_port_b),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_hold   (bist_hold),
    .hold        (bist_hold_q),
    .walk_en     (walk_bist_en),
    .walk_men    (walk_bist_men),
    .walk_wen    (walk_bist_wen),
    .walk_ren    (walk_bist_ren),
    .walk_addr   (walk_bist_addr),
    .walk_din    (walk_bist_din),
    .walk_dout   (walk_dout),
    .ring_en     (ring_bist_en),
    .ring_a_men  (ring_a_bist_men),
    .ring_a_wen  (ring_a_bist_wen),
    .ring_a_ren  (ring_a_bist_ren),
    .ring_a_addr (ring_a_bist_addr),
    .ring_a_din  (ring_a_bist_din),
    .ring_a_dout (ring_a_dout),
    .ring_b_men  (ring_b_bist_men),
    .ring_b_wen  (ring_b_bist_wen),
    .ring_b_ren  (ring_b_bist_ren),
    .ring_b_addr (ring_b_bist_addr),
    .ring_b_din  (ring_b_bist_din),
    .ring_b_dout (win_data),
    .fail        (bist_fail)
  );

endmodule
