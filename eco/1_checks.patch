diff -ruN a/rtl/fft_lane.v b/rtl/fft_lane.v
--- a/rtl/fft_lane.v
+++ b/rtl/fft_lane.v
@@ -143,6 +143,10 @@
         end
     end
 
+    // Lane state for the delay lines' access checks
+    wire window_held;
+    reg lane_stalled;
+
     // Memory test selects
     wire [4:0] bist_select;
 
@@ -181,7 +185,9 @@
         .bist_write(bist_write),
         .bist_address(bist_address),
         .bist_data(bist_data),
-        .memory_data(memory_data[0])
+        .memory_data(memory_data[0]),
+        .window_held(window_held),
+        .lane_stalled(lane_stalled)
     );
 
     fft_stage_sram #(.STAGE(2), .LEAD(3)) u_stage2 (
@@ -199,7 +205,9 @@
         .bist_write(bist_write),
         .bist_address(bist_address),
         .bist_data(bist_data),
-        .memory_data(memory_data[1])
+        .memory_data(memory_data[1]),
+        .window_held(window_held),
+        .lane_stalled(lane_stalled)
     );
 
     fft_twiddle #(.STAGE(2)) u_twiddle2 (
@@ -227,7 +235,9 @@
         .bist_write(bist_write),
         .bist_address(bist_address[6:0]),
         .bist_data(bist_data),
-        .memory_data(memory_data[2])
+        .memory_data(memory_data[2]),
+        .window_held(window_held),
+        .lane_stalled(lane_stalled)
     );
 
     fft_stage_regfile #(.STAGE(4), .LEAD(3)) u_stage4 (
@@ -245,7 +255,9 @@
         .bist_write(bist_write),
         .bist_address(bist_address[5:0]),
         .bist_data(bist_data),
-        .memory_data(memory_data[3])
+        .memory_data(memory_data[3]),
+        .window_held(window_held),
+        .lane_stalled(lane_stalled)
     );
 
     fft_twiddle #(.STAGE(4)) u_twiddle4 (
@@ -273,7 +285,9 @@
         .bist_write(bist_write),
         .bist_address(bist_address[5:0]),
         .bist_data(bist_data),
-        .memory_data(memory_data[4])
+        .memory_data(memory_data[4]),
+        .window_held(window_held),
+        .lane_stalled(lane_stalled)
     );
 
     fft_stage_flop #(.STAGE(6), .LEAD(3)) u_stage6 (
@@ -441,6 +455,15 @@
         .lane_beat_ready(lane_beat_ready)
     );
 
+    // Follow the lane's use of its delay lines for their access checks.
+    // The stall flag is taken from the look-ahead signals one cycle later. Only the checks read
+    // it, so synthesis drops it.
+    assign window_held = window_count != 2'd0;
+
+    always @(posedge clk) begin
+        lane_stalled <= !room_next || starve_next;
+    end
+
     // Clock gates of the pipeline groups
     genvar gate;
     generate
diff -ruN a/rtl/fft_stage_regfile.v b/rtl/fft_stage_regfile.v
--- a/rtl/fft_stage_regfile.v
+++ b/rtl/fft_stage_regfile.v
@@ -17,7 +17,9 @@
     input bist_write,
     input [5:0] bist_address,
     input bist_data,
-    output [127:0] memory_data
+    output [127:0] memory_data,
+    input window_held,
+    input lane_stalled
 );
 
     localparam DELAY = 1 << (11 - STAGE);
@@ -130,4 +132,30 @@
 
     assign memory_data = {64'd0, read_word};
 
+    // Hold the checks until the first reset, so that a random start state passes.
+    // The reset synchronizer can start with its reset low for up to four edges before the pin's
+    // level arrives, so the checks arm only after four consecutive edges in reset.
+    reg [3:0] reset_edges = 4'd0;
+    reg checks_armed = 1'b0;
+
+    always @(posedge clk) begin
+        reset_edges <= rst_n ? 4'd0 : {reset_edges[2:0], 1'b1};
+        if (reset_edges[3]) begin
+            checks_armed <= 1'b1;
+        end
+    end
+
+    // Check the access rules at the edge at which the register file samples its enables.
+    // The delay line counts as in use while the lane holds a window and is stalled neither by a
+    // full egress queue nor by a starved reader, or while the memory test selects it.
+    wire in_use = (window_held && !lane_stalled) || (bist_enable && bist_select);
+    wire enabled = read_enable || write_enable;
+
+    always @(posedge clk) begin
+        assert (!checks_armed || !enabled || rst_n)
+            else $error("%m: delay line enabled in reset, cycle ending at %.3f ns", $realtime);
+        assert (!checks_armed || !enabled || in_use)
+            else $error("%m: delay line enabled in a cycle that does not use it, cycle ending at %.3f ns", $realtime);
+    end
+
 endmodule
