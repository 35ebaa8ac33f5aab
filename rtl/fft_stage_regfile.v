// FFT stage with a register-file delay line
module fft_stage_regfile #(
    parameter STAGE = 4,
    parameter LEAD = 0
) (
    input clk,
    input stage_clk,
    input rst_n,
    input run,
    input [31:0] sample,
    input first,
    output [31:0] result,
    output result_first,
    output lead,
    input bist_enable,
    input bist_select,
    input bist_write,
    input [5:0] bist_address,
    input bist_data,
    output [127:0] memory_data,
    input window_held,
    input lane_stalled
);

    localparam DELAY = 1 << (11 - STAGE);
    localparam SAMPLES = DELAY / 64;
    localparam PHASE_BITS = (SAMPLES == 2) ? 1 : 0;
    localparam TICK_BITS = 6 + PHASE_BITS;

    wire [31:0] feedback;
    reg [31:0] delayed;

    fft_butterfly #(
        .DELAY(DELAY),
        .ROTATE(STAGE % 2 == 0),
        .LEAD(LEAD)
    ) u_butterfly (
        .clk(stage_clk),
        .rst_n(rst_n),
        .sample(sample),
        .first(first),
        .delayed(delayed),
        .feedback(feedback),
        .result(result),
        .result_first(result_first),
        .lead(lead)
    );

    // Cycle count of the delay line
    reg [TICK_BITS-1:0] tick;
    wire [TICK_BITS-1:0] tick_next = tick + 1'b1;
    wire [5:0] word_next = tick_next[TICK_BITS-1:PHASE_BITS];

    // Memory pins for the next cycle
    reg ram_read;
    reg ram_write;
    reg [5:0] read_pointer;
    reg [5:0] write_pointer;
    reg [32*SAMPLES-1:0] word;
    wire [63:0] read_word;

    generate
        if (SAMPLES == 2) begin : g_pairs
            // Gather two samples a word; read and write on the even cycles
            always @(posedge stage_clk) begin
                word <= {feedback, word[63:32]};
            end

            always @(posedge stage_clk) begin
                if (!rst_n) begin
                    tick <= {TICK_BITS{1'b0}};
                    ram_read <= 1'b0;
                    ram_write <= 1'b0;
                    read_pointer <= 6'd0;
                    write_pointer <= 6'd0;
                end else begin
                    tick <= tick_next;
                    ram_read <= !tick_next[0];
                    ram_write <= !tick_next[0];
                    read_pointer <= word_next + 6'd1;
                    write_pointer <= word_next - 6'd1;
                end
            end

            always @(posedge stage_clk) begin
                delayed <= tick[0] ? read_word[31:0] : read_word[63:32];
            end
        end else begin : g_single
            // Stage one sample a word and move it every cycle
            always @(posedge stage_clk) begin
                word <= feedback;
            end

            always @(posedge stage_clk) begin
                if (!rst_n) begin
                    tick <= {TICK_BITS{1'b0}};
                    ram_read <= 1'b0;
                    ram_write <= 1'b0;
                    read_pointer <= 6'd0;
                    write_pointer <= 6'd0;
                end else begin
                    tick <= tick_next;
                    ram_read <= 1'b1;
                    ram_write <= 1'b1;
                    read_pointer <= word_next + 6'd3;
                    write_pointer <= word_next;
                end
            end

            always @(posedge stage_clk) begin
                delayed <= read_word[31:0];
            end
        end
    endgenerate

    // Select the memory test inputs while it runs
    // Hold both enables low in reset, since ram_read and ram_write sit on the gated stage clock
    wire read_enable = rst_n && (bist_enable ? bist_select && !bist_write : ram_read && run);
    wire write_enable = rst_n && (bist_enable ? bist_select && bist_write : ram_write && run);
    wire [5:0] read_address = bist_enable ? bist_address : read_pointer;
    wire [5:0] write_address = bist_enable ? bist_address : write_pointer;
    wire [63:0] write_data = bist_enable ? {64{bist_data}} : 64'(word);

    regfile_64x64 u_regfile (
        .clk(clk),
        .read_enable(read_enable),
        .read_address(read_address),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data(write_data),
        .read_data(read_word)
    );

    assign memory_data = {64'd0, read_word};

    // Hold the checks until the first reset, so that a random start state passes.
    // The reset synchronizer can start with its reset low for up to four edges before the pin's
    // level arrives, so the checks arm only after four consecutive edges in reset.
    reg [3:0] reset_edges = 4'd0;
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        reset_edges <= rst_n ? 4'd0 : {reset_edges[2:0], 1'b1};
        if (reset_edges[3]) begin
            checks_armed <= 1'b1;
        end
    end

    // Check the access rules at the edge at which the register file samples its enables.
    // The delay line counts as in use while the lane holds a window and is stalled neither by a
    // full egress queue nor by a starved reader, or while the memory test selects it.
    wire in_use = (window_held && !lane_stalled) || (bist_enable && bist_select);
    wire enabled = read_enable || write_enable;

    always @(posedge clk) begin
        assert (!checks_armed || !enabled || rst_n)
            else $error("%m: delay line enabled in reset, cycle ending at %.3f ns", $realtime);
        assert (!checks_armed || !enabled || in_use)
            else $error("%m: delay line enabled in a cycle that does not use it, cycle ending at %.3f ns", $realtime);
    end

endmodule
