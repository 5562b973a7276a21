diff --git a/model/iso_case.py b/model/iso_case.py
new file mode 100644
index 0000000..65ee4e3
--- /dev/null
+++ b/model/iso_case.py
@@ -0,0 +1,64 @@
+#!/usr/bin/env python3
+# Isolation case of the netlist simulation
+
+import argparse
+import os
+import random
+import sys
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import gen_cases
+import lsc_model as model
+
+FRAMES = 4
+
+
+def main():
+    parser = argparse.ArgumentParser(description="Write the case of the isolation run: four frames of noise video "
+                                     "at ratio 1 with calibration and dither, from frame index 0.")
+    parser.add_argument("--width", type=int, required=True, help="LEDs per line")
+    parser.add_argument("--lines", type=int, default=32, help="lines per frame")
+    parser.add_argument("--h-taps", type=int, default=4, help="H_TAPS of the netlist")
+    parser.add_argument("--leds", type=int, choices=model.LINE_SIZES, default=max(model.LINE_SIZES),
+                        help="longest output line of the release")
+    parser.add_argument("--out", required=True, help="case folder, whose name is the case's")
+    args = parser.parse_args()
+    size = (args.width, args.lines)
+    print("iso_case: %d frames of %d x %d for H_TAPS %d" % (FRAMES, args.width, args.lines, args.h_taps))
+
+    # Build the streams
+    rng = random.Random(1031)
+    video = []
+    coef = []
+    for _ in range(FRAMES):
+        video += gen_cases.frame_words(gen_cases.noise_rows(rng, args.width, args.lines))
+        coef += gen_cases.coef_frame_words(rng, args.width, args.lines)
+    ctrl = model.IN_EN | model.OUT_EN | model.CAL_EN | model.DITHER_EN
+    case = {
+        "writes": gen_cases.setup_writes(size, size, 0x1000, 0x1000, ctrl),
+        "tables": gen_cases.random_tables(rng),
+        "video": video,
+        "coef": coef,
+    }
+
+    # Run the model and check that it kept the whole line
+    result = model.run_case(case["writes"], case["tables"], video, coef, args.h_taps, 0, args.leds)
+    frames = result["frames"]
+    if len(frames) != FRAMES or frames[0].config.dst_width != args.width:
+        raise SystemExit("iso_case: the model gives %d frames of %d LEDs, not %d of %d"
+                         % (len(frames), frames[0].config.dst_width if frames else 0, FRAMES, args.width))
+    if result["source_errors"] or result["coef_errors"]:
+        raise SystemExit("iso_case: the model reports error events in a clean case")
+    if len(result["expect"]) != FRAMES * args.width * args.lines:
+        raise SystemExit("iso_case: %d output pixels, expected %d" % (len(result["expect"]),
+                                                                     FRAMES * args.width * args.lines))
+
+    # Write the folder in the bench's case format
+    out = os.path.abspath(args.out)
+    size_bytes = gen_cases.write_case(os.path.dirname(out), os.path.basename(out), case, result, args.h_taps, 0)
+    print("iso_case: %s, %d output pixels, %d bytes" % (out, len(result["expect"]), size_bytes))
+
+
+if __name__ == "__main__":
+    main()
diff --git a/tb/lsc_iso_tb.sv b/tb/lsc_iso_tb.sv
index 010a196..2d270cc 100644
--- a/tb/lsc_iso_tb.sv
+++ b/tb/lsc_iso_tb.sv
@@ -13,6 +13,8 @@ module lsc_iso_tb;
 
   // Run options
   bit power_off_early;
+  bit line_run;
+  string line_case;
 
   // Power controller record
   int power_downs;
@@ -51,6 +53,7 @@ module lsc_iso_tb;
 
   initial begin
     power_off_early = $test$plusargs("power_off_early");
+    line_run = $value$plusargs("iso_case=%s", line_case);
     power_downs = 0;
     power_ups = 0;
     window_open = 0;
@@ -70,20 +73,209 @@ module lsc_iso_tb;
     if (power_off_early) begin
       $display("iso: bad input: VDD_SW goes off as pwr_iso_en rises, before the clamps close");
     end
+    if (line_run) begin
+      $display("iso: frames of case %s in place of the bench's standby run", line_case);
+    end
   end
 
   // Read each table once after the BIST load. The table request registers have no reset, so this makes
   // every top flop known before isolation.
