// History writer backlog under bank contention
`timescale 1ns/1ps

module ulrx_backlog_tb;

    localparam real CORE_HALF = 0.3545;
    localparam real RX_HALF   = 1.01725;
    localparam int  LANES     = `ULRX_LANES;
    localparam int  CARRIERS  = 4 * LANES;
    localparam int  OPEN_PACKETS = 12 * CARRIERS;

    // Carrier whose banks the writer and the lanes share
    localparam int  TARGET = 0;

    // Symbols of each phase
    localparam int  FULL_RATE_SYMBOLS = 32;
    localparam int  DENSE_SYMBOLS     = 4;
    localparam int  BOUND_SYMBOLS     = 3;
    localparam int  ROUND_SYMBOLS     = 2;

    logic         rx_clk = 1'b0;
    logic         core_clk = 1'b0;
    logic         rx_rst_n = 1'b0;
    logic         core_rst_n = 1'b0;

    logic         s_axis_tvalid = 1'b0;
    logic         s_axis_tready;
    logic [63:0]  s_axis_tdata = '0;
    logic [8:0]   s_axis_tuser = '0;
    logic         s_axis_tlast = 1'b0;

    logic         bin_valid;
    logic         bin_ready = 1'b1;
    logic [127:0] bin_data;
    logic [34:0]  bin_tag;

    logic         test_bist_done;
    logic         test_bist_fail;
    logic [4:0]   test_bist_fail_id;
    logic [31:0]  test_scan_out;

    ulrx dut (
        .rx_clk            (rx_clk),
        .rx_rst_n          (rx_rst_n),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tready     (s_axis_tready),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tuser      (s_axis_tuser),
        .s_axis_tlast      (s_axis_tlast),
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .bin_valid         (bin_valid),
        .bin_ready         (bin_ready),
        .bin_data          (bin_data),
        .bin_tag           (bin_tag),
        .test_mode         (1'b0),
        .test_scan_en      (1'b0),
        .test_scan_in      (32'd0),
        .test_scan_out     (test_scan_out),
        .test_bist_start   (1'b0),
        .test_bist_done    (test_bist_done),
        .test_bist_fail    (test_bist_fail),
        .test_bist_fail_id (test_bist_fail_id)
    );

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(RX_HALF) rx_clk = ~rx_clk;

    int errors = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20)
            $display("backlog: ERROR: %s", message);
    endfunction

    // Ingress beats, sent back to back at the rx_clk rate
    typedef struct packed {
        logic        last;
        logic [8:0]  user;
        logic [63:0] data;
    } beat_t;

    beat_t queue[$];
    longint ready_low_cycles = 0;
    bit streaming = 1'b0;

    always @(posedge rx_clk) begin
        if (s_axis_tvalid && s_axis_tready === 1'b1)
            void'(queue.pop_front());
        if (streaming && s_axis_tready !== 1'b1)
            ready_low_cycles++;
        #(0.1);
        s_axis_tvalid <= queue.size() > 0;
        if (queue.size() > 0) begin
            s_axis_tdata <= queue[0].data;
            s_axis_tuser <= queue[0].user;
            s_axis_tlast <= queue[0].last;
        end
    end

    int unsigned random_state = 32'h1234_5678;

    function automatic logic [15:0] random_component();
        random_state = random_state * 1664525 + 1013904223;
        return random_state[31:16];
    endfunction

    function automatic beat_t sample_beat(int carrier, bit first, int symbol);
        beat_t beat;
        beat.last = 1'b0;
        beat.user = {1'b0, 4'(symbol), first, 3'(carrier)};
        beat.data = {random_component(), random_component(), random_component(), random_component()};
        return beat;
    endfunction

    function automatic beat_t config_beat(int carrier, bit first, bit last, logic [63:0] data);
        beat_t beat;
        beat.last = last;
        beat.user = {1'b1, 4'd0, first, 3'(carrier)};
        beat.data = data;
        return beat;
    endfunction

    // Configuration packets; every one must come back as an accepted acknowledge
    int packets_sent = 0;
    int sequence_number = 0;

    function automatic void put_header_packet(int carrier);
        queue.push_back(config_beat(carrier, 1'b1, 1'b1, 64'(sequence_number % 256)));
        sequence_number++;
        packets_sent++;
    endfunction

    // Four groups of RBs, each group's offset given; all steps 0
    function automatic void put_full_packet(int carrier, int offsets[4]);
        logic [255:0] map = '0;
        logic [63:0] offset_word;
        for (int rb = 0; rb < 106; rb++)
            map[2*rb +: 2] = 2'(rb * 4 / 106);
        for (int g = 0; g < 4; g++)
            offset_word[16*g +: 16] = 16'(offsets[g]);
        queue.push_back(config_beat(carrier, 1'b1, 1'b0, 64'(sequence_number % 256) | (64'd7 << 8)));
        queue.push_back(config_beat(carrier, 1'b0, 1'b0, offset_word));
        for (int part = 0; part < 4; part++)
            queue.push_back(config_beat(carrier, 1'b0, 1'b0, map[64*part +: 64]));
        queue.push_back(config_beat(carrier, 1'b0, 1'b1, 64'd0));
        sequence_number++;
        packets_sent++;
    endfunction

    // One symbol of the target carrier, with a header-only packet of another carrier after every
    // packet_every sample beats when packet_every is not zero
    int symbol_number = 0;

    function automatic void put_symbol(int packet_every);
        int beats = (symbol_number == 0) ? 1112 : 1096;
        int other = 1;
        for (int index = 0; index < beats; index++) begin
            queue.push_back(sample_beat(TARGET, index == 0, symbol_number));
            if (packet_every != 0 && index % packet_every == packet_every - 1) begin
                put_header_packet(other);
                other = (other % (CARRIERS - 1)) + 1;
            end
        end
        symbol_number = (symbol_number + 1) % 14;
    endfunction

    // One symbol of every served carrier, one beat of each in turn, so that their words complete
    // on consecutive beats
    function automatic void put_round_symbol();
        int beats = (symbol_number == 0) ? 1112 : 1096;
        for (int index = 0; index < beats; index++)
            for (int carrier = 0; carrier < CARRIERS; carrier++)
                queue.push_back(sample_beat(carrier, index == 0, symbol_number));
        symbol_number = (symbol_number + 1) % 14;
    endfunction

    // Measure at the writer, the FIFO and the crossbar
    longint core_cycle = 0;
    bit measuring = 1'b0;
    string phase = "reset";

    int fifo_peak = 0;
    int word_wait = 0;
    int word_wait_peak = 0;
    longint word_waits = 0;
    longint word_waits_contended = 0;
    int sample_hold = 0;
    int sample_hold_peak = 0;
    longint sample_hold_cycles = 0;
    longint config_held_cycles = 0;
    longint last_start [0:7];
    longint start_gap_least = -1;

    // Peaks over all phases
    int fifo_most = 0;
    int word_wait_most = 0;
    int sample_hold_most = 0;
    longint start_gap_fewest = -1;
    longint ready_low_total = 0;
    int starts_seen = 0;
    longint shared_bank_cycles = 0;
    longint lane_target_issues [0:1];

    initial begin
        for (int c = 0; c < 8; c++)
            last_start[c] = -1;
        lane_target_issues[0] = 0;
        lane_target_issues[1] = 0;
    end

    wire [4:0] fifo_written = dut.u_ingress_fifo.write_binary - dut.u_ingress_fifo.read_binary;
    wire       write_lost = dut.u_writer.w_pending && !dut.bank_write_grant;
    wire       sample_waits = dut.beat_valid && !dut.beat_config && !dut.sample_ready;
    wire       config_waits = dut.beat_valid && dut.beat_config && !dut.config_ready;
    wire       writer_on_target = dut.bank_write_request && dut.bank_write_bank[3:1] == 3'(TARGET);

    // Longest run of consecutive cycles in which lanes read one bank
    localparam int BANKS = 8 * LANES;
    int read_run [0:15];
    int read_run_peak = 0;
    int read_run_most = 0;

    initial
        for (int bank = 0; bank < 16; bank++)
            read_run[bank] = 0;

    always @(posedge core_clk) begin
        if (measuring) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                automatic bit read = 1'b0;
                for (int lane = 0; lane < LANES; lane++)
                    if (dut.read_request[lane] && dut.read_grant[lane] && dut.read_bank[4*lane +: 4] == 4'(bank))
                        read = 1'b1;
                read_run[bank] = read ? read_run[bank] + 1 : 0;
                if (read_run[bank] > read_run_peak)
                    read_run_peak = read_run[bank];
            end
        end
    end

    // Lane read requests on the target carrier's banks
    logic [1:0] lane_on_target;

    always @(*) begin
        lane_on_target = '0;
        for (int lane = 0; lane < LANES; lane++)
            lane_on_target[lane] = dut.read_request[lane] && dut.read_bank[4*lane+1 +: 3] == 3'(TARGET);
    end

    always @(posedge core_clk) begin
        core_cycle++;
        if (measuring) begin
            fifo_peak = (int'(fifo_written) + int'(dut.u_ingress_fifo.head_valid) > fifo_peak)
                        ? int'(fifo_written) + int'(dut.u_ingress_fifo.head_valid) : fifo_peak;

            // Word register waiting for its bank
            if (write_lost) begin
                word_wait++;
                word_waits++;
                if (lane_on_target == 2'b11 || (LANES == 1 && lane_on_target[0]))
                    word_waits_contended++;
            end else begin
                word_wait = 0;
            end
            if (word_wait > word_wait_peak)
                word_wait_peak = word_wait;

            // Sample beat held at the FIFO head by the writer
            sample_hold = sample_waits ? sample_hold + 1 : 0;
            if (sample_waits)
                sample_hold_cycles++;
            if (sample_hold > sample_hold_peak)
                sample_hold_peak = sample_hold;
            if (config_waits)
                config_held_cycles++;

            if (writer_on_target && lane_on_target == ((LANES == 2) ? 2'b11 : 2'b01))
                shared_bank_cycles++;

            // Starts of symbol taken by the writer, per carrier
            if (dut.u_writer.take && dut.u_writer.beat_first) begin
                automatic int carrier = int'(dut.u_writer.take_carrier);
                if (last_start[carrier] >= 0) begin
                    automatic longint gap = core_cycle - last_start[carrier];
                    if (gap == 1)
                        fail($sformatf("carrier %0d: two starts of symbol taken on consecutive cycles at core cycle %0d",
                                       carrier, core_cycle));
                    if (start_gap_least < 0 || gap < start_gap_least)
                        start_gap_least = gap;
                end
                last_start[carrier] = core_cycle;
                starts_seen++;
            end

            // Restarts of single carriers; none is due after the first reset
            if (dut.restart_valid && !dut.restart_all) begin
                fail($sformatf("carrier %0d restarted at core cycle %0d (%s)", dut.restart_carrier, core_cycle, phase));
            end

            for (int lane = 0; lane < LANES; lane++)
                if (dut.issue_valid[lane] && dut.issue_carrier == 3'(TARGET))
                    lane_target_issues[lane]++;
        end
    end

    // Egress: count acknowledges and drops by kind
    int acknowledges = 0;
    int drops [8:12];

    initial
        for (int kind = 8; kind <= 12; kind++)
            drops[kind] = 0;

    always @(posedge core_clk) begin
        if (bin_valid && bin_ready && bin_tag[34]) begin
            automatic int kind = int'(bin_data[11:8]);
            if (kind >= 8 && kind <= 12) begin
                drops[kind]++;
                if (kind == 12)
                    fail($sformatf("drop report of kind 12 (restart) for carrier %0d symbol %0d group %0d at core cycle %0d",
                                   bin_tag[26:24], bin_tag[30:27], bin_tag[32:31], core_cycle));
            end else if (kind == 0) begin
                acknowledges++;
            end else begin
                fail($sformatf("packet refused with kind %0d for carrier %0d", kind, bin_tag[26:24]));
            end
        end
    end

    // Print a phase's figures, then start the next phase's afresh
    function automatic void report(string name);
        $display("backlog: %s: FIFO peak %0d beats, word wait peak %0d cycles (%0d cycles waited, %0d of them with every lane on carrier %0d), longest read run on a bank %0d cycles, sample hold peak %0d cycles (%0d in all), least start gap %0d cycles, s_axis_tready low %0d rx_clk cycles",
                 name, fifo_peak, word_wait_peak, word_waits, word_waits_contended, TARGET, read_run_peak,
                 sample_hold_peak, sample_hold_cycles, start_gap_least, ready_low_cycles);
        read_run_most = (read_run_peak > read_run_most) ? read_run_peak : read_run_most;
        read_run_peak = 0;
        fifo_most = (fifo_peak > fifo_most) ? fifo_peak : fifo_most;
        word_wait_most = (word_wait_peak > word_wait_most) ? word_wait_peak : word_wait_most;
        sample_hold_most = (sample_hold_peak > sample_hold_most) ? sample_hold_peak : sample_hold_most;
        if (start_gap_least >= 0 && (start_gap_fewest < 0 || start_gap_least < start_gap_fewest))
            start_gap_fewest = start_gap_least;
        ready_low_total += ready_low_cycles;
        fifo_peak = 0;
        word_wait_peak = 0;
        word_waits = 0;
        word_waits_contended = 0;
        sample_hold_peak = 0;
        sample_hold_cycles = 0;
        start_gap_least = -1;
        ready_low_cycles = 0;
    endfunction

    task automatic wait_queue();
        while (queue.size() > 0)
            @(posedge rx_clk);
    endtask

    // Wait until every packet sent so far is acknowledged
    task automatic wait_acknowledges(longint limit);
        longint start = core_cycle;
        while (acknowledges < packets_sent && core_cycle - start < limit)
            @(posedge core_clk);
        if (acknowledges < packets_sent)
            fail($sformatf("%0d of %0d packets acknowledged", acknowledges, packets_sent));
    endtask

    initial begin
        int offsets[4];
        longint contended = 0;

        $display("backlog: LANES=%0d, %0d carriers served, beats at the full rx_clk rate", LANES, CARRIERS);

        // Reset both domains for 40 rx_clk cycles
        repeat (40) @(posedge rx_clk);
        @(negedge rx_clk);
        rx_rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (40) @(posedge rx_clk);
        if (s_axis_tready !== 1'b1)
            fail("s_axis_tready not high 40 rx_clk cycles after reset");
        measuring = 1'b1;
        streaming = 1'b1;

        // Run the writer and both lanes on one carrier's banks. The lanes take groups 0 and 1
        // together, then 2 and 3. In even symbols both groups of a pair start at one sample, so the
        // lanes read the same words one cycle apart. In odd symbols each group starts a few samples
        // after the one before, 0 to 15 over the run, so the lanes' reads meet in every phase.
        phase = "one carrier";
        $display("backlog: phase one carrier, %0d symbols with a packet ahead of each", FULL_RATE_SYMBOLS);
        for (int symbol = 0; symbol < FULL_RATE_SYMBOLS; symbol++) begin
            automatic int step = symbol / 2;
            if (symbol % 2 == 0)
                offsets = '{-200, -200, -200 + step, -200 + step};
            else
                offsets = '{-200, -200 + step, -200 + 2 * step, -200 + 3 * step};
            put_full_packet(TARGET, offsets);
            put_symbol(0);
            wait_queue();
        end
        contended += word_waits_contended;
        report("one carrier");

        // Put a one-beat packet of another carrier after every second sample beat
        phase = "dense packets";
        $display("backlog: phase dense packets, %0d symbols", DENSE_SYMBOLS);
        for (int symbol = 0; symbol < DENSE_SYMBOLS; symbol++) begin
            put_symbol(2);
            wait_queue();
        end
        contended += word_waits_contended;
        report("dense packets");
        wait_acknowledges(20000);

        // Hold egress while the open packets reach the bound, then release it
        phase = "bound";
        $display("backlog: phase bound, %0d packets open with bin_ready low for a symbol", OPEN_PACKETS);
        bin_ready = 1'b0;
        for (int packet = 0; packet < OPEN_PACKETS; packet++)
            put_header_packet(1 + packet % (CARRIERS - 1));
        for (int symbol = 0; symbol < BOUND_SYMBOLS; symbol++) begin
            if (symbol == 1)
                bin_ready = 1'b1;
            put_symbol(0);
            wait_queue();
        end
        contended += word_waits_contended;
        report("bound");
        wait_acknowledges(20000);

        // Send every served carrier in turn with four groups each. This phase comes last, because
        // carriers that stop afterwards time out and restart.
        phase = "all carriers";
        $display("backlog: phase all carriers, %0d symbols of %0d carriers in turn", ROUND_SYMBOLS, CARRIERS);
        offsets = '{-200, -200, -200, -200};
        for (int carrier = 0; carrier < CARRIERS; carrier++)
            put_full_packet(carrier, offsets);
        for (int symbol = 0; symbol < ROUND_SYMBOLS; symbol++) begin
            put_round_symbol();
            wait_queue();
        end
        wait_acknowledges(20000);
        streaming = 1'b0;
        repeat (2000) @(posedge core_clk);
        contended += word_waits_contended;
        report("all carriers");
        measuring = 1'b0;

        // Judge the run
        $display("backlog: %0d packets acknowledged of %0d, drops by kind 8 to 12: %0d %0d %0d %0d %0d",
                 acknowledges, packets_sent, drops[8], drops[9], drops[10], drops[11], drops[12]);
        $display("backlog: %0d starts of symbol, %0d cycles with the writer and every lane on carrier %0d's banks, carrier %0d's windows issued to lane 0 %0d, lane 1 %0d",
                 starts_seen, shared_bank_cycles, TARGET, TARGET, lane_target_issues[0], lane_target_issues[1]);
        $display("FIGURE backlog_fifo_peak %0d", fifo_most);
        $display("FIGURE backlog_word_wait_peak %0d", word_wait_most);
        $display("FIGURE backlog_read_run_peak %0d", read_run_most);
        $display("FIGURE backlog_sample_hold_peak %0d", sample_hold_most);
        $display("FIGURE backlog_start_gap_least %0d", start_gap_fewest);
        $display("FIGURE backlog_ready_low_cycles %0d", ready_low_total);
        $display("FIGURE backlog_config_held_cycles %0d", config_held_cycles);

        if (starts_seen != FULL_RATE_SYMBOLS + DENSE_SYMBOLS + BOUND_SYMBOLS + CARRIERS * ROUND_SYMBOLS)
            fail($sformatf("%0d starts of symbol taken, %0d sent", starts_seen,
                           FULL_RATE_SYMBOLS + DENSE_SYMBOLS + BOUND_SYMBOLS + CARRIERS * ROUND_SYMBOLS));
        // Legal starts of one carrier have 1,095 or more of its beats between them, and the writer
        // takes one beat a cycle, so no backlog can bring them closer than 1,096 cycles
        if (start_gap_fewest < 0)
            fail("no two starts of symbol of one carrier were taken");
        else if (start_gap_fewest < 1096)
            fail($sformatf("two starts of symbol of one carrier only %0d cycles apart at the writer", start_gap_fewest));
        if (config_held_cycles > 0)
            fail($sformatf("a configuration beat was held for %0d cycles within the bound on open packets",
                           config_held_cycles));
        if (contended == 0)
            fail($sformatf("the writer never waited for a bank while every lane read carrier %0d", TARGET));
        for (int lane = 0; lane < LANES; lane++)
            if (lane_target_issues[lane] == 0)
                fail($sformatf("lane %0d took no window of carrier %0d", lane, TARGET));

        if (errors == 0)
            $display("BACKLOG PASS");
        else
            $display("BACKLOG FAIL: %0d errors", errors);
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #(400us);
        $display("backlog: ERROR: watchdog at %0.1f ns", $realtime);
        $display("BACKLOG FAIL: watchdog");
        $finish;
    end

endmodule
