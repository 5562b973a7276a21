diff -ruN a/model/lsc_model.py b/model/lsc_model.py
--- a/model/lsc_model.py	2026-12-26 16:18:56.734627527 +0000
+++ b/model/lsc_model.py	2026-12-26 16:26:47.209798934 +0000
@@ -124,8 +124,8 @@
 
 
 def add_error(events, cause, frame, line, word):
-    # Join a later error of the same word to its entry. A video word raises one event however many errors it
-    # carries; a coefficient word raises one for each, one cycle apart.
+    # Join a later error of the same word to its entry. A word of either stream raises one event however many
+    # errors it carries.
     if events and events[-1].word == word:
         events[-1].causes.append(cause)
     else:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-26 16:18:56.734738663 +0000
+++ b/model/test_model.py	2026-12-26 16:27:03.846637560 +0000
@@ -165,6 +165,36 @@
                      ([model.COEF_SHORT_LINE], 2, 6)], found
 
 
+def check_coefficient_pairs():
+    # Each pair of errors that one coefficient word can carry is one event: a marker, a missing marker or a
+    # frame start inside the line, with the line short or long
+    cases = [
+        ((4, 2), [(1, 0, 1), (1, 1, 2)], [model.COEF_INNER_START, model.COEF_SHORT_LINE]),
+        ((2, 2), [(1, 0, 1), (1, 0, 2), (0, 0, 3), (0, 1, 4)], [model.COEF_INNER_START, model.COEF_LONG_LINE]),
+        ((4, 2), [(1, 0, 1), (0, 0, 2), (0, 0, 3), (0, 1, 4), (1, 1, 5)],
+         [model.COEF_EARLY_START, model.COEF_SHORT_LINE]),
+        ((1, 2), [(1, 1, 1), (1, 0, 2), (0, 0, 3), (0, 1, 4)], [model.COEF_EARLY_START, model.COEF_LONG_LINE]),
+        ((4, 1), [(1, 0, 1), (0, 0, 2), (0, 0, 3), (0, 1, 4), (0, 1, 5)],
+         [model.COEF_MISSING_START, model.COEF_SHORT_LINE]),
+        ((1, 1), [(1, 1, 1), (0, 0, 2), (0, 0, 3), (0, 1, 4)], [model.COEF_MISSING_START, model.COEF_LONG_LINE]),
+    ]
+    for size, words, causes in cases:
+        config = make_config((4, 2), size, 0x1000, 0x1000)
+        lines, events, rest = model.receive_coefficients(words, lambda number: config)
+        found = [event.causes for event in events]
+        assert found == [causes], (size, found)
+
+    # Two such words in a row are two events
+    config = make_config((4, 2), (4, 1), 0x1000, 0x1000)
+    words = [(1, 0, 1), (0, 0, 2), (1, 1, 3), (0, 1, 4)]
+    lines, events, rest = model.receive_coefficients(words, lambda number: config)
+    assert rest == []
+    assert lines == [[1, 2, 3, 0], [4, 0, 0, 0]], lines
+    found = [(event.causes, event.word) for event in events]
+    assert found == [([model.COEF_INNER_START, model.COEF_SHORT_LINE], 2),
+                     ([model.COEF_MISSING_START, model.COEF_SHORT_LINE], 3)], found
+
+
 def check_dropped_start():
     # A frame start among the dropped words of a long last line is an error, and no frame
     config = make_config((2, 1), (2, 1), 0x1000, 0x1000)
@@ -217,6 +247,7 @@
     ("dither conservation", check_dither_conservation),
     ("video length rules", check_video_rules),
     ("one event per word", check_two_error_words),
+    ("one event per coefficient pair", check_coefficient_pairs),
     ("frame start in a dropped tail", check_dropped_start),
     ("coefficient line rules", check_coefficient_rules),
     ("register timing", check_register_timing),
