diff --git a/tb/lsc_pin_tb.sv b/tb/lsc_pin_tb.sv
new file mode 100644
index 0000000..bb47769
--- /dev/null
+++ b/tb/lsc_pin_tb.sv
@@ -0,0 +1,57 @@
+// Table pin probe testbench
+
+`timescale 1ns/1ps
+
+module lsc_pin_tb;
+
+  // Top-level testbench, whose prst_table_pins run lowers prst_n between pclk edges
+  lsc_tb bench ();
+
+  // Clamp enable, partition reset, table logic reset and the inputs of the tables' pin registers
+  logic [101:0] pin_inputs;
+  realtime edge_time;
+  realtime changed_at;
+  int falls;
+
+  assign pin_inputs = {bench.dut.isolated,
+                       bench.dut.sw_rst_n,
+                       bench.dut.u_tables.table_rst_n,
+                       bench.dut.u_tables.lookup,
+                       bench.dut.u_tables.lookup_address,
+                       bench.dut.u_tables.pending,
+                       bench.dut.u_tables.access_write,
+                       bench.dut.u_tables.access_address,
+                       bench.dut.u_tables.access_wdata};
+
+  initial begin
+    edge_time = -1.0;
+    changed_at = 0.0;
+    falls = 0;
+  end
+
+  always @(posedge bench.pclk) begin
+    edge_time = $realtime;
+  end
+
+  always @(negedge bench.prst_n) begin
+    if (bench.table_pins_test) begin
+      falls++;
+      bench.note($sformatf("pin probe: prst_n fall %0d, %0.3f ns after a pclk edge", falls, $realtime - edge_time));
+    end
+  end
+
+  // Look 1 ps after each change, when a pclk edge of the same time has been counted
+  always @(pin_inputs) begin
+    if (bench.table_pins_test) begin
+      changed_at = $realtime;
+      #0.001;
+      if (edge_time != changed_at) begin
+        bench.fail($sformatf("pin probe: isolated %0d, sw_rst_n %0d, table_rst_n %0d, lookup %02h, pending %02h changed %0.3f ns after a pclk edge, with prst_n %0d",
+                             bench.dut.isolated, bench.dut.sw_rst_n, bench.dut.u_tables.table_rst_n,
+                             bench.dut.u_tables.lookup, bench.dut.u_tables.pending, changed_at - edge_time,
+                             bench.prst_n));
+      end
+    end
+  end
+
+endmodule
diff --git a/tb/lsc_tb.sv b/tb/lsc_tb.sv
index 2bfd43b..687b646 100644
--- a/tb/lsc_tb.sv
+++ b/tb/lsc_tb.sv
@@ -1393,9 +1393,9 @@ module lsc_tb;
       end
       if (last_line_valid && last_line_kind == LINE_LIVE) begin
         note($sformatf("first blank line starts %0d cycles after the last live line", interval));
-        if (interval < blank_period || (blank_first_exact && interval != blank_period)) begin
-          fail($sformatf("first blank line starts %0d cycles after the last live line, expected %0d", interval,
-                         blank_period));
+        if (interval < blank_period || (blank_first_exact && pcycle + 1 != last_live_pixel + blank_period)) begin
+          fail($sformatf("first blank line starts %0d cycles after the last live line and %0d after its last pixel, expected %0d after its last pixel",
+                         interval, pcycle + 1 - last_live_pixel, blank_period));
         end
       end
     end
@@ -4959,6 +4959,1074 @@ module lsc_tb;
     report_frames("size_changes");
   endtask
 
+  // Port rules of release 1.4
+
+  localparam logic [31:0] CAL_EN = 32'h4;
+
+  // Output log
+  localparam int SER_LOG_MAX = 16384;
+  bit ser_log_on;
+  int ser_log_count;
+  int ser_live_count;
+  longint ser_log_edge [0:SER_LOG_MAX-1];
+  logic [47:0] ser_log_data [0:SER_LOG_MAX-1];
+  logic ser_log_line [0:SER_LOG_MAX-1];
+  logic ser_log_frame [0:SER_LOG_MAX-1];
+
+  always @(posedge pclk) begin
+    if (ser_log_on && ser_valid === 1'b1 && ser_log_count < SER_LOG_MAX) begin
+      ser_log_edge[ser_log_count] = pcycle + 1;
+      ser_log_data[ser_log_count] = ser_data;
+      ser_log_line[ser_log_count] = ser_line_start;
+      ser_log_frame[ser_log_count] = ser_subframe_start;
+      ser_log_count++;
+      if (ser_data != 48'h0) begin
+        ser_live_count++;
+      end
+    end
+  end
+
+  task automatic start_ser_log();
+    ser_log_count = 0;
+    ser_live_count = 0;
+    ser_log_on = 1;
+  endtask
+
+  // Idle watch: pwr_sw_idle must stay low while the test says work is outstanding, and while more than 8 of the live
+  // pixels that the test waits for are still to come, as in the standby run
+  bit busy_watch;
+  string busy_what;
+  bit busy_fault;
+  int busy_live_pixels;
+  longint idle_rise_edge;
+
+  always @(posedge pclk) begin
+    if (busy_watch && pwr_sw_idle === 1'b1 && !busy_fault && ser_live_count < busy_live_pixels - 8) begin
+      busy_fault = 1;
+      fail($sformatf("%s: pwr_sw_idle high on edge %0d, %0d video words, %0d frame starts and %0d coefficient words taken, vid_ready %0d, coef_ready %0d, %0d pixels sent, the last on edge %0d",
+                     busy_what, pcycle + 1, video_taken, video_starts_taken, coef_taken, vid_ready, coef_ready,
+                     ser_log_count, (ser_log_count > 0) ? ser_log_edge[ser_log_count - 1] : 0));
+    end
+  end
+
+  // Identity degamma and PWM tables with bit 15 set, so that every live count is non-zero and every blank one zero
+  task automatic load_rule_tables();
+    for (int entry = 0; entry < 1024; entry++) begin
+      for (int table_number = 0; table_number < 3 + zero; table_number++) begin
+        case_tables[table_number * 1024 + entry] = 16'(entry * 64);
+        case_tables[(table_number + 3) * 1024 + entry] = 16'h8000 | 16'(entry);
+      end
+    end
+    load_tables_bist();
+  endtask
+
+  function automatic logic [47:0] rule_pixel(input int code, input bit cal_en, input int gain);
+    logic [15:0] count;
+    count = 16'h8000 | plain_count(code, cal_en, gain);
+    return {count, count, count};
+  endfunction
+
+  // Give every coefficient line of a test its own gain
+  function automatic int rule_gain(input int frame, input int line);
+    return 2047 - (((frame * 8 + line) * 97) % 1024);
+  endfunction
+
+  task automatic rule_setup(input int src_width, input int src_height, input int dst_width, input int dst_height,
+                            input logic [31:0] h_step, input logic [31:0] ctrl);
+    ahb_write(REG_SRC_SIZE, 32'((src_height << 16) | src_width));
+    ahb_write(REG_DST_SIZE, 32'((dst_height << 16) | dst_width));
+    ahb_write(REG_H_STEP, h_step);
+    ahb_write(REG_V_STEP, 32'h1000);
+    ahb_write(REG_LINE_PERIOD, 32'h0);
+    ahb_write(REG_CTRL, ctrl);
+    repeat (20 + zero) @(posedge hclk);
+    #1;
+  endtask
+
+  // Fill a frame of one code at word first, and return the word after it
+  function automatic int put_video_frame(input int first, input int width, input int height, input int code);
+    int word;
+    word = first;
+    for (int y = 0; y < height; y++) begin
+      for (int x = 0; x < width; x++) begin
+        video_words[word] = {(x == 0 && y == 0), (x == width - 1), 10'(code), 10'(code), 10'(code)};
+        word++;
+      end
+    end
+    return word;
+  endfunction
+
+  function automatic int put_coef_frame(input int first, input int width, input int height, input int frame);
+    int word;
+    int gain;
+    word = first;
+    for (int y = 0; y < height; y++) begin
+      gain = rule_gain(frame, y);
+      for (int x = 0; x < width; x++) begin
+        coef_words[word] = {2'b00, (x == 0 && y == 0), (x == width - 1), 1'b0, 30'h0, 11'(gain), 11'(gain), 11'(gain)};
+        word++;
+      end
+    end
+    return word;
+  endfunction
+
+  // Wait for the first live line start in the log from entry from_entry, and return its entry
+  task automatic wait_live_start(input int from_entry, input int limit, input string what, output int entry);
+    longint start;
+    start = pcycle;
+    entry = -1;
+    while (entry < 0 && pcycle - start < limit) begin
+      @(posedge pclk);
+      #1;
+      for (int i = from_entry; i < ser_log_count; i++) begin
+        if (ser_log_line[i] === 1'b1 && ser_log_data[i] != 48'h0) begin
+          entry = i;
+          break;
+        end
+      end
+    end
+    if (entry < 0) begin
+      fail($sformatf("%s: no live line start within %0d cycles", what, limit));
+    end
+  endtask
+
+  // Check the log from a live line start: the line's pixels, then only blank lines of the given width, period and height
+  task automatic check_live_then_blank(input string what, input int first_entry, input int live_width,
+                                       input int blank_width, input int blank_height, input int period,
+                                       output int live_count, output longint last_live, output longint first_blank);
+    int blank_index;
+    int blank_pixels;
+    longint blank_start;
+    int errors_before;
+    errors_before = error_count;
+    live_count = 0;
+    last_live = -1;
+    first_blank = -1;
+    blank_index = -1;
+    blank_pixels = 0;
+    blank_start = -1;
+    for (int i = first_entry; i < ser_log_count; i++) begin
+      if (first_blank < 0) begin
+
+        // Live line until the first blank line start
+        if (ser_log_data[i] == 48'h0) begin
+          if (ser_log_line[i] !== 1'b1) begin
+            fail($sformatf("%s: zero pixel inside the live line on edge %0d", what, ser_log_edge[i]));
+            break;
+          end
+          first_blank = ser_log_edge[i];
+          blank_index = 0;
+          blank_start = ser_log_edge[i];
+          blank_pixels = 1;
+          if (ser_log_frame[i] !== 1'b1) begin
+            fail($sformatf("%s: first blank line without ser_subframe_start", what));
+          end
+        end else if (ser_log_line[i] === 1'b1 && i != first_entry) begin
+          fail($sformatf("%s: a second live line starts on edge %0d, %0d pixels after the first", what,
+                         ser_log_edge[i], live_count));
+          break;
+        end else begin
+          live_count++;
+          last_live = ser_log_edge[i];
+        end
+      end else begin
+
+        // Blank lines only, each of blank_width pixels in consecutive cycles
+        if (ser_log_data[i] != 48'h0) begin
+          fail($sformatf("%s: live pixel %012h on edge %0d after blank entry", what, ser_log_data[i], ser_log_edge[i]));
+          break;
+        end
+        if (ser_log_line[i] === 1'b1) begin
+          if (blank_pixels != blank_width) begin
+            fail($sformatf("%s: blank line %0d of %0d pixels, expected %0d", what, blank_index, blank_pixels,
+                           blank_width));
+            break;
+          end
+          if (ser_log_edge[i] - blank_start != period) begin
+            fail($sformatf("%s: blank line %0d starts %0d cycles after the one before, expected %0d", what,
+                           blank_index + 1, ser_log_edge[i] - blank_start, period));
+            break;
+          end
+          blank_index++;
+          blank_start = ser_log_edge[i];
+          blank_pixels = 1;
+          if (ser_log_frame[i] !== ((blank_index % blank_height) == 0)) begin
+            fail($sformatf("%s: blank line %0d with ser_subframe_start %0d", what, blank_index, ser_log_frame[i]));
+            break;
+          end
+        end else if (ser_log_edge[i] != blank_start + blank_pixels) begin
+          fail($sformatf("%s: gap inside blank line %0d", what, blank_index));
+          break;
+        end else begin
+          blank_pixels++;
+        end
+      end
+    end
+    if (first_blank < 0) begin
+      fail($sformatf("%s: no blank line after the live line (%0d live pixels)", what, live_count));
+    end else if (blank_index < 2) begin
+      fail($sformatf("%s: only %0d blank lines logged", what, blank_index + 1));
+    end
+    if (live_width > 0 && live_count != live_width) begin
+      fail($sformatf("%s: the live line sent %0d of its %0d pixels before the first blank line, %0d cycles after its start",
+                     what, live_count, live_width, first_blank - ser_log_edge[first_entry]));
+    end
+    if (error_count == errors_before) begin
+      note($sformatf("%s: live line of %0d pixels, first blank line %0d cycles after its start and %0d after its last pixel, then %0d blank lines every %0d cycles",
+                     what, live_count, first_blank - ser_log_edge[first_entry], first_blank - last_live, blank_index + 1,
+                     period));
+    end
+  endtask
+
+  // Check the time of the first blank line against its window
+  task automatic check_first_blank(input string what, input longint first_blank, input longint earliest,
+                                   input longint latest, input string basis);
+    if (first_blank < earliest || first_blank > latest) begin
+      fail($sformatf("%s: first blank line on edge %0d, expected %s (edges %0d to %0d)", what, first_blank, basis,
+                     earliest, latest));
+    end
+  endtask
+
+  // Live lines in the log from entry first_entry: the value of each and its pixel count, each line of one value
+  localparam int RULE_LINES_MAX = 64;
+  int rule_line_count;
+  logic [47:0] rule_line_value [0:RULE_LINES_MAX-1];
+  int rule_line_pixels [0:RULE_LINES_MAX-1];
+  longint rule_line_last [0:RULE_LINES_MAX-1];
+
+  task automatic collect_live_lines(input string what, input int first_entry);
+    rule_line_count = 0;
+    for (int i = first_entry; i < ser_log_count; i++) begin
+      if (ser_log_data[i] == 48'h0) begin
+        continue;
+      end
+      if (ser_log_line[i] === 1'b1) begin
+        if (rule_line_count == RULE_LINES_MAX) begin
+          fail($sformatf("%s: more than %0d live lines", what, RULE_LINES_MAX));
+          break;
+        end
+        rule_line_value[rule_line_count] = ser_log_data[i];
+        rule_line_pixels[rule_line_count] = 1;
+        rule_line_last[rule_line_count] = ser_log_edge[i];
+        rule_line_count++;
+      end else if (rule_line_count == 0) begin
+        fail($sformatf("%s: live pixel outside a line on edge %0d", what, ser_log_edge[i]));
+      end else begin
+        if (ser_log_data[i] !== rule_line_value[rule_line_count - 1]) begin
+          fail($sformatf("%s: live line %0d holds %012h and %012h", what, rule_line_count - 1,
+                         rule_line_value[rule_line_count - 1], ser_log_data[i]));
+        end
+        rule_line_pixels[rule_line_count - 1]++;
+        rule_line_last[rule_line_count - 1] = ser_log_edge[i];
+      end
+    end
+  endtask
+
+  // Require live line index to be width pixels of the given code and gain
+  task automatic check_live_line(input string what, input int index, input int width, input int code, input bit cal_en,
+                                 input int frame, input int line);
+    logic [47:0] expected;
+    expected = rule_pixel(code, cal_en, cal_en ? rule_gain(frame, line) : 0);
+    if (index >= rule_line_count) begin
+      fail($sformatf("%s: output line %0d (frame %0d line %0d) never sent, %0d live lines seen", what, index, frame, line,
+                     rule_line_count));
+    end else if (rule_line_value[index] !== expected || rule_line_pixels[index] != width) begin
+      fail($sformatf("%s: output line %0d is %0d pixels of %012h, expected %0d of %012h (coefficient frame %0d line %0d)",
+                     what, index, rule_line_pixels[index], rule_line_value[index], width, expected, frame, line));
+    end
+  endtask
+
+  // Wait for pwr_sw_idle, then require STATUS.SW_IDLE
+  task automatic wait_sw_idle(input int limit, input string what, output bit risen);
+    longint start;
+    logic [31:0] status;
+    start = pcycle;
+    risen = 0;
+    while (pcycle - start < limit) begin
+      @(posedge pclk);
+      if (pwr_sw_idle === 1'b1) begin
+        risen = 1;
+        idle_rise_edge = pcycle + 1;
+        break;
+      end
+    end
+    #1;
+    if (!risen) begin
+      fail($sformatf("%s: pwr_sw_idle still low %0d cycles on (vid_ready %0d, coef_ready %0d, %0d video and %0d coefficient words taken)",
+                     what, limit, vid_ready, coef_ready, video_taken, coef_taken));
+      return;
+    end
+    repeat (6 + zero) @(posedge hclk);
+    #1;
+    read_status(status);
+    if ((status & SW_IDLE) == 0) begin
+      fail($sformatf("%s: pwr_sw_idle high and STATUS 0x%08h without SW_IDLE", what, status));
+    end
+  endtask
+
+  // Start a test from power-up with the port rule tables loaded
+  task automatic start_rule_test(input bit tables);
+    reset_all();
+
+    // Forget the BIST reads of a test before this one in the run
+    bist_check_on = 0;
+    bist_expect_known = 0;
+    for (int slot = 0; slot < 16 + zero; slot++) begin
+      bist_ring_edge[slot] = -1;
+    end
+    monitor_on = 0;
+    ser_log_on = 0;
+    busy_watch = 0;
+    busy_fault = 0;
+    busy_live_pixels = 1 << 30;
+    video_taken = 0;
+    coef_taken = 0;
+    video_starts_taken = 0;
+    if (tables) begin
+      load_rule_tables();
+    end
+  endtask
+
+  // Live to blank
+
+  task automatic test_live_to_blank();
+    int entry;
+    int words;
+    int live_count;
+    longint last_live;
+    longint first_blank;
+    longint line_start;
+
+    // Binned 170 to 85 line, OUT_EN cleared 10 cycles after its start
+    start_rule_test(1);
+    rule_setup(170, 1, 85, 3, 32'h1FFF, IN_EN | OUT_EN);
+    words = put_video_frame(0, 170, 1, 700);
+    start_ser_log();
+    push_video(0, words, 0);
+    wait_live_start(0, 4000, "binned line", entry);
+    if (entry >= 0) begin
+      line_start = ser_log_edge[entry];
+      pclk_wait(10);
+      ahb_write(REG_CTRL, IN_EN);
+      pclk_wait(1200);
+      check_live_then_blank("binned line", entry, 85, 85, 3, 87, live_count, last_live, first_blank);
+
+      // The next pipeline line starts 2 * 85 + 2 cycles after this one, after the blank-line period of 87
+      check_first_blank("binned line", first_blank, line_start + 172, line_start + 172,
+                        "where the next pipeline line would start");
+    end
+    ser_log_on = 0;
+
+    // Line of 351 LEDs whose staging set holds the next frame's width of 85
+    start_rule_test(0);
+    rule_setup(351, 1, 351, 1, 32'h1000, IN_EN | OUT_EN);
+    words = put_video_frame(0, 351, 1, 300);
+    add_hold(0, 1);
+    start_ser_log();
+    push_video(0, words, 0);
+    while (video_starts_taken == 0) begin
+      @(posedge pclk);
+    end
+    #1;
+    ahb_write(REG_SRC_SIZE, 32'h00010055);
+    ahb_write(REG_DST_SIZE, 32'h00010055);
+    repeat (20 + zero) @(posedge hclk);
+    #1;
+    release_hold(0);
+    wait_live_start(0, 4000, "351-LED line", entry);
+    if (entry >= 0) begin
+      ahb_write(REG_CTRL, IN_EN);
+      pclk_wait(1400);
+
+      // No pipeline pixel comes after the line, so it ends 87 cycles after its last pixel
+      check_live_then_blank("351-LED line", entry, 351, 85, 1, 87, live_count, last_live, first_blank);
+      check_first_blank("351-LED line", first_blank, last_live + 87, last_live + 87,
+                        "87 cycles after the last live pixel");
+    end
+    ser_log_on = 0;
+
+    // Line of 200 LEDs that the partition stops at its 100th pixel, with OUT_EN cleared at its start
+    start_rule_test(0);
+    rule_setup(200, 1, 200, 1, 32'h1000, IN_EN | OUT_EN);
+    words = put_video_frame(0, 200, 1, 500);
+    start_ser_log();
+    push_video(0, words, 0);
+    wait_live_start(0, 4000, "stopped line", entry);
+    if (entry >= 0) begin
+      line_start = ser_log_edge[entry];
+      ahb_write(REG_CTRL, IN_EN);
+      while (pcycle + 1 < line_start + 100) begin
+        @(posedge pclk);
+      end
+      #1;
+      pulse_sw_reset();
+      pclk_wait(1400);
+      check_live_then_blank("stopped line", entry, 0, 200, 1, 202, live_count, last_live, first_blank);
+      if (live_count >= 200 || live_count < 50) begin
+        fail($sformatf("stopped line: %0d live pixels, expected the line to stop near pixel 100", live_count));
+      end
+      check_first_blank("stopped line", first_blank, last_live + 202, last_live + 202,
+                        "202 cycles after the last live pixel");
+    end
+    ser_log_on = 0;
+  endtask
+
+  // Table read against prst_n
+
+  // One table transfer with prst_n pulsed delay ns after the edge that takes its address phase
+  task automatic table_transfer_with_reset(input logic write, input logic [15:0] address, input logic [31:0] wdata,
+                                           input real delay, output logic [31:0] rdata, output int response);
+    realtime address_edge;
+    bit first_error;
+    int waits;
+    ahb_take_bus();
+
+    // Address phase
+    ahb_hsel = 1'b1;
+    ahb_haddr = address;
+    ahb_hwrite = write;
+    ahb_htrans = 2'b10;
+    ahb_hsize = 3'd2;
+    @(posedge hclk);
+    address_edge = $realtime;
+    fork
+      begin
+        #(delay);
+        prst_n = 1'b0;
+        wait_prst_length();
+        prst_n = 1'b1;
+      end
+    join_none
+    #1;
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_hwdata = write ? wdata : test_random();
+
+    // Data phase
+    response = RESP_TIMEOUT;
+    rdata = 32'h0;
+    first_error = 0;
+    for (waits = 0; waits < AHB_TIMEOUT; waits++) begin
+      @(posedge hclk);
+      if (ahb_hreadyout === 1'b1) begin
+        rdata = ahb_hrdata;
+        response = (ahb_hresp === 1'b1) ? RESP_ERROR : RESP_OKAY;
+        if (ahb_hresp === 1'b1 && !first_error) begin
+          fail($sformatf("AHB 0x%04h: ERROR without its first cycle", address));
+        end
+        break;
+      end
+      first_error = (ahb_hresp === 1'b1);
+    end
+    #1;
+    ahb_idle();
+    wait (prst_n === 1'b1);
+    ahb_hold = 0;
+    if (response == RESP_TIMEOUT) begin
+      fail($sformatf("AHB 0x%04h: no response %0.1f ns after the address phase", address, $realtime - address_edge));
+    end
+  endtask
+
+  task automatic test_table_read_reset();
+    logic [31:0] data;
+    int response;
+    int okay_count;
+    int error_responses;
+    real delay;
+    logic [15:0] value;
+    logic [15:0] old_value;
+    int errors_before;
+
+    // PWM B entry 689 holds 0xDB86, and its neighbours their own values
+    start_rule_test(0);
+    for (int entry = 0; entry < 1024; entry++) begin
+      for (int table_number = 0; table_number < 6; table_number++) begin
+        case_tables[table_number * 1024 + entry] = 16'(entry * 41 + table_number * 7919) ^ 16'h5A5A;
+      end
+    end
+    case_tables[5 * 1024 + 689] = 16'hDB86;
+    case_tables[5 * 1024 + 690] = 16'h3C5A;
+    load_tables_bist();
+
+    // Reads of 0x9AC4 with prst_n from 60 to 110 ns after the address phase, in steps of 0.5 ns
+    errors_before = error_count;
+    okay_count = 0;
+    error_responses = 0;
+    for (int step = 0; step <= 100 + zero; step++) begin
+      delay = 60.0 + 0.5 * step;
+      table_transfer_with_reset(1'b0, 16'h9AC4, 32'h0, delay, data, response);
+      if (response == RESP_OKAY) begin
+        okay_count++;
+        if (data !== 32'h0000DB86) begin
+          fail($sformatf("table read with prst_n %0.1f ns after its address phase: OKAY with 0x%08h, expected 0x0000DB86 or ERROR",
+                         delay, data));
+        end
+      end else if (response == RESP_ERROR) begin
+        error_responses++;
+      end
+      wait_pclk_ready(1'b1);
+
+      // The next access must get its own acknowledge and data
+      ahb_check(16'h9AC8, 32'h00003C5A, $sformatf("read after the reset at %0.1f ns", delay));
+    end
+    if (error_count == errors_before) begin
+      note($sformatf("table reads against prst_n: %0d OKAY with the entry, %0d ERROR", okay_count, error_responses));
+    end
+
+    // Writes of PWM B entry 691 at the same phases: the entry takes the new value or keeps the old one
+    errors_before = error_count;
+    okay_count = 0;
+    error_responses = 0;
+    for (int step = 0; step <= 100 + zero; step++) begin
+      delay = 60.0 + 0.5 * step;
+      old_value = table_value(5, 691);
+      value = 16'h1000 + 16'(step * 613);
+      table_transfer_with_reset(1'b1, 16'h9ACC, {16'hFFFF, value}, delay, data, response);
+      wait_pclk_ready(1'b1);
+      ahb_read(16'h9ACC, data);
+      if (response == RESP_OKAY) begin
+        okay_count++;
+        if (data !== {16'h0, value}) begin
+          fail($sformatf("table write with prst_n %0.1f ns after its address phase ended OKAY, entry reads 0x%04h, expected 0x%04h",
+                         delay, data[15:0], value));
+        end
+      end else begin
+        error_responses++;
+        if (data !== {16'h0, value} && data !== {16'h0, old_value}) begin
+          fail($sformatf("table write with prst_n %0.1f ns after its address phase ended with ERROR, entry reads 0x%04h, neither old 0x%04h nor new 0x%04h",
+                         delay, data[15:0], old_value, value));
+        end
+      end
+      set_table_value(5, 691, data[15:0]);
+      ahb_check(16'h9AC8, 32'h00003C5A, $sformatf("read after the write at %0.1f ns", delay));
+    end
+    if (error_count == errors_before) begin
+      note($sformatf("table writes against prst_n: %0d OKAY, %0d ERROR", okay_count, error_responses));
+    end
+    check_tables_bist("after the reads and writes against prst_n");
+  endtask
+
+  // Coefficient input with IN_EN low
+
+  task automatic test_coef_in_en_low();
+    int ahead_words;
+    int video_end;
+    int coef_end;
+    int coef_frame_end;
+    bit risen;
+    longint start;
+    logic [31:0] status;
+
+    // Case a: both video frames taken while frame 0 is output, then coefficient frame 1 offered with IN_EN low
+    start_rule_test(1);
+    rule_setup(8, 1, 200, 4, 32'h1000, IN_EN | OUT_EN | CAL_EN);
+    coef_end = put_coef_frame(0, 200, 4, 0);
+    video_end = put_video_frame(0, 8, 1, 600);
+    video_end = put_video_frame(video_end, 8, 1, 400);
+    start_ser_log();
+    push_coef(0, coef_end);
+    push_video(0, video_end, 0);
+    start = pcycle;
+    while (video_taken < 16 && pcycle - start < 20000) begin
+      @(posedge pclk);
+    end
+    #1;
+    if (video_taken < 16) begin
+      fail($sformatf("case a: %0d of 16 video words taken", video_taken));
+    end
+    ahb_write(REG_CTRL, OUT_EN | CAL_EN);
+    note($sformatf("case a: IN_EN cleared on edge %0d, %0d coefficient words taken", pcycle, coef_taken));
+    busy_what = "case a, frame 1 still to be output";
+    busy_live_pixels = 1600;
+    busy_watch = 1;
+    coef_frame_end = put_coef_frame(coef_end, 200, 4, 1);
+    push_coef(coef_end, coef_frame_end);
+    start = pcycle;
+    while (pcycle - start < 20000) begin
+      repeat (16 + zero) @(posedge pclk);
+      #1;
+      collect_live_lines("case a", 0);
+      if (rule_line_count >= 8 && rule_line_pixels[7] >= 200) begin
+        break;
+      end
+    end
+    busy_watch = 0;
+    if (coef_taken != 1600) begin
+      fail($sformatf("case a: %0d of the 1600 words of coefficient frames 0 and 1 taken", coef_taken));
+    end
+    collect_live_lines("case a", 0);
+    for (int line = 0; line < 4 + zero; line++) begin
+      check_live_line("case a", line, 200, 600, 1, 0, line);
+      check_live_line("case a", line + 4, 200, 400, 1, 1, line);
+    end
+    wait_sw_idle(2000, "case a, after frame 1", risen);
+    if (rule_line_count > 8) begin
+      fail($sformatf("case a: %0d live lines, expected 8", rule_line_count));
+    end
+    note($sformatf("case a: %0d live lines, %0d coefficient words taken, pwr_sw_idle %0d", rule_line_count, coef_taken,
+                   pwr_sw_idle));
+    ser_log_on = 0;
+
+    // Case b: coefficient frame 1 streamed right behind frame 0, IN_EN cleared once video frame 0 is taken
+    start_rule_test(0);
+    rule_setup(32, 4, 32, 4, 32'h1000, IN_EN | OUT_EN | CAL_EN);
+    coef_end = put_coef_frame(0, 32, 4, 0);
+    coef_end = put_coef_frame(coef_end, 32, 4, 1);
+    video_end = put_video_frame(0, 32, 4, 500);
+    start_ser_log();
+    push_coef(0, coef_end);
+    push_video(0, video_end, 0);
+    start = pcycle;
+    while (video_taken < 128 && pcycle - start < 20000) begin
+      @(posedge pclk);
+    end
+    #1;
+    ahb_write(REG_CTRL, OUT_EN | CAL_EN);
+    start = pcycle;
+    while (pcycle - start < 20000) begin
+      repeat (16 + zero) @(posedge pclk);
+      #1;
+      collect_live_lines("case b", 0);
+      if (rule_line_count >= 4 && rule_line_pixels[3] >= 32) begin
+        break;
+      end
+    end
+    for (int line = 0; line < 4 + zero; line++) begin
+      check_live_line("case b", line, 32, 500, 1, 0, line);
+    end
+    wait_sw_idle(2000, "case b, after frame 0", risen);
+    note($sformatf("case b: frame 0 sent, %0d coefficient words taken, pwr_sw_idle %0d", coef_taken, pwr_sw_idle));
+
+    // Set IN_EN again without standby: frame 1 pairs with coefficient frame 1, line by line
+    ahb_write(REG_CTRL, IN_EN | OUT_EN | CAL_EN);
+    repeat (20 + zero) @(posedge hclk);
+    #1;
+    video_end = put_video_frame(128, 32, 4, 300);
+    push_video(128, video_end, 1);
+    start = pcycle;
+    while (pcycle - start < 20000) begin
+      repeat (16 + zero) @(posedge pclk);
+      #1;
+      collect_live_lines("case b", 0);
+      if (rule_line_count >= 8 && rule_line_pixels[7] >= 32) begin
+        break;
+      end
+    end
+    for (int line = 0; line < 4 + zero; line++) begin
+      check_live_line("case b, IN_EN set again", line + 4, 32, 300, 1, 1, line);
+    end
+    if (coef_taken != 256) begin
+      fail($sformatf("case b: %0d of the 256 coefficient words taken", coef_taken));
+    end
+    read_status(status);
+    if ((status & COEF_ERR) != 0) begin
+      fail($sformatf("case b: STATUS 0x%08h shows COEF_ERR", status));
+    end
+    ser_log_on = 0;
+
+    // Case b again, IN_EN cleared once the port has streamed two lines and a word of coefficient frame 1 ahead
+    start_rule_test(0);
+    rule_setup(32, 4, 32, 4, 32'h1000, IN_EN | OUT_EN | CAL_EN);
+    coef_end = put_coef_frame(0, 32, 4, 0);
+    coef_end = put_coef_frame(coef_end, 32, 4, 1);
+    video_end = put_video_frame(0, 32, 4, 500);
+    start_ser_log();
+    push_coef(0, coef_end);
+    push_video(0, video_end, 0);
+    start = pcycle;
+    while (coef_taken < 192 && pcycle - start < 20000) begin
+      @(posedge pclk);
+    end
+    pclk_wait(50);
+    if (coef_taken < 192 || coef_taken > 194) begin
+      fail($sformatf("case b ahead: %0d coefficient words taken with IN_EN high, expected two lines of frame 1 and up to two words (192 to 194)",
+                     coef_taken));
+    end
+    ahead_words = coef_taken - 128;
+    ahb_write(REG_CTRL, OUT_EN | CAL_EN);
+    collect_live_lines("case b ahead", 0);
+    for (int line = 0; line < 4 + zero; line++) begin
+      check_live_line("case b ahead", line, 32, 500, 1, 0, line);
+    end
+    wait_sw_idle(2000, "case b ahead, with frame 1's lines in the banks", risen);
+    ahb_write(REG_CTRL, IN_EN | OUT_EN | CAL_EN);
+    repeat (20 + zero) @(posedge hclk);
+    #1;
+    video_end = put_video_frame(128, 32, 4, 300);
+    push_video(128, video_end, 1);
+    start = pcycle;
+    while (pcycle - start < 20000) begin
+      repeat (16 + zero) @(posedge pclk);
+      #1;
+      collect_live_lines("case b ahead", 0);
+      if (rule_line_count >= 8 && rule_line_pixels[7] >= 32) begin
+        break;
+      end
+    end
+    for (int line = 0; line < 4 + zero; line++) begin
+      check_live_line("case b ahead, IN_EN set again", line + 4, 32, 300, 1, 1, line);
+    end
+    if (coef_taken != 256) begin
+      fail($sformatf("case b ahead: %0d of the 256 coefficient words taken", coef_taken));
+    end
+    read_status(status);
+    if ((status & COEF_ERR) != 0) begin
+      fail($sformatf("case b ahead: STATUS 0x%08h shows COEF_ERR", status));
+    end
+    note($sformatf("case b ahead: %0d words were taken ahead, frame 1 paired with coefficient frame 1 after IN_EN was set again",
+                   ahead_words));
+    ser_log_on = 0;
+
+    // Case c: the next coefficient frame's first word right behind the last word of the frame, with IN_EN low by then
+    start_rule_test(0);
+    rule_setup(4, 1, 32, 3, 32'h1000, IN_EN | OUT_EN | CAL_EN);
+    coef_frame_end = put_coef_frame(0, 32, 3, 0);
+    coef_end = put_coef_frame(coef_frame_end, 32, 3, 1);
+    video_end = put_video_frame(0, 4, 1, 800);
+    add_hold(1, 64);
+    start_ser_log();
+    push_coef(0, coef_end);
+    push_video(0, video_end, 0);
+    start = pcycle;
+    while (video_taken < 4 && pcycle - start < 20000) begin
+      @(posedge pclk);
+    end
+    #1;
+    ahb_write(REG_CTRL, OUT_EN | CAL_EN);
+    repeat (20 + zero) @(posedge hclk);
+    #1;
+    release_hold(1);
+    start = pcycle;
+    while (coef_taken < coef_frame_end && pcycle - start < 20000) begin
+      @(posedge pclk);
+    end
+
+    // The edge after the last word must not take the next frame's first word
+    @(posedge pclk);
+    if (coef_ready === 1'b1 && coef_valid === 1'b1) begin
+      fail("case c: coef_ready high in the cycle after the coefficient frame's last word, with IN_EN low");
+    end
+    #1;
+    pclk_wait(1500);
+    if (coef_taken != coef_frame_end) begin
+      fail($sformatf("case c: %0d words of coefficient frame 1 taken with IN_EN low", coef_taken - coef_frame_end));
+    end
+    collect_live_lines("case c", 0);
+    for (int line = 0; line < 3 + zero; line++) begin
+      check_live_line("case c", line, 32, 800, 1, 0, line);
+    end
+    wait_sw_idle(2000, "case c, after the frame", risen);
+
+    // Set IN_EN again: the next frame pairs with coefficient frame 1 from its first word
+    ahb_write(REG_CTRL, IN_EN | OUT_EN | CAL_EN);
+    repeat (20 + zero) @(posedge hclk);
+    #1;
+    video_end = put_video_frame(4, 4, 1, 200);
+    push_video(4, video_end, 1);
+    start = pcycle;
+    while (pcycle - start < 20000) begin
+      repeat (16 + zero) @(posedge pclk);
+      #1;
+      collect_live_lines("case c", 0);
+      if (rule_line_count >= 6 && rule_line_pixels[5] >= 32) begin
+        break;
+      end
+    end
+    for (int line = 0; line < 3 + zero; line++) begin
+      check_live_line("case c, IN_EN set again", line + 3, 32, 200, 1, 1, line);
+    end
+    read_status(status);
+    if ((status & COEF_ERR) != 0) begin
+      fail($sformatf("case c: STATUS 0x%08h shows COEF_ERR", status));
+    end
+    ser_log_on = 0;
+  endtask
+
+  // Video input frame start against IN_EN low
+
+  // Frames A and B of 4 x 2 back to back, IN_EN cleared with the video started offset cycles after the write
+  task automatic frame_pair_episode(input bit cal_en, input int offset, input string what, output int starts);
+    int video_end;
+    int coef_end;
+    int whole_words;
+    longint start;
+    longint b_start_edge;
+    bit risen;
+    start_rule_test(0);
+    rule_setup(4, 2, 4, 2, 32'h1000, IN_EN | OUT_EN | (cal_en ? CAL_EN : 32'h0));
+    video_end = put_video_frame(0, 4, 2, 900);
+    video_end = put_video_frame(video_end, 4, 2, 100);
+    coef_end = put_coef_frame(0, 4, 2, 0);
+    coef_end = put_coef_frame(coef_end, 4, 2, 1);
+    start_ser_log();
+    fork
+      ahb_write(REG_CTRL, OUT_EN | (cal_en ? CAL_EN : 32'h0));
+    join_none
+    pclk_wait(offset);
+    push_video(0, video_end, 0);
+
+    // Coefficients come late, once the second frame start has waited
+    if (cal_en) begin
+      pclk_wait(120);
+      push_coef(0, coef_end);
+    end
+
+    // Every frame whose first word was taken is taken whole before pwr_sw_idle rises
+    start = pcycle;
+    b_start_edge = 0;
+    busy_what = $sformatf("%s, a frame taken in part", what);
+    busy_fault = 0;
+    forever begin
+      @(posedge pclk);
+      #1;
+      busy_watch = (video_taken != 8 * video_starts_taken);
+      if (pcycle - start > 3000) begin
+        break;
+      end
+      if (sources_done() && pcycle - start > 600) begin
+        break;
+      end
+      if (!busy_watch && video_taken == 8 * video_starts_taken && pwr_sw_idle === 1'b1 && pcycle - start > 400) begin
+        break;
+      end
+    end
+    busy_watch = 0;
+    starts = video_starts_taken;
+    whole_words = 8 * video_starts_taken;
+    if (video_taken != whole_words) begin
+      fail($sformatf("%s: %0d frame starts and %0d words taken, so a frame was taken in part (pwr_sw_idle %0d, vid_ready %0d)",
+                     what, video_starts_taken, video_taken, pwr_sw_idle, vid_ready));
+    end
+    wait_sw_idle(2000, what, risen);
+    collect_live_lines(what, 0);
+    if (rule_line_count != 2 * video_starts_taken) begin
+      fail($sformatf("%s: %0d live lines for %0d frames taken", what, rule_line_count, video_starts_taken));
+    end
+    ser_log_on = 0;
+    flush_sources();
+  endtask
+
+  task automatic test_video_in_en_low();
+    int starts;
+    int counts [0:2];
+    int errors_before;
+    errors_before = error_count;
+    for (int outcome = 0; outcome < 3; outcome++) begin
+      counts[outcome] = 0;
+    end
+    load_rule_tables();
+    for (int offset = 0; offset <= 32 + zero; offset++) begin
+      frame_pair_episode(0, offset, $sformatf("video started %0d cycles after the write", offset), starts);
+      counts[starts]++;
+    end
+    note($sformatf("without CAL_EN: %0d episodes took no frame, %0d one and %0d both", counts[0], counts[1], counts[2]));
+    for (int outcome = 0; outcome < 3; outcome++) begin
+      counts[outcome] = 0;
+    end
+    for (int offset = 0; offset <= 24 + zero; offset++) begin
+      frame_pair_episode(1, offset, $sformatf("late coefficients, video started %0d cycles after the write", offset),
+                         starts);
+      counts[starts]++;
+    end
+    note($sformatf("with CAL_EN: %0d episodes took no frame, %0d one and %0d both", counts[0], counts[1], counts[2]));
+    if (error_count == errors_before) begin
+      note("every frame whose first word was taken was taken whole before pwr_sw_idle rose");
+    end
+  endtask
+
+  // prst_n between pclk edges
+
+  // Lower prst_n at offset ns after a pclk edge at which vid_ready is high. The ready outputs must fall at once, and
+  // the partition's scan outputs, bits 11:0, which pass the clamps, must hold until the next edge. The top's own
+  // chains end in flops that prst_n clears at once.
+  task automatic lower_prst_between_edges(input real offset, input string what);
+    logic held_vid_ready;
+    logic [11:0] held_scan_out;
+    realtime fall;
+    for (int tries = 0; tries < 2000; tries++) begin
+      @(posedge pclk);
+      if (vid_ready === 1'b1) begin
+        break;
+      end
+    end
+    #(offset);
+    held_vid_ready = vid_ready;
+    held_scan_out = scan_out[11:0];
+    fall = $realtime;
+    assert_prst(1);
+
+    // Look after the pin probe bench, which looks 1 ps after each change
+    #0.002;
+    if (vid_ready !== 1'b0 || coef_ready !== 1'b0) begin
+      fail($sformatf("%s: vid_ready %0d, coef_ready %0d just after prst_n fell %0.3f ns after a pclk edge, where both fall at once",
+                     what, vid_ready, coef_ready, offset));
+    end
+    if (scan_out[11:0] !== held_scan_out) begin
+      fail($sformatf("%s: scan_out[11:0] %03h to %03h as prst_n fell %0.3f ns after a pclk edge, before the next", what,
+                     held_scan_out, scan_out[11:0], offset));
+    end
+    #(pclk_period - offset - 0.012);
+    if (vid_ready !== 1'b0 || coef_ready !== 1'b0 || scan_out[11:0] !== held_scan_out) begin
+      fail($sformatf("%s: vid_ready %0d, coef_ready %0d, scan_out[11:0] %03h to %03h before the pclk edge after prst_n fell",
+                     what, vid_ready, coef_ready, held_scan_out, scan_out[11:0]));
+    end
+    note($sformatf("%s: prst_n fell %0.3f ns after a pclk edge with vid_ready %0d", what, offset, held_vid_ready));
+  endtask
+
+  // Outcome of the table write that waits through the reset, and the window of the pin probe bench
+  int pin_write_response;
+  bit pin_write_done;
+  bit table_pins_test;
+
+  task automatic test_prst_table_pins();
+    real offsets [0:5];
+    int video_end;
+    int entry;
+    int live;
+    logic [15:0] old_value;
+    logic [15:0] value;
+    logic [31:0] data;
+    logic [31:0] unused;
+    string what;
+    offsets[0] = 3.0;
+    offsets[1] = pclk_period - 4.0;
+    offsets[2] = pclk_period - 2.0;
+    offsets[3] = pclk_period - 0.8;
+    offsets[4] = pclk_period - 0.4;
+    offsets[5] = pclk_period - 0.15;
+    start_rule_test(1);
+    table_pins_test = 1;
+    for (int episode = 0; episode < 6 + zero; episode++) begin
+      what = $sformatf("prst_n %0.3f ns after a pclk edge", offsets[episode]);
+      if (episode > 0) begin
+        start_rule_test(0);
+      end
+      monitor_on = 0;
+
+      // Lines of 500 LEDs, read from the PWM tables in every cycle of a line
+      rule_setup(500, 2, 500, 2, 32'h1000, IN_EN | OUT_EN);
+      video_end = put_video_frame(0, 500, 2, 100 + 97 * episode);
+      video_end = put_video_frame(video_end, 500, 2, 50 + 97 * episode);
+      start_ser_log();
+      push_video(0, video_end, 0);
+      wait_live_start(0, 6000, what, live);
+      pclk_wait(4);
+
+      // Write a PWM G entry, which waits for the next free cycle at a line start
+      entry = 17 + 101 * episode;
+      old_value = table_value(4, entry);
+      value = 16'h2000 + 16'(episode * 4099);
+      pin_write_done = 0;
+      fork
+        begin
+          ahb_transfer(1'b1, table_address(4, entry), {16'h0, value}, 3'd2, unused, pin_write_response);
+          pin_write_done = 1;
+        end
+      join_none
+      pclk_wait(40);
+      if (pin_write_done || ahb_hreadyout !== 1'b0) begin
+        fail($sformatf("%s: the table write did not wait for the pipeline", what));
+      end
+      lower_prst_between_edges(offsets[episode], what);
+      wait_prst_length();
+      prst_n = 1'b1;
+      wait (pin_write_done);
+      ser_log_on = 0;
+      wait_pclk_ready(1'b1);
+
+      // The entry holds the new value, or the old one after an ERROR
+      ahb_read(table_address(4, entry), data);
+      if (pin_write_response == RESP_OKAY && data !== {16'h0, value}) begin
+        fail($sformatf("%s: the write ended OKAY and the entry reads 0x%04h, expected 0x%04h", what, data[15:0], value));
+      end else if (pin_write_response == RESP_ERROR && data !== {16'h0, value} && data !== {16'h0, old_value}) begin
+        fail($sformatf("%s: the write ended with ERROR and the entry reads 0x%04h, neither old 0x%04h nor new 0x%04h", what,
+                       data[15:0], old_value, value));
+      end else if (pin_write_response != RESP_OKAY && pin_write_response != RESP_ERROR) begin
+        fail($sformatf("%s: the table write ended %s", what, resp_name(pin_write_response)));
+      end
+      note($sformatf("%s: the waiting write ended %s, entry %0d reads 0x%04h", what, resp_name(pin_write_response), entry,
+                     data[15:0]));
+      set_table_value(4, entry, data[15:0]);
+    end
+
+    table_pins_test = 0;
+
+    // No other entry of any table changed
+    check_tables_bist("after the writes against prst_n");
+  endtask
+
+  // Run time allowed for one test in simulated time, 0 for an unknown name
+  function automatic real test_time_us(input string name);
+    case (name)
+      "workload": return 900;
+      "binning": return 800;
+      "upscale": return 700;
+      "stalls": return 900;
+      "ahb": return 2500;
+      "resets": return 5000;
+      "resets_sweep": return 8000;
+      "standby": return 2500;
+      "errors": return 700;
+      "bist": return 50;
+      "coef_pairs": return 200;
+      "id": return 50;
+      "live_to_blank": return 200;
+      "table_read_reset": return 1500;
+      "coef_in_en_low": return 600;
+      "video_in_en_low": return 2500;
+      "prst_table_pins": return 800;
+      default: return 0;
+    endcase
+  endfunction
+
+  // Split +test at its commas: a list runs its tests in turn, each from power-up
+  string test_list [$];
+
+  task automatic split_test_list();
+    int first;
+    test_list.delete();
+    first = 0;
+    for (int index = 0; index <= test_name.len(); index++) begin
+      if (index == test_name.len() || test_name.getc(index) == ",") begin
+        test_list.push_back(test_name.substr(first, index - 1));
+        first = index + 1;
+      end
+    end
+  endtask
+
+  // Turns of a list run, which bist and the port rule tests can join
+  int list_turn;
+
+  function automatic bit list_member(input string name);
+    return name == "bist" || name == "live_to_blank" || name == "table_read_reset" || name == "coef_in_en_low" ||
+           name == "video_in_en_low" || name == "prst_table_pins";
+  endfunction
+
+  // Wait for the test's turn, from a power-up of its own after the first
+  task automatic wait_turn(input string name, output bit listed);
+    listed = 0;
+    foreach (test_list[index]) begin
+      if (test_list[index] == name) begin
+        listed = 1;
+        wait (list_turn == index);
+        if (test_list.size() > 1) begin
+          note($sformatf("list: test %s", name));
+        end
+        if (index > 0) begin
+          reset_all();
+        end
+        break;
+      end
+    end
+  endtask
+
+  task automatic end_turn();
+    list_turn++;
+    if (list_turn == test_list.size()) begin
+      finish_run();
+    end
+  endtask
+
   // Start, watchdog and result
 
   initial begin
@@ -5120,6 +6188,20 @@ module lsc_tb;
     end
     reset_reg_shadow();
 
+    ser_log_on = 0;
+    ser_log_count = 0;
+    ser_live_count = 0;
+    busy_live_pixels = 0;
+    busy_watch = 0;
+    busy_fault = 0;
+    busy_what = "";
+    list_turn = 0;
+    idle_rise_edge = 0;
+    rule_line_count = 0;
+    pin_write_done = 0;
+    pin_write_response = 0;
+    table_pins_test = 0;
+
     // Drive every input, resets asserted
     pclk = 1'b0;
     hclk = 1'b0;
@@ -5152,26 +6234,17 @@ module lsc_tb;
     bist_ren = 1'b0;
 
     // Run time allowed in simulated time
-    case (test_name)
-      "workload": watchdog_us = 900;
-      "binning": watchdog_us = 800;
-      "upscale": watchdog_us = 700;
-      "stalls": watchdog_us = 900;
-      "ahb": watchdog_us = 2500;
-      "resets": watchdog_us = 5000;
-      "resets_sweep": watchdog_us = 8000;
-      "standby": watchdog_us = 2500;
-      "errors": watchdog_us = 700;
-      "bist": watchdog_us = 50;
-      "coef_pairs": watchdog_us = 200;
-      "id": watchdog_us = 50;
-      default: begin
+    split_test_list();
+    watchdog_us = 0;
+    foreach (test_list[index]) begin
+      if (test_time_us(test_list[index]) == 0 || test_list.size() > 1 && !list_member(test_list[index])) begin
         watchdog_us = 100;
-        fail($sformatf("unknown test %s", test_name));
+        fail($sformatf("unknown test %s, or one that runs alone", test_list[index]));
         $display("BENCH FAIL");
         $finish;
       end
-    endcase
+      watchdog_us += test_time_us(test_list[index]);
+    end
     note($sformatf("test %s, seed %0d, H_TAPS %0d, pclk %0.3f ns, hclk %0.3f ns", test_name, seed, h_taps,
                    pclk_period, hclk_period));
 
@@ -5304,11 +6377,13 @@ module lsc_tb;
   end
 
   initial begin
+    bit listed;
     #1;
     wait (test_ready);
-    if (test_name == "bist") begin
+    wait_turn("bist", listed);
+    if (listed) begin
       test_bist();
-      finish_run();
+      end_turn();
     end
   end
 
@@ -5331,4 +6406,59 @@ module lsc_tb;
     end
   end
 
+  initial begin
+    bit listed;
+    #1;
+    wait (test_ready);
+    wait_turn("live_to_blank", listed);
+    if (listed) begin
+      test_live_to_blank();
+      end_turn();
+    end
+  end
+
+  initial begin
+    bit listed;
+    #1;
+    wait (test_ready);
+    wait_turn("table_read_reset", listed);
+    if (listed) begin
+      test_table_read_reset();
+      end_turn();
+    end
+  end
+
+  initial begin
+    bit listed;
+    #1;
+    wait (test_ready);
+    wait_turn("coef_in_en_low", listed);
+    if (listed) begin
+      test_coef_in_en_low();
+      end_turn();
+    end
+  end
+
+  initial begin
+    bit listed;
+    #1;
+    wait (test_ready);
+    wait_turn("video_in_en_low", listed);
+    if (listed) begin
+      test_video_in_en_low();
+      end_turn();
+    end
+  end
+
+  initial begin
+    bit listed;
+    #1;
+    wait (test_ready);
+    wait_turn("prst_table_pins", listed);
+    if (listed) begin
+      test_prst_table_pins();
+      end_turn();
+    end
+  end
+
 endmodule
