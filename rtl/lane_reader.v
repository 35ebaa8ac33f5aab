// Window reader
module lane_reader (
    input clk,
    input pipeline_clk,
    input rst_n,
    input test_en,
    input run,
    input following_valid,
    input [2:0] following_carrier,
    input [19:0] following_start,
    input following_killed,
    input kill_fetch,
    output fetch_done,
    output reg next_active,
    output reg [2:0] next_carrier,
    output reg [16:0] next_word,
    output reg next_is_fetch,
    output reg read_request,
    output reg read_first,
    output [3:0] read_bank,
    output [7:0] read_row,
    input read_grant,
    input [255:0] read_data,
    input input_available,
    input [2:0] input_offset,
    input [3:0] input_exponent,
    input input_killed,
    output input_begin,
    output input_end,
    output active_next,
    output [10:0] slot_next,
    output starve_next,
    output reg [31:0] sample,
    output reg sample_first
);

    // Fetch state of the oldest window with words to take
    reg fetch_active;
    reg fetch_killed;
    reg [2:0] fetch_carrier;
    reg [16:0] fetch_word;
    reg [8:0] fetch_left;
    reg [1:0] fetch_first;

    assign read_bank = {fetch_carrier, fetch_word[0]};
    assign read_row = fetch_word[8:1];

    // Word store: a capture register and three slots
    reg arriving;
    reg capture_valid;
    reg [255:0] capture;
    reg [255:0] slot [0:2];
    reg [1:0] slot_count;
    reg [1:0] read_slot;
    reg [1:0] write_slot;

    // Input position of the current window
    reg in_active;
    reg [10:0] in_slot;
    reg [2:0] in_offset;

    // Present the oldest word to the funnel
    wire head_in_slot = slot_count != 2'd0;
    wire head_valid = head_in_slot || capture_valid;
    wire [255:0] head_word = head_in_slot ? slot[read_slot] : capture;

    wire fire = run && head_valid && (in_active || input_available);
    wire [2:0] select = in_active ? in_offset : input_offset;
    wire last = in_active && in_slot == 11'd2047;
    wire pop = fire && (select == 3'd7 || last);
    wire pop_slot = pop && head_in_slot;
    wire store = capture_valid && !(pop && !head_in_slot);

    assign input_begin = fire && !in_active;
    assign input_end = fire && last;

    // Scale the sample by the window's exponent: s 2^e, or rnd(s, 1) = (s >> 1) + s[0] for e = -1
    function automatic [15:0] scale(input [15:0] value, input [3:0] field);
        begin
            if (field == 4'd0) begin
                scale = {value[15], value[15:1]} + {15'd0, value[0]};
            end else begin
                scale = value << (field - 4'd1);
            end
        end
    endfunction

    wire [31:0] raw = head_word[32*select +: 32];
    wire [31:0] scaled = {scale(raw[31:16], input_exponent), scale(raw[15:0], input_exponent)};

    // Funnel register: an overtaken window runs on zeros
    always @(posedge pipeline_clk) begin
        sample <= input_killed ? 32'd0 : scaled;
    end

    always @(posedge pipeline_clk) begin
        if (!rst_n) begin
            sample_first <= 1'b0;
        end else begin
            sample_first <= fire && !in_active;
        end
    end

    // Input sequence
    wire in_active_update = fire ? !last : in_active;
    wire [10:0] in_slot_update = fire ? (in_active ? in_slot + 11'd1 : 11'd1) : in_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_active <= 1'b0;
            in_slot <= 11'd0;
            in_offset <= 3'd0;
        end else begin
            in_active <= in_active_update;
            in_slot <= in_slot_update;
            if (fire) begin
                in_offset <= select + 3'd1;
            end
        end
    end

    // Word store update
    wire [1:0] slot_count_update = slot_count + {1'b0, store} - {1'b0, pop_slot};

    always @(posedge clk) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            slot_count <= 2'd0;
            read_slot <= 2'd0;
            write_slot <= 2'd0;
        end else begin
            capture_valid <= arriving;
            slot_count <= slot_count_update;
            if (pop_slot) begin
                read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
            end
            if (store) begin
                write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        for (int index = 0; index < 3; index = index + 1) begin
            if (store && write_slot == 2'(index)) begin
                slot[index] <= capture;
            end
        end
    end

    // Capture the read word at the end of the cycle after its grant
    wire capture_clk;

    clock_gate u_capture_gate (
        .clk(clk),
        .enable(arriving),
        .test_enable(test_en),
        .gated_clk(capture_clk)
    );

    always @(posedge capture_clk) begin
        capture <= read_data;
    end

    // Take words for the fetch window: granted reads, or at once while it is overtaken
    wire [2:0] held = {1'b0, slot_count} + {2'b00, capture_valid} + {2'b00, arriving} + {2'b00, read_request};
    wire [2:0] held_after_pop = held - {2'b00, pop};
    wire skip = fetch_active && fetch_killed && held_after_pop < 3'd3;

    // Build the next fetch state for a refused and for a granted read. The grant comes late
    // in the cycle, so it only selects between the two. Without a request both are equal.
    localparam STATE_BITS = 1 + 1 + 1 + 3 + 17 + 9 + 2 + 1 + 1 + 1 + 1 + 3 + 17 + 1;

    wire [1:0] take_case = {read_request || skip, skip};
    wire [1:0] stays_case = {1'b0, read_request && !kill_fetch};

    genvar grant_case;
    generate
        for (grant_case = 0; grant_case < 2; grant_case = grant_case + 1) begin : g_case
            wire take = take_case[grant_case];
            wire request_stays = stays_case[grant_case];
            wire completing = take && fetch_left == 9'd1;
            wire load = following_valid && (!fetch_active || completing);

            reg active;
            reg killed;
            reg [2:0] carrier;
            reg [16:0] word;
            reg [8:0] left;
            reg [1:0] first_words;

            always @(*) begin
                active = fetch_active;
                killed = fetch_killed || kill_fetch;
                carrier = fetch_carrier;
                word = fetch_word;
                left = fetch_left;
                first_words = fetch_first;
                if (take) begin
                    word = fetch_word + 17'd1;
                    left = fetch_left - 9'd1;
                    first_words = fetch_first - {1'b0, fetch_first != 2'd0};
                    active = !completing;
                end
                if (load) begin
                    active = 1'b1;
                    killed = following_killed;
                    carrier = following_carrier;
                    word = following_start[19:3];
                    left = (following_start[2:0] == 3'd0) ? 9'd256 : 9'd257;
                    first_words = following_killed ? 2'd0 : 2'd2;
                end
            end

            // Ask for a word while fewer than three are held, requested or on their way
            wire [2:0] held_update = {1'b0, slot_count_update} + {2'b00, arriving} + {2'b00, take} + {2'b00, request_stays};
            wire new_request = active && !killed && !request_stays && held_update < 3'd3;
            wire request = request_stays || new_request;
            wire first_request = request && first_words != 2'd0;

            // Next word to fetch of the oldest window that still has words to fetch
            wire next_fetch = active && !killed;
            wire next_following = active && !load && following_valid && !following_killed;
            wire [2:0] shown_carrier = next_fetch ? carrier : (next_following ? following_carrier : next_carrier);
            wire [16:0] shown_word = next_fetch ? word : (next_following ? following_start[19:3] : next_word);

            wire [STATE_BITS-1:0] state = {completing, active, killed, carrier,
                                           word, left, first_words, take,
                                           request, first_request, next_fetch || next_following,
                                           shown_carrier, shown_word, next_fetch};
        end
    endgenerate

    wire [STATE_BITS-1:0] state_update = read_grant ? g_case[1].state : g_case[0].state;

    wire fetch_active_update;
    wire fetch_killed_update;
    wire [2:0] fetch_carrier_update;
    wire [16:0] fetch_word_update;
    wire [8:0] fetch_left_update;
    wire [1:0] fetch_first_update;
    wire taken;
    wire request_update;
    wire first_update;
    wire next_active_update;
    wire [2:0] next_carrier_update;
    wire [16:0] next_word_update;
    wire next_is_fetch_update;

    assign {fetch_done, fetch_active_update, fetch_killed_update, fetch_carrier_update,
            fetch_word_update, fetch_left_update, fetch_first_update, taken,
            request_update, first_update, next_active_update,
            next_carrier_update, next_word_update, next_is_fetch_update} = state_update;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_active <= 1'b0;
            fetch_killed <= 1'b0;
            fetch_carrier <= 3'd0;
            fetch_word <= 17'd0;
            fetch_left <= 9'd0;
            fetch_first <= 2'd0;
            arriving <= 1'b0;
            read_request <= 1'b0;
            read_first <= 1'b0;
        end else begin
            fetch_active <= fetch_active_update;
            fetch_killed <= fetch_killed_update;
            fetch_carrier <= fetch_carrier_update;
            fetch_word <= fetch_word_update;
            fetch_left <= fetch_left_update;
            fetch_first <= fetch_first_update;
            arriving <= taken;
            read_request <= request_update;
            read_first <= first_update;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            next_active <= 1'b0;
            next_carrier <= 3'd0;
            next_word <= 17'd0;
            next_is_fetch <= 1'b0;
        end else begin
            next_active <= next_active_update;
            next_carrier <= next_carrier_update;
            next_word <= next_word_update;
            next_is_fetch <= next_is_fetch_update;
        end
    end

    // Look one cycle ahead for the lane's enable
    assign active_next = in_active_update;
    assign slot_next = in_slot_update;
    assign starve_next = in_active_update && slot_count_update == 2'd0 && !arriving;

endmodule
