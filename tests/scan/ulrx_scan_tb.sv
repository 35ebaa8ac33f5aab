// Scan shift through every chain
`timescale 1ns/1ps

module ulrx_scan_tb;

`include "scan_chains.svh"

    localparam int  CHAINS = 32;
    localparam real SHIFT_HALF = 2.5;

    logic         rx_clk = 1'b0;
    logic         core_clk = 1'b0;
    logic         rx_rst_n = 1'b1;
    logic         core_rst_n = 1'b1;

    logic         s_axis_tready;
    logic         bin_valid;
    logic [127:0] bin_data;
    logic [34:0]  bin_tag;

    logic [31:0]  test_scan_in = '0;
    logic [31:0]  test_scan_out;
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
        .bin_ready         (1'b0),
        .bin_data          (bin_data),
        .bin_tag           (bin_tag),
        .test_mode         (1'b1),
        .test_scan_en      (1'b1),
        .test_scan_in      (test_scan_in),
        .test_scan_out     (test_scan_out),
        .test_bist_start   (1'b0),
        .test_bist_done    (test_bist_done),
        .test_bist_fail    (test_bist_fail),
        .test_bist_fail_id (test_bist_fail_id)
    );

    // Both clocks at the shift period
    always #(SHIFT_HALF) begin
        core_clk = ~core_clk;
        rx_clk = ~rx_clk;
    end

    int longest;
    int flush_one;
    int cycles;
    logic [31:0] stream [];
    int arrival [CHAINS];
    int mismatches [CHAINS];
    int unknowns [CHAINS];

    initial begin
        int failures;

        // Build the stream: a zero flush, one marker bit, zeros, then random bits
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++)
            if (CHAIN_LENGTH[chain] > longest)
                longest = CHAIN_LENGTH[chain];
        flush_one = longest + 1;
        cycles = flush_one + 1 + longest + 8 + longest + 64;
        stream = new[cycles];
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if (cycle == flush_one)
                stream[cycle] = '1;
            else if (cycle > flush_one + longest + 8)
                stream[cycle] = $urandom();
            else
                stream[cycle] = '0;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            arrival[chain] = -1;
            mismatches[chain] = 0;
            unknowns[chain] = 0;
        end
        $display("scan: longest chain %0d flops, shifting %0d cycles at %0.1f ns", longest, cycles, 2 * SHIFT_HALF);

        // Shift, comparing each scan-out with the bit sent a chain length earlier
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int sent;
                logic seen;
                sent = cycle - CHAIN_LENGTH[chain];
                seen = test_scan_out[chain];
                if (arrival[chain] < 0 && cycle > flush_one && seen === (1'b1 ^ CHAIN_INVERTS[chain]))
                    arrival[chain] = cycle - flush_one;
                if (sent >= 0) begin
                    if ($isunknown(seen)) begin
                        if (unknowns[chain] == 0)
                            $display("scan: chain %0d: scan-out unknown in cycle %0d", chain, cycle);
                        unknowns[chain]++;
                    end else if (seen !== (stream[sent][chain] ^ CHAIN_INVERTS[chain])) begin
                        if (mismatches[chain] == 0)
                            $display("scan: chain %0d: cycle %0d shows %b for bit %0d sent as %b", chain, cycle, seen, sent, stream[sent][chain]);
                        mismatches[chain]++;
                    end
                end
            end
            test_scan_in = stream[cycle];
        end

        // Report every chain
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            bit good;
            good = arrival[chain] == CHAIN_LENGTH[chain] && mismatches[chain] == 0 && unknowns[chain] == 0;
            $display("scan: chain %2d: traced %0d, marker after %0d, %0d mismatches, %0d unknown%s",
                     chain, CHAIN_LENGTH[chain], arrival[chain], mismatches[chain], unknowns[chain], good ? "" : "  FAIL");
            failures += !good;
        end
        if (failures != 0)
            $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
        else
            $display("SCAN PASS: %0d chains shifted", CHAINS);
        $finish;
    end

endmodule