diff -ruN a/rtl/fft_stage_sram.v b/rtl/fft_stage_sram.v
--- a/rtl/fft_stage_sram.v
+++ b/rtl/fft_stage_sram.v
@@ -18,7 +18,9 @@
     input bist_write,
     input [ADDRESS_BITS-1:0] bist_address,
     input bist_data,
-    output [127:0] memory_data
+    output [127:0] memory_data,
+    input window_held,
+    input lane_stalled
 );
 
     localparam DELAY = 1 << (11 - STAGE);
@@ -139,6 +141,31 @@
         end
     endgenerate
 
+    // Hold the checks until the first reset, so that a random start state passes.
+    // The reset synchronizer can start with its reset low for up to four edges before the pin's
+    // level arrives, so the checks arm only after four consecutive edges in reset.
+    reg [3:0] reset_edges = 4'd0;
+    reg checks_armed = 1'b0;
+
+    always @(posedge clk) begin
+        reset_edges <= rst_n ? 4'd0 : {reset_edges[2:0], 1'b1};
+        if (reset_edges[3]) begin
+            checks_armed <= 1'b1;
+        end
+    end
+
+    // Check the access rules at the edge at which the SRAM samples its enable.
+    // The delay line counts as in use while the lane holds a window and is stalled neither by a
+    // full egress queue nor by a starved reader, or while the memory test selects it.
+    wire in_use = (window_held && !lane_stalled) || (bist_enable && bist_select);
+
+    always @(posedge clk) begin
+        assert (!checks_armed || !sram_enable || rst_n)
+            else $error("%m: delay line enabled in reset, cycle ending at %.3f ns", $realtime);
+        assert (!checks_armed || !sram_enable || in_use)
+            else $error("%m: delay line enabled in a cycle that does not use it, cycle ending at %.3f ns", $realtime);
+    end
+
     // Take the delayed samples from the read word in order
     wire [PHASE_BITS-1:0] take = phase + 1'b1;
 
diff -ruN a/rtl/history_bank.v b/rtl/history_bank.v
--- a/rtl/history_bank.v
+++ b/rtl/history_bank.v
@@ -9,7 +9,9 @@
     input bist_select,
     input bist_write,
     input [7:0] bist_address,
-    output [255:0] read_data
+    output [255:0] read_data,
+    input rst_n,
+    input granted
 );
 
     // Select the memory test controls while it runs; its data comes on the shared write bus
@@ -26,4 +28,30 @@
         .read_data(read_data)
     );
 
+    // Hold the checks until the first reset, so that a random start state passes.
+    // The reset synchronizer can start with its reset low for up to four edges before the pin's
+    // level arrives, so the checks arm only after four consecutive edges in reset.
+    reg [3:0] reset_edges = 4'd0;
+    reg checks_armed = 1'b0;
+
+    always @(posedge clk) begin
+        reset_edges <= rst_n ? 4'd0 : {reset_edges[2:0], 1'b1};
+        if (reset_edges[3]) begin
+            checks_armed <= 1'b1;
+        end
+    end
+
+    // Check the access rules at the edge at which the SRAM samples its enable.
+    // The bank counts as in use when the crossbar grants it to a read or to the writer's word,
+    // or when the memory test selects it. The reset is that of the crossbar and the memory test,
+    // which drive the bank.
+    wire in_use = granted || (bist_enable && bist_select);
+
+    always @(posedge clk) begin
+        assert (!checks_armed || !sram_enable || rst_n)
+            else $error("%m: history bank enabled in reset, cycle ending at %.3f ns", $realtime);
+        assert (!checks_armed || !sram_enable || in_use)
+            else $error("%m: history bank enabled in a cycle that does not use it, cycle ending at %.3f ns", $realtime);
+    end
+
 endmodule
diff -ruN a/rtl/history_crossbar.v b/rtl/history_crossbar.v
--- a/rtl/history_crossbar.v
+++ b/rtl/history_crossbar.v
@@ -23,7 +23,8 @@
     input [256*BANKS-1:0] bank_read_data,
     input bist_enable,
     input [3:0] bist_bank,
-    input bist_data
+    input bist_data,
+    output [BANKS-1:0] bank_granted
 );
 
     // Decode each requester's bank
