// Switched partition

module lsc_sw #(
  parameter int H_TAPS = 4
) (
  input  logic        pclk,
  input  logic        sw_rst_n,

  // Video input
  input  logic        vid_valid,
  output logic        vid_ready,
  input  logic [29:0] vid_data,
  input  logic        vid_frame_start,
  input  logic        vid_line_end,

  // Coefficient input
  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [63:0] coef_data,
  input  logic        coef_frame_start,
  input  logic        coef_line_end,

  // Staging set
  input  logic        cfg_in_en,
  input  logic        cfg_cal_en,
  input  logic        cfg_dither_en,
  input  logic [10:0] cfg_src_width,
  input  logic [10:0] cfg_src_height,
  input  logic [9:0]  cfg_dst_width,
  input  logic [9:0]  cfg_dst_height,
  input  logic [13:0] cfg_h_step,
  input  logic [13:0] cfg_v_step,
  input  logic [1:0]  frame_index,

  // Degamma lookup
  output logic        dg_valid,
  output logic [9:0]  dg_addr_r,
  output logic [9:0]  dg_addr_g,
  output logic [9:0]  dg_addr_b,
  input  logic [15:0] dg_rdata_r,
  input  logic [15:0] dg_rdata_g,
  input  logic [15:0] dg_rdata_b,

  // PWM lookup
  output logic        pwm_valid,
  output logic [9:0]  pwm_addr_r,
  output logic [9:0]  pwm_addr_g,
  output logic [9:0]  pwm_addr_b,
  output logic        pwm_line_start,
  output logic        pwm_frame_start,

  output logic        src_err_event,
  output logic        coef_err_event,
  output logic        sw_idle,

  // BIST
  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic        bist_port_b,
  input  logic [9:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_mask,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  output logic [63:0] bist_dout,

  // Scan, stitched after placement
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_mode,
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  typedef struct packed {
    logic       valid;
    logic [8:0] x;
    logic       line_start;
    logic       frame_start;
    logic       line_last;
    logic       cal_en;
    logic       dither_en;
    logic       bank;
  } side_t;

  // Video input to resampler
  logic        wr_en;
  logic [1:0]  wr_buf;
  logic [9:0]  wr_addr;
  logic [29:0] wr_data;
  logic        snap_valid;
  logic        snap_take;
  logic        snap_cal_en;
  logic        snap_dither_en;
  logic [10:0] snap_src_width;
  logic [10:0] snap_src_height;
  logic [9:0]  snap_dst_width;
  logic [9:0]  snap_dst_height;
  logic [13:0] snap_h_step;
  logic [13:0] snap_v_step;
  logic [1:0]  snap_base_buf;
  logic [11:0] snap_base_row;
  logic        vin_frame;
  logic [10:0] vin_rows;
  logic [11:0] release_row;
  logic        vin_idle;

  // Line buffer reads
  logic        lb_rd_en;
  logic [1:0]  lb_rd_buf_a;
  logic [1:0]  lb_rd_buf_b;
  logic [9:0]  lb_rd_addr;
  logic [29:0] lb_rd_data_a;
  logic [29:0] lb_rd_data_b;

  // Resampler side band
  logic        coef_bank_ready;
  logic        coef_bank_next;
  logic        coef_bank_take;
  logic [8:0]  rs_x;
  logic        rs_line_start;
  logic        rs_frame_start;
  logic        rs_line_last;
  logic        rs_cal_en;
  logic        rs_dither_en;
  logic        rs_bank;
  logic        rs_idle;
  side_t       side_rs;
  side_t       side_delay [4];

  // Coefficient reads
  logic        coef_rd_en;
  logic        coef_rd_bank;
  logic [8:0]  coef_rd_addr;
  logic [63:0] coef_rd_data;
  logic        bank_release;
  logic        release_bank;
  logic        coef_idle;

  // Matrix to dither
  logic [15:0] cal_r;
  logic [15:0] cal_g;
  logic [15:0] cal_b;
  logic        dither_busy;

  // BIST fan-out
  logic [2:0]  linebuf_sel_en;
  logic [1:0]  coef_sel_en;
  logic        error_a_en;
  logic        error_b_en;
  logic        macro_men;
  logic        macro_wen;
  logic        macro_ren;
  logic [9:0]  macro_addr;
  logic [63:0] macro_din;
  logic [63:0] macro_mask;
  logic [31:0] linebuf_rdata0;
  logic [31:0] linebuf_rdata1;
  logic [31:0] linebuf_rdata2;
  logic [63:0] coef_rdata0;
  logic [63:0] coef_rdata1;
  logic [31:0] error_a_rdata;
  logic [31:0] error_b_rdata;

  lsc_video_in u_video_in (
    .pclk            (pclk),
    .sw_rst_n        (sw_rst_n),
    .vid_valid       (vid_valid),
    .vid_ready       (vid_ready),
    .vid_data        (vid_data),
    .vid_frame_start (vid_frame_start),
    .vid_line_end    (vid_line_end),
    .cfg_in_en       (cfg_in_en),
    .cfg_cal_en      (cfg_cal_en),
    .cfg_dither_en   (cfg_dither_en),
    .cfg_src_width   (cfg_src_width),
    .cfg_src_height  (cfg_src_height),
    .cfg_dst_width   (cfg_dst_width),
    .cfg_dst_height  (cfg_dst_height),
    .cfg_h_step      (cfg_h_step),
    .cfg_v_step      (cfg_v_step),
    .src_err_event   (src_err_event),
    .vin_idle        (vin_idle),
    .wr_en           (wr_en),
    .wr_buf          (wr_buf),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .snap_valid      (snap_valid),
    .snap_take       (snap_take),
    .snap_cal_en     (snap_cal_en),
    .snap_dither_en  (snap_dither_en),
    .snap_src_width  (snap_src_width),
    .snap_src_height (snap_src_height),
    .snap_dst_width  (snap_dst_width),
    .snap_dst_height (snap_dst_height),
    .snap_h_step     (snap_h_step),
    .snap_v_step     (snap_v_step),
    .snap_base_buf   (snap_base_buf),
    .snap_base_row   (snap_base_row),
    .vin_frame       (vin_frame),
    .vin_rows        (vin_rows),
    .release_row     (release_row)
  );

  lsc_linebuf u_linebuf (
    .pclk        (pclk),
    .wr_en       (wr_en),
    .wr_buf      (wr_buf),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_en       (lb_rd_en),
    .rd_buf_a    (lb_rd_buf_a),
    .rd_buf_b    (lb_rd_buf_b),
    .rd_addr     (lb_rd_addr),
    .rd_data_a   (lb_rd_data_a),
    .rd_data_b   (lb_rd_data_b),
    .bist_sel_en (linebuf_sel_en),
    .bist_men    (macro_men),
    .bist_wen    (macro_wen),
    .bist_ren    (macro_ren),
    .bist_addr   (macro_addr),
    .bist_din    (macro_din[31:0]),
    .bist_mask   (macro_mask[31:0]),
    .ram_rdata0  (linebuf_rdata0),
    .ram_rdata1  (linebuf_rdata1),
    .ram_rdata2  (linebuf_rdata2)
  );

  lsc_resample #(
    .H_TAPS (H_TAPS)
  ) u_resample (
    .pclk            (pclk),
    .sw_rst_n        (sw_rst_n),
    .snap_valid      (snap_valid),
    .snap_take       (snap_take),
    .snap_cal_en     (snap_cal_en),
    .snap_dither_en  (snap_dither_en),
    .snap_src_width  (snap_src_width),
    .snap_src_height (snap_src_height),
    .snap_dst_width  (snap_dst_width),
    .snap_dst_height (snap_dst_height),
    .snap_h_step     (snap_h_step),
    .snap_v_step     (snap_v_step),
    .snap_base_buf   (snap_base_buf),
    .snap_base_row   (snap_base_row),
    .vin_frame       (vin_frame),
    .vin_rows        (vin_rows),
    .release_row     (release_row),
    .rd_en           (lb_rd_en),
    .rd_buf_a        (lb_rd_buf_a),
    .rd_buf_b        (lb_rd_buf_b),
    .rd_addr         (lb_rd_addr),
    .rd_data_a       (lb_rd_data_a),
    .rd_data_b       (lb_rd_data_b),
    .coef_bank_ready (coef_bank_ready),
    .coef_bank_next  (coef_bank_next),
    .coef_bank_take  (coef_bank_take),
    .dg_valid        (dg_valid),
    .dg_addr_r       (dg_addr_r),
    .dg_addr_g       (dg_addr_g),
    .dg_addr_b       (dg_addr_b),
    .rs_x            (rs_x),
    .rs_line_start   (rs_line_start),
    .rs_frame_start  (rs_frame_start),
    .rs_line_last    (rs_line_last),
    .rs_cal_en       (rs_cal_en),
    .rs_dither_en    (rs_dither_en),
    .rs_bank         (rs_bank),
    .rs_idle         (rs_idle),
    .scan_en         (scan_en)
  );

  // Delay the side band along the degamma lookup
  assign side_rs.valid       = dg_valid;
  assign side_rs.x           = rs_x;
  assign side_rs.line_start  = rs_line_start;
  assign side_rs.frame_start = rs_frame_start;
  assign side_rs.line_last   = rs_line_last;
  assign side_rs.cal_en      = rs_cal_en;
  assign side_rs.dither_en   = rs_dither_en;
  assign side_rs.bank        = rs_bank;

  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      for (int s = 0; s < 4; s++) begin
        side_delay[s] <= '0;
      end
    end else begin
      side_delay[0] <= side_rs;
      side_delay[1] <= side_delay[0];
      side_delay[2] <= side_delay[1];
      side_delay[3] <= side_delay[2];
    end
  end

  lsc_coef_in u_coef_in (
    .pclk             (pclk),
    .sw_rst_n         (sw_rst_n),
    .coef_valid       (coef_valid),
    .coef_ready       (coef_ready),
    .coef_data        (coef_data),
    .coef_frame_start (coef_frame_start),
    .coef_line_end    (coef_line_end),
    .cfg_in_en        (cfg_in_en),
    .cfg_dst_width    (cfg_dst_width),
    .cfg_dst_height   (cfg_dst_height),
    .coef_err_event   (coef_err_event),
    .coef_bank_ready  (coef_bank_ready),
    .coef_bank_next   (coef_bank_next),
    .coef_bank_take   (coef_bank_take),
    .rd_en            (coef_rd_en),
    .rd_bank          (coef_rd_bank),
    .rd_addr          (coef_rd_addr),
    .rd_data          (coef_rd_data),
    .bank_release     (bank_release),
    .release_bank     (release_bank),
    .bist_sel_en      (coef_sel_en),
    .bist_men         (macro_men),
    .bist_wen         (macro_wen),
    .bist_ren         (macro_ren),
    .bist_addr        (macro_addr[8:0]),
    .bist_din         (macro_din),
    .bist_mask        (macro_mask),
    .ram_rdata0       (coef_rdata0),
    .ram_rdata1       (coef_rdata1),
    .coef_idle        (coef_idle)
  );

  // Request the word one edge after the lookup, so it arrives with the data
  lsc_calib u_calib (
    .pclk           (pclk),
    .sw_rst_n       (sw_rst_n),
    .request_valid  (side_delay[0].valid),
    .request_cal_en (side_delay[0].cal_en),
    .request_bank   (side_delay[0].bank),
    .request_x      (side_delay[0].x),
    .request_last   (side_delay[0].line_last),
    .rd_en          (coef_rd_en),
    .rd_bank        (coef_rd_bank),
    .rd_addr        (coef_rd_addr),
    .bank_release   (bank_release),
    .release_bank   (release_bank),
    .pixel_cal_en   (side_delay[2].cal_en),
    .dg_rdata_r     (dg_rdata_r),
    .dg_rdata_g     (dg_rdata_g),
    .dg_rdata_b     (dg_rdata_b),
    .rd_data        (coef_rd_data),
    .cal_r          (cal_r),
    .cal_g          (cal_g),
    .cal_b          (cal_b),
    .scan_en        (scan_en)
  );

  lsc_dither u_dither (
    .pclk            (pclk),
    .sw_rst_n        (sw_rst_n),
    .in_valid        (side_delay[3].valid),
    .in_x            (side_delay[3].x),
    .in_line_start   (side_delay[3].line_start),
    .in_frame_start  (side_delay[3].frame_start),
    .in_line_last    (side_delay[3].line_last),
    .in_dither_en    (side_delay[3].dither_en),
    .frame_index     (frame_index),
    .cal_r           (cal_r),
    .cal_g           (cal_g),
    .cal_b           (cal_b),
    .pwm_valid       (pwm_valid),
    .pwm_addr_r      (pwm_addr_r),
    .pwm_addr_g      (pwm_addr_g),
    .pwm_addr_b      (pwm_addr_b),
    .pwm_line_start  (pwm_line_start),
    .pwm_frame_start (pwm_frame_start),
    .busy            (dither_busy),
    .a_bist_en       (error_a_en),
    .b_bist_en       (error_b_en),
    .bist_men        (macro_men),
    .bist_wen        (macro_wen),
    .bist_ren        (macro_ren),
    .bist_addr       (macro_addr[8:0]),
    .bist_din        (macro_din[31:0]),
    .bist_mask       (macro_mask[31:0]),
    .ram_a_rdata     (error_a_rdata),
    .ram_b_rdata     (error_b_rdata),
    .scan_en         (scan_en)
  );

  lsc_sw_bist u_bist (
    .pclk           (pclk),
    .bist_en        (bist_en),
    .bist_sel       (bist_sel),
    .bist_port_b    (bist_port_b),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_mask      (bist_mask),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_dout      (bist_dout),
    .linebuf_sel_en (linebuf_sel_en),
    .coef_sel_en    (coef_sel_en),
    .error_a_en     (error_a_en),
    .error_b_en     (error_b_en),
    .macro_men      (macro_men),
    .macro_wen      (macro_wen),
    .macro_ren      (macro_ren),
    .macro_addr     (macro_addr),
    .macro_din      (macro_din),
    .macro_mask     (macro_mask),
    .linebuf_rdata0 (linebuf_rdata0),
    .linebuf_rdata1 (linebuf_rdata1),
    .linebuf_rdata2 (linebuf_rdata2),
    .coef_rdata0    (coef_rdata0),
    .coef_rdata1    (coef_rdata1),
    .error_a_rdata  (error_a_rdata),
    .error_b_rdata  (error_b_rdata),
    .scan_en        (scan_en)
  );

  // Report idle when every unit and the pipeline behind the resampler are empty
  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      sw_idle <= 1'b1;
    end else begin
      sw_idle <= vin_idle & coef_idle & rs_idle & ~dg_valid
               & ~side_delay[0].valid & ~side_delay[1].valid & ~side_delay[2].valid & ~side_delay[3].valid
               & ~dither_busy;
    end
  end

  assign scan_out = 12'd0;

endmodule
