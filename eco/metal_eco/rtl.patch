--- a/rtl/lsc_ahb_regs.sv
+++ b/rtl/lsc_ahb_regs.sv
@@ -19,7 +19,7 @@
   input  logic        scan_en
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4C530002;
+  localparam logic [31:0] BLOCK_ID = 32'h4C530003;
 
   logic [3:0]  ctrl;
   logic [10:0] src_width;
--- a/rtl/lsc_coef_in.sv
+++ b/rtl/lsc_coef_in.sv
@@ -358,7 +358,9 @@
     end
   end
 
-  // Send one error pulse per error, late ones in the next cycles
+  // One error pulse per word, however many errors the word carries. The errors of a word are reported
+  // together in its pulse, so none is left waiting and error_pending stays 0; the register is kept, since
+  // this change is made in metal on a layout that has its three flops
   assign error_total = error_pending
                      + {2'd0, error_marker}
                      + {2'd0, error_missing}
@@ -372,9 +374,7 @@
       error_pending  <= 3'd0;
     end else begin
       coef_err_event <= (error_total != 3'd0);
-      if (error_total != 3'd0) begin
-        error_pending <= error_total - 3'd1;
-      end
+      error_pending  <= 3'd0;
     end
   end
 
