// Scan shift testbench

`timescale 1ns/1ps

module lsc_scan_tb;

  localparam int CHAINS = 20;
  localparam int LENGTH_MAX = 1024;
  localparam int WINDOW_MIN = 64;

  // Run options
  string lengths_file;
  real period_ns;
  int wrong_chain;
  int wrong_by;

  // Expected and measured chains
  logic [31:0] expected_length [0:CHAINS-1];
  int measured_length [0:CHAINS-1];
  int longest;
  int shifts;
  int error_count;

  // Shifted bits, one word per cycle
  logic [CHAINS-1:0] pattern [0:2*LENGTH_MAX+WINDOW_MIN];
  logic [CHAINS-1:0] captured [0:2*LENGTH_MAX+WINDOW_MIN];

  // Clocks and resets
  logic pclk;
  logic hclk;
  logic prst_n;
  logic ahb_hresetn;

  // Functional inputs, held quiet
  logic        vid_valid;
  logic [29:0] vid_data;
  logic        vid_frame_start;
  logic        vid_line_end;
  logic        coef_valid;
  logic [63:0] coef_data;
  logic        coef_frame_start;
  logic        coef_line_end;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic        ahb_hwrite;
  logic [1:0]  ahb_htrans;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        pwr_iso_en;
  logic        pwr_sw_rst_n;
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
  logic [63:0] bist_dout;

  // Scan
  logic        scan_en;
  logic        scan_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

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

  // Step a xorshift generator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic string chain_name(input int chain);
    if (chain < 12) begin
      return "partition pclk";
    end
    if (chain < 17) begin
      return "top pclk";
    end
    return "top hclk";
  endfunction

  // Find the one delay at which scan_out repeats scan_in
  function automatic int find_delay(input int chain);
    bit agrees;
    int found;
    found = -1;
    for (int delay = 1; delay <= shifts - WINDOW_MIN; delay++) begin
      agrees = 1;
      for (int cycle = delay; cycle < shifts && agrees; cycle++) begin
        if (captured[cycle][chain] !== pattern[cycle - delay][chain]) begin
          agrees = 0;
        end
      end
      if (agrees) begin
        if (found >= 0) begin
          return -2;
        end
        found = delay;
      end
    end
    return found;
  endfunction

  initial begin
    logic [31:0] seed_state;
    int bits_compared;
    int unknown_after;
    $timeformat(-9, 1, " ns", 12);
    error_count = 0;

    // Read the run options
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("FAIL: no +lengths=FILE with the stitched chain lengths");
      $display("SCAN FAIL");
      $fatal(1, "no lengths");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 40.0;
    end
    if (!$value$plusargs("wrong_chain=%d", wrong_chain)) begin
      wrong_chain = -1;
    end
    if (!$value$plusargs("wrong_by=%d", wrong_by)) begin
      wrong_by = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length[chain] = 32'hFFFFFFFF;
    end
    $readmemh(lengths_file, expected_length);

    // Check the stitched lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected_length[chain] === 32'hFFFFFFFF || $isunknown(expected_length[chain]) ||
          expected_length[chain] == 0 || expected_length[chain] > LENGTH_MAX) begin
        $display("FAIL: chain %0d has no usable stitched length in %s", chain, lengths_file);
        error_count++;
        expected_length[chain] = 1;
      end
      if (chain == wrong_chain) begin
        expected_length[chain] = expected_length[chain] + wrong_by;
        $display("negative run: chain %0d is expected %0d flops long, %0d off its stitched length", chain,
                 expected_length[chain], wrong_by);
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end

    // Shift the longest chain twice over, plus a window
    shifts = 2 * longest + WINDOW_MIN;
    seed_state = 32'h2545F491;
    for (int cycle = 0; cycle < shifts; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seed_state = next_random(seed_state);
        pattern[cycle][chain] = seed_state[16];
      end
    end
    $display("scan: %0d chains, %0d shift cycles at %0.1f ns on pclk and hclk", CHAINS, shifts, period_ns);

    // Quiet inputs, test mode, resets off
    pclk = 1'b0;
    hclk = 1'b0;
    prst_n = 1'b1;
    ahb_hresetn = 1'b1;
    pwr_sw_rst_n = 1'b1;
    pwr_iso_en = 1'b0;
    vid_valid = 1'b0;
    vid_data = '0;
    vid_frame_start = 1'b0;
    vid_line_end = 1'b0;
    coef_valid = 1'b0;
    coef_data = '0;
    coef_frame_start = 1'b0;
    coef_line_end = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    bist_en = 1'b0;
    bist_sel = '0;
    bist_port_b = 1'b0;
    bist_addr = '0;
    bist_din = '0;
    bist_mask = '0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // Shift: capture scan_out and drive scan_in mid-cycle, both clocks rise together
    for (int cycle = 0; cycle < shifts; cycle++) begin
      #(period_ns / 2.0);
      captured[cycle] = scan_out;
      scan_in = pattern[cycle];
      pclk = 1'b1;
      hclk = 1'b1;
      #(period_ns / 2.0);
      pclk = 1'b0;
      hclk = 1'b0;
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured_length[chain] = find_delay(chain);
      bits_compared = (measured_length[chain] > 0) ? shifts - measured_length[chain] : 0;
      unknown_after = 0;
      for (int cycle = expected_length[chain]; cycle < shifts; cycle++) begin
        if ($isunknown(captured[cycle][chain])) begin
          unknown_after++;
        end
      end
      if (measured_length[chain] == expected_length[chain] && unknown_after == 0) begin
        $display("chain %2d (%s): stitched %0d, measured %0d, %0d bits compared: PASS", chain, chain_name(chain),
                 expected_length[chain], measured_length[chain], bits_compared);
      end else begin
        error_count++;
        if (measured_length[chain] == -1) begin
          $display("chain %2d (%s): expected %0d, scan_out repeats scan_in at no delay (%0d unknown bits): FAIL",
                   chain, chain_name(chain), expected_length[chain], unknown_after);
        end else if (measured_length[chain] == -2) begin
          $display("chain %2d (%s): expected %0d, more than one delay agrees: FAIL", chain, chain_name(chain),
                   expected_length[chain]);
        end else begin
          $display("chain %2d (%s): expected %0d, measured %0d, %0d unknown bits after the expected length: FAIL",
                   chain, chain_name(chain), expected_length[chain], measured_length[chain], unknown_after);
        end
      end
    end

    if (error_count == 0) begin
      $display("scan: all %0d chains shift with their stitched lengths", CHAINS);
      $display("SCAN PASS");
    end else begin
      $display("scan: %0d chains failed", error_count);
      $display("SCAN FAIL");
      $error("scan chains failed");
    end
    $finish;
  end

endmodule
