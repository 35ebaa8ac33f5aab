// Micrometer-ULRX top level

// Lanes of the build, 1 or 2
// The build sets the count by this define, because a testbench may not
// override the top's parameters.
`ifndef ULRX_LANES
`define ULRX_LANES 1
`endif

module ulrx #(
    parameter LANES = `ULRX_LANES
) (
    input          rx_clk,
    input          rx_rst_n,
    input          s_axis_tvalid,
    output         s_axis_tready,
    input  [63:0]  s_axis_tdata,
    input  [8:0]   s_axis_tuser,
    input          s_axis_tlast,

    input          core_clk,
    input          core_rst_n,
    output         bin_valid,
    input          bin_ready,
    output [127:0] bin_data,
    output [34:0]  bin_tag,

    input          test_mode,
    input          test_scan_en,
    input  [31:0]  test_scan_in,
    output [31:0]  test_scan_out,
    input          test_bist_start,
    output         test_bist_done,
    output         test_bist_fail,
    output [4:0]   test_bist_fail_id
);

    // Two history banks per served carrier
    localparam BANKS = 8 * LANES;

    // Scan chains are stitched in layout
    wire [31:0] unused_scan_in = test_scan_in;

    assign test_scan_out = 32'd0;

    wire test_en = test_mode | test_scan_en;

    // Both reset pins into the ingress domain
    wire rx_pin_rx_reset_n;
    wire rx_pin_rx_open;
    wire core_pin_rx_reset_n;
    wire core_pin_rx_open;

    reset_sync u_rx_reset_rx (
        .clk         (rx_clk),
        .reset_n_in  (rx_rst_n),
        .entry_ready (1'b1),
        .reset_n     (rx_pin_rx_reset_n),
        .port_open   (rx_pin_rx_open)
    );

    reset_sync u_core_reset_rx (
        .clk         (rx_clk),
        .reset_n_in  (core_rst_n),
        .entry_ready (1'b1),
        .reset_n     (core_pin_rx_reset_n),
        .port_open   (core_pin_rx_open)
    );

    // Both reset pins into the core domain
    // The core domain enters reset only once the ingress write side has shut,
    // so that s_axis_tready is low before the FIFO's read side or the core is
    // in reset. The ingress port closes at rx_clk speed, far later than the
    // core's own synchronizer would.
    wire ingress_shut;
    wire core_reset_n;
    wire core_open;
    wire rx_pin_core_reset_n;
    wire rx_pin_core_open;

    reset_sync u_core_reset_core (
        .clk         (core_clk),
        .reset_n_in  (core_rst_n),
        .entry_ready (ingress_shut),
        .reset_n     (core_reset_n),
        .port_open   (core_open)
    );

    reset_sync u_rx_reset_core (
        .clk         (core_clk),
        .reset_n_in  (rx_rst_n),
        .entry_ready (ingress_shut),
        .reset_n     (rx_pin_core_reset_n),
        .port_open   (rx_pin_core_open)
    );

    // Either reset clears the ingress path in its own domain
    wire ingress_reset_n = rx_pin_rx_reset_n & core_pin_rx_reset_n;
    wire ingress_open    = rx_pin_rx_open & core_pin_rx_open;
    wire drain_reset_n   = core_reset_n & rx_pin_core_reset_n;
    wire drain_open      = core_open & rx_pin_core_open;

    // Ingress
    wire        ingress_valid;
    wire [73:0] ingress_data;
    wire [4:0]  ingress_used;

    ingress_rx u_ingress_rx (
        .clk           (rx_clk),
        .rst_n         (ingress_reset_n),
        .port_open     (ingress_open),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .write_valid   (ingress_valid),
        .write_data    (ingress_data),
        .write_used    (ingress_used)
    );

    wire        beat_valid;
    wire [73:0] beat_data;
    wire        beat_ready;
    wire        rx_reset;

    ingress_fifo u_ingress_fifo (
        .test_en     (test_en),
        .write_clk   (rx_clk),
        .write_rst_n (ingress_reset_n),
        .write_open  (ingress_open),
        .write_valid (ingress_valid),
        .write_data  (ingress_data),
        .write_used  (ingress_used),
        .read_clk    (core_clk),
        .read_rst_n  (drain_reset_n),
        .read_open   (drain_open),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .beat_ready  (beat_ready),
        .read_reset  (rx_reset),
        .write_shut  (ingress_shut)
    );

    // Configuration beats go to the store, sample beats to the writer
    wire beat_config = beat_data[72];
    wire config_ready;
    wire sample_ready;

    assign beat_ready = beat_config ? config_ready : sample_ready;

    // History writer
    wire         symbol_valid;
    wire [2:0]   symbol_carrier;
    wire [3:0]   symbol_number;
    wire [19:0]  symbol_sample;
    wire         write_valid;
    wire [2:0]   write_carrier;
    wire [16:0]  write_word;
    wire         segment_valid;
    wire [2:0]   segment_carrier;
    wire [13:0]  segment_index;
    wire [3:0]   segment_exponent;
    wire         restart_valid;
    wire [2:0]   restart_carrier;
    wire [19:0]  restart_sample;
    wire         restart_all;
    wire         bank_write_request;
    wire [3:0]   bank_write_bank;
    wire [7:0]   bank_write_row;
    wire [255:0] bank_write_data;
    wire         bank_write_grant;
    wire         bist_end;
    wire         write_pending;
    wire [4*LANES-1:0] symbol_hold;

    history_writer #(
        .LANES (LANES)
    ) u_writer (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .test_en            (test_en),
        .beat_valid         (beat_valid & ~beat_config),
        .beat_data          (beat_data),
        .sample_ready       (sample_ready),
        .symbol_valid       (symbol_valid),
        .symbol_carrier     (symbol_carrier),
        .symbol_number      (symbol_number),
        .symbol_sample      (symbol_sample),
        .write_valid        (write_valid),
        .write_pending      (write_pending),
        .write_carrier      (write_carrier),
        .write_word         (write_word),
        .segment_valid      (segment_valid),
        .segment_carrier    (segment_carrier),
        .segment_index      (segment_index),
        .segment_exponent   (segment_exponent),
        .restart_valid      (restart_valid),
        .restart_carrier    (restart_carrier),
        .restart_sample     (restart_sample),
        .restart_all        (restart_all),
        .bank_write_request (bank_write_request),
        .bank_write_bank    (bank_write_bank),
        .bank_write_row     (bank_write_row),
        .bank_write_data    (bank_write_data),
        .bank_write_grant   (bank_write_grant),
        .rx_reset           (rx_reset),
        .bist_end           (bist_end),
        .symbol_hold        (symbol_hold)
    );

    // Configuration store
    wire [39:0]  applied_offsets;
    wire [3:0]   applied_groups;
    wire         applied_set;
    wire [2:0]   lookup_carrier;
    wire         lookup_set;
    wire [1:0]   lookup_group;
    wire [105:0] lookup_mask;
    wire [15:0]  lookup_step;
    wire         drop_valid;
    wire [3:0]   drop_kind;
    wire [2:0]   drop_carrier;
    wire [1:0]   drop_group;
    wire [3:0]   drop_symbol;
    wire         drop_ready;
    wire         report_valid;
    wire [127:0] report_data;
    wire [34:0]  report_tag;
    wire         report_ready;

    config_store #(
        .LANES (LANES)
    ) u_config (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .test_en         (test_en),
        .beat_valid      (beat_valid & beat_config),
        .beat_data       (beat_data),
        .config_ready    (config_ready),
        .symbol_valid    (symbol_valid),
        .symbol_carrier  (symbol_carrier),
        .applied_offsets (applied_offsets),
        .applied_groups  (applied_groups),
        .applied_set     (applied_set),
        .lookup_carrier  (lookup_carrier),
        .lookup_set      (lookup_set),
        .lookup_group    (lookup_group),
        .lookup_mask     (lookup_mask),
        .lookup_step     (lookup_step),
        .drop_valid      (drop_valid),
        .drop_kind       (drop_kind),
        .drop_carrier    (drop_carrier),
        .drop_group      (drop_group),
        .drop_symbol     (drop_symbol),
        .drop_ready      (drop_ready),
        .report_valid    (report_valid),
        .report_data     (report_data),
        .report_tag      (report_tag),
        .report_ready    (report_ready),
        .rx_reset        (rx_reset)
    );

    // Window scheduler
    wire [LANES-1:0]     issue_valid;
    wire [2:0]           issue_carrier;
    wire [1:0]           issue_group;
    wire [3:0]           issue_symbol;
    wire [19:0]          issue_start;
    wire [3:0]           issue_exponent;
    wire [105:0]         issue_mask;
    wire [15:0]          issue_step;
    wire [LANES-1:0]     lane_ready;
    wire [LANES-1:0]     lane_idle;
    wire [LANES-1:0]     next_active;
    wire [3*LANES-1:0]   next_carrier;
    wire [17*LANES-1:0]  next_word;
    wire [LANES-1:0]     kill;
    wire                 bist_request;
    wire                 bist_grant;
    wire                 egress_empty;

    window_scheduler #(
        .LANES (LANES)
    ) u_scheduler (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .test_en          (test_en),
        .symbol_valid     (symbol_valid),
        .symbol_carrier   (symbol_carrier),
        .symbol_number    (symbol_number),
        .symbol_sample    (symbol_sample),
        .write_valid      (write_valid),
        .write_pending    (write_pending),
        .write_carrier    (write_carrier),
        .write_word       (write_word),
        .segment_valid    (segment_valid),
        .segment_carrier  (segment_carrier),
        .segment_index    (segment_index),
        .segment_exponent (segment_exponent),
        .restart_valid    (restart_valid),
        .restart_carrier  (restart_carrier),
        .restart_sample   (restart_sample),
        .restart_all      (restart_all),
        .applied_offsets  (applied_offsets),
        .applied_groups   (applied_groups),
        .applied_set      (applied_set),
        .lookup_carrier   (lookup_carrier),
        .lookup_set       (lookup_set),
        .lookup_group     (lookup_group),
        .lookup_mask      (lookup_mask),
        .lookup_step      (lookup_step),
        .issue_valid      (issue_valid),
        .issue_carrier    (issue_carrier),
        .issue_group      (issue_group),
        .issue_symbol     (issue_symbol),
        .issue_start      (issue_start),
        .issue_exponent   (issue_exponent),
        .issue_mask       (issue_mask),
        .issue_step       (issue_step),
        .lane_ready       (lane_ready),
        .lane_idle        (lane_idle),
        .next_active      (next_active),
        .next_carrier     (next_carrier),
        .next_word        (next_word),
        .kill             (kill),
        .drop_valid       (drop_valid),
        .drop_kind        (drop_kind),
        .drop_carrier     (drop_carrier),
        .drop_group       (drop_group),
        .drop_symbol      (drop_symbol),
        .drop_ready       (drop_ready),
        .bist_request     (bist_request),
        .egress_empty     (egress_empty),
        .bist_grant       (bist_grant),
        .symbol_hold      (symbol_hold)
    );

    // Memory test
    wire                 bist_start;
    wire                 bist_enable;
    wire [4:0]           bist_memory;
    wire [7:0]           bist_address;
    wire                 bist_write;
    wire                 bist_data;
    wire [256*LANES-1:0] read_data;
    wire [128*LANES-1:0] lane_read_data;

    sync_2ff #(
        .WIDTH (1)
    ) u_bist_start_sync (
        .clk (core_clk),
        .d   (test_bist_start),
        .q   (bist_start)
    );

    mbist_controller #(
        .LANES (LANES),
        .BANKS (BANKS)
    ) u_mbist (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .start          (bist_start),
        .bist_request   (bist_request),
        .bist_grant     (bist_grant),
        .bist_enable    (bist_enable),
        .bist_memory    (bist_memory),
        .bist_address   (bist_address),
        .bist_write     (bist_write),
        .bist_data      (bist_data),
        .bank_read_data (read_data[255:0]),
        .lane_read_data (lane_read_data),
        .bist_end       (bist_end),
        .done           (test_bist_done),
        .fail           (test_bist_fail),
        .fail_id        (test_bist_fail_id)
    );

    // Memory test selects per lane, whose memories follow the banks
    wire [LANES-1:0]   lane_bist_enable;
    wire [3*LANES-1:0] lane_bist_memory;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane_bist
            wire [4:0] local_memory = bist_memory - 5'(BANKS + 5 * lane);

            assign lane_bist_enable[lane]         = bist_enable & (bist_memory >= 5'(BANKS)) & (local_memory < 5'd5);
            assign lane_bist_memory[3*lane +: 3] = local_memory[2:0];
        end
    endgenerate

    // History crossbar
    wire [LANES-1:0]     read_request;
    wire [LANES-1:0]     read_first;
    wire [4*LANES-1:0]   read_bank;
    wire [8*LANES-1:0]   read_row;
    wire [LANES-1:0]     read_grant;
    wire [BANKS-1:0]     bank_enable;
    wire [BANKS-1:0]     bank_write;
    wire [8*BANKS-1:0]   bank_row;
    wire [255:0]         bank_data;
    wire [256*BANKS-1:0] bank_read_data;
    wire [BANKS-1:0]     bank_granted;

    history_crossbar #(
        .LANES (LANES),
        .BANKS (BANKS)
    ) u_crossbar (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .read_request       (read_request),
        .read_first         (read_first),
        .read_bank          (read_bank),
        .read_row           (read_row),
        .read_grant         (read_grant),
        .read_data          (read_data),
        .bank_write_request (bank_write_request),
        .bank_write_bank    (bank_write_bank),
        .bank_write_row     (bank_write_row),
        .bank_write_data    (bank_write_data),
        .bank_write_grant   (bank_write_grant),
        .bank_enable        (bank_enable),
        .bank_write         (bank_write),
        .bank_row           (bank_row),
        .bank_data          (bank_data),
        .bank_read_data     (bank_read_data),
        .bist_enable        (bist_enable),
        .bist_bank          (bist_memory[3:0]),
        .bist_data          (bist_data),
        .bank_granted       (bank_granted)
    );

    // History banks, bank 2 x carrier + word parity
    history_bank u_bank_c0_p0 (
        .clk          (core_clk),
        .enable       (bank_enable[0]),
        .write        (bank_write[0]),
        .row          (bank_row[7:0]),
        .write_data   (bank_data),
        .bist_enable  (bist_enable),
        .bist_select  (bist_memory == 5'd0),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .read_data    (bank_read_data[255:0]),
        .rst_n        (core_reset_n),
        .granted      (bank_granted[0])
    );

    history_bank u_bank_c0_p1 (
        .clk          (core_clk),
        .enable       (bank_enable[1]),
        .write        (bank_write[1]),
        .row          (bank_row[15:8]),
        .write_data   (bank_data),
        .bist_enable  (bist_enable),
        .bist_select  (bist_memory == 5'd1),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .read_data    (bank_read_data[511:256]),
        .rst_n        (core_reset_n),
        .granted      (bank_granted[1])
    );

    history_bank u_bank_c1_p0 (
        .clk          (core_clk),
        .enable       (bank_enable[2]),
        .write        (bank_write[2]),
        .row          (bank_row[23:16]),
        .write_data   (bank_data),
        .bist_enable  (bist_enable),
        .bist_select  (bist_memory == 5'd2),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .read_data    (bank_read_data[767:512]),
        .rst_n        (core_reset_n),
        .granted      (bank_granted[2])
    );

    history_bank u_bank_c1_p1 (
        .clk          (core_clk),
        .enable       (bank_enable[3]),
        .write        (bank_write[3]),
        .row          (bank_row[31:24]),
        .write_data   (bank_data),
        .bist_enable  (bist_enable),
        .bist_select  (bist_memory == 5'd3),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .read_data    (bank_read_data[1023:768]),
        .rst_n        (core_reset_n),
        .granted      (bank_granted[3])
    );

    history_bank u_bank_c2_p0 (
        .clk          (core_clk),
        .enable       (bank_enable[4]),
        .write        (bank_write[4]),
        .row          (bank_row[39:32]),
        .write_data   (bank_data),
        .bist_enable  (bist_enable),
        .bist_select  (bist_memory == 5'd4),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .read_data    (bank_read_data[1279:1024]),
        .rst_n        (core_reset_n),
        .granted      (bank_granted[4])
    );

    history_bank u_bank_c2_p1 (
        .clk          (core_clk),
        .enable       (bank_enable[5]),
        .write        (bank_write[5]),
        .row          (bank_row[47:40]),
        .write_data   (bank_data),
        .bist_enable  (bist_enable),
        .bist_select  (bist_memory == 5'd5),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .read_data    (bank_read_data[1535:1280]),
        .rst_n        (core_reset_n),
        .granted      (bank_granted[5])
    );

    history_bank u_bank_c3_p0 (
        .clk          (core_clk),
        .enable       (bank_enable[6]),
        .write        (bank_write[6]),
        .row          (bank_row[55:48]),
        .write_data   (bank_data),
        .bist_enable  (bist_enable),
        .bist_select  (bist_memory == 5'd6),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .read_data    (bank_read_data[1791:1536]),
        .rst_n        (core_reset_n),
        .granted      (bank_granted[6])
    );

    history_bank u_bank_c3_p1 (
        .clk          (core_clk),
        .enable       (bank_enable[7]),
        .write        (bank_write[7]),
        .row          (bank_row[63:56]),
        .write_data   (bank_data),
        .bist_enable  (bist_enable),
        .bist_select  (bist_memory == 5'd7),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .read_data    (bank_read_data[2047:1792]),
        .rst_n        (core_reset_n),
        .granted      (bank_granted[7])
    );

    // Banks of carriers 4 to 7, only with two lanes
    generate
        if (LANES > 1) begin : g_upper_banks
            history_bank u_bank_c4_p0 (
                .clk          (core_clk),
                .enable       (bank_enable[8]),
                .write        (bank_write[8]),
                .row          (bank_row[71:64]),
                .write_data   (bank_data),
                .bist_enable  (bist_enable),
                .bist_select  (bist_memory == 5'd8),
                .bist_write   (bist_write),
                .bist_address (bist_address),
                .read_data    (bank_read_data[2303:2048]),
                .rst_n        (core_reset_n),
                .granted      (bank_granted[8])
            );

            history_bank u_bank_c4_p1 (
                .clk          (core_clk),
                .enable       (bank_enable[9]),
                .write        (bank_write[9]),
                .row          (bank_row[79:72]),
                .write_data   (bank_data),
                .bist_enable  (bist_enable),
                .bist_select  (bist_memory == 5'd9),
                .bist_write   (bist_write),
                .bist_address (bist_address),
                .read_data    (bank_read_data[2559:2304]),
                .rst_n        (core_reset_n),
                .granted      (bank_granted[9])
            );

            history_bank u_bank_c5_p0 (
                .clk          (core_clk),
                .enable       (bank_enable[10]),
                .write        (bank_write[10]),
                .row          (bank_row[87:80]),
                .write_data   (bank_data),
                .bist_enable  (bist_enable),
                .bist_select  (bist_memory == 5'd10),
                .bist_write   (bist_write),
                .bist_address (bist_address),
                .read_data    (bank_read_data[2815:2560]),
                .rst_n        (core_reset_n),
                .granted      (bank_granted[10])
            );

            history_bank u_bank_c5_p1 (
                .clk          (core_clk),
                .enable       (bank_enable[11]),
                .write        (bank_write[11]),
                .row          (bank_row[95:88]),
                .write_data   (bank_data),
                .bist_enable  (bist_enable),
                .bist_select  (bist_memory == 5'd11),
                .bist_write   (bist_write),
                .bist_address (bist_address),
                .read_data    (bank_read_data[3071:2816]),
                .rst_n        (core_reset_n),
                .granted      (bank_granted[11])
            );

            history_bank u_bank_c6_p0 (
                .clk          (core_clk),
                .enable       (bank_enable[12]),
                .write        (bank_write[12]),
                .row          (bank_row[103:96]),
                .write_data   (bank_data),
                .bist_enable  (bist_enable),
                .bist_select  (bist_memory == 5'd12),
                .bist_write   (bist_write),
                .bist_address (bist_address),
                .read_data    (bank_read_data[3327:3072]),
                .rst_n        (core_reset_n),
                .granted      (bank_granted[12])
            );

            history_bank u_bank_c6_p1 (
                .clk          (core_clk),
                .enable       (bank_enable[13]),
                .write        (bank_write[13]),
                .row          (bank_row[111:104]),
                .write_data   (bank_data),
                .bist_enable  (bist_enable),
                .bist_select  (bist_memory == 5'd13),
                .bist_write   (bist_write),
                .bist_address (bist_address),
                .read_data    (bank_read_data[3583:3328]),
                .rst_n        (core_reset_n),
                .granted      (bank_granted[13])
            );

            history_bank u_bank_c7_p0 (
                .clk          (core_clk),
                .enable       (bank_enable[14]),
                .write        (bank_write[14]),
                .row          (bank_row[119:112]),
                .write_data   (bank_data),
                .bist_enable  (bist_enable),
                .bist_select  (bist_memory == 5'd14),
                .bist_write   (bist_write),
                .bist_address (bist_address),
                .read_data    (bank_read_data[3839:3584]),
                .rst_n        (core_reset_n),
                .granted      (bank_granted[14])
            );

            history_bank u_bank_c7_p1 (
                .clk          (core_clk),
                .enable       (bank_enable[15]),
                .write        (bank_write[15]),
                .row          (bank_row[127:120]),
                .write_data   (bank_data),
                .bist_enable  (bist_enable),
                .bist_select  (bist_memory == 5'd15),
                .bist_write   (bist_write),
                .bist_address (bist_address),
                .read_data    (bank_read_data[4095:3840]),
                .rst_n        (core_reset_n),
                .granted      (bank_granted[15])
            );
        end
    endgenerate

    // Lanes
    wire [LANES-1:0]     lane_beat_valid;
    wire [128*LANES-1:0] lane_beat_data;
    wire [35*LANES-1:0]  lane_beat_tag;
    wire [LANES-1:0]     lane_beat_ready;

    fft_lane #(
        .LANE (0)
    ) u_lane0 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .test_en         (test_en),
        .issue_valid     (issue_valid[0]),
        .issue_carrier   (issue_carrier),
        .issue_group     (issue_group),
        .issue_symbol    (issue_symbol),
        .issue_start     (issue_start),
        .issue_exponent  (issue_exponent),
        .issue_mask      (issue_mask),
        .issue_step      (issue_step),
        .lane_ready      (lane_ready[0]),
        .lane_idle       (lane_idle[0]),
        .next_active     (next_active[0]),
        .next_carrier    (next_carrier[2:0]),
        .next_word       (next_word[16:0]),
        .kill            (kill[0]),
        .read_request    (read_request[0]),
        .read_first      (read_first[0]),
        .read_bank       (read_bank[3:0]),
        .read_row        (read_row[7:0]),
        .read_grant      (read_grant[0]),
        .read_data       (read_data[255:0]),
        .lane_beat_valid (lane_beat_valid[0]),
        .lane_beat_data  (lane_beat_data[127:0]),
        .lane_beat_tag   (lane_beat_tag[34:0]),
        .lane_beat_ready (lane_beat_ready[0]),
        .bist_enable     (lane_bist_enable[0]),
        .bist_memory     (lane_bist_memory[2:0]),
        .bist_address    (bist_address),
        .bist_write      (bist_write),
        .bist_data       (bist_data),
        .bist_read_data  (lane_read_data[127:0])
    );

    generate
        if (LANES > 1) begin : g_lane1
            fft_lane #(
                .LANE (1)
            ) u_lane1 (
                .clk             (core_clk),
                .rst_n           (core_reset_n),
                .test_en         (test_en),
                .issue_valid     (issue_valid[1]),
                .issue_carrier   (issue_carrier),
                .issue_group     (issue_group),
                .issue_symbol    (issue_symbol),
                .issue_start     (issue_start),
                .issue_exponent  (issue_exponent),
                .issue_mask      (issue_mask),
                .issue_step      (issue_step),
                .lane_ready      (lane_ready[1]),
                .lane_idle       (lane_idle[1]),
                .next_active     (next_active[1]),
                .next_carrier    (next_carrier[5:3]),
                .next_word       (next_word[33:17]),
                .kill            (kill[1]),
                .read_request    (read_request[1]),
                .read_first      (read_first[1]),
                .read_bank       (read_bank[7:4]),
                .read_row        (read_row[15:8]),
                .read_grant      (read_grant[1]),
                .read_data       (read_data[511:256]),
                .lane_beat_valid (lane_beat_valid[1]),
                .lane_beat_data  (lane_beat_data[255:128]),
                .lane_beat_tag   (lane_beat_tag[69:35]),
                .lane_beat_ready (lane_beat_ready[1]),
                .bist_enable     (lane_bist_enable[1]),
                .bist_memory     (lane_bist_memory[5:3]),
                .bist_address    (bist_address),
                .bist_write      (bist_write),
                .bist_data       (bist_data),
                .bist_read_data  (lane_read_data[255:128])
            );
        end
    endgenerate

    // Egress
    egress_mux #(
        .LANES (LANES)
    ) u_egress (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .port_open       (core_open),
        .lane_beat_valid (lane_beat_valid),
        .lane_beat_data  (lane_beat_data),
        .lane_beat_tag   (lane_beat_tag),
        .lane_beat_ready (lane_beat_ready),
        .report_valid    (report_valid),
        .report_data     (report_data),
        .report_tag      (report_tag),
        .report_ready    (report_ready),
        .bin_valid       (bin_valid),
        .bin_data        (bin_data),
        .bin_tag         (bin_tag),
        .bin_ready       (bin_ready),
        .egress_empty    (egress_empty)
    );

endmodule
