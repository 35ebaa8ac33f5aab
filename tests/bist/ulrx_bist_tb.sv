// Memory test through the test pins
`timescale 1ns/100fs

module ulrx_bist_tb;

    localparam real CORE_HALF = 0.3545;
    localparam real RX_HALF   = 1.01725;
    localparam int  RESET_RX_CYCLES = 32;
    localparam int  MARGIN_CYCLES = 512;

    // A March C- test takes ten operations a word
    localparam int  LANE_WORDS = 256 + 256 + 128 + 64 + 64;

    logic         rx_clk = 1'b0;
    logic         core_clk = 1'b0;
    logic         rx_rst_n = 1'b0;
    logic         core_rst_n = 1'b0;

    logic         s_axis_tready;
    logic         bin_valid;
    logic [127:0] bin_data;
    logic [34:0]  bin_tag;
    logic [31:0]  test_scan_out;
    logic         test_bist_start = 1'b0;
    logic         test_bist_done;
    logic         test_bist_fail;
    logic [4:0]   test_bist_fail_id;

    ulrx dut (
        .rx_clk            (rx_clk),
        .rx_rst_n          (rx_rst_n),
        .s_axis_tvalid     (1'b0),
        .s_axis_tready     (s_axis_tready),
        .s_axis_tdata      (64'd0),
        .s_axis_tuser      (9'd0),
        .s_axis_tlast      (1'b0),
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .bin_valid         (bin_valid),
        .bin_ready         (1'b1),
        .bin_data          (bin_data),
        .bin_tag           (bin_tag),
        .test_mode         (1'b0),
        .test_scan_en      (1'b0),
        .test_scan_in      (32'd0),
        .test_scan_out     (test_scan_out),
        .test_bist_start   (test_bist_start),
        .test_bist_done    (test_bist_done),
        .test_bist_fail    (test_bist_fail),
        .test_bist_fail_id (test_bist_fail_id)
    );

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(RX_HALF) rx_clk = ~rx_clk;

    initial begin
        int lanes;
        int operations;
        int cycles;
        int unknown;
        int expect_id;
        bit fail_seen;
        bit failed;

        if (!$value$plusargs("lanes=%d", lanes))
            lanes = 1;
        operations = 10 * lanes * (8 * 256 + LANE_WORDS);
        $display("bist: %0d lanes, %0d memory operations expected", lanes, operations);

        // Take the memory that a planted defect should fail
        if (!$value$plusargs("expect_fail_id=%d", expect_id))
            expect_id = -1;
        if (expect_id >= 13 * lanes) begin
            $error("BIST FAIL: no memory %0d with %0d lanes", expect_id, lanes);
            $finish;
        end
        if (expect_id >= 0)
            $display("bist: memory %0d expected to fail", expect_id);

        // Reset both domains, then idle
        repeat (RESET_RX_CYCLES) @(posedge rx_clk);
        @(negedge rx_clk);
        rx_rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (200) @(posedge core_clk);
        $display("bist: out of reset, done %b fail %b", test_bist_done, test_bist_fail);

        // Start the test and count core cycles until done rises
        @(negedge core_clk);
        test_bist_start = 1'b1;
        $display("bist: start raised at %0.3f ns", $realtime);
        cycles = 0;
        unknown = 0;
        fail_seen = 0;
        failed = 0;
        while (test_bist_done !== 1'b1 && cycles < operations + MARGIN_CYCLES) begin
            @(negedge core_clk);
            cycles++;
            if ($isunknown({test_bist_done, test_bist_fail}))
                unknown++;
            if (test_bist_fail === 1'b1 && !fail_seen) begin
                fail_seen = 1;
                $display("bist: fail rose after %0d cycles, fail id %0d", cycles, test_bist_fail_id);
            end
            if (cycles % 8192 == 0)
                $display("bist: %0d cycles, fail %b", cycles, test_bist_fail);
        end
        $display("bist: done %b after %0d cycles, fail %b, fail id %0d", test_bist_done, cycles, test_bist_fail, test_bist_fail_id);

        // Judge the result
        if (test_bist_done !== 1'b1) begin
            $display("bist: done did not rise within %0d cycles", operations + MARGIN_CYCLES);
            failed = 1;
        end else if (cycles < operations) begin
            $display("bist: done rose before the %0d operations could finish", operations);
            failed = 1;
        end
        if (unknown != 0) begin
            $display("bist: done or fail unknown in %0d cycles", unknown);
            failed = 1;
        end
        if (expect_id < 0 && test_bist_fail !== 1'b0) begin
            $display("bist: memory %0d failed", test_bist_fail_id);
            failed = 1;
        end

        // A planted defect must fail its own memory
        if (expect_id >= 0) begin
            if (test_bist_fail !== 1'b1) begin
                $display("bist: memory %0d not reported, fail %b, fail id %0d", expect_id, test_bist_fail, test_bist_fail_id);
                failed = 1;
            end else if (test_bist_fail_id !== 5'(expect_id)) begin
                $display("bist: memory %0d reported as memory %0d", expect_id, test_bist_fail_id);
                failed = 1;
            end
        end

        // The result holds until the next start
        repeat (64) @(posedge core_clk);
        if (test_bist_done !== 1'b1) begin
            $display("bist: done did not hold");
            failed = 1;
        end
        test_bist_start = 1'b0;

        if (failed)
            $error("BIST FAIL");
        else if (expect_id >= 0)
            $display("BIST PASS: %0d cycles for %0d operations, memory %0d failed as expected", cycles, operations, expect_id);
        else
            $display("BIST PASS: %0d cycles for %0d operations", cycles, operations);
        $finish;
    end

endmodule
