// Prowler-LSC top level

module lsc_top (
  input  logic        pclk,
  input  logic        hclk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        prst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        ahb_hresetn,

  input  logic        vid_valid,
  output logic        vid_ready,
  input  logic [29:0] vid_data,
  input  logic        vid_frame_start,
  input  logic        vid_line_end,

  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [63:0] coef_data,
  input  logic        coef_frame_start,
  input  logic        coef_line_end,

  output logic        ser_valid,
  output logic [47:0] ser_data,
  output logic        ser_line_start,
  output logic        ser_subframe_start,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic        ahb_hwrite,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        pwr_iso_en,
  input  logic        pwr_sw_rst_n,
  output logic        pwr_sw_idle,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out,

  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic        bist_port_b,
  input  logic [9:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_mask,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  output logic [63:0] bist_dout
);

  logic        prst_sync_n;
  logic        table_sync_n;
  logic        table_rst_n;
  logic        isolated;
  logic        sw_rst_request_n;
  logic        sw_rst_q;
  logic        sw_rst_n;
  logic        sw_clock_en;
  logic        sw_pclk;

  logic        cfg_send;
  logic [85:0] cfg_set;
  logic [85:0] stage_set;
  logic        cfg_in_en;
  logic        cfg_out_en;
  logic        cfg_cal_en;
  logic        cfg_dither_en;
  logic [10:0] cfg_src_width;
  logic [10:0] cfg_src_height;
  logic [9:0]  cfg_dst_width;
  logic [9:0]  cfg_dst_height;
  logic [13:0] cfg_h_step;
  logic [13:0] cfg_v_step;
  logic [11:0] cfg_line_period;

  logic        table_request;
  logic [2:0]  table_select;
  logic [9:0]  table_address;
  logic        table_write;
  logic [15:0] table_wdata;
  logic        table_busy;
  logic        table_ack;
  logic [15:0] table_rdata;
  logic        pclk_ready;
  logic        src_err_toggle;
  logic        coef_err_toggle;

  logic        sw_vid_ready;
  logic        sw_coef_ready;
  logic        sw_dg_valid;
  logic [9:0]  sw_dg_addr_r;
  logic [9:0]  sw_dg_addr_g;
  logic [9:0]  sw_dg_addr_b;
  logic        sw_pwm_valid;
  logic [9:0]  sw_pwm_addr_r;
  logic [9:0]  sw_pwm_addr_g;
  logic [9:0]  sw_pwm_addr_b;
  logic        sw_pwm_line_start;
  logic        sw_pwm_frame_start;
  logic        sw_src_err_event;
  logic        sw_coef_err_event;
  logic        sw_idle;
  logic [63:0] sw_bist_dout;
  logic [11:0] sw_scan_out;
  logic [144:0] sw_out;
  logic [144:0] sw_clamped;

  logic        dg_valid;
  logic [9:0]  dg_addr_r;
  logic [9:0]  dg_addr_g;
  logic [9:0]  dg_addr_b;
  logic [15:0] dg_rdata_r;
  logic [15:0] dg_rdata_g;
  logic [15:0] dg_rdata_b;
  logic        pwm_valid;
  logic [9:0]  pwm_addr_r;
  logic [9:0]  pwm_addr_g;
  logic [9:0]  pwm_addr_b;
  logic [15:0] pwm_rdata_r;
  logic [15:0] pwm_rdata_g;
  logic [15:0] pwm_rdata_b;
  logic        pwm_line_start;
  logic        pwm_frame_start;
  logic        src_err_event;
  logic        coef_err_event;
  logic        sw_idle_clamped;
  logic [63:0] bist_dout_clamped;

  logic [1:0]  frame_index;
  logic        line_sent;
  logic        blank_enter;
  logic        blank_start;
  logic        blank_abort;
  logic        period_due;
  logic        blank_more;
  logic        blank_line_zero;

  logic        bist_en_q;
  logic [3:0]  bist_sel_q;
  logic        bist_port_b_q;
  logic [9:0]  bist_addr_q;
  logic [63:0] bist_din_q;
  logic [63:0] bist_mask_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [3:0]  bist_read;
  logic [3:0][3:0] bist_read_sel;
  logic [15:0] bist_table_rdata;
  logic        bist_table_read;
  logic        bist_port_clk;
  logic        bist_dout_clk;

  // Synchronize the pixel reset
  lsc_reset_sync u_prst_sync (
    .clk        (pclk),
    .rst_n      (prst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (prst_sync_n)
  );

  // Synchronize both reset edges for the table logic
  lsc_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_table_rst_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (prst_n),
    .q     (table_sync_n)
  );

  assign table_rst_n = scan_mode ? prst_n : table_sync_n;

  // Synchronize isolation, clamps on from reset
  lsc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_iso_sync (
    .clk   (pclk),
    .rst_n (prst_sync_n),
    .d     (pwr_iso_en),
    .q     (isolated)
  );

  // Synchronize the partition reset request
  lsc_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sw_rst_sync (
    .clk   (pclk),
    .rst_n (prst_sync_n),
    .d     (pwr_sw_rst_n),
    .q     (sw_rst_request_n)
  );

  // Assert and release the partition reset on pclk edges only
  always_ff @(posedge pclk) begin
    sw_rst_q <= sw_rst_request_n;
  end

  assign sw_rst_n = scan_mode ? prst_n : sw_rst_q;

  // Gate the partition clock while isolated. The gate also opens during the
  // pixel reset, when the partition reset is asserted too: a simulator applies
  // a reset that is low from time zero only at a clock edge.
  assign sw_clock_en = ~isolated | scan_mode | ~prst_sync_n;

  lsc_clock_gate u_sw_clock_gate (
    .clk     (pclk),
    .en      (sw_clock_en),
    .test_en (scan_en),
    .gclk    (sw_pclk)
  );

  // Register idle for the power controller
  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      pwr_sw_idle <= 1'b1;
    end else begin
      pwr_sw_idle <= isolated | sw_idle_clamped;
    end
  end

  // Toggle on status events
  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      src_err_toggle  <= 1'b0;
      coef_err_toggle <= 1'b0;
    end else begin
      src_err_toggle  <= src_err_toggle ^ src_err_event;
      coef_err_toggle <= coef_err_toggle ^ coef_err_event;
    end
  end

  // AHB slave and registers
  lsc_ahb u_ahb (
    .hclk            (hclk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_htrans      (ahb_htrans),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .src_err_toggle  (src_err_toggle),
    .coef_err_toggle (coef_err_toggle),
    .sw_idle         (pwr_sw_idle),
    .pclk_ready      (pclk_ready),
    .cfg_send        (cfg_send),
    .cfg_set         (cfg_set),
    .table_request   (table_request),
    .table_select    (table_select),
    .table_address   (table_address),
    .table_write     (table_write),
    .table_wdata     (table_wdata),
    .table_busy      (table_busy),
    .table_ack       (table_ack),
    .table_rdata     (table_rdata),
    .scan_en         (scan_en)
  );

  // Configuration crossing
  lsc_cfg_cdc u_cfg_cdc (
    .hclk      (hclk),
    .hresetn   (ahb_hresetn),
    .send      (cfg_send),
    .reg_set   (cfg_set),
    .pclk      (pclk),
    .prst_n    (prst_sync_n),
    .stage_set (stage_set),
    .scan_en   (scan_en)
  );

  assign cfg_in_en       = stage_set[0];
  assign cfg_out_en      = stage_set[1];
  assign cfg_cal_en      = stage_set[2];
  assign cfg_dither_en   = stage_set[3];
  assign cfg_src_width   = stage_set[14:4];
  assign cfg_src_height  = stage_set[25:15];
  assign cfg_dst_width   = stage_set[35:26];
  assign cfg_dst_height  = stage_set[45:36];
  assign cfg_h_step      = stage_set[59:46];
  assign cfg_v_step      = stage_set[73:60];
  assign cfg_line_period = stage_set[85:74];

  // Register the BIST port with no reset
  always_ff @(posedge pclk) begin
    bist_en_q  <= bist_en;
    bist_men_q <= bist_men;
    bist_wen_q <= bist_wen;
    bist_ren_q <= bist_ren;
  end

  // Hold select, address and data while BIST is off. Every user qualifies
  // them with bist_en_q, which still loads every cycle.
  lsc_clock_gate u_bist_port_gate (
    .clk     (pclk),
    .en      (bist_en),
    .test_en (scan_en),
    .gclk    (bist_port_clk)
  );

  always_ff @(posedge bist_port_clk) begin
    bist_sel_q    <= bist_sel;
    bist_port_b_q <= bist_port_b;
    bist_addr_q   <= bist_addr;
    bist_din_q    <= bist_din;
    bist_mask_q   <= bist_mask;
  end

  // Switched partition
  lsc_sw u_sw (
    .pclk             (sw_pclk),
    .sw_rst_n         (sw_rst_n),
    .vid_valid        (vid_valid),
    .vid_ready        (sw_vid_ready),
    .vid_data         (vid_data),
    .vid_frame_start  (vid_frame_start),
    .vid_line_end     (vid_line_end),
    .coef_valid       (coef_valid),
    .coef_ready       (sw_coef_ready),
    .coef_data        (coef_data),
    .coef_frame_start (coef_frame_start),
    .coef_line_end    (coef_line_end),
    .cfg_in_en        (cfg_in_en),
    .cfg_cal_en       (cfg_cal_en),
    .cfg_dither_en    (cfg_dither_en),
    .cfg_src_width    (cfg_src_width),
    .cfg_src_height   (cfg_src_height),
    .cfg_dst_width    (cfg_dst_width),
    .cfg_dst_height   (cfg_dst_height),
    .cfg_h_step       (cfg_h_step),
    .cfg_v_step       (cfg_v_step),
    .frame_index      (frame_index),
    .dg_valid         (sw_dg_valid),
    .dg_addr_r        (sw_dg_addr_r),
    .dg_addr_g        (sw_dg_addr_g),
    .dg_addr_b        (sw_dg_addr_b),
    .dg_rdata_r       (dg_rdata_r),
    .dg_rdata_g       (dg_rdata_g),
    .dg_rdata_b       (dg_rdata_b),
    .pwm_valid        (sw_pwm_valid),
    .pwm_addr_r       (sw_pwm_addr_r),
    .pwm_addr_g       (sw_pwm_addr_g),
    .pwm_addr_b       (sw_pwm_addr_b),
    .pwm_line_start   (sw_pwm_line_start),
    .pwm_frame_start  (sw_pwm_frame_start),
    .src_err_event    (sw_src_err_event),
    .coef_err_event   (sw_coef_err_event),
    .sw_idle          (sw_idle),
    .bist_en          (bist_en_q),
    .bist_sel         (bist_sel_q),
    .bist_port_b      (bist_port_b_q),
    .bist_addr        (bist_addr_q),
    .bist_din         (bist_din_q),
    .bist_mask        (bist_mask_q),
    .bist_men         (bist_men_q),
    .bist_wen         (bist_wen_q),
    .bist_ren         (bist_ren_q),
    .bist_dout        (sw_bist_dout),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[11:0]),
    .scan_out         (sw_scan_out)
  );

  // Clamp every partition output
  assign sw_out = {sw_scan_out,
                   sw_bist_dout,
                   sw_idle,
                   sw_coef_err_event,
                   sw_src_err_event,
                   sw_pwm_frame_start,
                   sw_pwm_line_start,
                   sw_pwm_addr_b,
                   sw_pwm_addr_g,
                   sw_pwm_addr_r,
                   sw_pwm_valid,
                   sw_dg_addr_b,
                   sw_dg_addr_g,
                   sw_dg_addr_r,
                   sw_dg_valid,
                   sw_coef_ready,
                   sw_vid_ready};

  lsc_clamp u_clamp (
    .enable  (~isolated),
    .sw_out  (sw_out),
    .clamped (sw_clamped)
  );

  assign vid_ready         = sw_clamped[0];
  assign coef_ready        = sw_clamped[1];
  assign dg_valid          = sw_clamped[2];
  assign dg_addr_r         = sw_clamped[12:3];
  assign dg_addr_g         = sw_clamped[22:13];
  assign dg_addr_b         = sw_clamped[32:23];
  assign pwm_valid         = sw_clamped[33];
  assign pwm_addr_r        = sw_clamped[43:34];
  assign pwm_addr_g        = sw_clamped[53:44];
  assign pwm_addr_b        = sw_clamped[63:54];
  assign pwm_line_start    = sw_clamped[64];
  assign pwm_frame_start   = sw_clamped[65];
  assign src_err_event     = sw_clamped[66];
  assign coef_err_event    = sw_clamped[67];
  assign sw_idle_clamped   = sw_clamped[68];
  assign bist_dout_clamped = sw_clamped[132:69];
  assign scan_out          = {8'd0, sw_clamped[144:133]};

  // Tables
  lsc_tables u_tables (
    .pclk            (pclk),
    .prst_n          (prst_sync_n),
    .table_rst_n     (table_rst_n),
    .dg_valid        (dg_valid),
    .dg_addr_r       (dg_addr_r),
    .dg_addr_g       (dg_addr_g),
    .dg_addr_b       (dg_addr_b),
    .dg_rdata_r      (dg_rdata_r),
    .dg_rdata_g      (dg_rdata_g),
    .dg_rdata_b      (dg_rdata_b),
    .pwm_valid       (pwm_valid),
    .pwm_addr_r      (pwm_addr_r),
    .pwm_addr_g      (pwm_addr_g),
    .pwm_addr_b      (pwm_addr_b),
    .pwm_rdata_r     (pwm_rdata_r),
    .pwm_rdata_g     (pwm_rdata_g),
    .pwm_rdata_b     (pwm_rdata_b),
    .table_request   (table_request),
    .table_select    (table_select),
    .table_address   (table_address),
    .table_write     (table_write),
    .table_wdata     (table_wdata),
    .table_busy      (table_busy),
    .table_ack       (table_ack),
    .table_rdata     (table_rdata),
    .pclk_ready      (pclk_ready),
    .bist_en         (bist_en_q),
    .bist_sel        (bist_sel_q),
    .bist_men        (bist_men_q),
    .bist_wen        (bist_wen_q),
    .bist_ren        (bist_ren_q),
    .bist_addr       (bist_addr_q),
    .bist_din        (bist_din_q[15:0]),
    .bist_mask       (bist_mask_q[15:0]),
    .bist_return_sel (bist_read_sel[2]),
    .bist_return_en  (bist_table_read),
    .bist_rdata      (bist_table_rdata),
    .scan_en         (scan_en)
  );

  // Timing generator
  lsc_timing u_timing (
    .pclk            (pclk),
    .rst_n           (prst_sync_n),
    .cfg_line_period (cfg_line_period),
    .cfg_dst_width   (cfg_dst_width),
    .cfg_dst_height  (cfg_dst_height),
    .frame_marker    (pwm_valid & pwm_frame_start),
    .line_sent       (line_sent),
    .blank_enter     (blank_enter),
    .blank_start     (blank_start),
    .blank_abort     (blank_abort),
    .period_due      (period_due),
    .blank_more      (blank_more),
    .blank_line_zero (blank_line_zero),
    .frame_index     (frame_index)
  );

  // Output stage
  lsc_output u_output (
    .pclk               (pclk),
    .rst_n              (prst_sync_n),
    .cfg_out_en         (cfg_out_en),
    .isolated           (isolated),
    .pwm_valid          (pwm_valid),
    .pwm_line_start     (pwm_line_start),
    .pwm_frame_start    (pwm_frame_start),
    .pwm_rdata_r        (pwm_rdata_r),
    .pwm_rdata_g        (pwm_rdata_g),
    .pwm_rdata_b        (pwm_rdata_b),
    .period_due         (period_due),
    .blank_more         (blank_more),
    .blank_line_zero    (blank_line_zero),
    .line_sent          (line_sent),
    .blank_enter        (blank_enter),
    .blank_start        (blank_start),
    .blank_abort        (blank_abort),
    .ser_valid          (ser_valid),
    .ser_data           (ser_data),
    .ser_line_start     (ser_line_start),
    .ser_subframe_start (ser_subframe_start)
  );

  // Track BIST reads to the return registers
  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      bist_read     <= 4'd0;
      bist_read_sel <= '0;
    end else begin
      bist_read        <= {bist_read[2:0], bist_en_q & bist_men_q & bist_ren_q};
      bist_read_sel[0] <= bist_sel_q;
      bist_read_sel[1] <= bist_read_sel[0];
      bist_read_sel[2] <= bist_read_sel[1];
      bist_read_sel[3] <= bist_read_sel[2];
    end
  end

  assign bist_table_read = bist_read[2] & (bist_read_sel[2] >= 4'd6) & (bist_read_sel[2] < 4'd12);

  // Choose the BIST read data
  // The gate also opens while the reset is asserted. A simulator applies a
  // reset that is low from time zero only at a clock edge, so keep that edge.
  lsc_clock_gate u_bist_dout_gate (
    .clk     (pclk),
    .en      (bist_read[3] | ~prst_sync_n),
    .test_en (scan_en),
    .gclk    (bist_dout_clk)
  );

  always_ff @(posedge bist_dout_clk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      bist_dout <= 64'd0;
    end else begin
      if (bist_read_sel[3] < 4'd6) begin
        bist_dout <= bist_dout_clamped;
      end else if (bist_read_sel[3] < 4'd12) begin
        bist_dout <= {48'd0, bist_table_rdata};
      end else begin
        bist_dout <= 64'd0;
      end
    end
  end

endmodule
