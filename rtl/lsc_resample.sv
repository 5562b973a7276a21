// Pixel resampler

module lsc_resample #(
  parameter int H_TAPS = 2
) (
  input  logic        pclk,
  input  logic        sw_rst_n,

  // Frame snapshot from the video input
  input  logic        snap_valid,
  output logic        snap_take,
  input  logic        snap_cal_en,
  input  logic        snap_dither_en,
  input  logic [10:0] snap_src_width,
  input  logic [10:0] snap_src_height,
  input  logic [9:0]  snap_dst_width,
  input  logic [9:0]  snap_dst_height,
  input  logic [13:0] snap_h_step,
  input  logic [13:0] snap_v_step,
  input  logic [1:0]  snap_base_buf,
  input  logic [11:0] snap_base_row,

  // Row progress
  input  logic        vin_frame,
  input  logic [10:0] vin_rows,
  output logic [11:0] release_row,

  // Line buffer reads
  output logic        rd_en,
  output logic [1:0]  rd_buf_a,
  output logic [1:0]  rd_buf_b,
  output logic [9:0]  rd_addr,
  input  logic [29:0] rd_data_a,
  input  logic [29:0] rd_data_b,

  // Coefficient banks
  input  logic        coef_bank_ready,
  input  logic        coef_bank_next,
  output logic        coef_bank_take,

  // Degamma lookup and side band
  output logic        dg_valid,
  output logic [9:0]  dg_addr_r,
  output logic [9:0]  dg_addr_g,
  output logic [9:0]  dg_addr_b,
  output logic [8:0]  rs_x,
  output logic        rs_line_start,
  output logic        rs_frame_start,
  output logic        rs_line_last,
  output logic        rs_cal_en,
  output logic        rs_dither_en,
  output logic        rs_bank,
  output logic        rs_idle,

  input  logic        scan_en
);

  import lsc_resample_weights::*;

  localparam int HALF   = H_TAPS / 2;

  // Eight credits cover the six edges from a read request to the column FIFO,
  // so reads of one line and the next run back to back.
  localparam int CREDIT = 8;

  typedef enum logic [2:0] {
    S_IDLE  = 3'd0,
    S_MULT  = 3'd1,
    S_FRAME = 3'd2,
    S_ROW   = 3'd3,
    S_DESC  = 3'd4,
    S_WAIT  = 3'd5
  } setup_t;

  // Frame set in use by the line setup
  setup_t             setup;
  logic               frame_load;
  logic               setup_busy;
  logic               frame_clk;
  logic               setup_clk;
  logic               same_frame;
  logic               sf_first;
  logic               sf_cal_en;
  logic               sf_dither_en;
  logic [9:0]         sf_src_wm1;
  logic [10:0]        sf_src_height;
  logic [8:0]         sf_dst_wm1;
  logic [9:0]         lines_left;
  logic [13:0]        sf_h_step;
  logic [13:0]        sf_v_step;
  logic [11:0]        sf_base_row;
  logic [11:0]        sf_end_row;
  logic [8:0]         mult_bits;
  logic [3:0]         mult_count;
  logic [22:0]        mult_acc;
  logic [11:0]        fr_reads;
  logic signed [11:0] fr_v_first;
  logic [11:0]        fr_frac;
  logic               fr_special;

  // Vertical position and row tracking
  logic signed [24:0] vpos;
  logic [10:0]        row_a;
  logic [10:0]        row_b;
  logic [3:0]         row_phase;
  logic [10:0]        row_ptr;
  logic [1:0]         buf_ptr;

  // Next line descriptor
  logic               nd_valid;
  logic               nd_first;
  logic [1:0]         nd_buf_a;
  logic [1:0]         nd_buf_b;
  logic [3:0]         nd_phase;
  logic [10:0]        nd_need;
  logic [11:0]        nd_release;

  // Read side
  logic [11:0]        rd_left;
  logic signed [11:0] rd_v;
  logic [9:0]         rd_wm1;
  logic [3:0]         rd_phase;
  logic [3:0]         outstanding;
  logic               issue;
  logic               rows_ok;
  logic               line_start;
  logic signed [11:0] v_next;
  logic [9:0]         wm1_next;
  logic [9:0]         addr_next;

  // Read pipeline
  logic [3:0]         tk_valid;
  logic [3:0]         tk_phase [4];
  logic               vt_valid;
  logic [4:0]         vt_weight_a;
  logic [4:0]         vt_weight_b;
  logic [41:0]        vt_data;

  // Column FIFO
  logic [41:0]        fifo_mem [CREDIT];
  logic [2:0]         fifo_wptr;
  logic [2:0]         fifo_rptr;
  logic [3:0]         fifo_count;
  logic [41:0]        fifo_head;

  // Output side
  logic               pend_valid;
  logic               pend_first;
  logic               pend_cal_en;
  logic               pend_dither_en;
  logic               pend_bank;
  logic [13:0]        pend_h_step;
  logic [11:0]        pend_frac;
  logic [8:0]         pend_wm1;
  logic               pend_special;
  logic               cur_active;
  logic               cur_first;
  logic               cur_cal_en;
  logic               cur_dither_en;
  logic               cur_bank;
  logic [13:0]        cur_h_step;
  logic [8:0]         cur_wm1;
  logic               cur_special;
  logic [11:0]        frac;
  logic [8:0]         x;
  logic [2:0]         need;
  logic [41:0]        win      [H_TAPS];
  logic [41:0]        win_next [H_TAPS];
  logic               pop;
  logic [2:0]         need_after;
  logic               emit;
  logic               emit_last;
  logic               cur_load;
  logic [14:0]        frac_sum;
  logic [7:0]         phase_weight;

  // Filter stages
  logic               e_valid;
  logic [41:0]        e_win    [H_TAPS];
  logic signed [9:0]  e_weight [H_TAPS];
  logic signed [9:0]  weight   [H_TAPS];
  logic [14:0]        e_flags;
  logic               m_valid;
  logic signed [24:0] m_prod   [H_TAPS][3];
  logic [14:0]        m_flags;
  logic               s_valid;
  logic signed [26:0] s_acc    [3];
  logic [14:0]        s_flags;
  logic               lookup_clk;
  logic signed [26:0] sum      [3];
  logic signed [26:0] rounded  [3];
  logic [9:0]         code     [3];

  // Frame and line setup terms
  logic signed [23:0] hpos_first;
  logic signed [11:0] i0_first;
  logic signed [11:0] i0_last;
  logic signed [12:0] j0;
  logic signed [12:0] j1;
  logic [1:0]         row_step;
  logic [2:0]         buf_sum;
  logic [1:0]         buf_a;
  logic [1:0]         buf_b;

  assign hpos_first = $signed({10'd0, sf_h_step[13:1]}) - 24'sd2048;
  assign i0_first   = hpos_first[23:12];
  assign i0_last    = 12'((hpos_first + $signed({1'b0, mult_acc})) >>> 12);

  assign j0 = vpos[24:12];
  assign j1 = j0 + 13'sd1;

  assign row_step = 2'(row_a - row_ptr);
  assign buf_sum  = {1'b0, buf_ptr} + {1'b0, row_step};
  assign buf_a    = (buf_sum >= 3'd3) ? buf_sum[1:0] - 2'd3 : buf_sum[1:0];
  assign buf_b    = (row_phase == 4'd0 || row_b == row_a) ? buf_a : (buf_a == 2'd2) ? 2'd0 : buf_a + 2'd1;

  // Gate the frame set and the setup registers
  assign frame_load = (setup == S_IDLE) && snap_valid;
  assign setup_busy = frame_load
                   || (setup == S_MULT)
                   || (setup == S_FRAME)
                   || (setup == S_ROW)
                   || (setup == S_DESC);

  // The gates also open while the reset is asserted. A simulator applies a
  // reset that is low from time zero only at a clock edge, so keep that edge.
  lsc_clock_gate u_frame_gate (
    .clk     (pclk),
    .en      (frame_load | ~sw_rst_n),
    .test_en (scan_en),
    .gclk    (frame_clk)
  );

  lsc_clock_gate u_setup_gate (
    .clk     (pclk),
    .en      (setup_busy | ~sw_rst_n),
    .test_en (scan_en),
    .gclk    (setup_clk)
  );

  // Step the line setup
  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      setup      <= S_IDLE;
      same_frame <= 1'b0;
      nd_valid   <= 1'b0;
    end else begin
      if (vin_frame) begin
        same_frame <= 1'b0;
      end

      if (line_start) begin
        nd_valid <= 1'b0;
      end

      case (setup)
        S_IDLE: begin
          if (snap_valid) begin
            setup      <= S_MULT;
            same_frame <= 1'b1;
          end
        end

        S_MULT: begin
          if (mult_count == 4'd1) begin
            setup <= S_FRAME;
          end
        end

        S_FRAME: begin
          setup <= S_ROW;
        end

        S_ROW: begin
          setup <= S_DESC;
        end

        S_DESC: begin
          nd_valid <= 1'b1;
          setup    <= S_WAIT;
        end

        default: begin
          if (!nd_valid) begin
            setup <= (lines_left == 10'd0) ? S_IDLE : S_ROW;
          end
        end
      endcase
    end
  end

  // Load the next frame's set from the snapshot
  always_ff @(posedge frame_clk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      sf_cal_en     <= 1'b0;
      sf_dither_en  <= 1'b0;
      sf_src_wm1    <= 10'd0;
      sf_src_height <= 11'd1;
      sf_dst_wm1    <= 9'd0;
      sf_h_step     <= 14'h1000;
      sf_v_step     <= 14'h1000;
      sf_base_row   <= 12'd0;
      sf_end_row    <= 12'd0;
    end else begin
      sf_cal_en     <= snap_cal_en;
      sf_dither_en  <= snap_dither_en;
      sf_src_wm1    <= 10'(snap_src_width - 11'd1);
      sf_src_height <= snap_src_height;
      sf_dst_wm1    <= 9'(snap_dst_width - 10'd1);
      sf_h_step     <= snap_h_step;
      sf_v_step     <= snap_v_step;
      sf_base_row   <= snap_base_row;
      sf_end_row    <= snap_base_row + {1'b0, snap_src_height};
    end
  end

  // Work through the frame and line setup
  always_ff @(posedge setup_clk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      sf_first   <= 1'b0;
      lines_left <= 10'd0;
      mult_bits  <= 9'd0;
      mult_count <= 4'd0;
      mult_acc   <= 23'd0;
      fr_reads   <= 12'd0;
      fr_v_first <= 12'sd0;
      fr_frac    <= 12'd0;
      fr_special <= 1'b0;
      vpos       <= 25'sd0;
      row_a      <= 11'd0;
      row_b      <= 11'd0;
      row_phase  <= 4'd0;
      row_ptr    <= 11'd0;
      buf_ptr    <= 2'd0;
      nd_first   <= 1'b0;
      nd_buf_a   <= 2'd0;
      nd_buf_b   <= 2'd0;
      nd_phase   <= 4'd0;
      nd_need    <= 11'd0;
      nd_release <= 12'd0;
    end else begin
      case (setup)
        // Start the frame from the snapshot
        S_IDLE: begin
          sf_first   <= 1'b1;
          lines_left <= snap_dst_height;
          mult_bits  <= 9'(snap_dst_width - 10'd1);
          mult_count <= 4'd9;
          mult_acc   <= 23'd0;
          vpos       <= $signed({12'd0, snap_v_step[13:1]}) - 25'sd2048;
          row_ptr    <= 11'd0;
          buf_ptr    <= snap_base_buf;
        end

        // Multiply the last LED index by the step
        S_MULT: begin
          mult_acc   <= (mult_acc << 1) + (mult_bits[8] ? {9'd0, sf_h_step} : 23'd0);
          mult_bits  <= mult_bits << 1;
          mult_count <= mult_count - 4'd1;
        end

        // Derive the line's read span
        S_FRAME: begin
          fr_reads   <= i0_last - i0_first + 12'(H_TAPS);
          fr_v_first <= i0_first - 12'(HALF) + 12'sd1;
          fr_frac    <= hpos_first[11:0];
          fr_special <= (sf_h_step == 14'h2000);
        end

        // Clamp the two source rows
        S_ROW: begin
          row_phase <= vpos[11:8];
          if (j0 < 13'sd0) begin
            row_a <= 11'd0;
          end else if (j0 >= $signed({2'b00, sf_src_height})) begin
            row_a <= sf_src_height - 11'd1;
          end else begin
            row_a <= j0[10:0];
          end
          if (j1 < 13'sd0) begin
            row_b <= 11'd0;
          end else if (j1 >= $signed({2'b00, sf_src_height})) begin
            row_b <= sf_src_height - 11'd1;
          end else begin
            row_b <= j1[10:0];
          end
        end

        // Publish the line descriptor
        S_DESC: begin
          nd_first   <= sf_first;
          nd_buf_a   <= buf_a;
          nd_buf_b   <= buf_b;
          nd_phase   <= row_phase;
          nd_need    <= (row_phase == 4'd0) ? row_a : row_b;
          nd_release <= sf_base_row + {1'b0, row_a};
          row_ptr    <= row_a;
          buf_ptr    <= buf_a;
          vpos       <= vpos + $signed({11'd0, sf_v_step});
          lines_left <= lines_left - 10'd1;
          sf_first   <= 1'b0;
        end

        default: begin
        end
      endcase
    end
  end

  // Start a line when its rows, bank and read port are ready
  assign rows_ok    = !same_frame || (vin_rows > nd_need);
  assign issue      = (rd_left != 12'd0) && (outstanding < 4'(CREDIT));
  assign line_start = nd_valid
                   && rows_ok
                   && (!sf_cal_en || coef_bank_ready)
                   && !pend_valid
                   && (rd_left == 12'd0 || rd_left == 12'd1 && issue);

  // Clamp the next column into the source line
  assign v_next    = line_start ? fr_v_first : rd_v + 12'sd1;
  assign wm1_next  = line_start ? sf_src_wm1 : rd_wm1;
  assign addr_next = v_next[11] ? 10'd0 : (v_next > $signed({2'b00, wm1_next})) ? wm1_next : v_next[9:0];

  assign rd_en = issue;

  // Read side
  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      rd_left        <= 12'd0;
      rd_v           <= 12'sd0;
      rd_addr        <= 10'd0;
      rd_wm1         <= 10'd0;
      rd_buf_a       <= 2'd0;
      rd_buf_b       <= 2'd0;
      rd_phase       <= 4'd0;
      outstanding    <= 4'd0;
      release_row    <= 12'd0;
      snap_take      <= 1'b0;
      coef_bank_take <= 1'b0;
    end else begin
      outstanding    <= outstanding + {3'd0, issue} - {3'd0, pop};
      snap_take      <= line_start && nd_first;
      coef_bank_take <= line_start && sf_cal_en;

      if (line_start) begin
        rd_left  <= fr_reads;
        rd_v     <= v_next;
        rd_addr  <= addr_next;
        rd_wm1   <= sf_src_wm1;
        rd_buf_a <= nd_buf_a;
        rd_buf_b <= nd_buf_b;
        rd_phase <= nd_phase;
      end else if (issue) begin
        rd_left <= rd_left - 12'd1;
        rd_v    <= v_next;
        rd_addr <= addr_next;
      end

      // Release rows that no pending line needs
      if (line_start) begin
        release_row <= nd_release;
      end else if (rd_left == 12'd0) begin
        if (nd_valid) begin
          release_row <= nd_release;
        end else if (setup == S_IDLE) begin
          release_row <= sf_end_row;
        end
      end
    end
  end

  // Read pipeline tokens
  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      tk_valid <= 4'd0;
      vt_valid <= 1'b0;
    end else begin
      tk_valid <= {tk_valid[2:0], issue};
      vt_valid <= tk_valid[3];
    end
  end

  always_ff @(posedge pclk) begin
    tk_phase[0] <= rd_phase;
    tk_phase[1] <= tk_phase[0];
    tk_phase[2] <= tk_phase[1];
    tk_phase[3] <= tk_phase[2];
  end

  // Vertical filter
  assign vt_weight_a = 5'd16 - {1'b0, tk_phase[3]};
  assign vt_weight_b = {1'b0, tk_phase[3]};

  always_ff @(posedge pclk) begin
    for (int c = 0; c < 3; c++) begin
      vt_data[14*c +: 14] <= {9'd0, vt_weight_a} * {4'd0, rd_data_a[10*c +: 10]}
                           + {9'd0, vt_weight_b} * {4'd0, rd_data_b[10*c +: 10]};
    end
  end

  // Column FIFO
  always_ff @(posedge pclk) begin
    if (vt_valid) begin
      fifo_mem[fifo_wptr] <= vt_data;
    end
  end

  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      fifo_wptr  <= 3'd0;
      fifo_rptr  <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      fifo_wptr  <= fifo_wptr + {2'd0, vt_valid};
      fifo_rptr  <= fifo_rptr + {2'd0, pop};
      fifo_count <= fifo_count + {3'd0, vt_valid} - {3'd0, pop};
    end
  end

  assign fifo_head = fifo_mem[fifo_rptr];

  // Window control
  assign pop        = cur_active && (need != 3'd0) && (fifo_count != 4'd0);
  assign need_after = need - {2'd0, pop};
  assign emit       = cur_active && (need_after == 3'd0);
  assign emit_last  = emit && (x == cur_wm1);
  assign cur_load   = pend_valid && (!cur_active || emit_last);
  assign frac_sum   = {3'd0, frac} + {1'b0, cur_h_step};

  always_comb begin
    for (int t = 0; t < H_TAPS; t++) begin
      if (!pop) begin
        win_next[t] = win[t];
      end else if (t == H_TAPS - 1) begin
        win_next[t] = fifo_head;
      end else begin
        win_next[t] = win[t + 1];
      end
    end
  end

  always_ff @(posedge pclk) begin
    for (int t = 0; t < H_TAPS; t++) begin
      win[t] <= win_next[t];
    end
  end

  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      pend_valid     <= 1'b0;
      pend_first     <= 1'b0;
      pend_cal_en    <= 1'b0;
      pend_dither_en <= 1'b0;
      pend_bank      <= 1'b0;
      pend_h_step    <= 14'h1000;
      pend_frac      <= 12'd0;
      pend_wm1       <= 9'd0;
      pend_special   <= 1'b0;
      cur_active     <= 1'b0;
      cur_first      <= 1'b0;
      cur_cal_en     <= 1'b0;
      cur_dither_en  <= 1'b0;
      cur_bank       <= 1'b0;
      cur_h_step     <= 14'h1000;
      cur_wm1        <= 9'd0;
      cur_special    <= 1'b0;
      frac           <= 12'd0;
      x              <= 9'd0;
      need           <= 3'd0;
    end else begin
      // Queue the started line
      if (line_start) begin
        pend_valid     <= 1'b1;
        pend_first     <= nd_first;
        pend_cal_en    <= sf_cal_en;
        pend_dither_en <= sf_dither_en;
        pend_bank      <= sf_cal_en && coef_bank_next;
        pend_h_step    <= sf_h_step;
        pend_frac      <= fr_frac;
        pend_wm1       <= sf_dst_wm1;
        pend_special   <= fr_special;
      end else if (cur_load) begin
        pend_valid <= 1'b0;
      end

      // Step through the output pixels
      if (cur_load) begin
        cur_active    <= 1'b1;
        cur_first     <= pend_first;
        cur_cal_en    <= pend_cal_en;
        cur_dither_en <= pend_dither_en;
        cur_bank      <= pend_bank;
        cur_h_step    <= pend_h_step;
        cur_wm1       <= pend_wm1;
        cur_special   <= pend_special;
        frac          <= pend_frac;
        x             <= 9'd0;
        need          <= 3'(H_TAPS);
      end else if (emit_last) begin
        cur_active <= 1'b0;
        need       <= 3'd0;
      end else if (emit) begin
        frac <= frac_sum[11:0];
        x    <= x + 9'd1;
        need <= frac_sum[14:12];
      end else begin
        need <= need_after;
      end
    end
  end

  // Horizontal weights of the current phase
  assign phase_weight = {frac[11:8], 4'd0};

  always_comb begin
    for (int t = 0; t < H_TAPS; t++) begin
      if (H_TAPS == 4 && !cur_special) begin
        weight[t] = w4(frac[11:8], 2'(t));
      end else if (t == HALF - 1) begin
        weight[t] = 10'sd256 - $signed({2'b00, phase_weight});
      end else if (t == HALF) begin
        weight[t] = $signed({2'b00, phase_weight});
      end else begin
        weight[t] = 10'sd0;
      end
    end
  end

  // Capture the window of an emitted pixel
  always_ff @(posedge pclk) begin
    if (emit) begin
      for (int t = 0; t < H_TAPS; t++) begin
        e_win[t]    <= win_next[t];
        e_weight[t] <= weight[t];
      end
    end
  end

  // Horizontal products
  always_ff @(posedge pclk) begin
    for (int t = 0; t < H_TAPS; t++) begin
      for (int c = 0; c < 3; c++) begin
        m_prod[t][c] <= $signed({1'b0, e_win[t][14*c +: 14]}) * e_weight[t];
      end
    end
  end

  // Sum the taps
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      sum[c] = 27'sd0;
      for (int t = 0; t < H_TAPS; t++) begin
        sum[c] = sum[c] + 27'(m_prod[t][c]);
      end
    end
  end

  always_ff @(posedge pclk) begin
    for (int c = 0; c < 3; c++) begin
      s_acc[c] <= sum[c];
    end
  end

  // Round and saturate
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      rounded[c] = (s_acc[c] + 27'sd2048) >>> 12;
      if (rounded[c] < 27'sd0) begin
        code[c] = 10'd0;
      end else if (rounded[c] > 27'sd1023) begin
        code[c] = 10'd1023;
      end else begin
        code[c] = rounded[c][9:0];
      end
    end
  end

  // Side band along the filter stages
  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      e_valid <= 1'b0;
      e_flags <= 15'd0;
      m_valid <= 1'b0;
      m_flags <= 15'd0;
      s_valid <= 1'b0;
      s_flags <= 15'd0;
    end else begin
      e_valid <= emit;
      if (emit) begin
        e_flags <= {x, x == 9'd0, cur_first && x == 9'd0, emit_last, cur_cal_en, cur_dither_en, cur_bank};
      end
      m_valid <= e_valid;
      m_flags <= e_flags;
      s_valid <= m_valid;
      s_flags <= m_flags;
    end
  end

  // Lookup outputs
  lsc_clock_gate u_lookup_gate (
    .clk     (pclk),
    .en      (s_valid | ~sw_rst_n),
    .test_en (scan_en),
    .gclk    (lookup_clk)
  );

  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      dg_valid       <= 1'b0;
      rs_line_start  <= 1'b0;
      rs_frame_start <= 1'b0;
      rs_line_last   <= 1'b0;
    end else begin
      dg_valid       <= s_valid;
      rs_line_start  <= s_valid && s_flags[5];
      rs_frame_start <= s_valid && s_flags[4];
      rs_line_last   <= s_valid && s_flags[3];
    end
  end

  always_ff @(posedge lookup_clk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      dg_addr_r    <= 10'd0;
      dg_addr_g    <= 10'd0;
      dg_addr_b    <= 10'd0;
      rs_x         <= 9'd0;
      rs_cal_en    <= 1'b0;
      rs_dither_en <= 1'b0;
      rs_bank      <= 1'b0;
    end else begin
      dg_addr_r    <= code[2];
      dg_addr_g    <= code[1];
      dg_addr_b    <= code[0];
      rs_x         <= s_flags[14:6];
      rs_cal_en    <= s_flags[2];
      rs_dither_en <= s_flags[1];
      rs_bank      <= s_flags[0];
    end
  end

  // Idle when no line is pending or in flight
  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      rs_idle <= 1'b1;
    end else begin
      rs_idle <= (setup == S_IDLE)
              && !snap_valid
              && !nd_valid
              && (rd_left == 12'd0)
              && (outstanding == 4'd0)
              && !pend_valid
              && !cur_active
              && !e_valid
              && !m_valid
              && !s_valid
              && !dg_valid;
    end
  end

endmodule
