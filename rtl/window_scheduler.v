// Window scheduler
module window_scheduler #(
    parameter LANES = 2
) (
    input clk,
    input rst_n,
    input test_en,
    input symbol_valid,
    input [2:0] symbol_carrier,
    input [3:0] symbol_number,
    input [19:0] symbol_sample,
    input write_valid,
    input write_pending,
    input [2:0] write_carrier,
    input [16:0] write_word,
    input segment_valid,
    input [2:0] segment_carrier,
    input [13:0] segment_index,
    input [3:0] segment_exponent,
    input restart_valid,
    input [2:0] restart_carrier,
    input [19:0] restart_sample,
    input restart_all,
    input [39:0] applied_offsets,
    input [3:0] applied_groups,
    input applied_set,
    output [2:0] lookup_carrier,
    output lookup_set,
    output [1:0] lookup_group,
    input [105:0] lookup_mask,
    input [15:0] lookup_step,
    output reg [LANES-1:0] issue_valid,
    output reg [2:0] issue_carrier,
    output reg [1:0] issue_group,
    output reg [3:0] issue_symbol,
    output reg [19:0] issue_start,
    output reg [3:0] issue_exponent,
    output [105:0] issue_mask,
    output [15:0] issue_step,
    input [LANES-1:0] lane_ready,
    input [LANES-1:0] lane_idle,
    input [LANES-1:0] next_active,
    input [3*LANES-1:0] next_carrier,
    input [17*LANES-1:0] next_word,
    output [LANES-1:0] kill,
    output reg drop_valid,
    output reg [3:0] drop_kind,
    output reg [2:0] drop_carrier,
    output reg [1:0] drop_group,
    output reg [3:0] drop_symbol,
    input drop_ready,
    input bist_request,
    input egress_empty,
    output reg bist_grant,
    output [4*LANES-1:0] symbol_hold
);

    localparam CARRIERS = 4 * LANES;
    localparam CW = LANES + 1;
    localparam SLOTS = 8 * CARRIERS;
    localparam QW = CW + 5;
    localparam QD = 8 * CARRIERS;
    localparam PW = $clog2(QD);

    localparam [1:0] FREE = 2'd0;
    localparam [1:0] ARMED = 2'd1;
    localparam [1:0] QUEUED = 2'd2;

    // Register the writer's word and segment reports
    reg write_seen;
    reg [CW-1:0] write_seen_carrier;
    reg [16:0] write_seen_word;
    reg segment_seen;
    reg [CW-1:0] segment_seen_carrier;
    reg [5:0] segment_seen_index;
    reg [3:0] segment_seen_exponent;

    always @(posedge clk) begin
        write_seen <= rst_n && write_valid;
        write_seen_carrier <= write_carrier[CW-1:0];
        write_seen_word <= write_word;
        segment_seen <= rst_n && segment_valid;
        segment_seen_carrier <= segment_carrier[CW-1:0];
        segment_seen_index <= segment_index[5:0];
        segment_seen_exponent <= segment_exponent;
    end

    // Add the cyclic prefix to the symbol start
    reg arm1_valid;
    reg [CW-1:0] arm1_carrier;
    reg [3:0] arm1_number;
    reg [19:0] arm1_base;

    always @(posedge clk) begin
        arm1_valid <= rst_n && symbol_valid;
        arm1_carrier <= symbol_carrier[CW-1:0];
        arm1_number <= symbol_number;
        arm1_base <= symbol_sample + (symbol_number == 4'd0 ? 20'd176 : 20'd144);
    end

    // Add each group's offset
    reg arm2_valid;
    reg arm2_cut;
    reg [CW-1:0] arm2_carrier;
    reg [3:0] arm2_number;
    reg arm2_set;
    reg [3:0] arm2_groups;
    reg [7:0] arm2_high;
    reg [19:0] arm2_start [0:3];

    always @(posedge clk) begin
        arm2_valid <= rst_n && arm1_valid;
        // Cut the symbol that is in the first stage when every stream restarts, because the writer took it in the old stream
        arm2_cut <= restart_valid && restart_all;
        arm2_carrier <= arm1_carrier;
        arm2_number <= arm1_number;
        arm2_set <= applied_set;
        arm2_groups <= applied_groups;
        arm2_high <= arm1_base[19:12];
        for (int group = 0; group < 4; group = group + 1) begin
            arm2_start[group] <= arm1_base + {{10{applied_offsets[10*group+9]}}, applied_offsets[10*group +: 10]};
        end
    end

    // Per carrier stream state
    reg [19:0] stream_start [0:CARRIERS-1];
    reg [CARRIERS-1:0] fresh;
    reg [2:0] symbol_count [0:CARRIERS-1];
    reg [16:0] last_word [0:CARRIERS-1];
    reg [3:0] suffix [0:CARRIERS-1][0:5];
    reg [5:0] last_segment [0:CARRIERS-1];

    wire [CARRIERS-1:0] restart_hit;
    wire [CARRIERS-1:0] arm_hit;
    genvar carrier_index;
    generate
        for (carrier_index = 0; carrier_index < CARRIERS; carrier_index = carrier_index + 1) begin : g_carrier
            assign restart_hit[carrier_index] = restart_valid && (restart_all || restart_carrier == 3'(carrier_index));
            assign arm_hit[carrier_index] = arm2_valid && arm2_carrier == CW'(carrier_index);
        end
    endgenerate

    // Let a restart win over an arming of its carrier in the same cycle
    wire [CARRIERS-1:0] arm_cut = arm_hit & (restart_hit | {CARRIERS{arm2_cut}});
    wire [2:0] arm_count = symbol_count[arm2_carrier];

    always @(posedge clk) begin
        for (int carrier = 0; carrier < CARRIERS; carrier = carrier + 1) begin
            if (!rst_n) begin
                stream_start[carrier] <= 20'd0;
                fresh[carrier] <= 1'b1;
                symbol_count[carrier] <= 3'd0;
                last_word[carrier] <= 17'd0;
            end else begin
                if (restart_hit[carrier]) begin
                    stream_start[carrier] <= restart_sample;
                    fresh[carrier] <= 1'b1;
                end else if (arm_hit[carrier] && !arm2_cut) begin
                    fresh[carrier] <= 1'b0;
                end
                if (arm_hit[carrier]) begin
                    symbol_count[carrier] <= symbol_count[carrier] + 3'd1;
                end

                if (write_seen && write_seen_carrier == CW'(carrier)) begin
                    last_word[carrier] <= write_seen_word;
                end else if (restart_hit[carrier]) begin
                    last_word[carrier] <= restart_sample[19:3];
                end
            end
        end
    end

    // Keep the least exponent of the last one to six segments of each carrier
    always @(posedge clk) begin
        for (int carrier = 0; carrier < CARRIERS; carrier = carrier + 1) begin
            if (segment_seen && segment_seen_carrier == CW'(carrier)) begin
                suffix[carrier][0] <= segment_seen_exponent;
                for (int depth = 1; depth < 6; depth = depth + 1) begin
                    suffix[carrier][depth] <= least_of(segment_seen_exponent, suffix[carrier][depth-1]);
                end
            end
            if (!rst_n || (restart_valid && restart_all)) begin
                last_segment[carrier] <= 6'h3f;
            end else if (segment_seen && segment_seen_carrier == CW'(carrier)) begin
                last_segment[carrier] <= segment_seen_index;
            end
        end
    end

    // Check the stream start and the completed segments at arming
    wire segment_here = segment_seen && segment_seen_carrier == arm2_carrier;
    wire [5:0] arm_last = segment_here ? segment_seen_index : last_segment[arm2_carrier];
    reg [3:0] arm_suffix [0:5];
    always @(*) begin
        for (int depth = 0; depth < 6; depth = depth + 1) begin
            if (!segment_here) begin
                arm_suffix[depth] = suffix[arm2_carrier][depth];
            end else if (depth == 0) begin
                arm_suffix[depth] = segment_seen_exponent;
            end else begin
                arm_suffix[depth] = least_of(segment_seen_exponent, suffix[arm2_carrier][depth-1]);
            end
        end
    end

    function automatic [3:0] least_of(input [3:0] first, input [3:0] second);
        least_of = first < second ? first : second;
    endfunction

    wire [19:0] arm_stream_start = stream_start[arm2_carrier];
    wire arm_fresh = fresh[arm2_carrier];
    wire [3:0] arm_before;
    wire [3:0] arm_take;
    wire [3:0] arm_exponent [0:3];

    genvar arm_group;
    generate
        for (arm_group = 0; arm_group < 4; arm_group = arm_group + 1) begin : g_arm
            wire [19:0] behind = arm2_start[arm_group] - arm_stream_start;
            assign arm_before[arm_group] = arm_fresh && behind >= 20'h80000 && !arm2_cut;
            assign arm_take[arm_group] = arm2_groups[arm_group] && !arm_before[arm_group] && !arm2_cut;
            wire [5:0] covered = arm_last - arm2_start[arm_group][11:6];
            // Take the suffix that starts at the window's first segment.
            // A window starts at most 368 samples before its symbol, so six segments cover it at arming.
            wire begun = covered[5:3] == 3'd0;
            wire [2:0] depth = covered[2:0] > 3'd5 ? 3'd5 : covered[2:0];
            assign arm_exponent[arm_group] = begun ? arm_suffix[depth] : 4'd15;
        end
    endgenerate

    // Window slots, index {carrier, parity, group}; a symbol keeps its base once and each window its low start bits
    reg [1:0] state [0:SLOTS-1];
    reg [3:0] exponent [0:SLOTS-1];
    wire [11:0] start_low [0:SLOTS-1];
    wire [1:0] start_carry [0:SLOTS-1];
    wire [7:0] symbol_high [0:2*CARRIERS-1];
    wire [3:0] symbol_number_table [0:2*CARRIERS-1];
    wire [2*CARRIERS-1:0] symbol_set;
    wire [1:0] symbol_epoch [0:2*CARRIERS-1];

    genvar symbol_slot;
    generate
        for (symbol_slot = 0; symbol_slot < 2 * CARRIERS; symbol_slot = symbol_slot + 1) begin : g_symbol
            wire arm_here = arm2_valid && arm2_carrier == CW'(symbol_slot / 2) && arm_count[0] == 1'(symbol_slot % 2);
            wire table_clk;
            reg [7:0] high_table;
            reg [3:0] number_table;
            reg set_table;
            reg [1:0] epoch_table;
            reg [11:0] low_table [0:3];
            reg [1:0] carry_table [0:3];
            clock_gate u_gate (
                .clk(clk),
                .enable(arm_here),
                .test_enable(test_en),
                .gated_clk(table_clk)
            );
            always @(posedge table_clk) begin
                high_table <= arm2_high;
                number_table <= arm2_number;
                set_table <= arm2_set;
                epoch_table <= arm_count[2:1];
                for (int group = 0; group < 4; group = group + 1) begin
                    low_table[group] <= arm2_start[group][11:0];
                    carry_table[group] <= 2'(arm2_start[group][19:12] - arm2_high);
                end
            end
            assign symbol_high[symbol_slot] = high_table;
            assign symbol_number_table[symbol_slot] = number_table;
            assign symbol_set[symbol_slot] = set_table;
            assign symbol_epoch[symbol_slot] = epoch_table;
            genvar window_group;
            for (window_group = 0; window_group < 4; window_group = window_group + 1) begin : g_window
                assign start_low[4*symbol_slot+window_group] = low_table[window_group];
                assign start_carry[4*symbol_slot+window_group] = carry_table[window_group];
            end
        end
    endgenerate

    // Select the eight slots of the writing carrier and of the segment's carrier
    wire [5:0] release_on_boundary = write_seen_word[8:3] - 6'd31;
    wire [5:0] release_off_boundary = write_seen_word[8:3] - 6'd32;
    wire segment_end_write = write_seen && write_seen_word[2:0] == 3'd7;
    wire [7:0] release_hit;
    wire [7:0] segment_in;

    genvar local_slot;
    generate
        for (local_slot = 0; local_slot < 8; local_slot = local_slot + 1) begin : g_local
            wire [11:0] write_low = start_low[{write_seen_carrier, 3'(local_slot)}];
            wire [5:0] release_target = |write_low[5:0] ? release_off_boundary : release_on_boundary;
            assign release_hit[local_slot] = segment_end_write && state[{write_seen_carrier, 3'(local_slot)}] == ARMED
                                           && write_low[11:6] == release_target;
            wire [5:0] segment_first = start_low[{segment_seen_carrier, 3'(local_slot)}][11:6];
            wire [5:0] into = segment_seen_index - segment_first;
            assign segment_in[local_slot] = segment_seen && state[{segment_seen_carrier, 3'(local_slot)}] == ARMED
                                          && into <= 6'd32;
        end
    endgenerate

    // Purge queued windows that leave their slots in this cycle: every window of a restarted carrier,
    // and the old windows of a slot that its next symbol arms. Their records report them instead.
    wire [2*CARRIERS-1:0] purge;

    genvar purge_slot;
    generate
        for (purge_slot = 0; purge_slot < 2 * CARRIERS; purge_slot = purge_slot + 1) begin : g_purge
            assign purge[purge_slot] = restart_hit[purge_slot / 2] || (arm_hit[purge_slot / 2] && arm_count[0] == 1'(purge_slot % 2));
        end
    endgenerate

    // Queue the released windows of one write as one entry {carrier, parity, groups}.
    // The entry is registered before it is written to the queue, because the release logic and the
    // queue's 8C rows do not fit in one cycle. Windows purged in either cycle lose their groups, and
    // an entry with no group left is still written.
    wire push_parity = |release_hit[7:4];
    wire [3:0] push_groups = (push_parity ? release_hit[7:4] : release_hit[3:0])
                           & {4{!purge[{write_seen_carrier, push_parity}]}};
    wire flush = restart_valid && restart_all;
    reg push;
    reg [QW-1:0] push_held;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            push <= 1'b0;
        end else begin
            push <= |release_hit;
        end
        push_held <= {write_seen_carrier, push_parity, push_groups};
    end

    wire [QW-1:0] push_entry = {push_held[QW-1:4], push_held[3:0] & {4{!purge[push_held[QW-1:4]]}}};

    // Restart records: occupied windows of each carrier and their symbols, until reported.
    // Each carrier has two, so that a restart while the other is still reported keeps its own windows.
    reg [7:0] restart_windows [0:CARRIERS-1][0:1];
    reg [3:0] restart_symbol [0:CARRIERS-1][0:1][0:1];
    reg [CARRIERS-1:0] restart_oldest;

    // Expired records: windows still waiting when their slot's next symbol arms
    reg [3:0] expired_groups [0:CARRIERS-1];
    reg [3:0] expired_symbol [0:CARRIERS-1];

    // Candidate stage, filled from the queue head
    reg candidate_valid;
    reg [CW-1:0] candidate_carrier;
    reg [2:0] candidate_count;
    reg [1:0] candidate_group;
    reg [3:0] candidate_symbol;
    reg [19:0] candidate_start;
    reg [3:0] candidate_exponent;
    reg candidate_set;

    wire [CW+2:0] candidate_slot = {candidate_carrier, candidate_count[0], candidate_group};
    wire issue_go;
    wire candidate_leave;
    wire candidate_consume;

    // Advance each window's state and exponent
    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
            localparam integer OWNER = slot / 8;
            wire arm_here = arm_hit[OWNER] && arm_count[0] == 1'((slot / 4) % 2);
            wire release_here = write_seen_carrier == CW'(OWNER) && release_hit[slot % 8];
            wire segment_here_slot = segment_seen_carrier == CW'(OWNER) && segment_in[slot % 8];
            wire consumed = candidate_consume && candidate_slot == (CW+3)'(slot);

            always @(posedge clk) begin
                if (!rst_n) begin
                    state[slot] <= FREE;
                end else if (restart_hit[OWNER]) begin
                    state[slot] <= FREE;
                end else if (arm_here) begin
                    state[slot] <= arm_take[slot % 4] ? ARMED : FREE;
                end else if (consumed) begin
                    state[slot] <= FREE;
                end else if (release_here) begin
                    state[slot] <= QUEUED;
                end
            end

            always @(posedge clk) begin
                if (arm_here) begin
                    exponent[slot] <= arm_exponent[slot % 4];
                end else if (segment_here_slot && segment_seen_exponent < exponent[slot]) begin
                    exponent[slot] <= segment_seen_exponent;
                end
            end
        end
    endgenerate

    // Release queue, deep enough for every window released within one deadline.
    // The head never waits longer than its deadline, and one carrier releases at most eight events in that time.
    wire [QW-1:0] queue [0:QD-1];
    reg [PW-1:0] queue_write;
    reg [PW-1:0] queue_read;
    reg [PW:0] queue_count;

    reg head_valid;
    reg [CW-1:0] head_carrier;
    reg head_parity;
    reg [3:0] head_groups;

    wire candidate_restarting = restart_hit[candidate_carrier];
    wire candidate_room = !candidate_valid || candidate_leave || candidate_restarting;
    wire head_empty = !head_valid || head_groups == 4'd0;
    wire head_load = head_empty && queue_count != 0;
    wire head_purged = purge[{head_carrier, head_parity}];

    // Pick the head's lowest remaining group
    reg [1:0] head_pick;
    always @(*) begin
        head_pick = 2'd0;
        for (int group = 3; group >= 0; group = group - 1) begin
            if (head_groups[group]) begin
                head_pick = 2'(group);
            end
        end
    end

    wire head_move = !head_empty && !head_purged && candidate_room;
    wire [CW+2:0] head_window = {head_carrier, head_parity, head_pick};
    wire [CW:0] head_symbol_slot = {head_carrier, head_parity};
    wire [1:0] head_epoch = symbol_epoch[head_symbol_slot];
    wire [7:0] head_high = symbol_high[head_symbol_slot] + {{6{start_carry[head_window][1]}}, start_carry[head_window]};

    // Gate each queue row's clock with its write or purge
    genvar row;
    generate
        for (row = 0; row < QD; row = row + 1) begin : g_queue
            wire row_clk;
            reg [QW-1:0] entry;
            wire row_push = push && queue_write == PW'(row);
            wire row_purge = purge[entry[QW-1:4]];
            clock_gate u_gate (
                .clk(clk),
                .enable(row_push || row_purge),
                .test_enable(test_en),
                .gated_clk(row_clk)
            );
            always @(posedge row_clk) begin
                if (row_push) begin
                    entry <= push_entry;
                end else begin
                    entry[3:0] <= 4'd0;
                end
            end
            assign queue[row] = entry;
        end
    endgenerate

    wire [QW-1:0] queue_head = queue[queue_read];
    wire [3:0] queue_head_groups = queue_head[3:0] & {4{!purge[queue_head[QW-1:4]]}};

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            queue_write <= '0;
            queue_read <= '0;
            queue_count <= '0;
            head_valid <= 1'b0;
        end else begin
            if (push) begin
                queue_write <= queue_write + 1'b1;
            end
            if (head_load) begin
                queue_read <= queue_read + 1'b1;
            end
            queue_count <= queue_count + (PW+1)'(push) - (PW+1)'(head_load);
            if (head_load) begin
                head_valid <= 1'b1;
                {head_carrier, head_parity} <= queue_head[QW-1:4];
                head_groups <= queue_head_groups;
            end else if (head_empty) begin
                head_valid <= 1'b0;
            end else if (head_purged) begin
                head_groups <= 4'd0;
            end else if (head_move) begin
                head_groups[head_pick] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            candidate_valid <= 1'b0;
        end else if (candidate_room) begin
            candidate_valid <= head_move;
        end
        if (head_move) begin
            candidate_carrier <= head_carrier;
            candidate_count <= {head_epoch, head_parity};
            candidate_group <= head_pick;
            candidate_symbol <= symbol_number_table[head_symbol_slot];
            candidate_start <= {head_high, start_low[head_window]};
            candidate_exponent <= exponent[head_window];
            candidate_set <= symbol_set[head_symbol_slot];
        end
    end

    // Judge the candidate against its carrier's symbol count and last written word.
    // The configuration store writes symbol n + 2's set in the cycle before its first arming stage,
    // so a symbol in either arming stage counts as started.
    wire [2:0] carrier_count = symbol_count[candidate_carrier];
    wire [2:0] age = carrier_count - candidate_count;
    wire candidate_first_stage = arm1_valid && arm1_carrier == candidate_carrier;
    wire candidate_arming = arm_hit[candidate_carrier];
    wire [3:0] candidate_reach = 4'(age) + 4'(candidate_first_stage) + 4'(candidate_arming);
    wire candidate_expired = candidate_reach >= 4'd3;

    // Take the writer's waiting word too, because a lane shows a new window only two cycles after its issue
    // and the word may be written in the issue cycle
    wire writing_here = write_seen && write_seen_carrier == candidate_carrier;
    wire [16:0] carrier_word = writing_here ? write_seen_word : last_word[candidate_carrier];
    wire [16:0] overwritten = carrier_word - candidate_start[19:3];
    wire pending_here = write_pending && write_carrier == 3'(candidate_carrier);
    wire [16:0] overwritten_pending = write_word - candidate_start[19:3];
    wire candidate_deadline = (overwritten >= 17'd512 && !overwritten[16])
                            || (pending_here && overwritten_pending >= 17'd512 && !overwritten_pending[16]);

    wire candidate_judged = candidate_valid && !candidate_restarting;
    wire candidate_drop = candidate_judged && (candidate_expired || candidate_deadline);

    // Issue the candidate to a ready lane, lane 0 first.
    // A lane keeps lane_ready high until it sees an issue, so the registered decision is safe.
    // Hold issue from the memory test's request until the restart that ends it has flushed the queue,
    // because the request falls a few cycles before the writer's restart reaches this unit.
    reg bist_hold;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            bist_hold <= 1'b0;
        end else if (bist_request) begin
            bist_hold <= 1'b1;
        end
    end

    wire [LANES-1:0] lane_free = lane_ready & ~issue_valid;
    assign issue_go = candidate_judged && !candidate_expired && !candidate_deadline
                    && !bist_request && !bist_hold && |lane_free;
    assign candidate_leave = issue_go || candidate_drop;
    assign candidate_consume = candidate_leave;
    wire issue_lane = !lane_free[0];
    wire [16:0] candidate_last = 17'((candidate_start + 20'd2047) >> 3);

    // Look up the candidate's mask and step; they arrive with the issue
    assign lookup_carrier = 3'(candidate_carrier);
    assign lookup_set = candidate_set;
    assign lookup_group = candidate_group;
    assign issue_mask = lookup_mask;
    assign issue_step = lookup_step;

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= '0;
        end else begin
            issue_valid <= issue_go ? LANES'(1) << issue_lane : '0;
        end
        if (issue_go) begin
            issue_carrier <= 3'(candidate_carrier);
            issue_group <= candidate_group;
            issue_symbol <= candidate_symbol;
            issue_start <= candidate_start;
            issue_exponent <= candidate_exponent;
        end
    end

    // Grant the memory test once the lanes and egress are empty
    always @(posedge clk) begin
        bist_grant <= rst_n && bist_request && &lane_idle && egress_empty && ~|issue_valid;
    end

    // Drop report queue for windows judged at the head, {expired, carrier, group, symbol}
    localparam DW = 10;
    reg [DW-1:0] drop_queue [0:7];
    reg [2:0] drop_write;
    reg [2:0] drop_read;
    reg [3:0] drop_count;
    wire drop_full = drop_count[3];
    wire drop_push = candidate_drop && !drop_full;
    wire drop_pop;

    always @(posedge clk) begin
        if (drop_push) begin
            drop_queue[drop_write] <= {candidate_expired, 3'(candidate_carrier), candidate_group, candidate_symbol};
        end
        if (!rst_n) begin
            drop_write <= 3'd0;
            drop_read <= 3'd0;
            drop_count <= 4'd0;
        end else begin
            if (drop_push) begin
                drop_write <= drop_write + 3'd1;
            end
            if (drop_pop) begin
                drop_read <= drop_read + 3'd1;
            end
            drop_count <= drop_count + 4'(drop_push) - 4'(drop_pop);
        end
    end

    // Kill a lane's window when the writer overwrites its next word, and track which window that is
    wire [LANES-1:0] overtaken_push;
    wire [8:0] overtaken_record [0:LANES-1];

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [CW-1:0] lane_carrier_next = next_carrier[3*lane +: CW];
            wire [16:0] lane_word_next = next_word[17*lane +: 17];
            wire [16:0] distance = write_seen_word - lane_word_next;
            reg kill_hold;
            assign kill[lane] = write_seen && next_active[lane] && lane_carrier_next == write_seen_carrier
                              && distance >= 17'd512 && !distance[16] && !kill_hold;

            always @(posedge clk) begin
                kill_hold <= rst_n && kill[lane];
            end

            // Oldest window that still fetches (a) and the one waiting behind it (b)
            reg a_valid;
            reg a_seen_last;
            reg [CW-1:0] a_carrier;
            reg [16:0] a_last;
            reg [5:0] a_tag;
            reg b_valid;
            reg [CW-1:0] b_carrier;
            reg [16:0] b_last;
            reg [5:0] b_tag;

            wire at_last = next_active[lane] && lane_carrier_next == a_carrier && lane_word_next == a_last;
            wire a_finished = a_valid && a_seen_last && !at_last;
            wire victim_b = a_finished || !a_valid;
            wire a_leaves = a_finished || (kill[lane] && !victim_b);
            wire b_killed = kill[lane] && victim_b;
            wire issue_here = issue_go && issue_lane == lane;
            wire [5:0] issue_tag = {candidate_group, candidate_symbol};

            assign overtaken_push[lane] = kill[lane];
            assign overtaken_record[lane] = victim_b ? {3'(b_carrier), b_tag} : {3'(a_carrier), a_tag};

            always @(posedge clk) begin
                if (!rst_n) begin
                    a_valid <= 1'b0;
                    b_valid <= 1'b0;
                    a_seen_last <= 1'b0;
                end else if (a_leaves) begin
                    a_valid <= (b_valid && !b_killed) || issue_here;
                    a_seen_last <= 1'b0;
                    if (b_valid && !b_killed) begin
                        a_carrier <= b_carrier;
                        a_last <= b_last;
                        a_tag <= b_tag;
                        b_valid <= issue_here;
                    end else begin
                        a_carrier <= candidate_carrier;
                        a_last <= candidate_last;
                        a_tag <= issue_tag;
                        b_valid <= 1'b0;
                    end
                    if (b_valid && !b_killed && issue_here) begin
                        b_carrier <= candidate_carrier;
                        b_last <= candidate_last;
                        b_tag <= issue_tag;
                    end
                end else begin
                    a_seen_last <= a_seen_last || at_last;
                    if (!a_valid && issue_here) begin
                        a_valid <= 1'b1;
                        a_carrier <= candidate_carrier;
                        a_last <= candidate_last;
                        a_tag <= issue_tag;
                    end else if (issue_here) begin
                        b_valid <= 1'b1;
                        b_carrier <= candidate_carrier;
                        b_last <= candidate_last;
                        b_tag <= issue_tag;
                    end else if (b_killed) begin
                        b_valid <= 1'b0;
                    end
                end
            end
        end
    endgenerate

    // Hold windows dropped at arming, per carrier: before their stream start, or cut by a restart.
    // The cut windows keep their own record, because the arming symbol's slots may hold recorded windows of symbol n - 2.
    reg [3:0] before_groups [0:CARRIERS-1];
    reg [3:0] cut_groups [0:CARRIERS-1];
    reg [3:0] before_symbol [0:CARRIERS-1];

    // Hold overtaken windows, two per lane, oldest first
    reg [1:0] overtaken_valid [0:LANES-1];
    reg [8:0] overtaken_entry [0:LANES-1][0:1];

    // Choose the next report: head drops, restarts, cut symbols, stream starts, expired windows, then overtaken windows
    reg report_found;
    reg [3:0] report_kind;
    reg [2:0] report_carrier;
    reg [1:0] report_group;
    reg [3:0] report_symbol;
    reg report_queue;
    reg report_restart;
    reg [CW-1:0] report_restart_carrier;
    reg report_restart_record;
    reg [2:0] report_restart_window;
    reg report_cut;
    reg [CW-1:0] report_cut_carrier;
    reg [1:0] report_cut_group;
    reg report_before;
    reg [CW-1:0] report_before_carrier;
    reg [1:0] report_before_group;
    reg report_expired;
    reg [CW-1:0] report_expired_carrier;
    reg [1:0] report_expired_group;
    reg report_overtaken;
    reg [LANES-1:0] report_lane;

    wire [DW-1:0] drop_head = drop_queue[drop_read];

    always @(*) begin
        report_found = 1'b0;
        report_kind = 4'd0;
        report_carrier = 3'd0;
        report_group = 2'd0;
        report_symbol = 4'd0;
        report_queue = 1'b0;
        report_restart = 1'b0;
        report_restart_carrier = '0;
        report_restart_record = 1'b0;
        report_restart_window = 3'd0;
        report_cut = 1'b0;
        report_cut_carrier = '0;
        report_cut_group = 2'd0;
        report_before = 1'b0;
        report_before_carrier = '0;
        report_before_group = 2'd0;
        report_expired = 1'b0;
        report_expired_carrier = '0;
        report_expired_group = 2'd0;
        report_overtaken = 1'b0;
        report_lane = '0;
        for (int carrier = CARRIERS - 1; carrier >= 0; carrier = carrier - 1) begin
            if (|restart_windows[carrier][0] || |restart_windows[carrier][1]) begin
                report_restart = 1'b1;
                report_restart_carrier = CW'(carrier);
            end
        end
        report_restart_record = restart_oldest[report_restart_carrier];
        if (restart_windows[report_restart_carrier][report_restart_record] == 8'd0) begin
            report_restart_record = !report_restart_record;
        end
        for (int index = 7; index >= 0; index = index - 1) begin
            if (restart_windows[report_restart_carrier][report_restart_record][index]) begin
                report_restart_window = 3'(index);
            end
        end
        for (int index = 4 * CARRIERS - 1; index >= 0; index = index - 1) begin
            if (cut_groups[index / 4][index % 4]) begin
                report_cut = 1'b1;
                report_cut_carrier = CW'(index / 4);
                report_cut_group = 2'(index % 4);
            end
        end
        for (int index = 4 * CARRIERS - 1; index >= 0; index = index - 1) begin
            if (before_groups[index / 4][index % 4]) begin
                report_before = 1'b1;
                report_before_carrier = CW'(index / 4);
                report_before_group = 2'(index % 4);
            end
        end
        for (int index = 4 * CARRIERS - 1; index >= 0; index = index - 1) begin
            if (expired_groups[index / 4][index % 4]) begin
                report_expired = 1'b1;
                report_expired_carrier = CW'(index / 4);
                report_expired_group = 2'(index % 4);
            end
        end
        for (int index = LANES - 1; index >= 0; index = index - 1) begin
            if (overtaken_valid[index][0]) begin
                report_overtaken = 1'b1;
                report_lane = LANES'(1) << index;
            end
        end
        if (drop_count != 4'd0) begin
            report_found = 1'b1;
            report_queue = 1'b1;
            report_restart = 1'b0;
            report_cut = 1'b0;
            report_before = 1'b0;
            report_expired = 1'b0;
            report_overtaken = 1'b0;
            report_kind = drop_head[9] ? 4'd11 : 4'd8;
            report_carrier = drop_head[8:6];
            report_group = drop_head[5:4];
            report_symbol = drop_head[3:0];
        end else if (report_restart) begin
            report_found = 1'b1;
            report_cut = 1'b0;
            report_before = 1'b0;
            report_expired = 1'b0;
            report_overtaken = 1'b0;
            report_kind = 4'd12;
            report_carrier = 3'(report_restart_carrier);
            report_group = report_restart_window[1:0];
            report_symbol = restart_symbol[report_restart_carrier][report_restart_record][report_restart_window[2]];
        end else if (report_cut) begin
            report_found = 1'b1;
            report_before = 1'b0;
            report_expired = 1'b0;
            report_overtaken = 1'b0;
            report_kind = 4'd12;
            report_carrier = 3'(report_cut_carrier);
            report_group = report_cut_group;
            report_symbol = before_symbol[report_cut_carrier];
        end else if (report_before) begin
            report_found = 1'b1;
            report_expired = 1'b0;
            report_overtaken = 1'b0;
            report_kind = 4'd10;
            report_carrier = 3'(report_before_carrier);
            report_group = report_before_group;
            report_symbol = before_symbol[report_before_carrier];
        end else if (report_expired) begin
            report_found = 1'b1;
            report_overtaken = 1'b0;
            report_kind = 4'd11;
            report_carrier = 3'(report_expired_carrier);
            report_group = report_expired_group;
            report_symbol = expired_symbol[report_expired_carrier];
        end else if (report_overtaken) begin
            report_found = 1'b1;
            for (int index = LANES - 1; index >= 0; index = index - 1) begin
                if (report_lane[index]) begin
                    report_kind = 4'd9;
                    report_carrier = overtaken_entry[index][0][8:6];
                    report_group = overtaken_entry[index][0][5:4];
                    report_symbol = overtaken_entry[index][0][3:0];
                end
            end
        end
    end

    wire report_take = report_found && (!drop_valid || drop_ready);
    assign drop_pop = report_take && report_queue;

    always @(posedge clk) begin
        if (!rst_n) begin
            drop_valid <= 1'b0;
        end else if (report_take) begin
            drop_valid <= 1'b1;
        end else if (drop_ready) begin
            drop_valid <= 1'b0;
        end
        if (report_take) begin
            drop_kind <= report_kind;
            drop_carrier <= report_carrier;
            drop_group <= report_group;
            drop_symbol <= report_symbol;
        end
    end

    // Record the occupied windows of a restarted carrier, in the other record while the oldest one is
    // still reported. An arming waits for both, so the second one is empty when it is needed.
    function automatic [3:0] occupied(input integer carrier, input integer parity);
        for (int group = 0; group < 4; group = group + 1) begin
            occupied[group] = state[8*carrier+4*parity+group] != FREE;
        end
    endfunction

    genvar record_carrier;
    generate
        for (record_carrier = 0; record_carrier < CARRIERS; record_carrier = record_carrier + 1) begin : g_restart
            wire oldest = restart_oldest[record_carrier];
            wire oldest_busy = |restart_windows[record_carrier][oldest];
            wire target = oldest_busy ? !oldest : oldest;
            wire here = restart_hit[record_carrier];
            wire [7:0] taken = (report_take && report_restart && report_restart_carrier == CW'(record_carrier))
                             ? 8'd1 << report_restart_window : 8'd0;
            wire [7:0] left_0 = restart_windows[record_carrier][0] & ~(report_restart_record ? 8'd0 : taken);
            wire [7:0] left_1 = restart_windows[record_carrier][1] & ~(report_restart_record ? taken : 8'd0);
            wire [7:0] windows = {occupied(record_carrier, 1), occupied(record_carrier, 0)};
            wire other_busy = |restart_windows[record_carrier][!oldest];

            always @(posedge clk) begin
                if (!rst_n) begin
                    restart_windows[record_carrier][0] <= 8'd0;
                    restart_windows[record_carrier][1] <= 8'd0;
                    restart_oldest[record_carrier] <= 1'b0;
                end else begin
                    restart_windows[record_carrier][0] <= left_0 | ((here && !target) ? windows : 8'd0);
                    restart_windows[record_carrier][1] <= left_1 | ((here && target) ? windows : 8'd0);
                    // Let the other record become the oldest once the oldest is empty.
                    // A restart in that cycle takes the empty one, which then is the newer.
                    if (!oldest_busy && other_busy) begin
                        restart_oldest[record_carrier] <= !oldest;
                    end
                end
                for (int parity = 0; parity < 2; parity = parity + 1) begin
                    if (here && |occupied(record_carrier, parity)) begin
                        restart_symbol[record_carrier][target][parity] <= symbol_number_table[2*record_carrier+parity];
                    end
                end
            end
        end
    endgenerate

    // Update the records of windows dropped at arming. A window that still waits in the arming
    // parity's slot expires, unless it is the candidate, which is dropped as expired where it stands.
    genvar arm_carrier;
    generate
        for (arm_carrier = 0; arm_carrier < CARRIERS; arm_carrier = arm_carrier + 1) begin : g_arm_record
            wire candidate_here = candidate_valid && candidate_carrier == CW'(arm_carrier) && candidate_count[0] == arm_count[0];
            wire [3:0] waiting = occupied(arm_carrier, 32'(arm_count[0])) & ~({3'd0, candidate_here} << candidate_group);
            wire expiring = arm_hit[arm_carrier] && !restart_hit[arm_carrier];
            wire [3:0] before_taken = {3'd0, report_take && report_before && report_before_carrier == CW'(arm_carrier)} << report_before_group;
            wire [3:0] cut_taken = {3'd0, report_take && report_cut && report_cut_carrier == CW'(arm_carrier)} << report_cut_group;
            wire [3:0] expired_taken = {3'd0, report_take && report_expired && report_expired_carrier == CW'(arm_carrier)} << report_expired_group;

            always @(posedge clk) begin
                if (!rst_n) begin
                    before_groups[arm_carrier] <= 4'd0;
                    cut_groups[arm_carrier] <= 4'd0;
                    expired_groups[arm_carrier] <= 4'd0;
                end else begin
                    before_groups[arm_carrier] <= (before_groups[arm_carrier] & ~before_taken)
                                                | (arm_hit[arm_carrier] ? arm2_groups & arm_before : 4'd0);
                    cut_groups[arm_carrier] <= (cut_groups[arm_carrier] & ~cut_taken)
                                             | (arm_cut[arm_carrier] ? arm2_groups & ~arm_before : 4'd0);
                    expired_groups[arm_carrier] <= (expired_groups[arm_carrier] & ~expired_taken)
                                                 | (expiring ? waiting : 4'd0);
                end
                if (arm_hit[arm_carrier] && |(arm2_groups & (arm_before | {4{arm_cut[arm_carrier]}}))) begin
                    before_symbol[arm_carrier] <= arm2_number;
                end
                if (expiring && |waiting) begin
                    expired_symbol[arm_carrier] <= symbol_number_table[2*arm_carrier+arm_count[0]];
                end
            end
        end
    endgenerate

    // Hold a carrier's next start of symbol while one is arming or its drop records wait, so that
    // no record takes a second drop before the first is reported
    genvar hold_carrier;
    generate
        for (hold_carrier = 0; hold_carrier < CARRIERS; hold_carrier = hold_carrier + 1) begin : g_hold
            assign symbol_hold[hold_carrier] = (symbol_valid && symbol_carrier == 3'(hold_carrier))
                                             || (arm1_valid && arm1_carrier == CW'(hold_carrier))
                                             || arm_hit[hold_carrier]
                                             || |restart_windows[hold_carrier][0] || |restart_windows[hold_carrier][1]
                                             || |before_groups[hold_carrier] || |cut_groups[hold_carrier]
                                             || |expired_groups[hold_carrier];
        end
    endgenerate

    // Update the overtaken records
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_overtaken
            wire pop = report_take && report_overtaken && report_lane[lane];
            wire [1:0] kept = pop ? {1'b0, overtaken_valid[lane][1]} : overtaken_valid[lane];
            always @(posedge clk) begin
                if (!rst_n) begin
                    overtaken_valid[lane] <= 2'b00;
                end else if (overtaken_push[lane]) begin
                    overtaken_valid[lane] <= kept[0] ? 2'b11 : 2'b01;
                end else begin
                    overtaken_valid[lane] <= kept;
                end
                if (pop) begin
                    overtaken_entry[lane][0] <= overtaken_entry[lane][1];
                end
                if (overtaken_push[lane]) begin
                    if (kept[0]) begin
                        overtaken_entry[lane][1] <= overtaken_record[lane];
                    end else begin
                        overtaken_entry[lane][0] <= overtaken_record[lane];
                    end
                end
            end
        end
    endgenerate

endmodule
