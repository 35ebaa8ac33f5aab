// Unknown control outputs after reset
`timescale 1ns/100fs

module ulrx_xprop_tb;

    localparam real CORE_HALF = 0.3545;
    localparam real RX_HALF   = 1.01725;
    localparam int  RESET_RX_CYCLES = 32;
    localparam int  CHECK_FROM_RX_CYCLE = 16;
    localparam int  AFTER_RELEASE_CYCLES = 512;

    logic         rx_clk = 1'b0;
    logic         core_clk = 1'b0;
    logic         rx_rst_n = 1'b0;
    logic         core_rst_n = 1'b0;

    logic         s_axis_tvalid = 1'b0;
    logic         s_axis_tready;
    logic [63:0]  s_axis_tdata = '0;
    logic [8:0]   s_axis_tuser = '0;
    logic         s_axis_tlast = 1'b0;

    logic         bin_valid;
    logic         bin_ready = 1'b1;
    logic [127:0] bin_data;
    logic [34:0]  bin_tag;

    logic         test_mode = 1'b0;
    logic         test_scan_en = 1'b0;
    logic [31:0]  test_scan_in = '0;
    logic [31:0]  test_scan_out;
    logic         test_bist_start = 1'b0;
    logic         test_bist_done;
    logic         test_bist_fail;
    logic [4:0]   test_bist_fail_id;

    ulrx dut (
        .rx_clk            (rx_clk),
        .rx_rst_n          (rx_rst_n),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tready     (s_axis_tready),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tuser      (s_axis_tuser),
        .s_axis_tlast      (s_axis_tlast),
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .bin_valid         (bin_valid),
        .bin_ready         (bin_ready),
        .bin_data          (bin_data),
        .bin_tag           (bin_tag),
        .test_mode         (test_mode),
        .test_scan_en      (test_scan_en),
        .test_scan_in      (test_scan_in),
        .test_scan_out     (test_scan_out),
        .test_bist_start   (test_bist_start),
        .test_bist_done    (test_bist_done),
        .test_bist_fail    (test_bist_fail),
        .test_bist_fail_id (test_bist_fail_id)
    );

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(RX_HALF) rx_clk = ~rx_clk;

    // Count unknown samples per output
    bit checking = 1'b0;
    int cycles_checked = 0;
    int unknown_tready = 0;
    int unknown_valid = 0;
    int unknown_flags = 0;
    int unknown_done = 0;
    int unknown_fail = 0;
    int valid_beats = 0;
    realtime first_unknown = -1.0;

    task automatic note_unknown(string name, string value, inout int count);
        if (count == 0)
            $display("xprop: %s is %s at %0.3f ns", name, value, $realtime);
        if (first_unknown < 0.0)
            first_unknown = $realtime;
        count++;
    endtask

    // Sample just ahead of each rising edge, after the outputs have settled
    always @(negedge core_clk) begin
        if (checking) begin
            cycles_checked++;
            if ($isunknown(s_axis_tready))
                note_unknown("s_axis_tready", $sformatf("%b", s_axis_tready), unknown_tready);
            if ($isunknown(bin_valid))
                note_unknown("bin_valid", $sformatf("%b", bin_valid), unknown_valid);
            else if (bin_valid) begin
                valid_beats++;
                if ($isunknown(bin_tag[34:22]))
                    note_unknown("bin_tag[34:22]", $sformatf("%b", bin_tag[34:22]), unknown_flags);
            end
            if ($isunknown(test_bist_done))
                note_unknown("test_bist_done", $sformatf("%b", test_bist_done), unknown_done);
            if ($isunknown(test_bist_fail))
                note_unknown("test_bist_fail", $sformatf("%b", test_bist_fail), unknown_fail);
        end
    end

    initial begin
        int unknown_total;

        $display("xprop: both resets low for %0d rx_clk cycles, both clocks running", RESET_RX_CYCLES);
        repeat (CHECK_FROM_RX_CYCLE) @(posedge rx_clk);
        checking = 1'b1;
        $display("xprop: checking control outputs from %0.3f ns", $realtime);
        repeat (RESET_RX_CYCLES - CHECK_FROM_RX_CYCLE) @(posedge rx_clk);

        @(negedge rx_clk);
        rx_rst_n = 1'b1;
        core_rst_n = 1'b1;
        $display("xprop: resets released at %0.3f ns, inputs idle", $realtime);

        repeat (AFTER_RELEASE_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        checking = 1'b0;

        unknown_total = unknown_tready + unknown_valid + unknown_flags + unknown_done + unknown_fail;
        $display("xprop: %0d core_clk cycles checked, %0d valid beats", cycles_checked, valid_beats);
        $display("xprop: unknown samples: s_axis_tready %0d, bin_valid %0d, bin_tag flags %0d, test_bist_done %0d, test_bist_fail %0d",
                 unknown_tready, unknown_valid, unknown_flags, unknown_done, unknown_fail);
        if (unknown_total != 0) begin
            $error("XPROP FAIL: %0d unknown samples, the first at %0.3f ns", unknown_total, first_unknown);
        end else begin
            $display("XPROP PASS");
        end
        $finish;
    end

endmodule
