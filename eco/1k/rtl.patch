diff --git a/rtl/lsc_ahb.sv b/rtl/lsc_ahb.sv
index 1531adb..4c74a3c 100644
--- a/rtl/lsc_ahb.sv
+++ b/rtl/lsc_ahb.sv
@@ -25,7 +25,7 @@ module lsc_ahb (
   input  logic        sw_idle,
   input  logic        pclk_ready,
   output logic        cfg_send,
-  output logic [85:0] cfg_set,
+  output logic [86:0] cfg_set,
   output logic        table_request,
   output logic [2:0]  table_select,
   output logic [9:0]  table_address,
diff --git a/rtl/lsc_ahb_regs.sv b/rtl/lsc_ahb_regs.sv
index 2ee2317..655ed65 100644
--- a/rtl/lsc_ahb_regs.sv
+++ b/rtl/lsc_ahb_regs.sv
@@ -15,16 +15,16 @@ module lsc_ahb_regs (
   input  logic        pclk_ready,
   output logic [31:0] read_data,
   output logic        cfg_write,
-  output logic [85:0] cfg_set,
+  output logic [86:0] cfg_set,
   input  logic        scan_en
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4C530003;
+  localparam logic [31:0] BLOCK_ID = 32'h4C534B01;
 
   logic [3:0]  ctrl;
   logic [10:0] src_width;
   logic [10:0] src_height;
-  logic [9:0]  dst_width;
+  logic [10:0] dst_width;
   logic [9:0]  dst_height;
   logic [13:0] h_step;
   logic [13:0] v_step;
@@ -35,7 +35,7 @@ module lsc_ahb_regs (
   logic [3:0]  ctrl_next;
   logic [10:0] src_width_next;
   logic [10:0] src_height_next;
-  logic [9:0]  dst_width_next;
+  logic [10:0] dst_width_next;
   logic [9:0]  dst_height_next;
   logic [13:0] h_step_next;
   logic [13:0] v_step_next;
@@ -45,7 +45,7 @@ module lsc_ahb_regs (
 
   logic [10:0] src_width_in;
   logic [10:0] src_height_in;
-  logic [9:0]  dst_width_in;
+  logic [10:0] dst_width_in;
   logic [9:0]  dst_height_in;
   logic [13:0] h_step_in;
   logic [13:0] v_step_in;
@@ -84,11 +84,11 @@ module lsc_ahb_regs (
       src_height_in = 11'd1;
     end
 
-    dst_width_in = wdata[9:0];
-    if (wdata[9:0] == 10'd0) begin
-      dst_width_in = 10'd1;
-    end else if (wdata[9:0] > 10'd512) begin
-      dst_width_in = 10'd512;
+    dst_width_in = wdata[10:0];
+    if (wdata[10:0] == 11'd0) begin
+      dst_width_in = 11'd1;
+    end else if (wdata[10:0] > 11'd1024) begin
+      dst_width_in = 11'd1024;
     end
 
     dst_height_in = wdata[25:16];
@@ -133,7 +133,7 @@ module lsc_ahb_regs (
       ctrl        <= 4'h0;
       src_width   <= 11'h100;
       src_height  <= 11'h100;
-      dst_width   <= 10'h100;
+      dst_width   <= 11'h100;
       dst_height  <= 10'h100;
       h_step      <= 14'h1000;
       v_step      <= 14'h1000;
@@ -167,7 +167,7 @@ module lsc_ahb_regs (
       3'd1: read_data = {28'd0, ctrl_next};
       3'd2: read_data = {28'd0, pclk_ready, sw_idle, coef_error_next, src_error_next};
       3'd3: read_data = {5'd0, src_height_next, 5'd0, src_width_next};
-      3'd4: read_data = {6'd0, dst_height_next, 6'd0, dst_width_next};
+      3'd4: read_data = {6'd0, dst_height_next, 5'd0, dst_width_next};
       3'd5: read_data = {18'd0, h_step_next};
       3'd6: read_data = {18'd0, v_step_next};
       default: read_data = {20'd0, line_period_next};
diff --git a/rtl/lsc_calib.sv b/rtl/lsc_calib.sv
index b90b8e7..2a1e70b 100644
--- a/rtl/lsc_calib.sv
+++ b/rtl/lsc_calib.sv
@@ -8,11 +8,11 @@ module lsc_calib (
   input  logic        request_valid,
   input  logic        request_cal_en,
   input  logic        request_bank,
-  input  logic [8:0]  request_x,
+  input  logic [9:0]  request_x,
   input  logic        request_last,
   output logic        rd_en,
   output logic        rd_bank,
-  output logic [8:0]  rd_addr,
+  output logic [9:0]  rd_addr,
   output logic        bank_release,
   output logic        release_bank,
 
diff --git a/rtl/lsc_cfg_cdc.sv b/rtl/lsc_cfg_cdc.sv
index f8ecd65..df89205 100644
--- a/rtl/lsc_cfg_cdc.sv
+++ b/rtl/lsc_cfg_cdc.sv
@@ -4,19 +4,19 @@ module lsc_cfg_cdc (
   input  logic        hclk,
   input  logic        hresetn,
   input  logic        send,
-  input  logic [85:0] reg_set,
+  input  logic [86:0] reg_set,
   input  logic        pclk,
   input  logic        prst_n,
-  output logic [85:0] stage_set,
+  output logic [86:0] stage_set,
   input  logic        scan_en
 );
 
-  localparam logic [85:0] STAGE_RESET = {12'h210, 14'h1000, 14'h1000, 10'h100, 10'h100, 11'h100, 11'h100, 4'h0};
+  localparam logic [86:0] STAGE_RESET = {12'h210, 14'h1000, 14'h1000, 10'h100, 11'h100, 11'h100, 11'h100, 4'h0};
 
   logic        pending;
   logic        request;
   logic        acknowledge_sync;
-  logic [85:0] copy_set;
+  logic [86:0] copy_set;
   logic        request_sync;
   logic        acknowledge;
   logic        load_copy;
diff --git a/rtl/lsc_coef_in.sv b/rtl/lsc_coef_in.sv
index 8cc9d18..99bf9e3 100644
--- a/rtl/lsc_coef_in.sv
+++ b/rtl/lsc_coef_in.sv
@@ -14,7 +14,7 @@ module lsc_coef_in (
   input  logic        video_frame,
   input  logic        video_cal_en,
   input  logic [9:0]  video_height,
-  input  logic [9:0]  cfg_dst_width,
+  input  logic [10:0] cfg_dst_width,
   input  logic [9:0]  cfg_dst_height,
   output logic        coef_err_event,
 
@@ -24,7 +24,7 @@ module lsc_coef_in (
 
   input  logic        rd_en,
   input  logic        rd_bank,
-  input  logic [8:0]  rd_addr,
+  input  logic [9:0]  rd_addr,
   output logic [63:0] rd_data,
   input  logic        bank_release,
   input  logic        release_bank,
@@ -33,7 +33,7 @@ module lsc_coef_in (
   input  logic        bist_men,
   input  logic        bist_wen,
   input  logic        bist_ren,
-  input  logic [8:0]  bist_addr,
+  input  logic [9:0]  bist_addr,
   input  logic [63:0] bist_din,
   input  logic [63:0] bist_mask,
   output logic [63:0] ram_rdata0,
@@ -62,8 +62,8 @@ module lsc_coef_in (
   logic        filling_next;
   logic        dropping;
   logic        dropping_next;
-  logic [8:0]  position;
-  logic [8:0]  position_next;
+  logic [9:0]  position;
+  logic [9:0]  position_next;
   logic [9:0]  line_count;
   logic [9:0]  line_count_next;
   logic signed [11:0] lines_owed;
@@ -73,8 +73,8 @@ module lsc_coef_in (
   logic        lines_wanted;
   logic        wanted_next;
   logic        port_open;
-  logic [8:0]  width_m1;
-  logic [8:0]  width_m1_next;
+  logic [9:0]  width_m1;
+  logic [9:0]  width_m1_next;
   logic [9:0]  height_m1;
   logic [9:0]  height_m1_next;
   logic        write_bank;
@@ -107,7 +107,7 @@ module lsc_coef_in (
   logic [1:0]  bank_men;
   logic [1:0]  bank_wen;
   logic [1:0]  bank_ren;
-  logic [8:0]  bank_addr [2];
+  logic [9:0]  bank_addr [2];
   // Each bank's half runs on its own clock. Keep the array packed, because
   // synthesis reads an unpacked one as a two-clock memory.
   logic [1:0][63:0] bank_din;
@@ -124,15 +124,15 @@ module lsc_coef_in (
   logic [63:0] head_data;
   logic        head_frame_start;
   logic        head_line_end;
-  logic [9:0]  entry_width [2];
+  logic [10:0] entry_width [2];
   logic [9:0]  entry_height [2];
-  logic [9:0]  head_width;
+  logic [10:0] head_width;
   logic [9:0]  head_height;
   logic        take_ready;
   logic [1:0]  fill_worst;
   logic        room_next;
   logic signed [11:0] lines_left;
-  logic [8:0]  held_position;
+  logic [9:0]  held_position;
   logic        held_dropping;
   logic [1:0]  held_ends;
   logic        held_marker;
@@ -183,7 +183,7 @@ module lsc_coef_in (
   // is read by synthesis as a two-clock memory, which it cannot map to flops.
   for (genvar i = 0; i < 2; i++) begin : g_entry
     logic [63:0] data;
-    logic [9:0]  width;
+    logic [10:0] width;
     logic [9:0]  height;
 
     always_ff @(posedge entry_clk[i]) begin
@@ -207,7 +207,7 @@ module lsc_coef_in (
 
   // Decode the word at the head
   assign take        = head_valid & take_ready;
-  assign first_word  = (position == 9'd0);
+  assign first_word  = (position == 10'd0);
   assign accept_word = take & ~dropping & ~filling
                      & ((state == RECEIVING) | ((state == WAITING) & head_frame_start));
   assign fill_word   = (state == RECEIVING) & filling;
@@ -219,7 +219,7 @@ module lsc_coef_in (
 
   always_comb begin
     if (marker_restart) begin
-      word_is_last = (head_width == 10'd1);
+      word_is_last = (head_width == 11'd1);
     end else begin
       word_is_last = (position == width_m1);
     end
@@ -272,13 +272,13 @@ module lsc_coef_in (
 
     // Copy the sizes at a frame marker
     if (accept_word && marker_restart) begin
-      width_m1_next   = head_width[8:0] - 9'd1;
+      width_m1_next   = head_width[9:0] - 10'd1;
       height_m1_next  = head_height - 10'd1;
       line_count_next = 10'd0;
     end
 
     if (accept_word) begin
-      position_next = position + 9'd1;
+      position_next = position + 10'd1;
       if (head_line_end && !word_is_last) begin
         filling_next = 1'b1;
       end else if (word_is_last && !head_line_end) begin
@@ -287,12 +287,12 @@ module lsc_coef_in (
     end
 
     if (fill_word) begin
-      position_next = position + 9'd1;
+      position_next = position + 10'd1;
     end
 
     // Count the finished line within its frame
     if (line_done) begin
-      position_next = 9'd0;
+      position_next = 10'd0;
       filling_next  = 1'b0;
       if (count_this_line == height_this_line) begin
         line_count_next = 10'd0;
@@ -347,7 +347,7 @@ module lsc_coef_in (
           take_next = 1'b0;
         end else if (dropping_next) begin
           take_next = 1'b1;
-        end else if (position_next == 9'd0) begin
+        end else if (position_next == 10'd0) begin
           take_next = (bank_state_next[write_bank_next] == BANK_FREE);
         end else begin
           take_next = 1'b1;
@@ -425,7 +425,7 @@ module lsc_coef_in (
       state           <= DISABLED;
       filling         <= 1'b0;
       dropping        <= 1'b0;
-      position        <= 9'd0;
+      position        <= 10'd0;
       line_count      <= 10'd0;
       write_bank      <= 1'b0;
       read_bank       <= 1'b0;
@@ -464,7 +464,7 @@ module lsc_coef_in (
 
   always_ff @(posedge size_clk or negedge sw_rst_n) begin
     if (!sw_rst_n) begin
-      width_m1  <= 9'd0;
+      width_m1  <= 10'd0;
       height_m1 <= 10'd0;
     end else begin
       width_m1  <= width_m1_next;
@@ -552,7 +552,7 @@ module lsc_coef_in (
     bank_din[1] <= filling ? 64'd0 : head_data;
   end
 
-  lsc_ram_512x64 u_ram0 (
+  lsc_ram_1024x64 u_ram0 (
     .clk       (pclk),
     .men       (bank_men[0]),
     .wen       (bank_wen[0]),
@@ -571,7 +571,7 @@ module lsc_coef_in (
     .bist_mask (bist_mask)
   );
 
-  lsc_ram_512x64 u_ram1 (
+  lsc_ram_1024x64 u_ram1 (
     .clk       (pclk),
     .men       (bank_men[1]),
     .wen       (bank_wen[1]),
diff --git a/rtl/lsc_dither.sv b/rtl/lsc_dither.sv
index 355d9dd..89e14eb 100644
--- a/rtl/lsc_dither.sv
+++ b/rtl/lsc_dither.sv
@@ -6,7 +6,7 @@ module lsc_dither (
 
   // Side band, four edges after the degamma lookup
   input  logic        in_valid,
-  input  logic [8:0]  in_x,
+  input  logic [9:0]  in_x,
   input  logic        in_line_start,
   input  logic        in_frame_start,
   input  logic        in_line_last,
@@ -31,7 +31,7 @@ module lsc_dither (
   input  logic        bist_men,
   input  logic        bist_wen,
   input  logic        bist_ren,
-  input  logic [8:0]  bist_addr,
+  input  logic [9:0]  bist_addr,
   input  logic [31:0] bist_din,
   input  logic [31:0] bist_mask,
   output logic [31:0] ram_a_rdata,
@@ -47,7 +47,7 @@ module lsc_dither (
   } marker_t;
 
   typedef struct packed {
-    logic [8:0] x;
+    logic [9:0] x;
     logic       frame_start;
     logic       line_last;
     logic       dither_en;
@@ -61,7 +61,7 @@ module lsc_dither (
   side_t       side_in;
   side_t       side_delay [3];
   logic        read_en;
-  logic [8:0]  read_addr;
+  logic [9:0]  read_addr;
   logic [29:0] read_data;
 
   // Stage 7: precompute everything outside the loop
@@ -74,7 +74,7 @@ module lsc_dither (
   logic signed [11:0] total_high [3];
 
   logic               valid_p;
-  logic [8:0]         x_p;
+  logic [9:0]         x_p;
   logic               line_start_p;
   logic               frame_start_p;
   logic               line_last_p;
@@ -98,7 +98,7 @@ module lsc_dither (
   logic [5:0]         error [3];
 
   logic               valid_l;
-  logic [8:0]         x_l;
+  logic [9:0]         x_l;
   logic               line_start_l;
   logic               frame_start_l;
   logic               line_last_l;
@@ -115,12 +115,12 @@ module lsc_dither (
   logic [5:0]         newest [3];
   logic [9:0]         next_sum [3];
   logic               tail;
-  logic [8:0]         tail_x;
+  logic [9:0]         tail_x;
   logic               write_en;
-  logic [8:0]         write_addr;
+  logic [9:0]         write_addr;
   logic [29:0]        write_data;
   logic               history_en [2];
-  logic [8:0]         history_addr [2];
+  logic [9:0]         history_addr [2];
   logic [29:0]        history_data [2];
 
   logic               offset_load;
@@ -454,7 +454,7 @@ module lsc_dither (
   );
 
   always_ff @(posedge write_clk) begin
-    write_addr <= tail ? tail_x : (x_l - 9'd1);
+    write_addr <= tail ? tail_x : (x_l - 10'd1);
     write_data <= {next_sum[2], next_sum[1], next_sum[0]};
   end
 
@@ -476,7 +476,7 @@ module lsc_dither (
     history_data[1] <= history_data[0];
   end
 
-  lsc_ram_2p_512x32 u_ram (
+  lsc_ram_2p_1024x32 u_ram (
     .clk         (pclk),
     .a_men       (write_en),
     .a_wen       (write_en),
diff --git a/rtl/lsc_ram_1024x64.sv b/rtl/lsc_ram_1024x64.sv
new file mode 100644
index 0000000..c8ac025
--- /dev/null
+++ b/rtl/lsc_ram_1024x64.sv
@@ -0,0 +1,64 @@
+// Coefficient bank macro wrapper
+
+module lsc_ram_1024x64 (
+  input  logic        clk,
+  input  logic        men,
+  input  logic        wen,
+  input  logic        ren,
+  input  logic [9:0]  addr,
+  input  logic [63:0] din,
+  input  logic [63:0] mask,
+  output logic [63:0] rdata,
+  input  logic        bist_en,
+  input  logic        bist_men,
+  input  logic        bist_wen,
+  input  logic        bist_ren,
+  input  logic [9:0]  bist_addr,
+  input  logic [63:0] bist_din,
+  input  logic [63:0] bist_mask,
+  input  logic        scan_en
+);
+
+  logic [63:0] macro_dout;
+  logic        read_done;
+  logic        read_clk;
+
+  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
+    .A_CLK       (clk),
+    .A_MEN       (men),
+    .A_WEN       (wen),
+    .A_REN       (ren),
+    .A_ADDR      (addr),
+    .A_DIN       (din),
+    .A_DLY       (1'b1),
+    .A_DOUT      (macro_dout),
+    .A_BM        (mask),
+    .A_BIST_CLK  (clk),
+    .A_BIST_EN   (bist_en),
+    .A_BIST_MEN  (bist_men),
+    .A_BIST_WEN  (bist_wen),
+    .A_BIST_REN  (bist_ren),
+    .A_BIST_ADDR (bist_addr),
+    .A_BIST_DIN  (bist_din),
+    .A_BIST_BM   (bist_mask)
+  );
+
+  // Note the edges at which the macro may read
+  always_ff @(posedge clk) begin
+    read_done <= bist_en | (men & ren);
+  end
+
+  // Capture read data on the edge after a read. The macro output changes only
+  // at a read, so the register holds what it would have taken each cycle.
+  lsc_clock_gate u_read_gate (
+    .clk     (clk),
+    .en      (read_done),
+    .test_en (scan_en),
+    .gclk    (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
+    rdata <= macro_dout;
+  end
+
+endmodule
diff --git a/rtl/lsc_ram_2p_1024x32.sv b/rtl/lsc_ram_2p_1024x32.sv
new file mode 100644
index 0000000..12f905e
--- /dev/null
+++ b/rtl/lsc_ram_2p_1024x32.sv
@@ -0,0 +1,83 @@
+// Two-port error macro wrapper
+
+module lsc_ram_2p_1024x32 (
+  input  logic        clk,
+
+  input  logic        a_men,
+  input  logic        a_wen,
+  input  logic        a_ren,
+  input  logic [9:0]  a_addr,
+  input  logic [31:0] a_din,
+  input  logic [31:0] a_mask,
+  output logic [31:0] a_rdata,
+  input  logic        a_bist_en,
+  input  logic        a_bist_men,
+  input  logic        a_bist_wen,
+  input  logic        a_bist_ren,
+  input  logic [9:0]  a_bist_addr,
+  input  logic [31:0] a_bist_din,
+  input  logic [31:0] a_bist_mask,
+
+  input  logic        b_men,
+  input  logic        b_wen,
+  input  logic        b_ren,
+  input  logic [9:0]  b_addr,
+  input  logic [31:0] b_din,
+  input  logic [31:0] b_mask,
+  output logic [31:0] b_rdata,
+  input  logic        b_bist_en,
+  input  logic        b_bist_men,
+  input  logic        b_bist_wen,
+  input  logic        b_bist_ren,
+  input  logic [9:0]  b_bist_addr,
+  input  logic [31:0] b_bist_din,
+  input  logic [31:0] b_bist_mask
+);
+
+  logic [31:0] macro_a_dout;
+  logic [31:0] macro_b_dout;
+
+  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
+    .A_CLK       (clk),
+    .A_MEN       (a_men),
+    .A_WEN       (a_wen),
+    .A_REN       (a_ren),
+    .A_ADDR      (a_addr),
+    .A_DIN       (a_din),
+    .A_DLY       (1'b1),
+    .A_DOUT      (macro_a_dout),
+    .A_BM        (a_mask),
+    .A_BIST_CLK  (clk),
+    .A_BIST_EN   (a_bist_en),
+    .A_BIST_MEN  (a_bist_men),
+    .A_BIST_WEN  (a_bist_wen),
+    .A_BIST_REN  (a_bist_ren),
+    .A_BIST_ADDR (a_bist_addr),
+    .A_BIST_DIN  (a_bist_din),
+    .A_BIST_BM   (a_bist_mask),
+    .B_CLK       (clk),
+    .B_MEN       (b_men),
+    .B_WEN       (b_wen),
+    .B_REN       (b_ren),
+    .B_ADDR      (b_addr),
+    .B_DIN       (b_din),
+    .B_DLY       (1'b1),
+    .B_DOUT      (macro_b_dout),
+    .B_BM        (b_mask),
+    .B_BIST_CLK  (clk),
+    .B_BIST_EN   (b_bist_en),
+    .B_BIST_MEN  (b_bist_men),
+    .B_BIST_WEN  (b_bist_wen),
+    .B_BIST_REN  (b_bist_ren),
+    .B_BIST_ADDR (b_bist_addr),
+    .B_BIST_DIN  (b_bist_din),
+    .B_BIST_BM   (b_bist_mask)
+  );
+
+  // Capture read data of both ports every cycle
+  always_ff @(posedge clk) begin
+    a_rdata <= macro_a_dout;
+    b_rdata <= macro_b_dout;
+  end
+
+endmodule
diff --git a/rtl/lsc_ram_2p_512x32.sv b/rtl/lsc_ram_2p_512x32.sv
deleted file mode 100644
index adb914b..0000000
--- a/rtl/lsc_ram_2p_512x32.sv
+++ /dev/null
@@ -1,83 +0,0 @@
-// Two-port error macro wrapper
-
-module lsc_ram_2p_512x32 (
-  input  logic        clk,
-
-  input  logic        a_men,
-  input  logic        a_wen,
-  input  logic        a_ren,
-  input  logic [8:0]  a_addr,
-  input  logic [31:0] a_din,
-  input  logic [31:0] a_mask,
-  output logic [31:0] a_rdata,
-  input  logic        a_bist_en,
-  input  logic        a_bist_men,
-  input  logic        a_bist_wen,
-  input  logic        a_bist_ren,
-  input  logic [8:0]  a_bist_addr,
-  input  logic [31:0] a_bist_din,
-  input  logic [31:0] a_bist_mask,
-
-  input  logic        b_men,
-  input  logic        b_wen,
-  input  logic        b_ren,
-  input  logic [8:0]  b_addr,
-  input  logic [31:0] b_din,
-  input  logic [31:0] b_mask,
-  output logic [31:0] b_rdata,
-  input  logic        b_bist_en,
-  input  logic        b_bist_men,
-  input  logic        b_bist_wen,
-  input  logic        b_bist_ren,
-  input  logic [8:0]  b_bist_addr,
-  input  logic [31:0] b_bist_din,
-  input  logic [31:0] b_bist_mask
-);
-
-  logic [31:0] macro_a_dout;
-  logic [31:0] macro_b_dout;
-
-  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
-    .A_CLK       (clk),
-    .A_MEN       (a_men),
-    .A_WEN       (a_wen),
-    .A_REN       (a_ren),
-    .A_ADDR      (a_addr),
-    .A_DIN       (a_din),
-    .A_DLY       (1'b1),
-    .A_DOUT      (macro_a_dout),
-    .A_BM        (a_mask),
-    .A_BIST_CLK  (clk),
-    .A_BIST_EN   (a_bist_en),
-    .A_BIST_MEN  (a_bist_men),
-    .A_BIST_WEN  (a_bist_wen),
-    .A_BIST_REN  (a_bist_ren),
-    .A_BIST_ADDR (a_bist_addr),
-    .A_BIST_DIN  (a_bist_din),
-    .A_BIST_BM   (a_bist_mask),
-    .B_CLK       (clk),
-    .B_MEN       (b_men),
-    .B_WEN       (b_wen),
-    .B_REN       (b_ren),
-    .B_ADDR      (b_addr),
-    .B_DIN       (b_din),
-    .B_DLY       (1'b1),
-    .B_DOUT      (macro_b_dout),
-    .B_BM        (b_mask),
-    .B_BIST_CLK  (clk),
-    .B_BIST_EN   (b_bist_en),
-    .B_BIST_MEN  (b_bist_men),
-    .B_BIST_WEN  (b_bist_wen),
-    .B_BIST_REN  (b_bist_ren),
-    .B_BIST_ADDR (b_bist_addr),
-    .B_BIST_DIN  (b_bist_din),
-    .B_BIST_BM   (b_bist_mask)
-  );
-
-  // Capture read data of both ports every cycle
-  always_ff @(posedge clk) begin
-    a_rdata <= macro_a_dout;
-    b_rdata <= macro_b_dout;
-  end
-
-endmodule
diff --git a/rtl/lsc_ram_512x64.sv b/rtl/lsc_ram_512x64.sv
deleted file mode 100644
index 127d25d..0000000
--- a/rtl/lsc_ram_512x64.sv
+++ /dev/null
@@ -1,64 +0,0 @@
-// Coefficient bank macro wrapper
-
-module lsc_ram_512x64 (
-  input  logic        clk,
-  input  logic        men,
-  input  logic        wen,
-  input  logic        ren,
-  input  logic [8:0]  addr,
-  input  logic [63:0] din,
-  input  logic [63:0] mask,
-  output logic [63:0] rdata,
-  input  logic        bist_en,
-  input  logic        bist_men,
-  input  logic        bist_wen,
-  input  logic        bist_ren,
-  input  logic [8:0]  bist_addr,
-  input  logic [63:0] bist_din,
-  input  logic [63:0] bist_mask,
-  input  logic        scan_en
-);
-
-  logic [63:0] macro_dout;
-  logic        read_done;
-  logic        read_clk;
-
-  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
-    .A_CLK       (clk),
-    .A_MEN       (men),
-    .A_WEN       (wen),
-    .A_REN       (ren),
-    .A_ADDR      (addr),
-    .A_DIN       (din),
-    .A_DLY       (1'b1),
-    .A_DOUT      (macro_dout),
-    .A_BM        (mask),
-    .A_BIST_CLK  (clk),
-    .A_BIST_EN   (bist_en),
-    .A_BIST_MEN  (bist_men),
-    .A_BIST_WEN  (bist_wen),
-    .A_BIST_REN  (bist_ren),
-    .A_BIST_ADDR (bist_addr),
-    .A_BIST_DIN  (bist_din),
-    .A_BIST_BM   (bist_mask)
-  );
-
-  // Note the edges at which the macro may read
-  always_ff @(posedge clk) begin
-    read_done <= bist_en | (men & ren);
-  end
-
-  // Capture read data on the edge after a read. The macro output changes only
-  // at a read, so the register holds what it would have taken each cycle.
-  lsc_clock_gate u_read_gate (
-    .clk     (clk),
-    .en      (read_done),
-    .test_en (scan_en),
-    .gclk    (read_clk)
-  );
-
-  always_ff @(posedge read_clk) begin
-    rdata <= macro_dout;
-  end
-
-endmodule
diff --git a/rtl/lsc_resample.sv b/rtl/lsc_resample.sv
index d976cfa..feb95c7 100644
--- a/rtl/lsc_resample.sv
+++ b/rtl/lsc_resample.sv
@@ -13,7 +13,7 @@ module lsc_resample #(
   input  logic        snap_dither_en,
   input  logic [10:0] snap_src_width,
   input  logic [10:0] snap_src_height,
-  input  logic [9:0]  snap_dst_width,
+  input  logic [10:0] snap_dst_width,
   input  logic [9:0]  snap_dst_height,
   input  logic [13:0] snap_h_step,
   input  logic [13:0] snap_v_step,
@@ -43,7 +43,7 @@ module lsc_resample #(
   output logic [9:0]  dg_addr_r,
   output logic [9:0]  dg_addr_g,
   output logic [9:0]  dg_addr_b,
-  output logic [8:0]  rs_x,
+  output logic [9:0]  rs_x,
   output logic        rs_line_start,
   output logic        rs_frame_start,
   output logic        rs_line_last,
@@ -57,6 +57,15 @@ module lsc_resample #(
 
   import lsc_resample_weights::*;
 
+  function automatic logic [9:0] clamp_column(input logic signed [12:0] position, input logic [9:0] last);
+    if (position[12]) begin
+      return 10'd0;
+    end else if (position[11:10] != 2'd0 || position[9:0] > last) begin
+      return last;
+    end
+    return position[9:0];
+  endfunction
+
   localparam int HALF   = H_TAPS / 2;
 
   // Eight credits cover the six edges from a read request to the column FIFO,
@@ -84,7 +93,7 @@ module lsc_resample #(
   logic               sf_dither_en;
   logic [9:0]         sf_src_wm1;
   logic [10:0]        sf_src_height;
-  logic [8:0]         sf_dst_wm1;
+  logic [9:0]         sf_dst_wm1;
   logic [9:0]         lines_left;
   logic [13:0]        sf_h_step;
   logic [13:0]        sf_v_step;
@@ -117,15 +126,18 @@ module lsc_resample #(
 
   // Read side
   logic [11:0]        rd_left;
-  logic signed [11:0] rd_v;
+  logic signed [12:0] rd_v;
   logic [9:0]         rd_wm1;
   logic [3:0]         rd_phase;
   logic [3:0]         outstanding;
   logic               issue;
   logic               rows_ok;
   logic               line_start;
-  logic signed [11:0] v_next;
-  logic [9:0]         wm1_next;
+  logic signed [12:0] v_start;
+  logic signed [12:0] v_follow;
+  logic signed [12:0] v_next;
+  logic [9:0]         addr_start;
+  logic [9:0]         addr_follow;
   logic [9:0]         addr_next;
   logic               reads_ending;
   logic               start_clk;
@@ -156,7 +168,7 @@ module lsc_resample #(
   logic               pend_bank;
   logic [13:0]        pend_h_step;
   logic [11:0]        pend_frac;
-  logic [8:0]         pend_wm1;
+  logic [9:0]         pend_wm1;
   logic               pend_special;
   logic               cur_active;
   logic               cur_first;
@@ -164,10 +176,10 @@ module lsc_resample #(
   logic               cur_dither_en;
   logic               cur_bank;
   logic [13:0]        cur_h_step;
-  logic [8:0]         cur_wm1;
+  logic [9:0]         cur_wm1;
   logic               cur_special;
   logic [11:0]        frac;
-  logic [8:0]         x;
+  logic [9:0]         x;
   logic [2:0]         need;
   logic [41:0]        win      [H_TAPS];
   logic [41:0]        win_next [H_TAPS];
@@ -187,13 +199,13 @@ module lsc_resample #(
   // Filter stages
   logic               e_valid;
   logic signed [9:0]  weight   [H_TAPS];
-  logic [14:0]        e_flags;
+  logic [15:0]        e_flags;
   logic               m_valid;
   logic signed [24:0] m_prod   [H_TAPS][3];
-  logic [14:0]        m_flags;
+  logic [15:0]        m_flags;
   logic               s_valid;
   logic signed [26:0] s_acc    [3];
-  logic [14:0]        s_flags;
+  logic [15:0]        s_flags;
   logic               lookup_clk;
   logic               e_side_live;
   logic               m_side_live;
@@ -216,6 +228,8 @@ module lsc_resample #(
   logic [1:0]         buf_a;
   logic [1:0]         buf_b;
 
+  // Keep the frame terms at 12 bits, because the last LED's first tap is at
+  // most 2,046. Only the read position runs on to 2,048, so it has 13 bits.
   assign hpos_first = $signed({10'd0, sf_h_step[13:1]}) - 24'sd2048;
   assign i0_first   = hpos_first[23:12];
   assign i0_last    = 12'((hpos_first + $signed({1'b0, mult_acc})) >>> 12);
@@ -310,7 +324,7 @@ module lsc_resample #(
       sf_dither_en  <= 1'b0;
       sf_src_wm1    <= 10'd0;
       sf_src_height <= 11'd1;
-      sf_dst_wm1    <= 9'd0;
+      sf_dst_wm1    <= 10'd0;
       sf_h_step     <= 14'h1000;
       sf_v_step     <= 14'h1000;
       sf_base_row   <= 12'd0;
@@ -320,7 +334,7 @@ module lsc_resample #(
       sf_dither_en  <= snap_dither_en;
       sf_src_wm1    <= 10'(snap_src_width - 11'd1);
       sf_src_height <= snap_src_height;
-      sf_dst_wm1    <= 9'(snap_dst_width - 10'd1);
+      sf_dst_wm1    <= 10'(snap_dst_width - 11'd1);
       sf_h_step     <= snap_h_step;
       sf_v_step     <= snap_v_step;
       sf_base_row   <= snap_base_row;
@@ -358,9 +372,10 @@ module lsc_resample #(
         S_IDLE: begin
           sf_first   <= 1'b1;
           lines_left <= snap_dst_height;
-          mult_bits  <= 9'(snap_dst_width - 10'd1);
+          // Preload the term of the index's top bit, so the multiply keeps its nine steps
+          mult_bits  <= 9'(snap_dst_width - 11'd1);
           mult_count <= 4'd9;
-          mult_acc   <= 23'd0;
+          mult_acc   <= (snap_dst_width > 11'd512) ? {9'd0, snap_h_step} : 23'd0;
           vpos       <= $signed({12'd0, snap_v_step[13:1]}) - 25'sd2048;
           row_ptr    <= 11'd0;
           buf_ptr    <= snap_base_buf;
@@ -431,10 +446,14 @@ module lsc_resample #(
                    && !pend_valid
                    && (rd_left == 12'd0 || rd_left == 12'd1 && issue);
 
-  // Clamp the next column into the source line
-  assign v_next    = line_start ? fr_v_first : rd_v + 12'sd1;
-  assign wm1_next  = line_start ? sf_src_wm1 : rd_wm1;
-  assign addr_next = v_next[11] ? 10'd0 : (v_next > $signed({2'b00, wm1_next})) ? wm1_next : v_next[9:0];
+  // Clamp both candidates for the next column into the source line, so that
+  // the line start only selects between them
+  assign v_start     = 13'(fr_v_first);
+  assign v_follow    = rd_v + 13'sd1;
+  assign addr_start  = clamp_column(v_start, sf_src_wm1);
+  assign addr_follow = clamp_column(v_follow, rd_wm1);
+  assign v_next      = line_start ? v_start : v_follow;
+  assign addr_next   = line_start ? addr_start : addr_follow;
 
   assign rd_en = issue;
 
@@ -442,7 +461,7 @@ module lsc_resample #(
   always_ff @(posedge pclk or negedge sw_rst_n) begin
     if (!sw_rst_n) begin
       rd_left        <= 12'd0;
-      rd_v           <= 12'sd0;
+      rd_v           <= 13'sd0;
       rd_addr        <= 10'd0;
       outstanding    <= 4'd0;
       reads_ending   <= 1'b1;
@@ -496,7 +515,7 @@ module lsc_resample #(
       pend_bank      <= 1'b0;
       pend_h_step    <= 14'h1000;
       pend_frac      <= 12'd0;
-      pend_wm1       <= 9'd0;
+      pend_wm1       <= 10'd0;
       pend_special   <= 1'b0;
     end else if (line_start) begin
       rd_wm1         <= sf_src_wm1;
@@ -697,7 +716,7 @@ module lsc_resample #(
       cur_dither_en <= 1'b0;
       cur_bank      <= 1'b0;
       cur_h_step    <= 14'h1000;
-      cur_wm1       <= 9'd0;
+      cur_wm1       <= 10'd0;
       cur_special   <= 1'b0;
     end else if (cur_load) begin
       cur_first     <= pend_first;
@@ -716,13 +735,13 @@ module lsc_resample #(
       frac          <= 12'd0;
       phase_nonzero <= 1'b0;
       line_upscaled <= 1'b0;
-      x             <= 9'd0;
+      x             <= 10'd0;
       need          <= 3'd0;
     end else if (cur_load) begin
       frac          <= pend_frac;
       phase_nonzero <= (pend_frac[11:8] != 4'd0);
       line_upscaled <= (pend_h_step[13:12] == 2'd0);
-      x             <= 9'd0;
+      x             <= 10'd0;
       need          <= 3'(H_TAPS);
     end else if (emit_last) begin
       line_upscaled <= 1'b0;
@@ -730,7 +749,7 @@ module lsc_resample #(
     end else if (emit) begin
       frac          <= frac_sum[11:0];
       phase_nonzero <= (frac_sum[11:8] != 4'd0);
-      x             <= x + 9'd1;
+      x             <= x + 10'd1;
       need          <= frac_sum[14:12];
     end else begin
       need <= need_after;
@@ -895,15 +914,15 @@ module lsc_resample #(
 
   always_ff @(posedge line_clk or negedge sw_rst_n) begin
     if (!sw_rst_n) begin
-      e_flags <= 15'd0;
+      e_flags <= 16'd0;
     end else if (emit) begin
-      e_flags <= {x, x == 9'd0, cur_first && x == 9'd0, emit_last, cur_cal_en, cur_dither_en, cur_bank};
+      e_flags <= {x, x == 10'd0, cur_first && x == 10'd0, emit_last, cur_cal_en, cur_dither_en, cur_bank};
     end
   end
 
   always_ff @(posedge product_clk or negedge sw_rst_n) begin
     if (!sw_rst_n) begin
-      m_flags <= 15'd0;
+      m_flags <= 16'd0;
     end else begin
       m_flags <= e_flags;
     end
@@ -911,7 +930,7 @@ module lsc_resample #(
 
   always_ff @(posedge sum_clk or negedge sw_rst_n) begin
     if (!sw_rst_n) begin
-      s_flags <= 15'd0;
+      s_flags <= 16'd0;
     end else begin
       s_flags <= m_flags;
     end
@@ -944,7 +963,7 @@ module lsc_resample #(
       dg_addr_r    <= 10'd0;
       dg_addr_g    <= 10'd0;
       dg_addr_b    <= 10'd0;
-      rs_x         <= 9'd0;
+      rs_x         <= 10'd0;
       rs_cal_en    <= 1'b0;
       rs_dither_en <= 1'b0;
       rs_bank      <= 1'b0;
@@ -952,7 +971,7 @@ module lsc_resample #(
       dg_addr_r    <= code[2];
       dg_addr_g    <= code[1];
       dg_addr_b    <= code[0];
-      rs_x         <= s_flags[14:6];
+      rs_x         <= s_flags[15:6];
       rs_cal_en    <= s_flags[2];
       rs_dither_en <= s_flags[1];
       rs_bank      <= s_flags[0];
diff --git a/rtl/lsc_sw.sv b/rtl/lsc_sw.sv
index 99c391e..71c14d9 100644
--- a/rtl/lsc_sw.sv
+++ b/rtl/lsc_sw.sv
@@ -26,7 +26,7 @@ module lsc_sw #(
   input  logic        cfg_dither_en,
   input  logic [10:0] cfg_src_width,
   input  logic [10:0] cfg_src_height,
-  input  logic [9:0]  cfg_dst_width,
+  input  logic [10:0] cfg_dst_width,
   input  logic [9:0]  cfg_dst_height,
   input  logic [13:0] cfg_h_step,
   input  logic [13:0] cfg_v_step,
@@ -82,7 +82,7 @@ module lsc_sw #(
   } marker_t;
 
   typedef struct packed {
-    logic [8:0] x;
+    logic [9:0] x;
     logic       cal_en;
     logic       dither_en;
     logic       bank;
@@ -99,7 +99,7 @@ module lsc_sw #(
   logic        snap_dither_en;
   logic [10:0] snap_src_width;
   logic [10:0] snap_src_height;
-  logic [9:0]  snap_dst_width;
+  logic [10:0] snap_dst_width;
   logic [9:0]  snap_dst_height;
   logic [13:0] snap_h_step;
   logic [13:0] snap_v_step;
@@ -122,7 +122,7 @@ module lsc_sw #(
   logic        coef_bank_ready;
   logic        coef_bank_next;
   logic        coef_bank_take;
-  logic [8:0]  rs_x;
+  logic [9:0]  rs_x;
   logic        rs_line_start;
   logic        rs_frame_start;
   logic        rs_line_last;
@@ -139,7 +139,7 @@ module lsc_sw #(
   // Coefficient reads
   logic        coef_rd_en;
   logic        coef_rd_bank;
-  logic [8:0]  coef_rd_addr;
+  logic [9:0]  coef_rd_addr;
   logic [63:0] coef_rd_data;
   logic        bank_release;
   logic        release_bank;
@@ -358,7 +358,7 @@ module lsc_sw #(
     .bist_men         (macro_men),
     .bist_wen         (macro_wen),
     .bist_ren         (macro_ren),
-    .bist_addr        (macro_addr[8:0]),
+    .bist_addr        (macro_addr),
     .bist_din         (macro_din),
     .bist_mask        (macro_mask),
     .ram_rdata0       (coef_rdata0),
@@ -417,7 +417,7 @@ module lsc_sw #(
     .bist_men        (macro_men),
     .bist_wen        (macro_wen),
     .bist_ren        (macro_ren),
-    .bist_addr       (macro_addr[8:0]),
+    .bist_addr       (macro_addr),
     .bist_din        (macro_din[31:0]),
     .bist_mask       (macro_mask[31:0]),
     .ram_a_rdata     (error_a_rdata),
diff --git a/rtl/lsc_timing.sv b/rtl/lsc_timing.sv
index 78b67c2..cf594f0 100644
--- a/rtl/lsc_timing.sv
+++ b/rtl/lsc_timing.sv
@@ -4,7 +4,7 @@ module lsc_timing (
   input  logic        pclk,
   input  logic        rst_n,
   input  logic [11:0] cfg_line_period,
-  input  logic [9:0]  cfg_dst_width,
+  input  logic [10:0] cfg_dst_width,
   input  logic [9:0]  cfg_dst_height,
   input  logic        frame_marker,
   input  logic        pipeline_pixel,
@@ -32,7 +32,7 @@ module lsc_timing (
   logic        blank_clk;
 
   // Apply the shortest blank period
-  assign period_min  = {2'b00, cfg_dst_width} + 12'd2;
+  assign period_min  = {1'b0, cfg_dst_width} + 12'd2;
   assign period_load = (cfg_line_period < period_min) ? period_min - 12'd1 : cfg_line_period - 12'd1;
 
   // Count cycles to the next blank line start
@@ -77,7 +77,7 @@ module lsc_timing (
     if (!rst_n) begin
       pixels_left <= 10'd0;
     end else if (blank_start) begin
-      pixels_left <= cfg_dst_width - 10'd1;
+      pixels_left <= 10'(cfg_dst_width - 11'd1);
     end else if (blank_abort) begin
       pixels_left <= 10'd0;
     end else if (pixels_left != 10'd0) begin
diff --git a/rtl/lsc_top.sv b/rtl/lsc_top.sv
index 83a9b09..5cf5a73 100644
--- a/rtl/lsc_top.sv
+++ b/rtl/lsc_top.sv
@@ -75,15 +75,15 @@ module lsc_top (
   logic        sw_pclk;
 
   logic        cfg_send;
-  logic [85:0] cfg_set;
-  logic [85:0] stage_set;
+  logic [86:0] cfg_set;
+  logic [86:0] stage_set;
   logic        cfg_in_en;
   logic        cfg_out_en;
   logic        cfg_cal_en;
   logic        cfg_dither_en;
   logic [10:0] cfg_src_width;
   logic [10:0] cfg_src_height;
-  logic [9:0]  cfg_dst_width;
+  logic [10:0] cfg_dst_width;
   logic [9:0]  cfg_dst_height;
   logic [13:0] cfg_h_step;
   logic [13:0] cfg_v_step;
@@ -348,11 +348,11 @@ module lsc_top (
   assign cfg_dither_en   = stage_set[3];
   assign cfg_src_width   = stage_set[14:4];
   assign cfg_src_height  = stage_set[25:15];
-  assign cfg_dst_width   = stage_set[35:26];
-  assign cfg_dst_height  = stage_set[45:36];
-  assign cfg_h_step      = stage_set[59:46];
-  assign cfg_v_step      = stage_set[73:60];
-  assign cfg_line_period = stage_set[85:74];
+  assign cfg_dst_width   = stage_set[36:26];
+  assign cfg_dst_height  = stage_set[46:37];
+  assign cfg_h_step      = stage_set[60:47];
+  assign cfg_v_step      = stage_set[74:61];
+  assign cfg_line_period = stage_set[86:75];
 
   // Register the BIST port with no reset
   always_ff @(posedge pclk) begin
diff --git a/rtl/lsc_video_in.sv b/rtl/lsc_video_in.sv
index 5c86006..e6b5272 100644
--- a/rtl/lsc_video_in.sv
+++ b/rtl/lsc_video_in.sv
@@ -17,7 +17,7 @@ module lsc_video_in (
   input  logic        cfg_dither_en,
   input  logic [10:0] cfg_src_width,
   input  logic [10:0] cfg_src_height,
-  input  logic [9:0]  cfg_dst_width,
+  input  logic [10:0] cfg_dst_width,
   input  logic [9:0]  cfg_dst_height,
   input  logic [13:0] cfg_h_step,
   input  logic [13:0] cfg_v_step,
@@ -38,7 +38,7 @@ module lsc_video_in (
   output logic        snap_dither_en,
   output logic [10:0] snap_src_width,
   output logic [10:0] snap_src_height,
-  output logic [9:0]  snap_dst_width,
+  output logic [10:0] snap_dst_width,
   output logic [9:0]  snap_dst_height,
   output logic [13:0] snap_h_step,
   output logic [13:0] snap_v_step,
@@ -108,13 +108,13 @@ module lsc_video_in (
   logic [29:0] head_data;
   logic        head_frame_start;
   logic        head_line_end;
-  logic [71:0] entry_set [2];
-  logic [71:0] head_set;
+  logic [72:0] entry_set [2];
+  logic [72:0] head_set;
   logic        head_cal_en;
   logic        head_dither_en;
   logic [10:0] head_src_width;
   logic [10:0] head_src_height;
-  logic [9:0]  head_dst_width;
+  logic [10:0] head_dst_width;
   logic [9:0]  head_dst_height;
   logic [13:0] head_h_step;
   logic [13:0] head_v_step;
@@ -157,7 +157,7 @@ module lsc_video_in (
   // is read by synthesis as a two-clock memory, which it cannot map to flops.
   for (genvar i = 0; i < 2; i++) begin : g_entry
     logic [31:0] word;
-    logic [71:0] set;
+    logic [72:0] set;
 
     always_ff @(posedge entry_clk[i] or negedge sw_rst_n) begin
       if (!sw_rst_n) begin
@@ -465,7 +465,7 @@ module lsc_video_in (
       snap_dither_en  <= 1'b0;
       snap_src_width  <= 11'd1;
       snap_src_height <= 11'd1;
-      snap_dst_width  <= 10'd1;
+      snap_dst_width  <= 11'd1;
       snap_dst_height <= 10'd1;
       snap_h_step     <= 14'h1000;
       snap_v_step     <= 14'h1000;
