diff -ruN b/rtl/fft_stage_regfile.v c/rtl/fft_stage_regfile.v
--- b/rtl/fft_stage_regfile.v
+++ c/rtl/fft_stage_regfile.v
@@ -114,8 +114,9 @@
     endgenerate
 
     // Select the memory test inputs while it runs
-    wire read_enable = bist_enable ? bist_select && !bist_write : ram_read && run;
-    wire write_enable = bist_enable ? bist_select && bist_write : ram_write && run;
+    // Hold both enables low in reset, since ram_read and ram_write sit on the gated stage clock
+    wire read_enable = rst_n && (bist_enable ? bist_select && !bist_write : ram_read && run);
+    wire write_enable = rst_n && (bist_enable ? bist_select && bist_write : ram_write && run);
     wire [5:0] read_address = bist_enable ? bist_address : read_pointer;
     wire [5:0] write_address = bist_enable ? bist_address : write_pointer;
     wire [63:0] write_data = bist_enable ? {64{bist_data}} : 64'(word);
diff -ruN b/rtl/fft_stage_sram.v c/rtl/fft_stage_sram.v
--- b/rtl/fft_stage_sram.v
+++ c/rtl/fft_stage_sram.v
@@ -104,7 +104,9 @@
     end
 
     // Select the memory test inputs while it runs
-    wire sram_enable = bist_enable ? bist_select : ram_enable && run;
+    // The enable is held low in reset, because ram_enable sits on the gated stage clock and keeps
+    // its value into the first reset cycle.
+    wire sram_enable = rst_n && (bist_enable ? bist_select : ram_enable && run);
     wire sram_write = bist_enable ? bist_write : ram_write;
     wire [ADDRESS_BITS-1:0] sram_address = bist_enable ? bist_address : ram_address;
     wire [WORD_BITS-1:0] sram_data = bist_enable ? {WORD_BITS{bist_data}} : word;
diff -ruN b/rtl/history_bank.v c/rtl/history_bank.v
--- b/rtl/history_bank.v
+++ c/rtl/history_bank.v
@@ -15,7 +15,9 @@
 );
 
     // Select the memory test controls while it runs; its data comes on the shared write bus
-    wire sram_enable = bist_enable ? bist_select : enable;
+    // The enable is held low in reset, because the memory test's select comes from registers that
+    // keep their value into the first reset cycle.
+    wire sram_enable = rst_n && (bist_enable ? bist_select : enable);
     wire sram_write = bist_enable ? bist_write : write;
     wire [7:0] sram_address = bist_enable ? bist_address : row;
 
