// Output scaler, beat packer and egress queue
module lane_packer #(
    parameter DEPTH = 3
) (
    input clk,
    input pipeline_clk,
    input rst_n,
    input run,
    input [31:0] sample,
    input [3:0] exponent,
    input first,
    input running,
    input keep,
    input killed,
    input [2:0] carrier,
    input [3:0] symbol,
    input [1:0] group,
    output window_done,
    output room_next,
    output empty_next,
    output lane_beat_valid,
    output [127:0] lane_beat_data,
    output [34:0] lane_beat_tag,
    input lane_beat_ready
);

    // Scale a component back to the input samples' scale: y 2^(11-e), or rnd(y, e-11) above e = 11
    function automatic [31:0] scale(input [15:0] value, input [3:0] field);
        reg signed [16:0] wide;
        reg signed [16:0] rounded;
        begin
            wide = {value[15], value};
            case (field)
                4'd13: rounded = (wide + 17'sd1) >>> 1;
                4'd14: rounded = (wide + 17'sd2) >>> 2;
                4'd15: rounded = (wide + 17'sd4) >>> 3;
                default: rounded = wide;
            endcase
            if (field > 4'd12) begin
                scale = {{15{rounded[16]}}, rounded};
            end else begin
                scale = {{16{value[15]}}, value} << (4'd12 - field);
            end
        end
    endfunction

    reg [63:0] bin;

    always @(posedge pipeline_clk) begin
        bin <= {scale(sample[31:16], exponent), scale(sample[15:0], exponent)};
    end

    // Position at the packer
    reg [10:0] count;
    wire [10:0] position = first ? 11'd0 : count;
    wire last = position == 11'd2047;
    wire [10:0] index;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 11; bit_index = bit_index + 1) begin : g_reverse
            assign index[bit_index] = position[10 - bit_index];
        end
    endgenerate

    // Gather kept bins in pairs; position 2047 sends the final beat
    reg held_valid;
    reg [63:0] held_bin;
    reg [10:0] held_index;

    wire accept = running && !killed;
    wire pair = held_valid && keep;
    wire push = run && accept && (pair || last);

    wire [63:0] bin0 = held_valid ? held_bin : (keep ? bin : 64'd0);
    wire [10:0] index0 = held_valid ? held_index : (keep ? index : 11'd0);
    wire [63:0] bin1 = pair ? bin : 64'd0;
    wire [10:0] index1 = pair ? index : 11'd0;
    wire [34:0] new_tag = {1'b0, last, group, symbol, carrier, pair, held_valid || keep, index1, index0};
    wire [127:0] new_data = {bin1, bin0};

    assign window_done = run && running && last;

    always @(posedge pipeline_clk) begin
        if (!rst_n) begin
            count <= 11'd0;
            held_valid <= 1'b0;
        end else begin
            count <= position + 11'd1;
            if (accept && keep && !held_valid && !last) begin
                held_valid <= 1'b1;
            end else if (running) begin
                held_valid <= held_valid && !pair && !last;
            end
        end
    end

    always @(posedge pipeline_clk) begin
        if (accept && keep && !held_valid) begin
            held_bin <= bin;
            held_index <= index;
        end
    end

    // Egress queue, head first
    localparam COUNT_BITS = $clog2(DEPTH + 1);

    reg [COUNT_BITS-1:0] queue_count;
    reg head_valid;
    reg [127:0] queue_data [0:DEPTH-1];
    reg [34:0] queue_tag [0:DEPTH-1];

    wire pop = head_valid && lane_beat_ready;
    wire [COUNT_BITS-1:0] remaining = queue_count - {{(COUNT_BITS-1){1'b0}}, pop};
    wire [COUNT_BITS-1:0] count_next = remaining + {{(COUNT_BITS-1){1'b0}}, push};

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= {COUNT_BITS{1'b0}};
            head_valid <= 1'b0;
        end else begin
            queue_count <= count_next;
            head_valid <= count_next != {COUNT_BITS{1'b0}};
        end
    end

    // Move the entries down on a pop and put a new beat behind the last one
    always @(posedge clk) begin
        for (int slot = 0; slot < DEPTH; slot = slot + 1) begin
            if (push && remaining == COUNT_BITS'(slot)) begin
                queue_data[slot] <= new_data;
            end else if (pop && slot + 1 < DEPTH && slot + 1 < queue_count) begin
                queue_data[slot] <= queue_data[(slot + 1) % DEPTH];
            end
        end
    end

    // The head tag is reset, so that no control field is unknown before the first beat
    always @(posedge clk) begin
        for (int slot = 0; slot < DEPTH; slot = slot + 1) begin
            if (!rst_n && slot == 0) begin
                queue_tag[slot] <= 35'd0;
            end else if (push && remaining == COUNT_BITS'(slot)) begin
                queue_tag[slot] <= new_tag;
            end else if (pop && slot + 1 < DEPTH && slot + 1 < queue_count) begin
                queue_tag[slot] <= queue_tag[(slot + 1) % DEPTH];
            end
        end
    end

    assign room_next = count_next < DEPTH;
    assign empty_next = count_next == {COUNT_BITS{1'b0}};
    assign lane_beat_valid = head_valid;
    assign lane_beat_data = queue_data[0];
    assign lane_beat_tag = queue_tag[0];

endmodule