diff -ruN a/tb/lsc_port_tb.sv b/tb/lsc_port_tb.sv
--- a/tb/lsc_port_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/lsc_port_tb.sv	2026-12-26 16:23:44.314150790 +0000
@@ -0,0 +1,44 @@
+// Partition port testbench
+
+`timescale 1ns/1ps
+
+module lsc_port_tb;
+
+  // Top-level testbench, which drives the ports and says where the partition's events are counted
+  lsc_tb bench ();
+
+  int pulses;
+  int windows;
+
+  initial begin
+    pulses = 0;
+    windows = 0;
+  end
+
+  always @(posedge bench.coef_port_watch) begin
+    pulses = 0;
+  end
+
+  // Sample on falling pclk edges, clear of the event flop's own edge in a zero-delay netlist
+  always @(negedge bench.pclk) begin
+    if (bench.coef_port_watch) begin
+      if (bench.dut.u_sw.coef_err_event === 1'b1) begin
+        pulses++;
+      end else if (bench.dut.u_sw.coef_err_event !== 1'b0) begin
+        bench.fail($sformatf("%s: coef_err_event of the partition is unknown", bench.coef_port_what));
+      end
+    end
+  end
+
+  always @(negedge bench.coef_port_watch) begin
+    windows++;
+    if (pulses != bench.coef_port_expected) begin
+      bench.fail($sformatf("%s: %0d coef_err_event pulses at the partition port, expected %0d", bench.coef_port_what,
+                           pulses, bench.coef_port_expected));
+    end else begin
+      bench.note($sformatf("partition port: %s: %0d coef_err_event pulses, as expected", bench.coef_port_what,
+                           pulses));
+    end
+  end
+
+endmodule
diff -ruN a/tb/lsc_tb.sv b/tb/lsc_tb.sv
--- a/tb/lsc_tb.sv	2026-12-26 16:18:56.734192795 +0000
+++ b/tb/lsc_tb.sv	2026-12-26 16:23:44.301688249 +0000
@@ -27,7 +27,7 @@
   localparam logic [15:0] REG_H_STEP = 16'h0014;
   localparam logic [15:0] REG_V_STEP = 16'h0018;
   localparam logic [15:0] REG_LINE_PERIOD = 16'h001C;
-  localparam logic [31:0] ID_VALUE = 32'h4C530002;
+  localparam logic [31:0] ID_VALUE = 32'h4C530003;
   localparam logic [31:0] IN_EN = 32'h1;
   localparam logic [31:0] OUT_EN = 32'h2;
   localparam logic [31:0] SRC_ERR = 32'h1;
@@ -2045,6 +2045,26 @@
     end
   endtask
 
+  // Coefficient events at the partition's port. A wrapper bench of the project counts each coef_err_event pulse
+  // of the partition while the watch is on, and compares the count with the expectation when it goes off.
+
+  bit coef_port_watch;
+  int coef_port_expected;
+  string coef_port_what;
+
+  task automatic open_port_watch(input string what);
+    coef_port_what = what;
+    coef_port_expected = 0;
+    coef_port_watch = 1'b1;
+  endtask
+
+  // Let the last event pass the port, then hand the count over
+  task automatic close_port_watch();
+    pclk_wait(8);
+    coef_port_watch = 1'b0;
+    #1;
+  endtask
+
   // Status events against clock phases
 
   // Stop hclk low after its next falling edge
@@ -2058,9 +2078,8 @@
     hclk_stop = 0;
   endtask
 
-  // Wait out the worst status latency of a word taken at a given time. The input raises the event on the next edge,
-  // a coefficient word's second error one edge later, and the toggle in flight before it takes at most 3 pclk and
-  // 8 hclk cycles.
+  // Wait out the worst status latency of a word taken at a given time. The input raises the event on the next edge
+  // or, behind a fill word, two edges later, and the toggle in flight before it takes at most 3 pclk and 8 hclk cycles.
   task automatic wait_status_after(input realtime taken);
     realtime settled;
     settled = taken + 5.0 * pclk_period + 8.0 * hclk_period;
@@ -2260,9 +2279,9 @@
     release_hold(coefficient);
   endtask
 
-  // A coefficient word with two errors raises two events one cycle apart. Clear the bit at the same point as
+  // Consecutive coefficient words with an error each raise an event each. Clear the bit at the same point as
   // check_one_event, before the second event's toggle can land, and require the second event to set it again.
-  task automatic check_two_events(input string what);
+  task automatic check_two_events(input int words, input string what);
     realtime released;
     realtime taken;
     realtime cleared;
@@ -2296,12 +2315,12 @@
     end
     #1;
     ahb_hold = 0;
-    wait_taken(1'b1, first + 1, what, taken);
-    if (taken - released > pclk_period + 0.1) begin
-      fail($sformatf("bench timing: %s taken %0.3f ns after its release", what, taken - released));
+    wait_taken(1'b1, first + words, what, taken);
+    if (taken - released > words * pclk_period + 0.1) begin
+      fail($sformatf("bench timing: %s taken %0.3f ns after their release", what, taken - released));
     end
     wait_status_after(taken);
-    check_error_bits(2'b10, $sformatf("%s, its second event after a clear %0.3f ns after it was taken", what,
+    check_error_bits(2'b10, $sformatf("%s, the second event after a clear %0.3f ns after the last was taken", what,
                                       cleared - taken));
     wait_held(1'b1, what);
     release_hold(1'b1);
@@ -2707,6 +2726,88 @@
     end
   endtask
 
+  // ID next to a reset, a register write and a table read
+
+  task automatic id_reads();
+    logic [31:0] data;
+    logic [31:0] table_data;
+    logic [15:0] entry_value;
+    int waits;
+
+    // Read ID in the first hclk cycle after ahb_hresetn rises, with the slave's reset checked
+    ahb_check(REG_ID, ID_VALUE, "ID before ahb_hresetn");
+    ahb_take_bus();
+    assert_hresetn();
+    ahb_hold = 0;
+    hold_hresetn();
+    ahb_check(REG_ID, ID_VALUE, "ID read in the first cycle after ahb_hresetn rises");
+    wait_pclk_ready(1'b1);
+
+    // Read ID with its address phase in a register write's data phase, then right after the write
+    ahb_write_then_read(REG_LINE_PERIOD, reg_shadow[REG_LINE_PERIOD[4:2]], REG_ID, data);
+    if (data !== ID_VALUE) begin
+      fail($sformatf("ID read overlapping a write of LINE_PERIOD returns 0x%08h, expected 0x%08h", data, ID_VALUE));
+    end
+    ahb_write(REG_H_STEP, reg_shadow[REG_H_STEP[4:2]]);
+    ahb_check(REG_ID, ID_VALUE, "ID read right after a write of H_STEP");
+
+    // Writes to ID are ignored, and byte and halfword reads of it end with ERROR
+    ahb_write_then_read(REG_ID, 32'h0, REG_ID, data);
+    if (data !== ID_VALUE) begin
+      fail($sformatf("ID read overlapping a write of 0 to ID returns 0x%08h, expected 0x%08h", data, ID_VALUE));
+    end
+    ahb_write(REG_ID, 32'hFFFFFFFE);
+    ahb_check(REG_ID, ID_VALUE, "ID after a write of 0xFFFFFFFE");
+    expect_error(1'b0, REG_ID, 32'h0, 3'd0, "byte read of ID");
+    expect_error(1'b0, REG_ID + 16'd1, 32'h0, 3'd0, "byte read of 0x0001");
+    expect_error(1'b0, REG_ID, 32'h0, 3'd1, "halfword read of ID");
+    ahb_check(REG_ID, ID_VALUE, "ID after the ERROR responses");
+
+    // Give degamma R entry 0 (0x4000, haddr[4:2] zero) a value with bit 0 clear
+    entry_value = 16'(test_random()) & 16'hFFFE;
+    ahb_write(table_address(DG_R, 0), {16'h0, entry_value});
+
+    // Read it with the next address phase an ID read, which waits until the table read ends
+    ahb_take_bus();
+    ahb_hsel = 1'b1;
+    ahb_haddr = table_address(DG_R, 0);
+    ahb_hwrite = 1'b0;
+    ahb_htrans = 2'b10;
+    ahb_hsize = 3'd2;
+    @(posedge hclk);
+    #1;
+    ahb_haddr = REG_ID;
+    waits = 0;
+    do begin
+      @(posedge hclk);
+      waits++;
+    end while (ahb_hreadyout !== 1'b1 && waits < AHB_TIMEOUT);
+    table_data = ahb_hrdata;
+    if (ahb_hresp !== 1'b0 || waits < 2) begin
+      fail($sformatf("table read at 0x4000 before an ID read: hresp %0d after %0d cycles", ahb_hresp, waits));
+    end
+    #1;
+    ahb_idle();
+    do begin
+      @(posedge hclk);
+    end while (ahb_hreadyout !== 1'b1);
+    data = ahb_hrdata;
+    if (ahb_hresp !== 1'b0) begin
+      fail("ID read after a table read at 0x4000: ERROR");
+    end
+    #1;
+    ahb_hold = 0;
+    if (table_data !== {16'h0, entry_value}) begin
+      fail($sformatf("table read at 0x4000 that ends while an ID read waits returns 0x%08h, expected 0x%08h",
+                     table_data, {16'h0, entry_value}));
+    end
+    if (data !== ID_VALUE) begin
+      fail($sformatf("ID read that waited behind a table read at 0x4000 returns 0x%08h, expected 0x%08h", data,
+                     ID_VALUE));
+    end
+    note($sformatf("ID reads checked, the table read before one waited %0d hclk cycles", waits));
+  endtask
+
   task automatic test_ahb();
     logic [31:0] data;
     logic [31:0] status;
@@ -2727,6 +2828,7 @@
     if (status !== (SW_IDLE | PCLK_READY)) begin
       fail($sformatf("STATUS reads 0x%08h after reset, expected SW_IDLE and PCLK_READY (0x0000000C)", status));
     end
+    id_reads();
 
     // Unmapped addresses read 0 and ignore writes
     unmapped = '{16'h0020, 16'h0024, 16'h0040, 16'h0100, 16'h2000, 16'h3FFC, 16'hA000, 16'hA004, 16'hC000, 16'hFFFC};
@@ -4240,6 +4342,8 @@
     end
     setup_registers();
     frames_before = frames_done;
+    open_port_watch("coefficient bursts");
+    coef_port_expected = 8 * 2 + 8 * 4 + 2;
     play_case();
     for (int y = 0; y < 16 + zero; y++) begin
       length = (y % 2 == 0) ? 2 : 4;
@@ -4248,19 +4352,247 @@
     end
     note("coefficient bursts at eight hclk phases: checked");
 
-    // A coefficient frame start on the word that cuts a long line is two events, one cycle apart
+    // A coefficient frame start on the word that cuts a long line is one event
     deliver_error(1'b1, "coefficient frame start on the word that cuts a long line");
     wait_held(1'b1, "word after the cut");
     release_hold(1'b1);
-    check_two_events("coefficient frame start on the word that cuts a long line");
+    check_one_event(1'b1, "coefficient frame start on the word that cuts a long line");
     wait_done(20000, "coefficient bursts");
     pclk_wait(50);
+    close_port_watch();
     if (frames_done - frames_before != 1) begin
       fail($sformatf("coefficient bursts: %0d of 1 frames matched", frames_done - frames_before));
     end
     report_frames("coefficient bursts");
   endtask
 
+  // Coefficient words with two errors, and consecutive words with errors
+
+  localparam int PAIR_CASES = 10;
+
+  int pair_words;
+  int pair_width;
+  int pair_height;
+  int pair_events;
+  int pair_groups;
+  int pair_first [0:1];
+  int pair_length [0:1];
+  int pair_tail;
+  int pair_next_width;
+  string pair_name;
+
+  task automatic add_pair_word(input bit frame_start, input bit line_end);
+    coef_words[pair_words] = {2'b00, frame_start, line_end, test_random(), test_random()};
+    pair_words++;
+  endtask
+
+  // Mark a group of error words that are released together
+  task automatic add_pair_group(input int length);
+    pair_first[pair_groups] = pair_words;
+    pair_length[pair_groups] = length;
+    pair_groups++;
+    pair_events += length;
+  endtask
+
+  // Build one stream from the port's reset, ending at a word that stays held. Word is_last follows DST_WIDTH as
+  // copied at the word's frame start, so the long cases with a marker or a missing one run at a width of 1.
+  task automatic build_pair_case(input int index);
+    pair_words = 0;
+    pair_groups = 0;
+    pair_events = 0;
+    pair_next_width = 0;
+    case (index)
+      0: begin
+        pair_name = "frame start inside a line with its line end early (inside and short)";
+        pair_width = 4;
+        pair_height = 2;
+        add_pair_word(1'b1, 1'b0);
+        add_pair_group(1);
+        add_pair_word(1'b1, 1'b1);
+      end
+      1: begin
+        pair_name = "frame start inside a line on the word that cuts it (inside and long)";
+        pair_width = 2;
+        pair_height = 2;
+        add_pair_word(1'b1, 1'b0);
+        add_pair_group(1);
+        add_pair_word(1'b1, 1'b0);
+        add_pair_word(1'b0, 1'b0);
+        add_pair_word(1'b0, 1'b1);
+      end
+      2: begin
+        pair_name = "frame start on line 1 with its line end early (marker and short)";
+        pair_width = 4;
+        pair_height = 2;
+        add_pair_word(1'b1, 1'b0);
+        add_pair_word(1'b0, 1'b0);
+        add_pair_word(1'b0, 1'b0);
+        add_pair_word(1'b0, 1'b1);
+        add_pair_group(1);
+        add_pair_word(1'b1, 1'b1);
+      end
+      3: begin
+        pair_name = "frame start on line 1 without its line end, one word wide (marker and long)";
+        pair_width = 1;
+        pair_height = 2;
+        add_pair_word(1'b1, 1'b1);
+        add_pair_group(1);
+        add_pair_word(1'b1, 1'b0);
+        add_pair_word(1'b0, 1'b0);
+        add_pair_word(1'b0, 1'b1);
+      end
+      4: begin
+        pair_name = "no frame start on line 0 with its line end early (missing and short)";
+        pair_width = 4;
+        pair_height = 1;
+        add_pair_word(1'b1, 1'b0);
+        add_pair_word(1'b0, 1'b0);
+        add_pair_word(1'b0, 1'b0);
+        add_pair_word(1'b0, 1'b1);
+        add_pair_group(1);
+        add_pair_word(1'b0, 1'b1);
+      end
+      5: begin
+        pair_name = "no frame start on line 0 without its line end, one word wide (missing and long)";
+        pair_width = 1;
+        pair_height = 1;
+        add_pair_word(1'b1, 1'b1);
+        add_pair_group(1);
+        add_pair_word(1'b0, 1'b0);
+        add_pair_word(1'b0, 1'b0);
+        add_pair_word(1'b0, 1'b1);
+      end
+      6: begin
+        pair_name = "inside and short, then marker and short on the next word";
+        pair_width = 4;
+        pair_height = 2;
+        add_pair_word(1'b1, 1'b0);
+        add_pair_word(1'b0, 1'b0);
+        add_pair_group(2);
+        add_pair_word(1'b1, 1'b1);
+        add_pair_word(1'b1, 1'b1);
+      end
+      7: begin
+        pair_name = "inside and short, then missing and short on the next word";
+        pair_width = 4;
+        pair_height = 1;
+        add_pair_word(1'b1, 1'b0);
+        add_pair_word(1'b0, 1'b0);
+        add_pair_group(2);
+        add_pair_word(1'b1, 1'b1);
+        add_pair_word(1'b0, 1'b1);
+      end
+      8: begin
+        pair_name = "inside and short, then marker and long on the next word at a width of 1";
+        pair_width = 4;
+        pair_height = 2;
+        pair_next_width = 1;
+        add_pair_word(1'b1, 1'b0);
+        add_pair_word(1'b0, 1'b0);
+        add_pair_group(1);
+        add_pair_word(1'b1, 1'b1);
+        add_pair_group(1);
+        add_pair_word(1'b1, 1'b0);
+        add_pair_word(1'b0, 1'b0);
+        add_pair_word(1'b0, 1'b1);
+      end
+      default: begin
+        pair_name = "frame starts inside a line on two consecutive words";
+        pair_width = 6;
+        pair_height = 2;
+        add_pair_word(1'b1, 1'b0);
+        add_pair_group(2);
+        add_pair_word(1'b1, 1'b0);
+        add_pair_word(1'b1, 1'b0);
+        add_pair_word(1'b0, 1'b0);
+        add_pair_word(1'b0, 1'b0);
+        add_pair_word(1'b0, 1'b1);
+      end
+    endcase
+    pair_tail = pair_words;
+    add_pair_word(1'b0, 1'b0);
+  endtask
+
+  // Play one stream from a partition reset. In the first pass each group must set COEF_ERR; in the second a clear
+  // right after a single word's event must leave the bit clear, and a second word's event must set it again.
+  task automatic play_pair_case(input int index, input bit clear_pass);
+    string what;
+    build_pair_case(index);
+    what = $sformatf("coefficient pair case %0d, %s", index, pair_name);
+    ahb_write(REG_DST_SIZE, 32'((pair_height << 16) | pair_width));
+    pclk_wait(SET_CROSSING_CYCLES);
+    pclk_align();
+    pulse_sw_reset();
+    pclk_wait(8);
+    open_port_watch(what);
+    coef_port_expected = pair_events;
+
+    // Hold the stream before and after each group, and twice at its last word so that it stays held
+    clear_holds();
+    for (int group = 0; group < pair_groups + zero; group++) begin
+      add_hold(1'b1, pair_first[group]);
+      add_hold(1'b1, pair_first[group] + pair_length[group]);
+    end
+    add_hold(1'b1, pair_tail);
+    add_hold(1'b1, pair_tail);
+    push_coef(0, pair_words);
+
+    for (int group = 0; group < pair_groups + zero; group++) begin
+      wait_held(1'b1, what);
+
+      // Set the next group's width before its frame start is taken
+      if (group == 1 && pair_next_width > 0) begin
+        ahb_write(REG_DST_SIZE, 32'((pair_height << 16) | pair_next_width));
+        pclk_wait(SET_CROSSING_CYCLES);
+      end
+
+      // Let the port finish a fill, so the held word is taken on its release
+      pclk_wait(pair_width + 4);
+      if (!clear_pass) begin
+        deliver_group(pair_length[group], $sformatf("%s, group %0d", what, group));
+        wait_held(1'b1, what);
+        release_hold(1'b1);
+      end else if (pair_length[group] == 1) begin
+        check_one_event(1'b1, $sformatf("%s, group %0d", what, group));
+      end else begin
+        check_two_events(pair_length[group], $sformatf("%s, group %0d", what, group));
+      end
+    end
+
+    // No later event, and the port's count
+    wait_held(1'b1, what);
+    wait_status_after(coef_take_time);
+    check_error_bits(2'b00, {what, ", after its last error word"});
+    close_port_watch();
+    flush_sources();
+  endtask
+
+  // Release a group of held coefficient words and check that they set COEF_ERR
+  task automatic deliver_group(input int length, input string what);
+    realtime taken;
+    int first;
+    first = coef_ptr;
+    release_hold(1'b1);
+    wait_taken(1'b1, first + length, what, taken);
+    wait_status_after(taken);
+    check_error_bits(2'b10, what);
+  endtask
+
+  task automatic coefficient_pairs();
+    logic [31:0] saved [0:7];
+    saved = reg_shadow;
+    check_error_bits(2'b00, "before the coefficient pair cases");
+    ahb_write(REG_CTRL, IN_EN | OUT_EN);
+    allow_resync = 1;
+    for (int index = 0; index < PAIR_CASES + zero; index++) begin
+      play_pair_case(index, 1'b0);
+      play_pair_case(index, 1'b1);
+    end
+    allow_resync = 0;
+    note($sformatf("coefficient words with two errors and consecutive error words: %0d cases checked", PAIR_CASES));
+    restore_registers(saved);
+  endtask
+
   task automatic test_errors();
     logic [31:0] status;
     int frames_before;
@@ -4273,11 +4605,14 @@
     end
 
     // Count every error event of both frames against the model
+    open_port_watch("errors case");
+    coef_port_expected = coef_errors;
     start_error_watch();
     play_case();
     wait_done(100000, "errors");
     pclk_wait(200);
     stop_error_watch("errors");
+    close_port_watch();
     if (frames_done != frame_count) begin
       fail($sformatf("errors: %0d of %0d frames matched", frames_done, frame_count));
     end
@@ -4325,6 +4660,8 @@
       add_hold(1'b1, int'(event_words[coef_event_list[i]][31:0]) + 1);
     end
     frames_before = frames_done;
+    open_port_watch("coef_double case");
+    coef_port_expected = coef_errors;
     play_case();
     for (int i = 0; i < coef_errors + zero; i++) begin
       check_error_bits(2'b00, $sformatf("coefficient words before event %0d of coef_double", i + 1));
@@ -4337,6 +4674,7 @@
     wait_done(20000, "coef_double");
     pclk_wait(50);
     check_error_bits(2'b00, "coefficient words after the last event of coef_double");
+    close_port_watch();
     note($sformatf("coef_double: %0d coefficient events, one for each word that the model lists", coef_errors));
     if (frames_done - frames_before != frame_count) begin
       fail($sformatf("coef_double: %0d of %0d frames matched", frames_done - frames_before, frame_count));
@@ -4344,6 +4682,7 @@
     report_frames("coef_double");
 
     coefficient_bursts();
+    coefficient_pairs();
   endtask
 
   task automatic test_bist();
@@ -4516,6 +4855,9 @@
     held_starts = 0;
     error_watch_on = 0;
     error_watch_busy = 0;
+    coef_port_watch = 0;
+    coef_port_expected = 0;
+    coef_port_what = "";
     source_seen = 0;
     coef_seen = 0;
     video_gap_percent = 0;
@@ -4637,8 +4979,10 @@
       "resets": watchdog_us = 5000;
       "resets_sweep": watchdog_us = 8000;
       "standby": watchdog_us = 2500;
-      "errors": watchdog_us = 600;
+      "errors": watchdog_us = 700;
       "bist": watchdog_us = 50;
+      "coef_pairs": watchdog_us = 200;
+      "id": watchdog_us = 50;
       default: begin
         watchdog_us = 100;
         fail($sformatf("unknown test %s", test_name));
@@ -4785,5 +5129,24 @@
       finish_run();
     end
   end
+
+  // Short runs of the coefficient pair cases and the ID reads alone, for the final netlists
+  initial begin
+    #1;
+    wait (test_ready);
+    if (test_name == "coef_pairs") begin
+      coefficient_pairs();
+      finish_run();
+    end
+  end
+
+  initial begin
+    #1;
+    wait (test_ready);
+    if (test_name == "id") begin
+      id_reads();
+      finish_run();
+    end
+  end
 
 endmodule
diff -ruN a/tb/lsc_xreset_tb.sv b/tb/lsc_xreset_tb.sv
--- a/tb/lsc_xreset_tb.sv	2026-12-26 16:18:56.734162433 +0000
+++ b/tb/lsc_xreset_tb.sv	2026-12-26 16:27:24.777664596 +0000
@@ -359,9 +359,9 @@
     // Registers, then a running stream of small frames
     ahb_transfer(1'b0, 16'h0000, 32'h0, id_value);
     $display("[%t] xreset: ID reads 0x%08h", $realtime, id_value);
-    if (id_value !== 32'h4C530002) begin
+    if (id_value !== 32'h4C530003) begin
       error_count++;
-      $display("[%t] xreset: FAIL: ID reads 0x%08h, expected 0x4C530002", $realtime, id_value);
+      $display("[%t] xreset: FAIL: ID reads 0x%08h, expected 0x4C530003", $realtime, id_value);
     end
     for (int polls = 0; polls < 50; polls++) begin
       ahb_transfer(1'b0, 16'h0008, 32'h0, status);
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst	2026-12-26 16:18:56.735002624 +0000
+++ b/tests/cases/README.rst	2026-12-26 16:27:03.846000242 +0000
@@ -44,14 +44,16 @@
 
 ``events.hex`` lists every ``src_err_event`` and ``coef_err_event`` that the
 model expects, source events first, each in stream order, one entry for each
-word that carries an error, and ``cause`` is then its first error. A video
-word raises one event however many errors it carries, and a coefficient word
-one for each error, one cycle apart.
+word that carries an error, and ``cause`` is then its first error. A word of
+either stream raises one event however many errors it carries, in the cycle
+after the input accepts it.
 ``word`` is the index of the stream word that raises the event in
 ``video.hex`` or ``coef.hex``, and ``frame`` and ``line`` place it in the
 source frame or the coefficient frame. The testbench counts the events by
 reading and clearing ``STATUS``, so the generator keeps the events of one
-stream at least 32 words apart.
+stream at least 32 words apart. Wrapped in ``tb/lsc_port_tb.sv``, it also
+counts the pulses of the partition's ``coef_err_event`` against index 10 of
+``counts.hex``.
 
 =====  ====================================================================
 Cause  Event
@@ -112,7 +114,7 @@
                                 x 11 to 128 x 12                                          junk words, short and long coefficient lines, a
                                                                                           missing and an extra coefficient frame start.
 ``coef_double``                 40 x 4 to 40 x 4    0x1000, 0x1000  2       0xF           Coefficient words with two errors each, which
-                                                                                          set ``COEF_ERR`` once a word. First frame index 2.
+                                                                                          raise one event a word. First frame index 2.
 ``start_wait``                  33 x 15 to 64 x 32  0x0800, 0x0800  4       0x3           Steps changed right after frame starts 1 and 2,
                                                     to 0x0A00                             while each waits in the input for a free line
                                                                                           buffer. Identity tables, first frame index 2.
@@ -141,8 +143,8 @@
   frame start and line 16 has one. All 24 lines are paired with the 24 output
   lines in order.
 
-The ``coef_double`` case has 3 coefficient words with errors and no source
-event. Line 1
+The ``coef_double`` case has 3 coefficient words with two errors each, so 3
+coefficient events, and no source event. Line 1
 ends after 20 words with ``coef_frame_start`` on its last word, line 2 runs 3
 words long with ``coef_frame_start`` on the word at which it is cut, and line 4
 (line 0 of frame 1) is one word with ``coef_line_end`` and no frame start.
