// Error diffusion dither

module lsc_dither (
  input  logic        pclk,
  input  logic        sw_rst_n,

  // Side band, four edges after the degamma lookup
  input  logic        in_valid,
  input  logic [8:0]  in_x,
  input  logic        in_line_start,
  input  logic        in_frame_start,
  input  logic        in_line_last,
  input  logic        in_dither_en,
  input  logic [1:0]  frame_index,

  // Matrix result, seven edges after the degamma lookup
  input  logic [15:0] cal_r,
  input  logic [15:0] cal_g,
  input  logic [15:0] cal_b,

  output logic        pwm_valid,
  output logic [9:0]  pwm_addr_r,
  output logic [9:0]  pwm_addr_g,
  output logic [9:0]  pwm_addr_b,
  output logic        pwm_line_start,
  output logic        pwm_frame_start,
  output logic        busy,

  input  logic        a_bist_en,
  input  logic        b_bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_mask,
  output logic [31:0] ram_a_rdata,
  output logic [31:0] ram_b_rdata,

  input  logic        scan_en
);

  typedef struct packed {
    logic       valid;
    logic [8:0] x;
    logic       line_start;
    logic       frame_start;
    logic       line_last;
    logic       dither_en;
    logic       use_above;
  } side_t;

  // Stage 4: side band and stored-error read
  logic        line_zero;
  logic        first_line;
  side_t       side_in;
  side_t       side_delay [3];
  logic        read_en;
  logic [8:0]  read_addr;
  logic [29:0] read_data;

  // Stage 7: precompute everything outside the loop
  logic signed [5:0]  offset;
  logic signed [5:0]  offset_used;
  logic [29:0]        stored;
  logic [9:0]         above [3];
  logic [15:0]        color [3];
  logic signed [17:0] total [3];
  logic signed [11:0] total_high [3];

  logic               valid_p;
  logic [8:0]         x_p;
  logic               line_start_p;
  logic               frame_start_p;
  logic               line_last_p;
  logic               dither_p;
  logic               no_left_p;
  logic [5:0]         low_p [3];
  logic signed [11:0] high_p [3];
  logic [2:0]         negative_p;
  logic [2:0]         negative_carry_p;
  logic [2:0]         over_p;
  logic [2:0]         over_carry_p;

  // Stage 8: the along-line loop
  logic [8:0]         left_times7 [3];
  logic [4:0]         left [3];
  logic [6:0]         low_sum [3];
  logic [2:0]         carry;
  logic [2:0]         negative;
  logic [2:0]         over;
  logic [5:0]         error_new [3];
  logic [5:0]         error [3];

  logic               valid_l;
  logic [8:0]         x_l;
  logic               line_start_l;
  logic               frame_start_l;
  logic               line_last_l;
  logic               dither_l;
  logic signed [11:0] high_l [3];
  logic [2:0]         carry_l;
  logic [2:0]         negative_l;
  logic [2:0]         over_l;

  // Stage 9: codes and the stored-error write
  logic [9:0]         code [3];
  logic [5:0]         center [3];
  logic [5:0]         behind [3];
  logic [5:0]         newest [3];
  logic [9:0]         next_sum [3];
  logic               tail;
  logic [8:0]         tail_x;
  logic               write_en;
  logic [8:0]         write_addr;
  logic [29:0]        write_data;
  logic               history_en [2];
  logic [8:0]         history_addr [2];
  logic [29:0]        history_data [2];

  logic               offset_load;
  logic               offset_clk;
  logic               error_clk;
  logic               behind_clk;

  // Track line 0 of the frame
  assign first_line = in_line_start ? in_frame_start : line_zero;

  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      line_zero <= 1'b0;
    end else if (in_valid && in_line_start) begin
      line_zero <= in_frame_start;
    end
  end

  assign side_in.valid       = in_valid;
  assign side_in.x           = in_x;
  assign side_in.line_start  = in_line_start;
  assign side_in.frame_start = in_frame_start;
  assign side_in.line_last   = in_line_last;
  assign side_in.dither_en   = in_dither_en;
  assign side_in.use_above   = in_dither_en & ~first_line;

  // Read S of the line above, except on line 0
  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      read_en <= 1'b0;
    end else begin
      read_en <= in_valid & side_in.use_above;
    end
  end

  always_ff @(posedge pclk) begin
    read_addr <= in_x;
  end

  // Delay the side band to the matrix result
  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      side_delay[0] <= '0;
      side_delay[1] <= '0;
      side_delay[2] <= '0;
    end else begin
      side_delay[0] <= side_in;
      side_delay[1] <= side_delay[0];
      side_delay[2] <= side_delay[1];
    end
  end

  // Sample the temporal offset with the frame's first pixel
  assign offset_load = side_delay[1].valid & side_delay[1].frame_start;

  // The gates also open while the reset is asserted. A simulator applies a
  // reset that is low from time zero only at a clock edge, so keep that edge.
  lsc_clock_gate u_offset_gate (
    .clk     (pclk),
    .en      (offset_load | ~sw_rst_n),
    .test_en (scan_en),
    .gclk    (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      offset <= -6'sd24;
    end else begin
      case (frame_index)
        2'd0:    offset <= -6'sd24;
        2'd1:    offset <= 6'sd8;
        2'd2:    offset <= -6'sd8;
        default: offset <= 6'sd24;
      endcase
    end
  end

  // Take S from a write still in flight, newest first
  always_comb begin
    if (write_en && write_addr == side_delay[2].x) begin
      stored = write_data;
    end else if (history_en[0] && history_addr[0] == side_delay[2].x) begin
      stored = history_data[0];
    end else if (history_en[1] && history_addr[1] == side_delay[2].x) begin
      stored = history_data[1];
    end else begin
      stored = read_data;
    end
  end

  assign color[0]    = cal_r;
  assign color[1]    = cal_g;
  assign color[2]    = cal_b;
  assign offset_used = side_delay[2].dither_en ? offset : 6'sd0;

  // Add color, S / 16 and offset, then split at bit 6
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      above[c]      = side_delay[2].use_above ? stored[10 * c +: 10] : 10'd0;
      total[c]      = $signed({2'd0, color[c]})
                    + $signed({12'd0, above[c][9:4]})
                    + $signed({{12{offset_used[5]}}, offset_used});
      total_high[c] = total[c][17:6];
    end
  end

  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      valid_p <= 1'b0;
    end else begin
      valid_p <= side_delay[2].valid;
    end
  end

  always_ff @(posedge pclk) begin
    x_p           <= side_delay[2].x;
    line_start_p  <= side_delay[2].line_start;
    frame_start_p <= side_delay[2].frame_start;
    line_last_p   <= side_delay[2].line_last;
    dither_p      <= side_delay[2].dither_en;
    no_left_p     <= side_delay[2].line_start | ~side_delay[2].dither_en;
    for (int c = 0; c < 3; c++) begin
      low_p[c]            <= total[c][5:0];
      high_p[c]           <= total_high[c];
      negative_p[c]       <= (total_high[c] < 12'sd0);
      negative_carry_p[c] <= (total_high[c] < -12'sd1);
      over_p[c]           <= (total_high[c] > 12'sd1023);
      over_carry_p[c]     <= (total_high[c] > 12'sd1022);
    end
  end

  // Close the along-line error in one cycle
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      left_times7[c] = {error[c], 3'd0} - {3'd0, error[c]};
      left[c]        = no_left_p ? 5'd0 : left_times7[c][8:4];
      low_sum[c]     = {1'b0, low_p[c]} + {2'd0, left[c]};
      carry[c]       = low_sum[c][6];
      negative[c]    = carry[c] ? negative_carry_p[c] : negative_p[c];
      over[c]        = carry[c] ? over_carry_p[c] : over_p[c];
      if (negative[c]) begin
        error_new[c] = 6'd0;
      end else if (over[c]) begin
        error_new[c] = 6'd63;
      end else begin
        error_new[c] = low_sum[c][5:0];
      end
    end
  end

  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      valid_l <= 1'b0;
    end else begin
      valid_l <= valid_p;
    end
  end

  lsc_clock_gate u_error_gate (
    .clk     (pclk),
    .en      (valid_p | ~sw_rst_n),
    .test_en (scan_en),
    .gclk    (error_clk)
  );

  always_ff @(posedge error_clk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      error[0] <= 6'd0;
      error[1] <= 6'd0;
      error[2] <= 6'd0;
    end else begin
      error[0] <= error_new[0];
      error[1] <= error_new[1];
      error[2] <= error_new[2];
    end
  end

  always_ff @(posedge pclk) begin
    x_l           <= x_p;
    line_start_l  <= line_start_p;
    frame_start_l <= frame_start_p;
    line_last_l   <= line_last_p;
    dither_l      <= dither_p;
    carry_l       <= carry;
    negative_l    <= negative;
    over_l        <= over;
    for (int c = 0; c < 3; c++) begin
      high_l[c] <= high_p[c];
    end
  end

  // Form the codes
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      if (negative_l[c]) begin
        code[c] = 10'd0;
      end else if (over_l[c]) begin
        code[c] = 10'd1023;
      end else begin
        code[c] = high_l[c][9:0] + {9'd0, carry_l[c]};
      end
    end
  end

  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      pwm_valid       <= 1'b0;
      pwm_addr_r      <= 10'd0;
      pwm_addr_g      <= 10'd0;
      pwm_addr_b      <= 10'd0;
      pwm_line_start  <= 1'b0;
      pwm_frame_start <= 1'b0;
    end else begin
      pwm_valid       <= valid_l;
      pwm_addr_r      <= code[0];
      pwm_addr_g      <= code[1];
      pwm_addr_b      <= code[2];
      pwm_line_start  <= valid_l & line_start_l;
      pwm_frame_start <= valid_l & frame_start_l;
    end
  end

  // Keep the errors of the two pixels behind
  lsc_clock_gate u_behind_gate (
    .clk     (pclk),
    .en      (valid_l | ~sw_rst_n),
    .test_en (scan_en),
    .gclk    (behind_clk)
  );

  always_ff @(posedge behind_clk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      for (int c = 0; c < 3; c++) begin
        center[c] <= 6'd0;
        behind[c] <= 6'd0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        center[c] <= error[c];
        behind[c] <= line_start_l ? 6'd0 : center[c];
      end
    end
  end

  // Write S[x - 1] with each pixel and S[last] in the cycle after the line
  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      tail <= 1'b0;
    end else begin
      tail <= valid_l & dither_l & line_last_l;
    end
  end

  always_ff @(posedge pclk) begin
    tail_x <= x_l;
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      newest[c]   = tail ? 6'd0 : error[c];
      next_sum[c] = {3'd0, newest[c], 1'b0} + {4'd0, newest[c]}
                  + {2'd0, center[c], 2'd0} + {4'd0, center[c]}
                  + {4'd0, behind[c]};
    end
  end

  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= tail | (valid_l & dither_l & ~line_start_l);
    end
  end

  always_ff @(posedge pclk) begin
    write_addr <= tail ? tail_x : (x_l - 9'd1);
    write_data <= {next_sum[2], next_sum[1], next_sum[0]};
  end

  // Remember the last two writes for the read bypass
  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      history_en[0] <= 1'b0;
      history_en[1] <= 1'b0;
    end else begin
      history_en[0] <= write_en;
      history_en[1] <= history_en[0];
    end
  end

  always_ff @(posedge pclk) begin
    history_addr[0] <= write_addr;
    history_addr[1] <= history_addr[0];
    history_data[0] <= write_data;
    history_data[1] <= history_data[0];
  end

  lsc_ram_2p_512x32 u_ram (
    .clk         (pclk),
    .a_men       (write_en),
    .a_wen       (write_en),
    .a_ren       (1'b0),
    .a_addr      (write_addr),
    .a_din       ({2'd0, write_data}),
    .a_mask      ({32{1'b1}}),
    .a_rdata     (ram_a_rdata),
    .a_bist_en   (a_bist_en),
    .a_bist_men  (bist_men),
    .a_bist_wen  (bist_wen),
    .a_bist_ren  (bist_ren),
    .a_bist_addr (bist_addr),
    .a_bist_din  (bist_din),
    .a_bist_mask (bist_mask),
    .b_men       (read_en),
    .b_wen       (1'b0),
    .b_ren       (read_en),
    .b_addr      (read_addr),
    .b_din       (32'd0),
    .b_mask      (32'd0),
    .b_rdata     (ram_b_rdata),
    .b_bist_en   (b_bist_en),
    .b_bist_men  (bist_men),
    .b_bist_wen  (bist_wen),
    .b_bist_ren  (bist_ren),
    .b_bist_addr (bist_addr),
    .b_bist_din  (bist_din),
    .b_bist_mask (bist_mask)
  );

  assign read_data = ram_b_rdata[29:0];

  assign busy = side_delay[0].valid | side_delay[1].valid | side_delay[2].valid
              | valid_p | valid_l | pwm_valid | tail | write_en;

endmodule