@@ -63,6 +64,15 @@
 
     assign bank_write_grant = |write_win;
 
+    // Show each bank's grant to its access check; nothing else reads it
+    generate
+        if (LANES == 2) begin : g_granted_two
+            assign bank_granted = lane_win[0] | lane_win[1] | write_win;
+        end else begin : g_granted_one
+            assign bank_granted = lane_win[0] | write_win;
+        end
+    endgenerate
+
     // Drive the bank pins straight from the arbitration; the bank samples them at the end of the grant cycle
     generate
         for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_pins
diff -ruN a/rtl/ulrx.v b/rtl/ulrx.v
--- a/rtl/ulrx.v
+++ b/rtl/ulrx.v
@@ -385,6 +385,7 @@
     wire [8*BANKS-1:0]   bank_row;
     wire [255:0]         bank_data;
     wire [256*BANKS-1:0] bank_read_data;
+    wire [BANKS-1:0]     bank_granted;
 
     history_crossbar #(
         .LANES (LANES),
@@ -410,7 +411,8 @@
         .bank_read_data     (bank_read_data),
         .bist_enable        (bist_enable),
         .bist_bank          (bist_memory[3:0]),
-        .bist_data          (bist_data)
+        .bist_data          (bist_data),
+        .bank_granted       (bank_granted)
     );
 
     // History banks, bank 2 x carrier + word parity
