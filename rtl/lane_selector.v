// Bin selector
module lane_selector (
    input clk,
    input rst_n,
    input lead,
    input [1:0] lead_window,
    input [105:0] mask,
    output [10:0] position,
    output [1:0] step_window,
    output [1:0] mask_window,
    output [1:0] scale_window,
    output [1:0] pack_window,
    output pack_first,
    output pack_running,
    output pack_keep
);

    // Output position four cycles ahead of the rotator's multiplier
    reg [10:0] count;
    reg running;
    reg [1:0] window;

    wire [10:0] position_now = lead ? 11'd0 : count;
    wire running_now = lead || running;
    wire [1:0] window_now = lead ? lead_window : window;

    assign position = position_now;
    assign step_window = window_now;

    // Signed subcarrier index k of bin bitrev(p), offset into the used band
    wire [10:0] bin;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 11; bit_index = bit_index + 1) begin : g_reverse
            assign bin[bit_index] = position_now[10 - bit_index];
        end
    endgenerate

    wire signed [11:0] band_offset = {bin[10], bin} + 12'sd636;

    reg [10:0] offset_1;
    reg inside_1;

    always @(posedge clk) begin
        offset_1 <= band_offset[10:0];
        inside_1 <= !band_offset[11] && band_offset <= 12'sd1271;
    end

    // RB number, (k + 636) / 12 as a product by 2731 / 2^15, exact up to 1271
    wire [6:0] block = 7'(({11'd0, offset_1} * 22'd2731) >> 15);

    reg [6:0] block_2;
    reg inside_2;

    always @(posedge clk) begin
        block_2 <= block;
        inside_2 <= inside_1;
    end

    // Keep the bin when its RB belongs to the window's group
    wire [127:0] mask_wide = {22'd0, mask};

    reg keep_3;

    always @(posedge clk) begin
        keep_3 <= inside_2 && mask_wide[block_2];
    end

    // Window and marker pipeline to the packer
    reg [8:1] first_pipe;
    reg [8:1] running_pipe;
    reg [1:0] window_pipe [1:8];
    reg [8:4] keep_pipe;

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 11'd0;
            running <= 1'b0;
            window <= 2'd0;
            first_pipe <= 8'd0;
            running_pipe <= 8'd0;
        end else begin
            count <= position_now + 11'd1;
            running <= running_now && position_now != 11'd2047;
            window <= window_now;
            first_pipe <= {first_pipe[7:1], lead};
            running_pipe <= {running_pipe[7:1], running_now};
        end
    end

    always @(posedge clk) begin
        window_pipe[1] <= window_now;
        for (int stage = 2; stage <= 8; stage = stage + 1) begin
            window_pipe[stage] <= window_pipe[stage - 1];
        end
        keep_pipe <= {keep_pipe[7:4], keep_3};
    end

    assign mask_window = window_pipe[2];
    assign scale_window = window_pipe[7];
    assign pack_window = window_pipe[8];
    assign pack_first = first_pipe[8];
    assign pack_running = running_pipe[8];
    assign pack_keep = keep_pipe[8];

endmodule
