// Echo record builder

module record_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Shot marker of the detector stream
  input  logic        det_start,
  input  logic        shot_parity,
  input  logic [7:0]  shot_number,

  // Corrected echo
  input  logic        echo_valid,
  input  logic        echo_shot_end,
  input  logic        echo_lost,
  input  logic        echo_parity,
  input  logic [1:0]  echo_index,
  input  logic        echo_clipped,
  input  logic [15:0] echo_peak,
  input  logic [15:0] echo_time,
  input  logic [11:0] echo_width,

  // Window descriptor of the echo and bank of its shot
  input  logic        window,
  input  logic [1:0]  window_bank,
  input  logic [5:0]  window_start,
  input  logic [2:0]  window_before,
  input  logic [4:0]  window_present,
  input  logic        shot_dropped,

  // Record stream pins
  input  logic        rec_ready,
  output logic        rec_valid,
  output logic [79:0] rec_data
);

  localparam int DEPTH = 4;
  localparam int SUMMARIES = 4;

  logic [7:0]  shot_numbers [2];
  logic [7:0]  echo_shot;
  logic [71:0] record;
  logic        ready_q;

  logic [71:0] slot [DEPTH];
  logic [DEPTH-1:0] slot_clk;
  logic [DEPTH-1:0] slot_write;
  logic [2:0]  read_position;
  logic [2:0]  write_position;
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  count;
  logic [2:0]  count_after_pop;

  logic [22:0] summary_q [SUMMARIES];
  logic [2:0]  summary_mark_q [SUMMARIES];
  logic [1:0]  summary_read_q;
  logic [1:0]  summary_write_q;
  logic [2:0]  summary_count_q;
  logic        summary_pending;
  logic [22:0] summary_head;
  logic [22:0] summary_new;
  logic [79:0] summary_word;

  logic [2:0]  shot_records;
  logic [7:0]  overflow_count;

  logic        send_summary;
  logic        send_slot;
  logic        send_direct;
  logic        send;
  logic        push;
  logic        drop;
  logic        accepted;
  logic        new_summary;
  logic [79:0] send_word;
  logic        output_clk;

  // Keep the number of each shot in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_numbers[0] <= 8'd0;
      shot_numbers[1] <= 8'd0;
    end else if (det_start) begin
      shot_numbers[shot_parity] <= shot_number;
    end
  end

  assign echo_shot = shot_numbers[echo_parity];

  // Assemble the record without its constant bits
  assign record = {
    window_bank,
    window_start,
    window_before,
    window_present,
    echo_index,
    echo_shot,
    echo_clipped,
    echo_time,
    echo_width,
    echo_peak,
    window
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= rec_ready;
    end
  end

  // Choose the word to send: records ahead of the oldest summary, that summary, then the rest
  assign summary_pending = (summary_count_q != 3'd0);
  assign send_summary = ready_q & summary_pending & (read_position == summary_mark_q[summary_read_q]);
  assign send_slot    = ready_q & ~send_summary & (count != 3'd0);
  assign send_direct  = ready_q & echo_valid & (count == 3'd0) & ~summary_pending;
  assign send         = send_summary | send_slot | send_direct;

  // Queue a record that cannot leave now, and drop it when the queue is full
  assign count_after_pop = count - {2'b00, send_slot};
  assign push     = echo_valid & ~send_direct & (count_after_pop != 3'(DEPTH));
  assign drop     = echo_valid & ~send_direct & (count_after_pop == 3'(DEPTH));
  assign accepted = echo_valid & ~drop;

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    assign slot_write[i] = push & (write_pointer == 2'(i));

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_write[i]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[i])
    );

    logic [71:0] slot_q;

    always_ff @(posedge slot_clk[i]) begin
      slot_q <= record;
    end

    assign slot[i] = slot_q;
  end

  // Count queue positions modulo 8, so that a summary can mark the records ahead of it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_position  <= 3'd0;
      write_position <= 3'd0;
    end else begin
      read_position  <= read_position + {2'b00, send_slot};
      write_position <= write_position + {2'b00, push};
    end
  end

  assign read_pointer  = read_position[1:0];
  assign write_pointer = write_position[1:0];
  assign count         = write_position - read_position;

  // Count records and drops of the shot
  assign new_summary = echo_shot_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_records   <= 3'd0;
      overflow_count <= 8'd0;
    end else if (echo_shot_end) begin
      shot_records   <= 3'd0;
      overflow_count <= 8'd0;
    end else begin
      shot_records <= shot_records + {2'b00, accepted};
      if (drop & (overflow_count != 8'hFF)) begin
        overflow_count <= overflow_count + 8'd1;
      end
    end
  end

  // Queue each summary behind the records of its shot. The merger takes a summary at once
  // and holds a channel for at most a few shots, so four entries never fill
  assign summary_new = {
    echo_shot,
    shot_records + {2'b00, accepted},
    shot_dropped,
    echo_lost,
    window_bank,
    (drop & (overflow_count != 8'hFF)) ? overflow_count + 8'd1 : overflow_count
  };

  always_ff @(posedge clk) begin
    if (new_summary) begin
      summary_q[summary_write_q]      <= summary_new;
      summary_mark_q[summary_write_q] <= write_position + {2'b00, push};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_read_q  <= 2'd0;
      summary_write_q <= 2'd0;
      summary_count_q <= 3'd0;
    end else begin
      summary_read_q  <= summary_read_q + {1'b0, send_summary};
      summary_write_q <= summary_write_q + {1'b0, new_summary};
      summary_count_q <= summary_count_q + {2'b00, new_summary} - {2'b00, send_summary};
    end
  end

  assign summary_head = summary_q[summary_read_q];
  assign summary_word = {1'b1, summary_head[22:15], summary_head[14:12], summary_head[11],
                         summary_head[10], summary_head[9:8], summary_head[7:0], 56'd0};

  // Register the word next to the pins
  always_comb begin
    if (send_summary) begin
      send_word = summary_word;
    end else if (send_slot) begin
      send_word = {2'b00, slot[read_pointer][71:56], 2'b00, slot[read_pointer][55:0], 4'd0};
    end else begin
      send_word = {2'b00, record[71:56], 2'b00, record[55:0], 4'd0};
    end
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= send;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= 80'd0;
    end else begin
      rec_data <= send_word;
    end
  end

endmodule