@@ -424,7 +426,9 @@
         .bist_select  (bist_memory == 5'd0),
         .bist_write   (bist_write),
         .bist_address (bist_address),
-        .read_data    (bank_read_data[255:0])
+        .read_data    (bank_read_data[255:0]),
+        .rst_n        (core_reset_n),
+        .granted      (bank_granted[0])
     );
 
     history_bank u_bank_c0_p1 (
@@ -437,7 +441,9 @@
         .bist_select  (bist_memory == 5'd1),
         .bist_write   (bist_write),
         .bist_address (bist_address),
-        .read_data    (bank_read_data[511:256])
+        .read_data    (bank_read_data[511:256]),
+        .rst_n        (core_reset_n),
+        .granted      (bank_granted[1])
     );
 
     history_bank u_bank_c1_p0 (
@@ -450,7 +456,9 @@
         .bist_select  (bist_memory == 5'd2),
         .bist_write   (bist_write),
         .bist_address (bist_address),
-        .read_data    (bank_read_data[767:512])
+        .read_data    (bank_read_data[767:512]),
+        .rst_n        (core_reset_n),
+        .granted      (bank_granted[2])
     );
 
     history_bank u_bank_c1_p1 (
@@ -463,7 +471,9 @@
         .bist_select  (bist_memory == 5'd3),
         .bist_write   (bist_write),
         .bist_address (bist_address),
-        .read_data    (bank_read_data[1023:768])
+        .read_data    (bank_read_data[1023:768]),
+        .rst_n        (core_reset_n),
+        .granted      (bank_granted[3])
     );
 
     history_bank u_bank_c2_p0 (
@@ -476,7 +486,9 @@
         .bist_select  (bist_memory == 5'd4),
         .bist_write   (bist_write),
         .bist_address (bist_address),
-        .read_data    (bank_read_data[1279:1024])
+        .read_data    (bank_read_data[1279:1024]),
+        .rst_n        (core_reset_n),
+        .granted      (bank_granted[4])
     );
 
     history_bank u_bank_c2_p1 (
@@ -489,7 +501,9 @@
         .bist_select  (bist_memory == 5'd5),
         .bist_write   (bist_write),
         .bist_address (bist_address),
-        .read_data    (bank_read_data[1535:1280])
+        .read_data    (bank_read_data[1535:1280]),
+        .rst_n        (core_reset_n),
+        .granted      (bank_granted[5])
     );
 
     history_bank u_bank_c3_p0 (
@@ -502,7 +516,9 @@
         .bist_select  (bist_memory == 5'd6),
         .bist_write   (bist_write),
         .bist_address (bist_address),
-        .read_data    (bank_read_data[1791:1536])
+        .read_data    (bank_read_data[1791:1536]),
+        .rst_n        (core_reset_n),
+        .granted      (bank_granted[6])
     );
 
     history_bank u_bank_c3_p1 (
@@ -515,7 +531,9 @@
         .bist_select  (bist_memory == 5'd7),
         .bist_write   (bist_write),
         .bist_address (bist_address),
-        .read_data    (bank_read_data[2047:1792])
+        .read_data    (bank_read_data[2047:1792]),
+        .rst_n        (core_reset_n),
+        .granted      (bank_granted[7])
     );
 
     // Banks of carriers 4 to 7, only with two lanes
@@ -531,7 +549,9 @@
                 .bist_select  (bist_memory == 5'd8),
                 .bist_write   (bist_write),
                 .bist_address (bist_address),
-                .read_data    (bank_read_data[2303:2048])
+                .read_data    (bank_read_data[2303:2048]),
+                .rst_n        (core_reset_n),
+                .granted      (bank_granted[8])
             );
 
             history_bank u_bank_c4_p1 (
@@ -544,7 +564,9 @@
                 .bist_select  (bist_memory == 5'd9),
                 .bist_write   (bist_write),
                 .bist_address (bist_address),
-                .read_data    (bank_read_data[2559:2304])
+                .read_data    (bank_read_data[2559:2304]),
+                .rst_n        (core_reset_n),
+                .granted      (bank_granted[9])
             );
 
             history_bank u_bank_c5_p0 (
@@ -557,7 +579,9 @@
                 .bist_select  (bist_memory == 5'd10),
                 .bist_write   (bist_write),
                 .bist_address (bist_address),
-                .read_data    (bank_read_data[2815:2560])
+                .read_data    (bank_read_data[2815:2560]),
+                .rst_n        (core_reset_n),
+                .granted      (bank_granted[10])
             );
 
             history_bank u_bank_c5_p1 (
@@ -570,7 +594,9 @@
                 .bist_select  (bist_memory == 5'd11),
                 .bist_write   (bist_write),
                 .bist_address (bist_address),
-                .read_data    (bank_read_data[3071:2816])
+                .read_data    (bank_read_data[3071:2816]),
+                .rst_n        (core_reset_n),
+                .granted      (bank_granted[11])
             );
 
             history_bank u_bank_c6_p0 (
@@ -583,7 +609,9 @@
                 .bist_select  (bist_memory == 5'd12),
                 .bist_write   (bist_write),
                 .bist_address (bist_address),
-                .read_data    (bank_read_data[3327:3072])
+                .read_data    (bank_read_data[3327:3072]),
+                .rst_n        (core_reset_n),
+                .granted      (bank_granted[12])
             );
 
             history_bank u_bank_c6_p1 (
@@ -596,7 +624,9 @@
                 .bist_select  (bist_memory == 5'd13),
                 .bist_write   (bist_write),
                 .bist_address (bist_address),
-                .read_data    (bank_read_data[3583:3328])
+                .read_data    (bank_read_data[3583:3328]),
+                .rst_n        (core_reset_n),
+                .granted      (bank_granted[13])
             );
 
             history_bank u_bank_c7_p0 (
@@ -609,7 +639,9 @@
                 .bist_select  (bist_memory == 5'd14),
                 .bist_write   (bist_write),
                 .bist_address (bist_address),
-                .read_data    (bank_read_data[3839:3584])
+                .read_data    (bank_read_data[3839:3584]),
+                .rst_n        (core_reset_n),
+                .granted      (bank_granted[14])
             );
 
             history_bank u_bank_c7_p1 (
@@ -622,7 +654,9 @@
                 .bist_select  (bist_memory == 5'd15),
                 .bist_write   (bist_write),
                 .bist_address (bist_address),
-                .read_data    (bank_read_data[4095:3840])
+                .read_data    (bank_read_data[4095:3840]),
+                .rst_n        (core_reset_n),
+                .granted      (bank_granted[15])
             );
         end
     endgenerate
diff -ruN a/tb/ulrx_tb.sv b/tb/ulrx_tb.sv
--- a/tb/ulrx_tb.sv
+++ b/tb/ulrx_tb.sv
@@ -958,6 +958,18 @@
       progress_wait("packet cut by reset", 5000);
       drain(20000);
     end
+
+    // Cut a memory test by a core reset while it tests history bank 0, which takes its first 2,560 cycles
+    $display("PROGRESS: core reset during the memory test of history bank 0");
+    bin_ready = 1;
+    start_memory_test();
+    wait_core(1200);
+    test_bist_start = 0;
+    bist_running = 0;
+    pulse_reset(1, 0, minimum_reset_ns);
+    check_ready_after_reset("core");
+    wait_core(500);
+
     $display("PROGRESS: %0d beats withdrawn by a closing port, %0d with bin_ready high in the next cycle",
              withdrawn_beats, withdrawn_taken_after);
     if (withdrawn_taken_after == 0)
