// FFT lane
module fft_lane #(
    parameter LANE = 0
) (
    input clk,
    input rst_n,
    input test_en,
    input issue_valid,
    input [2:0] issue_carrier,
    input [1:0] issue_group,
    input [3:0] issue_symbol,
    input [19:0] issue_start,
    input [3:0] issue_exponent,
    input [105:0] issue_mask,
    input [15:0] issue_step,
    output reg lane_ready,
    output reg lane_idle,
    output next_active,
    output [2:0] next_carrier,
    output [16:0] next_word,
    input kill,
    output read_request,
    output read_first,
    output [3:0] read_bank,
    output [7:0] read_row,
    input read_grant,
    input [255:0] read_data,
    output lane_beat_valid,
    output [127:0] lane_beat_data,
    output [34:0] lane_beat_tag,
    input lane_beat_ready,
    input bist_enable,
    input [2:0] bist_memory,
    input [7:0] bist_address,
    input bist_write,
    input bist_data,
    output reg [127:0] bist_read_data
);

    // Window descriptors, kept from issue until the last position leaves the packer
    localparam WINDOWS = 3;

    reg [19:0] window_start [0:WINDOWS-1];
    reg [2:0] window_carrier [0:WINDOWS-1];
    reg [1:0] window_group [0:WINDOWS-1];
    reg [3:0] window_symbol [0:WINDOWS-1];
    reg [3:0] window_exponent [0:WINDOWS-1];
    reg [105:0] window_mask [0:WINDOWS-1];
    reg [15:0] window_step [0:WINDOWS-1];
    reg [WINDOWS-1:0] window_killed;

    function automatic [1:0] following(input [1:0] pointer);
        following = (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
    endfunction

    // Pointers and counts, in issue order
    reg [1:0] write_pointer;
    reg [1:0] fetch_pointer;
    reg [1:0] input_pointer;
    reg [1:0] output_pointer;
    reg [1:0] window_count;
    reg [1:0] fetch_count;
    reg [1:0] input_count;

    wire fetch_done;
    wire input_begin;
    wire input_end;
    wire output_lead;
    wire window_done;

    // Lane enable: the whole pipeline advances together
    reg run;

    // Reader
    wire next_is_fetch;
    wire [1:0] fetch_following = following(fetch_pointer);
    wire queued = fetch_count >= 2'd2;
    wire kill_fetch = kill && next_active && next_is_fetch;
    wire kill_following = kill && next_active && !next_is_fetch;
    wire following_valid = queued || issue_valid;
    wire [2:0] following_carrier = queued ? window_carrier[fetch_following] : issue_carrier;
    wire [19:0] following_start = queued ? window_start[fetch_following] : issue_start;
    wire following_killed = queued && (window_killed[fetch_following] || kill_following);

    wire active_next;
    wire [10:0] slot_next;
    wire starve_next;
    wire [31:0] funnel_sample;
    wire funnel_first;

    localparam GATES = 20;

    wire [GATES-1:0] gated_clk;

    lane_reader u_reader (
        .clk(clk),
        .pipeline_clk(gated_clk[0]),
        .rst_n(rst_n),
        .test_en(test_en),
        .run(run),
        .following_valid(following_valid),
        .following_carrier(following_carrier),
        .following_start(following_start),
        .following_killed(following_killed),
        .kill_fetch(kill_fetch),
        .fetch_done(fetch_done),
        .next_active(next_active),
        .next_carrier(next_carrier),
        .next_word(next_word),
        .next_is_fetch(next_is_fetch),
        .read_request(read_request),
        .read_first(read_first),
        .read_bank(read_bank),
        .read_row(read_row),
        .read_grant(read_grant),
        .read_data(read_data),
        .input_available(input_count != 2'd0),
        .input_offset(window_start[input_pointer][2:0]),
        .input_exponent(window_exponent[input_pointer]),
        .input_killed(window_killed[input_pointer]),
        .input_begin(input_begin),
        .input_end(input_end),
        .active_next(active_next),
        .slot_next(slot_next),
        .starve_next(starve_next),
        .sample(funnel_sample),
        .sample_first(funnel_first)
    );

    // FFT input register, one cycle from the funnel
    reg [31:0] fft_input;
    reg fft_input_first;

    always @(posedge gated_clk[1]) begin
        fft_input <= funnel_sample;
    end

    always @(posedge gated_clk[1]) begin
        if (!rst_n) begin
            fft_input_first <= 1'b0;
        end else begin
            fft_input_first <= funnel_first;
        end
    end

    // Lane state for the delay lines' access checks
    wire window_held;
    reg lane_stalled;

    // Memory test selects
    wire [4:0] bist_select;

    genvar memory;
    generate
        for (memory = 0; memory < 5; memory = memory + 1) begin : g_bist_select
            assign bist_select[memory] = bist_enable && bist_memory == memory;
        end
    endgenerate

    wire [127:0] memory_data [0:4];

    // Stages 1 to 11 with the twiddle multipliers after the even stages
    wire [31:0] stage_result [1:11];
    wire [10:1] stage_first;
    wire [3:0] twiddle_lead;

    // Markers that no later stage needs
    wire [6:0] unused_lead;
    wire unused_last_first;
    wire [31:0] twiddle_result [1:5];
    wire [5:1] twiddle_first;

    fft_stage_sram #(.STAGE(1)) u_stage1 (
        .clk(clk),
        .stage_clk(gated_clk[1]),
        .rst_n(rst_n),
        .run(run),
        .sample(fft_input),
        .first(fft_input_first),
        .result(stage_result[1]),
        .result_first(stage_first[1]),
        .lead(unused_lead[0]),
        .bist_enable(bist_enable),
        .bist_select(bist_select[0]),
        .bist_write(bist_write),
        .bist_address(bist_address),
        .bist_data(bist_data),
        .memory_data(memory_data[0]),
        .window_held(window_held),
        .lane_stalled(lane_stalled)
    );

    fft_stage_sram #(.STAGE(2), .LEAD(3)) u_stage2 (
        .clk(clk),
        .stage_clk(gated_clk[2]),
        .rst_n(rst_n),
        .run(run),
        .sample(stage_result[1]),
        .first(stage_first[1]),
        .result(stage_result[2]),
        .result_first(stage_first[2]),
        .lead(twiddle_lead[0]),
        .bist_enable(bist_enable),
        .bist_select(bist_select[1]),
        .bist_write(bist_write),
        .bist_address(bist_address),
        .bist_data(bist_data),
        .memory_data(memory_data[1]),
        .window_held(window_held),
        .lane_stalled(lane_stalled)
    );

    fft_twiddle #(.STAGE(2)) u_twiddle2 (
        .clk(gated_clk[3]),
        .rst_n(rst_n),
        .sample(stage_result[2]),
        .first(stage_first[2]),
        .lead(twiddle_lead[0]),
        .result(twiddle_result[1]),
        .result_first(twiddle_first[1])
    );

    fft_stage_sram #(.STAGE(3)) u_stage3 (
        .clk(clk),
        .stage_clk(gated_clk[4]),
        .rst_n(rst_n),
        .run(run),
        .sample(twiddle_result[1]),
        .first(twiddle_first[1]),
        .result(stage_result[3]),
        .result_first(stage_first[3]),
        .lead(unused_lead[1]),
        .bist_enable(bist_enable),
        .bist_select(bist_select[2]),
        .bist_write(bist_write),
        .bist_address(bist_address[6:0]),
        .bist_data(bist_data),
        .memory_data(memory_data[2]),
        .window_held(window_held),
        .lane_stalled(lane_stalled)
    );

    fft_stage_regfile #(.STAGE(4), .LEAD(3)) u_stage4 (
        .clk(clk),
        .stage_clk(gated_clk[5]),
        .rst_n(rst_n),
        .run(run),
        .sample(stage_result[3]),
        .first(stage_first[3]),
        .result(stage_result[4]),
        .result_first(stage_first[4]),
        .lead(twiddle_lead[1]),
        .bist_enable(bist_enable),
        .bist_select(bist_select[3]),
        .bist_write(bist_write),
        .bist_address(bist_address[5:0]),
        .bist_data(bist_data),
        .memory_data(memory_data[3]),
        .window_held(window_held),
        .lane_stalled(lane_stalled)
    );

    fft_twiddle #(.STAGE(4)) u_twiddle4 (
        .clk(gated_clk[6]),
        .rst_n(rst_n),
        .sample(stage_result[4]),
        .first(stage_first[4]),
        .lead(twiddle_lead[1]),
        .result(twiddle_result[2]),
        .result_first(twiddle_first[2])
    );

    fft_stage_regfile #(.STAGE(5)) u_stage5 (
        .clk(clk),
        .stage_clk(gated_clk[7]),
        .rst_n(rst_n),
        .run(run),
        .sample(twiddle_result[2]),
        .first(twiddle_first[2]),
        .result(stage_result[5]),
        .result_first(stage_first[5]),
        .lead(unused_lead[2]),
        .bist_enable(bist_enable),
        .bist_select(bist_select[4]),
        .bist_write(bist_write),
        .bist_address(bist_address[5:0]),
        .bist_data(bist_data),
        .memory_data(memory_data[4]),
        .window_held(window_held),
        .lane_stalled(lane_stalled)
    );

    fft_stage_flop #(.STAGE(6), .LEAD(3)) u_stage6 (
        .clk(gated_clk[8]),
        .rst_n(rst_n),
        .sample(stage_result[5]),
        .first(stage_first[5]),
        .result(stage_result[6]),
        .result_first(stage_first[6]),
        .lead(twiddle_lead[2])
    );

    fft_twiddle #(.STAGE(6)) u_twiddle6 (
        .clk(gated_clk[9]),
        .rst_n(rst_n),
        .sample(stage_result[6]),
        .first(stage_first[6]),
        .lead(twiddle_lead[2]),
        .result(twiddle_result[3]),
        .result_first(twiddle_first[3])
    );

    fft_stage_flop #(.STAGE(7)) u_stage7 (
        .clk(gated_clk[10]),
        .rst_n(rst_n),
        .sample(twiddle_result[3]),
        .first(twiddle_first[3]),
        .result(stage_result[7]),
        .result_first(stage_first[7]),
        .lead(unused_lead[3])
    );

    fft_stage_flop #(.STAGE(8), .LEAD(3)) u_stage8 (
        .clk(gated_clk[11]),
        .rst_n(rst_n),
        .sample(stage_result[7]),
        .first(stage_first[7]),
        .result(stage_result[8]),
        .result_first(stage_first[8]),
        .lead(twiddle_lead[3])
    );

    fft_twiddle #(.STAGE(8)) u_twiddle8 (
        .clk(gated_clk[12]),
        .rst_n(rst_n),
        .sample(stage_result[8]),
        .first(stage_first[8]),
        .lead(twiddle_lead[3]),
        .result(twiddle_result[4]),
        .result_first(twiddle_first[4])
    );

    fft_stage_flop #(.STAGE(9)) u_stage9 (
        .clk(gated_clk[13]),
        .rst_n(rst_n),
        .sample(twiddle_result[4]),
        .first(twiddle_first[4]),
        .result(stage_result[9]),
        .result_first(stage_first[9]),
        .lead(unused_lead[4])
    );

    fft_stage_flop #(.STAGE(10)) u_stage10 (
        .clk(gated_clk[14]),
        .rst_n(rst_n),
        .sample(stage_result[9]),
        .first(stage_first[9]),
        .result(stage_result[10]),
        .result_first(stage_first[10]),
        .lead(unused_lead[5])
    );

    fft_twiddle_fixed u_twiddle10 (
        .clk(gated_clk[15]),
        .rst_n(rst_n),
        .sample(stage_result[10]),
        .first(stage_first[10]),
        .result(twiddle_result[5]),
        .result_first(twiddle_first[5])
    );

    fft_stage_flop #(.STAGE(11)) u_stage11 (
        .clk(gated_clk[16]),
        .rst_n(rst_n),
        .sample(twiddle_result[5]),
        .first(twiddle_first[5]),
        .result(stage_result[11]),
        .result_first(unused_last_first),
        .lead(unused_lead[6])
    );

    // Start the output positions seven cycles after stage 10 takes position 0,
    // which is four cycles before position 0 leaves stage 11.
    reg [2:0] output_lead_pipe;

    always @(posedge gated_clk[17]) begin
        if (!rst_n) begin
            output_lead_pipe <= 3'd0;
        end else begin
            output_lead_pipe <= {output_lead_pipe[1:0], stage_first[9]};
        end
    end

    assign output_lead = output_lead_pipe[2];

    // Selector and rotator
    wire [10:0] output_position;
    wire [1:0] step_window;
    wire [1:0] mask_window;
    wire [1:0] scale_window;
    wire [1:0] pack_window;
    wire pack_first;
    wire pack_running;
    wire pack_keep;
    wire [31:0] rotated;

    lane_selector u_selector (
        .clk(gated_clk[17]),
        .rst_n(rst_n),
        .lead(output_lead),
        .lead_window(output_pointer),
        .mask(window_mask[mask_window]),
        .position(output_position),
        .step_window(step_window),
        .mask_window(mask_window),
        .scale_window(scale_window),
        .pack_window(pack_window),
        .pack_first(pack_first),
        .pack_running(pack_running),
        .pack_keep(pack_keep)
    );

    lane_rotator u_rotator (
        .clk(gated_clk[18]),
        .position(output_position),
        .step(window_step[step_window]),
        .sample(stage_result[11]),
        .result(rotated)
    );

    // Packer and egress queue
    wire room_next;
    wire empty_next;

    lane_packer u_packer (
        .clk(clk),
        .pipeline_clk(gated_clk[19]),
        .rst_n(rst_n),
        .run(run),
        .sample(rotated),
        .exponent(window_exponent[scale_window]),
        .first(pack_first),
        .running(pack_running),
        .keep(pack_keep),
        .killed(window_killed[pack_window]),
        .carrier(window_carrier[pack_window]),
        .symbol(window_symbol[pack_window]),
        .group(window_group[pack_window]),
        .window_done(window_done),
        .room_next(room_next),
        .empty_next(empty_next),
        .lane_beat_valid(lane_beat_valid),
        .lane_beat_data(lane_beat_data),
        .lane_beat_tag(lane_beat_tag),
        .lane_beat_ready(lane_beat_ready)
    );

    // Follow the lane's use of its delay lines for their access checks.
    // The stall flag is taken from the look-ahead signals one cycle later. Only the checks read
    // it, so synthesis drops it.
    assign window_held = window_count != 2'd0;

    always @(posedge clk) begin
        lane_stalled <= !room_next || starve_next;
    end

    // Clock gates of the pipeline groups
    genvar gate;
    generate
        for (gate = 0; gate < GATES; gate = gate + 1) begin : g_gate
            clock_gate u_gate (
                .clk(clk),
                .enable(run),
                .test_enable(test_en),
                .gated_clk(gated_clk[gate])
            );
        end
    endgenerate

    // Descriptor writes and overtaken marks
    always @(posedge clk) begin
        if (issue_valid) begin
            window_start[write_pointer] <= issue_start;
            window_carrier[write_pointer] <= issue_carrier;
            window_group[write_pointer] <= issue_group;
            window_symbol[write_pointer] <= issue_symbol;
            window_exponent[write_pointer] <= issue_exponent;
            window_mask[write_pointer] <= issue_mask;
            window_step[write_pointer] <= issue_step;
        end
    end

    always @(posedge clk) begin
        for (int index = 0; index < WINDOWS; index = index + 1) begin
            if (!rst_n) begin
                window_killed[index] <= 1'b0;
            end else if (issue_valid && write_pointer == 2'(index)) begin
                window_killed[index] <= 1'b0;
            end else if (kill_fetch && fetch_pointer == 2'(index)) begin
                window_killed[index] <= 1'b1;
            end else if (kill_following && fetch_following == 2'(index)) begin
                window_killed[index] <= 1'b1;
            end
        end
    end

    // Counts one cycle ahead, for the registered status outputs
    wire [1:0] window_count_next = window_count + {1'b0, issue_valid} - {1'b0, window_done};
    wire [1:0] input_count_next = input_count + {1'b0, issue_valid} - {1'b0, input_end};
    wire [1:0] waiting_next = input_count_next - {1'b0, active_next};
    // Take the next window within the last 16 samples of the current one. Ready stays high to the
    // end, because the scheduler registers its decision; a window issued in the last four slots
    // cannot reach the funnel in time and starts after a short gap.
    wire near_end = slot_next >= 11'd2032;
    wire run_next = room_next && !starve_next && window_count_next != 2'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            fetch_pointer <= 2'd0;
            input_pointer <= 2'd0;
            output_pointer <= 2'd0;
            window_count <= 2'd0;
            fetch_count <= 2'd0;
            input_count <= 2'd0;
            lane_ready <= 1'b0;
            lane_idle <= 1'b0;
            run <= 1'b1;
        end else begin
            if (issue_valid) begin
                write_pointer <= following(write_pointer);
            end
            if (fetch_done) begin
                fetch_pointer <= following(fetch_pointer);
            end
            if (input_end) begin
                input_pointer <= following(input_pointer);
            end
            if (output_lead && run) begin
                output_pointer <= following(output_pointer);
            end
            window_count <= window_count_next;
            fetch_count <= fetch_count + {1'b0, issue_valid} - {1'b0, fetch_done};
            input_count <= input_count_next;
            lane_ready <= waiting_next == 2'd0 && window_count_next != 2'd3 && (!active_next || near_end);
            lane_idle <= window_count_next == 2'd0 && empty_next;
            run <= run_next;
        end
    end

    // Memory test read word, shown two cycles after its request
    reg [2:0] bist_memory_delayed;
    reg bist_enable_delayed;
    wire bist_clk;

    clock_gate u_bist_gate (
        .clk(clk),
        .enable(bist_enable || bist_enable_delayed),
        .test_enable(test_en),
        .gated_clk(bist_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            bist_enable_delayed <= 1'b0;
        end else begin
            bist_enable_delayed <= bist_enable;
        end
    end

    always @(posedge bist_clk) begin
        bist_memory_delayed <= bist_memory;
        bist_read_data <= (bist_memory_delayed < 3'd5) ? memory_data[bist_memory_delayed] : 128'd0;
    end

    // Hold the checks until the first reset
    // The flag has an initial value so that a random start state cannot fire a check before the
    // synchronized reset reaches the lane. Only the checks read it, so synthesis drops it.
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    // Check the issue latency: an issue to an idle lane whose first read is granted
    // reaches the FFT input register at the fourth edge after the issue edge.
    reg latency_watch;
    reg latency_first_read;
    reg [2:0] latency_age;

    always @(posedge clk) begin
        // Check the lane number
        assert (LANE == 0 || LANE == 1);
        if (!rst_n) begin
            latency_watch <= 1'b0;
            latency_first_read <= 1'b0;
            latency_age <= 3'd0;
        end else if (issue_valid) begin
            latency_watch <= lane_idle;
            latency_first_read <= 1'b1;
            latency_age <= 3'd1;
        end else if (latency_watch) begin
            if (latency_first_read && read_request) begin
                latency_first_read <= 1'b0;
            end
            if (latency_first_read && read_request && !read_grant) begin
                latency_watch <= 1'b0;
            end else if (run && funnel_first) begin
                assert (!checks_armed || latency_age <= 3'd4);
                latency_watch <= 1'b0;
            end else begin
                assert (!checks_armed || latency_age < 3'd4);
                latency_age <= latency_age + 3'd1;
            end
        end
    end

    // Check that an issued window is shown to the scheduler's overtaken test in the next cycle.
    // The scheduler judges a window's first word up to its issue, and that test covers it from here
    // to its first read.
    reg shown_watch;
    reg [2:0] shown_carrier;
    reg [16:0] shown_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            shown_watch <= 1'b0;
        end else begin
            shown_watch <= issue_valid;
        end
        shown_carrier <= issue_carrier;
        shown_word <= issue_start[19:3];
        if (shown_watch) begin
            assert (!checks_armed || (next_active && next_carrier == shown_carrier && next_word == shown_word));
        end
    end

    // Check that a waiting window starts in the input cycle after the previous one's last sample,
    // unless a read was refused since it was issued.
    reg refused;
    reg start_watch;
    reg issued_late;
    reg slot_active;
    reg [10:0] slot_now;

    always @(posedge clk) begin
        if (!rst_n) begin
            refused <= 1'b0;
            start_watch <= 1'b0;
            issued_late <= 1'b0;
            slot_active <= 1'b0;
            slot_now <= 11'd0;
        end else begin
            slot_active <= active_next;
            slot_now <= slot_next;
            if (issue_valid) begin
                refused <= 1'b0;
                issued_late <= slot_active && slot_now >= 11'd2044;
            end else if (read_request && !read_grant) begin
                refused <= 1'b1;
            end
            if (input_end) begin
                start_watch <= input_count >= 2'd2 && !refused && !issued_late;
            end else if (start_watch && run) begin
                assert (!checks_armed || input_begin);
                start_watch <= 1'b0;
            end
        end
    end

endmodule
