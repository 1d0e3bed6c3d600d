// Echo engine testbench

`timescale 1ns/1ps

module echo_engine_tb;

  // Case sizes the bench can hold
  localparam int MAX_EDGES = 1 << 19;
  localparam int MAX_COMMANDS = 1 << 16;
  localparam int MAX_RECORDS = 1 << 16;
  localparam int MAX_HEADERS = 1 << 14;
  localparam int MAX_WINDOWS = 1 << 18;
  localparam int MAX_LATENCIES = 1 << 14;
  localparam int MAX_SHOTS = 1 << 14;
  localparam int MAX_GROUP = 256;

  // Limits from the interface and the specification
  localparam int LATENCY_LIMIT = 32;
  // Uncontended echo latency, the total of the specification's latency budget
  localparam int LATENCY_BUDGET = 27;
  localparam int DRAIN_LIMIT = 200;
  localparam int BIST_LIMIT = 5200;
  // March C- is ten operations on each of 256 words, on port A and then on port B
  localparam int BIST_MINIMUM = 5120;
  localparam int BIST_HOLD_EDGES = 2;
  // Edges after the first edge with bist_done high through which the functional logic stays in reset
  localparam int BIST_RELEASE_EDGES = 2;
  localparam int RESET_EDGES = 4;
  localparam int POWER_ON_EDGES = 8;
  localparam int LAST_SHOT_WORD = 686;

  // Flags in the case parameters
  localparam int FLAG_BIST = 0;
  localparam int FLAG_LATENCY = 1;
  localparam int FLAG_DRAIN = 2;
  localparam int FLAG_DRAINED_AT_RESET = 3;
  localparam int FLAG_SCOREBOARD = 4;

  // Record buffer fill at which a record is dropped, and at which a header is dropped
  localparam int RECORD_LIMIT = 192;
  localparam int BUFFER_WORDS = 256;
  localparam int OVERFLOW_SATURATED = 255;
  // Shot numbers repeat after this many shots
  localparam int SHOT_NUMBERS = 256;

  // Output word types
  localparam logic [1:0] TYPE_RECORD = 2'd0;
  localparam logic [1:0] TYPE_HEADER = 2'd1;
  localparam logic [1:0] TYPE_WINDOW = 2'd2;

  // Design ports
  logic clk;
  logic rst_n;
  logic [79:0] adc_data;
  logic adc_shot;
  logic [31:0] cmd_data;
  logic cmd_valid;
  wire cmd_ready;
  wire [63:0] echo_data;
  wire echo_valid;
  wire echo_last;
  logic echo_ready;
  logic scan_en;
  logic test_mode;
  logic [27:0] scan_in;
  wire [27:0] scan_out;
  logic bist_start;
  wire bist_done;
  wire [9:0] bist_fail;

  echo_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_data(adc_data),
    .adc_shot(adc_shot),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .echo_data(echo_data),
    .echo_valid(echo_valid),
    .echo_last(echo_last),
    .echo_ready(echo_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Case files, each entry one bit wider than its line to mark unread entries
  logic [32:0] params_file [0:15];
  logic [84:0] adc_file [0:MAX_EDGES-1];
  logic [5:0] ctl_file [0:MAX_EDGES-1];
  logic [96:0] cmd_file [0:MAX_COMMANDS-1];
  logic [68:0] rec_file [0:MAX_RECORDS-1];
  logic [80:0] hdr_file [0:MAX_HEADERS-1];
  logic [68:0] win_file [0:MAX_WINDOWS-1];
  logic [64:0] lat_file [0:MAX_LATENCIES-1];

  string test_name;
  string case_names [$];
  int case_number;
  string case_dir;
  real period_ns;
  realtime half_period;
  int edges;
  int run_edges;
  int record_lines;
  int header_lines;
  int window_lines;
  int command_lines;
  int latency_lines;
  logic [31:0] flags;
  logic [9:0] expected_bist_fail;
  logic [31:0] bist_expect_override;
  bit bist_only;
  bit setup_done;

  // Run state
  int current_edge;
  int segment;
  bit ever_released;
  bit previous_rst_n;
  int reset_release_edge;
  int sample_start_edge;
  // Edges after the release through which the streams stay closed
  int release_edges;
  bit command_since_release;
  bit x_check_active;

  // Command stream
  int command_index;

  // Output stream
  bit hold_pending;
  logic [63:0] hold_data;
  logic hold_last;
  int record_pointer [0:3];
  int records_received [0:3];
  int records_announced [0:3];
  int header_pointer;
  int headers_in_segment;
  int window_pointer;
  int group_entry [0:MAX_GROUP-1];
  bit group_taken [0:MAX_GROUP-1];
  int group_size;
  int group_remaining;
  int total_records;
  int total_headers;
  int total_windows;

  // Shots seen on adc_shot
  int shot_start_edge [0:MAX_SHOTS-1];
  int shot_count;
  int segment_first_shot;

  // Scoreboard of a case checked by invariants. Shots are counted within their segment,
  // and shot k of a segment has expected header k
  int record_shot [0:MAX_RECORDS-1];
  int segment_header_base [0:15];
  int segment_header_count [0:15];
  int words_before [0:MAX_EDGES-1];
  int accepted_words;
  int last_header_shot;
  int pending_shot;
  int pending_records [0:3];
  bit header_received [0:MAX_HEADERS-1];
  int header_overflow [0:MAX_HEADERS-1];
  int header_accept_edge [0:MAX_HEADERS-1];
  int shot_records_seen [0:MAX_HEADERS-1];
  int drops [0:MAX_HEADERS-1];

  // Figures
  int record_accept_edge [0:4095];
  int drain_max;
  int drain_shots;
  int bist_cycles;

  // BIST state
  bit bist_running;
  int bist_start_edge;
  int bist_done_edge;
  bit bist_result_valid;
  logic [9:0] bist_result;
  int bist_runs;

  task automatic fail(input string message);
    $display("BENCH FAIL: test %s, edge %0d: %s", test_name, current_edge, message);
    $fatal(1, "echo engine bench: %s", message);
  endtask

  function automatic string describe(input logic [63:0] word);
    case (word[63:62])
      TYPE_RECORD: return $sformatf("record channel %0d echo %0d shot %0d", word[61:60], word[59:58], word[57:50]);
      TYPE_HEADER: return $sformatf("header shot %0d words %0d", word[61:54], word[17:10]);
      TYPE_WINDOW: return $sformatf("window channel %0d echo %0d index %0d", word[61:60], word[59:58], word[57:55]);
      default: return "word of type 3";
    endcase
  endfunction

  function automatic string mismatch(input string what, input logic [63:0] expected, input logic [63:0] received);
    return $sformatf("%s: expected %016h (%s), received %016h (%s)", what, expected, describe(expected), received, describe(received));
  endfunction

  task automatic check_readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot read %s", path));
    $fclose(handle);
  endtask

  // Mark entries 0 to COUNT unread, read the file, and require exactly COUNT lines
  `define LOAD_CASE_FILE(ARRAY, NAME, COUNT, WIDTH, LIMIT) \
    begin \
      string path; \
      path = {case_dir, "/", NAME}; \
      check_readable(path); \
      if ((COUNT) < 0 || (COUNT) >= (LIMIT)) \
        fail($sformatf("%s: %0d lines exceed the bench's limit of %0d", path, COUNT, (LIMIT) - 1)); \
      for (int i = 0; i <= (COUNT); i++) \
        ARRAY[i] = {1'b1, {WIDTH{1'b0}}}; \
      $readmemh(path, ARRAY); \
      for (int i = 0; i < (COUNT); i++) \
        if (ARRAY[i][WIDTH] !== 1'b0) \
          fail($sformatf("%s holds %0d lines, the parameters give %0d", path, i, COUNT)); \
      if (ARRAY[COUNT][WIDTH] !== 1'b1) \
        fail($sformatf("%s holds more than the %0d lines the parameters give", path, COUNT)); \
    end

  task automatic load_case;
    string params_path;
    int stop_edge;

    if (!$value$plusargs("period_ns=%f", period_ns))
      fail("no +period_ns=N given");
    if (period_ns <= 0.0)
      fail($sformatf("clock period %f ns is not positive", period_ns));
    half_period = period_ns / 2.0;
    case_dir = {"tests/cases/", test_name};

    // Read the parameters
    params_path = {case_dir, "/params.hex"};
    check_readable(params_path);
    for (int i = 0; i < 16; i++)
      params_file[i] = {1'b1, 32'd0};
    $readmemh(params_path, params_file);
    for (int i = 0; i < 8; i++)
      if (params_file[i][32] !== 1'b0)
        fail($sformatf("%s holds %0d lines, it needs 8", params_path, i));
    edges = params_file[0][31:0];
    record_lines = params_file[1][31:0];
    header_lines = params_file[2][31:0];
    window_lines = params_file[3][31:0];
    command_lines = params_file[4][31:0];
    latency_lines = params_file[5][31:0];
    flags = params_file[6][31:0];
    expected_bist_fail = params_file[7][9:0];

    // Read the stimulus and the expected words
    `LOAD_CASE_FILE(adc_file, "adc.hex", edges, 84, MAX_EDGES)
    `LOAD_CASE_FILE(ctl_file, "ctl.hex", edges, 5, MAX_EDGES)
    `LOAD_CASE_FILE(cmd_file, "cmd.hex", command_lines, 96, MAX_COMMANDS)
    `LOAD_CASE_FILE(rec_file, "exp_rec.hex", record_lines, 68, MAX_RECORDS)
    `LOAD_CASE_FILE(hdr_file, "exp_hdr.hex", header_lines, 80, MAX_HEADERS)
    `LOAD_CASE_FILE(win_file, "exp_win.hex", window_lines, 68, MAX_WINDOWS)
    `LOAD_CASE_FILE(lat_file, "exp_lat.hex", latency_lines, 64, MAX_LATENCIES)

    if (edges < RESET_EDGES || ctl_file[0][1] !== 1'b0)
      fail("the case must start with rst_n low");

    // Switch test_mode only inside a held reset, where both inputs of every reset root are low
    for (int i = 1; i < edges; i++)
      if (ctl_file[i][4] !== ctl_file[i-1][4] && (ctl_file[i][1] || ctl_file[i-1][1]))
        fail($sformatf("test_mode changes at edge %0d with rst_n high at that edge or the one before", i));

    for (int i = 1; i < command_lines; i++)
      if (cmd_file[i][63:32] < cmd_file[i-1][63:32])
        fail($sformatf("command word %0d has an earlier first edge than the word before it", i));

    // Apply the options that shorten a run
    run_edges = edges;
    if ($value$plusargs("stop_edge=%d", stop_edge) && stop_edge < edges)
      run_edges = stop_edge;
    bist_only = 1'b0;
    if ($value$plusargs("bist_expect=%h", bist_expect_override)) begin
      bist_only = 1'b1;
      expected_bist_fail = bist_expect_override[9:0];
    end

    if (flags[FLAG_SCOREBOARD])
      assign_record_shots();

    $display("test %s: %0d edges, %0d command words, %0d records, %0d headers, %0d window words expected, clock %0.3f ns",
             test_name, edges, command_lines, record_lines, header_lines, window_lines, period_ns);
    if (flags[FLAG_SCOREBOARD])
      $display("test %s: records and headers checked by invariants, since the records dropped depend on timing", test_name);
  endtask

  // Split +test=NAME[,NAME...] into the cases to run one after another
  task automatic read_case_names;
    string list;
    int from;
    if (!$value$plusargs("test=%s", list)) begin
      test_name = "(none)";
      fail("no +test=NAME given");
    end
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i == from) begin
          test_name = list;
          fail("an empty case name in +test");
        end
        case_names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endtask

  // Give each expected record the shot of its segment, from the record counts of the expected headers
  task automatic assign_record_shots;
    int index [0:3];
    int count;
    for (int s = 0; s < 16; s++) begin
      segment_header_base[s] = header_lines;
      segment_header_count[s] = 0;
    end
    for (int i = header_lines - 1; i >= 0; i--) begin
      segment_header_base[hdr_file[i][67:64]] = i;
      segment_header_count[hdr_file[i][67:64]]++;
    end
    for (int s = 0; s < 16; s++) begin
      for (int c = 0; c < 4; c++)
        index[c] = 0;
      for (int k = 0; k < segment_header_count[s]; k++) begin
        if (hdr_file[segment_header_base[s] + k][67:64] != s)
          fail($sformatf("exp_hdr.hex: the headers of segment %0d are not together", s));
        for (int c = 0; c < 4; c++) begin
          count = hdr_file[segment_header_base[s] + k][3*c+68 +: 3];
          while (count > 0) begin
            while (index[c] < record_lines && !(rec_file[index[c]][67:64] == s && rec_file[index[c]][61:60] == c))
              index[c]++;
            if (index[c] >= record_lines)
              fail($sformatf("exp_rec.hex holds fewer records of segment %0d channel %0d than exp_hdr.hex counts", s, c));
            record_shot[index[c]] = k;
            index[c]++;
            count--;
          end
        end
      end
      for (int c = 0; c < 4; c++) begin
        while (index[c] < record_lines && !(rec_file[index[c]][67:64] == s && rec_file[index[c]][61:60] == c))
          index[c]++;
        if (index[c] < record_lines)
          fail($sformatf("exp_rec.hex holds more records of segment %0d channel %0d than exp_hdr.hex counts", s, c));
      end
    end
  endtask

  // Segment bookkeeping
  task automatic start_segment;
    for (int c = 0; c < 4; c++) begin
      record_pointer[c] = 0;
      records_received[c] = 0;
      records_announced[c] = 0;
    end
    header_pointer = 0;
    headers_in_segment = 0;
    window_pointer = 0;
    group_size = 0;
    group_remaining = 0;
    segment_first_shot = shot_count;
    hold_pending = 1'b0;
    last_header_shot = -1;
    pending_shot = -1;
    for (int c = 0; c < 4; c++)
      pending_records[c] = 0;
    for (int i = 0; i < 4096; i++)
      record_accept_edge[i] = -1;
  endtask

  task automatic next_segment(input string cause);
    if (flags[FLAG_SCOREBOARD])
      scoreboard_segment_end();
    segment++;
    $display("edge %0d: %s, output segment %0d begins", current_edge, cause, segment);
    start_segment();
  endtask

  // Output word checks
  task automatic check_record(input logic [63:0] word);
    int channel;
    int index;
    int next_header;
    channel = word[61:60];
    index = record_pointer[channel];
    while (index < record_lines && !(rec_file[index][67:64] == segment && rec_file[index][61:60] == channel))
      index++;
    if (index >= record_lines)
      fail($sformatf("unexpected %s, received %016h", describe(word), word));
    if (word !== rec_file[index][63:0])
      fail(mismatch($sformatf("record %0d of channel %0d", records_received[channel], channel), rec_file[index][63:0], word));
    if (echo_last !== 1'b0)
      fail($sformatf("echo_last high with %s", describe(word)));

    // Hold records of a shot behind the header of the shot before it
    next_header = header_pointer;
    while (next_header < header_lines && hdr_file[next_header][67:64] != segment)
      next_header++;
    if (next_header < header_lines
        && records_received[channel] >= records_announced[channel] + hdr_file[next_header][3*channel+68 +: 3])
      fail($sformatf("%s left before %s", describe(word), describe(hdr_file[next_header][63:0])));

    record_pointer[channel] = index + 1;
    records_received[channel]++;
    total_records++;
    record_accept_edge[word[61:50]] = current_edge;
  endtask

  task automatic check_header(input logic [63:0] word);
    int index;
    int words;
    int shot;
    int shot_end;
    if (group_remaining != 0)
      fail($sformatf("%s arrived with %0d window words of the previous shot outstanding, received %016h",
                     describe(word), group_remaining, word));

    // Refuse a header in test mode until a shot started since the last reset has ended
    if (test_mode) begin
      shot = segment_first_shot + headers_in_segment;
      if (shot >= shot_count)
        fail($sformatf("%s with no shot start since the reset at edge %0d, received %016h", describe(word),
                       reset_release_edge, word));
      shot_end = shot_start_edge[shot] + LAST_SHOT_WORD;
      if (shot + 1 < shot_count && shot_start_edge[shot + 1] <= shot_end)
        shot_end = shot_start_edge[shot + 1] - 1;
      if (current_edge <= shot_end)
        fail($sformatf("%s before the end of its shot at edge %0d, which started at edge %0d, received %016h",
                       describe(word), shot_end, shot_start_edge[shot], word));
    end

    index = header_pointer;
    while (index < header_lines && hdr_file[index][67:64] != segment)
      index++;
    if (index >= header_lines)
      fail($sformatf("unexpected %s, received %016h", describe(word), word));
    if (word !== hdr_file[index][63:0])
      fail(mismatch($sformatf("header %0d of segment %0d", headers_in_segment, segment), hdr_file[index][63:0], word));
    header_pointer = index + 1;

    // Require every record of this shot ahead of its header, less those dropped at a full record buffer
    for (int c = 0; c < 4; c++) begin
      records_announced[c] += hdr_file[index][3*c+68 +: 3];
      if (records_received[c] < records_announced[c])
        fail($sformatf("%s left before record %0d of channel %0d", describe(word), records_received[c], c));
    end

    // Collect the shot's window words
    words = word[17:10];
    group_size = 0;
    index = window_pointer;
    while (group_size < words) begin
      while (index < window_lines && win_file[index][67:64] != segment)
        index++;
      if (index >= window_lines)
        fail($sformatf("exp_win.hex holds %0d window words for %s, its words field gives %0d", group_size, describe(word), words));
      group_entry[group_size] = index;
      group_taken[group_size] = 1'b0;
      group_size++;
      index++;
    end
    window_pointer = index;
    group_remaining = words;

    if (echo_last !== (words == 0))
      fail($sformatf("echo_last is %b with %s", echo_last, describe(word)));
    headers_in_segment++;
    total_headers++;
    $display("edge %0d: shot %0d header, %0d shot starts seen, %0d records, %0d window words and %0d headers checked",
             current_edge, word[61:54], shot_count, total_records, total_windows, total_headers);
    if (words == 0)
      shot_done();
  endtask

  task automatic check_window(input logic [63:0] word);
    int found;
    int near;
    if (headers_in_segment == 0 || group_remaining == 0)
      fail($sformatf("%s outside the window words of a shot, received %016h", describe(word), word));
    found = -1;
    near = -1;
    for (int i = 0; i < group_size; i++) begin
      if (!group_taken[i] && win_file[group_entry[i]][63:0] === word)
        found = i;
      if (!group_taken[i] && win_file[group_entry[i]][63:55] == word[63:55])
        near = i;
    end
    if (found < 0 && near >= 0)
      fail(mismatch("window word", win_file[group_entry[near]][63:0], word));
    if (found < 0)
      fail($sformatf("unexpected or repeated %s, received %016h", describe(word), word));
    group_taken[found] = 1'b1;
    group_remaining--;
    total_windows++;
    if (echo_last !== (group_remaining == 0))
      fail($sformatf("echo_last is %b with %s, %0d words of the shot remain", echo_last, describe(word), group_remaining));
    if (group_remaining == 0)
      shot_done();
  endtask

  // Edges of shot k of the current segment, as adc_shot gave them
  function automatic int shot_start(input int k);
    return shot_start_edge[segment_first_shot + k];
  endfunction

  function automatic int shot_end(input int k);
    int last;
    last = shot_start(k) + LAST_SHOT_WORD;
    if (segment_first_shot + k + 1 < shot_count && shot_start(k + 1) <= last)
      last = shot_start(k + 1) - 1;
    return last;
  endfunction

  // Words accepted after an edge and before the word now on the stream
  function automatic int words_after(input int edge_index);
    return accepted_words - words_before[edge_index + 1];
  endfunction

  function automatic int shot_number(input int k);
    return hdr_file[segment_header_base[segment] + k][61:54];
  endfunction

  // A record may be missing but never out of order. Between two headers every record is of
  // the later header's shot, since a header is dropped only after every record of its shot
  task automatic scoreboard_record(input logic [63:0] word);
    int channel;
    int index;
    int found;
    int shot;
    channel = word[61:60];
    if (echo_last !== 1'b0)
      fail($sformatf("echo_last high with %s", describe(word)));

    // Find the word among the channel's records still due, passing over dropped ones
    found = -1;
    index = record_pointer[channel];
    while (index < record_lines && found < 0) begin
      if (rec_file[index][67:64] == segment && rec_file[index][61:60] == channel) begin
        if (record_shot[index] >= last_header_shot + SHOT_NUMBERS)
          break;
        if (rec_file[index][63:0] === word)
          found = index;
      end
      index++;
    end
    if (found < 0) begin
      index = record_pointer[channel];
      while (index < record_lines && !(rec_file[index][67:64] == segment && rec_file[index][61:60] == channel))
        index++;
      if (index < record_lines)
        fail($sformatf("unexpected %s, received %016h, not among the records of channel %0d still due, the next of which is %016h (%s)",
                       describe(word), word, channel, rec_file[index][63:0], describe(rec_file[index][63:0])));
      fail($sformatf("unexpected %s, received %016h, after every record of channel %0d", describe(word), word, channel));
    end

    shot = record_shot[found];
    if (shot <= last_header_shot)
      fail($sformatf("%s left after the header of its shot", describe(word)));
    if (pending_shot >= 0 && shot > pending_shot)
      fail($sformatf("%s left before the header of shot %0d, after records of that shot", describe(word),
                     shot_number(pending_shot)));
    if (pending_shot >= 0 && shot < pending_shot)
      fail($sformatf("%s left after a record of shot %0d, with no header between them", describe(word),
                     shot_number(pending_shot)));
    pending_shot = shot;
    pending_records[channel]++;
    record_pointer[channel] = found + 1;
    records_received[channel]++;
    total_records++;
  endtask

  // Header fields that the stimulus decides are exact; the records field lies between the
  // shot's records received and its echoes, and the overflow field covers the drops that
  // the records field shows
  task automatic scoreboard_header(input logic [63:0] word);
    int base;
    int shot;
    int field;
    int seen;
    int echoes;
    int queue_drops;
    int overflow;
    int words;
    logic [63:0] expected;
    base = segment_header_base[segment];
    if (group_remaining != 0)
      fail($sformatf("%s arrived with %0d window words of the previous shot outstanding, received %016h",
                     describe(word), group_remaining, word));

    // Find the shot by its number among the headers still due
    shot = -1;
    for (int k = last_header_shot + 1; k < segment_header_count[segment] && k < last_header_shot + SHOT_NUMBERS; k++)
      if (shot < 0 && hdr_file[base + k][61:54] == word[61:54])
        shot = k;
    if (shot < 0)
      fail($sformatf("unexpected %s, received %016h, after the header of shot %0d", describe(word), word,
                     last_header_shot < 0 ? -1 : shot_number(last_header_shot)));
    if (segment_first_shot + shot >= shot_count)
      fail($sformatf("%s before its shot started", describe(word)));
    if (pending_shot >= 0 && pending_shot > shot)
      fail($sformatf("%s left after records of the later shot %0d", describe(word), shot_number(pending_shot)));
    if (pending_shot >= 0 && pending_shot < shot)
      fail($sformatf("%s follows records of shot %0d, whose header is missing", describe(word),
                     shot_number(pending_shot)));

    // A header is dropped only while the record buffer is full, and the words waiting then leave before the next one
    for (int k = last_header_shot + 1; k < shot; k++) begin
      if (words_after(shot_end(k)) < BUFFER_WORDS)
        fail($sformatf("the header of shot %0d is missing before %s, but only %0d words left after its shot ended at edge %0d, fewer than the %0d that wait in a full record buffer",
                       shot_number(k), describe(word), words_after(shot_end(k)), shot_end(k), BUFFER_WORDS));
      header_received[k] = 1'b0;
      shot_records_seen[k] = 0;
      $display("edge %0d: shot %0d header dropped, %0d words left after the shot ended", current_edge, shot_number(k),
               words_after(shot_end(k)));
    end

    expected = hdr_file[base + shot][63:0];
    if ({word[63:54], word[37:34], word[25:0]} !== {expected[63:54], expected[37:34], expected[25:0]})
      fail(mismatch($sformatf("header of segment shot %0d, records, dropped and overflow fields aside", shot), expected, word));

    // Records field against the records received and the echoes of the shot
    queue_drops = 0;
    shot_records_seen[shot] = 0;
    for (int c = 0; c < 4; c++) begin
      field = word[3*c+42 +: 3];
      seen = pending_shot == shot ? pending_records[c] : 0;
      echoes = hdr_file[base + shot][3*c+68 +: 3];
      if (field < seen || field > echoes)
        fail($sformatf("%s gives %0d records of channel %0d, with %0d of its records received and %0d echoes detected, received %016h",
                       describe(word), field, c, seen, echoes, word));

      // A record counted but not received was dropped at the full record buffer after the shot started
      if (field > seen && words_after(shot_start(shot)) < RECORD_LIMIT)
        fail($sformatf("%s counts %0d records of channel %0d that did not arrive, but only %0d words left since the shot started at edge %0d, fewer than the %0d that wait when the record buffer drops a record",
                       describe(word), field - seen, c, words_after(shot_start(shot)), shot_start(shot), RECORD_LIMIT));
      queue_drops += echoes - field;
      shot_records_seen[shot] += seen;
    end

    // Records that a partition's queue dropped count in the header of their shot
    overflow = word[33:26];
    if (overflow < queue_drops && overflow != OVERFLOW_SATURATED
        && (last_header_shot < 0 ? shot == 0 : header_accept_edge[last_header_shot] < shot_start(shot)))
      fail($sformatf("%s has overflow %0d, but its records field leaves out %0d records of the shot, received %016h",
                     describe(word), overflow, queue_drops, word));

    header_received[shot] = 1'b1;
    header_overflow[shot] = overflow;
    header_accept_edge[shot] = current_edge;
    last_header_shot = shot;
    pending_shot = -1;
    for (int c = 0; c < 4; c++)
      pending_records[c] = 0;

    words = word[17:10];
    group_size = 0;
    group_remaining = 0;
    if (echo_last !== (words == 0))
      fail($sformatf("echo_last is %b with %s", echo_last, describe(word)));
    headers_in_segment++;
    total_headers++;
    $display("edge %0d: shot %0d header, records %0d %0d %0d %0d, overflow %0d, %0d records and %0d headers checked",
             current_edge, word[61:54], word[44:42], word[47:45], word[50:48], word[53:51], overflow, total_records,
             total_headers);
  endtask

  // Every header due at the end of the segment, and every dropped record counted where the overflow fields allow
  task automatic scoreboard_segment_end;
    int count;
    int base;
    int echoes;
    int received;
    int dropped;
    int counted;
    int headers;
    bit saturated;
    int later_counted;
    int later_dropped;
    bit later_saturated;
    count = segment_header_count[segment];
    base = segment_header_base[segment];
    if (pending_shot >= 0)
      fail($sformatf("records of shot %0d were never followed by its header", shot_number(pending_shot)));
    if (last_header_shot != count - 1)
      fail($sformatf("expected %016h (%s) never received", hdr_file[base + count - 1][63:0],
                     describe(hdr_file[base + count - 1][63:0])));

    // Drops of the shots up to a header count in that header or in earlier ones
    echoes = 0;
    received = 0;
    dropped = 0;
    counted = 0;
    headers = 0;
    saturated = 1'b0;
    for (int k = 0; k < count; k++) begin
      drops[k] = -shot_records_seen[k];
      for (int c = 0; c < 4; c++)
        drops[k] += hdr_file[base + k][3*c+68 +: 3];
      echoes += drops[k] + shot_records_seen[k];
      received += shot_records_seen[k];
      dropped += drops[k];
      if (header_received[k]) begin
        headers++;
        counted += header_overflow[k];
        saturated |= header_overflow[k] == OVERFLOW_SATURATED;
        if (!saturated && counted < dropped)
          fail($sformatf("the headers up to shot %0d count %0d dropped records, but %0d records of those shots did not arrive",
                         shot_number(k), counted, dropped));
      end
    end
    $display("segment %0d: %0d of %0d headers and %0d of %0d records received, %0d records dropped, %0d counted in overflow fields",
             segment, headers, count, received, echoes, dropped, counted);
    if (saturated)
      $display("segment %0d: an overflow field saturated at %0d, so the count is a lower bound", segment, OVERFLOW_SATURATED);
    if (!saturated && counted != dropped)
      fail($sformatf("the overflow fields count %0d dropped records, but %0d records did not arrive", counted, dropped));
    if (saturated && counted > dropped)
      fail($sformatf("the overflow fields count %0d dropped records, more than the %0d that did not arrive", counted, dropped));

    // Records of shots that start after a header has left count in later headers
    later_counted = 0;
    later_saturated = 1'b0;
    for (int i = count - 1; i >= 0; i--) begin
      if (!header_received[i])
        continue;
      if (!later_saturated) begin
        later_dropped = 0;
        for (int k = i + 1; k < count; k++)
          if (shot_start(k) > header_accept_edge[i])
            later_dropped += drops[k];
        if (later_counted < later_dropped)
          fail($sformatf("the headers after shot %0d count %0d dropped records, but %0d records of shots that started after it left did not arrive",
                         shot_number(i), later_counted, later_dropped));
      end
      later_counted += header_overflow[i];
      later_saturated |= header_overflow[i] == OVERFLOW_SATURATED;
    end
  endtask

  // Measure the drain of the shot whose last word just left
  task automatic shot_done;
    int shot;
    int shot_end;
    if (!flags[FLAG_DRAIN])
      return;
    shot = segment_first_shot + headers_in_segment - 1;
    if (shot >= shot_count)
      fail($sformatf("header %0d of segment %0d has no shot start on adc_shot", headers_in_segment - 1, segment));
    shot_end = shot_start_edge[shot] + LAST_SHOT_WORD;
    if (shot + 1 < shot_count && shot_start_edge[shot + 1] <= shot_end)
      shot_end = shot_start_edge[shot + 1] - 1;
    if (current_edge <= shot_end)
      fail($sformatf("the last word of shot %0d left before the shot ended at edge %0d", headers_in_segment - 1, shot_end));
    if (current_edge - shot_end > drain_max)
      drain_max = current_edge - shot_end;
    drain_shots++;
  endtask

  task automatic check_word(input logic [63:0] word);
    case (word[63:62])
      TYPE_RECORD:
        if (flags[FLAG_SCOREBOARD])
          scoreboard_record(word);
        else
          check_record(word);
      TYPE_HEADER:
        if (flags[FLAG_SCOREBOARD])
          scoreboard_header(word);
        else
          check_header(word);
      TYPE_WINDOW: check_window(word);
      default: fail($sformatf("word of type 3 received, %016h", word));
    endcase
    accepted_words++;
  endtask

  // Drive the inputs for one edge
  task automatic apply_inputs(input int edge_index);
    if (rst_n && !ctl_file[edge_index][1] && edge_index > 0)
      $display("edge %0d: rst_n falls, echo_valid %b cmd_ready %b before it, echo_ready %b", edge_index, echo_valid,
               cmd_ready, ctl_file[edge_index][0]);
    if (test_mode !== ctl_file[edge_index][4] && edge_index > 0)
      $display("edge %0d: test_mode %s with rst_n low, scan_en stays 0", edge_index,
               ctl_file[edge_index][4] ? "rises" : "falls");
    test_mode = ctl_file[edge_index][4];
    rst_n = ctl_file[edge_index][1];
    echo_ready = ctl_file[edge_index][0];
    bist_start = ctl_file[edge_index][2];
    adc_shot = adc_file[edge_index][80];
    adc_data = adc_file[edge_index][79:0];
    if (command_index < command_lines && cmd_file[command_index][63:32] <= edge_index) begin
      cmd_valid = 1'b1;
      cmd_data = cmd_file[command_index][31:0];
    end else begin
      cmd_valid = 1'b0;
      cmd_data = 32'd0;
    end
  endtask

  // Check the outputs as the edge sees them
  task automatic check_edge(input int edge_index);
    bit bist_started;
    current_edge = edge_index;
    bist_started = 1'b0;
    words_before[edge_index] = accepted_words;

    // Judge outputs from the second edge in reset: a design that starts with its reset nets already low
    // in simulation only clears its flops at the first edge
    if (edge_index == 0)
      return;
    if (!rst_n)
      x_check_active = 1'b1;
    if (x_check_active && (^{cmd_ready, echo_valid, echo_last, bist_done, bist_fail}) === 1'bx)
      fail($sformatf("unknown control output: cmd_ready %b echo_valid %b echo_last %b bist_done %b bist_fail %b",
                     cmd_ready, echo_valid, echo_last, bist_done, bist_fail));

    // A reset pulse since the last edge ends the segment, and this edge is the first after it
    if (ctl_file[edge_index][3] && previous_rst_n) begin
      if (bist_running)
        $display("edge %0d: reset pulse ends the BIST run", edge_index);
      next_segment("reset pulse");
      bist_running = 1'b0;
      bist_result_valid = 1'b0;
      hold_pending = 1'b0;
      previous_rst_n = 1'b0;
    end

    // Reset entry and release
    if (!rst_n) begin
      if (previous_rst_n && ever_released) begin
        if (bist_running)
          $display("edge %0d: reset ends the BIST run", edge_index);

        // Require the whole segment where the case lets the stream drain before every held reset
        if (flags[FLAG_DRAINED_AT_RESET]) begin
          segment_received();
          $display("edge %0d: rst_n falls on a drained stream, every expected word of segment %0d received", edge_index,
                   segment);
        end
        next_segment("reset");
      end
      bist_running = 1'b0;
      bist_result_valid = 1'b0;
      hold_pending = 1'b0;
      if (cmd_ready !== 1'b0 || echo_valid !== 1'b0)
        fail($sformatf("cmd_ready %b and echo_valid %b while rst_n is low", cmd_ready, echo_valid));
      if (bist_done !== 1'b0)
        fail($sformatf("bist_done %b while rst_n is low", bist_done));
      if (command_index < command_lines && cmd_file[command_index][95:64] < edge_index)
        fail($sformatf("command word %0d (%08h) was not accepted by edge %0d", command_index,
                       cmd_file[command_index][31:0], cmd_file[command_index][95:64]));
      previous_rst_n = 1'b0;
      return;
    end
    if (!previous_rst_n) begin
      // Close the streams for one edge after a release in test mode, where rst_n reaches every reset root directly
      release_edges = test_mode ? 0 : RESET_EDGES;
      reset_release_edge = edge_index;
      sample_start_edge = edge_index + release_edges;
      command_since_release = 1'b0;
      if (!ever_released)
        $display("edge %0d: reset released, output segment %0d begins", edge_index, segment);
      ever_released = 1'b1;
    end
    previous_rst_n = 1'b1;

    // Streams closed while the engine leaves reset
    if (edge_index - reset_release_edge <= release_edges && (cmd_ready !== 1'b0 || echo_valid !== 1'b0))
      fail($sformatf("cmd_ready %b and echo_valid %b at edge %0d after the reset release", cmd_ready, echo_valid,
                     edge_index - reset_release_edge));

    // BIST run and result
    if (bist_running) begin
      if (edge_index >= bist_start_edge + BIST_HOLD_EDGES && (cmd_ready !== 1'b0 || echo_valid !== 1'b0))
        fail($sformatf("cmd_ready %b and echo_valid %b during the BIST run", cmd_ready, echo_valid));
      // The result of an earlier run may stay on bist_done until the new run takes effect
      if (bist_done === 1'b1 && edge_index >= bist_start_edge + BIST_HOLD_EDGES) begin
        bist_running = 1'b0;
        bist_result_valid = 1'b1;
        bist_result = bist_fail;
        bist_cycles = edge_index - bist_start_edge;
        bist_runs++;
        bist_done_edge = edge_index;
        sample_start_edge = edge_index + BIST_RELEASE_EDGES;
        $display("edge %0d: BIST done after %0d cycles, bist_fail %03h", edge_index, bist_cycles, bist_fail);
        if (bist_fail !== expected_bist_fail)
          fail($sformatf("bist_fail: expected %03h, received %03h", expected_bist_fail, bist_fail));
        if (bist_cycles > BIST_LIMIT)
          fail($sformatf("BIST run of %0d cycles exceeds %0d", bist_cycles, BIST_LIMIT));
        if (bist_cycles < BIST_MINIMUM)
          fail($sformatf("BIST run of %0d cycles is shorter than the %0d operations of March C- on both ports",
                         bist_cycles, BIST_MINIMUM));
        if (bist_only) begin
          $display("FIGURE bist_cycles %0d", bist_cycles);
          $display("test %s: bist_fail %03h as expected, run stopped after the BIST result", test_name, bist_fail);
          $display("BENCH PASS");
          $finish;
        end
      end
    end else if (bist_result_valid) begin
      if (edge_index - bist_done_edge <= BIST_RELEASE_EDGES && (cmd_ready !== 1'b0 || echo_valid !== 1'b0))
        fail($sformatf("cmd_ready %b and echo_valid %b at edge %0d after bist_done rose", cmd_ready, echo_valid,
                       edge_index - bist_done_edge));
      if (bist_done !== 1'b1 || bist_fail !== bist_result)
        fail($sformatf("bist_done %b bist_fail %03h changed after the run ended with bist_fail %03h", bist_done, bist_fail,
                       bist_result));
    end else if (bist_done !== 1'b0) begin
      fail("bist_done high with no finished BIST run");
    end

    // Output word held until accepted
    if (hold_pending && (echo_valid !== 1'b1 || echo_data !== hold_data || echo_last !== hold_last))
      fail($sformatf("output word %016h (last %b) not held until accepted: echo_valid %b echo_data %016h echo_last %b",
                     hold_data, hold_last, echo_valid, echo_data, echo_last));

    // Command word transfer
    if (cmd_valid && cmd_ready === 1'b1) begin
      if (cmd_file[command_index][95:64] < edge_index)
        fail($sformatf("command word %0d (%08h) accepted after its latest edge %0d", command_index,
                       cmd_file[command_index][31:0], cmd_file[command_index][95:64]));
      if (test_mode && !command_since_release)
        $display("edge %0d: command word %0d taken, %0d edges after the reset release", edge_index, command_index,
                 edge_index - reset_release_edge);
      command_since_release = 1'b1;
      command_index++;
    end else if (command_index < command_lines && cmd_file[command_index][95:64] < edge_index) begin
      fail($sformatf("command word %0d (%08h) was not accepted by edge %0d", command_index,
                     cmd_file[command_index][31:0], cmd_file[command_index][95:64]));
    end

    // Output word transfer
    if (echo_valid === 1'b1 && echo_ready)
      check_word(echo_data);
    else if (echo_valid === 1'b1 && echo_data[63:62] == 2'd3)
      fail($sformatf("word of type 3 offered, %016h", echo_data));
    hold_pending = echo_valid === 1'b1 && !echo_ready;
    hold_data = echo_data;
    hold_last = echo_last;

    // BIST start, taken only from idle once the engine is out of reset
    if (!bist_running && bist_start && edge_index - reset_release_edge >= release_edges) begin
      bist_running = 1'b1;
      bist_result_valid = 1'b0;
      bist_start_edge = edge_index;
      bist_started = 1'b1;
      if (!flags[FLAG_BIST] && !bist_only)
        fail("bist_start taken in a case that expects no BIST run");
      next_segment("BIST started");
    end

    // Shot starts taken by the engine
    if (adc_shot && !bist_running && !bist_started && edge_index >= sample_start_edge) begin
      if (shot_count >= MAX_SHOTS)
        fail("too many shots for the bench");
      shot_start_edge[shot_count] = edge_index;
      shot_count++;
    end

    if (edge_index % 50000 == 0 && edge_index > 0)
      $display("edge %0d: %0d records, %0d headers, %0d window words, %0d command words checked", edge_index,
               total_records, total_headers, total_windows, command_index);
  endtask

  // Pulse rst_n low within the low phase of the clock, so that no rising edge sees it low
  task automatic pulse_reset(input int edge_index);
    #(half_period / 2.0);
    $display("edge %0d: rst_n pulses low for a quarter period, echo_valid %b echo_ready %b", edge_index, echo_valid,
             echo_ready);
    if (test_mode && echo_valid === 1'b1)
      $display("edge %0d: %s on the output stream as rst_n falls", edge_index, describe(echo_data));
    rst_n = 1'b0;
    #(half_period / 8.0);

    // Check the streams inside the pulse in test mode, where no edge sees rst_n low
    if (test_mode && (cmd_ready !== 1'b0 || echo_valid !== 1'b0 || bist_done !== 1'b0))
      fail($sformatf("cmd_ready %b echo_valid %b bist_done %b while rst_n is low before edge %0d", cmd_ready,
                     echo_valid, bist_done, edge_index));
    #(half_period / 8.0);
    rst_n = 1'b1;
    #(half_period / 4.0);
  endtask

  // Require every expected word of the current segment
  task automatic segment_received;
    int index;
    for (int c = 0; c < 4; c++) begin
      index = record_pointer[c];
      while (index < record_lines && !(rec_file[index][67:64] == segment && rec_file[index][61:60] == c))
        index++;
      if (index < record_lines)
        fail($sformatf("expected %016h (%s) never received", rec_file[index][63:0], describe(rec_file[index][63:0])));
    end
    index = header_pointer;
    while (index < header_lines && hdr_file[index][67:64] != segment)
      index++;
    if (index < header_lines)
      fail($sformatf("expected %016h (%s) never received", hdr_file[index][63:0], describe(hdr_file[index][63:0])));
    for (int i = 0; i < group_size; i++)
      if (!group_taken[i])
        fail($sformatf("expected %016h (%s) never received", win_file[group_entry[i]][63:0],
                       describe(win_file[group_entry[i]][63:0])));
    index = window_pointer;
    while (index < window_lines && win_file[index][67:64] != segment)
      index++;
    if (index < window_lines)
      fail($sformatf("expected %016h (%s) never received", win_file[index][63:0], describe(win_file[index][63:0])));
  endtask

  // Final checks of the last segment and the figures
  task automatic finish_run;
    int latency;
    int latency_max;
    int last_segment;

    if (run_edges < edges) begin
      $display("test %s: stopped at edge %0d of %0d by +stop_edge, completeness and figures not checked", test_name,
               run_edges, edges);
      $display("%0d records, %0d headers, %0d window words, %0d command words checked", total_records, total_headers,
               total_windows, command_index);
      $display("BENCH PASS");
      $finish;
    end
    current_edge = edges;

    if (bist_only)
      fail("no BIST result by the end of the run");
    if (bist_running)
      fail($sformatf("the BIST run started at edge %0d did not finish", bist_start_edge));
    if (flags[FLAG_BIST] && bist_runs == 0)
      fail("the case expects a BIST run and none finished");

    if (flags[FLAG_SCOREBOARD])
      scoreboard_segment_end();
    else
      segment_received();

    // No expected words beyond the last segment
    last_segment = 0;
    for (int i = 0; i < record_lines; i++)
      if (rec_file[i][67:64] > last_segment)
        last_segment = rec_file[i][67:64];
    for (int i = 0; i < header_lines; i++)
      if (hdr_file[i][67:64] > last_segment)
        last_segment = hdr_file[i][67:64];
    for (int i = 0; i < window_lines; i++)
      if (win_file[i][67:64] > last_segment)
        last_segment = win_file[i][67:64];
    if (last_segment > segment)
      fail($sformatf("the case expects words in segment %0d, the run ended in segment %0d", last_segment, segment));

    // Every command word taken
    if (command_index < command_lines)
      fail($sformatf("%0d of %0d command words were not accepted", command_lines - command_index, command_lines));

    // Figures
    if (flags[FLAG_LATENCY]) begin
      latency_max = -1;
      for (int i = 0; i < latency_lines; i++) begin
        if (record_accept_edge[lat_file[i][11:0]] < 0)
          fail($sformatf("no record for channel %0d echo %0d shot %0d to measure its latency", lat_file[i][11:10],
                         lat_file[i][9:8], lat_file[i][7:0]));
        latency = record_accept_edge[lat_file[i][11:0]] - int'(lat_file[i][63:32]);
        if (latency > latency_max)
          latency_max = latency;
      end
      if (latency_max < 0)
        fail("no echo latency measured");
      $display("FIGURE echo_latency_cycles %0d", latency_max);
      if (latency_max > LATENCY_LIMIT)
        fail($sformatf("echo latency of %0d cycles exceeds %0d", latency_max, LATENCY_LIMIT));
      if (latency_max > LATENCY_BUDGET)
        fail($sformatf("echo latency of %0d cycles exceeds the latency budget of %0d", latency_max, LATENCY_BUDGET));
    end
    if (flags[FLAG_DRAIN]) begin
      if (drain_shots == 0)
        fail("no shot drain measured");
      $display("FIGURE shot_drain_cycles %0d", drain_max);
      if (drain_max > DRAIN_LIMIT)
        fail($sformatf("shot drain of %0d cycles exceeds %0d", drain_max, DRAIN_LIMIT));
    end
    if (flags[FLAG_BIST])
      $display("FIGURE bist_cycles %0d", bist_cycles);

    $display("test %s: %0d edges, %0d segments, %0d records, %0d headers, %0d window words, %0d command words checked",
             test_name, edges, segment + 1, total_records, total_headers, total_windows, command_index);
  endtask

  // Bench state at the start of each case
  task automatic reset_run_state;
    current_edge = 0;
    segment = 0;
    ever_released = 1'b0;
    previous_rst_n = 1'b0;
    reset_release_edge = 0;
    sample_start_edge = 0;
    command_since_release = 1'b0;
    release_edges = RESET_EDGES;
    x_check_active = 1'b0;
    command_index = 0;
    total_records = 0;
    total_headers = 0;
    total_windows = 0;
    accepted_words = 0;
    shot_count = 0;
    drain_max = 0;
    drain_shots = 0;
    bist_cycles = 0;
    bist_running = 1'b0;
    bist_start_edge = 0;
    bist_done_edge = 0;
    bist_result_valid = 1'b0;
    bist_result = 10'd0;
    bist_runs = 0;
    flags = 32'd0;
    start_segment();
  endtask

  // Stimulus and checks, one pass per edge, for each case in turn
  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    adc_data = 80'd0;
    adc_shot = 1'b0;
    cmd_data = 32'd0;
    cmd_valid = 1'b0;
    echo_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 28'd0;
    bist_start = 1'b0;
    setup_done = 1'b0;
    case_number = 0;
    reset_run_state();
    read_case_names();

    foreach (case_names[number]) begin
      // Start every case from its own held reset, which every case begins with
      reset_run_state();
      test_name = case_names[number];
      load_case();
      test_mode = ctl_file[0][4];
      case_number = number;
      setup_done = 1'b1;

      // Pulse the reset once ahead of the first case. The simulator applies an asynchronous reset
      // only at its falling edge, so a reset derived from registers that starts low would
      // leave the registers behind clock gates uncleared; the case's own reset then falls
      // on every derived reset too.
      if (number == 0) begin
        #1;
        rst_n = 1'b0;
        repeat (POWER_ON_EDGES) begin
          #(half_period);
          clk = 1'b1;
          #(half_period);
          clk = 1'b0;
        end
        rst_n = 1'b1;
        repeat (POWER_ON_EDGES) begin
          #(half_period);
          clk = 1'b1;
          #(half_period);
          clk = 1'b0;
        end
      end

      for (int edge_index = 0; edge_index < run_edges; edge_index++) begin
        apply_inputs(edge_index);
        if (ctl_file[edge_index][3])
          pulse_reset(edge_index);
        else
          #(half_period);
        check_edge(edge_index);
        clk = 1'b1;
        #(half_period);
        clk = 1'b0;
      end
      finish_run();
    end
    if (case_names.size() > 1)
      $display("%0d cases passed one after another", case_names.size());
    $display("BENCH PASS");
    $finish;
  end

  // Stop a case that overstays its edges. A case that ends early leaves the wait running,
  // so the next case gets at most its own time and the rest of the one before
  initial begin
    int watched;
    wait (setup_done);
    forever begin
      watched = case_number;
      #((run_edges + 2000) * period_ns);
      if (case_number == watched)
        fail("watchdog expired");
    end
  end

endmodule
