diff -ru a/rtl/top/tullow_apb_regs.v b/rtl/top/tullow_apb_regs.v
--- a/rtl/top/tullow_apb_regs.v
+++ b/rtl/top/tullow_apb_regs.v
@@ -43,7 +43,7 @@
     localparam [4:0] CODE_DONE  = 5'd18;
     localparam [4:0] COPY_END   = 5'd19;
 
-    localparam [31:0] ID_VALUE = 32'h544C_5801;
+    localparam [31:0] ID_VALUE = 32'h544C_5802;
 
     // Synchronized clk-domain controls
     wire transfer_ack_seen;
@@ -136,6 +136,7 @@
 
     // Register file
     reg         standby;
+    reg         dac_format;
     wire [639:0] station_words;
     reg  [31:0]  read_word;
 
@@ -149,6 +150,13 @@
             standby <= write_word[0];
     end
 
+    always @(posedge pclk or negedge rst_n) begin
+        if (!rst_n)
+            dac_format <= 1'b0;
+        else if (write_taken & ctrl_hit)
+            dac_format <= write_word[1];
+    end
+
     // Status copy
     reg  [15:0] backoff;
     reg  [3:0]  sequencer_state;
@@ -243,7 +251,7 @@
         if (top_hit) begin
             case (reg_index[1:0])
                 2'd0:    read_word = ID_VALUE;
-                2'd1:    read_word = {31'd0, standby};
+                2'd1:    read_word = {30'd0, dac_format, standby};
                 2'd2:    read_word = seq_word;
                 default: read_word = clip_word;
             endcase
@@ -277,7 +285,7 @@
     always @(*) begin
         copy_word = 32'd0;
         if (copy_index == CODE_CTRL)
-            copy_word = {31'd0, standby};
+            copy_word = {30'd0, dac_format, standby};
         else if ((copy_index >= 5'd2) & (copy_index < CODE_DONE))
             copy_word = station_words[160*copy_offset[3:2] + 32*copy_offset[1:0] +: 32];
     end
diff -ru a/rtl/top/tullow_dac_stage.v b/rtl/top/tullow_dac_stage.v
--- a/rtl/top/tullow_dac_stage.v
+++ b/rtl/top/tullow_dac_stage.v
@@ -2,16 +2,24 @@
 // The summer in the middle of the spine saturates the sums, and the wire
 // across the gap carries the clipped word into this register, so the port
 // leaves from a register beside it. The register is off the back-off loop.
+// The register holds two's complement, and in offset binary one XOR a lane
+// inverts the sign bit on its way to the port. An idle or reset register
+// then reads mid-scale in either format.
 
 module tullow_dac_stage (
     input             clk,
     input             rst_n,
     input      [63:0] clip_data,
     input             clip_valid,
-    output reg [63:0] dac_data,
+    input             dac_format,
+    output     [63:0] dac_bus,
     output reg        dac_valid
 );
 
+    reg [63:0] dac_data;
+
+    assign dac_bus = dac_data ^ {4{dac_format, 15'd0}};
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             dac_data  <= 64'd0;
diff -ru a/rtl/top/tullow_exc.v b/rtl/top/tullow_exc.v
--- a/rtl/top/tullow_exc.v
+++ b/rtl/top/tullow_exc.v
@@ -42,6 +42,7 @@
     // Resets
     wire clk_rst_n;
     wire pclk_rst_n;
+    wire format_rst_n;
 
     tullow_reset_sync u_clk_reset_sync (
         .clk       (clk),
@@ -57,6 +58,14 @@
         .rst_out_n (pclk_rst_n)
     );
 
+    // presetn in the clk domain, for the DAC bus format alone
+    tullow_reset_sync u_format_reset_sync (
+        .clk       (clk),
+        .rst_in_n  (presetn),
+        .test_mode (test_mode),
+        .rst_out_n (format_rst_n)
+    );
+
     // Configuration and status crossing
     wire         transfer_req;
     wire [4:0]   transfer_code;
@@ -70,6 +79,7 @@
     wire [21:0]  captured_flags;
 
     wire         standby;
+    wire         dac_format;
     wire         loaded;
     wire [127:0] cfg_carrier;
     wire [63:0]  cfg_level;
@@ -108,11 +118,13 @@
     tullow_shadow u_shadow (
         .clk                (clk),
         .rst_n              (clk_rst_n),
+        .format_rst_n       (format_rst_n),
         .transfer_req       (transfer_req),
         .transfer_code      (transfer_code),
         .transfer_data      (transfer_data),
         .transfer_ack       (transfer_ack),
         .standby            (standby),
+        .dac_format         (dac_format),
         .loaded             (loaded),
         .cfg_carrier        (cfg_carrier),
         .cfg_level          (cfg_level),
@@ -223,7 +235,8 @@
         .rst_n      (clk_rst_n),
         .clip_data  (clip_data),
         .clip_valid (clip_valid),
-        .dac_data   (dac_data),
+        .dac_format (dac_format),
+        .dac_bus    (dac_data),
         .dac_valid  (dac_valid)
     );
 
diff -ru a/rtl/top/tullow_shadow.v b/rtl/top/tullow_shadow.v
--- a/rtl/top/tullow_shadow.v
+++ b/rtl/top/tullow_shadow.v
@@ -8,11 +8,13 @@
 module tullow_shadow (
     input              clk,
     input              rst_n,
+    input              format_rst_n,
     input              transfer_req,
     input      [4:0]   transfer_code,
     input      [31:0]  transfer_data,
     output reg         transfer_ack,
     output reg         standby,
+    output reg         dac_format,
     output reg         loaded,
     output     [127:0] cfg_carrier,
     output     [63:0]  cfg_level,
@@ -75,7 +77,7 @@
 
     // Handshake and loaded flag
     // A request that presetn cuts short after its capture still applies its
-    // whole word, but gets no acknowledge.
+    // whole word, DAC_FORMAT aside, but gets no acknowledge.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             transfer_ack <= 1'b0;
@@ -95,6 +97,33 @@
         end
     end
 
+    // DAC bus format. rst_n leaves it alone, because the APB file keeps
+    // DAC_FORMAT through rst_n and the bus must carry mid-scale of that
+    // format while the top is in reset (design review, finding E3). The
+    // format takes a word only through its own capture and load flags,
+    // which presetn clears, so a word captured before presetn never reaches
+    // it. The capture flag also waits a cycle after the format's reset
+    // releases, because the request synchronizer can still show a request
+    // that presetn has just cleared on the pclk side until about then.
+    reg format_ready;
+    reg format_captured;
+    reg format_load;
+
+    always @(posedge clk or negedge format_rst_n) begin
+        if (!format_rst_n) begin
+            format_ready    <= 1'b0;
+            format_captured <= 1'b0;
+            format_load     <= 1'b0;
+            dac_format      <= 1'b0;
+        end else begin
+            format_ready    <= 1'b1;
+            format_captured <= capture & format_ready;
+            format_load     <= format_captured;
+            if (format_load & load[CODE_CTRL])
+                dac_format <= word_data[1];
+        end
+    end
+
     // Station registers, codes 2 + 4 k to 5 + 4 k
     genvar station;
 
