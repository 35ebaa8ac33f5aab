// FFT stage with a single-port SRAM delay line
module fft_stage_sram #(
    parameter STAGE = 1,
    parameter LEAD = 0,
    parameter ADDRESS_BITS = (STAGE == 3) ? 7 : 8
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
    input [ADDRESS_BITS-1:0] bist_address,
    input bist_data,
    output [127:0] memory_data,
    input window_held,
    input lane_stalled
);

    localparam DELAY = 1 << (11 - STAGE);
    localparam SAMPLES = (STAGE == 1) ? 4 : 2;
    localparam WORD_BITS = 32 * SAMPLES;
    localparam PHASE_BITS = $clog2(SAMPLES);
    localparam TICK_BITS = ADDRESS_BITS + PHASE_BITS;

    // Write phase of the word register, read phase two cycles before the first delayed sample
    localparam [PHASE_BITS-1:0] WRITE_PHASE = PHASE_BITS'((SAMPLES == 4) ? 0 : 1);
    localparam [PHASE_BITS-1:0] READ_PHASE = PHASE_BITS'((SAMPLES == 4) ? 2 : 0);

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
    wire [PHASE_BITS-1:0] phase = tick[PHASE_BITS-1:0];
    wire [PHASE_BITS-1:0] phase_next = tick_next[PHASE_BITS-1:0];
    wire [ADDRESS_BITS-1:0] word_next = tick_next[TICK_BITS-1:PHASE_BITS];

    // Gather samples into the word register
    reg [WORD_BITS-1:0] word;
    wire [31:0] gathered;

    generate
        if (SAMPLES == 4) begin : g_direct
            assign gathered = feedback;
        end else begin : g_staged
            // Stage the sample one cycle, so that writes fall on the odd cycles and reads on the even ones
            reg [31:0] staged;
            always @(posedge stage_clk) begin
                staged <= feedback;
            end
            assign gathered = staged;
        end
    endgenerate

    always @(posedge stage_clk) begin
        word <= {gathered, word[WORD_BITS-1:32]};
    end

    // Memory pins for the next cycle
    reg ram_enable;
    reg ram_write;
    reg [ADDRESS_BITS-1:0] ram_address;

    always @(posedge stage_clk) begin
        if (!rst_n) begin
            tick <= {TICK_BITS{1'b0}};
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
            ram_address <= {ADDRESS_BITS{1'b0}};
        end else begin
            tick <= tick_next;
            ram_enable <= phase_next == WRITE_PHASE || phase_next == READ_PHASE;
            ram_write <= phase_next == WRITE_PHASE;
            if (phase_next == WRITE_PHASE) begin
                ram_address <= word_next - 1'b1;
            end else begin
                ram_address <= word_next + 1'b1;
            end
        end
    end

    // Select the memory test inputs while it runs
    // The enable is held low in reset, because ram_enable sits on the gated stage clock and keeps
    // its value into the first reset cycle.
    wire sram_enable = rst_n && (bist_enable ? bist_select : ram_enable && run);
    wire sram_write = bist_enable ? bist_write : ram_write;
    wire [ADDRESS_BITS-1:0] sram_address = bist_enable ? bist_address : ram_address;
    wire [WORD_BITS-1:0] sram_data = bist_enable ? {WORD_BITS{bist_data}} : word;
    wire [WORD_BITS-1:0] read_word;

    generate
        if (STAGE == 1) begin : g_stage1
            sram_256x128 u_sram (
                .clk(clk),
                .enable(sram_enable),
                .write(sram_write),
                .address(sram_address),
                .write_data(sram_data),
                .read_data(read_word)
            );
        end else if (STAGE == 2) begin : g_stage2
            sram_256x64 u_sram (
                .clk(clk),
                .enable(sram_enable),
                .write(sram_write),
                .address(sram_address),
                .write_data(sram_data),
                .read_data(read_word)
            );
        end else begin : g_stage3
            sram_128x64 u_sram (
                .clk(clk),
                .enable(sram_enable),
                .write(sram_write),
                .address(sram_address),
                .write_data(sram_data),
                .read_data(read_word)
            );
        end
    endgenerate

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

    // Check the access rules at the edge at which the SRAM samples its enable.
    // The delay line counts as in use while the lane holds a window and is stalled neither by a
    // full egress queue nor by a starved reader, or while the memory test selects it.
    wire in_use = (window_held && !lane_stalled) || (bist_enable && bist_select);

    always @(posedge clk) begin
        assert (!checks_armed || !sram_enable || rst_n)
            else $error("%m: delay line enabled in reset, cycle ending at %.3f ns", $realtime);
        assert (!checks_armed || !sram_enable || in_use)
            else $error("%m: delay line enabled in a cycle that does not use it, cycle ending at %.3f ns", $realtime);
    end

    // Take the delayed samples from the read word in order
    wire [PHASE_BITS-1:0] take = phase + 1'b1;

    always @(posedge stage_clk) begin
        delayed <= read_word[32*take +: 32];
    end

    generate
        if (WORD_BITS == 128) begin : g_full_word
            assign memory_data = read_word;
        end else begin : g_half_word
            assign memory_data = {{(128 - WORD_BITS){1'b0}}, read_word};
        end
    endgenerate

endmodule
