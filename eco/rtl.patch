diff --git a/rtl/lsc_ahb.sv b/rtl/lsc_ahb.sv
index 90e3b6f..1531adb 100644
--- a/rtl/lsc_ahb.sv
+++ b/rtl/lsc_ahb.sv
@@ -19,6 +19,9 @@ module lsc_ahb (
   output logic        ahb_hresp,
   input  logic        src_err_toggle,
   input  logic        coef_err_toggle,
+  output logic        src_err_returned,
+  output logic        coef_err_returned,
+  output logic        ahb_reset_done,
   input  logic        sw_idle,
   input  logic        pclk_ready,
   output logic        cfg_send,
@@ -114,10 +117,25 @@ module lsc_ahb (
     end
   end
 
-  // A pixel-side reset flips a toggle and drops the ready flag together, so the delayed compare is masked
   assign ready_ok   = ready_sync & ready_delay[0] & ready_delay[1];
-  assign src_event  = ready_ok & (src_delay[0] ^ src_delay[1]);
-  assign coef_event = ready_ok & (coef_delay[0] ^ coef_delay[1]);
+  assign src_event  = src_delay[0] ^ src_delay[1];
+  assign coef_event = coef_delay[0] ^ coef_delay[1];
+
+  // Return the synchronized toggles to the pixel side
+  assign src_err_returned  = src_sync;
+  assign coef_err_returned = coef_sync;
+
+  // Mark the end of the AHB reset for the pixel side. The flag falls with
+  // ahb_hresetn at once and rises on the first hclk edge after it, so the
+  // pixel side's release is timed from an hclk register like the other
+  // crossings, not from the port.
+  always_ff @(posedge hclk or negedge ahb_hresetn) begin
+    if (!ahb_hresetn) begin
+      ahb_reset_done <= 1'b0;
+    end else begin
+      ahb_reset_done <= 1'b1;
+    end
+  end
 
   // Resend the set when the pixel side comes out of reset
   assign cfg_send = cfg_write | (ready_sync & ~ready_delay[0]);
diff --git a/rtl/lsc_ahb_regs.sv b/rtl/lsc_ahb_regs.sv
index e687d51..82a47c3 100644
--- a/rtl/lsc_ahb_regs.sv
+++ b/rtl/lsc_ahb_regs.sv
@@ -19,7 +19,7 @@ module lsc_ahb_regs (
   input  logic        scan_en
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4C530001;
+  localparam logic [31:0] BLOCK_ID = 32'h4C530002;
 
   logic [3:0]  ctrl;
   logic [10:0] src_width;
diff --git a/rtl/lsc_top.sv b/rtl/lsc_top.sv
index 71ab3a7..afd13f3 100644
--- a/rtl/lsc_top.sv
+++ b/rtl/lsc_top.sv
@@ -97,6 +97,17 @@ module lsc_top (
   logic        pclk_ready;
   logic        src_err_toggle;
   logic        coef_err_toggle;
+  logic        ahb_reset_done;
+  logic        status_reset_n;
+  logic        ahb_rst_pclk_n;
+  logic        src_err_pending;
+  logic        coef_err_pending;
+  logic        src_err_send;
+  logic        coef_err_send;
+  logic        src_err_returned;
+  logic        coef_err_returned;
+  logic        src_err_return_sync;
+  logic        coef_err_return_sync;
 
   logic        sw_vid_ready;
   logic        sw_coef_ready;
@@ -226,14 +237,50 @@ module lsc_top (
     end
   end
 
-  // Toggle on status events
+  // Synchronize the AHB reset for the status toggles. Test mode resets them
+  // from prst_n, as every other pclk flop.
+  assign status_reset_n = scan_mode ? prst_n : ahb_reset_done;
+
+  lsc_reset_sync u_ahb_rst_sync (
+    .clk        (pclk),
+    .rst_n      (status_reset_n),
+    .scan_mode  (scan_mode),
+    .rst_sync_n (ahb_rst_pclk_n)
+  );
+
+  // Synchronize the toggles that the AHB side has taken
+  lsc_sync #(.WIDTH(2), .RESET_VALUE(2'b00)) u_return_sync (
+    .clk   (pclk),
+    .rst_n (ahb_rst_pclk_n),
+    .d     ({src_err_returned, coef_err_returned}),
+    .q     ({src_err_return_sync, coef_err_return_sync})
+  );
+
+  // Send a toggle once the previous one has come back
+  assign src_err_send  = (src_err_pending | src_err_event) & (src_err_toggle == src_err_return_sync);
+  assign coef_err_send = (coef_err_pending | coef_err_event) & (coef_err_toggle == coef_err_return_sync);
+
+  // Hold events while a toggle is in flight. Events during the AHB reset are
+  // dropped, because the toggles are held clear then.
   always_ff @(posedge pclk or negedge prst_sync_n) begin
     if (!prst_sync_n) begin
+      src_err_pending  <= 1'b0;
+      coef_err_pending <= 1'b0;
+    end else begin
+      src_err_pending  <= ahb_rst_pclk_n & (src_err_pending | src_err_event) & ~src_err_send;
+      coef_err_pending <= ahb_rst_pclk_n & (coef_err_pending | coef_err_event) & ~coef_err_send;
+    end
+  end
+
+  // Toggle on sent events. The toggles follow the AHB reset and not the pixel
+  // reset, so that a reset of either side alone never shows as an event.
+  always_ff @(posedge pclk or negedge ahb_rst_pclk_n) begin
+    if (!ahb_rst_pclk_n) begin
       src_err_toggle  <= 1'b0;
       coef_err_toggle <= 1'b0;
     end else begin
-      src_err_toggle  <= src_err_toggle ^ src_err_event;
-      coef_err_toggle <= coef_err_toggle ^ coef_err_event;
+      src_err_toggle  <= src_err_toggle ^ src_err_send;
+      coef_err_toggle <= coef_err_toggle ^ coef_err_send;
     end
   end
 
@@ -255,6 +302,9 @@ module lsc_top (
     .ahb_hresp       (ahb_hresp),
     .src_err_toggle  (src_err_toggle),
     .coef_err_toggle (coef_err_toggle),
+    .src_err_returned  (src_err_returned),
+    .coef_err_returned (coef_err_returned),
+    .ahb_reset_done    (ahb_reset_done),
     .sw_idle         (pwr_sw_idle),
     .pclk_ready      (pclk_ready),
     .cfg_send        (cfg_send),
