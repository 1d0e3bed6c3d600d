// DSP front end testbench

`timescale 1ns / 1ps

module dsp_tb #(
  parameter int TAPS = 8
);

  localparam int MAX_EDGES = 20000;

  logic                 clk;
  logic                 rst_n;
  logic [19:0]          adc_data;
  logic                 adc_shot;
  logic [3:0]           ambient_shift;
  logic [3:0]           undershoot_shift;
  logic [9:0]           undershoot_level;
  logic [7:0]           holdoff;
  logic [TAPS/2*8-1:0]  coeff;
  logic [7:0]           cfar_scale;
  logic [15:0]          cfar_offset;

  logic [9:0]           in_x0;
  logic [9:0]           in_x1;
  logic                 in_start;
  logic                 in_active;
  logic                 in_last;
  logic [9:0]           in_word;
  logic signed [11:0]   y0;
  logic signed [11:0]   y1;
  logic                 y_full0;
  logic                 y_full1;
  logic                 y_start;
  logic                 y_active;
  logic                 y_last;
  logic [9:0]           y_word;
  logic signed [15:0]   f0;
  logic signed [15:0]   f1;
  logic                 f_clip0;
  logic                 f_clip1;
  logic                 f_start;
  logic                 f_active;
  logic                 f_last;
  logic [9:0]           f_word;
  logic signed [15:0]   det_f0;
  logic signed [15:0]   det_f1;
  logic signed [21:0]   det_g0;
  logic signed [21:0]   det_g1;
  logic                 det_d0;
  logic                 det_d1;
  logic                 det_clip0;
  logic                 det_clip1;
  logic                 det_start;
  logic                 det_active;
  logic                 det_last;
  logic [9:0]           det_word;

  logic [120:0]         stimulus [MAX_EDGES];
  logic [39:0]          expect_y [MAX_EDGES];
  logic [47:0]          expect_f [MAX_EDGES];
  logic [93:0]          expect_det [MAX_EDGES];

  int                   edges;
  int                   checked;
  int                   errors;
  string                cases;

  sample_input u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_data  (adc_data),
    .adc_shot  (adc_shot),
    .in_x0     (in_x0),
    .in_x1     (in_x1),
    .in_start  (in_start),
    .in_active (in_active),
    .in_last   (in_last),
    .in_word   (in_word)
  );

  baseline_tracker u_baseline (
    .clk              (clk),
    .rst_n            (rst_n),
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
  ) u_filter (
    .clk      (clk),
    .rst_n    (rst_n),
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

  cfar_detector u_cfar (
    .clk         (clk),
    .rst_n       (rst_n),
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

  initial begin
    clk = 1'b0;
    forever #3.636 clk = !clk;
  end

  // Apply the inputs of edge i after edge i-1
  task automatic apply(input int edge_index);
    logic [120:0] word;
    word             = stimulus[edge_index];
    rst_n            = word[119];
    adc_shot         = word[118];
    adc_data         = word[117:98];
    ambient_shift    = word[97:94];
    undershoot_shift = word[93:90];
    undershoot_level = word[89:80];
    holdoff          = word[79:72];
    cfar_scale       = word[71:64];
    cfar_offset      = word[63:48];
    coeff            = word[TAPS/2*8-1:0];
  endtask

  // Compare one stream word
  task automatic compare(input string stream, input int edge_index, input logic [95:0] expected, input logic [95:0] actual);
    checked++;
    if (actual !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("dsp_tb: MISMATCH %s after edge %0d: expected %h, got %h", stream, edge_index, expected, actual);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit_dsp";
    end
    for (int i = 0; i < MAX_EDGES; i++) begin
      stimulus[i] = '0;
    end
    $readmemh({cases, "/stim.hex"}, stimulus);
    $readmemh({cases, "/exp_y.hex"}, expect_y);
    $readmemh({cases, "/exp_f.hex"}, expect_f);
    $readmemh({cases, "/exp_det.hex"}, expect_det);
    edges = 0;
    while (edges < MAX_EDGES && stimulus[edges][120]) begin
      edges++;
    end
    if (edges == 0) begin
      $fatal(1, "dsp_tb: no stimulus in %s", cases);
    end
    $display("dsp_tb: %0d edges from %s", edges, cases);

    checked = 0;
    errors  = 0;
    apply(0);
    for (int i = 0; i < edges; i++) begin
      @(posedge clk);
      #0.5;
      if (expect_y[i][39]) begin
        compare("y", i, 96'(expect_y[i][38:0]), 96'({y_start, y_active, y_last, y_word, y_full1, y_full0, y1, y0}));
      end
      if (expect_f[i][47]) begin
        compare("f", i, 96'(expect_f[i][46:0]), 96'({f_start, f_active, f_last, f_word, f_clip1, f_clip0, f1, f0}));
      end
      if (expect_det[i][93]) begin
        compare("det", i, 96'(expect_det[i][92:0]), 96'({det_start, det_active, det_last, det_word, det_clip1, det_clip0, det_d1, det_d0, det_g1, det_g0, det_f1, det_f0}));
      end
      if (i % 1000 == 999) begin
        $display("dsp_tb: edge %0d, %0d words checked, %0d errors", i + 1, checked, errors);
      end
      @(negedge clk);
      if (i + 1 < edges) begin
        apply(i + 1);
      end
    end

    if (errors != 0 || checked == 0) begin
      $fatal(1, "dsp_tb: FAIL, %0d of %0d words differ", errors, checked);
    end
    $display("dsp_tb: PASS, %0d words checked", checked);
    $finish;
  end

endmodule
