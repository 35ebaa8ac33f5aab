// Ingress FIFO
module ingress_fifo (
    input         test_en,

    input         write_clk,
    input         write_rst_n,
    input         write_open,
    input         write_valid,
    input  [73:0] write_data,
    output [4:0]  write_used,

    input         read_clk,
    input         read_rst_n,
    input         read_open,
    output        beat_valid,
    output [73:0] beat_data,
    input         beat_ready,
    output        read_reset,
    output        write_shut
);

    localparam DEPTH = 16;

    // Read pointer and output register, read side
    reg  [4:0]  read_binary;
    reg  [4:0]  read_gray;
    reg         head_valid;
    reg  [73:0] head_data;

    // Write pointer, binary and Gray
    reg  [4:0] write_binary;
    reg  [4:0] write_gray;
    wire [4:0] write_binary_next = write_binary + 5'd1;

    always @(posedge write_clk) begin
        if (!write_rst_n) begin
            write_binary <= 5'd0;
            write_gray   <= 5'd0;
        end else if (write_valid) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // Storage, one gated clock per entry
    wire [74*DEPTH-1:0] storage;

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            wire       entry_clk;
            reg [73:0] entry_data;

            clock_gate u_gate (
                .clk         (write_clk),
                .enable      (write_valid & (write_binary[3:0] == entry)),
                .test_enable (test_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_data <= write_data;
            end

            assign storage[74*entry +: 74] = entry_data;
        end
    endgenerate

    // Read pointer seen from the write side
    wire [4:0] read_gray_seen;
    reg  [4:0] read_binary_seen;
    integer    bit_index;

    sync_2ff #(.WIDTH(5)) u_read_pointer_sync (
        .clk (write_clk),
        .d   (read_gray),
        .q   (read_gray_seen)
    );

    always @(*) begin
        read_binary_seen[4] = read_gray_seen[4];
        for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1)
            read_binary_seen[bit_index] = read_binary_seen[bit_index + 1] ^ read_gray_seen[bit_index];
    end

    assign write_used = write_binary - read_binary_seen;

    // Tell the read side that the write side runs. The flag follows
    // write_open, so it falls one cycle before the write pointer is cleared
    // and rises one cycle after it is released.
    reg write_live;

    always @(posedge write_clk) begin
        write_live <= write_open;
    end

    // Read side reset, held until the write side is live
    wire live_seen;
    reg  live_delayed;
    reg  live_settled;
    reg  live_open;

    sync_2ff #(.WIDTH(1)) u_live_sync (
        .clk (read_clk),
        .d   (write_live),
        .q   (live_seen)
    );

    always @(posedge read_clk) begin
        live_delayed <= live_seen;
        live_settled <= live_delayed;
        live_open    <= live_seen & live_delayed & live_settled;
    end

    wire read_run  = read_rst_n & live_settled;
    wire read_gate = read_open & live_open;

    // Write pointer seen from the read side
    wire [4:0] write_gray_seen;

    sync_2ff #(.WIDTH(5)) u_write_pointer_sync (
        .clk (read_clk),
        .d   (write_gray),
        .q   (write_gray_seen)
    );

    // Read pointer and output register
    wire [4:0]  read_binary_next = read_binary + 5'd1;
    wire        empty = (read_gray == write_gray_seen);
    wire        load  = read_gate & ~empty & (~head_valid | beat_ready);

    always @(posedge read_clk) begin
        if (!read_run) begin
            read_binary <= 5'd0;
            read_gray   <= 5'd0;
            head_valid  <= 1'b0;
        end else begin
            if (load) begin
                read_binary <= read_binary_next;
                read_gray   <= read_binary_next ^ (read_binary_next >> 1);
            end
            head_valid <= read_gate & (load | (head_valid & ~beat_ready));
        end
    end

    always @(posedge read_clk) begin
        if (load)
            head_data <= storage[74*read_binary[3:0] +: 74];
    end

    assign beat_valid = head_valid;
    assign beat_data  = head_data;
    assign read_reset = ~read_run;
    assign write_shut = ~live_seen;

endmodule
