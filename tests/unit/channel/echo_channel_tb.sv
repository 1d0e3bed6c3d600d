// Echo channel partition test

`timescale 1ns/1ps

module echo_channel_tb;

  localparam int MAX_EDGES   = 20000;
  localparam int MAX_RECORDS = 400;
  localparam int MAX_RING    = 8000;
  localparam int LATENCY_LIMIT = 23;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [5:0]  scan_in = '0;
  logic [5:0]  scan_out;
  logic [19:0] adc_data;
  logic        adc_shot;
  logic        cfg_valid;
  logic [1:0]  cfg_kind;
  logic [6:0]  cfg_addr;
  logic [29:0] cfg_data;
  logic        rec_valid;
  logic [79:0] rec_data;
  logic        rec_ready;
  logic        win_read = 1'b0;
  logic [7:0]  win_addr = '0;
  logic        win_release = 1'b0;
  logic [31:0] win_data;
  logic        bist_en = 1'b0;
  logic        bist_port_b = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_check = 1'b0;
  logic        bist_hold = 1'b0;
  logic [2:0]  bist_fail;

  echo_channel dut (.*);

  always #3.636 clk = ~clk;

  logic [63:0]  stim [MAX_EDGES];
  logic [127:0] records [MAX_RECORDS];
  logic [23:0]  summaries [64];
  logic [23:0]  ring [MAX_RING];
  logic [31:0]  params [6];
  logic         ready_line [MAX_EDGES];

  int edges;
  int record_count;
  int summary_count;
  int ring_count;
  int hold_until;
  int hold_mask;
  int step;
  int errors;
  int got_records;
  int got_summaries;
  int ring_checked;
  int max_latency;
  int checked_latency;

  // Window reads of the shots whose summaries arrived
  int read_queue_addr [$];
  int read_queue_release [$];
  int expect_queue [$];
  int pending_check [$];
  int pending_edge [$];
  logic [5:0] shot_starts [4];
  logic [4:0] shot_present [4];
  int shot_windows;
  int held_banks [$];

  string dir;

  task automatic load();
    if (!$value$plusargs("dir=%s", dir)) begin
      dir = "build/channel/echo_channel";
    end
    $readmemh({dir, "/params.hex"}, params);
    if ($isunknown(params[0]) || params[0] == 0) begin
      $display("FAIL echo_channel_tb: no stimulus in %s", dir);
      $finish;
    end
    edges         = params[0];
    record_count  = params[1];
    summary_count = params[2];
    ring_count    = params[3];
    hold_until    = params[4];
    hold_mask     = params[5];
    $readmemh({dir, "/stim.hex"}, stim);
    $readmemh({dir, "/records.hex"}, records);
    $readmemh({dir, "/summaries.hex"}, summaries);
    if (ring_count > 0) begin
      $readmemh({dir, "/ring.hex"}, ring);
    end
    if ($test$plusargs("inject")) begin
      records[1][6] = ~records[1][6];
    end
  endtask

  task automatic apply(int line);
    logic [63:0] value;
    value = (line < edges) ? stim[line] : 64'h4000_0000_0000_0001;
    rst_n     = value[0];
    adc_shot  = value[1];
    adc_data  = value[21:2];
    cfg_valid = value[22];
    cfg_kind  = value[24:23];
    cfg_addr  = value[31:25];
    cfg_data  = value[61:32];
    rec_ready = value[62];
    ready_line[line] = value[62];
  endtask

  // Check a record or summary launched at step launch
  task automatic take_word(int launch);
    if (!ready_line[launch-1]) begin
      $display("FAIL edge %0d: word sent while the registered rec_ready was low", launch);
      errors++;
    end
    if (!rec_data[79]) begin
      logic [127:0] expected;
      int ready_run;
      if (got_records >= record_count) begin
        $display("FAIL edge %0d: extra record %h", launch, rec_data);
        errors++;
        return;
      end
      expected = records[got_records];
      if (rec_data[61:0] != expected[61:0] || rec_data[78] != 1'b0) begin
        $display("FAIL edge %0d: record %0d is %h, expected %h", launch, got_records, rec_data[61:0], expected[61:0]);
        errors++;
      end
      if (rec_data[4] && (rec_data[69:67] != expected[74:72] || rec_data[66:62] != expected[68:64])) begin
        $display("FAIL edge %0d: record %0d window before %0d present %0d, expected %0d %0d", launch, got_records,
                 rec_data[69:67], rec_data[66:62], expected[74:72], expected[68:64]);
        errors++;
      end
      if (rec_data[4] && shot_windows < 4) begin
        shot_starts[shot_windows]  = rec_data[75:70];
        shot_present[shot_windows] = rec_data[66:62];
        shot_windows++;
      end
      // Measure the latency when the stream was free from the closing word on
      ready_run = 1;
      for (int e = expected[111:80] - 1; e < launch; e++) begin
        ready_run &= ready_line[e];
      end
      if (ready_run) begin
        checked_latency++;
        if (launch - int'(expected[111:80]) > max_latency) begin
          max_latency = launch - int'(expected[111:80]);
        end
      end
      got_records++;
    end else begin
      logic [23:0] expected;
      logic [1:0]  bank;
      if (got_summaries >= summary_count) begin
        $display("FAIL edge %0d: extra summary %h", launch, rec_data);
        errors++;
        return;
      end
      expected = summaries[got_summaries];
      bank = rec_data[65:64];
      if (rec_data[78:66] != {expected[23:16], expected[14:12], expected[8], expected[4]}
          || (!expected[8] && bank != expected[1:0]) || rec_data[63:0] != 64'd0) begin
        $display("FAIL edge %0d: summary %0d is %h, expected shot %h records %0d dropped %0d lost %0d bank %0d",
                 launch, got_summaries, rec_data[79:64], expected[23:16], expected[14:12], expected[8], expected[4],
                 expected[1:0]);
        errors++;
      end
      // Read the shot's windows, then free its bank
      for (int i = 0; i < shot_windows; i++) begin
        for (int j = 0; j < shot_present[i]; j++) begin
          read_queue_addr.push_back({bank, 6'(shot_starts[i] + j)});
          read_queue_release.push_back(0);
        end
      end
      if (!rec_data[67]) begin
        if ((hold_mask >> got_summaries) & 1) begin
          held_banks.push_back(bank);
        end else begin
          read_queue_addr.push_back(bank);
          read_queue_release.push_back(1);
        end
      end
      if (got_summaries == hold_until) begin
        while (held_banks.size() > 0) begin
          read_queue_addr.push_back(held_banks.pop_front());
          read_queue_release.push_back(1);
        end
      end
      shot_windows = 0;
      got_summaries++;
    end
  endtask

  initial begin
    errors = 0;
    got_records = 0;
    got_summaries = 0;
    ring_checked = 0;
    max_latency = 0;
    checked_latency = 0;
    shot_windows = 0;
    load();
    $display("echo_channel_tb: %0d edges, %0d records, %0d summaries, %0d ring words", edges, record_count,
             summary_count, ring_count);
    // Lower rst_n after time zero, since the simulator applies an asynchronous reset
    // only at its falling edge
    rst_n = 1'b1;
    #1;
    apply(0);
    for (step = 0; step < edges + 400; step++) begin
      // Drive the inputs of step+1 after step
      @(posedge clk);
      #1;
      if (rec_valid) begin
        take_word(step);
      end
      // Check read data of the address driven three edges before
      if (pending_edge.size() > 0 && pending_edge[0] == step) begin
        void'(pending_edge.pop_front());
        if (ring_checked >= ring_count || win_data != {8'd0, ring[ring_checked]}) begin
          $display("FAIL edge %0d: ring word %0d is %h, expected %h", step, ring_checked, win_data, ring[ring_checked]);
          errors++;
        end
        ring_checked++;
      end
      apply(step + 1);
      win_read    = 1'b0;
      win_release = 1'b0;
      if (read_queue_addr.size() > 0) begin
        if (read_queue_release[0]) begin
          win_release = 1'b1;
          void'(read_queue_addr.pop_front());
        end else begin
          win_read = 1'b1;
          win_addr = 8'(read_queue_addr.pop_front());
          pending_edge.push_back(step + 3);
        end
        void'(read_queue_release.pop_front());
      end
      if (step % 2000 == 0) begin
        $display("echo_channel_tb: edge %0d, %0d records, %0d summaries, %0d ring words", step, got_records,
                 got_summaries, ring_checked);
      end
    end
    if (got_records != record_count || got_summaries != summary_count || ring_checked != ring_count) begin
      $display("FAIL: %0d of %0d records, %0d of %0d summaries, %0d of %0d ring words", got_records, record_count,
               got_summaries, summary_count, ring_checked, ring_count);
      errors++;
    end
    $display("echo_channel_tb: latency at most %0d edges over %0d records with the stream free", max_latency,
             checked_latency);
    if (max_latency > LATENCY_LIMIT) begin
      $display("FAIL: latency %0d over %0d", max_latency, LATENCY_LIMIT);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS echo_channel_tb");
    end else begin
      $display("FAIL echo_channel_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
