// Micrometer-ULRX testbench

`timescale 1ns / 1ps

module ulrx_tb;
  import ulrx_tb_pkg::*;

  // Ports
  logic rx_clk = 0;
  logic rx_rst_n = 0;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic [63:0] s_axis_tdata = '0;
  logic [8:0] s_axis_tuser = '0;
  logic s_axis_tlast = 0;
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic bin_valid;
  logic bin_ready = 0;
  logic [127:0] bin_data;
  logic [34:0] bin_tag;
  logic test_mode = 0;
  logic test_scan_en = 0;
  logic [31:0] test_scan_in = '0;
  logic [31:0] test_scan_out;
  logic test_bist_start = 0;
  logic test_bist_done;
  logic test_bist_fail;
  logic [4:0] test_bist_fail_id;

  ulrx dut (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bin_valid(bin_valid),
    .bin_ready(bin_ready),
    .bin_data(bin_data),
    .bin_tag(bin_tag),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out),
    .test_bist_start(test_bist_start),
    .test_bist_done(test_bist_done),
    .test_bist_fail(test_bist_fail),
    .test_bist_fail_id(test_bist_fail_id)
  );

  // Lanes of the block as the specification sets them; carriers 0 to 4 x lanes - 1 are served
  int lanes = `ULRX_LANES;

  ulrx_model model;
  random_source rng;
  random_source ready_rng;
  string test_name;
  int seed;
  int bench_errors = 0;

  longint core_cycle = 0;
  longint rx_cycle = 0;
  realtime reset_change_time = -1.0;
  bit checks_on = 0;

  // Reset assertion is synchronized, so a port may stay open for a few edges
  int port_close_edges = 4;
  int rx_edges_in_reset = 0;
  int core_edges_in_reset = 0;
  int rx_open_edges = 0;
  int core_open_edges = 0;

  // bin_valid and the memory test flags are timed in core_clk edges from the fifth rx_clk edge after core_rst_n
  // falls, because the core enters reset only after the ingress port has closed
  int core_entry_edges = 5;
  longint core_fall_ps = 0;
  int rx_edges_after_core_fall = 0;
  longint port_closed_ps = 0;
  int core_edges_after_close = 0;
  int valid_late_edges = 0;
  int flags_late_edges = 0;
  bit model_reset_due = 0;

  // Clocks
  int core_period_ps;
  int rx_period_ps = 2035;
  int rx_phase_ps = 0;

  initial begin
    real period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ps = int'(period_ns * 1000.0);
    forever begin
      #(real'(core_period_ps / 2) / 1000.0) core_clk = 1;
      #(real'(core_period_ps - core_period_ps / 2) / 1000.0) core_clk = 0;
    end
  end

  initial begin
    void'($value$plusargs("rx_phase_ps=%d", rx_phase_ps));
    #(real'(rx_phase_ps) / 1000.0);
    forever begin
      #(real'(rx_period_ps / 2) / 1000.0) rx_clk = 1;
      #(real'(rx_period_ps - rx_period_ps / 2) / 1000.0) rx_clk = 0;
    end
  end

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 40)
      $display("ERROR at %0t ps (core cycle %0d): %s", $time, core_cycle, message);
  endfunction

  // Ingress driver, AXI4-Stream: a beat is held until it is taken
  ingress_beat_t drive_queue[$];
  ingress_beat_t drive_current;
  bit drive_holding = 0;
  longint accepted_beats = 0;

  // Sample beats held back from the model until a memory test ends, for beats that wait in the FIFO across its end
  bit defer_samples = 0;
  ingress_beat_t deferred[$];

  // Sample beats held back from the model around a memory test's end, then split into the old and the new stream
  // by the port times of the interface specification (section "Memory test"). A beat in the band between them
  // goes to the new stream, and its windows may also be dropped with kind 12 as windows of the old one.
  bit split_at_end = 0;
  longint split_old_ps = 5000;
  longint split_new_ps = 3400;
  longint done_rise_ps = 0;
  longint rx_edge_now_ps = 0;
  longint bist_raise_ps = 0;
  typedef struct {
    longint before_ps;
    int carrier;
    int stream;
    int window;
  } split_beat_t;
  split_beat_t split_starts[$];

  // Read $realtime into a variable first, because Verilator takes it as whole nanoseconds inside an expression
  function automatic longint now_ps();
    real now_ns = $realtime;
    return longint'(now_ns * 1000.0 + 0.5);
  endfunction

  always @(posedge test_bist_done)
    done_rise_ps = now_ps();

  // Give the held beats to the model on either side of the test's end, and note where each start of symbol fell
  function automatic void split_stream(longint now);
    ingress_beat_t held[$];
    held = deferred;
    deferred.delete();
    split_at_end = 0;
    foreach (held[i])
      if (done_rise_ps - held[i].accepted_ps >= split_old_ps) begin
        note_split_start(held[i], 0);
        model.accept(held[i].data, held[i].user, held[i].last, now);
      end
    model.bist_end(now);
    foreach (held[i]) begin
      longint ahead_ps = done_rise_ps - held[i].accepted_ps;
      int windows_before = model.book.list.size();
      if (ahead_ps >= split_old_ps)
        continue;
      note_split_start(held[i], (ahead_ps > split_new_ps) ? 1 : 2);
      model.accept(held[i].data, held[i].user, held[i].last, now);
      if (ahead_ps > split_new_ps)
        for (int w = windows_before; w < model.book.list.size(); w++)
          model.book.list[w].extra_allowed |= 1 << FATE_RESTART;
    end
  endfunction

  function automatic void note_split_start(ingress_beat_t beat, int stream);
    split_beat_t entry;
    if (!beat.user[3])
      return;
    entry.before_ps = done_rise_ps - beat.accepted_ps;
    entry.carrier = beat.user[2:0];
    entry.stream = stream;
    entry.window = model.book.list.size();
    split_starts.push_back(entry);
  endfunction

  // Sample beats held in the FIFO behind a packet, given to the model one a core cycle once the egress releases
  // them, which is when the writer takes them
  bit hold_burst = 0;
  ingress_beat_t burst[$];

  // Refused beats, counted while a run requires every offered beat to be taken
  bit refusals_checked = 0;
  longint refused_beats = 0;

  // An ingress reset's restart must wait until s_axis_tready has risen again
  bit ingress_restart_closed = 0;
  longint ingress_reopen_cycle = 0;
  longint ingress_reopen_rx_cycle = 0;
  int restart_reports_after = 0;

  // Accept times of one carrier's sample beats, for the cases that place a release at a given core cycle
  int timed_carrier = -1;
  longint timed_accepts[$];

  // Fates allowed beside the model's for the windows of one carrier's next starts of symbol, one mask per start,
  // applied as the port takes it
  int extra_carrier = -1;
  int extra_fates[$];

  // First sample beat of each carrier after an ingress reset
  bit first_beats_watched = 0;
  bit first_beat_seen[8];
  bit first_beat_start[8];
  longint first_beat_rx_cycle[8];

  // Ingress beats taken in a core reset. The egress closes one core_clk cycle before the core and the ingress
  // FIFO's read side enter reset, so a beat withdrawn from bin_valid marks the last cycle that may take one.
  longint core_edge_ps = 0;
  longint reset_fall_ps = 0;
  longint egress_close_ps = -1;
  longint last_reset_accept_ps = -1;
  int late_accepts = 0;

  always @(posedge rx_clk) begin
    rx_cycle++;
    rx_edge_now_ps = now_ps();
    if (!rx_rst_n || !core_rst_n) begin
      if ($realtime != reset_change_time)
        rx_edges_in_reset++;
      if (s_axis_tready !== 1'b0 && rx_edges_in_reset > rx_open_edges)
        rx_open_edges = rx_edges_in_reset;
      if (checks_on && rx_edges_in_reset > port_close_edges && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is %b at the rx_clk edge %0d after a reset pin fell", s_axis_tready,
                       rx_edges_in_reset));
    end else begin
      rx_edges_in_reset = 0;
    end

    // Time the fifth rx_clk edge after core_rst_n fell
    if (core_rst_n) begin
      rx_edges_after_core_fall = 0;
    end else if (rx_edge_now_ps > core_fall_ps && rx_edges_after_core_fall <= port_close_edges) begin
      rx_edges_after_core_fall++;
      if (rx_edges_after_core_fall > port_close_edges)
        port_closed_ps = rx_edge_now_ps;
    end
    if (checks_on && rx_rst_n && core_rst_n && $isunknown(s_axis_tready))
      fail("s_axis_tready is unknown");
    if (refusals_checked && rx_rst_n && core_rst_n && s_axis_tvalid && s_axis_tready !== 1'b1) begin
      refused_beats++;
      if (refused_beats <= 5)
        fail($sformatf("%s beat refused: s_axis_tready is %b with %0d beats still to send",
                       s_axis_tuser[8] ? "configuration" : "sample", s_axis_tready, drive_queue.size()));
    end
    if (ingress_restart_closed && rx_rst_n && s_axis_tready === 1'b1) begin
      ingress_restart_closed = 0;
      ingress_reopen_cycle = core_cycle;
      ingress_reopen_rx_cycle = rx_cycle;
    end
    if (s_axis_tvalid && s_axis_tready === 1'b1 && first_beats_watched && !s_axis_tuser[8]
        && !first_beat_seen[s_axis_tuser[2:0]]) begin
      first_beat_seen[s_axis_tuser[2:0]] = 1;
      first_beat_start[s_axis_tuser[2:0]] = s_axis_tuser[3];
      first_beat_rx_cycle[s_axis_tuser[2:0]] = rx_cycle;
    end
    if (s_axis_tvalid && s_axis_tready === 1'b1 && !s_axis_tuser[8] && s_axis_tuser[2:0] == timed_carrier)
      timed_accepts.push_back(rx_edge_now_ps);
    if (s_axis_tvalid && s_axis_tready === 1'b1 && !core_rst_n) begin
      last_reset_accept_ps = rx_edge_now_ps;
      if (checks_on && egress_close_ps >= 0 && rx_edge_now_ps > egress_close_ps + core_period_ps) begin
        late_accepts++;
        fail($sformatf("s_axis_tready took a beat %0d ps after the core reset withdrew the egress beat, but the core and the ingress FIFO's read side enter reset %0d ps after it",
                       rx_edge_now_ps - egress_close_ps, core_period_ps));
      end
    end
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      if ((defer_samples || hold_burst || split_at_end) && !s_axis_tuser[8]) begin
        ingress_beat_t beat;
        beat.data = s_axis_tdata;
        beat.user = s_axis_tuser;
        beat.last = s_axis_tlast;
        beat.accepted_ps = now_ps();
        if (defer_samples || split_at_end)
          deferred.push_back(beat);
        else
          burst.push_back(beat);
      end else begin
        int windows_before;
        windows_before = model.book.list.size();
        model.accept(s_axis_tdata, s_axis_tuser, s_axis_tlast, core_cycle);
        if (!s_axis_tuser[8] && s_axis_tuser[3] && s_axis_tuser[2:0] == extra_carrier && extra_fates.size() > 0) begin
          int extra;
          extra = extra_fates.pop_front();
          for (int w = windows_before; w < model.book.list.size(); w++)
            model.book.list[w].extra_allowed |= extra;
        end
      end
      accepted_beats++;
      drive_holding = 0;
    end
    if (!rx_rst_n) begin
      if (drive_holding)
        drive_queue.push_front(drive_current);
      drive_holding = 0;
      s_axis_tvalid <= 0;
    end else if (!drive_holding) begin
      if (drive_queue.size() > 0 && drive_queue[0].due <= rx_cycle) begin
        drive_current = drive_queue.pop_front();
        drive_holding = 1;
        s_axis_tvalid <= 1;
        s_axis_tdata <= drive_current.data;
        s_axis_tuser <= drive_current.user;
        s_axis_tlast <= drive_current.last;
      end else begin
        s_axis_tvalid <= 0;
      end
    end
  end

  // Egress monitor and bin_ready
  int ready_percent = 100;
  bit ready_low = 0;
  bit held_valid = 0;
  logic [127:0] held_data;
  logic [34:0] held_tag;
  longint egress_beats = 0;
  longint carrier_bin_beats[8] = '{default: 0};
  bit bist_running = 0;
  bit bist_done_seen = 0;
  logic bist_done_previous = 0;
  longint bist_start_cycle = 0;
  bit bist_started = 0;
  longint bist_done_cycle = 0;
  logic bist_fail_previous = 0;
  logic [4:0] bist_fail_id_previous = 0;

  // Reports and acknowledges in egress order, for the cases that read the order of their causes
  typedef struct {
    int kind;
    int carrier;
    int symbol;
    int group;
    int sequence_id;
    longint cycle;
  } report_t;
  report_t report_log[$];

  // Final beats in egress order, each with the cycle of the beat before it
  typedef struct {
    int carrier;
    int symbol;
    int group;
    longint cycle;
    longint previous;
  } final_t;
  final_t final_log[$];
  longint last_egress_cycle = 0;

  // A beat withdrawn by a core reset stays on the pins for two more cycles
  bit ready_toggle = 0;
  bit offered_previous = 0;
  int withdrawn_edges = 0;
  int withdrawn_beats = 0;
  int withdrawn_taken_after = 0;
  logic [127:0] withdrawn_data;
  logic [34:0] withdrawn_tag;

  always @(posedge core_clk) begin
    bit ready_now;
    ready_now = bin_ready;
    core_cycle++;
    if (!core_rst_n) begin
      if ($realtime != reset_change_time)
        core_edges_in_reset++;
      if (bin_valid !== 1'b0 && core_edges_in_reset > core_open_edges)
        core_open_edges = core_edges_in_reset;
    end else begin
      core_edges_in_reset = 0;
    end

    // Count core_clk edges after the fifth rx_clk edge. An edge at the same time is not after it.
    if (core_rst_n) begin
      core_edges_after_close = 0;
    end else if (rx_edges_after_core_fall > port_close_edges && now_ps() > port_closed_ps) begin
      core_edges_after_close++;
      if (bin_valid !== 1'b0)
        valid_late_edges = core_edges_after_close;
      if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0 || test_bist_fail_id !== 5'd0)
        flags_late_edges = core_edges_after_close;
    end
    if (checks_on) begin
      if (core_edges_after_close > core_entry_edges && bin_valid !== 1'b0)
        fail($sformatf("bin_valid is %b at the core_clk edge %0d after the fifth rx_clk edge since core_rst_n fell",
                       bin_valid, core_edges_after_close));
      if (core_edges_after_close > core_entry_edges + 1
          && (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0 || test_bist_fail_id !== 5'd0))
        fail($sformatf("memory test flags done %b fail %b id %0d at the core_clk edge %0d after the fifth rx_clk edge since core_rst_n fell",
                       test_bist_done, test_bist_fail, test_bist_fail_id, core_edges_after_close));
      if (core_rst_n && $isunknown(bin_valid))
        fail("bin_valid is unknown");
      if (bin_valid === 1'b1 && ($isunknown(bin_tag) || $isunknown(bin_data)))
        fail("bin_tag or bin_data unknown while bin_valid is high");
      if (held_valid && core_rst_n) begin
        if (bin_valid !== 1'b1)
          fail("bin_valid fell before the beat was taken");
        else if (bin_data !== held_data || bin_tag !== held_tag)
          fail($sformatf("beat changed while bin_ready was low: tag %h -> %h", held_tag, bin_tag));
      end
    end
    // Judge no beat before the first reset has acted, since netlists start from a random state
    if (checks_on && bin_valid === 1'b1 && ready_now) begin
      model.egress(bin_data, bin_tag, core_cycle);
      egress_beats++;
      if (!bin_tag[34]) begin
        carrier_bin_beats[bin_tag[26:24]]++;
        if (bin_tag[33]) begin
          final_t entry;
          entry.carrier = bin_tag[26:24];
          entry.symbol = bin_tag[30:27];
          entry.group = bin_tag[32:31];
          entry.cycle = core_cycle;
          entry.previous = last_egress_cycle;
          final_log.push_back(entry);
        end
      end else begin
        report_t report;
        report.kind = bin_data[11:8];
        report.carrier = bin_tag[26:24];
        report.symbol = bin_tag[30:27];
        report.group = bin_tag[32:31];
        report.sequence_id = bin_data[7:0];
        report.cycle = core_cycle;
        report_log.push_back(report);
      end
    end
    if (checks_on && bin_valid === 1'b1 && ready_now)
      last_egress_cycle = core_cycle;
    held_valid = (bin_valid === 1'b1) && !ready_now && core_rst_n;

    // Check a beat that a closing port withdrew
    if (checks_on && withdrawn_edges > 0) begin
      if (bin_data !== withdrawn_data || bin_tag !== withdrawn_tag)
        fail($sformatf("withdrawn beat changed %0d core_clk edges after bin_valid fell: tag %h -> %h",
                       3 - withdrawn_edges, withdrawn_tag, bin_tag));
      withdrawn_edges--;
    end
    if (checks_on && offered_previous && bin_valid === 1'b0 && !core_rst_n) begin
      withdrawn_edges = 1;
      withdrawn_beats++;
      if (ready_now)
        withdrawn_taken_after++;
      withdrawn_data = held_data;
      withdrawn_tag = held_tag;
      egress_close_ps = core_edge_ps;
      if (bin_data !== withdrawn_data || bin_tag !== withdrawn_tag)
        fail($sformatf("withdrawn beat changed when bin_valid fell: tag %h -> %h", withdrawn_tag, bin_tag));
    end
    offered_previous = (bin_valid === 1'b1) && !ready_now;
    held_data = bin_data;
    held_tag = bin_tag;

    // Restart reports of an ingress reset must wait until the port has reopened
    if (checks_on && bin_valid === 1'b1 && ready_now && bin_tag[34] && bin_data[11:8] == 4'd12) begin
      if (ingress_restart_closed) begin
        fail($sformatf("restart drop report of c%0d s%0d g%0d before s_axis_tready rose after the ingress reset",
                       bin_tag[26:24], bin_tag[30:27], bin_tag[32:31]));
      end else if (ingress_reopen_cycle > 0) begin
        $display("PROGRESS: first restart report %0d core_clk cycles after s_axis_tready rose",
                 core_cycle - ingress_reopen_cycle);
        restart_reports_after++;
        ingress_reopen_cycle = 0;
      end
    end

    // Memory test flags
    if (bist_running) begin
      if (core_cycle - bist_start_cycle > 16 && core_cycle - bist_start_cycle < 20
          && (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0))
        fail($sformatf("memory test flags done %b fail %b did not fall at the start", test_bist_done,
                       test_bist_fail));
      if (core_cycle - bist_start_cycle > 20 && test_bist_done === 1'b1 && !bist_done_seen) begin
        bist_done_seen = 1;
        bist_done_cycle = core_cycle;
        if (split_at_end) begin
          split_stream(core_cycle);
        end else begin
          model.bist_end(core_cycle);
        end
        if (defer_samples) begin
          defer_samples = 0;
          foreach (deferred[i])
            model.accept(deferred[i].data, deferred[i].user, deferred[i].last, core_cycle);
          deferred.delete();
        end
        $display("PROGRESS: memory test done after %0d cycles, fail %b, fail id %0d",
                 core_cycle - bist_start_cycle, test_bist_fail, test_bist_fail_id);
      end
    end
    if (checks_on && bist_done_seen && bist_done_previous === 1'b1 && test_bist_done !== 1'b1)
      fail("test_bist_done fell without a new start");
    if (checks_on && bist_done_seen && bist_done_previous === 1'b1
        && (test_bist_fail !== bist_fail_previous || test_bist_fail_id !== bist_fail_id_previous))
      fail($sformatf("memory test result changed without a new start: fail %b id %0d -> fail %b id %0d",
                     bist_fail_previous, bist_fail_id_previous, test_bist_fail, test_bist_fail_id));
    if (checks_on && core_rst_n && core_edges_in_reset == 0 && !bist_started
        && (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0 || test_bist_fail_id !== 5'd0))
      fail($sformatf("memory test flags done %b fail %b id %0d before any memory test since the core reset",
                     test_bist_done, test_bist_fail, test_bist_fail_id));
    bist_done_previous = test_bist_done;
    bist_fail_previous = test_bist_fail;
    bist_fail_id_previous = test_bist_fail_id;

    // Reset the model once the core must be in reset, after the last beat that it may send
    if (model_reset_due && core_edges_after_close >= core_entry_edges) begin
      model_reset_due = 0;
      model.core_reset(core_cycle);
    end

    model.tick(core_cycle, ready_now);
    if (core_rst_n)
      egress_close_ps = -1;
    core_edge_ps = now_ps();

    if (ready_low)
      bin_ready <= 0;
    else if (ready_toggle)
      bin_ready <= !bin_ready;
    else if (ready_percent >= 100)
      bin_ready <= 1;
    else
      bin_ready <= (ready_rng.range(0, 99) < ready_percent);
  end

  // Watchdog
  initial begin
    longint limit_us = 1000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0d us", limit_us));
    finish_run();
  end

  // Stimulus staging
  typedef struct {
    int offsets[4];
    int map[RBS];
    int steps[4];
  } config_t;

  ingress_beat_t stage[$];
  real cursor[8];
  real spacing[8];
  int amplitude[8];
  int next_symbol[8];
  int sequence_number = 1;

  function automatic int unsigned random_sample(int carrier, bit peak);
    int si;
    int sq;
    if (amplitude[carrier] < 0) begin
      si = rng.range(-32768, 32767);
      sq = rng.range(-32768, 32767);
    end else begin
      si = rng.range(-amplitude[carrier], amplitude[carrier]);
      sq = rng.range(-amplitude[carrier], amplitude[carrier]);
      if (peak)
        si = rng.range(0, 1) ? amplitude[carrier] : -amplitude[carrier];
    end
    return {sq[15:0], si[15:0]};
  endfunction

  function automatic ingress_beat_t sample_beat(int carrier, bit first, int symbol, real due);
    ingress_beat_t beat;
    beat.data[31:0] = random_sample(carrier, 1);
    beat.data[63:32] = random_sample(carrier, 0);
    beat.user = {1'b0, 4'(symbol), first, 3'(carrier)};
    beat.last = rng.range(0, 7) == 0;
    beat.due = longint'(due);
    return beat;
  endfunction

  function automatic void put_samples(int carrier, int beats);
    for (int i = 0; i < beats; i++) begin
      stage.push_back(sample_beat(carrier, 0, rng.range(0, 15), cursor[carrier]));
      cursor[carrier] += spacing[carrier];
    end
  endfunction

  function automatic void put_symbol_beats(int carrier, int symbol, int beats);
    stage.push_back(sample_beat(carrier, 1, symbol, cursor[carrier]));
    cursor[carrier] += spacing[carrier];
    put_samples(carrier, beats - 1);
  endfunction

  function automatic int symbol_beats(int symbol);
    return (symbol == 0) ? 1112 : 1096;
  endfunction

  function automatic void put_symbol(int carrier);
    int symbol = next_symbol[carrier];
    put_symbol_beats(carrier, symbol, symbol_beats(symbol));
    next_symbol[carrier] = (symbol + 1) % 14;
  endfunction

  function automatic void packet_beats(int carrier, int sequence_id, bit with_offsets, bit with_map,
                                       bit with_steps, config_t cfg, output ingress_beat_t beats[$]);
    ingress_beat_t beat;
    logic [255:0] map_word = '0;
    beats.delete();
    beat.user = {1'b1, 4'(0), 1'b1, 3'(carrier)};
    beat.data = '0;
    beat.data[7:0] = sequence_id[7:0];
    beat.data[8] = with_offsets;
    beat.data[9] = with_map;
    beat.data[10] = with_steps;
    beat.last = 0;
    beat.due = 0;
    beats.push_back(beat);
    beat.user[3] = 0;
    if (with_offsets) begin
      for (int g = 0; g < 4; g++)
        beat.data[16*g +: 16] = 16'(cfg.offsets[g]);
      beats.push_back(beat);
    end
    if (with_map) begin
      for (int r = 0; r < RBS; r++)
        map_word[2*r +: 2] = 2'(cfg.map[r]);
      for (int i = 0; i < 4; i++) begin
        beat.data = map_word[64*i +: 64];
        beats.push_back(beat);
      end
    end
    if (with_steps) begin
      for (int g = 0; g < 4; g++)
        beat.data[16*g +: 16] = 16'(cfg.steps[g]);
      beats.push_back(beat);
    end
    beats[beats.size() - 1].last = 1;
  endfunction

  function automatic void put_beats(input ingress_beat_t beats[$], input real due);
    foreach (beats[i]) begin
      ingress_beat_t beat = beats[i];
      beat.due = longint'(due);
      stage.push_back(beat);
    end
  endfunction

  function automatic void put_packet(int carrier, bit with_offsets, bit with_map, bit with_steps,
                                     config_t cfg, real due);
    ingress_beat_t beats[$];
    packet_beats(carrier, sequence_number, with_offsets, with_map, with_steps, cfg, beats);
    sequence_number = (sequence_number + 1) % 256;
    put_beats(beats, due);
  endfunction

  // Stable merge of the staged beats into the driver queue by due cycle
  function automatic void commit();
    ingress_beat_t source[];
    ingress_beat_t target[];
    int n = stage.size();
    source = new[n];
    target = new[n];
    foreach (stage[i])
      source[i] = stage[i];
    for (int width = 1; width < n; width *= 2) begin
      for (int low = 0; low < n; low += 2 * width) begin
        int middle = (low + width < n) ? low + width : n;
        int high = (low + 2 * width < n) ? low + 2 * width : n;
        int i = low;
        int j = middle;
        for (int k = low; k < high; k++) begin
          if (i < middle && (j >= high || source[i].due <= source[j].due)) begin
            target[k] = source[i];
            i++;
          end else begin
            target[k] = source[j];
            j++;
          end
        end
      end
      source = target;
      target = new[n];
    end
    for (int i = 0; i < n; i++)
      drive_queue.push_back(source[i]);
    stage.delete();
  endfunction

  function automatic void random_config(inout config_t cfg, input int groups, input bit random_offsets);
    int count[4] = '{0, 0, 0, 0};
    int enabled[$];
    for (int g = 0; g < 4; g++)
      if (groups[g])
        enabled.push_back(g);
    for (int r = 0; r < RBS; r++) begin
      cfg.map[r] = enabled[rng.range(0, enabled.size() - 1)];
      count[cfg.map[r]]++;
    end
    foreach (enabled[i])
      if (count[enabled[i]] == 0)
        cfg.map[rng.range(0, RBS - 1) / 4 * 4 + i] = enabled[i];
    for (int g = 0; g < 4; g++) begin
      cfg.steps[g] = rng.range(0, 65535);
      cfg.offsets[g] = random_offsets ? rng.range(-512, 511) : 0;
    end
  endfunction

  function automatic void contiguous_map(inout config_t cfg, input int first0, input int first1, input int first2,
                                       input int first3);
    for (int r = 0; r < RBS; r++)
      cfg.map[r] = (r >= first3) ? 3 : (r >= first2) ? 2 : (r >= first1) ? 1 : 0;
  endfunction

  function automatic void start_phase(int carrier, real beats_per_cycle, real offset);
    cursor[carrier] = real'(rx_cycle) + 8.0 + offset;
    spacing[carrier] = 1.0 / beats_per_cycle;
  endfunction

  // Waiting helpers
  task automatic wait_core(longint cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_driver();
    while (drive_queue.size() > 0 || drive_holding)
      @(posedge rx_clk);
  endtask

  task automatic drain(longint limit);
    longint start = core_cycle;
    wait_driver();
    while (model.busy() && core_cycle - start < limit)
      wait_core(64);
    wait_core(2000);
    if (model.busy())
      fail("drain: windows still in flight in the model");
  endtask

  task automatic drain_and_check(longint limit);
    drain(limit);
    model.resolve(core_cycle, 0);
  endtask

  // Resets at their minimum length of 32 rx_clk cycles
  task automatic pulse_reset(bit core, bit receiver, real low_ns);
    realtime fall = $realtime;
    reset_change_time = $realtime;
    reset_fall_ps = now_ps();
    rx_open_edges = 0;
    core_open_edges = 0;
    valid_late_edges = 0;
    flags_late_edges = 0;
    if (core) begin
      core_fall_ps = now_ps();
      model_reset_due = 1;
      core_rst_n = 0;
    end
    if (receiver)
      rx_rst_n = 0;
    ingress_restart_closed = receiver && !core;
    if (core) begin
      bist_started = 0;
      bist_done_seen = 0;
    end

    // Let the model reset once the ingress port must be closed. After a core reset the core_clk monitor resets
    // it later, once the core must be in reset.
    repeat (port_close_edges + 1)
      @(posedge rx_clk);
    if (!core)
      model.receiver_reset(core_cycle, 160);
    #(low_ns - ($realtime - fall));
    $display("PROGRESS: reset released after %0.3f ns, s_axis_tready open for %0d rx_clk edges and bin_valid for %0d core_clk edges after the fall",
             $realtime - fall, rx_open_edges, core_open_edges);
    if (core)
      $display("PROGRESS: bin_valid high for %0d and the memory test flags set for %0d core_clk edges after the fifth rx_clk edge",
               valid_late_edges, flags_late_edges);
    reset_change_time = $realtime;
    core_rst_n = 1;
    rx_rst_n = 1;
  endtask

  real minimum_reset_ns = 32.0 * 2.0345;

  // Let a carrier whose silence nears the timeout time out first, because a beat close to it is ambiguous
  task automatic settle_timeouts();
    bit near;
    do begin
      near = 0;
      for (int c = 0; c < 4 * lanes; c++)
        if ((model.active[c] && core_cycle - model.last_beat_time[c] > 65536 - 4000)
            || (!model.active[c] && model.timeout_time[c] > 0
                && core_cycle - model.timeout_time[c] < 2 * model.timeout_guard))
          near = 1;
      if (near)
        wait_core(64);
    end while (near);
  endtask

  // Ingress ready after release: must rise within 16 rx_clk cycles
  task automatic check_ready_after_reset(string which);
    int cycles = 0;
    while (s_axis_tready !== 1'b1 && cycles < 40) begin
      @(posedge rx_clk);
      cycles++;
    end
    if (cycles > 16)
      fail($sformatf("s_axis_tready rose %0d rx_clk cycles after the %s reset ended", cycles, which));
    else
      $display("PROGRESS: s_axis_tready high %0d rx_clk cycles after the %s reset", cycles, which);
  endtask

  // First reset at its minimum length, both pins together, from whatever state the flops start in
  task automatic initial_reset();
    core_rst_n = 0;
    rx_rst_n = 0;
    checks_on = 0;
    #(0.01);
    $display("PROGRESS: start state s_axis_tready %b, bin_valid %b, test_bist_done %b, test_bist_fail %b",
             s_axis_tready, bin_valid, test_bist_done, test_bist_fail);
    #(minimum_reset_ns - 0.01);
    checks_on = 1;
    reset_change_time = $realtime;
    core_rst_n = 1;
    rx_rst_n = 1;
    repeat (40) @(posedge rx_clk);
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready not high 40 rx_clk cycles after the first reset");
  endtask

  // Figures
  function automatic int window_cycles_figure(input longint times[$]);
    longint sorted[$];
    real total = 0.0;
    int count = 0;
    int start = 0;
    sorted = times;
    sorted.sort();
    for (int i = 1; i <= sorted.size(); i++) begin
      if (i == sorted.size() || sorted[i] - sorted[i - 1] > 2100) begin
        if (i - start >= 2 * lanes) begin
          string text = "";
          for (int k = start; k + lanes < i; k++) begin
            total += real'(sorted[k + lanes] - sorted[k]);
            text = {text, $sformatf(" %0d", sorted[k + lanes] - sorted[k])};
            count++;
          end
          $display("PROGRESS: burst of %0d final beats from cycle %0d, spacing per lane:%s", i - start,
                   sorted[start], text);
        end
        start = i;
      end
    end
    if (count == 0)
      return -1;
    return int'(total / count);
  endfunction

  task automatic finish_run();
    model.resolve(core_cycle, 1);
    model.report();
    $display("PROGRESS: %0d beats accepted, %0d egress beats, %0d core cycles", accepted_beats, egress_beats,
             core_cycle);
    if (numeric::range_errors != 0)
      fail($sformatf("model values left 16 bits %0d times", numeric::range_errors));
    if (model.lost_reports > model.unreported_drops)
      fail($sformatf("the drops field counts %0d drops without a report, but only %0d windows ended with nothing seen",
                     model.lost_reports, model.unreported_drops));
    if (model.errors + bench_errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", model.errors + bench_errors);
      $error("bench failed");
      $finish;
    end
  endtask

  // Scenarios

  function automatic void default_config(inout config_t cfg);
    for (int g = 0; g < 4; g++) begin
      cfg.offsets[g] = 0;
      cfg.steps[g] = 0;
    end
    for (int r = 0; r < RBS; r++)
      cfg.map[r] = 0;
  endfunction

  task automatic progress_wait(string label, longint every);
    longint last_print = core_cycle;
    while (drive_queue.size() > 0 || drive_holding) begin
      wait_core(64);
      if (core_cycle - last_print < every && (drive_queue.size() > 0 || drive_holding))
        continue;
      last_print = core_cycle;
      $display("PROGRESS: %s: %0d beats queued, %0d windows sent, %0d dropped, %0d errors", label,
               drive_queue.size(), model.count_sent,
               model.count_dropped[8] + model.count_dropped[9] + model.count_dropped[10]
               + model.count_dropped[11] + model.count_dropped[12], model.errors + bench_errors);
    end
  endtask

  // Sustained workload: 8 carriers in real time
  task automatic test_workload();
    int symbols = 3;
    int figure;
    config_t cfg;
    void'($value$plusargs("symbols=%d", symbols));
    $display("PROGRESS: workload, 8 carriers in real time, 4 groups each, %0d symbols, carriers 0 to %0d served",
             symbols, 4 * lanes - 1);
    for (int c = 0; c < 8; c++) begin
      amplitude[c] = -1;
      start_phase(c, 1.0 / 16.0, 2.0 * c);
      random_config(cfg, 4'b1111, 1);
      put_packet(c, 1, 1, 1, cfg, cursor[c] - 1.0);
      put_samples(c, 200);
    end
    for (int k = 0; k < symbols; k++) begin
      for (int c = 0; c < 8; c++) begin
        random_config(cfg, 4'b1111, 1);
        for (int g = 0; g < 4; g++)
          if (k == 1)
            cfg.offsets[g] = 511;
          else if (k == 2)
            cfg.offsets[g] = -512;
        if (k > 0)
          put_packet(c, 1, 1, 1, cfg, cursor[c] - 1.0);
        put_symbol(c);
        put_packet(c, 0, 0, 0, cfg, cursor[c] - 301.0);
      end
    end
    for (int c = 0; c < 8; c++)
      put_samples(c, 320);
    commit();
    progress_wait("workload", 25000);
    drain(120000);
    model.resolve(core_cycle, 1);
    $display("FIGURE missed_windows %0d", model.missed);

    // The second and third symbols release all their windows together, at offsets +511 and then -512, so these
    // wait for the lanes
    figure = window_cycles_figure(model.final_times);
    $display("FIGURE window_cycles %0d", figure);
    if (figure < 0)
      fail("no burst of windows waiting for lanes was seen");
  endtask

  // Windows that wait for lanes, and lanes on one carrier and bank
  task automatic test_backlog();
    config_t cfg;
    int figure;

    // Two lanes run the collision run instead, which starts them one cycle apart on one bank in every symbol
    if (lanes == 1) begin
      $display("PROGRESS: backlog, carrier 0 with starts 16 samples apart at offsets 0 to 7 in a word");
      default_config(cfg);
      contiguous_map(cfg, 0, 26, 53, 80);
      for (int g = 0; g < 4; g++)
        cfg.steps[g] = rng.range(0, 65535);
      amplitude[0] = 16383;
      start_phase(0, 0.35, 0.0);
      put_packet(0, 0, 1, 1, cfg, cursor[0] - 1.0);
      put_samples(0, 300);
      for (int j = 0; j < 8; j++) begin
        cfg.offsets[0] = j;
        cfg.offsets[1] = j + 16;
        cfg.offsets[2] = -512;
        cfg.offsets[3] = -512;
        put_packet(0, 1, 0, 0, cfg, cursor[0] - 0.5);
        put_symbol(0);
      end
      put_samples(0, 300);
      commit();
      progress_wait("collision", 10000);
      drain(40000);
    end

    $display("PROGRESS: backlog, carriers 2 and 3 released together, three groups each");
    default_config(cfg);
    contiguous_map(cfg, 0, 36, 71, 106);
    for (int c = 2; c < 4; c++) begin
      amplitude[c] = (c == 2) ? 700 : 40;
      for (int g = 0; g < 4; g++)
        cfg.steps[g] = rng.range(0, 65535);
      start_phase(c, 0.25 * lanes, c - 2);
      put_packet(c, 1, 1, 1, cfg, cursor[c] - 1.0);
      put_samples(c, 300);
      put_symbol(c);
      put_symbol(c);
      put_samples(c, 100);
    end
    commit();
    progress_wait("backlog", 10000);
    drain(60000);
    figure = window_cycles_figure(model.final_times);
    $display("FIGURE window_cycles %0d", figure);
    if (figure < 0)
      fail("no burst of windows waiting for lanes was seen");
  endtask

  // Core reset alone and both resets, in mid-traffic, swept over the clock phases
  task automatic test_reset_core();
    config_t cfg;
    int levels[11] = '{-1, 16383, 5000, 1000, 100, 7, 0, 1, 3000, 200, 20};
    int sweep = (lanes == 1) ? 8 : 3;
    int both = (lanes == 1) ? 3 : 2;
    int reset_at = (lanes == 1) ? 2450 : 1800;
    void'($value$plusargs("sweep=%d", sweep));
    for (int it = 0; it < sweep + both; it++) begin
      int c = it % (4 * lanes);
      bit together = (it >= sweep);
      longint target;
      real delay_ns = (it % sweep) * 0.9;
      amplitude[c] = levels[it % 11];
      default_config(cfg);
      contiguous_map(cfg, 0, 61, 106, 106);
      cfg.offsets[1] = (it % 3 == 0) ? -400 : -100;
      cfg.steps[0] = rng.range(0, 65535);
      cfg.steps[1] = rng.range(0, 65535);
      start_phase(c, 1.0, 0.0);
      put_packet(c, 1, 1, 1, cfg, cursor[c] - 0.5);
      put_samples(c, 100);
      put_symbol(c);
      put_symbol_beats(c, next_symbol[c], reset_at + 100);
      next_symbol[c] = (next_symbol[c] + 1) % 14;
      commit();
      target = accepted_beats + 7 + 100 + 1096 + reset_at;

      // Hold beats back before the reset, then toggle bin_ready in either phase while the port closes
      while (accepted_beats < target - 40)
        @(posedge rx_clk);
      ready_low = 1;
      while (accepted_beats < target)
        @(posedge rx_clk);
      @(posedge rx_clk iff (s_axis_tvalid && s_axis_tready === 1'b1));
      #(delay_ns);
      $display("PROGRESS: %s reset %0d, %0.1f ns after a transfer, carrier %0d, amplitude %0d",
               together ? "both" : "core", it, delay_ns, c, amplitude[c]);

      // Start the toggling only once s_axis_tready is low. The core cannot enter reset before then, and earlier
      // toggling could drain the egress before its port closes.
      fork
        pulse_reset(1, together, minimum_reset_ns);
        begin
          repeat (port_close_edges + 1)
            if (s_axis_tready !== 1'b0)
              @(posedge rx_clk);
          ready_low = 0;
          ready_toggle = 1;
          bin_ready = it % 2;
        end
      join
      ready_toggle = 0;
      check_ready_after_reset(together ? "both" : "core");
      wait_driver();
      wait_core(200);
    end

    $display("PROGRESS: core reset in the middle of a configuration packet");
    begin
      ingress_beat_t beats[$];
      default_config(cfg);
      contiguous_map(cfg, 0, 20, 40, 60);
      packet_beats(0, 77, 0, 1, 0, cfg, beats);
      start_phase(0, 1.0, 0.0);
      for (int i = 0; i < 3; i++)
        stage.push_back(beats[i]);
      put_samples(0, 200);
      commit();
      wait_driver();
      wait_core(100);
      pulse_reset(1, 0, minimum_reset_ns);
      check_ready_after_reset("core");
      start_phase(0, 1.0, 0.0);
      for (int i = 3; i < beats.size(); i++) begin
        beats[i].due = longint'(cursor[0]);
        stage.push_back(beats[i]);
      end
      amplitude[0] = 2000;
      default_config(cfg);
      put_packet(0, 0, 0, 0, cfg, cursor[0]);
      put_samples(0, 150);
      put_symbol(0);
      put_symbol(0);
      put_samples(0, 40);
      commit();
      progress_wait("packet cut by reset", 5000);
      drain(20000);
    end

    // Cut a memory test by a core reset while it tests history bank 0, which takes its first 2,560 cycles
    $display("PROGRESS: core reset during the memory test of history bank 0");
    bin_ready = 1;
    start_memory_test();
    wait_core(1200);
    test_bist_start = 0;
    bist_running = 0;
    pulse_reset(1, 0, minimum_reset_ns);
    check_ready_after_reset("core");
    wait_core(500);

    $display("PROGRESS: %0d beats withdrawn by a closing port, %0d with bin_ready high in the next cycle",
             withdrawn_beats, withdrawn_taken_after);
    if (withdrawn_taken_after == 0)
      fail("bench: no beat was withdrawn with bin_ready high after bin_valid fell");

    reset_core_ingress_closed();
    reset_core_after_segment_end();
  endtask

  // Core reset right after the last beat of a segment, then a new stream that begins with a start of symbol. The
  // scheduler keeps six bits of the last completed segment, and the old stream stops at the end of segment 5 (mod
  // 64), which lies a few segments into the new symbol's window (first sample 144 or 176). A writer that reported
  // that old segment after the reset would make the window take the loud old stream's exponent at its arming,
  // before its own first segment completes, and the quiet window's bins would then be wrong.
  task automatic reset_core_after_segment_end();
    int c = 1;
    int first_window;
    longint rest;
    window_record w;
    string seen;

    // Stop a loud stream on the last beat of segment 5
    rest = (384 - model.counter[c]) % 4096;
    if (rest <= 0)
      rest += 4096;
    amplitude[c] = -1;
    start_phase(c, 1.0, 0.0);
    put_samples(c, int'(rest / 2));
    commit();
    wait_driver();
    wait_core(100);
    $display("PROGRESS: core reset with carrier %0d stopped at sample %0d, the end of segment %0d", c,
             model.counter[c], model.counter[c] / 64 - 1);
    if (model.counter[c] % 4096 != 384)
      fail($sformatf("bench: carrier %0d stopped at sample %0d, not at the end of segment 5 (mod 64)", c,
                     model.counter[c]));
    pulse_reset(1, 0, minimum_reset_ns);
    check_ready_after_reset("core");

    // Start the quiet new stream with a start of symbol
    first_window = model.book.list.size();
    amplitude[c] = 100;
    start_phase(c, 1.0, 0.0);
    put_symbol(c);
    put_samples(c, 40);
    commit();
    progress_wait("new stream after the reset", 5000);
    drain(20000);
    model.resolve(core_cycle, 0);

    // Check its one window
    if (model.book.list.size() != first_window + 1) begin
      fail($sformatf("bench: carrier %0d armed %0d windows after the reset, not 1", c,
                     model.book.list.size() - first_window));
      return;
    end
    w = model.book.list[first_window];
    seen = (w.dut_fate == FATE_NONE) ? "nothing" : model.fate_name(w.dut_fate);
    $display("PROGRESS: %s, exponent %0d: seen %s, %0d of %0d bin beats", w.name(), w.exponent, seen,
             w.beats_seen, w.beats.size());
    if (w.dut_fate != FATE_SENT || w.beats_seen != w.beats.size())
      fail($sformatf("%s: seen %s with %0d of %0d bin beats, expected sent whole", w.name(), seen, w.beats_seen,
                     w.beats.size()));
  endtask

  // Core reset alone while an acknowledge waits at the egress with bin_ready low and a sample beat is offered at
  // every rx_clk edge, at several phases of the two clocks. The acknowledge is withdrawn when the egress closes,
  // and s_axis_tready must take no beat once the core has entered reset one core_clk cycle later.
  task automatic reset_core_ingress_closed();
    config_t cfg;
    int phases = 7;
    default_config(cfg);
    $display("PROGRESS: core reset with the egress held and a beat offered at every rx_clk edge, %0d phases", phases);
    for (int it = 0; it < phases; it++) begin
      real delay_ns = 0.29 * it;
      int withdrawn_before = withdrawn_beats;
      int late_before = late_accepts;
      longint give_up;

      // Hold an acknowledge, stream carrier 0
      ready_low = 1;
      start_phase(0, 1.0, 0.0);
      put_packet(0, 0, 0, 0, cfg, cursor[0]);
      cursor[0] += 1.0;
      put_samples(0, 150);
      commit();
      give_up = core_cycle + 2000;
      while ((bin_valid !== 1'b1 || drive_queue.size() > 100) && core_cycle < give_up)
        wait_core(1);
      if (bin_valid !== 1'b1)
        fail("bench: no acknowledge waits at the egress before the core reset");
      @(posedge rx_clk iff (s_axis_tvalid && s_axis_tready === 1'b1));
      #(delay_ns);
      last_reset_accept_ps = -1;
      pulse_reset(1, 0, minimum_reset_ns);
      $display("PROGRESS: core reset %0.2f ns after a transfer: acknowledge withdrawn %0d ps and last beat taken %0d ps after core_rst_n fell, %0d beats too late",
               delay_ns, egress_close_ps - reset_fall_ps, last_reset_accept_ps - reset_fall_ps,
               late_accepts - late_before);
      if (withdrawn_beats == withdrawn_before)
        fail("bench: the core reset withdrew no beat from the egress");
      ready_low = 0;
      check_ready_after_reset("core");
      wait_driver();
      wait_core(100);
    end
  endtask

  // Receiver reset alone in mid-traffic, swept over the clock phases
  task automatic test_reset_rx();
    config_t cfg;
    int sweep = (lanes == 1) ? 8 : 3;
    void'($value$plusargs("sweep=%d", sweep));
    for (int it = 0; it < sweep; it++) begin
      int c = it % (4 * lanes);
      longint target;
      real delay_ns = it * 0.9;
      amplitude[c] = -1;
      default_config(cfg);
      contiguous_map(cfg, 0, 53, 106, 106);
      cfg.offsets[1] = -100;
      cfg.steps[0] = rng.range(0, 65535);
      cfg.steps[1] = rng.range(0, 65535);
      start_phase(c, 1.0, 0.0);
      put_packet(c, 1, 1, 1, cfg, cursor[c] - 0.5);
      put_samples(c, 100);
      put_symbol(c);
      put_symbol_beats(c, next_symbol[c], 1650);
      next_symbol[c] = (next_symbol[c] + 1) % 14;
      commit();
      target = accepted_beats + 7 + 100 + 1096 + 600;
      while (accepted_beats < target)
        @(posedge rx_clk);
      @(posedge rx_clk iff (s_axis_tvalid && s_axis_tready === 1'b1));
      #(delay_ns);
      $display("PROGRESS: receiver reset %0d, %0.1f ns after a transfer, carrier %0d", it, delay_ns, c);
      pulse_reset(0, 1, minimum_reset_ns);
      check_ready_after_reset("receiver");
      wait_driver();
      wait_core(6000);
    end

    $display("PROGRESS: receiver reset in the middle of a configuration packet");
    begin
      ingress_beat_t beats[$];
      config_t cut;
      default_config(cut);
      contiguous_map(cut, 0, 10, 20, 30);
      packet_beats(1, 99, 1, 1, 0, cut, beats);
      start_phase(1, 1.0, 0.0);
      for (int i = 0; i < 3; i++)
        stage.push_back(beats[i]);
      put_samples(1, 100);
      commit();
      wait_driver();
      wait_core(200);
      pulse_reset(0, 1, minimum_reset_ns);
      check_ready_after_reset("receiver");
      start_phase(1, 1.0, 0.0);
      for (int i = 3; i < beats.size(); i++) begin
        beats[i].due = longint'(cursor[1]);
        stage.push_back(beats[i]);
      end
      default_config(cfg);
      put_packet(1, 0, 0, 1, cfg, cursor[1]);
      put_samples(1, 100);
      put_symbol(1);
      put_symbol(1);
      put_samples(1, 40);
      commit();
      progress_wait("packet cut by receiver reset", 5000);
      drain(20000);
    end

    reset_rx_overtaken();
    reset_rx_first_starts();
    if (restart_reports_after == 0)
      fail("bench: no ingress reset restarted a carrier with windows pending");
    reset_rx_two_starts();
  endtask

  // Two starts of symbol of carrier 1, two samples apart, wait at the port through an ingress reset and are taken
  // at its first two open edges. The writer holds them in the FIFO until the restarts are reported, so they can
  // reach it on consecutive core_clk cycles, and the second restarts the stream. Group 0 (offset -512) reaches back
  // before the stream's start in both symbols, and group 1 (offset 0) of the first is pending at the restart. The
  // first start's group 0 has both causes, so it may carry kind 10 or 12. The trials release the reset at phases
  // across an rx_clk cycle, because the synchronizers decide whether the two starts meet at the writer. Each
  // trial's second group 1 waits for the next trial's reset, which drops it, and the last one is sent.
  task automatic reset_rx_two_starts();
    config_t cfg;
    int c = 1;
    int trials = 6;
    int first_window;
    int log_first;
    int drops_before;
    $display("PROGRESS: receiver resets with two starts of symbol of carrier %0d two samples apart at the port, %0d phases",
             c, trials);
    settle_timeouts();
    default_config(cfg);
    contiguous_map(cfg, 0, 53, 106, 106);
    cfg.offsets[0] = -512;
    cfg.steps[0] = rng.range(0, 65535);
    cfg.steps[1] = rng.range(0, 65535);
    amplitude[c] = 6000;
    start_phase(c, 1.0, 0.0);
    put_packet(c, 1, 1, 1, cfg, cursor[c]);
    put_samples(c, 40);
    commit();
    wait_driver();
    wait_acks(drops_before);
    wait_core(300);

    // Number the starts 1 to 2 x trials, so that every report names its own window
    first_window = model.book.list.size();
    log_first = report_log.size();
    extra_carrier = c;
    for (int t = 0; t < trials; t++) begin
      extra_fates.push_back(1 << FATE_RESTART);
      extra_fates.push_back(0);
      start_phase(c, 1.0, 0.0);
      put_symbol_beats(c, 2 * t + 1, 1);
      put_symbol_beats(c, 2 * t + 2, (t == trials - 1) ? 1140 : 8);
      commit();
      @(posedge rx_clk);
      #(0.35 * t);
      $display("PROGRESS: receiver reset %0.2f ns after an rx_clk edge", 0.35 * t);
      pulse_reset(0, 1, minimum_reset_ns);
      check_ready_after_reset("receiver");
      wait_driver();
      wait_core(400);
    end
    next_symbol[c] = (2 * trials + 1) % 14;
    progress_wait("two starts", 5000);
    drain(30000);
    extra_carrier = -1;
    check_drops_once("two starts after a receiver reset", c, first_window, log_first, drops_before);
  endtask

  // Arm one symbol of carrier c whose windows all start at sample s0, at word first_mod8 of a segment, with
  // 2 x lanes groups. Return once its configuration is acknowledged and the carrier stands before the symbol.
  task automatic prepare_stall_symbol(input int c, input int first_mod8, output longint start, output longint s0);
    config_t cfg;
    int groups = 2 * lanes;
    int prefix;
    int offset;
    start = model.counter[c] + 200;
    prefix = (next_symbol[c] == 0) ? 176 : 144;
    offset = int'((64 * 1024 + 8 * first_mod8 - (start + prefix)) % 64);
    s0 = start + prefix + offset;
    default_config(cfg);
    for (int r = 0; r < RBS; r++)
      cfg.map[r] = r * groups / RBS;
    for (int g = 0; g < 4; g++) begin
      cfg.offsets[g] = offset;
      cfg.steps[g] = rng.range(0, 65535);
    end
    amplitude[c] = -1;
    start_phase(c, 1.0, 0.0);
    put_packet(c, 1, 1, 1, cfg, cursor[c] - 0.5);
    put_samples(c, 100);
    commit();
    wait_driver();
    while (model.acks.size() > 0)
      wait_core(16);
    if (model.counter[c] != start)
      fail($sformatf("bench: carrier %0d at sample %0d before its symbol, not %0d", c, model.counter[c], start));
  endtask

  // Stream the symbol behind a stalled egress up to sample stop
  task automatic stream_stalled_symbol(input int c, input longint start, input longint stop);
    ready_low = 1;
    start_phase(c, 1.0, 0.0);
    put_symbol_beats(c, next_symbol[c], int'((stop - start) / 2));
    next_symbol[c] = (next_symbol[c] + 1) % 14;
  endtask

  // Put a header-only packet whose acknowledge marks a point in the stream, apart from the sample beats around
  // it so that its cause and theirs are well ordered
  function automatic int put_marker(int c);
    config_t cfg;
    default_config(cfg);
    cursor[c] += 12.0;
    put_packet(c, 0, 0, 0, cfg, cursor[c]);
    cursor[c] += 12.0;
    return (sequence_number + 255) % 256;
  endfunction

  // Count the marker acknowledges of carrier c that left ahead of window w's drop report, from log entry first
  function automatic int markers_ahead(window_record w, int first, int markers[$], output bit found);
    int count = 0;
    found = 0;
    for (int i = first; i < report_log.size(); i++) begin
      report_t r = report_log[i];
      if (r.kind >= 8 && r.carrier == w.carrier && r.symbol == w.symbol && r.group == w.group) begin
        found = 1;
        return count;
      end
      if (r.kind <= 3 && r.carrier == w.carrier)
        foreach (markers[m])
          if (markers[m] == r.sequence_id)
            count++;
    end
    return count;
  endfunction

  // Ingress reset while the lanes are stalled with windows a few words into their fetch. Groups 0 to lanes - 1
  // fill the lanes and stall them at their first output beats, and the groups after them wait in the lanes as
  // the victims. A first symbol measures each victim's next word N: the writer goes on one word at a time with
  // a marker packet after each, and the victim's overtaken report leaves behind the markers of the words before
  // N + 512. A second symbol then stops the stream four samples into word G, where G to G + 7 is the segment
  // that holds every N + 512. The reset discards the partial word and the writer goes on at word G + 8, so the
  // word 512 past each victim's next word is never written, and only a test that fires for every distance of
  // 512 or more drops the victims.
  task automatic reset_rx_overtaken();
    int c = 2;
    int probe_words = 10;
    longint start;
    longint s0;
    longint first;
    longint probe_first;
    longint gap;
    longint next_word[MAX_LANES];
    int lead[MAX_LANES];
    int lead_low;
    int lead_high;
    int markers[$];
    int log_first;
    int first_window;

    // Centre the probe on the words that the lanes held ahead in past runs; the probe finds the real ones
    int lead_guess = (lanes == 1) ? 12 : 16;

    $display("PROGRESS: receiver reset while %0d lanes are stalled; first the victims' next words, %0d words probed",
             lanes, probe_words);
    first_window = model.book.list.size();
    prepare_stall_symbol(c, (4 - lead_guess) & 7, start, s0);
    first = s0 / 8;
    probe_first = first + lead_guess + 512 - probe_words / 2;
    stream_stalled_symbol(c, start, 8 * probe_first);
    log_first = report_log.size();
    for (int k = 0; k < probe_words; k++) begin
      put_samples(c, 4);
      markers.push_back(put_marker(c));
    end
    put_samples(c, 400);
    commit();
    progress_wait("probe", 2000);
    wait_core(300);
    ready_low = 0;
    drain(30000);
    model.resolve(core_cycle, 0);

    // Word k of the probe is written between markers k - 1 and k, so a report behind k markers names word k
    lead_low = 1 << 30;
    lead_high = -(1 << 30);
    for (int i = first_window; i < model.book.list.size(); i++) begin
      window_record w = model.book.list[i];
      bit found;
      int ahead;
      if (w.carrier != c || w.group < lanes)
        continue;
      ahead = markers_ahead(w, log_first, markers, found);
      if (!found || ahead == 0 || ahead == probe_words) begin
        fail($sformatf("%s: overtaken report %s, so its next word lies outside words %0d to %0d; centre the probe on the lanes' present latencies",
                       w.name(), !found ? "not seen" : (ahead == 0) ? "ahead of every marker" : "behind every marker",
                       probe_first - 512 - first, probe_first + probe_words - 1 - 512 - first));
        return;
      end
      lead[w.group - lanes] = int'(probe_first + ahead - 512 - first);
      $display("PROGRESS: %s: dropped when word %0d was written, so lane %0d's next word was %0d words past its first",
               w.name(), probe_first + ahead, w.group - lanes, lead[w.group - lanes]);
      if (lead[w.group - lanes] < lead_low)
        lead_low = lead[w.group - lanes];
      if (lead[w.group - lanes] > lead_high)
        lead_high = lead[w.group - lanes];
    end
    if (lead_high - lead_low > 6) begin
      fail($sformatf("the lanes' next words lie %0d words apart, more than one skip can pass", lead_high - lead_low));
      return;
    end

    // Place every victim's word N + 512 in the middle of the segment that the reset skips
    $display("PROGRESS: receiver reset while %0d lanes are stalled, the skip past the victims' next words", lanes);
    first_window = model.book.list.size();
    prepare_stall_symbol(c, (4 - (lead_high - lead_low) / 2 - lead_low) & 7, start, s0);
    first = s0 / 8;
    gap = ((first + lead_low + 512) / 8) * 8;
    for (int l = 0; l < lanes; l++) begin
      next_word[l] = first + lead[l];
      if (next_word[l] + 512 < gap || next_word[l] + 512 > gap + 7)
        fail($sformatf("lane %0d's next word %0d + 512 lies outside the skipped words %0d to %0d, so the case no longer shows a skip past it",
                       l, next_word[l], gap, gap + 7));
    end
    $display("PROGRESS: windows start at sample %0d (word %0d), victims' next words %0d%s, stream stops at sample %0d in word %0d",
             s0, first, next_word[0], (lanes > 1) ? $sformatf(" and %0d", next_word[1]) : "", 8 * gap + 4, gap);
    stream_stalled_symbol(c, start, 8 * gap + 4);
    commit();
    progress_wait("stalled lanes", 2000);
    wait_core(100);
    if (model.counter[c] != 8 * gap + 4)
      fail($sformatf("bench: carrier %0d stopped at sample %0d, not %0d", c, model.counter[c], 8 * gap + 4));
    $display("PROGRESS: last word written %0d, %0d past the first victim's next word, with 4 samples of word %0d held",
             model.counter[c] / 8 - 1, model.counter[c] / 8 - 1 - next_word[0], gap);

    pulse_reset(0, 1, minimum_reset_ns);
    check_ready_after_reset("receiver");
    $display("PROGRESS: stream restarts at sample %0d, next word written %0d, %0d past the first victim's next word; words %0d to %0d never written",
             model.counter[c], model.counter[c] / 8, model.counter[c] / 8 - next_word[0], gap, model.counter[c] / 8 - 1);

    // Write on while the lanes stay stalled, with markers around the first word after the reset, then let the
    // first windows leave
    markers.delete();
    log_first = report_log.size();
    start_phase(c, 1.0, 0.0);
    markers.push_back(put_marker(c));
    put_samples(c, 4);
    markers.push_back(put_marker(c));
    put_samples(c, 396);
    commit();
    wait_driver();
    wait_core(300);
    ready_low = 0;
    drain(30000);
    model.resolve(core_cycle, 0);

    // Check every window of the symbol: the first ones sent whole, the victims dropped as overtaken by the first
    // word after the reset
    for (int i = first_window; i < model.book.list.size(); i++) begin
      window_record w = model.book.list[i];
      string seen = (w.dut_fate == FATE_NONE) ? "no report" : model.fate_name(w.dut_fate);
      bit found;
      int ahead;
      if (w.carrier != c)
        continue;
      $display("PROGRESS: %s: seen %s, %0d bin beats", w.name(), seen, w.beats_seen);
      if (w.group >= lanes && (w.dut_fate != FATE_OVERTAKEN || w.beats_seen != 0))
        fail($sformatf("%s: seen %s with %0d bin beats, expected dropped 9 (overtaken) with none", w.name(), seen,
                       w.beats_seen));
      if (w.group < lanes && w.dut_fate != FATE_SENT)
        fail($sformatf("%s: seen %s, expected sent", w.name(), seen));
      if (w.group < lanes)
        continue;
      ahead = markers_ahead(w, log_first, markers, found);
      if (found && ahead != 1)
        fail($sformatf("%s: overtaken report %s the first word after the reset, so the skip does not pass its lane's next word",
                       w.name(), (ahead == 0) ? "ahead of" : "behind"));
    end
  endtask

  // Ingress resets in mid-traffic on every served carrier, after each of which the first sample beat of every
  // carrier is a start of symbol. The starts wait at the port while it is closed and are taken from its first open
  // edge in descending carrier order, led by the highest carrier in the first round and by the next lower one in
  // each later round. Each restarted stream begins at a segment boundary R, and its symbol has one window that
  // begins one sample before R and one 368 samples before R, which must be dropped with kind 10, and one that
  // begins at R, which must be sent whole. A start of symbol that arms with or before its carrier's restart gets
  // kind 12 instead, or a window that is never sent. After the first round only the leading carrier has a window
  // at R, to keep the run short.
  task automatic reset_rx_first_starts();
    int carriers = 4 * lanes;
    int rounds = (lanes == 1) ? 4 : 2;
    void'($value$plusargs("start_rounds=%d", rounds));
    for (int round = 0; round < rounds; round++) begin
      int lead = carriers - 1 - round % carriers;
      int place[8];
      bit full[8];
      int armed[8];
      longint restart_at[8];
      longint target;
      int first_window;
      int early_expected = 0;
      int early_seen = 0;
      int sent_expected = 0;
      int sent_seen = 0;
      config_t cfg;
      for (int c = 0; c < carriers; c++) begin
        place[c] = (lead - c + carriers) % carriers;
        full[c] = (round == 0 || c == lead);
      end
      $display("PROGRESS: receiver reset %0d in mid-traffic on carriers 0 to %0d, each restarting with a start of symbol, carrier %0d first",
               round, carriers - 1, lead);

      // Configure one window per symbol for the traffic before the reset
      start_phase(0, 1.0, 0.0);
      for (int c = 0; c < carriers; c++) begin
        default_config(cfg);
        cfg.steps[0] = rng.range(0, 65535);
        amplitude[c] = ((c + round) % 2 == 0) ? -1 : 1000 + 500 * c;
        put_packet(c, 1, 1, 1, cfg, cursor[0]);
      end
      commit();
      wait_driver();
      while (model.acks.size() > 0)
        wait_core(16);

      settle_timeouts();

      // Start a symbol on every carrier, send the packet for the symbol after the reset and stop each carrier 32
      // samples into a segment. A beat lost in the FIFO then leaves its restart at the same boundary.
      for (int c = 0; c < carriers; c++) begin
        longint rest = (32 - model.counter[c] - 2 * 49) % 64;
        int after = (next_symbol[c] + 1) % 14;
        int prefix = (after == 0) ? 176 : 144;
        if (rest < 0)
          rest += 64;
        start_phase(c, 1.0 / carriers, real'(place[c]));
        put_samples(c, int'(rest / 2));
        put_symbol_beats(c, next_symbol[c], 1);
        next_symbol[c] = after;
        default_config(cfg);
        if (full[c])
          contiguous_map(cfg, 0, 36, 71, 106);
        else
          contiguous_map(cfg, 0, 53, 53, 106);
        cfg.offsets[0] = -prefix - 1;
        cfg.offsets[1] = -prefix;
        cfg.offsets[2] = -512;
        for (int g = 0; g < 3; g++)
          cfg.steps[g] = rng.range(0, 65535);
        put_packet(c, 1, 1, 1, cfg, cursor[c] - 0.5);
        put_samples(c, 48);
        early_expected += 2;
        sent_expected += full[c];
      end
      target = accepted_beats + stage.size();
      commit();
      while (accepted_beats < target)
        @(posedge rx_clk);
      #(0.4);
      for (int c = 0; c < carriers; c++)
        if ((model.counter[c] % 64) != 32)
          fail($sformatf("bench: carrier %0d stopped at sample %0d, not 32 samples into a segment", c,
                         model.counter[c]));

      // Queue the new streams before the reset falls, so that their starts of symbol wait for the port to open.
      // The rest of the symbols follows carrier by carrier, so that the lanes work while the port streams.
      begin
        int block = carriers;
        for (int k = 0; k < carriers; k++) begin
          int c = (lead - k + carriers) % carriers;
          start_phase(c, 1.0, real'(k));
          put_symbol_beats(c, next_symbol[c], 1);
          next_symbol[c] = (next_symbol[c] + 1) % 14;
          start_phase(c, 1.0, real'(block));
          put_samples(c, full[c] ? 1031 : 40);
          block += full[c] ? 1031 : 40;
          first_beat_seen[c] = 0;
        end
      end
      commit();
      first_beats_watched = 1;
      pulse_reset(0, 1, minimum_reset_ns);
      first_window = model.book.list.size();
      for (int c = 0; c < carriers; c++) begin
        restart_at[c] = model.stream_start[c];
        armed[c] = 0;
      end
      check_ready_after_reset("receiver");
      progress_wait("after the reset", 5000);
      drain(40000);
      model.resolve(core_cycle, 0);
      first_beats_watched = 0;

      // Check the first beat of every carrier and every window of its symbol
      for (int c = 0; c < carriers; c++) begin
        if (!first_beat_seen[c] || !first_beat_start[c])
          fail($sformatf("bench: the first sample beat of carrier %0d after the reset is %s", c,
                         first_beat_seen[c] ? "no start of symbol" : "missing"));
        else
          $display("PROGRESS: c%0d start of symbol taken %0d rx_clk cycles after s_axis_tready rose, stream restarts at sample %0d",
                   c, first_beat_rx_cycle[c] - ingress_reopen_rx_cycle, restart_at[c]);
      end
      for (int i = first_window; i < model.book.list.size(); i++) begin
        window_record w = model.book.list[i];
        longint from_restart = w.s0 - restart_at[w.carrier];
        string seen = (w.dut_fate == FATE_NONE) ? "nothing" : model.fate_name(w.dut_fate);
        armed[w.carrier]++;
        $display("PROGRESS: %s, %0d samples from its carrier's restart: seen %s, %0d bin beats", w.name(),
                 from_restart, seen, w.beats_seen);
        if (from_restart < 0) begin
          if (w.dut_fate == FATE_BEFORE_START && w.beats_seen == 0)
            early_seen++;
          else
            fail($sformatf("%s begins %0d samples before its carrier's restart: seen %s with %0d bin beats, expected dropped 10 (before start) with none",
                           w.name(), -from_restart, seen, w.beats_seen));
        end else begin
          if (w.dut_fate == FATE_SENT && w.beats_seen == w.beats.size())
            sent_seen++;
          else
            fail($sformatf("%s begins at its carrier's restart: seen %s with %0d of %0d bin beats, expected sent whole",
                           w.name(), seen, w.beats_seen, w.beats.size()));
        end
      end
      for (int c = 0; c < carriers; c++)
        if (armed[c] != 2 + full[c])
          fail($sformatf("bench: carrier %0d armed %0d windows after the reset, not %0d", c, armed[c], 2 + full[c]));
      $display("PROGRESS: after reset %0d, %0d of %0d windows dropped before start and %0d of %0d sent whole", round,
               early_seen, early_expected, sent_seen, sent_expected);
    end
  endtask

  // Egress backpressure
  task automatic hold_ready_low(longint cycles);
    ready_low = 1;
    wait_core(cycles);
    ready_low = 0;
  endtask

  task automatic test_backpressure();
    config_t cfg;
    int served = 4 * lanes;
    $display("PROGRESS: backpressure, 200 cycles right after a late issue");
    ready_percent = 100;
    default_config(cfg);
    for (int r = 0; r < RBS; r++)
      cfg.map[r] = (r < 2) ? 0 : (r < 4) ? 1 : (r < 104) ? 2 : 3;
    if (lanes == 1)
      for (int r = 0; r < RBS; r++)
        cfg.map[r] = (r < 2) ? 0 : (r < 4) ? 1 : (r < 6) ? 2 : 3;
    cfg.offsets[1] = 8;
    cfg.offsets[2] = 16;
    cfg.offsets[3] = 24;
    amplitude[1] = -1;
    amplitude[0] = -1;
    start_phase(1, 0.5, 0.0);
    put_packet(1, 1, 1, 0, cfg, cursor[1] - 0.5);
    put_samples(1, 100);
    put_symbol(1);
    put_samples(1, 80);
    default_config(cfg);
    start_phase(0, 0.5, 71.0);
    put_packet(0, 0, 0, 0, cfg, cursor[0] - 0.5);
    put_samples(0, 100);
    put_symbol(0);
    spacing[0] = 1.0;
    cursor[0] += 20.0;
    put_symbol_beats(0, next_symbol[0], 1016);
    next_symbol[0] = (next_symbol[0] + 1) % 14;
    commit();
    wait_driver();
    begin
      longint predicted = -1;
      longint give_up = core_cycle + 30000;
      int before_group = (lanes == 1) ? 3 : 2;
      schedule_variant nominal = model.variants[1];
      while (predicted < 0 && core_cycle < give_up) begin
        wait_core(1);
        for (int l = 0; l < lanes; l++)
          if (nominal.current[l] >= 0 && nominal.waiting[l] < 0) begin
            window_record w = model.book.list[nominal.current[l]];
            if (w.carrier == 1 && w.group == before_group)
              predicted = core_cycle + nominal.current_start[l] + POINTS - nominal.lane_lead - nominal.tau[l];
          end
      end
      if (predicted < 0)
        fail("bench: the late issue could not be arranged");
      $display("PROGRESS: late window predicted to issue at core cycle %0d", predicted);
      while (core_cycle < predicted + 2)
        wait_core(1);
      fork
        hold_ready_low(200);
      join_none
      wait_core(5);
      start_phase(0, 1.0, -8.0);
      put_samples(0, 400);
      commit();
      wait_driver();
      drain(30000);
    end

    $display("PROGRESS: backpressure for a whole symbol, carriers 2 and 3");
    ready_percent = 85;
    default_config(cfg);
    contiguous_map(cfg, 0, 50, 106, 106);
    for (int c = 2; c < 4; c++) begin
      amplitude[c] = (c == 2) ? -1 : 9000;
      start_phase(c, 0.25 * lanes, c - 2);
      put_packet(c, 0, 1, 0, cfg, cursor[c] - 1.0);
      put_samples(c, 100);
      put_symbol(c);
      put_symbol(c);
      put_symbol(c);
      put_samples(c, 20);
    end
    commit();
    while (accepted_beats < 2 * (100 + 1112 + 1096) + 500)
      wait_core(16);

    // Hold long enough for the writer to pass a stalled lane's next word
    $display("PROGRESS: bin_ready low for %0d cycles, more than a symbol at this rate", 22000 / lanes);
    hold_ready_low(22000 / lanes);
    progress_wait("whole symbol", 5000);
    drain(40000);

    // Skip the last part with two lanes to save time, since each lane copies the mask and step at issue as the
    // single lane does
    if (lanes == 2)
      return;
    $display("PROGRESS: offsets +511, a packet every symbol, 8,000 to 16,000 cycles of backpressure");
    for (int c = 2; c < 2 + lanes; c++) begin
      amplitude[c] = (c == 2) ? -1 : 3000;
      start_phase(c, 0.25, 2.0 * (c - 2));
      random_config(cfg, 4'b1111, 0);
      for (int g = 0; g < 4; g++)
        cfg.offsets[g] = 511;
      put_packet(c, 1, 1, 1, cfg, cursor[c] - 1.0);
      put_samples(c, 100);
      for (int k = 0; k < 5; k++) begin
        random_config(cfg, 4'b1111, 0);
        for (int g = 0; g < 4; g++)
          cfg.offsets[g] = 511;
        put_symbol(c);
        put_packet(c, 0, 1, 1, cfg, cursor[c] - 1.0);
      end
      put_samples(c, 300);
    end
    commit();
    begin
      longint base = accepted_beats;
      int lengths[2] = '{8000, 16000};
      for (int k = 0; k < 2; k++) begin
        while (accepted_beats < base + lanes * (100 + 1096 * (2 * k + 1) + 400))
          wait_core(64);
        $display("PROGRESS: bin_ready low for %0d cycles", lengths[k]);
        hold_ready_low(lengths[k]);
      end
    end
    progress_wait("review case", 10000);
    drain(60000);
  endtask

  // Every group steps from +511 to -512, refused offsets, empty groups
  task automatic test_offsets();
    config_t cfg[8];
    int last = 2 + lanes;
    $display("PROGRESS: offsets, %0d carriers at four times real time, four groups each", lanes);
    for (int c = 2; c < last; c++) begin
      amplitude[c] = (c == 2) ? -1 : 16384;
      start_phase(c, 0.25, 2.0 * (c - 2));
      random_config(cfg[c], 4'b1111, 0);
      for (int g = 0; g < 4; g++)
        cfg[c].offsets[g] = 511;
      put_packet(c, 1, 1, 1, cfg[c], cursor[c] - 1.0);
      put_samples(c, 320);
    end
    for (int k = 0; k < 4; k++)
      for (int c = 2; c < last; c++) begin
        if (k == 1) begin
          random_config(cfg[c], 4'b1111, 0);
          for (int g = 0; g < 4; g++)
            cfg[c].offsets[g] = -512;
          put_packet(c, 1, 1, 1, cfg[c], cursor[c] - 1.0);
        end
        if (k >= 2) begin
          config_t bad = cfg[c];
          for (int g = 0; g < 4; g++)
            cfg[c].offsets[g] = 0;
          for (int r = 0; r < RBS; r++)
            cfg[c].map[r] = (k == 2) ? ((r % 3 == 0) ? 2 : 0) : 3;
          put_packet(c, 1, 1, 0, cfg[c], cursor[c] - 1.0);
          bad.offsets[2] = 512;
          put_packet(c, 1, 0, 0, bad, cursor[c] - 300.0);
          bad.offsets[2] = -513;
          bad.offsets[0] = 100;
          put_packet(c, 1, 0, 0, bad, cursor[c] - 200.0);
        end
        put_symbol(c);
      end
    for (int c = 2; c < last; c++)
      put_samples(c, 300);
    commit();
    progress_wait("offsets", 10000);
    drain(60000);

    offsets_deadline_race();
  endtask

  // Cycle of the next rx_clk edge, at least lead cycles ahead, at the given phase within the common period of the
  // two clocks (709 rx_clk cycles at the default periods)
  function automatic longint aligned_cycle(longint lead, int phase);
    int a = rx_period_ps;
    int b = core_period_ps;
    longint period;
    longint cycle;
    while (b != 0) begin
      int r = a % b;
      a = b;
      b = r;
    end
    period = core_period_ps / a;
    cycle = rx_cycle + lead;
    return cycle + (phase - cycle % period + 2 * period) % period;
  endfunction

  // Start a race trial from a core reset and stage carrier b's part in it. Every trial then meets one state at one
  // phase of the two clocks, so only its delay d moves the race. Carrier b's symbol gives 2 x lanes windows, which
  // end at sample 2,047, are released by its beat 1,023 and fill the lanes for about 4,100 core_clk cycles.
  task automatic start_race_trial(input int b, input int phase, input int span, output longint t0);
    config_t cfg;
    pulse_reset(1, 0, minimum_reset_ns);
    check_ready_after_reset("core");
    t0 = aligned_cycle(60, phase);

    // Place every window at the start of symbol
    default_config(cfg);
    for (int r = 0; r < RBS; r++)
      cfg.map[r] = r * 2 * lanes / RBS;
    for (int g = 0; g < 4; g++) begin
      cfg.offsets[g] = -144;
      cfg.steps[g] = rng.range(0, 65535);
    end
    amplitude[b] = 3000;
    put_packet(b, 1, 1, 1, cfg, real'(t0 - 30));

    // Spread the symbol over span cycles
    cursor[b] = real'(t0);
    spacing[b] = real'(span) / 1024.0;
    put_symbol_beats(b, 1, 1024);
  endtask

  // Send the staged trial and wait for the fate of carrier c's window of symbol 1. It may be sent whole or dropped
  // with a kind in allowed, whatever the model's timing variants say. A dropped window returns at once, and the
  // next trial's reset cuts the windows left in the lanes.
  task automatic finish_race_trial(input int c, input int allowed, output window_record w, output int errors);
    int first = model.book.list.size();
    int errors_before = model.errors + bench_errors;
    longint give_up;
    w = null;
    commit();
    while (w == null && (drive_queue.size() > 0 || drive_holding)) begin
      @(posedge rx_clk);
      for (int i = first; i < model.book.list.size(); i++)
        if (model.book.list[i].carrier == c && model.book.list[i].symbol == 1)
          w = model.book.list[i];
    end
    if (w == null) begin
      fail($sformatf("bench: carrier %0d armed no window of symbol 1 in the race trial", c));
      return;
    end
    w.extra_allowed |= allowed | (1 << FATE_SENT);
    wait_driver();
    give_up = core_cycle + 20000;
    while ((w.dut_fate == FATE_NONE || (w.dut_fate == FATE_SENT && model.busy())) && core_cycle < give_up)
      wait_core(16);
    wait_core(50);
    model.resolve(core_cycle, 0);
    errors = model.errors + bench_errors - errors_before;
  endtask

  // Wait for the lanes to empty after the last race trial
  task automatic finish_race();
    longint give_up = core_cycle + 20000;
    while (model.busy() && core_cycle < give_up)
      wait_core(64);
    wait_core(200);
    model.resolve(core_cycle, 0);
  endtask

  // Windows issued in the cycle in which the writer overwrites their first word. Carrier 1 fills the lanes, and
  // carrier 0's window of symbol 1 starts at sample 0 (offset -512) and waits in the queue until the writer nears
  // word 512 of carrier 0. The beat that completes word 512 is held back d rx_clk cycles, one more in each trial.
  // The window must be sent with its own samples or dropped with kind 8 or 9, and the sweep must see both.
  task automatic offsets_deadline_race();
    int a = 0;
    int b = 1;
    int first = 7;
    int trials = 5;
    int lead = 637;

    // Put d = 8 on the write's own cycle. One rx_clk cycle moves the race by two or three core_clk cycles, so the
    // phase decides which cycles the sweep meets.
    int phase = 105;
    int dropped = 0;
    int sent = 0;
    void'($value$plusargs("deadline_first=%d", first));
    void'($value$plusargs("deadline_trials=%d", trials));
    $display("PROGRESS: deadline race, carrier %0d behind %0d windows of carrier %0d, word 512 held back %0d to %0d rx_clk cycles",
             a, 2 * lanes, b, first, first + trials - 1);
    for (int t = 0; t < trials; t++) begin
      config_t cfg;
      int d = first + t;
      longint t0;
      window_record w;
      int errors;
      string seen;

      // Interleave carrier 0 up to its beat lead, where carrier 1's windows are released. Carrier 0's window ends
      // at sample 2,047, 1,023 - lead beats later.
      start_race_trial(b, phase, 1024 + lead, t0);
      default_config(cfg);
      cfg.offsets[0] = -512;
      cfg.steps[0] = rng.range(0, 65535);
      amplitude[a] = -1;
      put_packet(a, 1, 0, 1, cfg, real'(t0 - 40));
      cursor[a] = real'(t0) + 0.5;
      spacing[a] = real'(1024 + lead) / real'(lead);
      put_samples(a, 184);
      put_symbol_beats(a, 1, lead - 184);

      // Stream carrier 0 alone, hold back word 512
      cursor[a] = real'(t0 + 1024 + lead);
      spacing[a] = 1.0;
      put_samples(a, 2051 - lead);
      cursor[a] += real'(d);
      put_samples(a, 4);
      finish_race_trial(a, (1 << FATE_DEADLINE) | (1 << FATE_OVERTAKEN), w, errors);
      if (w == null)
        return;

      seen = (w.dut_fate == FATE_NONE) ? "nothing" : model.fate_name(w.dut_fate);
      $display("PROGRESS: deadline race d = %0d: %s seen %s, %0d of %0d bin beats", d, w.name(), seen, w.beats_seen,
               w.beats.size());
      dropped += (w.dut_fate == FATE_DEADLINE || w.dut_fate == FATE_OVERTAKEN);
      sent += (w.dut_fate == FATE_SENT);
      if (w.dut_fate == FATE_SENT && errors > 0)
        fail($sformatf("deadline race d = %0d: %s sent with %0d errors in its bins, so not with its own samples", d,
                       w.name(), errors));
    end
    finish_race();
    if (dropped == 0 || sent == 0)
      fail($sformatf("bench: the deadline race dropped %0d and sent %0d windows, so d = %0d to %0d misses the boundary; centre it with +deadline_first",
                     dropped, sent, first, first + trials - 1));
  endtask

  // Raise test_bist_start just after a core_clk edge
  task automatic start_memory_test();
    @(posedge core_clk);
    #(0.123);
    bist_raise_ps = now_ps();
    test_bist_start = 1;
    bist_start_cycle = core_cycle;
    bist_running = 1;
    bist_done_seen = 0;
    bist_started = 1;
    model.bist_start(core_cycle);
    $display("PROGRESS: test_bist_start raised at core cycle %0d", core_cycle);
  endtask

  // Wait for the end of the test, at most twice its operations and the time that the lanes may take to drain
  task automatic finish_memory_test(output longint cycles);
    longint start = core_cycle;
    longint limit = 20 * lanes * (8 * 256 + 256 + 256 + 128 + 64 + 64) + 40000;
    while (!bist_done_seen && core_cycle - start < limit)
      wait_core(16);
    if (!bist_done_seen)
      fail($sformatf("test_bist_done did not rise within %0d cycles", limit));
    cycles = bist_done_cycle - bist_start_cycle;
    bist_running = 0;
    test_bist_start = 0;
    if (test_bist_fail !== 1'b0)
      fail($sformatf("memory test reports a failure, memory %0d", test_bist_fail_id));
  endtask

  // Stall egress until the report queue is full and the next packet waits at the head of the ingress FIFO,
  // with the given sample beats behind it, and return once nothing more is accepted
  task automatic hold_behind_packet(input int carriers[15], input bit starts[15], input bit defer);
    config_t cfg;
    ingress_beat_t beats[$];
    longint accepted_before;
    default_config(cfg);
    ready_low = 1;
    hold_burst = defer;
    start_phase(0, 1.0, 0.0);

    // Send one packet more than the report queue and the egress registers hold
    for (int p = 0; p < 16 * 4 * lanes + 2; p++) begin
      packet_beats(0, p, 0, 0, 0, cfg, beats);
      put_beats(beats, cursor[0]);
    end
    foreach (carriers[i])
      stage.push_back(sample_beat(carriers[i], starts[i], 1, cursor[0]));
    commit();
    do begin
      accepted_before = accepted_beats;
      wait_core(400);
    end while (accepted_beats != accepted_before);
  endtask

  // Raise bin_ready and give the held beats to the model at the pace the writer takes them. No other beat may
  // arrive meanwhile, because it would reach the model ahead of older held ones.
  task automatic release_burst();
    ingress_beat_t held[$];
    held = burst;
    burst.delete();
    hold_burst = 0;
    ready_low = 0;
    foreach (held[i]) begin
      wait_core(1);
      model.accept(held[i].data, held[i].user, held[i].last, core_cycle);
    end
  endtask

  // Memory test through the test pins, from idle, started in mid-window, among timeouts, at an ingress reset's
  // end and with starts of symbol around its end, and then a core reset that clears its flags. The two-lane build
  // leaves out the timeouts and the ingress reset to keep its runs short, since a test of 26 SRAMs takes twice as
  // long, and +timed_parts=1 brings them back.
  task automatic test_bist();
    config_t cfg;
    bit timed_parts = (lanes == 1);
    longint cycles;
    longint idle_cycles;
    longint idle_ps;
    void'($value$plusargs("timed_parts=%d", timed_parts));
    $display("PROGRESS: memory test from idle");
    start_memory_test();
    finish_memory_test(idle_cycles);
    idle_ps = done_rise_ps - bist_raise_ps;
    $display("PROGRESS: test_bist_done rose %0d ps after test_bist_start", idle_ps);
    wait_core(50);

    // Start the test while bin_ready is low and the lanes hold windows. The test must wait until those windows
    // have left whole, and then run all its operations. Sample beats offered while it runs are taken and lost, so
    // the next part finds the stream starting from sample 0. They carry no start of symbol, because its spacing
    // restart would drop the queued windows that must still wait in the queue when the test ends.
    $display("PROGRESS: memory test started while bin_ready is low with windows in the lanes");
    default_config(cfg);
    contiguous_map(cfg, 0, 30, 60, 90);
    for (int g = 0; g < 4; g++)
      cfg.steps[g] = rng.range(0, 65535);
    amplitude[0] = 6000;
    start_phase(0, 1.0, 0.0);
    put_packet(0, 0, 1, 1, cfg, cursor[0] - 0.5);
    put_samples(0, 100);
    put_symbol(0);
    put_samples(0, 40);
    commit();
    wait_driver();
    wait_core(1200);
    ready_low = 1;
    start_memory_test();
    begin
      longint march_cycles = 10 * lanes * (8 * 256 + 256 + 256 + 128 + 64 + 64);
      int finals_before = model.final_times.size();
      longint released;
      longint last_final;
      longint give_up;

      // Hold the egress for longer than the lanes need to fill their queues. The flags fall once the start has
      // passed its synchronizer.
      wait_core(20);
      repeat (4000) begin
        wait_core(1);
        if (test_bist_done !== 1'b0)
          fail($sformatf("test_bist_done is %b while bin_ready is low with windows in the lanes", test_bist_done));
      end
      ready_low = 0;
      released = core_cycle;
      give_up = core_cycle + 20000;
      while (model.final_times.size() - finals_before < lanes && !bist_done_seen && core_cycle < give_up)
        wait_core(1);
      if (model.final_times.size() - finals_before < lanes)
        fail($sformatf("%0d of the %0d windows in the lanes left before the memory test ended",
                       model.final_times.size() - finals_before, lanes));
      last_final = model.final_times[model.final_times.size() - 1];
      $display("PROGRESS: bin_ready high at core cycle %0d, last window left at %0d", released, last_final);

      // Offer samples while the test runs, and require every beat to be taken
      wait_core(200);
      refusals_checked = 1;
      start_phase(0, 1.0, 0.0);
      put_samples(0, 400);
      commit();
      wait_driver();
      refusals_checked = 0;
      if (bist_done_seen)
        fail("bench: the memory test ended before its sample beats were all offered");
      $display("PROGRESS: 400 sample beats taken during the memory test, %0d refused", refused_beats);

      finish_memory_test(cycles);
      $display("PROGRESS: memory test done %0d cycles after the last window left, at least %0d needed",
               bist_done_cycle - last_final, march_cycles);
      if (bist_done_cycle - last_final < march_cycles)
        fail($sformatf("memory test done %0d cycles after the last window left, too soon for %0d operations",
                       bist_done_cycle - last_final, march_cycles));
      if (model.final_times.size() - finals_before != lanes)
        fail($sformatf("%0d final beats since the memory test was started, expected %0d",
                       model.final_times.size() - finals_before, lanes));
    end
    wait_core(50);

    $display("PROGRESS: traffic after the memory test, a window before the stream start");
    default_config(cfg);
    contiguous_map(cfg, 0, 40, 106, 106);
    cfg.offsets[1] = -400;
    cfg.steps[1] = 999;
    start_phase(0, 0.6 * lanes, 0.0);
    put_packet(0, 1, 1, 1, cfg, cursor[0] - 0.5);
    put_symbol(0);
    put_symbol(0);
    put_samples(0, 40);
    commit();
    progress_wait("after memory test", 5000);
    drain(30000);
    if (timed_parts)
      bist_timed_parts(idle_cycles);
    bist_end_starts(idle_ps);
    bist_expiry_at_end(idle_ps);

    // Clear the flags of the last test by a core reset
    $display("PROGRESS: core reset after a memory test, flags done %b fail %b id %0d", test_bist_done,
             test_bist_fail, test_bist_fail_id);
    if (test_bist_done !== 1'b1)
      fail("bench: test_bist_done is not high before the core reset");
    pulse_reset(1, 0, minimum_reset_ns);
    check_ready_after_reset("core");
    wait_core(200);
  endtask

  // A memory test from idle while carriers 0 and 1 stream, timed so that carrier 0's symbol 12 is taken about
  // 12 ns before test_bist_done rises and arms a few cycles before the restart that ends the test. Carrier 1's
  // four windows and then carrier 0's symbol 10 (groups 1 and 2 at +511) are released during the test and wait
  // in the release queue, because the test holds issue. Symbol 12 is symbol 10's n + 2, so those windows expire
  // (kind 11) before the restart, which drops every other window with kind 12. Symbol 10's windows may carry
  // either kind, because the two causes lie a few cycles apart. No deadline passes, because the stream stops at
  // symbol 12's first beat.
  task automatic bist_expiry_at_end(longint idle_ps);
    config_t cfg;
    int first_window;
    int log_first;
    int drops_before;
    longint first_due;
    longint last_due;
    longint end_ps;
    longint ahead_ps;
    longint cycles;
    $display("PROGRESS: memory test from idle ending just after carrier 0's symbol n + 2, with symbol n waiting in the release queue");
    settle_timeouts();
    default_config(cfg);
    contiguous_map(cfg, 0, 0, 53, 106);
    for (int g = 0; g < 4; g++) begin
      cfg.offsets[g] = 511;
      cfg.steps[g] = rng.range(0, 65535);
    end
    amplitude[0] = -1;
    start_phase(0, 1.0, 0.0);
    put_packet(0, 1, 1, 1, cfg, cursor[0]);
    default_config(cfg);
    contiguous_map(cfg, 0, 26, 53, 80);
    for (int g = 0; g < 4; g++)
      cfg.steps[g] = rng.range(0, 65535);
    amplitude[1] = 2500;
    start_phase(1, 1.0, 8.0);
    put_packet(1, 1, 1, 1, cfg, cursor[1]);

    // Give both carriers a beat now, so that neither times out before its beats resume late in the test
    put_samples(0, 1);
    put_samples(1, 1);
    commit();
    wait_driver();
    wait_acks(drops_before);
    if (model.busy()) begin
      fail("bench: windows still in flight before a memory test from idle");
      return;
    end

    // Start the test and count back from the predicted end. A beat due at cycle n is taken at the rx_clk edge
    // that counts n + 1.
    start_memory_test();
    end_ps = bist_raise_ps + idle_ps;
    last_due = rx_cycle + (end_ps - 12000 - rx_edge_now_ps) / rx_period_ps - 1;
    first_due = last_due - 2 * (16 + 2 * 1096);
    if (first_due < rx_cycle + 8) begin
      fail("bench: the memory test is too short for carrier 0's three symbols");
      return;
    end

    // Carrier 0 on even cycles, carrier 1 on odd ones, at half a beat a cycle each
    first_window = model.book.list.size();
    log_first = report_log.size();
    extra_carrier = 0;
    extra_fates = '{1 << FATE_RESTART, 0, 0};
    cursor[0] = real'(first_due);
    spacing[0] = 2.0;
    put_samples(0, 16);
    put_symbol_beats(0, 10, 1096);
    put_symbol_beats(0, 11, 1096);
    put_symbol_beats(0, 12, 1);
    next_symbol[0] = 13;
    cursor[1] = real'(first_due + 1);
    spacing[1] = 2.0;
    put_samples(1, 16);
    put_symbol_beats(1, 7, 1140);
    next_symbol[1] = 8;
    timed_carrier = 0;
    timed_accepts.delete();
    commit();
    finish_memory_test(cycles);
    timed_carrier = -1;
    if (done_rise_ps - end_ps > 2 || done_rise_ps - end_ps < -2)
      fail($sformatf("bench: test_bist_done rose at %0d ps, %0d ps from the prediction", done_rise_ps,
                     done_rise_ps - end_ps));
    if (timed_accepts.size() != 16 + 2 * 1096 + 1) begin
      fail($sformatf("bench: %0d beats of carrier 0 taken before the end of the test, not %0d", timed_accepts.size(),
                     16 + 2 * 1096 + 1));
      return;
    end
    ahead_ps = done_rise_ps - timed_accepts[timed_accepts.size() - 1];
    $display("PROGRESS: carrier 0's symbol 12 taken %0d ps before test_bist_done rose", ahead_ps);
    if (ahead_ps < split_old_ps || ahead_ps > 20000)
      fail($sformatf("bench: carrier 0's symbol 12 taken %0d ps before the end, not in the old stream's last 20 ns",
                     ahead_ps));
    drain(30000);
    extra_carrier = -1;
    check_drops_once("expiry at the end of a memory test", 0, first_window, log_first, drops_before);
  endtask

  // Parts timed from the idle test's length
  task automatic bist_timed_parts(longint idle_cycles);
    config_t cfg;
    int burst_lead = 4;
    longint cycles;

    // Carriers 0, 1 and 3 time out while spacing restarts of carrier 2 hold their restarts back, and a
    // memory test ends among them. Both bursts come from the FIFO at one beat a cycle, 65,536 cycles apart,
    // so each timeout falls one position after that carrier's beat in the first burst. The test is timed
    // to end in the middle of the second burst, which reaches the writer about burst_lead cycles after
    // bin_ready rises. Carrier 3 starts a symbol after the end of the test, and its window must be sent.
    $display("PROGRESS: timeouts held back by spacing restarts at the end of a memory test");
    begin
      int first_burst[15] = '{2, 0, 1, 3, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2};
      bit first_starts[15] = '{default: 0};
      int second_burst[15] = '{2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 3, 2, 2};
      bit second_starts[15] = '{default: 1};
      longint released;
      longint test_start;
      amplitude[2] = 50;
      amplitude[3] = 900;

      // Let carrier 2's windows reach back before its stream, so that each start of symbol drops them at arming
      default_config(cfg);
      for (int g = 0; g < 4; g++)
        cfg.offsets[g] = -512;
      start_phase(2, 1.0, 0.0);
      put_packet(2, 1, 0, 0, cfg, cursor[2]);
      commit();
      wait_driver();
      wait_core(100);
      hold_behind_packet(first_burst, first_starts, 0);
      released = core_cycle;
      ready_low = 0;
      while (model.acks.size() > 0)
        wait_core(16);
      wait_core(200);

      // Start the test so that it ends in the second burst, which needs the test to fit in the gap
      test_start = released + 65536 + burst_lead + 8 - idle_cycles;
      if (test_start < core_cycle) begin
        fail($sformatf("bench: a memory test of %0d cycles cannot end in the second burst", idle_cycles));
        return;
      end
      wait_core(test_start - core_cycle);
      start_memory_test();
      wait_core(200);
      defer_samples = 1;
      hold_behind_packet(second_burst, second_starts, 0);
      start_phase(3, 1.0, 0.0);
      put_samples(3, 1150);
      commit();
      wait_core(released + 65536 - core_cycle);
      ready_low = 0;
      $display("PROGRESS: second burst released at core cycle %0d, 65,536 cycles after the first", core_cycle);
      finish_memory_test(cycles);
      progress_wait("after the timeouts", 5000);
      drain(30000);
    end

    // Release the ingress reset so that it ends as the memory test ends, then restart traffic
    $display("PROGRESS: memory test with an ingress reset that ends as the test ends");
    start_memory_test();
    wait_core(idle_cycles - 20 - longint'(minimum_reset_ns * 1000.0 / core_period_ps));
    pulse_reset(0, 1, minimum_reset_ns);
    $display("PROGRESS: ingress reset released %0d cycles after test_bist_start", core_cycle - bist_start_cycle);
    finish_memory_test(cycles);
    wait_core(50);
    default_config(cfg);
    contiguous_map(cfg, 0, 20, 90, 106);
    cfg.offsets[2] = -200;
    cfg.steps[1] = 4095;
    amplitude[3] = 700;
    start_phase(3, 0.6 * lanes, 0.0);
    put_packet(3, 1, 1, 1, cfg, cursor[3] - 0.5);
    put_symbol(3);
    put_symbol(3);
    put_samples(3, 40);
    commit();
    progress_wait("after the ingress reset and memory test", 5000);
    drain(30000);
  endtask

  // Starts of symbol around the end of a memory test. Three tests from idle each take a start of symbol of
  // carriers 0 to 3 at the last four rx_clk edges before the predicted end, at three phases of rx_clk against it,
  // so that together they fall 0 to 11 core_clk cycles before the end as the port sees it. The interface
  // specification (section "Memory test") gives each start its stream by its port time. A start of the old stream
  // must have its window dropped with kind 12, reported after test_bist_done rises, and a start of the new stream
  // must have its window sent from the new stream's samples. A start between the two may do either. Each window
  // starts 8 samples after its start of symbol, and the carriers whose start may be in the new stream send enough
  // beats after the end to release it.
  task automatic bist_end_starts(longint idle_ps);
    config_t cfg;
    longint phases_ps[3] = '{354, 1063, 1772};
    int covered[12] = '{default: 0};
    string stream_names[3] = '{"old", "either", "new"};
    string expected_fates[3] = '{"dropped 12", "sent or dropped 12", "sent"};
    $display("PROGRESS: starts of symbol around the end of a memory test, carriers 0 to 3, three phases");
    for (int t = 0; t < 3; t++) begin
      longint start_ahead = 2;
      longint best_miss = longint'(1) << 40;
      longint core_now_ps;
      longint rx_now_ps;
      longint rx_now_cycle;
      longint end_ps;
      longint last_rx_cycle;
      longint cycles;
      int first_start = split_starts.size();
      int log_first;

      // One group, whose window starts 8 samples after the start of symbol
      default_config(cfg);
      cfg.offsets[0] = 8 - 144;
      for (int c = 0; c < 4; c++) begin
        cfg.steps[0] = rng.range(0, 65535);
        amplitude[c] = (c % 2 == 0) ? -1 : 5000;
        start_phase(c, 1.0, 4.0 * c);
        put_packet(c, 1, 1, 1, cfg, cursor[c]);
      end
      commit();
      wait_driver();
      begin
        longint give_up = core_cycle + 20000;
        while ((model.acks.size() > 0 || model.busy()) && core_cycle < give_up)
          wait_core(16);
        if (model.acks.size() > 0 || model.busy()) begin
          fail("bench: windows or acknowledges still in flight before a memory test from idle");
          return;
        end
      end

      // Start the test at the core_clk edge that puts the predicted end closest to the phase wanted. Edges are
      // counted from the present core_clk edge and from the last rx_clk edge, whose cycle number the driver uses.
      @(posedge core_clk);
      core_now_ps = now_ps();
      rx_now_ps = rx_edge_now_ps;
      rx_now_cycle = rx_cycle;
      for (int k = 2; k < 14; k++) begin
        longint predicted = core_now_ps + k * core_period_ps + 123 + idle_ps;
        longint rx_ahead = (predicted - rx_now_ps) / rx_period_ps;
        longint miss = predicted - rx_now_ps - rx_ahead * rx_period_ps - phases_ps[t];
        if (miss < 0)
          miss = -miss;
        if (miss < best_miss) begin
          best_miss = miss;
          start_ahead = k;
          end_ps = predicted;
          last_rx_cycle = rx_now_cycle + rx_ahead;
        end
      end
      wait_core(start_ahead - 1);
      start_memory_test();
      if (bist_raise_ps - (core_now_ps + start_ahead * core_period_ps + 123) > 2
          || bist_raise_ps - (core_now_ps + start_ahead * core_period_ps + 123) < -2)
        fail($sformatf("bench: memory test started at %0d ps, not at %0d", bist_raise_ps,
                       core_now_ps + start_ahead * core_period_ps + 123));

      // Keep every carrier alive through the test, then hold the beats near its end for the split
      for (int c = 0; c < 4; c++)
        stage.push_back(sample_beat(c, 0, 0, real'(rx_cycle)));
      commit();
      wait_driver();
      split_at_end = 1;
      log_first = report_log.size();

      // Take the starts at the last four rx_clk edges before the end. A beat due at cycle n is driven after the
      // rx_clk edge that counts n and taken at the next edge.
      for (int k = 0; k < 4; k++)
        stage.push_back(sample_beat((t + k) % 4, 1, 1, real'(last_rx_cycle - 4 + k)));
      commit();
      $display("PROGRESS: end predicted at %0d ps, starts of symbol at %0d, %0d, %0d and %0d ps before it", end_ps,
               end_ps - rx_now_ps - (last_rx_cycle - 3 - rx_now_cycle) * rx_period_ps,
               end_ps - rx_now_ps - (last_rx_cycle - 2 - rx_now_cycle) * rx_period_ps,
               end_ps - rx_now_ps - (last_rx_cycle - 1 - rx_now_cycle) * rx_period_ps,
               end_ps - rx_now_ps - (last_rx_cycle - rx_now_cycle) * rx_period_ps);
      finish_memory_test(cycles);
      if (done_rise_ps - end_ps > 2 || done_rise_ps - end_ps < -2)
        fail($sformatf("bench: test_bist_done rose at %0d ps, %0d ps from the prediction", done_rise_ps,
                       done_rise_ps - end_ps));

      // Write the new stream of every carrier whose start may be in it far enough to release the window, the
      // carriers sharing rx_clk's beats
      begin
        int writers = 0;
        for (int i = first_start; i < split_starts.size(); i++)
          writers += (split_starts[i].stream != 0);
        for (int i = first_start; i < split_starts.size(); i++)
          if (split_starts[i].stream != 0) begin
            start_phase(split_starts[i].carrier, 1.0 / writers, 1.0 * (i - first_start));
            put_samples(split_starts[i].carrier, 1070);
          end
      end
      commit();
      progress_wait("after the end", 5000);
      drain(30000);
      model.resolve(core_cycle, 0);

      // Each start of symbol: its stream by port time, and what became of its window
      for (int i = first_start; i < split_starts.size(); i++) begin
        split_beat_t entry = split_starts[i];
        window_record w = null;
        string seen;
        int cycles_before = int'(entry.before_ps / core_period_ps);
        for (int k = entry.window; k < model.book.list.size() && w == null; k++)
          if (model.book.list[k].carrier == entry.carrier)
            w = model.book.list[k];
        if (entry.before_ps >= 0 && cycles_before < 12)
          covered[cycles_before]++;
        if (w == null) begin
          fail($sformatf("bench: no window armed for the start of symbol of c%0d", entry.carrier));
          continue;
        end
        seen = (w.dut_fate == FATE_NONE) ? "nothing" : model.fate_name(w.dut_fate);
        $display("PROGRESS: c%0d start of symbol %0d ps (%0d cycles) before the end, %s stream: %s seen %s, %0d bin beats",
                 entry.carrier, entry.before_ps, cycles_before, stream_names[entry.stream], w.name(), seen,
                 w.beats_seen);
        if ((entry.stream == 0 && w.dut_fate != FATE_RESTART)
            || (entry.stream == 1 && w.dut_fate != FATE_RESTART && w.dut_fate != FATE_SENT)
            || (entry.stream == 2 && w.dut_fate != FATE_SENT))
          fail($sformatf("c%0d start of symbol %0d ps before the end of the memory test, %s stream: %s seen %s, expected %s",
                         entry.carrier, entry.before_ps, stream_names[entry.stream], w.name(), seen,
                         expected_fates[entry.stream]));
        if (w.dut_fate == FATE_RESTART)
          foreach (report_log[r])
            if (r >= log_first && report_log[r].kind == FATE_RESTART && report_log[r].carrier == w.carrier
                && report_log[r].symbol == w.symbol && report_log[r].group == w.group
                && report_log[r].cycle < bist_done_cycle)
              fail($sformatf("%s: restart report left at core cycle %0d, before test_bist_done rose",
                             w.name(), report_log[r].cycle));
      end
      if (split_starts.size() - first_start != 4)
        fail($sformatf("bench: %0d starts of symbol near the end, not 4", split_starts.size() - first_start));
    end

    // Every core_clk cycle from 0 to 6 before the end must have had a start of symbol
    for (int k = 0; k <= 6; k++)
      if (covered[k] == 0)
        fail($sformatf("bench: no start of symbol %0d core_clk cycles before the end of a memory test", k));
  endtask

  // Configuration corner cases
  task automatic test_config();
    config_t a;
    config_t b;
    config_t other;
    ingress_beat_t beats[$];
    int c = 2;
    $display("PROGRESS: configuration corner cases on carrier 2");
    amplitude[c] = 5000;
    amplitude[1] = 3;
    amplitude[6] = 100;
    start_phase(c, (lanes == 1) ? 0.3 : 0.7, 0.0);
    random_config(a, 4'b1111, 0);
    a.offsets[0] = 0;
    a.offsets[1] = -50;
    a.offsets[2] = 30;
    a.offsets[3] = 7;
    put_packet(c, 1, 1, 1, a, cursor[c]);
    put_samples(c, 100);
    put_symbol(c);

    // Offsets out of range
    b = a;
    b.offsets[2] = 512;
    put_packet(c, 1, 0, 0, b, cursor[c] - 900.0);
    b.offsets[2] = 0;
    b.offsets[1] = -513;
    put_packet(c, 1, 0, 0, b, cursor[c] - 800.0);
    put_symbol(c);

    // Bad lengths and reserved bits
    packet_beats(c, sequence_number++, 0, 1, 0, a, beats);
    beats[2].last = 1;
    beats = beats[0:2];
    put_beats(beats, cursor[c] - 900.0);
    packet_beats(c, sequence_number++, 0, 0, 0, a, beats);
    beats[0].last = 0;
    beats.push_back(beats[0]);
    beats[1].user[3] = 0;
    beats[1].last = 1;
    put_beats(beats, cursor[c] - 800.0);
    packet_beats(c, sequence_number++, 1, 0, 0, a, beats);
    beats[0].data[40] = 1;
    put_beats(beats, cursor[c] - 700.0);
    packet_beats(c, sequence_number++, 0, 1, 0, a, beats);
    beats[4].data[20] = 1;
    put_beats(beats, cursor[c] - 600.0);
    packet_beats(c, sequence_number++, 1, 1, 1, a, beats);
    beats[6].last = 0;
    put_beats(beats, cursor[c] - 500.0);
    packet_beats(c, sequence_number++, 0, 0, 0, a, beats);
    put_beats(beats, cursor[c] - 499.0);
    put_symbol(c);

    // Stray beats, a packet cut by a new first beat
    packet_beats(c, sequence_number++, 1, 1, 0, a, beats);
    beats.delete(0);
    put_beats(beats, cursor[c] - 900.0);
    packet_beats(c, sequence_number++, 1, 0, 0, a, beats);
    beats = beats[0:0];
    beats[0].last = 0;
    put_beats(beats, cursor[c] - 800.0);
    b = a;
    b.offsets[3] = -20;
    packet_beats(c, sequence_number++, 1, 0, 0, b, beats);
    put_beats(beats, cursor[c] - 799.0);
    a = b;
    put_symbol(c);

    // Two packets before one start of symbol, the later one's steps win
    random_config(b, 4'b1011, 1);
    put_packet(c, 1, 1, 1, b, cursor[c] - 600.0);
    for (int g = 0; g < 4; g++)
      b.steps[g] = rng.range(0, 65535);
    put_packet(c, 0, 0, 1, b, cursor[c] - 300.0);
    put_symbol(c);

    // A packet whose beats straddle the start of symbol applies one symbol later
    random_config(a, 4'b0111, 1);
    packet_beats(c, sequence_number++, 1, 1, 0, a, beats);
    for (int i = 0; i < beats.size(); i++) begin
      beats[i].due = longint'(cursor[c] + (i < 2 ? -3.5 + i : 2.5 + 5 * i));
      stage.push_back(beats[i]);
    end
    put_symbol(c);
    put_symbol(c);

    // Another carrier, a carrier that may not be served, a header-only and an offsets-only packet
    default_config(other);
    for (int r = 0; r < RBS; r++)
      other.map[r] = 3;
    other.offsets[3] = -60;
    other.steps[3] = 4321;
    for (int k = 0; k < 2; k++) begin
      int o = (k == 0) ? 1 : 6;
      start_phase(o, 0.1, 3.5 + k);
      put_packet(o, 1, 1, 1, other, cursor[o] - 1.0);
      put_samples(o, 200);
      put_symbol(o);
      put_samples(o, 40);
    end
    put_packet(c, 0, 0, 0, a, cursor[c] - 700.0);
    a.offsets[0] = 300;
    put_packet(c, 1, 0, 0, a, cursor[c] - 600.0);
    put_symbol(c);

    // Offsets at both limits, extreme steps, one-RB groups at both band edges and at position 2,047
    default_config(a);
    a.offsets[0] = -512;
    a.offsets[1] = 511;
    a.offsets[2] = -1;
    a.offsets[3] = 1;
    a.map[0] = 1;
    a.map[105] = 2;
    a.map[52] = 3;
    a.steps[0] = 65535;
    a.steps[1] = 1;
    a.steps[2] = 32768;
    a.steps[3] = 0;
    put_packet(c, 1, 1, 1, a, cursor[c] - 700.0);
    put_symbol(c);

    // Refused: extreme offsets, reserved bits at the ends of their fields, carriers 4 and 7, two faults
    b = a;
    b.offsets[1] = -32768;
    put_packet(c, 1, 0, 0, b, cursor[c] - 900.0);
    b.offsets[1] = 32767;
    put_packet(c, 1, 0, 0, b, cursor[c] - 880.0);
    packet_beats(c, sequence_number++, 0, 0, 1, a, beats);
    beats[0].data[11] = 1;
    put_beats(beats, cursor[c] - 860.0);
    packet_beats(c, sequence_number++, 0, 0, 1, a, beats);
    beats[0].data[63] = 1;
    put_beats(beats, cursor[c] - 840.0);
    packet_beats(c, sequence_number++, 0, 1, 0, a, beats);
    beats[4].data[63] = 1;
    put_beats(beats, cursor[c] - 820.0);
    for (int k = 0; k < 2; k++) begin
      packet_beats((k == 0) ? 4 : 7, sequence_number++, 1, 0, 1, a, beats);
      put_beats(beats, cursor[c] - 800.0 + 20.0 * k);
    end
    packet_beats(c, sequence_number++, 1, 1, 0, b, beats);
    beats[1].last = 1;
    beats = beats[0:1];
    put_beats(beats, cursor[c] - 700.0);
    put_symbol(c);
    put_samples(c, 200);
    commit();
    progress_wait("configuration", 5000);
    drain(30000);
  endtask

  // Stream restarts
  task automatic test_restart();
    config_t cfg;
    $display("PROGRESS: restarts, first symbol after reset reaching back before the stream start");
    default_config(cfg);
    contiguous_map(cfg, 0, 53, 106, 106);
    cfg.offsets[1] = -300;
    cfg.steps[1] = 12345;
    amplitude[3] = 12;
    start_phase(3, 0.6 * lanes, 0.0);
    put_packet(3, 1, 1, 1, cfg, cursor[3] - 0.5);
    put_symbol(3);
    put_symbol(3);
    put_samples(3, 40);

    $display("PROGRESS: restarts, start of symbol spacing of 1,800 samples");
    amplitude[1] = -1;
    start_phase(1, 0.6 * lanes, 4000.0);
    put_packet(1, 1, 1, 1, cfg, cursor[1] - 0.5);
    put_samples(1, 200);
    put_symbol(1);
    put_symbol_beats(1, next_symbol[1], 900);
    next_symbol[1] = (next_symbol[1] + 1) % 14;
    put_symbol(1);
    put_symbol(1);
    put_samples(1, 40);
    commit();
    progress_wait("spacing", 5000);
    drain(20000);

    // Carriers 0 and 2 time out while spacing restarts of carrier 3 hold their restarts back. Both bursts wait in
    // the FIFO behind a packet and reach the writer at one beat a cycle, 65,536 cycles apart. Carrier 2 starts a
    // symbol in the eleventh position of the second burst, 10 cycles after its timeout. The restart of carrier 0
    // takes that free cycle, and four more spacing restarts hold the restart of carrier 2 back behind its start
    // of symbol. That start of symbol begins the new stream, so both its windows must be sent. Carrier 1 pauses
    // across the gap with windows pending, which its timeout drops, and carrier 3 runs one symbol in the gap.
    $display("PROGRESS: restarts, timeouts of carriers 0 and 2 held back by spacing restarts of carrier 3, carrier 1 paused");
    begin
      int first_burst[15] = '{2, 0, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3};
      bit first_starts[15] = '{default: 0};
      int second_burst[15] = '{3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 2, 3, 3, 3, 3};
      bit second_starts[15] = '{default: 1};
      longint released;
      longint second_release;
      int sent = 0;
      int late = 0;

      // Leave a symbol of carrier 1 unfinished
      default_config(cfg);
      contiguous_map(cfg, 0, 53, 106, 106);
      cfg.offsets[1] = 40;
      cfg.steps[0] = rng.range(0, 65535);
      amplitude[1] = 20000;
      start_phase(1, 1.0, 0.0);
      put_packet(1, 1, 1, 1, cfg, cursor[1] - 0.5);
      put_samples(1, 200);
      put_symbol_beats(1, next_symbol[1], 400);
      next_symbol[1] = (next_symbol[1] + 1) % 14;

      // Configure carrier 2 for the start of symbol after its timeout, and carrier 3 for its symbol in the gap
      default_config(cfg);
      contiguous_map(cfg, 0, 70, 106, 106);
      cfg.steps[0] = rng.range(0, 65535);
      cfg.steps[1] = rng.range(0, 65535);
      amplitude[2] = 3000;
      start_phase(2, 1.0, 2.0);
      put_packet(2, 0, 1, 1, cfg, cursor[2] - 0.5);
      default_config(cfg);
      cfg.steps[0] = rng.range(0, 65535);
      amplitude[3] = 9000;
      start_phase(3, 1.0, 4.0);
      put_packet(3, 1, 1, 1, cfg, cursor[3] - 0.5);
      commit();
      wait_driver();
      wait_core(3000);

      // Allow beats within a few cycles of a timeout, because the model now sees held beats when the writer takes
      // them
      model.timeout_guard = 4;
      hold_behind_packet(first_burst, first_starts, 1);
      released = core_cycle;
      release_burst();
      while (model.acks.size() > 0)
        wait_core(16);

      // Run one symbol of carrier 3 across the gap, then let its windows reach back before each later start
      start_phase(3, 0.06, 300.0);
      put_symbol(3);
      put_samples(3, 80);
      for (int g = 0; g < 4; g++)
        cfg.offsets[g] = -512;
      put_packet(3, 1, 0, 0, cfg, cursor[3]);
      commit();
      wait_driver();
      if (core_cycle > released + 65536 - 2500)
        fail("bench: carrier 3 ran into the second burst");
      wait_core(released + 65536 - 2000 - core_cycle);
      hold_behind_packet(second_burst, second_starts, 1);
      if (core_cycle >= released + 65536)
        fail("bench: the second burst was not ready 65,536 cycles after the first");
      wait_core(released + 65536 - core_cycle);
      second_release = core_cycle;
      release_burst();
      $display("PROGRESS: second burst released at core cycle %0d, 65,536 cycles after the first", second_release);
      model.timeout_guard = 300;

      // Finish the symbol of carrier 2
      start_phase(2, 1.0, 0.0);
      put_samples(2, 1150);
      commit();
      progress_wait("timeouts", 5000);
      drain(30000);

      // Count the windows of carrier 2 armed after its timeout
      foreach (model.book.list[i])
        if (model.book.list[i].carrier == 2 && model.book.list[i].arm_time >= second_release) begin
          late++;
          if (model.book.list[i].dut_fate == FATE_SENT)
            sent++;
        end
      $display("PROGRESS: carrier 2, start of symbol 10 cycles after its timeout: %0d of %0d windows sent", sent, late);
      if (late == 0)
        fail("bench: carrier 2 armed no window after its timeout");
    end

    restart_starts_in_a_row();
    restart_start_behind_held_word('{2, 3, 0, 1}, 0);
    if (lanes == 1)
      restart_start_behind_held_word('{1, 0, 3, 2}, 1);
    else
      restart_start_behind_held_word('{5, 4, 7, 6}, 1);
  endtask

  // Six starts of symbol of carrier 1 on consecutive rx_clk cycles, four groups each, with the report queue empty
  // and bin_ready high. Each start after the first is a spacing restart that drops the four windows of the one
  // before with kind 12, so the restarts pile up records of one slot half after the other faster than they are
  // reported. The windows of the first four starts meet their symbol n + 2 as well, so they may carry kind 11. The
  // last start's windows must be sent.
  task automatic restart_starts_in_a_row();
    config_t cfg;
    int c = 1;
    int first_window;
    int log_first;
    int drops_before;
    $display("PROGRESS: restarts, six starts of symbol of carrier %0d on consecutive rx_clk cycles", c);
    settle_timeouts();
    default_config(cfg);
    contiguous_map(cfg, 0, 26, 53, 80);
    for (int g = 0; g < 4; g++)
      cfg.steps[g] = rng.range(0, 65535);
    amplitude[c] = 4000;
    start_phase(c, 1.0, 0.0);
    put_packet(c, 1, 1, 1, cfg, cursor[c]);
    put_samples(c, 60);
    commit();
    wait_driver();
    wait_acks(drops_before);

    // Number the starts 1 to 6, so that every report names its own window
    first_window = model.book.list.size();
    log_first = report_log.size();
    extra_carrier = c;
    extra_fates = '{1 << FATE_EXPIRED, 1 << FATE_EXPIRED, 1 << FATE_EXPIRED, 1 << FATE_EXPIRED, 0, 0};
    start_phase(c, 1.0, 0.0);
    for (int k = 1; k <= 6; k++)
      put_symbol_beats(c, k, 1);
    put_samples(c, 1140);
    next_symbol[c] = 7;
    commit();
    progress_wait("starts in a row", 5000);
    drain(30000);
    extra_carrier = -1;
    check_drops_once("starts in a row", c, first_window, log_first, drops_before);
  endtask

  // Spacing restarts at starts of symbol that stage 1 of the writer holds for a cycle, because each completes a word
  // right behind another word. Two carriers restart twice in a row, so their last starts wait at the FIFO head for
  // the drop reports and the beats behind them reach the writer on consecutive cycles. A late start of a third
  // carrier then follows a word of the fourth. When the second restarting carrier is the lower one, its reports
  // leave first, so its last start follows the other's at once and is held as well, and that carrier streams on
  // until the windows of this start are released. Each held start begins a new stream, so the windows of its
  // symbol must be sent whole. The carriers are given in port order.
  task automatic restart_start_behind_held_word(int order[4], bit second_streams_on);
    config_t cfg;
    int starts_twice[4] = '{204, 2396, 2596, 2598};
    int starts_late[2] = '{300, 2598};
    int last_together = 2612;
    int last_late = 4798;
    int last_second = 5310;
    int late = order[3];
    int first_window;
    int drops_before;
    int drops_after;
    int checked = 0;
    int expected = second_streams_on ? 5 : 1;
    string also = second_streams_on ? $sformatf(", and carrier %0d's last start held as well", order[1]) : "";
    $display("PROGRESS: restarts, start of symbol of carrier %0d held in the writer behind a word of carrier %0d, after two restarts of carriers %0d and %0d%s",
             late, order[2], order[0], order[1], also);

    // Start from both resets, so that every count starts at sample 0
    pulse_reset(1, 1, minimum_reset_ns);
    check_ready_after_reset("both");

    // Configure four groups at +511 on the restarting carriers and one group at offset 0 on the late one
    for (int p = 0; p < 4; p++) begin
      int c = order[p];
      if (p == 2)
        continue;
      default_config(cfg);
      for (int r = 0; r < RBS; r++)
        cfg.map[r] = (c == late) ? 0 : r % 4;
      for (int g = 0; g < 4; g++) begin
        cfg.offsets[g] = (c == late) ? 0 : 511;
        cfg.steps[g] = rng.range(0, 65535);
      end
      start_phase(c, 1.0, 0.0);
      put_packet(c, 1, 1, 1, cfg, cursor[c]);
    end
    commit();
    wait_driver();
    wait_acks(drops_before);

    // Send one beat of each carrier in turn on every rx_clk cycle up to sample 2,612, then let the carriers that
    // stream on share the port
    first_window = model.book.list.size();
    foreach (order[p]) begin
      int c = order[p];
      int last = (c == late) ? last_late : (p == 1 && second_streams_on) ? last_second : last_together;
      int symbol = 1;
      amplitude[c] = (c == late) ? -1 : 5000 - 1000 * p;
      start_phase(c, 0.25, real'(p));
      for (int sample = 0; sample <= last; sample += 2) begin
        bit first = 0;
        if (sample == last_together + 2)
          spacing[c] = second_streams_on ? 2.0 : 1.0;
        if (c == late)
          first = (sample == starts_late[0] || sample == starts_late[1]);
        else if (p < 2)
          first = (sample == starts_twice[0] || sample == starts_twice[1] || sample == starts_twice[2]
                   || sample == starts_twice[3]);
        stage.push_back(sample_beat(c, first, first ? symbol : rng.range(0, 15), cursor[c]));
        if (first)
          symbol++;
        cursor[c] += spacing[c];
      end
    end
    next_symbol[late] = 3;
    next_symbol[order[0]] = 5;
    next_symbol[order[1]] = 5;
    commit();
    progress_wait("held start", 5000);
    drain(30000);

    // Check the windows of the held starts
    model.resolve(core_cycle, 0);
    for (int i = first_window; i < model.book.list.size(); i++) begin
      window_record w = model.book.list[i];
      if (!((w.carrier == late && w.symbol == 2) || (second_streams_on && w.carrier == order[1] && w.symbol == 4)))
        continue;
      checked++;
      $display("PROGRESS: held start: %s seen %s, %0d of %0d bin beats", w.name(),
               (w.dut_fate == FATE_NONE) ? "nothing" : model.fate_name(w.dut_fate), w.beats_seen, w.beats.size());
      if (w.dut_fate != FATE_SENT || w.beats_seen != w.beats.size())
        fail($sformatf("held start: %s, of the stream that its start began, was not sent whole", w.name()));
    end
    if (checked != expected)
      fail($sformatf("bench: the held starts armed %0d windows, not %0d", checked, expected));
    read_drops(late, drops_after);
    $display("PROGRESS: held start: drops field %0d -> %0d", drops_before, drops_after);
  endtask

  // Queue positions and window slots
  task automatic test_queues();
    config_t cfg;
    ingress_beat_t beats[$];
    int id = 8;
    int entries = 16 * 4 * lanes;
    int advance = (lanes == 1) ? 1 : 9;
    int rounds = (lanes == 1) ? entries : entries / 8;
    $display("PROGRESS: queues, packets cut by a one-beat packet, two acknowledges in one cycle at every queue position");
    default_config(cfg);
    start_phase(2, 0.5, 0.0);

    // Sequence numbers keep bit 3 set, so every queue entry must carry all eight bits
    for (int k = 0; k < 9; k++) begin
      packet_beats(2, id, 1, 0, 0, cfg, beats);
      beats = beats[0:0];
      beats[0].last = 0;
      id = (id + 17) | 8;
      if (k != 4) begin
        ingress_beat_t single[$];
        packet_beats(2, id, 0, 0, 0, cfg, single);
        beats.push_back(single[0]);
        id = (id + 17) | 8;
      end else begin
        beats[0].last = 1;
        beats[0].data[8] = 0;
      end
      put_beats(beats, cursor[2]);
      cursor[2] += 4.0;
    end
    commit();
    wait_driver();
    wait_core(500);

    // Fill the report queue behind a stalled egress. Each round adds `advance` entries more than the queue holds,
    // so the rounds start at every queue position, or at every ninth with two lanes to save time, and cut
    // packets push two acknowledges in one cycle.
    $display("PROGRESS: queues, report queue of %0d entries filled behind a stalled egress %0d times, %0d positions apart",
             entries, rounds, advance);
    for (int k = 0; k < rounds; k++) begin
      int c = k % (4 * lanes);
      longint accepted_before;
      ready_low = 1;
      start_phase(c, 1.0, 0.0);
      for (int p = 0; p < 8 * 4 * lanes; p++) begin
        packet_beats(c, id, 1, 0, 0, cfg, beats);
        beats = beats[0:0];
        beats[0].last = 0;
        id = (id + 1) % 256;
        put_beats(beats, cursor[c]);
        packet_beats(c, id, 0, 0, 0, cfg, beats);
        id = (id + 1) % 256;
        put_beats(beats, cursor[c]);
      end
      for (int p = 0; p < advance; p++) begin
        packet_beats(c, id, 0, 0, 0, cfg, beats);
        id = (id + 1) % 256;
        put_beats(beats, cursor[c]);
      end
      commit();
      do begin
        accepted_before = accepted_beats;
        wait_core(100);
      end while (accepted_beats != accepted_before);
      if (k % 16 == 0)
        $display("PROGRESS: queues, round %0d: %0d acknowledges wait behind the stall", k, model.acks.size());
      ready_low = 0;
      wait_driver();
      while (model.acks.size() > 0)
        wait_core(16);
    end
    wait_core(200);

    $display("PROGRESS: queues, carrier 3 alternates group 0 and group 1 symbols, group 0 still armed at the next start");
    amplitude[3] = 3000;
    start_phase(3, 0.6 * lanes, 0.0);
    put_samples(3, 100);
    for (int k = 0; k < 5; k++) begin
      bit zero = (k == 0 || k == 3);
      default_config(cfg);
      for (int r = 0; r < RBS; r++)
        cfg.map[r] = zero ? 0 : 1;
      cfg.offsets[0] = 200;
      cfg.steps[0] = 1000 + k;
      cfg.steps[1] = 3000 + k;
      put_packet(3, 1, 1, 1, cfg, cursor[3] - 1.0);
      put_symbol(3);
    end
    put_samples(3, 200);
    commit();
    progress_wait("slot reuse", 5000);
    drain(30000);

    $display("PROGRESS: queues, carrier 1 after carrier 3, second window overtaken behind a stalled first");
    amplitude[1] = 4000;
    default_config(cfg);
    contiguous_map(cfg, 0, 53, 106, 106);
    cfg.offsets[1] = 8;
    start_phase(1, 1.0, 0.0);
    put_packet(1, 1, 1, 0, cfg, cursor[1] - 0.5);
    put_samples(1, 100);
    for (int k = 0; k < 4; k++)
      put_symbol(1);
    put_samples(1, 40);
    commit();
    begin
      longint give_up = core_cycle + 40000;
      while (carrier_bin_beats[1] == 0 && core_cycle < give_up)
        wait_core(1);
      if (carrier_bin_beats[1] == 0)
        fail("bench: no bin of carrier 1 before the backpressure");
    end
    $display("PROGRESS: bin_ready low for 12,000 cycles from the first bin of carrier 1");
    hold_ready_low(12000);
    progress_wait("overtaken", 5000);
    drain(40000);
    if (model.count_dropped[9] == 0)
      fail("bench: no window was overtaken");

    queues_restart_behind_stall();
    queues_slots_armed_again();
    queues_expiry_race();
    queues_backlog_across_arming();
  endtask

  // Carriers whose four windows a symbol fill the lanes, the candidate and the queue head ahead of a case
  function automatic void get_blockers(output int blockers[$]);
    blockers.delete();
    blockers.push_back(1);
    if (lanes == 2)
      blockers.push_back(3);
  endfunction

  // Configure the blockers with four groups at offset 0, so that each symbol releases its windows in one write
  function automatic void put_blocker_packets(int blockers[$]);
    config_t cfg;
    foreach (blockers[i]) begin
      int b = blockers[i];
      default_config(cfg);
      contiguous_map(cfg, 0, 26, 53, 80);
      for (int g = 0; g < 4; g++)
        cfg.steps[g] = rng.range(0, 65535);
      amplitude[b] = 3000 + 2000 * i;
      start_phase(b, 1.0, 0.0);
      put_packet(b, 1, 1, 1, cfg, cursor[b]);
    end
  endfunction

  // Stage one symbol of each blocker and carrier c's symbol up to the release of its window, placed a few rx_clk
  // cycles after the blockers' releases, with the carriers sharing the port. Return the beats of c's symbol staged.
  function automatic int put_release_behind(int c, int pre, int symbol, int offset, int blockers[$]);
    real pace = blockers.size() + 1.25;
    real base = real'(rx_cycle) + 8.0;
    real latest = base;
    int own_release;
    foreach (blockers[i]) begin
      int b = blockers[i];
      int number = next_symbol[b];
      int blocker_release = release_beat(b, 40, number, 0);
      cursor[b] = base + i;
      spacing[b] = pace;
      put_samples(b, 40);
      put_symbol_beats(b, number, blocker_release - 40 + 3);
      next_symbol[b] = (number + 1) % 14;
      if (base + i + pace * blocker_release > latest)
        latest = base + i + pace * blocker_release;
    end
    own_release = release_beat(c, pre, symbol, offset);
    cursor[c] = latest + 6.0 - pace * own_release;
    spacing[c] = pace;
    if (cursor[c] < base)
      fail($sformatf("bench: carrier %0d's release cannot follow the blockers'", c));
    put_samples(c, pre);
    put_symbol_beats(c, symbol, own_release - pre + 3);
    return own_release - pre + 3;
  endfunction

  // Carrier 0's window of symbol 1 (offset -512) is released just behind 4 x lanes windows of the blockers while
  // bin_ready is low, so it waits in the release queue. The next start comes 2,220 samples later, a spacing
  // restart that drops it with kind 12, and two more follow 2,192 apart before bin_ready rises. The restart's own
  // window reaches back before it (kind 10), and the later windows must be sent. Carrier 0 pauses until the lanes
  // have drained, so that no deadline passes meanwhile.
  task automatic queues_restart_behind_stall();
    int c = 0;
    int blockers[$];
    int staged;
    int first_window;
    int log_first;
    int drops_before;
    int armed;
    config_t cfg;
    $display("PROGRESS: queues, carrier %0d's window waits in the release queue across a spacing restart and two more starts",
             c);
    get_blockers(blockers);
    settle_timeouts();
    put_blocker_packets(blockers);
    default_config(cfg);
    cfg.offsets[0] = -512;
    cfg.steps[0] = rng.range(0, 65535);
    amplitude[c] = -1;
    put_packet(c, 1, 1, 1, cfg, cursor[blockers[0]]);
    commit();
    wait_driver();
    wait_acks(drops_before);

    first_window = model.book.list.size();
    log_first = report_log.size();
    staged = put_release_behind(c, 200, 1, -512, blockers);
    spacing[c] = 1.0;
    put_samples(c, 1110 - staged);
    put_symbol_beats(c, 2, 1096);
    put_symbol_beats(c, 3, 1096);
    put_symbol_beats(c, 4, 16);
    next_symbol[c] = 5;
    armed = 4 * blockers.size() + 4;
    ready_low = 1;
    commit();
    while (model.book.list.size() - first_window < armed)
      wait_core(16);
    wait_driver();
    wait_core(100);
    ready_low = 0;
    $display("PROGRESS: bin_ready high again at core cycle %0d, after the fourth start", core_cycle);

    while (model.busy())
      wait_core(64);
    start_phase(c, 1.0, 0.0);
    put_samples(c, 900);
    commit();
    progress_wait("restart behind a stall", 5000);
    drain(40000);
    check_drops_once("restart behind a stall", c, first_window, log_first, drops_before);
  endtask

  // Carrier 2's symbol 3 (groups 1 to 3) waits in the release queue behind the blockers while bin_ready is low,
  // when a spacing restart 2,300 samples after it drops its windows. Two more spacing restarts follow with one
  // plain start between, the last 298 samples after the one before, so that its start (symbol 5) arms the
  // slots of symbol 3 again four symbols later. Its groups 0 and 2 reach back before it (kind 10), groups 1 and 3
  // must be sent. Symbol 11 is symbol 4's n + 2 as well as a restart, so symbol 4's window may carry kind 11 or 12.
  // Eight drops and two acknowledges wait while bin_ready is low, which keeps the drop share of 12 open.
  task automatic queues_slots_armed_again();
    int c = 2;
    int blockers[$];
    int staged;
    int first_window;
    int log_first;
    int drops_before;
    int armed;
    config_t cfg;
    $display("PROGRESS: queues, carrier %0d's slots armed again four symbols after its windows were left in the release queue",
             c);
    get_blockers(blockers);
    settle_timeouts();
    put_blocker_packets(blockers);
    default_config(cfg);
    contiguous_map(cfg, 0, 0, 36, 71);
    for (int g = 0; g < 4; g++)
      cfg.steps[g] = rng.range(0, 65535);
    amplitude[c] = 12000;
    put_packet(c, 1, 1, 1, cfg, cursor[blockers[0]]);
    commit();
    wait_driver();
    wait_acks(drops_before);

    first_window = model.book.list.size();
    log_first = report_log.size();
    extra_carrier = c;
    extra_fates = '{0, 1 << FATE_EXPIRED, 0, 0, 0};
    staged = put_release_behind(c, 16, 3, 0, blockers);
    spacing[c] = 1.0;

    // Group 1 alone from symbol 4 on
    for (int r = 0; r < RBS; r++)
      cfg.map[r] = 1;
    put_samples(c, 1150 - staged);
    put_packet(c, 0, 1, 0, cfg, cursor[c] - 0.5);
    put_symbol_beats(c, 4, 1096);
    put_symbol_beats(c, 10, 150);
    put_symbol_beats(c, 11, 149);

    // Four groups for symbol 5, groups 0 and 2 at -512
    contiguous_map(cfg, 0, 26, 53, 80);
    cfg.offsets[0] = -512;
    cfg.offsets[2] = -512;
    put_packet(c, 1, 1, 0, cfg, cursor[c] - 0.5);
    put_symbol_beats(c, 5, 1140);
    next_symbol[c] = 6;
    armed = 4 * blockers.size() + 3 + 3 + 4;
    ready_low = 1;
    commit();
    while (model.book.list.size() - first_window < armed)
      wait_core(16);
    wait_core(100);
    ready_low = 0;
    $display("PROGRESS: bin_ready high again at core cycle %0d, after symbol 5 armed", core_cycle);
    progress_wait("slots armed again", 5000);
    drain(40000);
    extra_carrier = -1;
    check_drops_once("slots armed again", c, first_window, log_first, drops_before);
  endtask

  // Windows issued in the cycle in which their symbol n + 2 starts. Carrier 1 fills the lanes with windows released
  // ahead of carrier 0's window of symbol 1, which then waits in the queue while carrier 0 streams on alone. A
  // packet before symbol 3 gives group 0 a new map and step, and the start of symbol 3 is held back d rx_clk
  // cycles, one more in each trial. The window must be sent with the map and step of symbol 1 or dropped with
  // kind 11, and the sweep must see both.
  task automatic queues_expiry_race();
    int a = 0;
    int b = 1;
    int first = 7;
    int trials = 5;
    int lead = 778;

    // Put d = 8 on the cycle after the start of symbol 3 reaches the scheduler. One rx_clk cycle moves the race by
    // two or three core_clk cycles, so the phase decides which cycles the sweep meets.
    int phase = 149;
    int expired = 0;
    int sent = 0;
    void'($value$plusargs("expiry_first=%d", first));
    void'($value$plusargs("expiry_trials=%d", trials));
    $display("PROGRESS: expiry race, carrier %0d behind %0d windows of carrier %0d, start of symbol 3 held back %0d to %0d rx_clk cycles",
             a, 2 * lanes, b, first, first + trials - 1);
    for (int t = 0; t < trials; t++) begin
      config_t cfg;
      int d = first + t;
      longint t0;
      window_record w;
      int errors;
      string seen;

      // Interleave carrier 0 up to its beat lead, where carrier 1's windows are released. Carrier 0's window
      // (offset +511) ends at sample 2,702, 1,375 - lead beats later.
      start_race_trial(b, phase, 1024 + lead, t0);
      default_config(cfg);
      cfg.offsets[0] = 511;
      cfg.steps[0] = 21849;
      amplitude[a] = -1;
      put_packet(a, 1, 1, 1, cfg, real'(t0 - 40));
      cursor[a] = real'(t0) + 0.5;
      spacing[a] = real'(1024 + lead) / real'(lead);
      put_symbol_beats(a, 1, lead);

      // Stream carrier 0 alone through symbol 2
      cursor[a] = real'(t0 + 1024 + lead);
      spacing[a] = 1.0;
      put_samples(a, 1096 - lead);
      put_symbol_beats(a, 2, 600);

      // Change map and step, hold back symbol 3
      for (int r = 0; r < RBS; r++)
        cfg.map[r] = (r < 40) ? 0 : 1;
      cfg.steps[0] = 9310;
      cfg.steps[1] = 777;
      put_packet(a, 0, 1, 1, cfg, cursor[a]);
      put_samples(a, 496);
      cursor[a] += real'(d);
      put_symbol_beats(a, 3, 4);
      finish_race_trial(a, 1 << FATE_EXPIRED, w, errors);
      if (w == null)
        return;

      seen = (w.dut_fate == FATE_NONE) ? "nothing" : model.fate_name(w.dut_fate);
      $display("PROGRESS: expiry race d = %0d: %s seen %s, %0d of %0d bin beats", d, w.name(), seen, w.beats_seen,
               w.beats.size());
      expired += (w.dut_fate == FATE_EXPIRED);
      sent += (w.dut_fate == FATE_SENT);
      if (w.dut_fate == FATE_SENT && errors > 0)
        fail($sformatf("expiry race d = %0d: %s sent with %0d errors in its bins, so not with the map and step of its own symbol",
                       d, w.name(), errors));
    end
    finish_race();
    if (expired == 0 || sent == 0)
      fail($sformatf("bench: the expiry race expired %0d and sent %0d windows, so d = %0d to %0d misses the boundary; centre it with +expiry_first",
                     expired, sent, first, first + trials - 1));
  endtask

  // Carriers 4 x lanes - 2 and 0 reach symbol n + 2 while bin_ready is low and their symbols n and n + 1 still wait
  // in the release queue, behind one symbol of every other carrier and two of the last. Each group has its own
  // offset, so every window takes a queue entry of its own. Symbol n (+192 to +384) is released after n + 1 starts
  // and must be dropped with kind 11 under its own symbol number. Symbol n + 1 (-512 to -320) is released before
  // n + 2 starts and must be sent whole once bin_ready rises. Carrier 0's symbol n has groups 0 and 1 only and
  // arms n + 2 after the other's reports have left, so its group 1 is the last expired drop to report. The other
  // carriers restart as bin_ready rises, the two restart once their windows have left, and the windows of every
  // restart start reach back before it (kind 10).
  task automatic queues_backlog_across_arming();
    int keys[2];
    int fillers[$];
    int last;
    int first_symbol[8] = '{1, 4, 7, 10, 2, 5, 8, 11};
    int first_window;
    int log_first;
    int drops_before;
    int beats;
    int tail;
    real base;
    longint give_up;
    config_t cfg;
    keys[0] = 4 * lanes - 2;
    keys[1] = 0;
    for (int c = 1; c < 4 * lanes; c++)
      if (c != keys[0])
        fillers.push_back(c);
    last = fillers[fillers.size() - 1];
    $display("PROGRESS: queues, carriers %0d and %0d reach symbol n + 2 with n and n + 1 waiting behind %0d windows of the other carriers",
             keys[0], keys[1], 4 * fillers.size() + 4);

    // Start from a core reset, so that the case meets the queue in one state whatever ran before
    pulse_reset(1, 0, minimum_reset_ns);
    check_ready_after_reset("core");

    // Number each carrier's symbols apart from the others', so that a report can match only its own window
    for (int c = 0; c < 4 * lanes; c++) begin
      next_symbol[c] = first_symbol[c];
      amplitude[c] = (c % 2 == 0) ? -1 : 4000;
    end

    // Configure four groups, each at its own offset. The last filler's first symbol and the keys' symbol n lie
    // late enough that none of their windows passes its deadline.
    default_config(cfg);
    for (int c = 0; c < 4 * lanes; c++) begin
      for (int g = 0; g < 4; g++) begin
        cfg.offsets[g] = (c == last) ? 319 + 64 * g : (c == keys[0] || c == keys[1]) ? 192 + 64 * g : -512 + 64 * g;
        cfg.steps[g] = rng.range(0, 65535);
      end
      if (c == 0)
        contiguous_map(cfg, 0, 53, 106, 106);
      else
        contiguous_map(cfg, 0, 26, 53, 80);
      start_phase(c, 1.0, 0.0);
      put_packet(c, 1, 1, 1, cfg, cursor[c]);
    end
    commit();
    wait_driver();
    wait_acks(drops_before);

    first_window = model.book.list.size();
    log_first = report_log.size();
    ready_low = 1;

    // Stream the fillers up to their last release, with their windows starting at sample 0
    base = real'(rx_cycle) + 8.0;
    beats = release_beat(fillers[0], 184, next_symbol[fillers[0]], -320) + 1;
    foreach (fillers[i]) begin
      int f = fillers[i];
      cursor[f] = base + i;
      spacing[f] = fillers.size();
      if (f == last)
        continue;
      put_samples(f, 184);
      put_symbol_beats(f, next_symbol[f], beats - 184);
      next_symbol[f]++;
    end

    // Give the last filler a second symbol at -512 to -320, which it shares with the keys' first once the others end
    tail = release_beat(last, 1096, next_symbol[last] + 1, -320) + 1 - beats;
    put_symbol_beats(last, next_symbol[last], 1096);
    for (int g = 0; g < 4; g++)
      cfg.offsets[g] = -512 + 64 * g;
    put_packet(last, 1, 0, 0, cfg, cursor[last] - 0.5);
    put_symbol_beats(last, next_symbol[last] + 1, beats - 1096);
    spacing[last] = 3.0;
    put_samples(last, tail);
    next_symbol[last] += 2;

    // Stream the keys through symbol n + 1
    base += fillers.size() * beats;
    contiguous_map(cfg, 0, 26, 53, 80);
    foreach (keys[i]) begin
      int k = keys[i];
      cursor[k] = base + 1.0 + i;
      spacing[k] = 3.0;
      put_symbol_beats(k, next_symbol[k], tail);
      spacing[k] = 2.0;
      put_samples(k, 1096 - tail);
      put_packet(k, 1, k == 0, 0, cfg, cursor[k] - 0.5);
      put_symbol_beats(k, next_symbol[k] + 1, 1096);
    end
    commit();
    wait_driver();

    // Start symbol n + 2 of carrier 0 only once the other key's expired drops have left the scheduler
    foreach (keys[i]) begin
      stage.push_back(sample_beat(keys[i], 1, next_symbol[keys[i]] + 2, real'(rx_cycle)));
      next_symbol[keys[i]] += 3;
      commit();
      wait_driver();
      wait_core(100);
    end

    // Restart the fillers as bin_ready rises, while the lanes still hold their first windows
    ready_low = 0;
    $display("PROGRESS: bin_ready high again at core cycle %0d, after symbol n + 2 of carriers %0d and %0d armed",
             core_cycle, keys[0], keys[1]);
    foreach (fillers[i]) begin
      stage.push_back(sample_beat(fillers[i], 1, next_symbol[fillers[i]], real'(rx_cycle) + 2.0 + i));
      next_symbol[fillers[i]]++;
    end
    commit();
    give_up = core_cycle + 30000;
    while (model.busy() && core_cycle < give_up)
      wait_core(64);
    if (model.busy())
      fail("bench: windows of symbol n + 1 still in flight 30,000 cycles after bin_ready rose");

    // Restart the keys, whose starts of symbol must be taken once their drops are reported
    foreach (keys[i]) begin
      stage.push_back(sample_beat(keys[i], 1, next_symbol[keys[i]], real'(rx_cycle) + 2.0 + i));
      next_symbol[keys[i]]++;
    end
    commit();
    give_up = core_cycle + 2000;
    while ((drive_queue.size() > 0 || drive_holding) && core_cycle < give_up)
      wait_core(16);
    if (drive_queue.size() > 0 || drive_holding) begin
      fail($sformatf("start of symbol of carrier %0d not taken within 2,000 cycles", drive_current.user[2:0]));
      return;
    end
    drain(20000);
    check_drops_once("backlog across arming", keys[1], first_window, log_first, drops_before);

    // Check that each key's symbol n expired and its symbol n + 1 was sent whole
    for (int i = first_window; i < model.book.list.size(); i++) begin
      window_record w = model.book.list[i];
      string seen = (w.dut_fate == FATE_NONE) ? "nothing" : model.fate_name(w.dut_fate);
      foreach (keys[j]) begin
        if (w.carrier != keys[j])
          continue;
        if (w.symbol == first_symbol[keys[j]] && w.dut_fate != FATE_EXPIRED)
          fail($sformatf("backlog across arming: %s seen %s, expected dropped 11 (expired)", w.name(), seen));
        if (w.symbol == first_symbol[keys[j]] + 1 && (w.dut_fate != FATE_SENT || w.beats_seen != w.beats.size()))
          fail($sformatf("backlog across arming: %s seen %s with %0d of %0d bin beats, expected sent whole", w.name(),
                         seen, w.beats_seen, w.beats.size()));
      end
    end
  endtask

  // Read the drops field from the acknowledge of one header-only packet
  task automatic read_drops(int carrier, output int drops);
    config_t cfg;
    int acks_before = model.count_acks;
    longint give_up = core_cycle + 20000;
    default_config(cfg);
    start_phase(carrier, 1.0, 0.0);
    put_packet(carrier, 0, 0, 0, cfg, cursor[carrier]);
    commit();
    wait_driver();
    while (model.count_acks == acks_before && core_cycle < give_up)
      wait_core(16);
    if (model.count_acks == acks_before)
      fail("bench: no acknowledge came back to read the drops field");
    drops = model.last_ack_drops;
  endtask

  // Check the windows armed from first_window on, once they have drained: each is sent whole or has exactly one drop
  // report, no report names another window, and the drops field of a later acknowledge has grown by the windows
  // dropped. The cases keep the drop share open, so no report may be lost.
  task automatic check_drops_once(string label, int carrier, int first_window, int log_first, int drops_before);
    int drops_after;
    int counted;
    int sent = 0;
    int dropped = 0;
    bit named[$];
    read_drops(carrier, drops_after);
    model.resolve(core_cycle, 0);
    for (int r = log_first; r < report_log.size(); r++)
      named.push_back(0);
    for (int i = first_window; i < model.book.list.size(); i++) begin
      window_record w = model.book.list[i];
      string seen = (w.dut_fate == FATE_NONE) ? "nothing" : model.fate_name(w.dut_fate);
      string kinds = "";
      int reports = 0;
      for (int r = log_first; r < report_log.size(); r++)
        if (report_log[r].kind >= 8 && report_log[r].carrier == w.carrier && report_log[r].symbol == w.symbol
            && report_log[r].group == w.group) begin
          reports++;
          named[r - log_first] = 1;
          kinds = {kinds, $sformatf(" %0d", report_log[r].kind)};
        end
      $display("PROGRESS: %s: %s seen %s, %0d bin beats, %0d drop reports", label, w.name(), seen, w.beats_seen,
               reports);
      if (w.dut_fate == FATE_SENT && w.beats_seen == w.beats.size()) begin
        sent++;
        if (reports != 0)
          fail($sformatf("%s: %s sent whole and also reported dropped (kind%s)", label, w.name(), kinds));
      end else begin
        dropped++;
        if (reports == 0)
          fail($sformatf("%s: %s not sent whole (seen %s) and never reported dropped", label, w.name(), seen));
        else if (reports > 1)
          fail($sformatf("%s: %s reported dropped %0d times (kinds%s), not once", label, w.name(), reports, kinds));
      end
    end
    for (int r = log_first; r < report_log.size(); r++)
      if (report_log[r].kind >= 8 && !named[r - log_first])
        fail($sformatf("%s: drop report kind %0d for c%0d s%0d g%0d, which names no window of the case", label,
                       report_log[r].kind, report_log[r].carrier, report_log[r].symbol, report_log[r].group));
    counted = (drops_after - drops_before) & 16'hFFFF;
    $display("PROGRESS: %s: %0d windows, %0d sent whole, %0d dropped, drops field %0d -> %0d", label,
             model.book.list.size() - first_window, sent, dropped, drops_before, drops_after);
    if (counted != dropped)
      fail($sformatf("%s: drops field grew by %0d (%0d -> %0d), but %0d windows were dropped", label, counted,
                     drops_before, drops_after, dropped));
  endtask

  // Wait until every acknowledge has left, and return the drops field of the last one
  task automatic wait_acks(output int drops);
    longint give_up = core_cycle + 20000;
    while (model.acks.size() > 0 && core_cycle < give_up)
      wait_core(16);
    if (model.acks.size() > 0)
      fail("bench: acknowledges still due before a case");
    drops = model.last_ack_drops;
  endtask

  function automatic int prefix_of(int symbol);
    return (symbol == 0) ? 176 : 144;
  endfunction

  // Index, counted from carrier c's present sample count, of the beat that releases a window of the start of
  // symbol placed sos beats ahead
  function automatic int release_beat(int c, int sos, int symbol, int offset);
    longint s0 = model.counter[c] + 2 * sos + prefix_of(symbol) + offset;
    longint last = (((s0 + POINTS - 1) >>> 6) <<< 6) + 63;
    return int'((last - model.counter[c]) / 2);
  endfunction

  // Egress stall at full load up to the bound of open packets. Every stream starts with windows that reach back
  // before it, so that the first start of symbol drops them all at once and their reports take the drop share
  // ahead of the acknowledges, which gives the largest count of waiting reports.
  task automatic test_ack_stall();
    config_t cfg;
    int symbols = (lanes == 1) ? 3 : 2;
    int served = 4 * lanes;
    int bound = 12 * served;
    int share = 3 * served;
    longint stall_cycles;
    longint give_up;
    int acks_before;
    int reports_before;
    int drops;
    int due;
    int accounted;
    void'($value$plusargs("symbols=%d", symbols));
    $display("PROGRESS: acknowledge stall, carriers 0 to %0d in real time with four groups, %0d packets per carrier, bin_ready low for %0d symbols",
             served - 1, bound / served, symbols);
    refusals_checked = 1;
    for (int c = 0; c < served; c++) begin
      amplitude[c] = (c % 2 == 0) ? -1 : 2000;
      start_phase(c, 1.0 / 16.0, 4.0 * c);
      random_config(cfg, 4'b1111, 0);
      for (int g = 0; g < 4; g++)
        cfg.offsets[g] = -512;
      put_packet(c, 1, 1, 1, cfg, cursor[c] - 1.0);
      put_samples(c, 30);
      for (int k = 0; k < symbols; k++) begin
        int symbol = next_symbol[c];
        int packets = 12 * (k + 1) / symbols - 12 * k / symbols;
        put_symbol_beats(c, symbol, 150);
        for (int i = 0; i < packets; i++) begin
          random_config(cfg, 4'b1111, 0);
          for (int g = 0; g < 4; g++)
            cfg.offsets[g] = -rng.range(0, 512);
          put_packet(c, 1, 1, 1, cfg, cursor[c] - 0.5);
        end
        put_samples(c, symbol_beats(symbol) - 150);
        next_symbol[c] = (symbol + 1) % 14;
      end
      put_samples(c, 40);
    end
    commit();

    // Stall once the first packets are answered, before the first start of symbol
    give_up = core_cycle + 5000;
    while (model.count_acks < served && core_cycle < give_up)
      wait_core(1);
    if (model.count_acks < served || model.count_windows > 0)
      fail("bench: the first acknowledges did not leave before the first start of symbol");
    stall_cycles = core_cycle;
    ready_low = 1;
    while (drive_queue.size() > 0 || drive_holding) begin
      longint accepted_before = accepted_beats;
      wait_core(2000);
      if (accepted_beats == accepted_before) begin
        fail("no beat accepted for 2,000 cycles of the stall");
        finish_run();
      end
      if ((core_cycle - stall_cycles) % 50000 < 2000)
        $display("PROGRESS: stall: %0d beats accepted, %0d acknowledges due, %0d refused",
                 accepted_beats, model.acks.size(), refused_beats);
    end
    wait_core(200);
    stall_cycles = core_cycle - stall_cycles;
    $display("PROGRESS: bin_ready high again after %0d cycles, %0d acknowledges due (bound %0d), %0d beats refused",
             stall_cycles, model.acks.size(), bound, refused_beats);
    if (model.acks.size() != bound)
      fail($sformatf("bench: %0d acknowledges due at the end of the stall, not the bound of %0d", model.acks.size(),
                     bound));

    // The queue leaves in the order of its causes, so a full drop share comes out first. Reports that already
    // left the count for the output registers come on top of the share.
    acks_before = model.count_acks;
    reports_before = model.drop_reports;
    ready_low = 0;
    give_up = core_cycle + 5000;
    while (model.count_acks == acks_before && core_cycle < give_up)
      wait_core(1);
    $display("PROGRESS: %0d drop reports ahead of the first acknowledge, drop share %0d", model.drop_reports - reports_before,
             share);
    if (model.drop_reports - reports_before < share)
      fail($sformatf("bench: %0d drop reports waited ahead of the acknowledges, fewer than the drop share of %0d",
                     model.drop_reports - reports_before, share));

    progress_wait("after the stall", 20000);
    drain(60000);
    model.resolve(core_cycle, 0);
    if (model.acks.size() != 0)
      fail($sformatf("%0d acknowledges not delivered after the stall", model.acks.size()));

    // Every window due is either sent or counted as dropped
    read_drops(0, drops);
    model.resolve(core_cycle, 1);
    due = model.count_windows;
    accounted = model.count_sent + drops;
    $display("PROGRESS: %0d windows due, %0d sent, %0d counted as dropped (%0d reported, %0d without a report), %0d beats refused",
             due, model.count_sent, drops, model.drop_reports, model.lost_reports, refused_beats);
    if (accounted != due)
      fail($sformatf("%0d windows sent and %0d counted as dropped, %0d due", model.count_sent, drops, due));
    if (model.lost_reports != model.unreported_drops)
      fail($sformatf("the drops field counts %0d drops without a report, %0d windows ended with nothing seen",
                     model.lost_reports, model.unreported_drops));
  endtask

  // Two lanes starting windows one cycle apart on one bank. Each symbol releases its four windows in one cycle
  // while both lanes are idle, so the lanes take a pair in consecutive cycles and the next pair 16 cycles before
  // the first ends. The first words of a pair lie in one word or in one bank two or four words apart, which the
  // one-cycle issue keeps apart, or in the other bank, where the earlier window's second read meets the later
  // window's first. The start moves through all eight positions in a word. No window may be missed, every bin
  // must match the model, and each lane's final beats must stay 2,048 cycles apart. A final beat may wait at
  // the egress behind a beat of the other lane or an acknowledge, so two cycles either way are allowed.
  task automatic test_collision();
    config_t cfg;
    int c = 1;
    int symbols = 8;

    // Distance within the first pair, start of the second pair and distance within it, in samples
    int pairs[8][3] = '{'{16, 1, 16}, '{0, 3, 16}, '{32, 2, 0}, '{8, 5, 24}, '{16, 7, 32}, '{0, 4, 0},
                        '{24, 6, 8}, '{16, 9, 16}};
    longint start = 300;
    longint times[$];
    int dropped;
    $display("PROGRESS: collision, carrier %0d, four windows released together in every symbol", c);
    if (lanes != 2) begin
      fail("bench: the collision run needs two lanes");
      return;
    end
    default_config(cfg);
    contiguous_map(cfg, 0, 26, 53, 80);
    amplitude[c] = -1;
    start_phase(c, 0.7, 0.0);
    put_samples(c, start / 2);
    for (int k = 0; k < symbols; k++) begin
      int prefix = (next_symbol[c] == 0) ? 176 : 144;

      // End the first window at sample k of a segment, so that all four end in that segment and release together
      int base = int'((64 * 1024 + k - (start + prefix + POINTS - 1)) % 64);
      cfg.offsets[0] = base;
      cfg.offsets[1] = base + pairs[k][0];
      cfg.offsets[2] = base + pairs[k][1];
      cfg.offsets[3] = base + pairs[k][1] + pairs[k][2];
      for (int g = 0; g < 4; g++)
        cfg.steps[g] = rng.range(0, 65535);
      $display("PROGRESS: symbol %0d: windows start at %0d, %0d, %0d and %0d, words %0d, %0d, %0d and %0d", k,
               start + prefix + cfg.offsets[0], start + prefix + cfg.offsets[1], start + prefix + cfg.offsets[2],
               start + prefix + cfg.offsets[3], (start + prefix + cfg.offsets[0]) / 8,
               (start + prefix + cfg.offsets[1]) / 8, (start + prefix + cfg.offsets[2]) / 8,
               (start + prefix + cfg.offsets[3]) / 8);
      put_packet(c, 1, k == 0, 1, cfg, cursor[c] - 1.0);
      start += 2 * symbol_beats(next_symbol[c]);
      put_symbol(c);
    end
    put_samples(c, 80);
    commit();
    progress_wait("collision", 10000);
    drain(30000);
    model.resolve(core_cycle, 1);

    // Every window sent, and each lane's windows back to back
    dropped = model.count_dropped[8] + model.count_dropped[9] + model.count_dropped[10] + model.count_dropped[11]
              + model.count_dropped[12];
    $display("PROGRESS: %0d windows armed, %0d sent, %0d dropped, %0d missing", model.count_windows, model.count_sent,
             dropped, model.count_missing);
    if (model.count_windows != 4 * symbols || model.count_sent != 4 * symbols)
      fail($sformatf("%0d of %0d windows sent", model.count_sent, 4 * symbols));
    times = model.final_times;
    times.sort();
    for (int k = 0; k + 3 < times.size(); k += 4) begin
      $display("PROGRESS: symbol %0d: final beats %0d cycles apart between the lanes, %0d and %0d apart on each lane",
               k / 4, times[k + 1] - times[k], times[k + 2] - times[k], times[k + 3] - times[k + 1]);
      if (times[k + 2] - times[k] < POINTS - 2 || times[k + 2] - times[k] > POINTS + 2
          || times[k + 3] - times[k + 1] < POINTS - 2 || times[k + 3] - times[k + 1] > POINTS + 2)
        fail($sformatf("symbol %0d: final beats %0d and %0d cycles apart on the lanes, not 2,048", k / 4,
                       times[k + 2] - times[k], times[k + 3] - times[k + 1]));
    end

    // Start group 3 in an odd and then in an even word
    test_idle_starts(5, 511);
    test_idle_starts(6, 503);
  endtask

  // Count the core_clk edges up to the time ps
  function automatic longint core_edges_to(longint ps);
    longint half = core_period_ps / 2;
    if (ps < half)
      return 0;
    return (ps - half) / core_period_ps + 1;
  endfunction

  // Cycle in which the writer sees a beat transferred at the rx_clk edge at ps. The FIFO takes the beat one
  // rx_clk cycle later, and in simulation the crossing then takes a fixed number of core_clk edges, which
  // drops out of every difference. An rx_clk edge that meets a core_clk edge leaves the count open.
  function automatic longint writer_cycle(longint ps, output bit open);
    longint written = ps + rx_period_ps;
    open = written >= core_period_ps / 2 && (written - core_period_ps / 2) % core_period_ps == 0;
    return core_edges_to(written);
  endfunction

  function automatic longint planned_cycle(longint due, output bit open);
    return writer_cycle(rx_edge_now_ps + (due + 1 - rx_cycle) * rx_period_ps, open);
  endfunction

  // A lane that starts a window from idle while the other lane streams one of the same carrier. One release
  // sends groups 0 and 1 to the idle lanes in consecutive cycles, so their final beats leave one cycle apart
  // unless a lane stalls. Group 2 follows group 0 on its lane, and group 3 reaches the other lane from idle
  // while group 1 drains there. Group 3 starts at sample 7 of a word, so its second word is due in the cycle
  // after its first sample. The streaming lane reads one word in eight cycles from the two banks in turn, and
  // the 16 trials release group 3 in each of the 16 phases of those reads. A read of one of a window's first
  // two words wins over a streaming read, so the drain never stalls and the spacing holds in every trial.
  // A release follows the write of a segment's last word, always an odd word, and a streaming read of that
  // bank delays the write by a cycle, so one release phase can be out of reach. The sweep is therefore run
  // with group 3 in an odd and in an even word (late_offset 511 and 503), which puts its second word in
  // either bank, and every alignment of the two lanes' reads is reached by one of the two sweeps.
  task automatic test_idle_starts(int c, int late_offset);
    config_t cfg;
    int trials = 16;
    int lead = 200;
    int sos_beat[$];
    int sos_symbol[$];
    int pair_beat[$];
    int late_beat[$];
    int beats;
    int windows_before = model.count_windows;
    int sent_before = model.count_sent;
    int final_first = final_log.size();
    longint due;
    longint pair_cycle = 0;
    longint late_cycle = 0;
    int next_pair = 0;
    int next_late = 0;
    int next_sos = 0;
    bit [15:0] phases = '0;
    bit open;

    $display("PROGRESS: idle starts, carrier %0d, group 3 at offset %0d, %0d trials", c, late_offset, trials);
    if (model.counter[c] != 0) begin
      fail($sformatf("bench: carrier %0d at sample %0d before the idle starts, not 0", c, model.counter[c]));
      return;
    end

    // Give group 3 every RB kept in the first or last 16 output positions, so that no other beat leaves next
    // to the final beats of groups 0 and 1
    default_config(cfg);
    for (int r = 0; r < RBS; r++)
      cfg.map[r] = (r < 35) ? 0 : (r < 70) ? 1 : 2;
    for (int i = 0; i < 32; i++) begin
      int k = numeric::signed_index(numeric::bitrev11((i < 16) ? i : POINTS - 32 + i));
      if (k >= -636 && k <= 635)
        cfg.map[(k + 636) / 12] = 3;
    end
    cfg.offsets = '{-512, -512, 0, late_offset};
    for (int g = 0; g < 4; g++)
      cfg.steps[g] = rng.range(0, 65535);

    // Find each trial's start of symbol and the beats that complete the segments releasing groups 0 and 1
    // together and group 3
    beats = lead;
    for (int k = 0; k < trials; k++) begin
      int prefix = (next_symbol[c] == 0) ? 176 : 144;
      int first = 2 * beats + prefix;
      sos_beat.push_back(beats);
      sos_symbol.push_back(next_symbol[c]);
      pair_beat.push_back(32 * ((first + cfg.offsets[0] + POINTS - 1) / 64) + 31);
      late_beat.push_back(32 * ((first + cfg.offsets[3] + POINTS - 1) / 64) + 31);
      beats += symbol_beats(next_symbol[c]);
      next_symbol[c] = (next_symbol[c] + 1) % 14;
    end
    beats = late_beat[trials - 1] + 40;

    // Stream one beat a cycle and hold back two releases. A window's input takes 2,048 cycles from at most 4
    // after its issue, so group 3 waits 2,080 cycles for group 1's input to end and then for a phase not yet
    // taken, and the next pair waits until groups 2 and 3 have ended theirs.
    amplitude[c] = -1;
    due = rx_cycle + 40;
    put_packet(c, 1, 1, 1, cfg, real'(due));
    due += 24;
    for (int n = 0; n < beats; n++) begin
      bit first = next_sos < trials && n == sos_beat[next_sos];
      if (next_pair < trials && n == pair_beat[next_pair]) begin
        while (1) begin
          longint at = planned_cycle(due, open);
          if (!open && (next_pair == 0 || (at - late_cycle >= 2090 && at - pair_cycle >= 4120)))
            break;
          due++;
        end
        pair_cycle = planned_cycle(due, open);
        next_pair++;
      end
      if (next_late < trials && n == late_beat[next_late]) begin
        while (1) begin
          longint at = planned_cycle(due, open);
          if (!open && at - pair_cycle >= 2080 && !phases[(at - pair_cycle) % 16])
            break;
          due++;
        end
        late_cycle = planned_cycle(due, open);
        phases[(late_cycle - pair_cycle) % 16] = 1;
        next_late++;
      end
      stage.push_back(sample_beat(c, first, first ? sos_symbol[next_sos] : rng.range(0, 15), real'(due)));
      if (first)
        next_sos++;
      due++;
    end
    phases = '0;
    timed_carrier = c;
    timed_accepts.delete();
    commit();
    progress_wait("idle starts", 20000);
    drain(30000);
    model.resolve(core_cycle, 1);
    timed_carrier = -1;

    // Every window sent
    $display("PROGRESS: idle starts: %0d windows armed, %0d sent", model.count_windows - windows_before,
             model.count_sent - sent_before);
    if (model.count_windows - windows_before != 4 * trials || model.count_sent - sent_before != 4 * trials)
      fail($sformatf("carrier %0d idle starts: %0d of %0d windows sent", c, model.count_sent - sent_before, 4 * trials));
    if (timed_accepts.size() != beats) begin
      fail($sformatf("bench: %0d beats of carrier %0d accepted, not %0d", timed_accepts.size(), c, beats));
      return;
    end

    // Final beats of groups 0 and 1 one cycle apart, each alone at the egress
    for (int k = 0; k < trials; k++) begin
      longint finals[2] = '{-1, -1};
      longint previous[2] = '{0, 0};
      longint pair_at = writer_cycle(timed_accepts[pair_beat[k]], open);
      longint late_at = writer_cycle(timed_accepts[late_beat[k]], open);
      int phase = int'((late_at - pair_at) % 16);
      phases[phase] = 1;
      for (int g = 0; g < 2; g++)
        for (int i = final_first; i < final_log.size() && finals[g] < 0; i++)
          if (final_log[i].carrier == c && final_log[i].symbol == sos_symbol[k] && final_log[i].group == g) begin
            finals[g] = final_log[i].cycle;
            previous[g] = final_log[i].previous;
            final_first = (g == 1) ? i + 1 : final_first;
          end
      $display("PROGRESS: carrier %0d idle start %0d: group 3 released %0d cycles after groups 0 and 1 (phase %0d), their final beats %0d cycles apart",
               c, k, late_at - pair_at, phase, finals[1] - finals[0]);
      if (finals[0] < 0 || finals[1] < 0)
        fail($sformatf("carrier %0d idle start %0d: no final beat of group %0d", c, k, (finals[0] < 0) ? 0 : 1));
      else if (finals[0] - previous[0] < 2 || previous[1] != finals[0])
        fail($sformatf("bench: carrier %0d idle start %0d: final beats of groups 0 and 1 not alone at the egress", c, k));
      else if (finals[1] - finals[0] != 1)
        fail($sformatf("carrier %0d idle start %0d: final beats of groups 0 and 1 %0d cycles apart, not 1, after the idle lane started group 3",
                       c, k, finals[1] - finals[0]));
    end
    if (phases != '1)
      fail($sformatf("bench: carrier %0d idle starts missed phases %b of the streaming lane's reads", c, ~phases));
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "backlog": test_backlog();
      "reset_core": test_reset_core();
      "reset_rx": test_reset_rx();
      "backpressure": test_backpressure();
      "offsets": test_offsets();
      "bist": test_bist();
      "config": test_config();
      "restart": test_restart();
      "queues": test_queues();
      "ack_stall": test_ack_stall();
      "collision": test_collision();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int failures;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    rng = new(seed);
    ready_rng = new(seed + 1000);
    void'($value$plusargs("lanes=%d", lanes));
    model = new(lanes);
    void'($value$plusargs("port_close_edges=%d", port_close_edges));
    void'($value$plusargs("core_entry_edges=%d", core_entry_edges));
    for (int c = 0; c < 8; c++) begin
      amplitude[c] = -1;
      next_symbol[c] = 0;
      spacing[c] = 1.0;
      cursor[c] = 0.0;
    end
    numeric::build_tables();
    failures = numeric::self_test(rng, 32767, 24) + numeric::self_test(rng, 900, 8);
    if (failures != 0)
      fail("the transform model disagrees with the DFT");
    $display("PROGRESS: test %s, seed %0d, core_clk %0d ps, rx_clk %0d ps, %0d lanes", test_name, seed,
             core_period_ps, rx_period_ps, lanes);
    initial_reset();
    run_test(test_name);
    finish_run();
  end

endmodule
