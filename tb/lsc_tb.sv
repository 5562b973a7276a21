// Prowler-LSC top-level testbench

`timescale 1ns/1ps

module lsc_tb;

  // Case memories
  localparam int WORDS_MAX = 1 << 17;
  localparam int REGS_MAX = 256;
  localparam int TABLE_ENTRIES = 6144;
  localparam int FRAMES_MAX = 64;
  localparam int QUEUE_SIZE = 256;
  localparam int SMALL_STRIDE = 4096;
  localparam int EVENTS_MAX = 64;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_SRC_SIZE = 16'h000C;
  localparam logic [15:0] REG_DST_SIZE = 16'h0010;
  localparam logic [15:0] REG_H_STEP = 16'h0014;
  localparam logic [15:0] REG_V_STEP = 16'h0018;
  localparam logic [15:0] REG_LINE_PERIOD = 16'h001C;
  localparam logic [31:0] ID_VALUE = 32'h4C530001;
  localparam logic [31:0] IN_EN = 32'h1;
  localparam logic [31:0] OUT_EN = 32'h2;
  localparam logic [31:0] SRC_ERR = 32'h1;
  localparam logic [31:0] COEF_ERR = 32'h2;
  localparam logic [31:0] SW_IDLE = 32'h4;
  localparam logic [31:0] PCLK_READY = 32'h8;

  // Table indices
  localparam int DG_R = 0;
  localparam int PWM_R = 3;

  // AHB responses
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_RESET = 2;
  localparam int RESP_TIMEOUT = 3;
  localparam int AHB_TIMEOUT = 4000;

  // Monitor line kinds
  localparam int LINE_NONE = 0;
  localparam int LINE_LIVE = 1;
  localparam int LINE_BLANK = 2;

  // Throughput limit of a 512 to 512 line
  localparam int LINE_CYCLES_MAX = 528;

  // A register set reaches the pixel side about 4 hclk and 3 pclk cycles (12 pclk) after its write, and the check
  // that a frame start waited for it allows twice that
  localparam int SET_CROSSING_CYCLES = 24;

  // Run options
  string test_name;
  string cases_dir;
  int unsigned seed;
  int h_taps;
  bit trace_lines;
  real pclk_period;
  real hclk_period;
  real hclk_offset;
  real watchdog_us;
  int table_wait_limit;

  // Loop bounds add this run-time zero, so the simulator compiles each loop body once instead of unrolling it
  int zero;

  // Progress and results
  int error_count;
  int mismatch_count;
  longint pcycle;
  longint hcycle;
  realtime last_pclk_edge;
  realtime last_hclk_edge;
  bit bench_started;
  bit test_ready;

  // Clocks and resets
  logic pclk;
  logic hclk;
  logic prst_n;
  logic ahb_hresetn;

  // Video input
  logic        vid_valid;
  logic        vid_ready;
  logic [29:0] vid_data;
  logic        vid_frame_start;
  logic        vid_line_end;

  // Coefficient input
  logic        coef_valid;
  logic        coef_ready;
  logic [63:0] coef_data;
  logic        coef_frame_start;
  logic        coef_line_end;

  // Serializer output
  logic        ser_valid;
  logic [47:0] ser_data;
  logic        ser_line_start;
  logic        ser_subframe_start;

  // AHB-Lite
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic        ahb_hwrite;
  logic [1:0]  ahb_htrans;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        hready_hold_low;

  // Power control
  logic pwr_iso_en;
  logic pwr_sw_rst_n;
  logic pwr_sw_idle;

  // Scan
  logic        scan_en;
  logic        scan_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // BIST port
  logic        bist_en;
  logic [3:0]  bist_sel;
  logic        bist_port_b;
  logic [9:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_mask;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [63:0] bist_dout;

  // Model the bus of a single slave
  assign ahb_hready = ahb_hreadyout & ~hready_hold_low;

  lsc_top dut (
    .pclk               (pclk),
    .hclk               (hclk),
    .prst_n             (prst_n),
    .ahb_hresetn        (ahb_hresetn),
    .vid_valid          (vid_valid),
    .vid_ready          (vid_ready),
    .vid_data           (vid_data),
    .vid_frame_start    (vid_frame_start),
    .vid_line_end       (vid_line_end),
    .coef_valid         (coef_valid),
    .coef_ready         (coef_ready),
    .coef_data          (coef_data),
    .coef_frame_start   (coef_frame_start),
    .coef_line_end      (coef_line_end),
    .ser_valid          (ser_valid),
    .ser_data           (ser_data),
    .ser_line_start     (ser_line_start),
    .ser_subframe_start (ser_subframe_start),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_htrans         (ahb_htrans),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .pwr_iso_en         (pwr_iso_en),
    .pwr_sw_rst_n       (pwr_sw_rst_n),
    .pwr_sw_idle        (pwr_sw_idle),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .bist_en            (bist_en),
    .bist_sel           (bist_sel),
    .bist_port_b        (bist_port_b),
    .bist_addr          (bist_addr),
    .bist_din           (bist_din),
    .bist_mask          (bist_mask),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_dout          (bist_dout)
  );

  // Reporting

  task automatic fail(input string message);
    error_count++;
    $display("[%t] FAIL: %s", $realtime, message);
    $error("%s", message);
  endtask

  task automatic note(input string message);
    $display("[%t] %s", $realtime, message);
  endtask

  function automatic string resp_name(input int response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_RESET: return "cut by ahb_hresetn";
      default: return "time-out";
    endcase
  endfunction

  // Step a xorshift generator, so runs repeat on every simulator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  logic [31:0] test_rng;

  function automatic logic [31:0] test_random();
    test_rng = next_random(test_rng);
    return test_rng;
  endfunction

  // Clock counters

  always @(posedge pclk) begin
    pcycle <= pcycle + 1;
    last_pclk_edge <= $realtime;
  end

  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
    last_hclk_edge <= $realtime;
  end

  // Move to 1 ns after a pclk edge
  task automatic pclk_align();
    realtime since;
    since = $realtime - last_pclk_edge;
    if (since < 0.1 || since > pclk_period - 0.1) begin
      @(posedge pclk);
      #1;
    end
  endtask

  // Move to 1 ns after an hclk edge, unless already clear of the edges
  task automatic hclk_align();
    realtime since;
    since = $realtime - last_hclk_edge;
    if (since < 0.1 || since > hclk_period - 0.1) begin
      @(posedge hclk);
      #1;
    end
  endtask

  task automatic pclk_wait(input int cycles);
    repeat (cycles) @(posedge pclk);
    #1;
  endtask

  // Cases

  logic [31:0] case_counts [0:15];
  logic [55:0] case_regs [0:REGS_MAX-1];
  logic [15:0] case_tables [0:TABLE_ENTRIES-1];
  logic [31:0] video_words [0:WORDS_MAX-1];
  logic [67:0] coef_words [0:WORDS_MAX-1];
  logic [51:0] expect_words [0:WORDS_MAX-1];
  logic [63:0] event_words [0:EVENTS_MAX-1];

  string case_name;
  int reg_count;
  int video_count;
  int coef_count;
  int expect_count;
  int frame_count;
  int dst_width;
  int dst_height;
  int first_index;
  int case_taps;
  int source_errors;
  int coef_errors;
  int source_event_list [0:EVENTS_MAX-1];
  int coef_event_list [0:EVENTS_MAX-1];

  int video_frame_offset [0:FRAMES_MAX];
  int video_frames;
  int coef_frame_offset [0:FRAMES_MAX];
  int coef_frames;
  int expect_frame_offset [0:FRAMES_MAX];
  int expect_frames;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  // Pick the four-tap folder where the case has one
  function automatic string case_folder(input string name);
    string folder;
    folder = {cases_dir, "/", name, "_t4"};
    if (h_taps == 4 && file_exists({folder, "/counts.hex"})) begin
      return folder;
    end
    return {cases_dir, "/", name};
  endfunction

  task automatic read_counts(input string folder, input string name);
    if (!file_exists({folder, "/counts.hex"})) begin
      fail($sformatf("case %s is missing (%s/counts.hex)", name, folder));
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({folder, "/counts.hex"}, case_counts);
  endtask

  // Read the model's error events and list each stream's in order
  task automatic load_events(input string folder, input string name);
    int source_found;
    int coef_found;
    if (source_errors + coef_errors > EVENTS_MAX) begin
      fail($sformatf("case %s has more error events than the bench holds", name));
      return;
    end
    if (source_errors + coef_errors > 0) begin
      $readmemh({folder, "/events.hex"}, event_words);
    end
    source_found = 0;
    coef_found = 0;
    for (int i = 0; i < source_errors + coef_errors; i++) begin
      if (event_words[i][63:56] >= 8'd1 && event_words[i][63:56] <= 8'd3) begin
        source_event_list[source_found] = i;
        source_found++;
      end else begin
        coef_event_list[coef_found] = i;
        coef_found++;
      end
    end
    if (source_found != source_errors || coef_found != coef_errors) begin
      fail($sformatf("case %s: events.hex holds %0d source and %0d coefficient events, counts.hex %0d and %0d", name,
                     source_found, coef_found, source_errors, coef_errors));
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = case_folder(name);
    case_name = name;
    read_counts(folder, name);
    reg_count = case_counts[0];
    video_count = case_counts[1];
    coef_count = case_counts[2];
    expect_count = case_counts[3];
    frame_count = case_counts[4];
    dst_width = case_counts[5];
    dst_height = case_counts[6];
    first_index = case_counts[7];
    case_taps = case_counts[8];
    source_errors = case_counts[9];
    coef_errors = case_counts[10];
    if (reg_count > REGS_MAX || video_count > WORDS_MAX || coef_count > WORDS_MAX || expect_count > WORDS_MAX) begin
      fail($sformatf("case %s is larger than the bench memories", name));
    end

    $readmemh({folder, "/regs.hex"}, case_regs);
    $readmemh({folder, "/tables.hex"}, case_tables);
    $readmemh({folder, "/video.hex"}, video_words);
    if (coef_count > 0) begin
      $readmemh({folder, "/coef.hex"}, coef_words);
    end
    $readmemh({folder, "/expect.hex"}, expect_words);
    load_events(folder, name);

    // Check the tap count that the expectation was made for
    if (case_taps != h_taps) begin
      if (h_taps == 4 && case_taps == 2) begin
        note($sformatf("case %s has no four-tap folder, its output does not depend on H_TAPS", name));
      end else begin
        fail($sformatf("case %s was computed for H_TAPS = %0d, the bench runs %0d", name, case_taps, h_taps));
      end
    end

    // Index the frames of every stream
    video_frames = 0;
    for (int i = 0; i < video_count; i++) begin
      if (video_words[i][31] && video_frames < FRAMES_MAX) begin
        video_frame_offset[video_frames] = i;
        video_frames++;
      end
    end
    video_frame_offset[video_frames] = video_count;
    coef_frames = 0;
    for (int i = 0; i < coef_count; i++) begin
      if (coef_words[i][65] && coef_frames < FRAMES_MAX) begin
        coef_frame_offset[coef_frames] = i;
        coef_frames++;
      end
    end
    coef_frame_offset[coef_frames] = coef_count;
    expect_frames = 0;
    for (int i = 0; i < expect_count; i++) begin
      if (expect_words[i][49] && expect_frames < FRAMES_MAX) begin
        expect_frame_offset[expect_frames] = i;
        expect_frames++;
      end
    end
    expect_frame_offset[expect_frames] = expect_count;
    if (expect_frames != frame_count) begin
      fail($sformatf("case %s: %0d frame markers in expect.hex for %0d frames", name, expect_frames, frame_count));
    end
    note($sformatf("case %s from %s: %0d video words, %0d coefficient words, %0d output pixels in %0d frames of %0d x %0d",
                   name, folder, video_count, coef_count, expect_count, frame_count, dst_width, dst_height));
  endtask

  // Load small_f0 whole and the expectations of small_f1 to small_f3 beside it
  task automatic load_small_cases();
    string name;
    string folder;
    load_case("small_f0");
    for (int index = 1; index < 4 + zero; index++) begin
      name = $sformatf("small_f%0d", index);
      folder = case_folder(name);
      read_counts(folder, name);
      if (case_counts[3] != expect_count || case_counts[7] != index || case_counts[1] != video_count) begin
        fail($sformatf("case %s does not match small_f0 with first frame index %0d", name, index));
      end
      $readmemh({folder, "/expect.hex"}, expect_words, index * SMALL_STRIDE);
    end
    case_counts[7] = 0;
  endtask

  // Register model

  logic [31:0] reg_shadow [0:7];

  function automatic int clamp_int(input int value, input int low, input int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // Return what a register reads after a write of data
  function automatic logic [31:0] reg_stored(input logic [15:0] address, input logic [31:0] data, input logic [31:0] old);
    logic [31:0] value;
    int width;
    int height;
    value = old;
    case (address)
      REG_CTRL: value = {28'b0, data[3:0]};
      REG_SRC_SIZE: begin
        width = clamp_int(int'(data[10:0]), 1, 1024);
        height = clamp_int(int'(data[26:16]), 1, 2047);
        value = (height << 16) | width;
      end
      REG_DST_SIZE: begin
        width = clamp_int(int'(data[9:0]), 1, 512);
        height = clamp_int(int'(data[25:16]), 1, 1023);
        value = (height << 16) | width;
      end
      REG_H_STEP, REG_V_STEP: value = clamp_int(int'(data[13:0]), 32'h0800, 32'h2000);
      REG_LINE_PERIOD: value = {20'b0, data[11:0]};
      default: value = old;
    endcase
    return value;
  endfunction

  task automatic reset_reg_shadow();
    reg_shadow[0] = ID_VALUE;
    reg_shadow[1] = 32'h0;
    reg_shadow[2] = 32'h0;
    reg_shadow[3] = 32'h01000100;
    reg_shadow[4] = 32'h01000100;
    reg_shadow[5] = 32'h1000;
    reg_shadow[6] = 32'h1000;
    reg_shadow[7] = 32'h0210;
  endtask

  function automatic bit is_config_reg(input logic [15:0] address);
    return address == REG_CTRL || (address >= REG_SRC_SIZE && address <= REG_LINE_PERIOD);
  endfunction

  // Table and macro shadows

  // Shadow of every macro by bist_sel, the tables at 6 to 11
  logic [63:0] macro_shadow [0:11][0:1023];
  bit macro_known [0:11][0:1023];

  function automatic int macro_width(input int select);
    if (select <= 2) begin
      return 32;
    end
    if (select <= 4) begin
      return 64;
    end
    if (select == 5) begin
      return 32;
    end
    if (select <= 11) begin
      return 16;
    end
    return 0;
  endfunction

  function automatic int macro_depth(input int select);
    if (select >= 3 && select <= 5) begin
      return 512;
    end
    return 1024;
  endfunction

  function automatic logic [63:0] width_mask(input int select);
    int width;
    width = macro_width(select);
    if (width == 64) begin
      return '1;
    end
    return (64'd1 << width) - 64'd1;
  endfunction

  function automatic logic [15:0] table_value(input int table_number, input int entry);
    return macro_shadow[6 + table_number][entry][15:0];
  endfunction

  task automatic set_table_value(input int table_number, input int entry, input logic [15:0] value);
    macro_shadow[6 + table_number][entry] = {48'b0, value};
    macro_known[6 + table_number][entry] = 1;
  endtask

  function automatic logic [15:0] table_address(input int table_number, input int entry);
    return 16'h4000 + 16'(table_number) * 16'h1000 + 16'(entry) * 16'd4;
  endfunction

  // AHB master

  int ahb_lock;
  int ahb_accepts;
  longint ahb_last_wait;
  bit regs_pending;

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = 16'h0;
    ahb_hwrite = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
  endtask

  // Bus operations queue for one server process, which checks them, so the simulator compiles each check once
  localparam int OP_RAW = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_CHECK = 3;
  localparam int OP_OLD_NEW = 4;

  int ahb_tickets;
  int ahb_served;
  bit ahb_hold;
  int ahb_queue_op [0:15];
  logic ahb_queue_write [0:15];
  logic [15:0] ahb_queue_address [0:15];
  logic [31:0] ahb_queue_wdata [0:15];
  logic [2:0] ahb_queue_size [0:15];
  logic [31:0] ahb_queue_other [0:15];
  string ahb_queue_what [0:15];
  logic [31:0] ahb_queue_rdata [0:15];
  int ahb_queue_response [0:15];
  logic ahb_request_write;
  logic [15:0] ahb_request_address;
  logic [31:0] ahb_request_wdata;
  logic [2:0] ahb_request_size;
  logic [31:0] ahb_response_data;
  int ahb_response;

  // Run one transfer without pipelining; the response is OKAY, ERROR, cut by reset or time-out
  task automatic serve_transfer();
    int waits;
    bit first_error;
    longint start_cycle;
    ahb_response_data = 32'h0;
    hclk_align();
    if (ahb_hresetn !== 1'b1) begin
      ahb_response = RESP_RESET;
      return;
    end

    // Address phase
    ahb_hsel = 1'b1;
    ahb_haddr = ahb_request_address;
    ahb_hwrite = ahb_request_write;
    ahb_htrans = 2'b10;
    ahb_hsize = ahb_request_size;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_response = RESP_OKAY;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hresetn !== 1'b1) begin
        ahb_response = RESP_RESET;
        break;
      end
      if (ahb_hready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > AHB_TIMEOUT) begin
        ahb_response = RESP_TIMEOUT;
        break;
      end
    end

    // Data phase
    if (ahb_response == RESP_OKAY) begin
      start_cycle = pcycle;
      ahb_accepts++;
      #1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = ahb_request_write ? ahb_request_wdata : test_random();
      first_error = 0;
      waits = 0;
      forever begin
        @(posedge hclk);
        if (ahb_hresetn !== 1'b1) begin
          ahb_response = RESP_RESET;
          break;
        end
        if (ahb_hreadyout === 1'b1) begin
          ahb_response_data = ahb_hrdata;
          if (ahb_hresp === 1'b1) begin
            ahb_response = RESP_ERROR;
            if (!first_error) begin
              fail($sformatf("AHB 0x%04h: ERROR response without its first cycle (hreadyout low)",
                             ahb_request_address));
            end
          end else if (first_error) begin
            fail($sformatf("AHB 0x%04h: first ERROR cycle followed by OKAY", ahb_request_address));
          end
          break;
        end
        if (ahb_hresp === 1'b1) begin
          first_error = 1;
        end else if (first_error) begin
          fail($sformatf("AHB 0x%04h: first ERROR cycle not followed by the second", ahb_request_address));
        end
        waits++;
        if (waits > AHB_TIMEOUT) begin
          ahb_response = RESP_TIMEOUT;
          break;
        end
      end
      ahb_last_wait = pcycle - start_cycle;
    end
    #1;
    ahb_idle();
    ahb_hwdata = test_random();

    // Registers answer at once, and an ERROR takes exactly two cycles outside the tables
    if (ahb_request_address < 16'h4000 || ahb_request_address >= 16'hA000 || ahb_response == RESP_ERROR &&
        (ahb_request_size != 3'd2 || ahb_request_address[1:0] != 2'b00)) begin
      if (ahb_response == RESP_OKAY && waits != 0) begin
        fail($sformatf("AHB 0x%04h: %0d wait states on a register access", ahb_request_address, waits));
      end
      if (ahb_response == RESP_ERROR && waits != 1) begin
        fail($sformatf("AHB 0x%04h: ERROR after %0d wait states", ahb_request_address, waits - 1));
      end
    end
    if (ahb_response == RESP_TIMEOUT) begin
      fail($sformatf("AHB 0x%04h: no response after %0d hclk cycles", ahb_request_address, AHB_TIMEOUT));
    end

    // Track what a write that ended OKAY changed
    if (ahb_response == RESP_OKAY && ahb_request_write && ahb_request_size == 3'd2 &&
        ahb_request_address[1:0] == 2'b00) begin
      if (is_config_reg(ahb_request_address)) begin
        reg_shadow[ahb_request_address[4:2]] = reg_stored(ahb_request_address, ahb_request_wdata,
                                                          reg_shadow[ahb_request_address[4:2]]);
      end else if (ahb_request_address >= 16'h4000 && ahb_request_address < 16'hA000) begin
        macro_shadow[6 + int'((ahb_request_address - 16'h4000) >> 12)][ahb_request_address[11:2]] =
          {48'b0, ahb_request_wdata[15:0]};
        macro_known[6 + int'((ahb_request_address - 16'h4000) >> 12)][ahb_request_address[11:2]] = 1;
      end
    end
  endtask

  // Serve the queued operations in order
  initial begin : ahb_server
    int slot;
    string what;
    logic [15:0] old_value;
    logic [15:0] new_value;
    #1;
    wait (bench_started);
    forever begin
      wait (ahb_tickets > ahb_served && !ahb_hold);
      ahb_lock = 1;
      slot = ahb_served % 16;
      what = ahb_queue_what[slot];
      ahb_request_write = ahb_queue_write[slot];
      ahb_request_address = ahb_queue_address[slot];
      ahb_request_wdata = ahb_queue_wdata[slot];
      ahb_request_size = ahb_queue_size[slot];
      serve_transfer();

      // Check the outcome
      case (ahb_queue_op[slot])
        OP_WRITE: begin
          if (ahb_response != RESP_OKAY) begin
            fail($sformatf("%s: write of 0x%08h to 0x%04h: %s", what, ahb_request_wdata, ahb_request_address,
                           resp_name(ahb_response)));
          end
        end
        OP_READ: begin
          if (ahb_response != RESP_OKAY) begin
            fail($sformatf("%s: read of 0x%04h: %s", what, ahb_request_address, resp_name(ahb_response)));
          end
        end
        OP_CHECK: begin
          if (ahb_response != RESP_OKAY || ahb_response_data !== ahb_queue_other[slot]) begin
            fail($sformatf("%s: 0x%04h reads 0x%08h (%s), expected 0x%08h", what, ahb_request_address,
                           ahb_response_data, resp_name(ahb_response), ahb_queue_other[slot]));
          end
        end
        OP_OLD_NEW: begin

          // Require the old or the new entry, or the new one alone, then write the old one back
          old_value = ahb_queue_other[slot][15:0];
          new_value = ahb_queue_other[slot][31:16];
          if (ahb_response != RESP_OKAY) begin
            fail($sformatf("%s: read of 0x%04h: %s", what, ahb_request_address, resp_name(ahb_response)));
          end else if (ahb_queue_wdata[slot][0] && ahb_response_data !== {16'h0, new_value}) begin
            fail($sformatf("%s: 0x%04h reads 0x%04h, expected the new 0x%04h", what, ahb_request_address,
                           ahb_response_data[15:0], new_value));
          end else if (ahb_response_data !== {16'h0, old_value} && ahb_response_data !== {16'h0, new_value}) begin
            fail($sformatf("%s: 0x%04h reads 0x%04h, neither old 0x%04h nor new 0x%04h", what,
                           ahb_request_address, ahb_response_data[15:0], old_value, new_value));
          end
          ahb_request_write = 1'b1;
          ahb_request_wdata = {16'h0, old_value};
          serve_transfer();
          if (ahb_response != RESP_OKAY) begin
            fail($sformatf("%s: restoring 0x%04h: %s", what, ahb_request_address, resp_name(ahb_response)));
          end
        end
        default: begin
        end
      endcase
      ahb_queue_response[slot] = ahb_response;
      ahb_queue_rdata[slot] = ahb_response_data;
      ahb_lock = 0;
      ahb_served++;
    end
  end

  // Queue one operation and wait for it
  task automatic ahb_call(input int op, input logic write, input logic [15:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, input logic [31:0] other, input string what,
                          output logic [31:0] rdata, output int response);
    int ticket;
    ticket = ahb_tickets;
    ahb_queue_op[ticket % 16] = op;
    ahb_queue_write[ticket % 16] = write;
    ahb_queue_address[ticket % 16] = address;
    ahb_queue_wdata[ticket % 16] = wdata;
    ahb_queue_size[ticket % 16] = size;
    ahb_queue_other[ticket % 16] = other;
    ahb_queue_what[ticket % 16] = what;
    ahb_tickets++;
    while (ahb_served <= ticket) begin
      @(ahb_served);
    end
    rdata = ahb_queue_rdata[ticket % 16];
    response = ahb_queue_response[ticket % 16];
  endtask

  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output int response);
    ahb_call(OP_RAW, write, address, wdata, size, 32'h0, "", rdata, response);
  endtask

  // Take the bus from the server for a transfer of an unusual form
  task automatic ahb_take_bus();
    ahb_hold = 1;
    wait (ahb_served == ahb_tickets && ahb_lock == 0);
    hclk_align();
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int response;
    ahb_call(OP_WRITE, 1'b1, address, data, 3'd2, 32'h0, "bus", unused, response);
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    int response;
    ahb_call(OP_READ, 1'b0, address, 32'h0, 3'd2, 32'h0, "bus", data, response);
  endtask

  task automatic ahb_check(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    int response;
    ahb_call(OP_CHECK, 1'b0, address, 32'h0, 3'd2, expected, what, data, response);
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(REG_STATUS, status);
    if ((status & 32'hFFFFFFF0) != 0) begin
      fail($sformatf("STATUS reserved bits read 0x%08h", status));
    end
  endtask

  // Poll STATUS until PCLK_READY shows the state asked for
  task automatic wait_pclk_ready(input bit level);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      ahb_read(REG_STATUS, status);
      if (status[3] == level) begin
        break;
      end
      polls++;
      if (polls > 200) begin
        fail($sformatf("STATUS.PCLK_READY did not become %0d", level));
        break;
      end
    end
  endtask

  // Write the registers of the loaded case that come before video
  task automatic setup_registers();
    for (int r = 0; r < reg_count; r++) begin
      if (case_regs[r][55:48] == 8'hFF) begin
        ahb_write(case_regs[r][47:32], case_regs[r][31:0]);
      end
    end
    for (int r = 0; r < reg_count; r++) begin
      if (case_regs[r][55:48] == 8'hFF && is_config_reg(case_regs[r][47:32])) begin
        ahb_check(case_regs[r][47:32], reg_shadow[case_regs[r][36:34]], "register set-up");
      end
    end

    // Let the last set cross before any word is offered
    repeat (20 + zero) @(posedge hclk);
    #1;
  endtask

  // Write the configuration again after ahb_hresetn, CTRL last so no frame takes a partial set
  task automatic restore_registers(input logic [31:0] saved [0:7]);
    ahb_write(REG_SRC_SIZE, saved[3]);
    ahb_write(REG_DST_SIZE, saved[4]);
    ahb_write(REG_H_STEP, saved[5]);
    ahb_write(REG_V_STEP, saved[6]);
    ahb_write(REG_LINE_PERIOD, saved[7]);
    ahb_write(REG_CTRL, saved[1]);
  endtask

  // BIST port

  logic [63:0] bist_ring_data [0:15];
  longint bist_ring_edge [0:15];
  bit bist_ring_known [0:15];
  logic [63:0] bist_expect;
  bit bist_expect_known;
  bit bist_check_on;
  int bist_reads_checked;

  task automatic bist_drive(input logic enable, input int select, input logic port_b, input int address,
                            input logic [63:0] din, input logic [63:0] mask,
                            input logic men, input logic wen, input logic ren);
    longint edge_number;
    int slot;
    int row;
    logic [63:0] merged;
    bist_en = enable;
    bist_sel = 4'(select);
    bist_port_b = port_b;
    bist_addr = 10'(address);
    bist_din = din;
    bist_mask = mask;
    bist_men = men;
    bist_wen = wen;
    bist_ren = ren;
    edge_number = pcycle + 1;
    row = (macro_depth(select) == 512) ? (address & 511) : (address & 1023);

    // Record the read for the latency check
    if (enable && men && ren) begin
      slot = int'(edge_number % 16);
      bist_ring_edge[slot] = edge_number;
      if (select >= 12) begin
        bist_ring_data[slot] = 64'h0;
        bist_ring_known[slot] = 1;
      end else begin
        bist_ring_data[slot] = macro_shadow[select][row] & width_mask(select);
        bist_ring_known[slot] = macro_known[select][row];
      end
    end

    // Apply the write to the shadow, bit by bit
    if (enable && men && wen && select < 12) begin
      merged = (macro_shadow[select][row] & ~mask) | (din & mask);
      macro_shadow[select][row] = merged & width_mask(select);
      macro_known[select][row] = macro_known[select][row] || ((mask & width_mask(select)) == width_mask(select));
    end
  endtask

  task automatic bist_cycle(input logic enable, input int select, input logic port_b, input int address,
                            input logic [63:0] din, input logic [63:0] mask,
                            input logic men, input logic wen, input logic ren);
    bist_drive(enable, select, port_b, address, din, mask, men, wen, ren);
    @(posedge pclk);
    #1;
  endtask

  task automatic bist_off(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      bist_cycle(1'b0, 0, 1'b0, 0, 64'h0, 64'h0, 1'b0, 1'b0, 1'b0);
    end
  endtask

  // Check every read five cycles after the port samples it
  always @(posedge pclk) begin
    longint edge_number;
    int slot;
    edge_number = pcycle + 1;
    if (bist_check_on) begin
      slot = int'((edge_number - 6) % 16);
      if (edge_number >= 6 && bist_ring_edge[slot] == edge_number - 6) begin
        bist_expect = bist_ring_data[slot];
        bist_expect_known = bist_ring_known[slot];
        if (bist_ring_known[slot]) begin
          bist_reads_checked++;
        end
      end
      if (bist_expect_known && bist_dout !== bist_expect) begin
        fail($sformatf("bist_dout 0x%016h, expected 0x%016h", bist_dout, bist_expect));
        bist_expect_known = 0;
      end
    end
  end

  // Load all six tables through the BIST port, one entry per cycle
  task automatic load_tables_bist();
    pclk_align();
    for (int table_number = 0; table_number < 6 + zero; table_number++) begin
      for (int entry = 0; entry < 1024; entry++) begin
        bist_cycle(1'b1, 6 + table_number, 1'b0, entry, {48'b0, case_tables[table_number * 1024 + entry]},
                   64'hFFFF, 1'b1, 1'b1, 1'b0);
      end
    end
    bist_off(4);
    note("tables loaded through the BIST port");
  endtask

  // Tell whether the tables already hold the loaded case's entries
  function automatic bit tables_hold_case();
    for (int table_number = 0; table_number < 6; table_number++) begin
      for (int entry = 0; entry < 1024; entry++) begin
        if (!macro_known[6 + table_number][entry] ||
            table_value(table_number, entry) !== case_tables[table_number * 1024 + entry]) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // Compare all six tables with the shadow through the BIST port
  task automatic check_tables_bist(input string what);
    int errors_before;
    errors_before = error_count;
    bist_check_on = 1;
    pclk_align();
    for (int table_number = 0; table_number < 6 + zero; table_number++) begin
      for (int entry = 0; entry < 1024; entry++) begin
        bist_cycle(1'b1, 6 + table_number, 1'b0, entry, 64'h0, 64'h0, 1'b1, 1'b0, 1'b1);
      end
    end
    bist_off(8);
    bist_check_on = 0;
    bist_expect_known = 0;
    if (error_count == errors_before) begin
      note($sformatf("%s: all 6144 table entries read back correctly through BIST", what));
    end
  endtask

  // Video and coefficient sources

  int vseg_start [0:QUEUE_SIZE-1];
  int vseg_end [0:QUEUE_SIZE-1];
  int vseg_frame [0:QUEUE_SIZE-1];
  int vseg_head;
  int vseg_tail;
  int video_ptr;
  bit video_active;
  bit video_offered;
  int video_taken;
  int video_starts_taken;
  longint start_edge;
  longint start_ready_edge;
  int video_gap_percent;
  int video_burst_permille;
  int video_gap_left;
  logic [31:0] video_rng;

  int cseg_start [0:QUEUE_SIZE-1];
  int cseg_end [0:QUEUE_SIZE-1];
  int cseg_head;
  int cseg_tail;
  int coef_ptr;
  bit coef_active;
  bit coef_offered;
  int coef_taken;
  int coef_gap_percent;
  int coef_burst_permille;
  int coef_gap_left;
  bit coef_pause;
  logic [31:0] coef_rng;

  task automatic push_video(input int first, input int last, input int frame);
    vseg_start[vseg_tail % QUEUE_SIZE] = first;
    vseg_end[vseg_tail % QUEUE_SIZE] = last;
    vseg_frame[vseg_tail % QUEUE_SIZE] = frame;
    vseg_tail++;
  endtask

  task automatic push_coef(input int first, input int last);
    if (last > first) begin
      cseg_start[cseg_tail % QUEUE_SIZE] = first;
      cseg_end[cseg_tail % QUEUE_SIZE] = last;
      cseg_tail++;
    end
  endtask

  // Drop every queued word at once, as at prst_n
  task automatic flush_sources();
    vseg_head = vseg_tail;
    video_active = 0;
    video_offered = 0;
    vid_valid = 1'b0;
    cseg_head = cseg_tail;
    coef_active = 0;
    coef_offered = 0;
    coef_valid = 1'b0;
  endtask

  function automatic bit sources_done();
    return vseg_head == vseg_tail && !video_active && cseg_head == cseg_tail && !coef_active;
  endfunction

  initial begin : video_source
    #1;
    wait (bench_started);
    forever begin
      @(posedge pclk);
      if (video_offered && vid_valid === 1'b1 && vid_ready === 1'b1) begin
        video_taken++;
        if (vid_frame_start === 1'b1) begin
          start_edge = pcycle + 1;
          start_ready_edge = 0;
          video_starts_taken++;
        end
        video_ptr++;
        video_offered = 0;
      end
      #1;

      // Advance to the next word or segment
      if (!video_offered) begin
        forever begin
          if (!video_active) begin
            if (vseg_head == vseg_tail) begin
              break;
            end
            video_ptr = vseg_start[vseg_head % QUEUE_SIZE];
            video_active = 1;
          end
          if (video_ptr < vseg_end[vseg_head % QUEUE_SIZE]) begin
            break;
          end
          vseg_head++;
          video_active = 0;
        end

        // Insert a gap by chance
        if (video_active) begin
          video_rng = next_random(video_rng);
          if (video_gap_left > 0) begin
            video_gap_left--;
          end else if (video_burst_permille > 0 && (video_rng % 1000) < video_burst_permille) begin
            video_gap_left = 20 + int'((video_rng >> 10) % 200);
          end else if (video_gap_percent > 0 && ((video_rng >> 20) % 100) < video_gap_percent) begin
            video_gap_left = 0;
          end else begin
            video_offered = 1;
          end
        end
      end

      // Drive the word, or junk with vid_valid low
      if (video_offered) begin
        vid_valid = 1'b1;
        vid_frame_start = video_words[video_ptr][31];
        vid_line_end = video_words[video_ptr][30];
        vid_data = video_words[video_ptr][29:0];
      end else begin
        video_rng = next_random(video_rng);
        vid_valid = 1'b0;
        vid_frame_start = video_rng[31];
        vid_line_end = video_rng[30];
        vid_data = video_rng[29:0];
      end
    end
  end

  // Find the first edge after a frame start is taken at which vid_ready is high again
  always @(posedge pclk) begin
    if (start_edge > 0 && start_ready_edge == 0 && pcycle + 1 > start_edge && vid_ready === 1'b1) begin
      start_ready_edge = pcycle + 1;
    end
  end

  initial begin : coef_source
    #1;
    wait (bench_started);
    forever begin
      @(posedge pclk);
      if (coef_offered && coef_valid === 1'b1 && coef_ready === 1'b1) begin
        coef_taken++;
        coef_ptr++;
        coef_offered = 0;
      end
      #1;

      // Advance to the next word or segment
      if (!coef_offered) begin
        forever begin
          if (!coef_active) begin
            if (cseg_head == cseg_tail) begin
              break;
            end
            coef_ptr = cseg_start[cseg_head % QUEUE_SIZE];
            coef_active = 1;
          end
          if (coef_ptr < cseg_end[cseg_head % QUEUE_SIZE]) begin
            break;
          end
          cseg_head++;
          coef_active = 0;
        end

        // Insert a gap by chance, or hold the port while paused
        if (coef_active && !coef_pause) begin
          coef_rng = next_random(coef_rng);
          if (coef_gap_left > 0) begin
            coef_gap_left--;
          end else if (coef_burst_permille > 0 && (coef_rng % 1000) < coef_burst_permille) begin
            coef_gap_left = 20 + int'((coef_rng >> 10) % 200);
          end else if (coef_gap_percent > 0 && ((coef_rng >> 20) % 100) < coef_gap_percent) begin
            coef_gap_left = 0;
          end else begin
            coef_offered = 1;
          end
        end
      end

      // Drive the word, or junk with coef_valid low
      if (coef_offered) begin
        coef_valid = 1'b1;
        coef_frame_start = coef_words[coef_ptr][65];
        coef_line_end = coef_words[coef_ptr][64];
        coef_data = coef_words[coef_ptr][63:0];
      end else begin
        coef_rng = next_random(coef_rng);
        coef_valid = 1'b0;
        coef_frame_start = coef_rng[31];
        coef_line_end = coef_rng[30];
        coef_data = {coef_rng, next_random(coef_rng)};
      end
    end
  end

  // Output monitor

  bit monitor_on;
  int efr_start [0:QUEUE_SIZE-1];
  int efr_end [0:QUEUE_SIZE-1];
  int efr_index [0:QUEUE_SIZE-1];
  int efr_head;
  int efr_tail;
  bit frame_active;
  int expect_ptr;
  int line_kind;
  int line_pixels;
  bit line_ambiguous;
  bit allow_drop;
  bit allow_resync;
  int pred_index;
  bit blank_mode;
  int blank_count;
  longint last_line_start;
  bit last_line_valid;
  int last_line_kind;
  longint last_live_start;
  bit last_live_valid;
  int line_cycles_max;
  bit measure_lines;
  int live_frames;
  int frames_done;
  int dropped_frames;
  int blank_lines;
  longint live_pixels;
  longint live_line_starts;
  bit blank_check;
  int blank_width;
  int blank_height;
  int blank_period;
  int blank_period_alt;
  bit blank_first_exact;
  int mismatch_prints;
  longint last_live_pixel;

  task automatic push_expect(input int first, input int last, input int index);
    efr_start[efr_tail % QUEUE_SIZE] = first;
    efr_end[efr_tail % QUEUE_SIZE] = last;
    efr_index[efr_tail % QUEUE_SIZE] = index;
    efr_tail++;
  endtask

  // Forget every expected frame, as at prst_n
  task automatic monitor_reset();
    efr_head = efr_tail;
    frame_active = 0;
    line_kind = LINE_NONE;
    line_pixels = 0;
    line_ambiguous = 0;
    blank_mode = 0;
    blank_count = 0;
    last_line_valid = 0;
    last_live_valid = 0;
  endtask

  function automatic bit monitor_done();
    return efr_head == efr_tail && !frame_active;
  endfunction

  function automatic longint pixels_pending();
    longint total;
    total = 0;
    for (int f = efr_head; f < efr_tail; f++) begin
      total += efr_end[f % QUEUE_SIZE] - efr_start[f % QUEUE_SIZE];
    end
    if (frame_active) begin
      total -= expect_ptr - efr_start[efr_head % QUEUE_SIZE];
    end
    return total;
  endfunction

  function automatic int current_output_line();
    if (!frame_active) begin
      return -1;
    end
    return (expect_ptr - efr_start[efr_head % QUEUE_SIZE]) / dst_width;
  endfunction

  function automatic bit pixel_matches(input int index, input logic [47:0] data, input logic line_start,
                                       input logic subframe_start);
    return expect_words[index][47:0] === data && expect_words[index][48] === line_start &&
           expect_words[index][49] === subframe_start;
  endfunction

  task automatic report_mismatch(input int index, input logic [47:0] data, input logic line_start,
                                 input logic subframe_start, input string what);
    int offset;
    mismatch_count++;
    error_count++;
    if (mismatch_prints < 12) begin
      mismatch_prints++;
      offset = frame_active ? index - efr_start[efr_head % QUEUE_SIZE] : 0;
      $display("[%t] FAIL: %s: frame %0d (index %0d) line %0d pixel %0d: got %012h ls %0d ss %0d, expected %012h ls %0d ss %0d",
               $realtime, what, efr_head, efr_index[efr_head % QUEUE_SIZE], offset / dst_width, offset % dst_width,
               data, line_start, subframe_start,
               expect_words[index][47:0], expect_words[index][48], expect_words[index][49]);
      $error("output mismatch");
    end
  endtask

  // End a blank line, which is DST_WIDTH pixels unless a live frame cuts it
  task automatic finish_blank_line(input bit cut_by_frame);
    if (blank_check && !cut_by_frame && line_pixels != blank_width) begin
      fail($sformatf("blank line of %0d pixels, expected %0d", line_pixels, blank_width));
    end
    if (line_pixels > 512) begin
      fail($sformatf("blank line of %0d pixels", line_pixels));
    end
  endtask

  task automatic start_blank_line(input logic subframe_start, input longint interval);
    line_kind = LINE_BLANK;
    line_pixels = 1;
    blank_lines++;
    if (!blank_mode) begin
      blank_mode = 1;
      blank_count = 0;
    end else begin
      blank_count++;
    end
    if (blank_check) begin
      if (subframe_start !== ((blank_count % blank_height) == 0)) begin
        fail($sformatf("blank line %0d: ser_subframe_start %0d", blank_count, subframe_start));
      end
      if (last_line_valid && last_line_kind == LINE_BLANK && interval != blank_period && interval != blank_period_alt) begin
        fail($sformatf("blank line %0d starts %0d cycles after the last, expected %0d", blank_count, interval,
                       blank_period));
      end
      if (last_line_valid && last_line_kind == LINE_LIVE) begin
        note($sformatf("first blank line starts %0d cycles after the last live line", interval));
        if (interval < blank_period || (blank_first_exact && interval != blank_period)) begin
          fail($sformatf("first blank line starts %0d cycles after the last live line, expected %0d", interval,
                         blank_period));
        end
      end
    end
    last_live_valid = 0;
  endtask

  task automatic start_live_frame(input int queue_slot);
    frame_active = 1;
    expect_ptr = efr_start[queue_slot % QUEUE_SIZE] + 1;
    live_frames++;
  endtask

  // Take a pixel with ser_line_start
  task automatic monitor_line_start(input logic [47:0] data, input logic subframe_start, input longint interval);
    bit matched;
    int tries;
    matched = 0;
    line_ambiguous = 0;

    // Close the line before
    if (line_kind == LINE_BLANK) begin
      finish_blank_line(0);
    end else if (line_kind == LINE_LIVE && !allow_resync) begin
      fail($sformatf("live line ended after %0d pixels", line_pixels));
    end
    line_kind = LINE_NONE;

    // Expect the next line of the frame in progress
    if (frame_active) begin
      if (pixel_matches(expect_ptr, data, 1'b1, subframe_start)) begin
        matched = 1;
        expect_ptr++;
      end else if (allow_resync || allow_drop) begin
        frame_active = 0;
        efr_head++;
        dropped_frames++;
      end else begin
        report_mismatch(expect_ptr, data, 1'b1, subframe_start, "line start");
        matched = 1;
        expect_ptr++;
      end
    end

    // Expect a frame start, or skip frames that a reset dropped
    if (!matched && !frame_active) begin
      tries = (allow_resync || allow_drop) ? 4 : 1;
      for (int k = 0; k < tries && efr_head + k < efr_tail; k++) begin
        if (pixel_matches(efr_start[(efr_head + k) % QUEUE_SIZE], data, 1'b1, subframe_start)) begin
          efr_head += k;
          dropped_frames += k;
          start_live_frame(efr_head);
          matched = 1;
          line_ambiguous = (data == 48'h0);
          break;
        end
      end
    end

    if (matched) begin
      line_kind = LINE_LIVE;
      line_pixels = 1;
      live_pixels++;
      last_live_pixel = pcycle + 1;
      live_line_starts++;
      blank_mode = 0;
      if (measure_lines && last_live_valid && pcycle + 1 - last_live_start > line_cycles_max) begin
        line_cycles_max = int'(pcycle + 1 - last_live_start);
      end
      last_live_start = pcycle + 1;
      last_live_valid = 1;
      last_line_kind = LINE_LIVE;
      if (frame_active && expect_ptr == efr_end[efr_head % QUEUE_SIZE]) begin
        frame_active = 0;
        efr_head++;
        frames_done++;
        line_kind = LINE_NONE;
      end else if (frame_active && expect_words[expect_ptr][48]) begin
        line_kind = LINE_NONE;
      end
    end else if (data == 48'h0) begin
      start_blank_line(subframe_start, interval);
      last_line_kind = LINE_BLANK;
    end else if (efr_head < efr_tail) begin
      report_mismatch(efr_start[efr_head % QUEUE_SIZE], data, 1'b1, subframe_start, "frame start");
      start_live_frame(efr_head);
      line_kind = LINE_LIVE;
      line_pixels = 1;
      last_line_kind = LINE_LIVE;
    end else begin
      fail($sformatf("live line %012h with no frame expected", data));
      line_kind = LINE_NONE;
    end
    last_line_start = pcycle + 1;
    last_line_valid = 1;
  endtask

  // Take a pixel without ser_line_start
  task automatic monitor_pixel(input logic [47:0] data, input logic subframe_start);
    if (subframe_start) begin
      fail("ser_subframe_start without ser_line_start");
    end
    if (line_kind == LINE_LIVE) begin
      if (!frame_active || expect_words[expect_ptr][48]) begin
        fail($sformatf("live line longer than %0d pixels", line_pixels));
        line_kind = LINE_NONE;
      end else if (pixel_matches(expect_ptr, data, 1'b0, 1'b0)) begin
        expect_ptr++;
        line_pixels++;
        live_pixels++;
        last_live_pixel = pcycle + 1;
      end else if (line_ambiguous && data == 48'h0) begin
        // Take the line for blank after all: its first pixel only looked like the frame start
        frame_active = 0;
        live_frames--;
        live_line_starts--;
        line_ambiguous = 0;
        line_kind = LINE_BLANK;
        line_pixels++;
        blank_lines++;
        blank_mode = 1;
        blank_count = 0;
        last_line_kind = LINE_BLANK;
      end else begin
        report_mismatch(expect_ptr, data, 1'b0, 1'b0, "pixel");
        expect_ptr++;
        line_pixels++;
      end

      // End the line or the frame
      if (line_kind == LINE_LIVE) begin
        if (expect_ptr == efr_end[efr_head % QUEUE_SIZE]) begin
          frame_active = 0;
          efr_head++;
          frames_done++;
          line_kind = LINE_NONE;
        end else if (expect_words[expect_ptr][48]) begin
          line_kind = LINE_NONE;
        end
      end
    end else if (line_kind == LINE_BLANK) begin
      if (data != 48'h0) begin
        fail($sformatf("blank line pixel %0d is %012h", line_pixels, data));
      end
      line_pixels++;
    end else begin
      fail($sformatf("pixel %012h outside a line", data));
    end
  endtask

  // Count the pclk edges from each rise of prst_n to the first line start after it
  longint prst_rise_edge;
  bit prst_line_due;
  int prst_blank_checks;

  always @(posedge prst_n) begin
    prst_rise_edge = pcycle;
    prst_line_due = 1;
  end

  // The synchronizer releases the reset on the second edge after prst_n rises, and the first blank line starts
  // LINE_PERIOD cycles later. Lines that a live frame may start, or that a changed LINE_PERIOD may move, are not timed.
  task automatic check_first_line(input logic [47:0] data);
    longint edges;
    prst_line_due = 0;
    if (data == 48'h0 && monitor_done() && reg_shadow[7] == 32'h210) begin
      edges = pcycle - prst_rise_edge;
      prst_blank_checks++;
      if (edges != 2 + 528) begin
        fail($sformatf("first blank line after prst_n starts on pclk edge %0d after the rise, expected 2 + 528",
                       edges));
      end
    end
  endtask

  always @(posedge pclk) begin
    longint interval;
    if (monitor_on) begin
      interval = pcycle + 1 - last_line_start;
      if (ser_valid === 1'b1) begin
        if (ser_line_start === 1'b1) begin
          if (trace_lines) begin
            note($sformatf("line start %012h ss %0d after %0d cycles", ser_data, ser_subframe_start, interval));
          end
          if (prst_line_due) begin
            check_first_line(ser_data);
          end
          monitor_line_start(ser_data, ser_subframe_start, interval);
        end else begin
          monitor_pixel(ser_data, ser_subframe_start);
        end
      end else begin
        if (ser_line_start === 1'b1 || ser_subframe_start === 1'b1) begin
          fail("line marker without ser_valid");
        end

        // A blank line is sent in consecutive cycles
        if (line_kind == LINE_BLANK) begin
          finish_blank_line(0);
          line_kind = LINE_NONE;
        end
      end
    end
  end

  // Port checks in reset, isolation and idle

  int sw_reset_edges;
  int iso_edges;
  int quiet_edges;
  logic [2:0] ready_history;
  bit idle_fault_seen;
  bit reset_set_watch;
  bit reset_set_fault;
  bit check_idle_ready;
  longint idle_rise_pending;
  bit idle_rise_seen;

  always @(posedge pclk) begin
    if (monitor_on) begin
      if (prst_n === 1'b0 || pwr_sw_rst_n === 1'b0) begin
        sw_reset_edges++;
      end else begin
        sw_reset_edges = 0;
      end
      if (pwr_iso_en === 1'b1) begin
        iso_edges++;
      end else begin
        iso_edges = 0;
      end

      // Allow the reset and the clamp enable their synchronizing edges
      if ((sw_reset_edges > 3 || iso_edges > 2) && (vid_ready !== 1'b0 || coef_ready !== 1'b0)) begin
        fail($sformatf("vid_ready %0d, coef_ready %0d while the partition is in reset or isolated", vid_ready,
                       coef_ready));
      end
      // The isolation passes two synchronizing edges and pwr_sw_idle is registered, so it is high from the fourth edge
      if (iso_edges > 3 && pwr_sw_idle !== 1'b1) begin
        fail("pwr_sw_idle low while isolated");
      end

      // No input takes words while the pixel side holds the reset set
      if (reset_set_watch && (vid_ready !== 1'b0 || coef_ready !== 1'b0)) begin
        if (!reset_set_fault) begin
          fail($sformatf("vid_ready %0d, coef_ready %0d with IN_EN low since prst_n", vid_ready, coef_ready));
        end
        reset_set_fault = 1;
      end

      // Out of reset and isolation, a high ready output makes pwr_sw_idle low two edges later
      ready_history = {ready_history[1:0], vid_ready === 1'b1 || coef_ready === 1'b1};
      if (prst_n === 1'b1 && pwr_sw_rst_n === 1'b1 && pwr_iso_en === 1'b0) begin
        quiet_edges++;
      end else begin
        quiet_edges = 0;
      end
      if (quiet_edges > 4 && ready_history[2] && pwr_sw_idle !== 1'b0) begin
        if (!idle_fault_seen) begin
          fail($sformatf("pwr_sw_idle %0d two edges after a ready output was high", pwr_sw_idle));
        end
        idle_fault_seen = 1;
      end else begin
        idle_fault_seen = 0;
      end

      // Idle may rise only with both ready outputs low and the pipeline empty
      if (check_idle_ready && pwr_sw_idle === 1'b1) begin
        if (vid_ready !== 1'b0 || coef_ready !== 1'b0) begin
          fail($sformatf("pwr_sw_idle high with vid_ready %0d, coef_ready %0d", vid_ready, coef_ready));
        end
        if (!idle_rise_seen) begin
          idle_rise_seen = 1;
          idle_rise_pending = pixels_pending();
        end
      end
    end
  end

  // Once idle with the input disabled and nothing offered, the partition stays idle
  bit idle_watch;
  bit idle_watch_high;
  longint idle_watch_rise;

  always @(posedge pclk) begin
    if (idle_watch) begin
      if (pwr_sw_idle === 1'b1 && !idle_watch_high) begin
        idle_watch_high = 1;
        idle_watch_rise = pcycle + 1;
      end else if (pwr_sw_idle !== 1'b1 && idle_watch_high) begin
        fail($sformatf("pwr_sw_idle fell %0d cycles after it rose, with the input disabled and nothing offered",
                       pcycle + 1 - idle_watch_rise));
        idle_watch_high = 0;
      end
    end
  end

  // Resets

  // Hold prst_n for 8 pclk and 4 hclk edges, then release it 1 ns after the edge
  task automatic wait_prst_length();
    longint pclk_start;
    longint hclk_start;
    pclk_start = pcycle;
    hclk_start = hcycle;
    forever begin
      @(posedge pclk or posedge hclk);
      #1;
      if (pcycle - pclk_start >= 8 && hcycle - hclk_start >= 4) begin
        break;
      end
    end
  endtask

  task automatic assert_prst(input bit flush);
    prst_n = 1'b0;
    if (flush) begin
      flush_sources();
    end
    monitor_reset();
    pred_index = 0;
  endtask

  task automatic pulse_prst(input bit flush);
    assert_prst(flush);
    wait_prst_length();
    prst_n = 1'b1;
  endtask

  task automatic assert_hresetn();
    ahb_hresetn = 1'b0;
    reset_reg_shadow();
  endtask

  // Check the slave's outputs during ahb_hresetn and release on the fourth edge
  task automatic hold_hresetn();
    for (int edge_count = 1; edge_count <= 4 + zero; edge_count++) begin
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("hreadyout %0d, hresp %0d during ahb_hresetn", ahb_hreadyout, ahb_hresp));
      end
    end
    #1;
    ahb_hresetn = 1'b1;
  endtask

  task automatic pulse_sw_reset();
    pwr_sw_rst_n = 1'b0;
    repeat (4 + zero) @(posedge pclk);
    #1;
    pwr_sw_rst_n = 1'b1;
  endtask

  // Power up with every reset and wait for the pixel side
  task automatic reset_all();
    prst_n = 1'b0;
    ahb_hresetn = 1'b0;
    pwr_sw_rst_n = 1'b0;
    pwr_iso_en = 1'b0;
    flush_sources();
    monitor_reset();
    pred_index = 0;
    reset_reg_shadow();
    repeat (12 + zero) @(posedge pclk);
    @(posedge hclk);
    #1;
    ahb_hresetn = 1'b1;
    pclk_align();
    pwr_sw_rst_n = 1'b1;
    prst_n = 1'b1;
    monitor_on = 1;
    wait_pclk_ready(1'b1);
    note("out of reset");
  endtask

  // Playing cases

  bit traffic_on;
  int traffic_next;
  bit start_wait_check;
  int held_starts;

  // Queue the whole loaded case with its register writes at frame starts
  task automatic play_case();
    int starts_base;
    if ((first_index % 4) != (pred_index % 4)) begin
      fail($sformatf("case %s starts at frame index %0d, the design is at %0d", case_name, first_index, pred_index % 4));
    end
    starts_base = video_starts_taken;
    push_video(0, video_count, -1);
    push_coef(0, coef_count);
    for (int f = 0; f < expect_frames; f++) begin
      push_expect(expect_frame_offset[f], expect_frame_offset[f + 1], (first_index + f) % 4);
    end
    pred_index += expect_frames;
    fork
      follow_frame_writes(starts_base);
    join_none
  endtask

  // Require the frame start to wait in the input until its frame's writes have crossed, so the set kept with it counts
  task automatic check_held_start(input longint held_start, input longint write_edge, input int frame);
    longint start;
    start = pcycle;
    while (start_ready_edge == 0 && pcycle - start < 20000) begin
      @(posedge pclk);
    end
    #1;
    if (start_edge != held_start || start_ready_edge == 0) begin
      fail($sformatf("bench timing: the start of frame %0d was not followed by vid_ready", frame));
    end else if (start_ready_edge - write_edge < SET_CROSSING_CYCLES) begin
      fail($sformatf("bench timing: the start of frame %0d waited %0d cycles, only %0d after its writes ended", frame,
                     start_ready_edge - held_start, start_ready_edge - write_edge));
    end else begin
      held_starts++;
      note($sformatf("start of frame %0d held %0d cycles at the input, %0d after its writes ended", frame,
                     start_ready_edge - held_start, start_ready_edge - write_edge));
    end
  endtask

  // Write the registers tagged with frame n right after frame n's start is taken
  task automatic follow_frame_writes(input int starts_base);
    int frame;
    longint held_start;
    longint write_edge;
    for (int r = 0; r < reg_count; r++) begin
      frame = case_regs[r][55:48];
      if (frame != 8'hFF) begin
        while (video_starts_taken - starts_base < frame + 1) begin
          @(video_starts_taken);
        end
        held_start = start_edge;
        regs_pending = 1;
        ahb_write(case_regs[r][47:32], case_regs[r][31:0]);
        regs_pending = 0;
        write_edge = pcycle;
        if (start_wait_check && (r == reg_count - 1 || case_regs[r + 1][55:48] != frame)) begin
          check_held_start(held_start, write_edge, frame);
        end
      end
    end
  endtask

  // Queue frame n of the small case with the expectation for the design's frame index
  task automatic push_small_frame(input int n);
    int base;
    base = (((pred_index - n) % 4 + 4) % 4) * SMALL_STRIDE;
    push_video(video_frame_offset[n], video_frame_offset[n + 1], n);
    push_coef(coef_frame_offset[n], coef_frame_offset[n + 1]);
    push_expect(base + expect_frame_offset[n], base + expect_frame_offset[n + 1], pred_index % 4);
    pred_index++;
  endtask

  // Keep the small case's frames coming while traffic is on
  initial begin : traffic
    #1;
    wait (bench_started);
    forever begin
      @(posedge pclk);
      #2;
      if (traffic_on && (vseg_tail - vseg_head) < 2) begin
        push_small_frame(traffic_next);
        traffic_next = 1 - traffic_next;
      end
    end
  end

  task automatic start_traffic();
    traffic_next = 0;
    traffic_on = 1;
  endtask

  // Wait until every queued word is taken and every expected pixel seen
  task automatic wait_done(input longint timeout, input string what);
    longint start;
    start = pcycle;
    while (!(sources_done() && monitor_done())) begin
      @(posedge pclk);
      if (pcycle - start > timeout) begin
        fail($sformatf("%s: not done after %0d cycles (video %0d/%0d segments, coefficients %0d/%0d, %0d pixels pending)",
                       what, timeout, vseg_head, vseg_tail, cseg_head, cseg_tail, pixels_pending()));
        flush_sources();
        monitor_reset();
        break;
      end
    end
    #1;
  endtask

  // Stop the traffic and let the frames in flight finish
  task automatic drain(input string what);
    traffic_on = 0;
    #3;
    wait_done(40000, what);
    pclk_wait(20);
  endtask

  task automatic wait_frames(input int count, input longint timeout, input string what);
    int target;
    longint start;
    target = frames_done + count;
    start = pcycle;
    while (frames_done < target) begin
      @(posedge pclk);
      if (pcycle - start > timeout) begin
        fail($sformatf("%s: %0d frames not seen after %0d cycles", what, count, timeout));
        break;
      end
    end
    #1;
  endtask

  task automatic wait_output_line(input int line, input string what);
    longint start;
    start = pcycle;
    while (current_output_line() < line) begin
      @(posedge pclk);
      if (pcycle - start > 40000) begin
        fail($sformatf("%s: output line %0d not reached", what, line));
        break;
      end
    end
    #1;
  endtask

  task automatic wait_line_start();
    longint start;
    start = pcycle;
    forever begin
      @(posedge pclk);
      if (ser_valid === 1'b1 && ser_line_start === 1'b1) begin
        break;
      end
      if (pcycle - start > 40000) begin
        fail("no ser_line_start");
        break;
      end
    end
    #1;
  endtask

  task automatic check_status_clean(input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & (SRC_ERR | COEF_ERR)) != 0) begin
      fail($sformatf("%s: STATUS 0x%08h shows an error", what, status));
    end
  endtask

  // Error events, counted through STATUS

  bit error_watch_on;
  bit error_watch_busy;
  int source_seen;
  int coef_seen;

  function automatic string cause_name(input logic [7:0] cause);
    case (cause)
      8'd1: return "short line";
      8'd2: return "long line";
      8'd3: return "stray frame start";
      8'd4: return "short coefficient line";
      8'd5: return "long coefficient line";
      8'd6: return "frame start on a line other than 0";
      8'd7: return "no frame start on line 0";
      8'd8: return "frame start inside a line";
      default: return "unknown cause";
    endcase
  endfunction

  // Match one STATUS bit to the next event of its stream, whose word must have been taken already
  task automatic count_error_event(input bit coefficient);
    int seen;
    int expected;
    int taken;
    logic [63:0] event_word;
    string stream;
    seen = coefficient ? coef_seen : source_seen;
    expected = coefficient ? coef_errors : source_errors;
    taken = coefficient ? coef_ptr : video_ptr;
    stream = coefficient ? "coefficient" : "source";
    if (seen >= expected) begin
      fail($sformatf("%s error event %0d seen, the model gives %0d", stream, seen + 1, expected));
    end else begin
      event_word = event_words[coefficient ? coef_event_list[seen] : source_event_list[seen]];
      if (taken <= int'(event_word[31:0])) begin
        fail($sformatf("%s error event %0d seen before word %0d was taken (%s, frame %0d line %0d)", stream, seen + 1,
                       event_word[31:0], cause_name(event_word[63:56]), event_word[55:44], event_word[43:32]));
      end else begin
        note($sformatf("%s error event %0d: %s, frame %0d line %0d, word %0d", stream, seen + 1,
                       cause_name(event_word[63:56]), event_word[55:44], event_word[43:32], event_word[31:0]));
      end
    end
    if (coefficient) begin
      coef_seen++;
    end else begin
      source_seen++;
    end
  endtask

  // Count and clear the error bits that STATUS shows
  task automatic poll_error_status();
    logic [31:0] status;
    read_status(status);
    if (status[0]) begin
      count_error_event(1'b0);
    end
    if (status[1]) begin
      count_error_event(1'b1);
    end
    if ((status & (SRC_ERR | COEF_ERR)) != 0) begin
      ahb_write(REG_STATUS, status & (SRC_ERR | COEF_ERR));
    end
  endtask

  // Poll STATUS while the watch is on. A case keeps the events of one stream 32 words apart, so no two fall in one poll.
  initial begin : error_watch
    #1;
    wait (bench_started);
    forever begin
      wait (error_watch_on);
      error_watch_busy = 1;
      while (error_watch_on) begin
        poll_error_status();
      end
      error_watch_busy = 0;
    end
  end

  task automatic start_error_watch();
    source_seen = 0;
    coef_seen = 0;
    error_watch_on = 1;
  endtask

  // Stop polling, take the last events, and compare the counts with the model's
  task automatic stop_error_watch(input string what);
    error_watch_on = 0;
    wait (!error_watch_busy);
    repeat (8 + zero) @(posedge hclk);
    #1;
    poll_error_status();
    if (source_seen != source_errors || coef_seen != coef_errors) begin
      fail($sformatf("%s: %0d source and %0d coefficient error events seen, the model gives %0d and %0d", what,
                     source_seen, coef_seen, source_errors, coef_errors));
    end else begin
      note($sformatf("%s: %0d source and %0d coefficient error events, as the model gives", what, source_seen,
                     coef_seen));
    end
  endtask

  task automatic report_frames(input string what);
    note($sformatf("%s: %0d frames matched the model (%0d live pixels, %0d blank lines, %0d frames dropped whole or in part)",
                   what, frames_done, live_pixels, blank_lines, dropped_frames));
  endtask

  // Play the loaded case from power-up and compare every pixel
  task automatic run_case_plain(input string name, input longint timeout);
    load_case(name);
    load_tables_bist();
    setup_registers();
    play_case();
    wait_done(timeout, name);
    pclk_wait(200);
    if (frames_done != frame_count) begin
      fail($sformatf("%s: %0d of %0d frames matched", name, frames_done, frame_count));
    end
    report_frames(name);
    check_status_clean(name);
  endtask

  // Table entries that the small case never reads

  int free_codes [0:1023];
  int free_count;

  // At ratio 1 each degamma address is a source code, so a red code absent from the video is unused
  task automatic find_free_codes();
    bit used [0:1023];
    for (int code = 0; code < 1024; code++) begin
      used[code] = 0;
    end
    for (int i = 0; i < video_count; i++) begin
      used[video_words[i][29:20]] = 1;
    end
    free_count = 0;
    for (int code = 0; code < 1024; code++) begin
      if (!used[code]) begin
        free_codes[free_count] = code;
        free_count++;
      end
    end
    note($sformatf("%0d degamma red entries unused by the small case", free_count));
  endtask

  // Read a table entry and require the old or the new value, then put the old one back
  task automatic check_old_or_new(input int table_number, input int entry, input logic [15:0] old_value,
                                  input logic [15:0] new_value, input bit must_be_new, input string what);
    logic [31:0] data;
    int response;
    ahb_call(OP_OLD_NEW, 1'b0, table_address(table_number, entry), {31'h0, must_be_new}, 3'd2,
             {new_value, old_value}, what, data, response);
  endtask

  // Plain cases made by the bench

  // Give the matrix gain of a plain case's line, the same for the three colors
  function automatic int plain_gain(input int line);
    return 2047 - ((line * 97) % 1024);
  endfunction

  // Return the PWM count of a code through identity tables, the matrix with gain only, and no dither
  function automatic logic [15:0] plain_count(input int code, input bit cal_en, input int gain);
    longint linear;
    linear = longint'(code) * 64;
    if (cal_en) begin
      linear = (longint'(gain) * linear + 1024) >>> 11;
    end
    return 16'(linear >>> 6);
  endfunction

  // Build a case at ratio 1 with identity tables, where every output pixel is its source pixel scaled by its line's gain
  task automatic make_plain_case(input string name, input int width, input int height, input int frames, input bit cal_en);
    logic [29:0] pixel;
    logic [47:0] data;
    logic [63:0] gains;
    int gain;
    case_name = name;
    for (int entry = 0; entry < 1024; entry++) begin
      for (int table_number = 0; table_number < 3 + zero; table_number++) begin
        case_tables[table_number * 1024 + entry] = 16'(entry * 64);
        case_tables[(table_number + 3) * 1024 + entry] = 16'(entry);
      end
    end
    reg_count = 6;
    case_regs[0] = {8'hFF, REG_SRC_SIZE, 32'((height << 16) | width)};
    case_regs[1] = {8'hFF, REG_DST_SIZE, 32'((height << 16) | width)};
    case_regs[2] = {8'hFF, REG_H_STEP, 32'h1000};
    case_regs[3] = {8'hFF, REG_V_STEP, 32'h1000};
    case_regs[4] = {8'hFF, REG_LINE_PERIOD, 32'h0210};
    case_regs[5] = {8'hFF, REG_CTRL, IN_EN | OUT_EN | (cal_en ? 32'h4 : 32'h0)};
    video_count = 0;
    coef_count = 0;
    expect_count = 0;
    for (int f = 0; f < frames; f++) begin
      video_frame_offset[f] = video_count;
      coef_frame_offset[f] = coef_count;
      expect_frame_offset[f] = expect_count;
      for (int y = 0; y < height; y++) begin
        gain = plain_gain(f * height + y);
        gains = {1'b0, 30'h0, 11'(gain), 11'(gain), 11'(gain)};
        for (int x = 0; x < width; x++) begin
          pixel = 30'(test_random());
          video_words[video_count] = {(x == 0 && y == 0), (x == width - 1), 30'(pixel)};
          video_count++;
          if (cal_en) begin
            coef_words[coef_count] = {2'b00, (x == 0 && y == 0), (x == width - 1), gains};
            coef_count++;
          end
          data = {plain_count(int'(pixel[29:20]), cal_en, gain), plain_count(int'(pixel[19:10]), cal_en, gain),
                  plain_count(int'(pixel[9:0]), cal_en, gain)};
          expect_words[expect_count] = {2'b00, (x == 0 && y == 0), (x == 0), data};
          expect_count++;
        end
      end
    end
    video_frame_offset[frames] = video_count;
    coef_frame_offset[frames] = coef_count;
    expect_frame_offset[frames] = expect_count;
    video_frames = frames;
    coef_frames = cal_en ? frames : 0;
    expect_frames = frames;
    frame_count = frames;
    dst_width = width;
    dst_height = height;
    first_index = pred_index % 4;
    source_errors = 0;
    coef_errors = 0;
    note($sformatf("plain case %s: %0d frames of %0d x %0d, CAL_EN %0d", name, frames, width, height, cal_en));
  endtask

  // Play a plain case from an idle pipeline and compare every pixel, with a stray frame start ending line stray_row if above 0
  task automatic run_plain_case(input string name, input int width, input int height, input int frames, input bit cal_en,
                                input int stray_row);
    int frames_before;
    make_plain_case(name, width, height, frames, cal_en);
    if (stray_row > 0) begin
      video_words[stray_row * width + width - 1][31] = 1'b1;
      source_errors = 1;
    end
    load_tables_bist();
    setup_registers();
    frames_before = frames_done;
    play_case();
    wait_done(20000, name);
    pclk_wait(50);
    if (frames_done - frames_before != frames) begin
      fail($sformatf("%s: %0d of %0d frames matched", name, frames_done - frames_before, frames));
    end
    report_frames(name);
  endtask

  // Tests

  task automatic test_workload();
    measure_lines = 1;
    run_case_plain("workload", 200000);
    $display("FIGURE line_cycles %0d", line_cycles_max);
    if (line_cycles_max > LINE_CYCLES_MAX || line_cycles_max == 0) begin
      fail($sformatf("longest interval between line starts is %0d cycles, limit %0d", line_cycles_max,
                     LINE_CYCLES_MAX));
    end else begin
      note($sformatf("longest interval between line starts %0d cycles (limit %0d)", line_cycles_max, LINE_CYCLES_MAX));
    end
  endtask

  task automatic test_binning();
    run_case_plain("binning", 200000);
  endtask

  // Read tables during the upscaled video and bound each wait
  bit reads_on;
  int reads_done;
  longint read_wait_max;

  task automatic table_reader();
    int table_number;
    int entry;
    logic [31:0] data;
    int response;
    while (reads_on) begin
      table_number = int'(test_random() % 6);
      entry = int'(test_random() % 1024);
      ahb_transfer(1'b0, table_address(table_number, entry), 32'h0, 3'd2, data, response);
      if (!reads_on) begin
        break;
      end
      if (response != RESP_OKAY) begin
        fail($sformatf("table read during video: %s", resp_name(response)));
      end else if (data !== {16'h0, table_value(table_number, entry)}) begin
        fail($sformatf("table %0d entry %0d reads 0x%08h during video, expected 0x%04h", table_number, entry, data,
                       table_value(table_number, entry)));
      end
      if (ahb_last_wait > read_wait_max) begin
        read_wait_max = ahb_last_wait;
      end
      if (ahb_last_wait > table_wait_limit) begin
        fail($sformatf("table read waited %0d pclk cycles, limit %0d", ahb_last_wait, table_wait_limit));
      end
      reads_done++;
    end
  endtask

  task automatic test_upscale();
    int frames_before;
    load_case("upscale");
    load_tables_bist();
    setup_registers();
    play_case();

    // Start reading once the first live line is out
    while (live_line_starts == 0) begin
      @(posedge pclk);
    end
    #1;
    reads_on = 1;
    fork
      table_reader();
    join_none
    wait_done(200000, "upscale");
    reads_on = 0;
    pclk_wait(1200);
    if (frames_done != frame_count) begin
      fail($sformatf("upscale: %0d of %0d frames matched", frames_done, frame_count));
    end
    report_frames("upscale");
    note($sformatf("%0d table reads during video, longest wait %0d pclk cycles (limit %0d)", reads_done, read_wait_max,
                   table_wait_limit));
    if (reads_done < 10) begin
      fail($sformatf("only %0d table reads during video", reads_done));
    end
    check_status_clean("upscale");

    // Change the steps while frame starts wait in the input for a free line buffer
    load_case("start_wait");
    if (!tables_hold_case()) begin
      load_tables_bist();
    end
    setup_registers();
    frames_before = frames_done;
    held_starts = 0;
    start_wait_check = 1;
    play_case();
    wait_done(100000, "start_wait");
    pclk_wait(200);
    start_wait_check = 0;
    if (frames_done - frames_before != frame_count) begin
      fail($sformatf("start_wait: %0d of %0d frames matched", frames_done - frames_before, frame_count));
    end
    if (held_starts != 2) begin
      fail($sformatf("start_wait: %0d of 2 frame starts held at the input while a new set crossed", held_starts));
    end
    report_frames("start_wait");
    check_status_clean("start_wait");
  endtask

  task automatic test_stalls();
    video_gap_percent = 30;
    video_burst_permille = 4;
    coef_gap_percent = 30;
    coef_burst_permille = 6;
    run_case_plain("stalls", 400000);
  endtask

  // Drive one address phase that the slave must ignore, then check for no wait and OKAY
  task automatic ahb_ignored_write(input int kind, input logic [31:0] value);
    ahb_take_bus();
    ahb_hsel = (kind != 2);
    ahb_haddr = REG_LINE_PERIOD;
    ahb_hwrite = 1'b1;
    ahb_htrans = (kind == 0) ? 2'b00 : ((kind == 1) ? 2'b01 : 2'b10);
    ahb_hsize = 3'd2;
    hready_hold_low = (kind == 3);
    @(posedge hclk);
    #1;
    ahb_idle();
    hready_hold_low = 1'b0;
    ahb_hwdata = value;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("ignored transfer %0d: hreadyout %0d, hresp %0d", kind, ahb_hreadyout, ahb_hresp));
    end
    #1;
    ahb_hold = 0;
  endtask

  // Overlap the address phase of a read with the data phase of a write
  task automatic ahb_write_then_read(input logic [15:0] write_address, input logic [31:0] value,
                                     input logic [15:0] read_address, output logic [31:0] data);
    ahb_take_bus();
    ahb_hsel = 1'b1;
    ahb_haddr = write_address;
    ahb_hwrite = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #1;
    ahb_haddr = read_address;
    ahb_hwrite = 1'b0;
    ahb_hwdata = value;
    do begin
      @(posedge hclk);
    end while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp !== 1'b0) begin
      fail("pipelined write: ERROR");
    end
    #1;
    ahb_idle();
    do begin
      @(posedge hclk);
    end while (ahb_hreadyout !== 1'b1);
    data = ahb_hrdata;
    if (ahb_hresp !== 1'b0) begin
      fail("pipelined read: ERROR");
    end
    #1;
    ahb_hold = 0;
  endtask

  task automatic expect_error(input logic write, input logic [15:0] address, input logic [31:0] value,
                              input logic [2:0] size, input string what);
    logic [31:0] data;
    int response;
    ahb_transfer(write, address, value, size, data, response);
    if (response != RESP_ERROR) begin
      fail($sformatf("%s: response %s, expected ERROR", what, resp_name(response)));
    end
  endtask

  // Keep the bus busy during video with table reads, same-value writes and register reads
  bit bus_traffic_on;
  int bus_transfers;

  task automatic bus_traffic();
    int table_number;
    int entry;
    logic [31:0] data;
    int response;
    while (bus_traffic_on) begin
      while (regs_pending) begin
        @(posedge hclk);
      end
      table_number = int'(test_random() % 6);
      entry = int'(test_random() % 1024);
      case (test_random() % 4)
        0: begin
          ahb_transfer(1'b1, table_address(table_number, entry), {test_random() & 32'hFFFF0000} |
                       table_value(table_number, entry), 3'd2, data, response);
          if (response != RESP_OKAY) begin
            fail($sformatf("table write during video: %s", resp_name(response)));
          end
        end
        1: begin
          ahb_read(REG_ID, data);
          if (data !== ID_VALUE) begin
            fail($sformatf("ID reads 0x%08h during video", data));
          end
        end
        default: begin
          ahb_transfer(1'b0, table_address(table_number, entry), 32'h0, 3'd2, data, response);
          if (response != RESP_OKAY || data !== {16'h0, table_value(table_number, entry)}) begin
            fail($sformatf("table %0d entry %0d during video: %s 0x%08h, expected 0x%04h", table_number, entry,
                           resp_name(response), data, table_value(table_number, entry)));
          end
        end
      endcase
      bus_transfers++;
    end
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] status;
    logic [15:0] address;
    logic [15:0] unmapped [0:9];
    logic [31:0] clamp_writes [0:11];
    logic [15:0] clamp_addresses [0:11];

    // Reset values
    ahb_check(REG_ID, ID_VALUE, "reset value");
    ahb_check(REG_CTRL, 32'h0, "reset value");
    ahb_check(REG_SRC_SIZE, 32'h01000100, "reset value");
    ahb_check(REG_DST_SIZE, 32'h01000100, "reset value");
    ahb_check(REG_H_STEP, 32'h1000, "reset value");
    ahb_check(REG_V_STEP, 32'h1000, "reset value");
    ahb_check(REG_LINE_PERIOD, 32'h0210, "reset value");
    read_status(status);
    if (status !== (SW_IDLE | PCLK_READY)) begin
      fail($sformatf("STATUS reads 0x%08h after reset, expected SW_IDLE and PCLK_READY (0x0000000C)", status));
    end

    // Unmapped addresses read 0 and ignore writes
    unmapped = '{16'h0020, 16'h0024, 16'h0040, 16'h0100, 16'h2000, 16'h3FFC, 16'hA000, 16'hA004, 16'hC000, 16'hFFFC};
    for (int i = 0; i < 10 + zero; i++) begin
      ahb_check(unmapped[i], 32'h0, "unmapped address");
      ahb_write(unmapped[i], 32'hFFFFFFFF);
      ahb_check(unmapped[i], 32'h0, "unmapped address after a write");
    end
    ahb_write(REG_ID, 32'h12345678);
    ahb_check(REG_ID, ID_VALUE, "ID after a write");
    note("reset values and unmapped addresses checked");

    // Out-of-range writes store the nearest value
    clamp_addresses = '{REG_SRC_SIZE, REG_SRC_SIZE, REG_SRC_SIZE, REG_DST_SIZE, REG_DST_SIZE, REG_DST_SIZE,
                        REG_H_STEP, REG_H_STEP, REG_H_STEP, REG_V_STEP, REG_V_STEP, REG_LINE_PERIOD};
    clamp_writes = '{32'h0, 32'hFFFFFFFF, 32'h00050401, 32'h0, 32'hFFFFFFFF, 32'h00030201,
                     32'h0, 32'h3000, 32'h07FF, 32'hFFFFFFFF, 32'h1234, 32'hFFFFFFFF};
    for (int i = 0; i < 12 + zero; i++) begin
      ahb_write(clamp_addresses[i], clamp_writes[i]);
      ahb_check(clamp_addresses[i], reg_shadow[clamp_addresses[i][4:2]],
                $sformatf("write of 0x%08h", clamp_writes[i]));
    end
    ahb_write(REG_CTRL, 32'hFFFFFFF0);
    ahb_check(REG_CTRL, 32'h0, "CTRL reserved bits");
    ahb_write(REG_CTRL, 32'hA);
    ahb_check(REG_CTRL, 32'hA, "CTRL");
    ahb_write(REG_CTRL, 32'h0);
    ahb_write(REG_LINE_PERIOD, 32'h5);
    ahb_check(REG_LINE_PERIOD, 32'h5, "short LINE_PERIOD is stored as written");
    note("range clamping checked");

    // W1C on clear bits and writes to read-only bits change nothing
    ahb_write(REG_STATUS, 32'hFFFFFFFF);
    read_status(status);
    if (status !== (SW_IDLE | PCLK_READY)) begin
      fail($sformatf("STATUS reads 0x%08h after writing ones", status));
    end

    // Wrong size or alignment gets ERROR and has no effect
    ahb_write(REG_LINE_PERIOD, 32'h0123);
    for (int size = 0; size < 8 + zero; size++) begin
      if (size != 2) begin
        expect_error(1'b1, REG_LINE_PERIOD, 32'h0456, 3'(size), $sformatf("write with hsize %0d", size));
        expect_error(1'b0, REG_LINE_PERIOD, 32'h0, 3'(size), $sformatf("read with hsize %0d", size));
      end
    end
    for (int offset = 1; offset < 4 + zero; offset++) begin
      expect_error(1'b1, REG_LINE_PERIOD + 16'(offset), 32'h0789, 3'd2, $sformatf("write at offset %0d", offset));
      expect_error(1'b0, REG_LINE_PERIOD + 16'(offset), 32'h0, 3'd2, $sformatf("read at offset %0d", offset));
    end
    expect_error(1'b1, 16'hA002, 32'h0, 3'd2, "unaligned write to an unmapped address");
    ahb_check(REG_LINE_PERIOD, 32'h0123, "LINE_PERIOD after rejected writes");

    // IDLE, BUSY, no select and hready low are ignored with OKAY and no wait
    for (int kind = 0; kind < 4 + zero; kind++) begin
      ahb_ignored_write(kind, 32'h0ABC);
    end
    ahb_check(REG_LINE_PERIOD, 32'h0123, "LINE_PERIOD after ignored transfers");

    // Pipelined write and read of one register
    ahb_write_then_read(REG_LINE_PERIOD, 32'h0321, REG_LINE_PERIOD, data);
    if (data !== 32'h0321) begin
      fail($sformatf("read overlapping a write returns 0x%08h, expected 0x00000321", data));
    end
    ahb_write_then_read(REG_H_STEP, 32'h0C00, REG_LINE_PERIOD, data);
    reg_shadow[REG_H_STEP[4:2]] = 32'h0C00;
    reg_shadow[REG_LINE_PERIOD[4:2]] = 32'h0321;
    ahb_check(REG_H_STEP, 32'h0C00, "H_STEP after a pipelined write");
    note("error responses, ignored transfers and pipelined transfers checked");

    // Load the case's tables, red ones over AHB and the rest through BIST
    load_case("frames");
    load_tables_bist();
    for (int table_number = 0; table_number < 6 + zero; table_number += 3) begin
      for (int entry = 0; entry < 1024; entry++) begin
        ahb_write(table_address(table_number, entry), {16'hDEAD, case_tables[table_number * 1024 + entry] ^ 16'hFFFF});
      end
    end
    for (int table_number = 0; table_number < 6 + zero; table_number += 3) begin
      for (int entry = 0; entry < 1024; entry++) begin
        ahb_write(table_address(table_number, entry), {16'hBEEF, case_tables[table_number * 1024 + entry]});
      end
    end
    for (int i = 0; i < 64 + zero; i++) begin
      address = table_address(int'(test_random() % 6), int'(test_random() % 1024));
      ahb_check(address, {16'h0, table_value((address - 16'h4000) >> 12, address[11:2])}, "table entry");
    end

    // Wrong-size table writes change nothing
    expect_error(1'b1, table_address(1, 5), 32'h0000FFFF ^ table_value(1, 5), 3'd1, "halfword table write");
    expect_error(1'b1, table_address(4, 7) + 16'd2, 32'h0000FFFF ^ table_value(4, 7), 3'd2, "unaligned table write");
    ahb_check(table_address(1, 5), {16'h0, table_value(1, 5)}, "table entry after a rejected write");
    ahb_check(table_address(4, 7), {16'h0, table_value(4, 7)}, "table entry after a rejected write");
    check_tables_bist("tables written over AHB");

    // Back-to-back frames with a change of ratio and width right after a frame start
    setup_registers();
    play_case();
    bus_traffic_on = 1;
    fork
      bus_traffic();
    join_none
    wait_done(200000, "frames");
    bus_traffic_on = 0;
    pclk_wait(1200);
    if (frames_done != frame_count) begin
      fail($sformatf("frames: %0d of %0d frames matched", frames_done, frame_count));
    end
    report_frames("frames");
    note($sformatf("%0d bus transfers during video", bus_transfers));
    check_status_clean("frames");
    check_tables_bist("tables after video");
  endtask

  // Reset episodes, each followed by frames compared again
  task automatic episode_prst(input bit table_first);
    logic [31:0] saved [0:7];
    logic [31:0] data;
    int response;
    int code;
    logic [15:0] old_value;
    logic [15:0] new_value;
    code = free_codes[int'(test_random() % free_count)];
    old_value = table_value(DG_R, code);
    new_value = old_value ^ 16'h5A5A;
    saved = reg_shadow;
    wait_output_line(2, "prst_n episode");
    traffic_on = 0;
    pclk_align();
    pulse_prst(1'b1);

    // Access in the first hclk cycle after the release
    if (table_first) begin
      ahb_transfer(1'b1, table_address(DG_R, code), {16'h0, new_value}, 3'd2, data, response);
      if (response != RESP_ERROR) begin
        fail($sformatf("table write right after prst_n: %s, expected ERROR while PCLK_READY is low",
                       resp_name(response)));
      end
      wait_pclk_ready(1'b1);
      check_old_or_new(DG_R, code, old_value, new_value, 0, "write right after prst_n");
    end else begin
      ahb_write(REG_LINE_PERIOD, 32'h0345);
      ahb_check(REG_LINE_PERIOD, 32'h0345, "register write right after prst_n");
      ahb_write(REG_LINE_PERIOD, saved[7]);
      wait_pclk_ready(1'b1);
    end

    // A table write now goes through
    ahb_write(table_address(DG_R, code), {16'h0, new_value});
    check_old_or_new(DG_R, code, old_value, new_value, 1, "write after prst_n");
    start_traffic();
    wait_frames(2, 20000, "frames after prst_n");
    if (table_first) begin
      note("prst_n alone with a table access first: passed");
    end else begin
      note("prst_n alone with a register access first: passed");
    end
  endtask

  task automatic episode_hresetn(input bit table_first);
    logic [31:0] saved [0:7];
    int code;
    logic [15:0] old_value;
    logic [15:0] new_value;
    code = free_codes[int'(test_random() % free_count)];
    old_value = table_value(DG_R, code);
    new_value = old_value ^ 16'hA5A5;
    saved = reg_shadow;
    wait_output_line(1, "ahb_hresetn episode");

    // Hold the coefficient stream while IN_EN is lost, so no line end disables its port
    coef_pause = 1;
    allow_drop = 1;
    allow_resync = 1;
    hclk_align();
    assert_hresetn();
    hold_hresetn();

    // Access in the first hclk cycle after the release
    if (table_first) begin
      ahb_write(table_address(DG_R, code), {16'h0, new_value});
      check_old_or_new(DG_R, code, old_value, new_value, 1, "table write right after ahb_hresetn");
      restore_registers(saved);
    end else begin
      restore_registers(saved);
    end
    for (int r = 3; r <= 7 + zero; r++) begin
      ahb_check(16'(r * 4), saved[r], "register after ahb_hresetn");
    end
    ahb_check(REG_CTRL, saved[1], "CTRL after ahb_hresetn");
    pclk_wait(20);
    coef_pause = 0;
    wait_frames(2, 20000, "frames after ahb_hresetn");
    allow_drop = 0;
    allow_resync = 0;
    if (table_first) begin
      note("ahb_hresetn alone with a table access first: passed");
    end else begin
      note("ahb_hresetn alone with a register access first: passed");
    end
  endtask

  task automatic episode_sw_reset();
    int code;
    logic [15:0] old_value;
    logic [15:0] new_value;
    code = free_codes[int'(test_random() % free_count)];
    old_value = table_value(DG_R, code);
    new_value = old_value ^ 16'h0FF0;
    wait_output_line(2, "pwr_sw_rst_n episode");
    allow_resync = 1;
    pclk_align();
    pulse_sw_reset();

    // Access in the first hclk cycle after the release
    ahb_write(table_address(DG_R, code), {16'h0, new_value});
    check_old_or_new(DG_R, code, old_value, new_value, 1, "table write right after pwr_sw_rst_n");
    ahb_write(REG_CTRL, reg_shadow[1]);
    wait_frames(2, 20000, "frames after pwr_sw_rst_n");
    allow_resync = 0;
    note("pwr_sw_rst_n alone with a table access first: passed");
  endtask

  // Both resets, prst_n released first. prst_n returns the staging set to its reset values, with IN_EN low, and the
  // AHB side in reset sends no set, then sends its own reset values. So neither input may take a word until IN_EN is
  // written again, and the output stays blank, its first line LINE_PERIOD cycles after the release.
  task automatic episode_both_resets();
    logic [31:0] saved [0:7];
    int checks_before;
    saved = reg_shadow;
    checks_before = prst_blank_checks;
    wait_output_line(2, "both resets");
    traffic_on = 0;
    pclk_align();
    assert_hresetn();
    assert_prst(1'b1);
    wait_prst_length();
    prst_n = 1'b1;
    reset_set_fault = 0;
    reset_set_watch = 1;
    pclk_wait(40);
    hold_hresetn();

    // Registers read their reset values in the first cycle after the release
    ahb_check(REG_CTRL, 32'h0, "CTRL right after both resets");
    wait_pclk_ready(1'b1);
    wait_line_start();
    if (prst_blank_checks == checks_before) begin
      fail("the first line after both resets was not a blank line at the reset LINE_PERIOD");
    end
    reset_set_watch = 0;
    restore_registers(saved);
    start_traffic();
    wait_frames(2, 20000, "frames after both resets");
    note("both resets with prst_n released first: no word taken before IN_EN, first blank line timed: passed");
  endtask

  // Assert pwr_sw_rst_n a given number of cycles into a live line
  task automatic episode_sw_reset_in_line(input int offset);
    wait_output_line(1, "pwr_sw_rst_n within a line");
    wait_line_start();
    repeat (offset) @(posedge pclk);
    #1;
    allow_resync = 1;
    pulse_sw_reset();
    wait_frames(2, 20000, "frames after pwr_sw_rst_n within a line");
    allow_resync = 0;
  endtask

  // Table write and read while prst_n is low end with ERROR
  task automatic episode_access_in_prst();
    logic [31:0] data;
    int response;
    int code;
    logic [15:0] old_value;
    logic [15:0] new_value;
    code = free_codes[int'(test_random() % free_count)];
    old_value = table_value(DG_R, code);
    new_value = old_value ^ 16'h3C3C;
    traffic_on = 0;
    pclk_align();
    assert_prst(1'b1);
    wait_pclk_ready(1'b0);
    ahb_transfer(1'b1, table_address(DG_R, code), {16'h0, new_value}, 3'd2, data, response);
    if (response != RESP_ERROR) begin
      fail($sformatf("table write during prst_n: %s, expected ERROR", resp_name(response)));
    end
    ahb_transfer(1'b0, table_address(PWM_R + 1, 17), 32'h0, 3'd2, data, response);
    if (response != RESP_ERROR) begin
      fail($sformatf("table read during prst_n: %s, expected ERROR", resp_name(response)));
    end
    ahb_check(REG_LINE_PERIOD, reg_shadow[7], "register read during prst_n");
    pclk_align();
    prst_n = 1'b1;
    wait_pclk_ready(1'b1);
    check_old_or_new(DG_R, code, old_value, new_value, 0, "table write during prst_n");
    start_traffic();
    wait_frames(2, 20000, "frames after prst_n");
    note("table write and read during prst_n: passed");
  endtask

  // prst_n while a table write waits for its free cycle
  task automatic episode_prst_while_waiting();
    logic [31:0] data;
    int response;
    int code;
    int accepts;
    logic [15:0] old_value;
    logic [15:0] new_value;
    code = free_codes[int'(test_random() % free_count)];
    old_value = table_value(DG_R, code);
    new_value = old_value ^ 16'h6996;

    // Measure how long a write issued at a line start waits
    wait_output_line(2, "prst_n while waiting");
    wait_line_start();
    ahb_write(table_address(DG_R, code), {16'h0, old_value});
    note($sformatf("a table write issued at a line start waited %0d pclk cycles", ahb_last_wait));
    wait_line_start();
    accepts = ahb_accepts;
    fork
      ahb_transfer(1'b1, table_address(DG_R, code), {16'h0, new_value}, 3'd2, data, response);
      begin
        @(ahb_accepts);
        pclk_wait(8);
        traffic_on = 0;
        pulse_prst(1'b1);
      end
    join
    if (response != RESP_ERROR) begin
      fail($sformatf("table write cut by prst_n: %s after %0d pclk cycles, expected ERROR", resp_name(response),
                     ahb_last_wait));
    end
    wait_pclk_ready(1'b1);
    check_old_or_new(DG_R, code, old_value, new_value, 0, "table write cut by prst_n");
    start_traffic();
    wait_frames(2, 20000, "frames after prst_n");
    note("prst_n while a table write waits: passed");
  endtask

  // Assert one reset at a given phase during a burst of table writes
  task automatic burst_with_reset(input int reset_kind, input real phase, input int after_writes);
    logic [31:0] saved [0:7];
    int codes [0:5];
    logic [15:0] old_values [0:5];
    logic [15:0] new_values [0:5];
    int responses [0:5];
    logic [31:0] data;
    int accepts;
    bit reset_done;
    for (int w = 0; w < 6 + zero; w++) begin
      codes[w] = free_codes[(int'(test_random() % (free_count / 6))) * 6 + w];
      old_values[w] = table_value(DG_R, codes[w]);
      new_values[w] = old_values[w] ^ 16'(test_random() | 1);
      responses[w] = -1;
    end
    saved = reg_shadow;
    wait_output_line(1, "reset during table writes");
    if (reset_kind == 1) begin
      coef_pause = 1;
      allow_drop = 1;
      allow_resync = 1;
    end else if (reset_kind == 2) begin
      allow_resync = 1;
    end
    accepts = ahb_accepts;
    reset_done = 0;
    fork
      begin
        for (int w = 0; w < 6 + zero; w++) begin
          ahb_transfer(1'b1, table_address(DG_R, codes[w]), {16'h0, new_values[w]}, 3'd2, data, responses[w]);
        end
      end
      begin
        while (ahb_accepts < accepts + after_writes + 1) begin
          @(ahb_accepts);
        end

        // Place the assertion at the phase from a clock edge
        if (reset_kind == 1) begin
          @(posedge hclk);
          #(phase < 0 ? hclk_period + phase : phase);
          assert_hresetn();
          hold_hresetn();
        end else begin
          @(posedge pclk);
          #(phase < 0 ? pclk_period + phase : phase);
          if (reset_kind == 0) begin
            traffic_on = 0;
            pulse_prst(1'b1);
          end else begin
            pulse_sw_reset();
          end
        end
        reset_done = 1;
      end
    join

    // Recover
    if (reset_kind == 0) begin
      wait_pclk_ready(1'b1);
    end else if (reset_kind == 1) begin
      restore_registers(saved);
      pclk_wait(20);
      coef_pause = 0;
    end

    // Require each write whole or absent, and present where it ended OKAY
    for (int w = 0; w < 6 + zero; w++) begin
      check_old_or_new(DG_R, codes[w], old_values[w], new_values[w], responses[w] == RESP_OKAY,
                       $sformatf("burst write %0d with reset %0d at phase %0.3f", w, reset_kind, phase));
      if (reset_kind == 2 && responses[w] != RESP_OKAY) begin
        fail($sformatf("table write during pwr_sw_rst_n: %s", resp_name(responses[w])));
      end
    end
    if (reset_kind == 0) begin
      start_traffic();
    end
    wait_frames(2, 20000, "frames after a reset during table writes");
    allow_drop = 0;
    allow_resync = 0;
  endtask

  // ahb_hresetn while a table write waits on the pclk side, then a table write in the first cycle
  task automatic episode_hresetn_pending();
    logic [31:0] saved [0:7];
    logic [31:0] data;
    int response;
    int accepts;
    int first_code;
    int second_code;
    logic [15:0] first_old;
    logic [15:0] second_old;
    logic [15:0] first_new;
    logic [15:0] second_new;
    first_code = free_codes[0];
    second_code = free_codes[free_count - 1];
    first_old = table_value(DG_R, first_code);
    second_old = table_value(DG_R, second_code);
    first_new = first_old ^ 16'hFFFF;
    second_new = second_old ^ 16'h8001;
    saved = reg_shadow;
    wait_output_line(1, "ahb_hresetn with a pending write");
    coef_pause = 1;
    allow_drop = 1;
    allow_resync = 1;
    wait_line_start();
    accepts = ahb_accepts;
    fork
      ahb_transfer(1'b1, table_address(DG_R, first_code), {16'h0, first_new}, 3'd2, data, response);
      begin
        @(ahb_accepts);
        repeat (3) @(posedge hclk);
        #1;
        assert_hresetn();
        hold_hresetn();
        ahb_write(table_address(DG_R, second_code), {16'h0, second_new});
      end
    join
    if (response != RESP_RESET) begin
      note($sformatf("pending write ended %s before ahb_hresetn", resp_name(response)));
    end
    check_old_or_new(DG_R, first_code, first_old, first_new, 0, "table write pending at ahb_hresetn");
    check_old_or_new(DG_R, second_code, second_old, second_new, 1, "table write right after ahb_hresetn");
    restore_registers(saved);
    pclk_wait(20);
    coef_pause = 0;
    wait_frames(2, 20000, "frames after ahb_hresetn");
    allow_drop = 0;
    allow_resync = 0;
    note("ahb_hresetn with a table write pending on the pclk side: passed");
  endtask

  task automatic start_small_case();
    load_small_cases();
    find_free_codes();
    load_tables_bist();
    setup_registers();
  endtask

  task automatic test_resets();
    real pclk_phases [0:4];
    real hclk_phases [0:4];
    start_small_case();
    start_traffic();
    wait_frames(2, 20000, "first frames");
    note("small frames running");

    // Each reset alone, with an access in the first cycle after it
    episode_prst(1'b0);
    episode_prst(1'b1);
    episode_hresetn(1'b0);
    episode_hresetn(1'b1);
    episode_sw_reset();
    episode_both_resets();

    // Partition reset at points spread over an output line
    for (int offset = 8; offset < 64 + zero; offset += 16) begin
      episode_sw_reset_in_line(offset);
    end
    note("pwr_sw_rst_n at four points of a live line: passed");

    // Table accesses and prst_n
    episode_access_in_prst();
    episode_prst_while_waiting();

    // Each reset at several phases during table writes
    pclk_phases = '{-0.301, 0.299, 2.401, 4.853, 7.303};
    hclk_phases = '{-0.301, 0.299, 5.001, 10.001, 15.001};
    for (int kind = 0; kind < 3 + zero; kind++) begin
      for (int p = 0; p < 5 + zero; p++) begin
        burst_with_reset(kind, (kind == 1) ? hclk_phases[p] : pclk_phases[p], p % 4);
      end
      note($sformatf("reset %0d at five phases during table writes: passed", kind));
    end

    episode_hresetn_pending();
    drain("resets");
    report_frames("resets");
    check_tables_bist("tables after the resets");
  endtask

  // Reset during one table write, swept over the handshake, then a frame compared
  task automatic sweep_step(input int reset_kind, input bit on_hclk, input int offset, input int code);
    logic [31:0] saved [0:7];
    logic [31:0] data;
    int response;
    int accepts;
    logic [15:0] old_value;
    logic [15:0] new_value;
    old_value = table_value(DG_R, code);
    new_value = old_value ^ 16'(offset * 16'h0101 + 16'h1234);
    saved = reg_shadow;
    accepts = ahb_accepts;
    fork
      ahb_transfer(1'b1, table_address(DG_R, code), {16'h0, new_value}, 3'd2, data, response);
      begin
        @(ahb_accepts);
        if (on_hclk) begin
          repeat (offset) @(posedge hclk);
          #1;
        end else begin
          repeat (offset) @(posedge pclk);
          #1;
        end
        case (reset_kind)
          0: pulse_prst(1'b1);
          1: begin
            assert_hresetn();
            hold_hresetn();
          end
          default: pulse_sw_reset();
        endcase
      end
    join

    // Recover and check the write
    if (reset_kind == 0) begin
      wait_pclk_ready(1'b1);
    end else if (reset_kind == 1) begin
      restore_registers(saved);
    end
    if (reset_kind == 2 && response != RESP_OKAY) begin
      fail($sformatf("table write with pwr_sw_rst_n at %0d: %s", offset, resp_name(response)));
    end
    check_old_or_new(DG_R, code, old_value, new_value, response == RESP_OKAY,
                     $sformatf("reset %0d at %0s cycle %0d of a table write", reset_kind, on_hclk ? "hclk" : "pclk",
                               offset));

    // Play one frame and compare it
    pclk_wait(10);
    push_small_frame(0);
    wait_done(20000, "frame after a reset");
  endtask

  task automatic test_resets_sweep();
    logic [31:0] saved [0:7];
    int handshake;
    int steps;
    start_small_case();
    start_traffic();
    wait_frames(1, 20000, "first frame");

    // All resets together in mid-traffic
    saved = reg_shadow;
    wait_output_line(2, "resets together");
    traffic_on = 0;
    coef_pause = 0;
    pclk_align();
    ahb_hresetn = 1'b0;
    pwr_sw_rst_n = 1'b0;
    assert_prst(1'b1);
    reset_reg_shadow();
    wait_prst_length();
    @(posedge hclk);
    #1;
    ahb_hresetn = 1'b1;
    pwr_sw_rst_n = 1'b1;
    prst_n = 1'b1;
    restore_registers(saved);
    wait_pclk_ready(1'b1);
    start_traffic();
    wait_frames(2, 20000, "frames after all resets");
    drain("resets together");
    note("all resets together: passed");

    // Measure one table-write handshake with the pipeline idle
    ahb_write(table_address(DG_R, free_codes[0]), {16'h0, table_value(DG_R, free_codes[0])});
    handshake = int'(ahb_last_wait);
    note($sformatf("a table write takes %0d pclk cycles with the pipeline idle", handshake));

    // Sweep each reset over every pclk and hclk cycle of the handshake
    steps = 0;
    for (int kind = 0; kind < 3 + zero; kind++) begin
      for (int offset = 0; offset <= handshake + 2; offset++) begin
        sweep_step(kind, 1'b0, offset, free_codes[steps % free_count]);
        steps++;
      end
      for (int offset = 0; offset <= (handshake + 1) / 2 + 2; offset++) begin
        sweep_step(kind, 1'b1, offset, free_codes[steps % free_count]);
        steps++;
      end
      note($sformatf("reset %0d swept over the handshake: passed", kind));
    end
    report_frames("resets_sweep");
    check_tables_bist("tables after the sweep");
  endtask

  task automatic test_standby();
    int frames_before;
    logic [31:0] status;
    logic [31:0] ctrl;
    logic [31:0] data;
    int taken_video;
    int taken_coef;
    longint iso_cycle;
    start_small_case();
    ctrl = reg_shadow[1];

    // With IN_EN set the inputs wait for a frame, so the partition is not idle
    pclk_wait(4);
    if (vid_ready !== 1'b1 || coef_ready !== 1'b1 || pwr_sw_idle !== 1'b0) begin
      fail($sformatf("inputs waiting for a frame: vid_ready %0d, coef_ready %0d, pwr_sw_idle %0d", vid_ready,
                     coef_ready, pwr_sw_idle));
    end
    read_status(status);
    if (status[2] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h shows SW_IDLE while the inputs wait for a frame", status));
    end

    // Two frames, then IN_EN cleared after the complete frame
    push_small_frame(0);
    push_small_frame(1);
    while (!sources_done()) begin
      @(posedge pclk);
    end
    #1;
    check_idle_ready = 1;
    idle_rise_seen = 0;
    ahb_write(REG_CTRL, ctrl & ~IN_EN);
    wait_done(20000, "frames before standby");
    for (int polls = 0; polls < 100 + zero; polls++) begin
      read_status(status);
      if (status[2] == 1'b1) begin
        break;
      end
    end
    if (status[2] !== 1'b1) begin
      fail("STATUS.SW_IDLE did not rise after IN_EN was cleared");
    end
    if (!idle_rise_seen) begin
      fail("pwr_sw_idle did not rise after IN_EN was cleared");
    end else if (idle_rise_pending > 8) begin
      fail($sformatf("pwr_sw_idle rose with %0d output pixels still to come", idle_rise_pending));
    end
    report_frames("before standby");

    // Enter standby with isolation, then the partition reset
    pclk_align();
    pwr_iso_en = 1'b1;
    iso_cycle = pcycle;
    blank_check = 1;
    blank_width = dst_width;
    blank_height = dst_height;
    blank_period = 528;
    blank_period_alt = 528;
    blank_first_exact = (iso_cycle + 10 < last_live_start + 528);
    pclk_wait(5);
    pwr_sw_rst_n = 1'b0;
    check_idle_ready = 0;
    note("standby entered");

    // Offer the next frames; the ports must not take them
    push_small_frame(0);
    push_small_frame(1);
    taken_video = video_taken;
    taken_coef = coef_taken;

    // Blank lines, tables and registers in standby
    read_status(status);
    if (status[2] !== 1'b1) begin
      fail("STATUS.SW_IDLE low in standby");
    end
    ahb_check(table_address(PWM_R, 100), {16'h0, table_value(PWM_R, 100)}, "table in standby");
    ahb_write(table_address(DG_R, 200), {16'h0, table_value(DG_R, 200)});
    while (blank_lines < 2 * dst_height + 2) begin
      @(posedge pclk);
    end
    #1;

    // A short LINE_PERIOD acts as DST_WIDTH + 2
    blank_period_alt = dst_width + 2;
    ahb_write(REG_LINE_PERIOD, 32'd10);
    repeat (3 + zero) begin
      wait_line_start();
    end
    blank_period = dst_width + 2;
    blank_period_alt = dst_width + 2;
    repeat (dst_height + 1) begin
      wait_line_start();
    end
    blank_period_alt = 528;
    ahb_write(REG_LINE_PERIOD, 32'h210);
    repeat (3 + zero) begin
      wait_line_start();
    end
    blank_period = 528;
    repeat (2 + zero) begin
      wait_line_start();
    end
    if (video_taken != taken_video || coef_taken != taken_coef) begin
      fail("a port took words in standby");
    end
    note($sformatf("%0d blank lines in standby", blank_lines));

    // Leave standby: partition reset, isolation, then IN_EN
    pclk_align();
    pwr_sw_rst_n = 1'b1;
    pclk_wait(6);
    pwr_iso_en = 1'b0;
    pclk_wait(2);
    ahb_write(REG_CTRL, ctrl);
    wait_done(40000, "frames after standby");
    blank_check = 0;
    report_frames("after standby");

    // Clear OUT_EN in mid-frame: the line completes, blank lines follow, and the next frame after OUT_EN is live
    push_small_frame(0);
    push_small_frame(1);
    push_small_frame(0);
    wait_output_line(3, "OUT_EN cleared in mid-frame");
    allow_drop = 1;
    blank_check = 1;
    blank_period = 528;
    blank_period_alt = 528;
    blank_first_exact = 0;
    taken_video = blank_lines;
    ahb_write(REG_CTRL, ctrl & ~OUT_EN);
    while (blank_lines < taken_video + 1) begin
      @(posedge pclk);
    end
    #1;
    ahb_write(REG_CTRL, ctrl);
    push_small_frame(1);
    push_small_frame(0);
    wait_done(40000, "frames after OUT_EN is set again");
    allow_drop = 0;
    blank_check = 0;
    if (dropped_frames == 0) begin
      fail("no frame was dropped while OUT_EN was low");
    end
    report_frames("after OUT_EN off and on");

    // Assert prst_n in mid-frame, then take video from the next frame start
    push_small_frame(0);
    push_small_frame(1);
    push_small_frame(0);
    wait_output_line(3, "prst_n in mid-frame");
    if (vseg_head != cseg_head || !video_active || !coef_active) begin
      fail("bench timing: the sources are not inside the same frame at prst_n");
    end
    pclk_align();
    assert_prst(1'b0);

    // The frame in progress is dropped, the ones queued behind it are received whole
    for (int s = vseg_head + 1; s < vseg_tail; s++) begin
      push_expect((((pred_index - vseg_frame[s % QUEUE_SIZE]) % 4 + 4) % 4) * SMALL_STRIDE +
                  expect_frame_offset[vseg_frame[s % QUEUE_SIZE]],
                  (((pred_index - vseg_frame[s % QUEUE_SIZE]) % 4 + 4) % 4) * SMALL_STRIDE +
                  expect_frame_offset[vseg_frame[s % QUEUE_SIZE] + 1], pred_index % 4);
      pred_index++;
    end
    wait_prst_length();
    prst_n = 1'b1;
    wait_done(40000, "frames after prst_n in mid-frame");
    report_frames("after prst_n in mid-frame");
    check_status_clean("standby");

    // One-pixel lines, so the last pixel of the last frame goes through the pipeline alone
    make_plain_case("narrow", 1, 5, 2, 0);
    load_tables_bist();
    setup_registers();
    play_case();
    while (!sources_done()) begin
      @(posedge pclk);
    end
    #1;
    check_idle_ready = 1;
    idle_rise_seen = 0;
    idle_watch_high = 0;
    idle_watch = 1;
    ahb_write(REG_CTRL, reg_shadow[1] & ~IN_EN);
    wait_done(20000, "narrow frames");
    pclk_wait(20);
    read_status(status);
    if (status[2] !== 1'b1) begin
      fail("STATUS.SW_IDLE low after the narrow frames");
    end
    idle_watch = 0;
    check_idle_ready = 0;
    if (!idle_watch_high) begin
      fail("pwr_sw_idle did not rise after the narrow frames");
    end else begin
      note($sformatf("pwr_sw_idle rose %0d cycles before the last live pixel", last_live_pixel - idle_watch_rise));

      // Isolation acts two edges after the rise and the lookup takes four more, so nothing may come later
      if (last_live_pixel > idle_watch_rise + 5) begin
        fail($sformatf("live pixel %0d cycles after pwr_sw_idle rose", last_live_pixel - idle_watch_rise));
      end
    end
    report_frames("narrow frames");

    // Isolate and reset the partition in mid-line, then leave standby with IN_EN low
    make_plain_case("wide", 200, 4, 2, 0);
    setup_registers();
    frames_before = frames_done;
    play_case();
    while (!sources_done()) begin
      @(posedge pclk);
    end
    #1;
    ahb_write(REG_CTRL, reg_shadow[1] & ~IN_EN);
    while (efr_tail - efr_head > 1 || current_output_line() < 1) begin
      @(posedge pclk);
    end
    wait_line_start();
    pclk_wait(50);
    allow_drop = 1;
    allow_resync = 1;
    pwr_iso_en = 1'b1;
    pclk_wait(5);
    pwr_sw_rst_n = 1'b0;
    pclk_wait(6);
    pwr_sw_rst_n = 1'b1;
    pclk_wait(6);
    idle_watch_high = 0;
    idle_watch = 1;
    pwr_iso_en = 1'b0;
    pclk_wait(300);
    idle_watch = 0;
    if (!idle_watch_high) begin
      fail("pwr_sw_idle low after standby with IN_EN low");
    end
    if (frames_done - frames_before != 1) begin
      fail($sformatf("%0d frames out before the partition was isolated in mid-line, expected 1",
                     frames_done - frames_before));
    end
    note("partition isolated and reset in mid-line: idle after standby with IN_EN low");

    // Both frames again after IN_EN
    frames_before = frames_done;
    ahb_write(REG_CTRL, reg_shadow[1] | IN_EN);
    first_index = pred_index % 4;
    play_case();
    wait_done(40000, "frames after an isolation in mid-line");
    allow_drop = 0;
    allow_resync = 0;
    if (frames_done - frames_before != 2) begin
      fail($sformatf("%0d of 2 frames matched after an isolation in mid-line", frames_done - frames_before));
    end
    report_frames("after an isolation in mid-line");
  endtask

  task automatic test_errors();
    logic [31:0] status;
    load_case("errors");
    load_tables_bist();
    setup_registers();
    read_status(status);
    if ((status & (SRC_ERR | COEF_ERR)) != 0) begin
      fail($sformatf("STATUS 0x%08h shows an error before video", status));
    end

    // Count every error event of both frames against the model
    start_error_watch();
    play_case();
    wait_done(100000, "errors");
    pclk_wait(200);
    stop_error_watch("errors");
    if (frames_done != frame_count) begin
      fail($sformatf("errors: %0d of %0d frames matched", frames_done, frame_count));
    end
    report_frames("errors");

    // Frame 1 ended with a long line and its coefficient frame stopped at line 8, so the next frame start counts,
    // and a stray frame start in line 4 adds a source error
    run_plain_case("plain after errors", 2, 9, 1, 1, 4);
    read_status(status);
    if (status[1:0] !== 2'b11) begin
      fail($sformatf("STATUS 0x%08h after a stray frame start and a coefficient frame start at line 8 of 12", status));
    end

    // Clear the sticky bits one at a time
    ahb_write(REG_STATUS, 32'h0);
    read_status(status);
    if (status[1:0] !== 2'b11) begin
      fail($sformatf("STATUS 0x%08h after writing zeros", status));
    end
    ahb_write(REG_STATUS, SRC_ERR);
    read_status(status);
    if (status[1:0] !== 2'b10) begin
      fail($sformatf("STATUS 0x%08h after clearing SRC_ERR", status));
    end
    ahb_write(REG_STATUS, COEF_ERR);
    read_status(status);
    if (status[1:0] !== 2'b00) begin
      fail($sformatf("STATUS 0x%08h after clearing COEF_ERR", status));
    end
    note("STATUS error bits set and cleared one at a time");

    // Clean frames of an odd height count their coefficient lines without an error
    run_plain_case("plain", 3, 7, 2, 1, 0);
    check_status_clean("plain frames after the errors case");
  endtask

  task automatic test_bist();
    logic [63:0] patterns [0:4];
    int addresses [0:5];
    int depth;
    int row;
    logic [63:0] mask;
    logic [31:0] data;
    bist_check_on = 1;
    bist_expect_known = 0;
    for (int select = 0; select < 12; select++) begin
      for (int entry = 0; entry < 1024; entry++) begin
        macro_known[select][entry] = 0;
      end
    end
    pclk_align();
    bist_off(2);
    bist_first_read();

    for (int select = 0; select < 12 + zero; select++) begin
      depth = macro_depth(select);
      patterns = '{64'hFFFFFFFFFFFFFFFF, 64'h0, 64'h5555555555555555, 64'hAAAAAAAAAAAAAAAA,
                   {test_random(), test_random()}};
      addresses = '{0, 1, (depth / 2) ^ 16'h55, depth - 1, int'(test_random() % depth), int'(test_random() % depth)};

      // Full-mask writes, with bit 9 set on the 512-word macros
      for (int a = 0; a < 6 + zero; a++) begin
        bist_cycle(1'b1, select, 1'b0, addresses[a] | ((depth == 512) ? 512 : 0), patterns[a % 5] ^ 64'(a),
                   64'hFFFFFFFFFFFFFFFF, 1'b1, 1'b1, 1'b0);
      end

      // Back-to-back reads pin the latency, with data and a full mask that a read must not write
      for (int a = 0; a < 6 + zero; a++) begin
        bist_cycle(1'b1, select, 1'b0, addresses[a], ~patterns[a % 5], 64'hFFFFFFFFFFFFFFFF, 1'b1, 1'b0, 1'b1);
      end
      bist_off(3);

      // Write the other half of a 1024-word macro at the same low bits, then read both halves
      if (depth == 1024) begin
        for (int a = 0; a < 6 + zero; a++) begin
          bist_cycle(1'b1, select, 1'b0, addresses[a] ^ 512, ~patterns[(a + 2) % 5] ^ 64'(a << 8),
                     64'hFFFFFFFFFFFFFFFF, 1'b1, 1'b1, 1'b0);
        end
        for (int a = 0; a < 6 + zero; a++) begin
          bist_cycle(1'b1, select, 1'b0, addresses[a], 64'h0, 64'h0, 1'b1, 1'b0, 1'b1);
          bist_cycle(1'b1, select, 1'b0, addresses[a] ^ 512, 64'h0, 64'h0, 1'b1, 1'b0, 1'b1);
        end
        bist_off(3);
      end

      // Partial-mask writes, each read in the next cycle
      for (int a = 0; a < 6 + zero; a++) begin
        mask = {test_random(), test_random()};
        bist_cycle(1'b1, select, 1'b0, addresses[a], ~patterns[a % 5], mask, 1'b1, 1'b1, 1'b0);
        bist_cycle(1'b1, select, 1'b0, addresses[a], 64'h0, 64'h0, 1'b1, 1'b0, 1'b1);
      end
      bist_off(7);
    end

    // Port B of the error macro, both ways
    for (int a = 0; a < 8 + zero; a++) begin
      row = int'(test_random() % 512);
      bist_cycle(1'b1, 5, 1'b0, row, {test_random(), test_random()}, 64'hFFFFFFFFFFFFFFFF, 1'b1, 1'b1, 1'b0);
      bist_cycle(1'b1, 5, 1'b1, row, 64'h0, 64'h0, 1'b1, 1'b0, 1'b1);
      row = int'(test_random() % 512);
      bist_cycle(1'b1, 5, 1'b1, row, {test_random(), test_random()}, 64'hFFFFFFFFFFFFFFFF, 1'b1, 1'b1, 1'b0);
      bist_cycle(1'b1, 5, 1'b0, row, 64'h0, 64'h0, 1'b1, 1'b0, 1'b1);
    end
    bist_off(7);

    // Controls without bist_en, which make no read
    bist_controls_alone();

    // bist_port_b does nothing on another macro, and no macro answers above 11
    bist_cycle(1'b1, 7, 1'b1, 1, 64'h0, 64'h0, 1'b1, 1'b0, 1'b1);
    for (int select = 12; select < 16 + zero; select++) begin
      bist_cycle(1'b1, select, 1'b0, 3, 64'h0, 64'h0, 1'b1, 1'b0, 1'b1);
    end
    bist_off(8);
    note($sformatf("%0d BIST reads checked at a latency of 5 cycles", bist_reads_checked));
    if (bist_reads_checked < 150) begin
      fail($sformatf("only %0d BIST reads checked", bist_reads_checked));
    end

    // The functional port sees what BIST wrote, and the other way round
    for (int table_number = 0; table_number < 6 + zero; table_number++) begin
      ahb_check(table_address(table_number, 1023), {16'h0, table_value(table_number, 1023)}, "table written by BIST");
      ahb_write(table_address(table_number, 0), {16'h0, 16'(test_random())});
    end
    pclk_align();
    for (int table_number = 0; table_number < 6 + zero; table_number++) begin
      bist_cycle(1'b1, 6 + table_number, 1'b0, 0, 64'h0, 64'h0, 1'b1, 1'b0, 1'b1);
    end
    bist_off(8);
    bist_check_on = 0;

    // Play frames of changing size back to back. They run here, as the sign-off takes no more runs.
    run_size_changes();
  endtask

  // Clear bist_dout with both resets and take the first read on the fourth edge after them. The port's
  // registers hold bist_men and bist_ren through the resets, with bist_en low, which is no access.
  task automatic bist_first_read();
    logic [63:0] word;
    int address;
    int errors_before;
    errors_before = error_count;
    word = {test_random(), test_random()};
    address = int'(test_random() % 512);

    // Leave another word on bist_dout
    bist_cycle(1'b1, 3, 1'b0, address, word, 64'hFFFFFFFFFFFFFFFF, 1'b1, 1'b1, 1'b0);
    bist_cycle(1'b1, 3, 1'b0, address ^ 1, ~word, 64'hFFFFFFFFFFFFFFFF, 1'b1, 1'b1, 1'b0);
    bist_cycle(1'b1, 3, 1'b0, address ^ 1, 64'h0, 64'h0, 1'b1, 1'b0, 1'b1);
    bist_off(7);

    // Expect 0 from prst_n on, in every cycle until the read's data arrives
    prst_n = 1'b0;
    pwr_sw_rst_n = 1'b0;
    monitor_reset();
    pred_index = 0;
    bist_expect = 64'h0;
    bist_expect_known = 1;
    for (int i = 0; i < 8 + zero; i++) begin
      bist_cycle(1'b0, 3, 1'b0, address, 64'h0, 64'h0, 1'b1, 1'b0, 1'b1);
    end

    // Release both resets and read on the fourth edge
    prst_n = 1'b1;
    pwr_sw_rst_n = 1'b1;
    for (int i = 0; i < 3 + zero; i++) begin
      bist_cycle(1'b0, 3, 1'b0, address, 64'h0, 64'h0, 1'b1, 1'b0, 1'b1);
    end
    bist_cycle(1'b1, 3, 1'b0, address, 64'h0, 64'h0, 1'b1, 1'b0, 1'b1);
    bist_off(8);
    if (error_count == errors_before) begin
      note("bist_dout read 0 from prst_n on, and a read on the fourth edge after the resets returned its word");
    end
    wait_pclk_ready(1'b1);
  endtask

  // Raise bist_men and bist_ren with bist_en low, alone, next to reads and after an access that selects another
  // macro without reading it. None of these cycles is a read, so bist_dout keeps the last read's data.
  task automatic bist_controls_alone();
    logic [63:0] held;
    int selects [0:2];
    int errors_before;
    errors_before = error_count;
    selects = '{5, 6, 12};
    held = {test_random(), test_random()};

    // Leave other data in the error macro's read register
    bist_cycle(1'b1, 5, 1'b0, 77, ~held, 64'hFFFFFFFFFFFFFFFF, 1'b1, 1'b1, 1'b0);
    bist_cycle(1'b1, 5, 1'b0, 77, 64'h0, 64'h0, 1'b1, 1'b0, 1'b1);
    bist_off(6);

    // Read line buffer 1, then select the error macro, a table and no macro, each without a read
    bist_cycle(1'b1, 1, 1'b0, 300, held, 64'hFFFFFFFFFFFFFFFF, 1'b1, 1'b1, 1'b0);
    bist_cycle(1'b1, 1, 1'b0, 300, 64'h0, 64'h0, 1'b1, 1'b0, 1'b1);
    bist_off(6);
    foreach (selects[k]) begin
      bist_cycle(1'b1, selects[k], 1'b0, 77, 64'h0, 64'h0, 1'b0, 1'b0, 1'b0);
      for (int i = 0; i < 6 + zero; i++) begin
        bist_cycle(1'b0, selects[k], 1'b0, 77, 64'h0, 64'h0, 1'b1, 1'b0, 1'b1);
      end
    end
    bist_off(6);

    // Put the same cycles right before and after reads
    for (int i = 0; i < 4 + zero; i++) begin
      bist_cycle(1'b0, i, 1'b0, 300, 64'h0, 64'h0, 1'b1, i[0], 1'b1);
      bist_cycle(1'b1, 1, 1'b0, 300, 64'h0, 64'h0, 1'b1, 1'b0, 1'b1);
      bist_cycle(1'b0, 5, 1'b0, 77, 64'h0, 64'h0, 1'b1, 1'b0, 1'b1);
      bist_cycle(1'b1, 5, 1'b0, 77, 64'h0, 64'h0, 1'b0, 1'b0, 1'b0);
      bist_cycle(1'b0, 5, 1'b0, 77, 64'h0, 64'h0, 1'b1, 1'b0, 1'b1);
      bist_cycle(1'b0, 5, 1'b0, 77, 64'h0, 64'h0, 1'b1, 1'b0, 1'b1);
    end
    bist_off(8);
    if (error_count == errors_before) begin
      note("bist_dout held its read through bist_men and bist_ren without bist_en");
    end
  endtask

  // Play four frames of one color each through identity table entries at the colors' codes. Their sizes change
  // from frame to frame, and the input takes a frame's first row while the frame before is still in the resampler,
  // so each frame's first line starts while the frame before sends its last line. The last frame is so narrow that
  // its first line is read whole before it can start to send.
  task automatic run_size_changes();
    int source_width [0:3];
    int output_width [0:3];
    logic [31:0] step [0:3];
    logic [29:0] color [0:3];
    logic [47:0] data;
    logic [7:0] frame;
    int height;
    int code;
    int frames_before;
    source_width = '{64, 16, 24, 2};
    output_width = '{64, 32, 24, 2};
    step = '{32'h1000, 32'h0800, 32'h1000, 32'h1000};
    color = '{{10'd3, 10'd1020, 10'd3}, {10'd512, 10'd512, 10'd512}, {10'd200, 10'd300, 10'd400},
              {10'd700, 10'd800, 10'd900}};
    height = 3;
    case_name = "size_changes";

    // Write the table entries of the colors
    pclk_align();
    for (int f = 0; f < 4 + zero; f++) begin
      for (int c = 0; c < 3 + zero; c++) begin
        code = int'(color[f] >> (20 - 10 * c)) & 1023;
        bist_cycle(1'b1, 6 + c, 1'b0, code, 64'(code * 64), 64'hFFFF, 1'b1, 1'b1, 1'b0);
        bist_cycle(1'b1, 9 + c, 1'b0, code, 64'(code), 64'hFFFF, 1'b1, 1'b1, 1'b0);
      end
    end
    bist_off(4);

    // Set the first frame before video, and each later frame right after the start of the one before
    reg_count = 0;
    for (int f = 0; f < 4 + zero; f++) begin
      frame = (f == 0) ? 8'hFF : 8'(f - 1);
      case_regs[reg_count] = {frame, REG_SRC_SIZE, 32'((height << 16) | source_width[f])};
      case_regs[reg_count + 1] = {frame, REG_DST_SIZE, 32'((height << 16) | output_width[f])};
      case_regs[reg_count + 2] = {frame, REG_H_STEP, step[f]};
      reg_count += 3;
    end
    case_regs[reg_count] = {8'hFF, REG_V_STEP, 32'h1000};
    case_regs[reg_count + 1] = {8'hFF, REG_LINE_PERIOD, 32'h0210};
    case_regs[reg_count + 2] = {8'hFF, REG_CTRL, IN_EN | OUT_EN};
    reg_count += 3;

    // Build the streams, every output pixel in its frame's color
    video_count = 0;
    coef_count = 0;
    expect_count = 0;
    for (int f = 0; f < 4 + zero; f++) begin
      video_frame_offset[f] = video_count;
      coef_frame_offset[f] = 0;
      expect_frame_offset[f] = expect_count;
      data = {6'b0, color[f][29:20], 6'b0, color[f][19:10], 6'b0, color[f][9:0]};
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < source_width[f]; x++) begin
          video_words[video_count] = {(x == 0 && y == 0), (x == source_width[f] - 1), color[f]};
          video_count++;
        end
        for (int x = 0; x < output_width[f]; x++) begin
          expect_words[expect_count] = {2'b00, (x == 0 && y == 0), (x == 0), data};
          expect_count++;
        end
      end
    end
    video_frame_offset[4] = video_count;
    coef_frame_offset[4] = 0;
    expect_frame_offset[4] = expect_count;
    video_frames = 4;
    coef_frames = 0;
    expect_frames = 4;
    frame_count = 4;
    dst_width = output_width[0];
    dst_height = height;
    first_index = pred_index % 4;
    source_errors = 0;
    coef_errors = 0;

    // Play them and compare every pixel
    setup_registers();
    frames_before = frames_done;
    play_case();
    wait_done(20000, "size_changes");
    pclk_wait(50);
    if (frames_done - frames_before != 4) begin
      fail($sformatf("size_changes: %0d of 4 frames matched", frames_done - frames_before));
    end
    report_frames("size_changes");
  endtask

  // Start, watchdog and result

  initial begin
    $timeformat(-9, 1, " ns", 12);

    // Read the run options
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("h_taps=%d", h_taps)) begin
      h_taps = 2;
    end
    trace_lines = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", pclk_period)) begin
      pclk_period = 9.708;
    end
    hclk_period = 20.0;

    // Move the hclk phase with the seed. An odd number of ps keeps its edges clear of the pclk drive times.
    hclk_offset = 3.301 + ((seed - 1) % 7) * 2.718;

    // Wait at most a line plus the crossing of 6 hclk cycles and 2 registers
    table_wait_limit = LINE_CYCLES_MAX + int'($ceil(6.0 * hclk_period / pclk_period)) + 2;

    // Clear every bench variable, so no run depends on a start value
    bench_started = 0;
    test_ready = 0;
    zero = 0;
    error_count = 0;
    mismatch_count = 0;
    mismatch_prints = 0;
    pcycle = 0;
    hcycle = 0;
    last_pclk_edge = 0;
    last_hclk_edge = 0;
    test_rng = 32'h9E3779B9 ^ seed;
    video_rng = 32'h2545F491 ^ (seed * 3);
    coef_rng = 32'h6A09E667 ^ (seed * 7);
    ahb_lock = 0;
    ahb_tickets = 0;
    ahb_served = 0;
    ahb_hold = 0;
    ahb_accepts = 0;
    ahb_last_wait = 0;
    regs_pending = 0;
    vseg_head = 0;
    vseg_tail = 0;
    video_ptr = 0;
    video_active = 0;
    video_offered = 0;
    video_taken = 0;
    video_starts_taken = 0;
    start_edge = 0;
    start_ready_edge = 0;
    start_wait_check = 0;
    held_starts = 0;
    error_watch_on = 0;
    error_watch_busy = 0;
    source_seen = 0;
    coef_seen = 0;
    video_gap_percent = 0;
    video_burst_permille = 0;
    video_gap_left = 0;
    cseg_head = 0;
    cseg_tail = 0;
    coef_ptr = 0;
    coef_active = 0;
    coef_offered = 0;
    coef_taken = 0;
    coef_gap_percent = 0;
    coef_burst_permille = 0;
    coef_gap_left = 0;
    coef_pause = 0;
    monitor_on = 0;
    efr_head = 0;
    efr_tail = 0;
    expect_ptr = 0;
    allow_drop = 0;
    allow_resync = 0;
    last_line_start = 0;
    last_line_kind = LINE_NONE;
    last_live_start = 0;
    line_cycles_max = 0;
    measure_lines = 0;
    live_frames = 0;
    frames_done = 0;
    dropped_frames = 0;
    blank_lines = 0;
    live_pixels = 0;
    live_line_starts = 0;
    blank_check = 0;
    blank_width = 0;
    blank_height = 1;
    blank_period = 0;
    blank_period_alt = 0;
    blank_first_exact = 0;
    sw_reset_edges = 0;
    iso_edges = 0;
    quiet_edges = 0;
    ready_history = 3'b000;
    idle_fault_seen = 0;
    reset_set_watch = 0;
    reset_set_fault = 0;
    prst_rise_edge = 0;
    prst_line_due = 0;
    prst_blank_checks = 0;
    check_idle_ready = 0;
    idle_watch = 0;
    idle_watch_high = 0;
    idle_watch_rise = 0;
    last_live_pixel = 0;
    idle_rise_pending = 0;
    idle_rise_seen = 0;
    traffic_on = 0;
    traffic_next = 0;
    reads_on = 0;
    reads_done = 0;
    read_wait_max = 0;
    bus_traffic_on = 0;
    bus_transfers = 0;
    bist_check_on = 0;
    bist_expect_known = 0;
    bist_expect = 0;
    bist_reads_checked = 0;
    free_count = 0;
    for (int slot = 0; slot < 16 + zero; slot++) begin
      bist_ring_edge[slot] = -1;
      bist_ring_known[slot] = 0;
      bist_ring_data[slot] = 0;
    end
    for (int select = 0; select < 12 + zero; select++) begin
      for (int entry = 0; entry < 1024; entry++) begin
        macro_shadow[select][entry] = 0;
        macro_known[select][entry] = 0;
      end
    end
    reset_reg_shadow();

    // Drive every input, resets asserted
    pclk = 1'b0;
    hclk = 1'b0;
    prst_n = 1'b0;
    ahb_hresetn = 1'b0;
    pwr_sw_rst_n = 1'b0;
    pwr_iso_en = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 20'h0;
    vid_valid = 1'b0;
    vid_data = 30'h0;
    vid_frame_start = 1'b0;
    vid_line_end = 1'b0;
    coef_valid = 1'b0;
    coef_data = 64'h0;
    coef_frame_start = 1'b0;
    coef_line_end = 1'b0;
    hready_hold_low = 1'b0;
    ahb_idle();
    ahb_hwdata = 32'h0;
    bist_en = 1'b0;
    bist_sel = 4'h0;
    bist_port_b = 1'b0;
    bist_addr = 10'h0;
    bist_din = 64'h0;
    bist_mask = 64'h0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;

    // Run time allowed in simulated time
    case (test_name)
      "workload": watchdog_us = 900;
      "binning": watchdog_us = 800;
      "upscale": watchdog_us = 700;
      "stalls": watchdog_us = 900;
      "ahb": watchdog_us = 2500;
      "resets": watchdog_us = 5000;
      "resets_sweep": watchdog_us = 8000;
      "standby": watchdog_us = 2500;
      "errors": watchdog_us = 300;
      "bist": watchdog_us = 50;
      default: begin
        watchdog_us = 100;
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    note($sformatf("test %s, seed %0d, H_TAPS %0d, pclk %0.3f ns, hclk %0.3f ns", test_name, seed, h_taps,
                   pclk_period, hclk_period));

    fork
      forever begin
        #(pclk_period / 2.0);
        pclk = ~pclk;
      end
      begin
        #(hclk_offset);
        forever begin
          hclk = ~hclk;
          #(hclk_period / 2.0);
        end
      end
      begin
        #(watchdog_us * 1000.0);
        $display("[%t] watchdog: test %s still running after %0.0f us", $realtime, test_name, watchdog_us);
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
      end
    join_none
    bench_started = 1;

    reset_all();
    test_ready = 1;
  end

  // End the run with its figures and verdict
  task automatic finish_run();
    $display("FIGURE cycles %0d", pcycle);
    note($sformatf("test %s finished with %0d errors (%0d output mismatches)", test_name, error_count, mismatch_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Each test runs in a process of its own

  initial begin
    #1;
    wait (test_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    #1;
    wait (test_ready);
    if (test_name == "binning") begin
      test_binning();
      finish_run();
    end
  end

  initial begin
    #1;
    wait (test_ready);
    if (test_name == "upscale") begin
      test_upscale();
      finish_run();
    end
  end

  initial begin
    #1;
    wait (test_ready);
    if (test_name == "stalls") begin
      test_stalls();
      finish_run();
    end
  end

  initial begin
    #1;
    wait (test_ready);
    if (test_name == "ahb") begin
      test_ahb();
      finish_run();
    end
  end

  initial begin
    #1;
    wait (test_ready);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    #1;
    wait (test_ready);
    if (test_name == "resets_sweep") begin
      test_resets_sweep();
      finish_run();
    end
  end

  initial begin
    #1;
    wait (test_ready);
    if (test_name == "standby") begin
      test_standby();
      finish_run();
    end
  end

  initial begin
    #1;
    wait (test_ready);
    if (test_name == "errors") begin
      test_errors();
      finish_run();
    end
  end

  initial begin
    #1;
    wait (test_ready);
    if (test_name == "bist") begin
      test_bist();
      finish_run();
    end
  end

endmodule
