// Egress multiplexer
module egress_mux #(
    parameter LANES = 2
) (
    input                   clk,
    input                   rst_n,
    input                   port_open,

    input  [LANES-1:0]      lane_beat_valid,
    input  [128*LANES-1:0]  lane_beat_data,
    input  [35*LANES-1:0]   lane_beat_tag,
    output [LANES-1:0]      lane_beat_ready,

    input                   report_valid,
    input  [127:0]          report_data,
    input  [34:0]           report_tag,
    output                  report_ready,

    output                  bin_valid,
    output [127:0]          bin_data,
    output [34:0]           bin_tag,
    input                   bin_ready,

    output                  egress_empty
);

    localparam WIDTH = 163;

    // Output stage: the head drives the pins, the spare catches a beat that
    // was moved while bin_ready was low. Only these two registers see bin_ready.
    reg             head_valid;
    reg [WIDTH-1:0] head;
    reg             spare_valid;
    reg [WIDTH-1:0] spare;
    reg             out_valid;
    reg             stage_room;

    // Lane queues of two beats
    reg  [LANES-1:0]       queue_any;
    reg  [LANES-1:0]       lane_ready_q;
    wire [LANES-1:0]       lane_pick;
    wire [WIDTH*LANES-1:0] queue_head;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            reg [WIDTH-1:0] slot0;
            reg [WIDTH-1:0] slot1;
            reg             valid0;
            reg             valid1;
            wire            push = lane_beat_valid[lane] & lane_ready_q[lane];
            wire            pop  = lane_pick[lane];

            // Slot 0 is the queue head
            always @(posedge clk) begin
                if (!rst_n) begin
                    valid0 <= 1'b0;
                    valid1 <= 1'b0;
                end else begin
                    valid0 <= (valid0 & ~pop) | valid1 | push;
                    valid1 <= (valid0 & ~pop & valid1) | (valid0 & ~pop & push) | (valid1 & push);
                end
            end

            always @(posedge clk) begin
                if (~valid0 | (pop & ~valid1))
                    slot0 <= {lane_beat_tag[35*lane +: 35], lane_beat_data[128*lane +: 128]};
                else if (pop)
                    slot0 <= slot1;
                if (~valid1 | pop)
                    slot1 <= {lane_beat_tag[35*lane +: 35], lane_beat_data[128*lane +: 128]};
            end

            wire [1:0] count_next = {1'b0, valid0} + {1'b0, valid1} + {1'b0, push} - {1'b0, pop};

            always @(posedge clk) begin
                if (!rst_n)
                    lane_ready_q[lane] <= 1'b0;
                else
                    lane_ready_q[lane] <= (count_next <= 2'd1);
            end

            always @(*) begin
                queue_any[lane] = valid0;
            end

            assign queue_head[WIDTH*lane +: WIDTH] = slot0;
        end
    endgenerate

    assign lane_beat_ready = lane_ready_q;

    // Reports first, then the lanes in turn
    wire             take_report = stage_room & report_valid;
    wire             take_lane   = stage_room & ~report_valid & (|queue_any);
    wire [LANES-1:0] lane_choice;

    generate
        if (LANES > 1) begin : g_turn
            reg lane1_last;

            // Lane 1 goes when lane 0 has nothing or went last
            wire lane1_turn = queue_any[1] & (~queue_any[0] | ~lane1_last);

            assign lane_choice = {lane1_turn, ~lane1_turn};

            always @(posedge clk) begin
                if (!rst_n)
                    lane1_last <= 1'b0;
                else if (take_lane)
                    lane1_last <= lane1_turn;
            end
        end else begin : g_single
            assign lane_choice = 1'b1;
        end
    endgenerate

    assign lane_pick    = take_lane ? lane_choice : {LANES{1'b0}};
    assign report_ready = take_report;

    reg [WIDTH-1:0] lane_beat;
    integer         index;

    always @(*) begin
        lane_beat = queue_head[WIDTH-1:0];
        for (index = 1; index < LANES; index = index + 1)
            if (lane_choice[index])
                lane_beat = queue_head[WIDTH*index +: WIDTH];
    end

    wire             push_stage = take_report | take_lane;
    wire [WIDTH-1:0] new_beat   = take_report ? {report_tag, report_data} : lane_beat;
    wire             pop_stage  = out_valid & bin_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
            out_valid   <= 1'b0;
            stage_room  <= 1'b0;
        end else begin
            head_valid  <= (head_valid & ~pop_stage) | spare_valid | push_stage;
            spare_valid <= (head_valid & ~pop_stage) & (spare_valid | push_stage);
            out_valid   <= port_open & ((head_valid & ~pop_stage) | spare_valid | push_stage);
            stage_room  <= ~((head_valid & ~pop_stage) & (spare_valid | push_stage));
        end
    end

    always @(posedge clk) begin
        if (~head_valid | pop_stage)
            head <= spare_valid ? spare : new_beat;
        if (~spare_valid)
            spare <= new_beat;
    end

    assign bin_valid = out_valid;
    assign bin_data  = head[127:0];
    assign bin_tag   = head[WIDTH-1:128];

    // Empty when nothing waits in a lane queue or the output stage
    reg empty_q;

    always @(posedge clk) begin
        if (!rst_n)
            empty_q <= 1'b1;
        else
            empty_q <= ~(|queue_any) & ~head_valid & ~spare_valid & ~(|lane_beat_valid);
    end

    assign egress_empty = empty_q;

endmodule
