// Memory test controller
module mbist_controller #(
    parameter LANES = 2,
    parameter BANKS = 8 * LANES
) (
    input                   clk,
    input                   rst_n,
    input                   start,

    output                  bist_request,
    input                   bist_grant,

    output                  bist_enable,
    output [4:0]            bist_memory,
    output [7:0]            bist_address,
    output                  bist_write,
    output                  bist_data,

    input  [255:0]          bank_read_data,
    input  [128*LANES-1:0]  lane_read_data,

    output                  bist_end,
    output                  done,
    output                  fail,
    output [4:0]            fail_id
);

    // Banks take the first memory ids, then five a lane
    localparam [4:0] FIRST_LANE_MEMORY = 5'(BANKS);
    localparam [4:0] LAST_MEMORY = 5'(BANKS + 5 * LANES - 1);

    localparam [1:0] STATE_IDLE  = 2'd0;
    localparam [1:0] STATE_WAIT  = 2'd1;
    localparam [1:0] STATE_RUN   = 2'd2;
    localparam [1:0] STATE_DRAIN = 2'd3;

    // March C- elements: w0 up, r0w1 up, r1w0 up, r0w1 down, r1w0 down, r0
    localparam [2:0] LAST_ELEMENT = 3'd5;

    reg        start_seen;
    reg [1:0]  state;
    reg        request_q;
    reg        enable_q;
    reg        end_q;
    reg        done_q;
    reg        fail_q;
    reg [4:0]  fail_id_q;
    reg [1:0]  drain_count;

    // Position in the test
    reg [4:0]  memory;
    reg [2:0]  stage;
    reg        lane;
    reg [2:0]  element;
    reg        second;
    reg [7:0]  address;
    reg        write_q;
    reg        data_q;

    // Detect the rising edge of the synchronized start
    always @(posedge clk) begin
        start_seen <= start;
    end

    wire start_edge = start & ~start_seen;

    // Address range of the memory under test
    wire       is_bank = memory < FIRST_LANE_MEMORY;
    wire [7:0] top_address = is_bank        ? 8'd255 :
                             (stage <= 3'd1) ? 8'd255 :
                             (stage == 3'd2) ? 8'd127 : 8'd63;

    wire       two_ops      = (element != 3'd0) & (element != LAST_ELEMENT);
    wire       descending   = (element == 3'd3) | (element == 3'd4);
    wire       last_address = descending ? (address == 8'd0) : (address == top_address);
    wire       op_done      = ~two_ops | second;
    wire       element_done = op_done & last_address;
    wire       memory_done  = element_done & (element == LAST_ELEMENT);
    wire       test_done    = memory_done & (memory == LAST_MEMORY);

    // Next operation
    reg  [4:0] memory_next;
    reg  [2:0] stage_next;
    reg        lane_next;
    reg  [2:0] element_next;
    reg        second_next;
    reg  [7:0] address_next;

    always @(*) begin
        memory_next  = memory;
        stage_next   = stage;
        lane_next    = lane;
        element_next = element;
        second_next  = 1'b0;
        address_next = address;

        if (!op_done) begin
            second_next = 1'b1;
        end else if (!last_address) begin
            address_next = descending ? address - 8'd1 : address + 8'd1;
        end else if (element != LAST_ELEMENT) begin
            element_next = element + 3'd1;
            address_next = ((element == 3'd2) | (element == 3'd3)) ? top_address : 8'd0;
        end else begin
            memory_next  = memory + 5'd1;
            element_next = 3'd0;
            address_next = 8'd0;
            if (memory >= FIRST_LANE_MEMORY) begin
                if (stage == 3'd4) begin
                    stage_next = 3'd0;
                    lane_next  = 1'b1;
                end else begin
                    stage_next = stage + 3'd1;
                end
            end
        end
    end

    // Compare result, three cycles after a read
    wire       mismatch;
    reg  [4:0] compare_memory;

    // Write flag and data bit of an operation
    function automatic [1:0] operation(input [2:0] step, input op_second);
        case (step)
            3'd0:    operation = 2'b10;
            3'd1:    operation = op_second ? 2'b11 : 2'b00;
            3'd2:    operation = op_second ? 2'b10 : 2'b01;
            3'd3:    operation = op_second ? 2'b11 : 2'b00;
            3'd4:    operation = op_second ? 2'b10 : 2'b01;
            default: operation = 2'b00;
        endcase
    endfunction

    wire [1:0] first_operation = operation(3'd0, 1'b0);
    wire [1:0] next_operation  = operation(element_next, second_next);

    // Sequencer
    always @(posedge clk) begin
        if (!rst_n) begin
            state       <= STATE_IDLE;
            request_q   <= 1'b0;
            enable_q    <= 1'b0;
            end_q       <= 1'b0;
            done_q      <= 1'b0;
            fail_q      <= 1'b0;
            fail_id_q   <= 5'd0;
            drain_count <= 2'd0;
            memory      <= 5'd0;
            stage       <= 3'd0;
            lane        <= 1'b0;
            element     <= 3'd0;
            second      <= 1'b0;
            address     <= 8'd0;
            write_q     <= 1'b0;
            data_q      <= 1'b0;
        end else begin
            end_q <= 1'b0;

            case (state)
                STATE_IDLE: begin
                    if (start_edge) begin
                        state     <= STATE_WAIT;
                        request_q <= 1'b1;
                        done_q    <= 1'b0;
                        fail_q    <= 1'b0;
                        fail_id_q <= 5'd0;
                    end
                end

                STATE_WAIT: begin
                    if (bist_grant) begin
                        state    <= STATE_RUN;
                        enable_q <= 1'b1;
                        memory   <= 5'd0;
                        stage    <= 3'd0;
                        lane     <= 1'b0;
                        element  <= 3'd0;
                        second   <= 1'b0;
                        address  <= 8'd0;
                        write_q  <= first_operation[1];
                        data_q   <= first_operation[0];
                    end
                end

                STATE_RUN: begin
                    if (test_done) begin
                        state       <= STATE_DRAIN;
                        write_q     <= 1'b0;
                        drain_count <= 2'd0;
                    end else begin
                        memory  <= memory_next;
                        stage   <= stage_next;
                        lane    <= lane_next;
                        element <= element_next;
                        second  <= second_next;
                        address <= address_next;
                        write_q <= next_operation[1];
                        data_q  <= next_operation[0];
                    end
                end

                default: begin
                    drain_count <= drain_count + 2'd1;
                    if (drain_count == 2'd3) begin
                        state     <= STATE_IDLE;
                        request_q <= 1'b0;
                        enable_q  <= 1'b0;
                        end_q     <= 1'b1;
                        done_q    <= 1'b1;
                    end
                end
            endcase

            if (mismatch && !fail_q) begin
                fail_q    <= 1'b1;
                fail_id_q <= compare_memory;
            end
        end
    end

    // Reads in flight: banks answer one cycle later, lanes two
    wire reading = (state == STATE_RUN) & ~write_q;

    reg        read1;
    reg        read1_bank;
    reg        expect1;
    reg [4:0]  memory1;
    reg        wide1;
    reg        lane1;
    reg        read2;
    reg        read2_bank;
    reg        expect2;
    reg [4:0]  memory2;
    reg        wide2;
    reg        lane2;
    reg [255:0] bank_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            read1 <= 1'b0;
            read2 <= 1'b0;
        end else begin
            read1 <= reading;
            read2 <= read1;
        end
    end

    always @(posedge clk) begin
        read1_bank <= is_bank;
        expect1    <= data_q;
        memory1    <= memory;
        wide1      <= (stage == 3'd0);
        lane1      <= lane;
        read2_bank <= read1_bank;
        expect2    <= expect1;
        memory2    <= memory1;
        wide2      <= wide1;
        lane2      <= lane1;
        bank_word  <= bank_read_data;
    end

    // Compare in sixteen slices, then combine
    wire [127:0] lane_word = (LANES > 1 && lane2) ? lane_read_data[128*LANES-1 -: 128] : lane_read_data[127:0];
    wire [127:0] lane_mask = wide2 ? {128{1'b1}} : {64'd0, {64{1'b1}}};
    wire [255:0] difference = read2_bank ? (bank_word ^ {256{expect2}}) :
                                           {128'd0, (lane_word ^ {128{expect2}}) & lane_mask};

    reg  [15:0] slice_fail;
    reg         compare_valid;
    integer     slice;

    always @(posedge clk) begin
        for (slice = 0; slice < 16; slice = slice + 1)
            slice_fail[slice] <= |difference[16*slice +: 16];
        compare_memory <= memory2;
    end

    always @(posedge clk) begin
        if (!rst_n)
            compare_valid <= 1'b0;
        else
            compare_valid <= read2;
    end

    assign mismatch = compare_valid & (|slice_fail);

    assign bist_request = request_q;
    assign bist_enable  = enable_q;
    assign bist_memory  = memory;
    assign bist_address = address;
    assign bist_write   = write_q;
    assign bist_data    = data_q;
    assign bist_end     = end_q;
    assign done         = done_q;
    assign fail         = fail_q;
    assign fail_id      = fail_id_q;

endmodule