-  initial begin
-    #1;
-    wait (bench.test_ready);
-    @(posedge bench.bist_en);
-    @(negedge bench.bist_en);
+  task automatic load_table_requests();
     for (int table_number = 0; table_number < 6; table_number++) begin
       bench.ahb_check(bench.table_address(table_number, 0), {16'h0, bench.table_value(table_number, 0)},
                       "table request path");
     end
     $display("[%t] iso: table request path loaded by one read of each table", $realtime);
+  endtask
+
+  initial begin
+    #1;
+    wait (bench.test_ready);
+    if (!line_run) begin
+      @(posedge bench.bist_en);
+      @(negedge bench.bist_en);
+      load_table_requests();
+    end
+  end
+
+  // Frames of a full line
+
+  // Queue frame n of the loaded case, which was made for frame index n
+  task automatic push_frame(input int n);
+    if (bench.pred_index % 4 != n % 4) begin
+      bench.fail($sformatf("iso: frame %0d of case %s was made for frame index %0d, the design is at %0d", n,
+                           line_case, n % 4, bench.pred_index % 4));
+    end
+    bench.push_video(bench.video_frame_offset[n], bench.video_frame_offset[n + 1], n);
+    bench.push_coef(bench.coef_frame_offset[n], bench.coef_frame_offset[n + 1]);
+    bench.push_expect(bench.expect_frame_offset[n], bench.expect_frame_offset[n + 1], bench.pred_index % 4);
+    bench.pred_index++;
+  endtask
+
+  task automatic wait_idle_status(input string what);
+    logic [31:0] status;
+    for (int polls = 0; polls < 100; polls++) begin
+      bench.read_status(status);
+      if (status[2] === 1'b1) begin
+        return;
+      end
+    end
+    bench.fail($sformatf("iso: STATUS.SW_IDLE low %s", what));
+  endtask
+
+  // Two frames, standby with a blank frame, two frames after power-up, then a power loss in mid-line
+  task automatic line_isolation();
+    logic [31:0] ctrl;
+    int width;
+    int height;
+    int line_period;
+    int blank_start;
+    int taken_video;
+    int taken_coef;
+    int frames_before;
+
+    bench.load_case(line_case);
+    width = bench.dst_width;
+    height = bench.dst_height;
+    if (bench.frame_count != 4 || bench.first_index != 0) begin
+      bench.fail($sformatf("iso: case %s holds %0d frames from index %0d, the run needs 4 from index 0", line_case,
+                           bench.frame_count, bench.first_index));
+      return;
+    end
+    $display("[%t] iso: frames of %0d LEDs x %0d lines, two before standby and two after", $realtime, width, height);
+    bench.load_tables_bist();
+    load_table_requests();
+    bench.setup_registers();
+    ctrl = bench.reg_shadow[1];
+
+    // Two frames, then IN_EN cleared
+    push_frame(0);
+    push_frame(1);
+    while (!bench.sources_done()) begin
+      @(posedge bench.pclk);
+    end
+    #1;
+    bench.ahb_write(bench.REG_CTRL, ctrl & ~bench.IN_EN);
+    bench.wait_done(3 * width * height, "frames before standby");
+    wait_idle_status("after the frames before standby");
+    bench.report_frames("before standby");
+
+    // Blank lines come at LINE_PERIOD, or at DST_WIDTH + 2 where that is longer
+    line_period = bench.reg_shadow[7];
+    if (line_period < width + 2) begin
+      line_period = width + 2;
+    end
+
+    // Enter standby: isolation, then the partition reset, which switches VDD_SW off
+    bench.pclk_align();
+    bench.pwr_iso_en = 1'b1;
+    bench.blank_check = 1;
+    bench.blank_width = width;
+    bench.blank_height = height;
+    bench.blank_period = line_period;
+    bench.blank_period_alt = line_period;
+    bench.blank_first_exact = 0;
+    bench.pclk_wait(5);
+    bench.pwr_sw_rst_n = 1'b0;
+
+    // Offer the next two frames, which the ports must not take in standby
+    push_frame(2);
+    push_frame(3);
+    taken_video = bench.video_taken;
+    taken_coef = bench.coef_taken;
+
+    // Status, a table read and write, and a whole blank frame in standby
+    wait_idle_status("in standby");
+    bench.ahb_check(bench.table_address(bench.PWM_R, width - 1), {16'h0, bench.table_value(bench.PWM_R, width - 1)},
+                    "table in standby");
+    bench.ahb_write(bench.table_address(bench.DG_R, width / 2), {16'h0, bench.table_value(bench.DG_R, width / 2)});
+    blank_start = bench.blank_lines;
+    while (bench.blank_lines < blank_start + height + 2) begin
+      @(posedge bench.pclk);
+    end
+    #1;
+    if (bench.video_taken != taken_video || bench.coef_taken != taken_coef) begin
+      bench.fail("iso: a port took words in standby");
+    end
+    $display("[%t] iso: %0d blank lines of %0d LEDs every %0d cycles in standby", $realtime,
+             bench.blank_lines - blank_start, width, line_period);
+
+    // Leave standby: partition reset, isolation, then IN_EN
+    bench.pclk_align();
+    bench.pwr_sw_rst_n = 1'b1;
+    bench.pclk_wait(6);
+    bench.pwr_iso_en = 1'b0;
+    bench.pclk_wait(2);
+
+    // Stop here if isolation failed, since the frames after it can't pass
+    if (error_count != 0) begin
+      bench.fail($sformatf("iso: %0d isolation faults in standby", error_count));
+      return;
+    end
+    bench.ahb_write(bench.REG_CTRL, ctrl);
+    bench.wait_done(3 * width * height, "frames after standby");
+    bench.blank_check = 0;
+    bench.report_frames("after standby");
+    if (bench.frames_done != 4) begin
+      bench.fail($sformatf("iso: %0d of 4 frames matched across standby", bench.frames_done));
+    end
+    bench.check_status_clean("frames across standby");
+
+    // Lose power three quarters into the third line of a plain frame, where the LED counters have their top bit set
+    bench.make_plain_case("power loss in mid-line", width, 4, 2, 1'b0);
+    bench.load_tables_bist();
+    bench.setup_registers();
+    frames_before = bench.frames_done;
+    bench.play_case();
+    while (!bench.sources_done()) begin
+      @(posedge bench.pclk);
+    end
+    #1;
+    bench.ahb_write(bench.REG_CTRL, bench.reg_shadow[1] & ~bench.IN_EN);
+    while (bench.efr_tail - bench.efr_head > 1 || bench.current_output_line() < 1) begin
+      @(posedge bench.pclk);
+    end
+    bench.wait_line_start();
+    bench.pclk_wait(width * 3 / 4);
+    bench.allow_drop = 1;
+    bench.allow_resync = 1;
+    bench.pwr_iso_en = 1'b1;
+    bench.pclk_wait(5);
+    bench.pwr_sw_rst_n = 1'b0;
+    bench.pclk_wait(6);
+    bench.pwr_sw_rst_n = 1'b1;
+    bench.pclk_wait(6);
+    bench.pwr_iso_en = 1'b0;
+    bench.pclk_wait(300);
+    if (bench.frames_done - frames_before != 1) begin
+      bench.fail($sformatf("iso: %0d frames out before the power loss in mid-line, expected 1",
+                           bench.frames_done - frames_before));
+    end
+
+    // Both frames again after IN_EN
+    frames_before = bench.frames_done;
+    bench.ahb_write(bench.REG_CTRL, bench.reg_shadow[1] | bench.IN_EN);
+    bench.first_index = bench.pred_index % 4;
+    bench.play_case();
+    bench.wait_done(3 * width * 4, "frames after the power loss in mid-line");
+    bench.allow_drop = 0;
+    bench.allow_resync = 0;
+    if (bench.frames_done - frames_before != 2) begin
+      bench.fail($sformatf("iso: %0d of 2 frames matched after the power loss in mid-line",
+                           bench.frames_done - frames_before));
+    end
+    bench.report_frames("after the power loss in mid-line");
+  endtask
+
+  // Rename the bench's test, so that none of its own test processes starts after the reset
+  initial begin
+    #0.5;
+    if (line_run) begin
+      bench.test_name = "isolation";
+      wait (bench.test_ready);
+      line_isolation();
+      bench.finish_run();
+    end
   end
 
   // Power controller: VDD_SW off with the partition reset, on again just before its release
diff --git a/tb/lsc_sw_power.sv b/tb/lsc_sw_power.sv
index cea7d76..45b7a48 100644
--- a/tb/lsc_sw_power.sv
+++ b/tb/lsc_sw_power.sv
@@ -20,7 +20,7 @@ module lsc_sw (
   input  logic        cfg_dither_en,
   input  logic [10:0] cfg_src_width,
   input  logic [10:0] cfg_src_height,
-  input  logic [9:0]  cfg_dst_width,
+  input  logic [10:0] cfg_dst_width,
   input  logic [9:0]  cfg_dst_height,
   input  logic [13:0] cfg_h_step,
   input  logic [13:0] cfg_v_step,
diff --git a/tb/lsc_xreset_tb.sv b/tb/lsc_xreset_tb.sv
index 99b21ff..de00b48 100644
--- a/tb/lsc_xreset_tb.sv
+++ b/tb/lsc_xreset_tb.sv
@@ -359,9 +359,9 @@ module lsc_xreset_tb;
     // Registers, then a running stream of small frames
     ahb_transfer(1'b0, 16'h0000, 32'h0, id_value);
     $display("[%t] xreset: ID reads 0x%08h", $realtime, id_value);
-    if (id_value !== 32'h4C530003) begin
+    if (id_value !== 32'h4C534B01) begin
       error_count++;
-      $display("[%t] xreset: FAIL: ID reads 0x%08h, expected 0x4C530003", $realtime, id_value);
+      $display("[%t] xreset: FAIL: ID reads 0x%08h, expected 0x4C534B01", $realtime, id_value);
     end
     for (int polls = 0; polls < 50; polls++) begin
       ahb_transfer(1'b0, 16'h0008, 32'h0, status);
