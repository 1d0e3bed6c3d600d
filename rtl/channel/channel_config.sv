// Channel configuration registers

module channel_config #(
  parameter int TAPS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Configuration bus pins
  input  logic                  cfg_valid,
  input  logic [1:0]            cfg_kind,
  input  logic [6:0]            cfg_addr,
  input  logic [29:0]           cfg_data,

  // Shot marker leaving the input register
  input  logic                  in_start,

  // Working set
  output logic [3:0]            ambient_shift,
  output logic [3:0]            undershoot_shift,
  output logic [9:0]            undershoot_level,
  output logic [7:0]            holdoff,
  output logic [TAPS/2*8-1:0]   coeff,
  output logic [7:0]            cfar_scale,
  output logic [15:0]           cfar_offset,
  output logic [3:0]            peak_shift,
  output logic                  window_enable,
  output logic                  table_swap,
  output logic [7:0]            shot_number,

  // Walk table writes
  output logic                  table_write,
  output logic [6:0]            table_index,
  output logic [29:0]           table_data
);

  localparam int COEFFS = TAPS / 2;

  localparam logic [1:0] KIND_REGISTER = 2'd0;
  localparam logic [1:0] KIND_TABLE    = 2'd1;
  localparam logic [1:0] KIND_COMMIT   = 2'd2;
  localparam logic [1:0] KIND_SUSPEND  = 2'd3;

  localparam logic [6:0] ADDR_AMBIENT_SHIFT    = 7'h00;
  localparam logic [6:0] ADDR_UNDERSHOOT_SHIFT = 7'h01;
  localparam logic [6:0] ADDR_UNDERSHOOT_LEVEL = 7'h02;
  localparam logic [6:0] ADDR_HOLDOFF          = 7'h03;
  localparam logic [6:0] ADDR_COEFF            = 7'h04;
  localparam logic [6:0] ADDR_CFAR_SCALE       = 7'h10;
  localparam logic [6:0] ADDR_CFAR_OFFSET      = 7'h11;
  localparam logic [6:0] ADDR_PEAK_SHIFT       = 7'h12;
  localparam logic [6:0] ADDR_WINDOW_ENABLE    = 7'h13;
  localparam logic [6:0] ADDR_SHOT_NUMBER      = 7'h7F;

  // Fields: 0-3 filter, 4 to 4+COEFFS-1 coefficients, then CFAR, peak, window, shot number
  localparam int FIELD_CFAR_SCALE    = 4 + COEFFS;
  localparam int FIELD_CFAR_OFFSET   = 5 + COEFFS;
  localparam int FIELD_PEAK_SHIFT    = 6 + COEFFS;
  localparam int FIELD_WINDOW_ENABLE = 7 + COEFFS;
  localparam int FIELD_SHOT_NUMBER   = 8 + COEFFS;
  localparam int FIELDS              = 9 + COEFFS;

  logic                 bus_valid;
  logic [1:0]           bus_kind;
  logic [6:0]           bus_addr;
  logic [29:0]          bus_data;
  logic                 bus_clk;

  logic                 register_write;
  logic                 commit;
  logic                 suspend;
  logic [FIELDS-1:0]    field_write;
  logic [FIELDS-1:0]    field_clk;
  logic [3:0]           clamped_shift;

  logic [3:0]           staged_ambient_shift;
  logic [3:0]           staged_undershoot_shift;
  logic [9:0]           staged_undershoot_level;
  logic [7:0]           staged_holdoff;
  logic [7:0]           staged_coeff [COEFFS];
  logic [7:0]           staged_cfar_scale;
  logic [15:0]          staged_cfar_offset;
  logic [3:0]           staged_peak_shift;
  logic                 staged_window_enable;
  logic [7:0]           staged_shot_number;
  logic                 staged_shot_valid;

  logic                 pending;
  logic                 swap_armed;
  logic                 load;
  logic                 working_clk;
  logic                 shot_clk;

  // Register the bus next to the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= cfg_valid;
    end
  end

  clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (cfg_valid),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_kind <= 2'd0;
      bus_addr <= 7'd0;
      bus_data <= 30'd0;
    end else begin
      bus_kind <= cfg_kind;
      bus_addr <= cfg_addr;
      bus_data <= cfg_data;
    end
  end

  // Decode the bus word
  assign register_write = bus_valid & (bus_kind == KIND_REGISTER);
  assign commit         = bus_valid & (bus_kind == KIND_COMMIT);
  assign suspend        = bus_valid & (bus_kind == KIND_SUSPEND);

  assign table_write = bus_valid & (bus_kind == KIND_TABLE);
  assign table_index = bus_addr;
  assign table_data  = bus_data;

  always_comb begin
    field_write = '0;
    field_write[0] = register_write & (bus_addr == ADDR_AMBIENT_SHIFT);
    field_write[1] = register_write & (bus_addr == ADDR_UNDERSHOOT_SHIFT);
    field_write[2] = register_write & (bus_addr == ADDR_UNDERSHOOT_LEVEL);
    field_write[3] = register_write & (bus_addr == ADDR_HOLDOFF);
    for (int i = 0; i < COEFFS; i++) begin
      field_write[4 + i] = register_write & (bus_addr == ADDR_COEFF + 7'(i));
    end
    field_write[FIELD_CFAR_SCALE]    = register_write & (bus_addr == ADDR_CFAR_SCALE);
    field_write[FIELD_CFAR_OFFSET]   = register_write & (bus_addr == ADDR_CFAR_OFFSET);
    field_write[FIELD_PEAK_SHIFT]    = register_write & (bus_addr == ADDR_PEAK_SHIFT);
    field_write[FIELD_WINDOW_ENABLE] = register_write & (bus_addr == ADDR_WINDOW_ENABLE);
    field_write[FIELD_SHOT_NUMBER]   = register_write & (bus_addr == ADDR_SHOT_NUMBER);
  end

  // Clamp filter shifts to 1 to 8
  always_comb begin
    if (bus_data[3:0] == 4'd0) begin
      clamped_shift = 4'd1;
    end else if (bus_data[3:0] > 4'd8) begin
      clamped_shift = 4'd8;
    end else begin
      clamped_shift = bus_data[3:0];
    end
  end

  // Gate each staging register with its own write
  for (genvar f = 0; f < FIELDS; f++) begin : g_field_gate
    clock_gate u_field_gate (
      .clk       (clk),
      .enable    (field_write[f]),
      .scan_en   (scan_en),
      .gated_clk (field_clk[f])
    );
  end

  // Stage register writes
  always_ff @(posedge field_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      staged_ambient_shift <= 4'd6;
    end else begin
      staged_ambient_shift <= clamped_shift;
    end
  end

  always_ff @(posedge field_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      staged_undershoot_shift <= 4'd4;
    end else begin
      staged_undershoot_shift <= clamped_shift;
    end
  end

  always_ff @(posedge field_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      staged_undershoot_level <= 10'd0;
    end else begin
      staged_undershoot_level <= bus_data[9:0];
    end
  end

  always_ff @(posedge field_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      staged_holdoff <= 8'd16;
    end else begin
      staged_holdoff <= bus_data[7:0];
    end
  end

  for (genvar i = 0; i < COEFFS; i++) begin : g_staged_coeff
    logic [7:0] value_q;

    always_ff @(posedge field_clk[4 + i] or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= (i < 4) ? 8'(8 * (i + 1)) : 8'd0;
      end else begin
        value_q <= bus_data[7:0];
      end
    end

    assign staged_coeff[i] = value_q;
  end

  always_ff @(posedge field_clk[FIELD_CFAR_SCALE] or negedge rst_n) begin
    if (!rst_n) begin
      staged_cfar_scale <= 8'd48;
    end else begin
      staged_cfar_scale <= bus_data[7:0];
    end
  end

  always_ff @(posedge field_clk[FIELD_CFAR_OFFSET] or negedge rst_n) begin
    if (!rst_n) begin
      staged_cfar_offset <= 16'd256;
    end else begin
      staged_cfar_offset <= bus_data[15:0];
    end
  end

  always_ff @(posedge field_clk[FIELD_PEAK_SHIFT] or negedge rst_n) begin
    if (!rst_n) begin
      staged_peak_shift <= 4'd4;
    end else begin
      staged_peak_shift <= bus_data[3:0];
    end
  end

  always_ff @(posedge field_clk[FIELD_WINDOW_ENABLE] or negedge rst_n) begin
    if (!rst_n) begin
      staged_window_enable <= 1'b1;
    end else begin
      staged_window_enable <= bus_data[0];
    end
  end

  always_ff @(posedge field_clk[FIELD_SHOT_NUMBER] or negedge rst_n) begin
    if (!rst_n) begin
      staged_shot_number <= 8'd0;
    end else begin
      staged_shot_number <= bus_data[7:0];
    end
  end

  // Track commits that have not taken effect
  assign load = in_start & (pending | commit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending           <= 1'b0;
      swap_armed        <= 1'b0;
      staged_shot_valid <= 1'b0;
    end else begin
      if (load) begin
        pending <= 1'b0;
      end else if (commit) begin
        pending <= 1'b1;
      end else if (suspend) begin
        pending <= 1'b0;
      end

      if (load) begin
        swap_armed <= 1'b0;
      end else if (commit) begin
        swap_armed <= swap_armed | bus_data[0];
      end

      if (field_write[FIELD_SHOT_NUMBER]) begin
        staged_shot_valid <= 1'b1;
      end else if (load) begin
        staged_shot_valid <= 1'b0;
      end
    end
  end

  // Load the working set at the marked word
  clock_gate u_working_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (working_clk)
  );

  always_ff @(posedge working_clk or negedge rst_n) begin
    if (!rst_n) begin
      ambient_shift    <= 4'd6;
      undershoot_shift <= 4'd4;
      undershoot_level <= 10'd0;
      holdoff          <= 8'd16;
      cfar_scale       <= 8'd48;
      cfar_offset      <= 16'd256;
      peak_shift       <= 4'd4;
      window_enable    <= 1'b1;
    end else begin
      ambient_shift    <= staged_ambient_shift;
      undershoot_shift <= staged_undershoot_shift;
      undershoot_level <= staged_undershoot_level;
      holdoff          <= staged_holdoff;
      cfar_scale       <= staged_cfar_scale;
      cfar_offset      <= staged_cfar_offset;
      peak_shift       <= staged_peak_shift;
      window_enable    <= staged_window_enable;
    end
  end

  for (genvar i = 0; i < COEFFS; i++) begin : g_coeff
    always_ff @(posedge working_clk or negedge rst_n) begin
      if (!rst_n) begin
        coeff[8*i +: 8] <= (i < 4) ? 8'(8 * (i + 1)) : 8'd0;
      end else begin
        coeff[8*i +: 8] <= staged_coeff[i];
      end
    end
  end

  // Number every shot and mark the one that swaps the table
  clock_gate u_shot_gate (
    .clk       (clk),
    .enable    (in_start),
    .scan_en   (scan_en),
    .gated_clk (shot_clk)
  );

  // The counter resets to 255 so that the first shot after reset is number 0
  always_ff @(posedge shot_clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_number <= 8'hFF;
      table_swap  <= 1'b0;
    end else begin
      if (load & staged_shot_valid) begin
        shot_number <= staged_shot_number;
      end else begin
        shot_number <= shot_number + 8'd1;
      end
      table_swap <= load & (swap_armed | (commit & bus_data[0]));
    end
  end

endmodule
