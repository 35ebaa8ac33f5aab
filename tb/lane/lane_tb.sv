// fft_lane unit testbench
`timescale 1ns / 1ps

// The FFT input register's first-sample flag, the only internal signal the bench reads
`ifndef LANE_INPUT_FIRST
`define LANE_INPUT_FIRST dut.fft_input_first
`endif

module lane_tb;

  localparam int MAX_CASES = 32;
  localparam int CASE_LINES = 1024;
  localparam int WORD_LINES = 257;
  localparam int MAX_BEATS = 640;
  localparam int MAX_WINDOWS = 256;
  localparam int FFT_SIZE = 2048;
  localparam longint CYCLE_LIMIT = 2000000;

  // clock, reset and cycle count
  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic rst_n = 1'b0;
  logic test_en = 1'b0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // lane ports
  logic issue_valid = 1'b0;
  logic [2:0] issue_carrier = '0;
  logic [1:0] issue_group = '0;
  logic [3:0] issue_symbol = '0;
  logic [19:0] issue_start = '0;
  logic [3:0] issue_exponent = '0;
  logic [105:0] issue_mask = '0;
  logic [15:0] issue_step = '0;
  wire lane_ready;
  wire lane_idle;
  wire next_active;
  wire [2:0] next_carrier;
  wire [16:0] next_word;
  logic kill = 1'b0;
  wire read_request;
  wire read_first;
  wire [3:0] read_bank;
  wire [7:0] read_row;
  logic read_grant;
  wire [255:0] read_data;
  wire lane_beat_valid;
  wire [127:0] lane_beat_data;
  wire [34:0] lane_beat_tag;
  logic lane_beat_ready = 1'b1;
  wire [127:0] bist_read_data;

  fft_lane #(.LANE(0)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .issue_valid(issue_valid),
    .issue_carrier(issue_carrier),
    .issue_group(issue_group),
    .issue_symbol(issue_symbol),
    .issue_start(issue_start),
    .issue_exponent(issue_exponent),
    .issue_mask(issue_mask),
    .issue_step(issue_step),
    .lane_ready(lane_ready),
    .lane_idle(lane_idle),
    .next_active(next_active),
    .next_carrier(next_carrier),
    .next_word(next_word),
    .kill(kill),
    .read_request(read_request),
    .read_first(read_first),
    .read_bank(read_bank),
    .read_row(read_row),
    .read_grant(read_grant),
    .read_data(read_data),
    .lane_beat_valid(lane_beat_valid),
    .lane_beat_data(lane_beat_data),
    .lane_beat_tag(lane_beat_tag),
    .lane_beat_ready(lane_beat_ready),
    .bist_enable(1'b0),
    .bist_memory(3'd0),
    .bist_address(8'd0),
    .bist_write(1'b0),
    .bist_data(1'b0),
    .bist_read_data(bist_read_data)
  );

  // errors and notes
  int errors = 0;
  int notes = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
    else if (errors == 41)
      $display("ERROR further errors not shown");
  endfunction

  function automatic void note(string text);
    notes++;
    if (notes <= 10)
      $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // case files
  string case_folder;
  logic [255:0] case_file [0:CASE_LINES-1];
  logic [255:0] index_file [0:3];
  int case_count = 0;
  logic [19:0] case_start [MAX_CASES];
  logic [3:0] case_exponent [MAX_CASES];
  logic [2:0] case_carrier [MAX_CASES];
  logic [1:0] case_group [MAX_CASES];
  logic [3:0] case_symbol [MAX_CASES];
  logic [15:0] case_step [MAX_CASES];
  logic [105:0] case_mask [MAX_CASES];
  int case_beats [MAX_CASES];
  logic [175:0] case_beat [MAX_CASES][MAX_BEATS];

  // behavioural history
  logic [255:0] history [16][256];
  bit history_loaded [16][256];

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++)
      word[32*part +: 32] = $urandom;
    return word;
  endfunction

  task automatic load_cases();
    int corrupt_case;
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    for (int line = 0; line < 4; line++)
      index_file[line] = '1;
    $readmemh({case_folder, "/lane_cases.hex"}, index_file);
    case_count = int'(index_file[0]);
    if (index_file[0] == '1 || case_count < 1 || case_count > MAX_CASES) begin
      fail($sformatf("no case index in %s", case_folder));
      case_count = 0;
    end
    for (int bank = 0; bank < 16; bank++)
      for (int row = 0; row < 256; row++) begin
        history[bank][row] = random_word();
        history_loaded[bank][row] = 1'b0;
      end
    for (int number = 0; number < case_count; number++) begin
      logic [255:0] header;
      int words;
      for (int line = 0; line < CASE_LINES; line++)
        case_file[line] = '1;
      $readmemh($sformatf("%s/lane_case_%02d.hex", case_folder, number), case_file);
      header = case_file[0];
      case_start[number] = header[19:0];
      case_exponent[number] = header[23:20];
      case_carrier[number] = header[26:24];
      case_group[number] = header[29:28];
      case_symbol[number] = header[35:32];
      case_step[number] = header[51:36];
      case_beats[number] = int'(header[63:52]);
      case_mask[number] = header[233:128];
      if (header == '1 || case_beats[number] < 1 || case_beats[number] > MAX_BEATS) begin
        fail($sformatf("case %0d: no valid header", number));
        case_beats[number] = 0;
        continue;
      end

      // place the words in the history
      for (int n = 0; n < WORD_LINES; n++) begin
        logic [16:0] word;
        logic [3:0] bank;
        logic [7:0] row;
        word = 17'(case_start[number] >> 3) + 17'(n);
        bank = {case_carrier[number], word[0]};
        row = word[8:1];
        if (history_loaded[bank][row] && history[bank][row] != case_file[1 + n])
          fail($sformatf("case %0d: word %0d disagrees with an earlier case", number, word));
        history[bank][row] = case_file[1 + n];
        history_loaded[bank][row] = 1'b1;
      end

      // keep the expected beats
      for (int beat = 0; beat < case_beats[number]; beat++)
        case_beat[number][beat] = case_file[1 + WORD_LINES + beat][175:0];
      if (case_file[WORD_LINES + case_beats[number]][161] !== 1'b1
          || case_file[1 + WORD_LINES + case_beats[number]] != '1)
        fail($sformatf("case %0d: beat list does not end with the final beat", number));
    end
    if ($value$plusargs("corrupt_case=%d", corrupt_case) && corrupt_case < case_count) begin
      case_beat[corrupt_case][2][5] = ~case_beat[corrupt_case][2][5];
      $display("NOTE expected beat 2 of case %0d corrupted on purpose", corrupt_case);
    end
    $display("PROGRESS loaded %0d cases from %s", case_count, case_folder);
  endtask

  // grant policy
  int stream_deny_percent = 0;
  int stream_deny_run = 2;
  int first_deny_count = 0;
  int stream_denied = 0;
  int first_denied = 0;
  logic allow_first = 1'b1;
  logic allow_stream = 1'b1;

  always_comb read_grant = read_request && (read_first ? allow_first : allow_stream);

  always @(negedge clk) begin
    allow_stream = 1'b1;
    allow_first = 1'b1;
    if (read_request && !read_first && stream_deny_percent > 0 && stream_denied < stream_deny_run)
      allow_stream = ($urandom_range(99) >= stream_deny_percent);
    if (read_request && read_first && first_denied < first_deny_count)
      allow_first = 1'b0;
  end

  // read data in the cycle after the grant, garbage otherwise
  logic [255:0] read_word_q = '0;
  logic [255:0] garbage = '0;
  logic read_word_valid = 1'b0;

  always @(posedge clk) begin
    read_word_valid <= read_request && read_grant;
    read_word_q <= history[read_bank][read_row];
    garbage <= random_word();
  end

  assign read_data = read_word_valid ? read_word_q : garbage;

  // window table
  int issued = 0;
  int case_of [MAX_WINDOWS];
  longint issue_cycle [MAX_WINDOWS];
  longint base_cycle [MAX_WINDOWS];
  longint first_request_cycle [MAX_WINDOWS];
  longint final_cycle [MAX_WINDOWS];
  bit killed [MAX_WINDOWS];
  bit done [MAX_WINDOWS];
  bit timed [MAX_WINDOWS];
  int seen [MAX_WINDOWS];
  int expect_window = 0;
  int live = 0;
  int issue_case_id = 0;
  bit timing_check = 1'b0;
  longint depth = -1;
  longint depth_forced = -1;
  bit measure_first = 1'b0;
  int beats_total = 0;
  bit backpressure_on = 1'b0;

  // beat hold check
  logic held_valid = 1'b0;
  logic [127:0] held_data;
  logic [34:0] held_tag;

  // latency figures
  longint request_latency_max = -1;
  longint request_latency_min = -1;
  longint input_latency_max = -1;
  longint input_latency_min = -1;
  int latency_window = -1;
  bit latency_exact = 1'b0;
  logic input_first_last = 1'b0;

  function automatic string window_name(int w);
    return $sformatf("window %0d (case %0d)", w, case_of[w]);
  endfunction

  function automatic bit word_in_window(int w, logic [3:0] bank, logic [7:0] row);
    int c;
    int first;
    int word;
    c = case_of[w];
    if (bank[3:1] != case_carrier[c])
      return 1'b0;
    first = (int'(case_start[c]) >> 3) % 512;
    word = int'({row, bank[0]});
    return ((word - first + 512) % 512) < WORD_LINES;
  endfunction

  function automatic bit next_in_window(int w);
    int c;
    c = case_of[w];
    return next_carrier == case_carrier[c]
           && ((int'(next_word) - (int'(case_start[c]) >> 3) + 131072) % 131072) < WORD_LINES;
  endfunction

  task automatic check_beat();
    int w;
    int c;
    logic [175:0] expected;
    logic [34:0] tag;
    logic [127:0] data;
    logic [34:0] tag_care;
    logic [127:0] data_care;
    int position;
    while (expect_window < issued && (killed[expect_window] || done[expect_window]))
      expect_window++;
    if (expect_window >= issued) begin
      fail($sformatf("beat with no window expected: tag %h data %h", lane_beat_tag, lane_beat_data));
      return;
    end
    w = expect_window;
    c = case_of[w];
    expected = case_beat[c][seen[w]];
    position = int'(expected[175:164]);
    tag = expected[162:128];
    data = expected[127:0];
    tag_care = '1;
    data_care = '1;
    if (!tag[22]) begin
      tag_care[10:0] = '0;
      data_care[63:0] = '0;
    end
    if (!tag[23]) begin
      tag_care[21:11] = '0;
      data_care[127:64] = '0;
    end
    if (((lane_beat_tag ^ tag) & tag_care) != '0 || ((lane_beat_data ^ data) & data_care) != '0)
      fail($sformatf("%s beat %0d (position %0d): expected tag %h data %h, seen tag %h data %h",
                     window_name(w), seen[w], position, tag, data, lane_beat_tag, lane_beat_data));
    else if ((lane_beat_tag & ~tag_care) != '0 || (lane_beat_data & ~data_care) != '0)
      note($sformatf("%s beat %0d: absent bin fields not zero (tag %h data %h)",
                     window_name(w), seen[w], lane_beat_tag, lane_beat_data));

    // check the fixed pipeline depth
    if (timing_check && timed[w]) begin
      longint offset;
      offset = cycle - base_cycle[w] - longint'(position);
      if (depth < 0)
        depth = (depth_forced >= 0) ? depth_forced : offset;
      if (offset != depth)
        fail($sformatf("%s beat %0d (position %0d) at cycle offset %0d, expected %0d",
                       window_name(w), seen[w], position, offset, depth));
    end

    seen[w]++;
    beats_total++;
    if (tag[33]) begin
      done[w] = 1'b1;
      final_cycle[w] = cycle;
      live--;
    end
  endtask

  // monitor
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      fail("cycle limit reached");
      $display("BENCH FAIL");
      $finish;
    end

    // check the beat hold rule
    if (rst_n && held_valid && (!lane_beat_valid || lane_beat_data != held_data || lane_beat_tag != held_tag))
      fail($sformatf("beat changed while not taken: held tag %h, now valid %b tag %h",
                     held_tag, lane_beat_valid, lane_beat_tag));
    held_valid = rst_n && lane_beat_valid && !lane_beat_ready;
    held_data = lane_beat_data;
    held_tag = lane_beat_tag;

    if (rst_n && live > 0 && lane_idle)
      fail("lane_idle high with a window in the lane");

    if (rst_n && lane_beat_valid && lane_beat_ready)
      check_beat();

    // check read requests
    if (rst_n && read_request && read_grant) begin
      bit owned;
      bit dead;
      owned = 1'b0;
      dead = 1'b0;
      for (int w = 0; w < issued; w++)
        if (!done[w] && word_in_window(w, read_bank, read_row)) begin
          owned |= !killed[w];
          dead |= killed[w];
        end
      if (!owned && dead)
        note($sformatf("read of bank %0d row %0d for a killed window", read_bank, read_row));
      else if (!owned)
        fail($sformatf("read of bank %0d row %0d outside every live window", read_bank, read_row));
      if (read_first && issued > 0) begin
        int w;
        int first;
        w = issued - 1;
        first = (int'(case_start[case_of[w]]) >> 3) % 512;
        if (!(read_bank[3:1] == case_carrier[case_of[w]]
              && ((int'({read_row, read_bank[0]}) - first + 512) % 512) < 2))
          fail($sformatf("read_first for bank %0d row %0d, not one of the first two words of %s",
                         read_bank, read_row, window_name(w)));
      end
      if (!read_first && next_active
          && !(read_bank == {next_carrier, next_word[0]} && read_row == next_word[8:1]))
        fail($sformatf("streaming read of bank %0d row %0d while next_word is %0d of carrier %0d",
                       read_bank, read_row, next_word, next_carrier));
    end
    if (read_request && !read_first)
      stream_denied = read_grant ? 0 : stream_denied + 1;
    if (read_request && read_first && !read_grant)
      first_denied++;
    if (rst_n && read_request && read_first && issued > 0 && first_request_cycle[issued - 1] < 0)
      first_request_cycle[issued - 1] = cycle;

    // check kills
    if (rst_n && kill) begin
      int target;
      target = -1;
      if (!next_active)
        fail("kill while next_active is low");
      for (int w = 0; w < issued; w++)
        if (target < 0 && !done[w] && !killed[w] && next_in_window(w))
          target = w;
      if (target < 0)
        fail($sformatf("kill names word %0d of carrier %0d, which no live window holds", next_word, next_carrier));
      else begin
        killed[target] = 1'b1;
        live--;
        if (seen[target] != 0)
          fail($sformatf("%s killed after %0d of its beats left", window_name(target), seen[target]));
        $display("PROGRESS killed %s at word %0d", window_name(target), next_word);
      end
    end

    // measure issue to FFT input for a window issued to an idle lane
    if (rst_n && `LANE_INPUT_FIRST && !input_first_last && latency_window >= 0) begin
      longint latency;
      latency = cycle - 1 - issue_cycle[latency_window];
      if (latency_exact) begin
        if (input_latency_max < 0 || latency > input_latency_max)
          input_latency_max = latency;
        if (input_latency_min < 0 || latency < input_latency_min)
          input_latency_min = latency;
        if (latency > 4)
          fail($sformatf("%s reached the FFT input register %0d cycles after issue", window_name(latency_window),
                         latency));
      end
      else
        $display("PROGRESS %s reached the FFT input %0d cycles after issue, with its first read refused",
                 window_name(latency_window), latency);
      latency_window = -1;
    end
    input_first_last = rst_n && `LANE_INPUT_FIRST;

    // record issues
    if (rst_n && issue_valid) begin
      int w;
      w = issued;
      if (!lane_ready)
        fail("issue while lane_ready is low");
      case_of[w] = issue_case_id;
      issue_cycle[w] = cycle;
      first_request_cycle[w] = -1;
      final_cycle[w] = -1;
      killed[w] = 1'b0;
      done[w] = 1'b0;
      seen[w] = 0;
      timed[w] = timing_check;
      // a window starts 2,048 input cycles after the previous one, or at once if that has passed
      if (live == 0 && lane_idle) begin
        base_cycle[w] = cycle;
        latency_window = w;
      end
      else if (w > 0 && timed[w - 1]) begin
        base_cycle[w] = base_cycle[w - 1] + longint'(FFT_SIZE);
        if (cycle >= base_cycle[w]) begin
          base_cycle[w] = cycle;
          latency_window = w;
        end
      end
      else
        timed[w] = 1'b0;
      latency_exact = first_deny_count == 0;
      issued++;
      live++;
    end
  end

  // window issue
  task automatic issue_case(int number);
    @(negedge clk);
    while (!lane_ready)
      @(negedge clk);
    issue_now(number);
  endtask

  task automatic issue_now(int number);
    issue_case_id = number;
    issue_valid = 1'b1;
    issue_carrier = case_carrier[number];
    issue_group = case_group[number];
    issue_symbol = case_symbol[number];
    issue_start = case_start[number];
    issue_exponent = case_exponent[number];
    issue_mask = case_mask[number];
    issue_step = case_step[number];
    first_denied = 0;
    @(negedge clk);
    issue_valid = 1'b0;
    issue_carrier = 3'($urandom);
    issue_start = 20'($urandom);
    issue_exponent = 4'($urandom);
    issue_mask = 106'({$urandom, $urandom, $urandom, $urandom});
    issue_step = 16'($urandom);
  endtask

  task automatic wait_drain(string phase, longint limit);
    longint waited = 0;
    @(negedge clk);
    while (!(live == 0 && lane_idle) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: lane not drained after %0d cycles, %0d windows outstanding, lane_idle %b",
                     phase, limit, live, lane_idle));
    repeat (2) @(negedge clk);
    if (!lane_ready)
      fail($sformatf("%s: lane idle but not ready", phase));
  endtask

  task automatic report_windows(string phase, int first, int last);
    for (int w = first; w < last; w++) begin
      if (killed[w])
        $display("PROGRESS %s: %s killed, %0d beats", phase, window_name(w), seen[w]);
      else
        $display("PROGRESS %s: %s %0d of %0d beats, issue %0d, first request +%0d, final beat +%0d%s",
                 phase, window_name(w), seen[w], case_beats[case_of[w]], issue_cycle[w],
                 first_request_cycle[w] - issue_cycle[w], final_cycle[w] - issue_cycle[w],
                 (w > first && final_cycle[w - 1] >= 0 && !killed[w - 1])
                   ? $sformatf(", %0d after the previous final beat", final_cycle[w] - final_cycle[w - 1]) : "");
      if (!killed[w] && !done[w])
        fail($sformatf("%s: %s incomplete, %0d of %0d beats", phase, window_name(w), seen[w],
                       case_beats[case_of[w]]));
    end
  endtask

  task automatic check_spacing(string phase, int first, int last, int spacing);
    for (int w = first + 1; w < last; w++)
      if (!killed[w] && !killed[w - 1] && final_cycle[w] >= 0 && final_cycle[w - 1] >= 0
          && final_cycle[w] - final_cycle[w - 1] != longint'(spacing))
        fail($sformatf("%s: final beats of %s and %s are %0d cycles apart, expected %0d", phase,
                       window_name(w - 1), window_name(w), final_cycle[w] - final_cycle[w - 1], spacing));
  endtask

  task automatic reset_lane(int cycles);
    @(negedge clk);
    $display("PROGRESS reset for %0d cycles with %0d windows in the lane and %0d beats taken", cycles, live,
             beats_total);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    for (int w = 0; w < issued; w++)
      if (!done[w] && !killed[w]) begin
        killed[w] = 1'b1;
        live--;
      end
    held_valid = 1'b0;
    rst_n = 1'b1;
  endtask

  task automatic single_windows(string phase, int count);
    int first;
    first = issued;
    for (int number = 0; number < count; number++) begin
      issue_case(number);
      wait_drain(phase, 20000);
      if (request_latency_max < 0 || first_request_cycle[issued - 1] - issue_cycle[issued - 1] > request_latency_max)
        request_latency_max = first_request_cycle[issued - 1] - issue_cycle[issued - 1];
      if (request_latency_min < 0 || first_request_cycle[issued - 1] - issue_cycle[issued - 1] < request_latency_min)
        request_latency_min = first_request_cycle[issued - 1] - issue_cycle[issued - 1];
    end
    report_windows(phase, first, issued);
  endtask

  task automatic back_to_back(string phase, int rounds, bit spacing);
    int first;
    first = issued;
    for (int round = 0; round < rounds; round++)
      for (int number = 0; number < case_count; number++)
        issue_case((number + round * 5) % case_count);
    wait_drain(phase, 200000);
    report_windows(phase, first, issued);
    if (spacing)
      check_spacing(phase, first, issued, FFT_SIZE);
  endtask

  // phases
  initial begin
    string phase;
    int first;
    if (!$value$plusargs("expect_depth=%d", depth_forced))
      depth_forced = -1;
    load_cases();
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (!lane_idle || !lane_ready || lane_beat_valid || read_request)
      fail($sformatf("after reset: lane_idle %b lane_ready %b beat valid %b read_request %b",
                     lane_idle, lane_ready, lane_beat_valid, read_request));

    // one window at a time
    phase = "single";
    timing_check = 1'b1;
    single_windows(phase, case_count);
    $display("PROGRESS %s: pipeline depth %0d cycles from issue to FFT position 0", phase, depth);

    // windows back to back, checked against the same depth
    back_to_back("back_to_back", 1, 1'b1);

    // streaming reads denied now and then
    phase = "stream_denials";
    if (!$value$plusargs("deny_percent=%d", stream_deny_percent))
      stream_deny_percent = 30;
    if (!$value$plusargs("deny_run=%d", stream_deny_run))
      stream_deny_run = 2;
    $display("PROGRESS %s: %0d%% of streaming reads refused, at most %0d in a row", phase, stream_deny_percent,
             stream_deny_run);
    back_to_back(phase, 1, 1'b1);
    stream_deny_percent = 0;

    // issue after gaps, while the previous window streams, drains or has left
    phase = "gaps";
    first = issued;
    for (int number = 0; number < case_count; number++) begin
      int gaps [10] = '{0, 1, 3, 10, 100, 500, 1000, 2030, 2100, 3000};
      @(negedge clk);
      while (!lane_ready)
        @(negedge clk);
      repeat (gaps[number % 10]) @(negedge clk);
      issue_case((number + 7) % case_count);
    end
    wait_drain(phase, 20000);
    report_windows(phase, first, issued);

    // first reads denied
    phase = "first_denials";
    timing_check = 1'b0;
    first_deny_count = 2;
    single_windows(phase, 3);
    back_to_back(phase, 1, 1'b0);
    first_deny_count = 0;

    // backpressure
    phase = "backpressure";
    backpressure_on = 1'b1;
    fork
      begin
        while (backpressure_on) begin
          @(negedge clk);
          if ($urandom_range(3999) == 0) begin
            lane_beat_ready = 1'b0;
            for (int wait_cycles = $urandom_range(3000, 500); wait_cycles > 0 && backpressure_on; wait_cycles--)
              @(negedge clk);
          end
          lane_beat_ready = $urandom_range(99) < 60;
        end
        lane_beat_ready = 1'b1;
      end
    join_none
    back_to_back(phase, 1, 1'b0);
    backpressure_on = 1'b0;
    repeat (2) @(negedge clk);
    lane_beat_ready = 1'b1;
    phase = "kill";

    // kill a streaming window
    timing_check = 1'b1;
    first = issued;
    issue_case(0);
    issue_case(1);
    while (first_request_cycle[first + 1] < 0)
      @(negedge clk);
    repeat (700) @(negedge clk);
    kill = 1'b1;
    @(negedge clk);
    kill = 1'b0;
    issue_case(2);
    wait_drain(phase, 20000);
    report_windows(phase, first, issued);
    if (!killed[first + 1])
      fail("kill did not name the second window");
    check_spacing(phase, first + 2, issued, FFT_SIZE);
    if (final_cycle[first + 2] - final_cycle[first] != 2 * FFT_SIZE)
      fail($sformatf("%s: final beats around the killed window are %0d cycles apart, expected %0d", phase,
                     final_cycle[first + 2] - final_cycle[first], 2 * FFT_SIZE));

    // kill a window before its first word is fetched
    phase = "kill_first";
    timing_check = 1'b1;
    first = issued;
    issue_case(6);
    issue_case(7);
    begin
      int waited;
      waited = 0;
      while (!(next_active && next_in_window(issued - 1)) && waited < 100) begin
        @(negedge clk);
        waited++;
      end
      if (waited < 100) begin
        $display("PROGRESS %s: next_word %0d names the new window %0d cycles after its issue, word %0d of it",
                 phase, next_word, waited + 1, next_word - 17'(case_start[case_of[issued - 1]] >> 3));
        kill = 1'b1;
        @(negedge clk);
        kill = 1'b0;
      end
      else
        fail($sformatf("%s: next_word never named the new window", phase));
    end
    issue_case(8);
    wait_drain(phase, 20000);
    report_windows(phase, first, issued);
    if (final_cycle[first + 2] - final_cycle[first] != 2 * FFT_SIZE)
      fail($sformatf("%s: final beats around the killed window are %0d cycles apart, expected %0d", phase,
                     final_cycle[first + 2] - final_cycle[first], 2 * FFT_SIZE));

    // kill the fetching window while the lane is stalled
    phase = "kill_stalled";
    timing_check = 1'b0;
    first = issued;
    lane_beat_ready = 1'b0;
    issue_case(3);
    begin
      int still;
      int number;
      longint waited;
      logic [16:0] last_word;
      still = 0;
      number = 4;
      waited = 0;
      last_word = next_word;
      while (still < 200 && waited < 20000) begin
        @(negedge clk);
        waited++;
        still = (next_active && next_word == last_word) ? still + 1 : 0;
        last_word = next_word;
        if (lane_ready && number < 8) begin
          issue_now(number);
          number++;
        end
      end
      if (still >= 200) begin
        $display("PROGRESS %s: lane stalled at word %0d of carrier %0d after %0d cycles with %0d windows issued",
                 phase, next_word, next_carrier, waited, issued - first);
        kill = 1'b1;
        @(negedge clk);
        kill = 1'b0;
      end
      else
        fail($sformatf("%s: lane did not stall within %0d cycles of stopped egress", phase, waited));
    end
    repeat (300) @(negedge clk);
    lane_beat_ready = 1'b1;
    issue_case(5);
    wait_drain(phase, 40000);
    report_windows(phase, first, issued);

    // reset in the middle of a window and while beats leave
    phase = "reset";
    first = issued;
    issue_case(6);
    repeat (1000) @(negedge clk);
    reset_lane(4);
    repeat (4) @(negedge clk);
    if (!lane_idle || lane_beat_valid)
      fail($sformatf("%s: lane_idle %b, beat valid %b after reset", phase, lane_idle, lane_beat_valid));
    issue_case(7);
    issue_case(8);
    while (seen[issued - 2] < 3)
      @(negedge clk);
    reset_lane(4);
    repeat (4) @(negedge clk);
    if (!lane_idle || lane_beat_valid)
      fail($sformatf("%s: lane_idle %b, beat valid %b after reset", phase, lane_idle, lane_beat_valid));
    timing_check = 1'b1;
    first = issued;
    issue_case(9);
    wait_drain(phase, 20000);
    report_windows(phase, first, issued);

    // clock gates forced open
    phase = "test_enable";
    test_en = 1'b1;
    first = issued;
    issue_case(10);
    issue_case(11);
    wait_drain(phase, 20000);
    report_windows(phase, first, issued);
    check_spacing(phase, first, issued, FFT_SIZE);
    test_en = 1'b0;

    // figures and verdict
    if (input_latency_max < 0)
      fail("issue latency never measured");
    $display("PROGRESS issue to FFT input %0d to %0d cycles, issue to first read request %0d to %0d cycles",
             input_latency_min, input_latency_max, request_latency_min, request_latency_max);
    $display("FIGURE issue_latency %0d", input_latency_max);
    $display("FIGURE pipeline_depth %0d", depth);
    $display("PROGRESS %0d windows, %0d beats checked, %0d notes", issued, beats_total, notes);
    if (errors == 0 && case_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
