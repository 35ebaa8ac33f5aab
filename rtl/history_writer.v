// History writer
module history_writer #(
    parameter LANES = 2
) (
    input clk,
    input rst_n,
    input test_en,
    input beat_valid,
    input [73:0] beat_data,
    output sample_ready,
    output reg symbol_valid,
    output [2:0] symbol_carrier,
    output [3:0] symbol_number,
    output [19:0] symbol_sample,
    output write_valid,
    output write_pending,
    output [2:0] write_carrier,
    output [16:0] write_word,
    output reg segment_valid,
    output reg [2:0] segment_carrier,
    output reg [13:0] segment_index,
    output reg [3:0] segment_exponent,
    output reg restart_valid,
    output reg [2:0] restart_carrier,
    output reg [19:0] restart_sample,
    output reg restart_all,
    output bank_write_request,
    output [3:0] bank_write_bank,
    output [7:0] bank_write_row,
    output [255:0] bank_write_data,
    input bank_write_grant,
    input rx_reset,
    input bist_end,
    input [4*LANES-1:0] symbol_hold
);

    localparam CARRIERS = 4 * LANES;
    localparam CW = LANES + 1;

    // Sample counters hold the sample count divided by two, because a beat carries two samples
    reg [18:0] count [0:CARRIERS-1];

    wire [2:0] beat_carrier = beat_data[66:64];
    wire beat_first = beat_data[67];
    wire beat_sample = beat_valid && !beat_data[72];
    wire beat_served = (LANES == 2) || !beat_carrier[2];

    // Hold a start of symbol at the FIFO head while the scheduler still arms or reports its carrier
    reg ready;
    wire start_held = beat_first && beat_served && symbol_hold[beat_carrier[CW-1:0]];
    assign sample_ready = ready && !start_held;
    wire take = beat_sample && sample_ready && beat_served;
    wire [CW-1:0] take_carrier = beat_carrier[CW-1:0];

    // Move every counter up to a segment boundary when an ingress reset ends, which discards the partial words
    reg rx_reset_seen;
    wire rx_reset_end = rx_reset_seen && !rx_reset;
    wire [18:0] aligned [0:CARRIERS-1];

    genvar align_carrier;
    generate
        for (align_carrier = 0; align_carrier < CARRIERS; align_carrier = align_carrier + 1) begin : g_align
            wire [18:0] current = count[align_carrier];
            assign aligned[align_carrier] = rx_reset_end ? {current[18:5] + 14'(|current[4:0]), 5'd0} : current;
        end
    endgenerate

    wire [18:0] take_count = bist_end ? 19'd0 : aligned[take_carrier];

    // Stage 1 holds the accepted beat
    reg s1_valid;
    reg [CW-1:0] s1_carrier;
    reg s1_first;
    reg [3:0] s1_symbol;
    reg [18:0] s1_count;
    reg [63:0] s1_data;

    // Word register waits for the bank grant
    reg w_pending;
    reg [CW-1:0] w_carrier;
    reg [16:0] w_word;
    reg [255:0] w_data;

    wire [1:0] s1_slot = s1_count[1:0];
    wire s1_completes = s1_slot == 2'd3;
    wire s1_hold = s1_valid && s1_completes && w_pending;
    wire s1_move = s1_valid && !s1_hold;
    wire w_load = s1_move && s1_completes;
    wire w_pending_next = w_load || (w_pending && !bank_write_grant);

    // Drop a held beat at the end of a memory test, because its counts belong to the old stream
    wire s1_valid_next = take || (s1_hold && !bist_end);
    wire [1:0] s1_slot_next = take ? take_count[1:0] : s1_slot;

    // Count samples per carrier
    always @(posedge clk) begin
        for (int carrier = 0; carrier < CARRIERS; carrier = carrier + 1) begin
            if (!rst_n) begin
                count[carrier] <= 19'd0;
            end else if (take && take_carrier == CW'(carrier)) begin
                count[carrier] <= take_count + 19'd1;
            end else if (bist_end) begin
                count[carrier] <= 19'd0;
            end else begin
                count[carrier] <= aligned[carrier];
            end
        end
    end

    // Load stage 1
    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= s1_valid_next;
        end
        if (take) begin
            s1_carrier <= take_carrier;
            s1_first <= beat_first;
            s1_symbol <= beat_data[71:68];
            s1_count <= take_count;
            s1_data <= beat_data[63:0];
        end
    end

    // Keep ready low while a held beat would complete a second word, and while an ingress reset's restarts wait.
    // A start of symbol taken before its carrier's aligned restart would arm with or ahead of that restart.
    wire aligned_waiting;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= !(s1_valid_next && s1_slot_next == 2'd3 && w_pending_next) && !aligned_waiting;
        end
    end

    // Report the start of symbol one cycle after its beat
    always @(posedge clk) begin
        if (!rst_n) begin
            symbol_valid <= 1'b0;
        end else begin
            symbol_valid <= take && beat_first;
        end
    end

    assign symbol_carrier = 3'(s1_carrier);
    assign symbol_number = s1_symbol;
    assign symbol_sample = {s1_count, 1'b0};

    // Gather the first three beats of each word
    wire [63:0] partial [0:3*CARRIERS-1];

    genvar part_carrier;
    genvar part_slot;
    generate
        for (part_carrier = 0; part_carrier < CARRIERS; part_carrier = part_carrier + 1) begin : g_partial
            for (part_slot = 0; part_slot < 3; part_slot = part_slot + 1) begin : g_slot
                wire part_clk;
                reg [63:0] part_data;
                clock_gate u_gate (
                    .clk(clk),
                    .enable(s1_valid && s1_carrier == CW'(part_carrier) && s1_slot == 2'(part_slot)),
                    .test_enable(test_en),
                    .gated_clk(part_clk)
                );
                always @(posedge part_clk) begin
                    part_data <= s1_data;
                end
                assign partial[3*part_carrier+part_slot] = part_data;
            end
        end
    endgenerate

    // Complete the word with the fourth beat
    wire word_clk;
    clock_gate u_word_gate (
        .clk(clk),
        .enable(w_load),
        .test_enable(test_en),
        .gated_clk(word_clk)
    );

    always @(posedge word_clk) begin
        w_data <= {s1_data, partial[3*s1_carrier+2], partial[3*s1_carrier+1], partial[3*s1_carrier]};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            w_pending <= 1'b0;
        end else begin
            w_pending <= w_pending_next;
        end
        if (w_load) begin
            w_carrier <= s1_carrier;
            w_word <= s1_count[18:2];
        end
    end

    assign bank_write_request = w_pending;
    assign bank_write_bank = {3'(w_carrier), w_word[0]};
    assign bank_write_row = w_word[8:1];
    assign bank_write_data = w_data;
    assign write_valid = w_pending && bank_write_grant;
    assign write_pending = w_pending;
    assign write_carrier = 3'(w_carrier);
    assign write_word = w_word;

    // Find the beat's peak magnitude bits
    wire [15:0] magnitude [0:3];
    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_magnitude
            wire [15:0] value = s1_data[16*part +: 16];
            assign magnitude[part] = value[15] ? 16'(-value) : value;
        end
    endgenerate

    wire [15:0] beat_bits = magnitude[0] | magnitude[1] | magnitude[2] | magnitude[3];
    wire [14:0] beat_peak = {beat_bits[15] | beat_bits[14], beat_bits[13:0]};

    // Accumulate each carrier's segment peak
    reg [14:0] segment_peak [0:CARRIERS-1];
    wire segment_start = s1_count[4:0] == 5'd0;
    wire segment_end = s1_count[4:0] == 5'd31;
    wire [14:0] peak_so_far = segment_start ? 15'd0 : segment_peak[s1_carrier];
    wire [14:0] peak_now = peak_so_far | beat_peak;

    always @(posedge clk) begin
        for (int carrier = 0; carrier < CARRIERS; carrier = carrier + 1) begin
            if (s1_move && s1_carrier == CW'(carrier)) begin
                segment_peak[carrier] <= peak_now;
            end
        end
    end

    // Turn the peak into the exponent field, 15 less its bit length
    reg [3:0] peak_exponent;
    always @(*) begin
        peak_exponent = 4'd15;
        for (int bit_index = 0; bit_index < 15; bit_index = bit_index + 1) begin
            if (peak_now[bit_index]) begin
                peak_exponent = 4'(14 - bit_index);
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            segment_valid <= 1'b0;
        end else begin
            segment_valid <= s1_move && segment_end && !bist_end;
        end
        segment_carrier <= 3'(s1_carrier);
        segment_index <= s1_count[18:5];
        segment_exponent <= peak_exponent;
    end

    // Check the spacing of symbol starts
    reg [18:0] last_start [0:CARRIERS-1];
    reg [CARRIERS-1:0] last_start_valid;
    wire [18:0] start_distance = s1_count - last_start[s1_carrier];
    wire spacing_ok = start_distance == 19'd1096 || start_distance == 19'd1112;
    // Judge a start in its first cycle in stage 1, the cycle in which it is reported, so that its restart
    // reaches the scheduler in the start's first arming stage however long stage 1 then holds the beat
    wire symbol_step = symbol_valid;
    wire spacing_restart = symbol_step && last_start_valid[s1_carrier] && !spacing_ok;

    // Time out carriers whose beats stop; bit 16 set means stopped
    reg [16:0] idle [0:CARRIERS-1];
    reg [CARRIERS-1:0] timeout;
    always @(posedge clk) begin
        for (int carrier = 0; carrier < CARRIERS; carrier = carrier + 1) begin
            timeout[carrier] <= 1'b0;
            if (!rst_n) begin
                idle[carrier] <= 17'h10000;
            end else if (take && take_carrier == CW'(carrier)) begin
                idle[carrier] <= 17'd0;
            end else if (!idle[carrier][16]) begin
                idle[carrier] <= idle[carrier] + 17'd1;
                timeout[carrier] <= idle[carrier] == 17'h0ffff;
            end
        end
    end

    // Collect restarts of single carriers, marking those of an ingress reset as aligned
    reg reset_done;
    reg [CARRIERS-1:0] restart_pending;
    reg [CARRIERS-1:0] restart_aligned;
    wire restart_every = !reset_done || bist_end;

    assign aligned_waiting = rx_reset_end || |restart_aligned;

    // Report a timed-out carrier's restart as soon as its next beat reaches stage 1, ahead of the
    // other carriers and of that beat's spacing check, at the beat's own count. A later report
    // would count the beat into the old stream and drop the windows of its symbol. Aligned
    // restarts are left out, because a beat of the old stream can still stand in stage 1.
    wire resume = s1_valid && restart_pending[s1_carrier] && !restart_aligned[s1_carrier];

    reg [CW-1:0] pending_carrier;
    always @(*) begin
        pending_carrier = '0;
        for (int carrier = CARRIERS - 1; carrier >= 0; carrier = carrier - 1) begin
            if (restart_pending[carrier]) begin
                pending_carrier = CW'(carrier);
            end
        end
        if (resume) begin
            pending_carrier = s1_carrier;
        end
    end

    wire pending_go = |restart_pending && !restart_every && (resume || !spacing_restart);

    always @(posedge clk) begin
        if (!rst_n) begin
            rx_reset_seen <= 1'b0;
            reset_done <= 1'b0;
            restart_pending <= '0;
            restart_aligned <= '0;
        end else begin
            rx_reset_seen <= rx_reset;
            reset_done <= 1'b1;
            if (restart_every) begin
                restart_pending <= '0;
                restart_aligned <= '0;
            end else begin
                restart_pending <= (restart_pending & ~(CARRIERS'(pending_go) << pending_carrier))
                                 | timeout | {CARRIERS{rx_reset_end}};
                restart_aligned <= (restart_aligned & ~(CARRIERS'(pending_go) << pending_carrier))
                                 | {CARRIERS{rx_reset_end}};
            end
        end
    end

    // Report an aligned restart at its segment boundary.
    // The reports leave within a few cycles, long before 32 more beats of the carrier can arrive.
    wire [18:0] pending_count = resume ? s1_count : count[pending_carrier];
    wire [18:0] pending_start = restart_aligned[pending_carrier] ? {pending_count[18:5], 5'd0} : pending_count;

    // Report one restart a cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            restart_valid <= 1'b0;
        end else begin
            restart_valid <= restart_every || spacing_restart || pending_go;
        end
        restart_all <= restart_every;
        if (restart_every) begin
            restart_carrier <= 3'd0;
            restart_sample <= 20'd0;
        end else if (spacing_restart && !resume) begin
            restart_carrier <= 3'(s1_carrier);
            restart_sample <= {s1_count, 1'b0};
        end else begin
            restart_carrier <= 3'(pending_carrier);
            restart_sample <= {pending_start, 1'b0};
        end
    end

    // Remember the last start of symbol; a restart forgets it
    always @(posedge clk) begin
        for (int carrier = 0; carrier < CARRIERS; carrier = carrier + 1) begin
            if (!rst_n || restart_every || rx_reset_end) begin
                last_start_valid[carrier] <= 1'b0;
            end else if (symbol_step && s1_carrier == CW'(carrier)) begin
                last_start_valid[carrier] <= 1'b1;
            end else if (pending_go && pending_carrier == CW'(carrier)) begin
                last_start_valid[carrier] <= 1'b0;
            end
            if (symbol_step && s1_carrier == CW'(carrier)) begin
                last_start[carrier] <= s1_count;
            end
        end
    end

endmodule
