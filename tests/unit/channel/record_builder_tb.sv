// Record builder unit test

`timescale 1ns/1ps

module record_builder_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        det_start = 1'b0;
  logic        shot_parity = 1'b0;
  logic [7:0]  shot_number = '0;
  logic        echo_valid = 1'b0;
  logic        echo_shot_end = 1'b0;
  logic        echo_lost = 1'b0;
  logic        echo_parity = 1'b0;
  logic [1:0]  echo_index = '0;
  logic        echo_clipped = 1'b0;
  logic [15:0] echo_peak = '0;
  logic [15:0] echo_time = '0;
  logic [11:0] echo_width = '0;
  logic        window = 1'b0;
  logic [1:0]  window_bank = '0;
  logic [5:0]  window_start = '0;
  logic [2:0]  window_before = '0;
  logic [4:0]  window_present = '0;
  logic        shot_dropped = 1'b0;
  logic        rec_ready = 1'b0;
  logic        rec_valid;
  logic [79:0] rec_data;

  record_builder dut (.*);

  always #5 clk = ~clk;

  // Words offered, in order; a record carries its tag in the peak field
  logic [79:0] offered [$];
  int          errors = 0;
  int          tag = 0;
  int          sent_records = 0;
  int          dropped_records = 0;
  int          summaries = 0;
  int          shot_records = 0;
  int          shot_dropped_records = 0;
  logic        ready_q = 1'b0;
  logic        ready_qq = 1'b0;
  logic [7:0]  numbers [2];
  logic        parity = 1'b0;
  int          stall_level;

  // Check each word against the offered order, allowing dropped records
  always @(posedge clk) begin
    if (rec_valid) begin
      if (!ready_qq) begin
        $display("FAIL: word sent while the registered rec_ready was low");
        errors++;
      end
      if (rec_data[79]) begin
        logic [79:0] want;
        int skipped;
        skipped = 0;
        while (offered.size() > 0 && !offered[0][79]) begin
          void'(offered.pop_front());
          skipped++;
        end
        want = offered.size() ? offered[0] : 80'd0;
        want[70:68] = 3'(shot_records);
        want[63:56] = 8'(skipped + shot_dropped_records);
        if (offered.size() == 0 || rec_data != want) begin
          $display("FAIL: summary %h, expected %h", rec_data, want);
          errors++;
        end
        if (offered.size() > 0) begin
          void'(offered.pop_front());
        end
        dropped_records += skipped + shot_dropped_records;
        shot_dropped_records = 0;
        shot_records = 0;
        summaries++;
      end else begin
        int skipped;
        skipped = 0;
        while (offered.size() > 0 && !offered[0][79] && offered[0][20:5] != rec_data[20:5]) begin
          void'(offered.pop_front());
          skipped++;
        end
        shot_dropped_records += skipped;
        if (offered.size() == 0 || rec_data != offered[0]) begin
          $display("FAIL: record %h, expected %h", rec_data, offered.size() ? offered[0] : 80'd0);
          errors++;
        end
        if (offered.size() > 0) begin
          void'(offered.pop_front());
        end
        shot_records++;
        sent_records++;
      end
    end
    ready_q  <= rec_ready;
    ready_qq <= ready_q;
  end

  task automatic offer(input logic record, input logic shot_end, input logic lost);
    logic [79:0] word;
    echo_valid     = record;
    echo_shot_end  = shot_end;
    echo_lost      = lost;
    echo_parity    = parity;
    echo_index     = 2'($urandom);
    echo_clipped   = $urandom;
    echo_peak      = 16'(tag);
    echo_time      = 16'($urandom);
    echo_width     = 12'($urandom);
    window         = $urandom;
    window_bank    = 2'($urandom);
    window_start   = 6'($urandom);
    window_before  = 3'($urandom);
    window_present = 5'($urandom);
    shot_dropped   = $urandom;
    if (record) begin
      word = {2'b00, window_bank, window_start, window_before, window_present, 2'b00, echo_index,
              numbers[parity], echo_clipped, echo_time, echo_width, echo_peak, window, 4'd0};
      offered.push_back(word);
      tag++;
    end
    if (shot_end) begin
      word = {1'b1, numbers[parity], 3'd0, shot_dropped, lost, window_bank, 64'd0};
      offered.push_back(word);
    end
    @(posedge clk);
    #1;
    echo_valid    = 1'b0;
    echo_shot_end = 1'b0;
  endtask

  task automatic new_shot();
    det_start   = 1'b1;
    shot_parity = ~parity;
    shot_number = 8'($urandom);
    numbers[~parity] = shot_number;
    @(posedge clk);
    #1;
    det_start = 1'b0;
    parity    = ~parity;
  endtask

  // Drive rec_ready: high, or low for random stalls
  initial begin
    forever begin
      @(posedge clk);
      #2;
      rec_ready = ($urandom_range(0, 99) >= stall_level);
    end
  end

  initial begin
    if ($test$plusargs("inject")) begin
      force dut.ready_q = 1'b1;
    end
    stall_level = 0;
    #2 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int phase = 0; phase < 3; phase++) begin
      stall_level = (phase == 0) ? 0 : (phase == 1) ? 40 : 85;
      $display("record_builder_tb: phase %0d, rec_ready low %0d%% of the time", phase, stall_level);
      for (int shot = 0; shot < 40; shot++) begin
        int echoes;
        new_shot();
        echoes = $urandom_range(0, 4);
        repeat ($urandom_range(0, 6)) @(posedge clk);
        #1;
        for (int e = 0; e < echoes; e++) begin
          if (e == echoes - 1 && $urandom_range(0, 1)) begin
            offer(1'b1, 1'b1, $urandom);
          end else begin
            offer(1'b1, 1'b0, 1'b0);
            if (e == echoes - 1) begin
              offer(1'b0, 1'b1, $urandom);
            end
          end
          repeat ($urandom_range(0, 1)) @(posedge clk);
          #1;
        end
        if (echoes == 0) begin
          offer(1'b0, 1'b1, $urandom);
        end
        repeat ($urandom_range(12, 30) + ((phase == 2) ? 60 : 0)) @(posedge clk);
        #1;
      end
      if (phase == 0 && dropped_records != 0) begin
        $display("FAIL: records dropped with rec_ready high");
        errors++;
      end
    end
    // Fill the queue: a shot's four records wait, and the next shot's first records find it full
    $display("record_builder_tb: phase 3, rec_ready low across a shot end");
    for (int pair = 0; pair < 5; pair++) begin
      stall_level = 100;
      new_shot();
      for (int e = 0; e < 4; e++) begin
        offer(1'b1, e == 3, 1'b0);
      end
      repeat (3) @(posedge clk);
      #1;
      new_shot();
      offer(1'b1, 1'b0, 1'b0);
      offer(1'b1, 1'b0, 1'b0);
      stall_level = 0;
      repeat (12) @(posedge clk);
      #1;
      offer(1'b1, 1'b1, 1'b1);
      repeat (20) @(posedge clk);
      #1;
    end
    stall_level = 0;
    repeat (20) @(posedge clk);
    #1;
    if (offered.size() != 0 || summaries != 130) begin
      $display("FAIL: %0d words left, %0d summaries", offered.size(), summaries);
      errors++;
    end
    $display("record_builder_tb: %0d records sent, %0d dropped at the full queue, %0d summaries", sent_records,
             dropped_records, summaries);
    if (dropped_records == 0) begin
      $display("FAIL: the full queue was never reached");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS record_builder_tb");
    end else begin
      $display("FAIL record_builder_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
