// Reset testbench for the final netlists

`timescale 1ns/1ps

module lsc_xreset_tb;

  localparam int CONTROLS = 8;
  localparam int AHB_TIMEOUT = 200;

  // Run options
  real pclk_period;
  real hclk_period;
  bit skip_hresetn;

  // Progress and results
  int error_count;
  bit armed;
  int pclk_edges;
  int hclk_edges;
  int unknown_count [0:CONTROLS-1];
  int video_taken;
  int coef_taken;
  int pixels_sent;
  int line_starts;
  int vid_ready_highs;
  logic [31:0] id_value;

  // Clocks and resets
  logic pclk;
  logic hclk;
  logic prst_n;
  logic ahb_hresetn;

  // Video and coefficient inputs
  logic        vid_valid;
  logic [29:0] vid_data;
  logic        vid_frame_start;
  logic        vid_line_end;
  logic        coef_valid;
  logic [63:0] coef_data;
  logic        coef_frame_start;
  logic        coef_line_end;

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

  // Power control, scan and BIST
  logic        pwr_iso_en;
  logic        pwr_sw_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [19:0] scan_in;
  logic        bist_en;
  logic [3:0]  bist_sel;
  logic        bist_port_b;
  logic [9:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_mask;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;

  // Outputs
  logic        vid_ready;
  logic        coef_ready;
  logic        ser_valid;
  logic [47:0] ser_data;
  logic        ser_line_start;
  logic        ser_subframe_start;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        pwr_sw_idle;
  logic [19:0] scan_out;
  logic [63:0] bist_dout;

  // Model the bus of a single slave
  assign ahb_hready = ahb_hreadyout;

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

  // Control outputs under check
  wire [CONTROLS-1:0] controls = {ahb_hreadyout, ahb_hresp, vid_ready, coef_ready, ser_valid, ser_line_start,
                                  ser_subframe_start, pwr_sw_idle};

  function automatic string control_name(input int index);
    case (index)
      7: return "ahb_hreadyout";
      6: return "ahb_hresp";
      5: return "vid_ready";
      4: return "coef_ready";
      3: return "ser_valid";
      2: return "ser_line_start";
      1: return "ser_subframe_start";
      default: return "pwr_sw_idle";
    endcase
  endfunction

  task automatic check_controls(input string when);
    if (!armed || !$isunknown(controls)) begin
      return;
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknown_count[index] == 0) begin
          error_count++;
          $display("[%t] xreset: FAIL: %s is %b %s", $realtime, control_name(index), controls[index], when);
        end
        unknown_count[index]++;
      end
    end
  endtask

  // Check at every change and between clock edges
  always @(controls) begin
    check_controls("after reset");
  end

  always @(negedge pclk) begin
    check_controls("at a pclk sample");
  end

  always @(negedge hclk) begin
    check_controls("at an hclk sample");
  end

  // Clocks

  initial begin
    pclk = 1'b0;
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin
    hclk = 1'b0;
    #3.301;
    forever begin
      hclk = ~hclk;
      #(hclk_period / 2.0);
    end
  end

  always @(posedge pclk) begin
    pclk_edges++;
  end

  always @(posedge hclk) begin
    hclk_edges++;
  end

  // AHB master, one transfer at a time
  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waits;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_htrans = 2'b10;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < AHB_TIMEOUT);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < AHB_TIMEOUT);
    rdata = ahb_hrdata;
    if (waits >= AHB_TIMEOUT) begin
      $display("[%t] xreset: AHB 0x%04h gave no response", $realtime, address);
    end
    #1;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  // Video and coefficients: frames of 16 x 4 words, offered at every cycle
  bit stream_on;
  int video_index;
  int coef_index;

  always @(posedge pclk) begin
    if (vid_valid === 1'b1 && vid_ready === 1'b1) begin
      video_taken++;
      video_index = (video_index + 1) % 64;
    end
    if (coef_valid === 1'b1 && coef_ready === 1'b1) begin
      coef_taken++;
      coef_index = (coef_index + 1) % 64;
    end
    if (ser_valid === 1'b1) begin
      pixels_sent++;
    end
    if (ser_valid === 1'b1 && ser_line_start === 1'b1) begin
      line_starts++;
    end
    if (vid_ready === 1'b1) begin
      vid_ready_highs++;
    end
    #1;
    vid_valid = stream_on;
    vid_frame_start = (video_index == 0);
    vid_line_end = (video_index % 16 == 15);
    vid_data = {10'(video_index * 37), 10'(video_index * 11), 10'(video_index * 5)};
    coef_valid = stream_on;
    coef_frame_start = (coef_index == 0);
    coef_line_end = (coef_index % 16 == 15);
    coef_data = {16'h0, 16'h1000, 16'h1000, 16'h1000} ^ 64'(coef_index);
  end

  // Hold a reset for 8 pclk and 4 hclk edges
  task automatic wait_reset_length();
    int pclk_start;
    int hclk_start;
    pclk_start = pclk_edges;
    hclk_start = hclk_edges;
    wait (pclk_edges - pclk_start >= 8 && hclk_edges - hclk_start >= 4);
    @(posedge pclk);
    #1;
  endtask

  initial begin
    logic [31:0] status;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("period_ns=%f", pclk_period)) begin
      pclk_period = 9.708;
    end
    hclk_period = 20.0;
    skip_hresetn = $test$plusargs("skip_hresetn");
    error_count = 0;
    armed = 0;
    pclk_edges = 0;
    hclk_edges = 0;
    video_taken = 0;
    coef_taken = 0;
    pixels_sent = 0;
    line_starts = 0;
    vid_ready_highs = 0;
    video_index = 0;
    coef_index = 0;
    stream_on = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_count[index] = 0;
    end

    // Drive every input, resets asserted
    prst_n = 1'b0;
    ahb_hresetn = skip_hresetn ? 1'b1 : 1'b0;
    pwr_sw_rst_n = 1'b0;
    pwr_iso_en = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    bist_en = 1'b0;
    bist_sel = '0;
    bist_port_b = 1'b0;
    bist_addr = '0;
    bist_din = '0;
    bist_mask = '0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    $display("xreset: both final netlists from an unknown state, pclk %0.3f ns, hclk %0.3f ns", pclk_period,
             hclk_period);
    if (skip_hresetn) begin
      $display("xreset: bad input: ahb_hresetn is never asserted");
    end

    // Resets for their minimum length, then every control output must be known
    wait_reset_length();
    armed = 1;
    check_controls("at the end of the minimum reset");
    $display("[%t] xreset: resets held for %0d pclk and %0d hclk edges, controls %b", $realtime, pclk_edges,
             hclk_edges, controls);
    @(posedge hclk);
    #1;
    ahb_hresetn = 1'b1;
    @(posedge pclk);
    #1;
    prst_n = 1'b1;
    pwr_sw_rst_n = 1'b1;

    // Registers, then a running stream of small frames
    ahb_transfer(1'b0, 16'h0000, 32'h0, id_value);
    $display("[%t] xreset: ID reads 0x%08h", $realtime, id_value);
    if (id_value !== 32'h4C530001) begin
      error_count++;
      $display("[%t] xreset: FAIL: ID reads 0x%08h, expected 0x4C530001", $realtime, id_value);
    end
    for (int polls = 0; polls < 50; polls++) begin
      ahb_transfer(1'b0, 16'h0008, 32'h0, status);
      if (status[3] === 1'b1) begin
        break;
      end
    end
    ahb_write(16'h000C, 32'h0004_0010);
    ahb_write(16'h0010, 32'h0004_0010);
    ahb_write(16'h001C, 32'h0000_0040);
    ahb_write(16'h0004, 32'h0000_0003);
    stream_on = 1;
    repeat (1500) @(posedge pclk);

    // Partition reset and standby, each with the stream running
    pwr_sw_rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    pwr_sw_rst_n = 1'b1;
    repeat (500) @(posedge pclk);
    #1;
    pwr_iso_en = 1'b1;
    repeat (300) @(posedge pclk);
    #1;
    pwr_iso_en = 1'b0;
    repeat (700) @(posedge pclk);
    #1;
    stream_on = 0;
    repeat (200) @(posedge pclk);

    // Verdict
    $display("xreset: %0d pclk edges, %0d video and %0d coefficient words taken, %0d pixels and %0d line starts sent",
             pclk_edges, video_taken, coef_taken, pixels_sent, line_starts);
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      $display("xreset: %-18s %0d unknown samples", control_name(index), unknown_count[index]);
    end
    if (line_starts == 0 || vid_ready_highs == 0) begin
      error_count++;
      $display("xreset: FAIL: the outputs did not run (%0d line starts, vid_ready high %0d cycles)", line_starts,
               vid_ready_highs);
    end
    if (error_count == 0) begin
      $display("XRESET PASS");
    end else begin
      $display("XRESET FAIL");
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
