// Video input

module lsc_video_in (
  input  logic        pclk,
  input  logic        sw_rst_n,

  // Video port
  input  logic        vid_valid,
  output logic        vid_ready,
  input  logic [29:0] vid_data,
  input  logic        vid_frame_start,
  input  logic        vid_line_end,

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

  output logic        src_err_event,
  output logic        vin_idle,

  // Line buffer writes
  output logic        wr_en,
  output logic [1:0]  wr_buf,
  output logic [9:0]  wr_addr,
  output logic [29:0] wr_data,

  // Frame snapshot
  output logic        snap_valid,
  input  logic        snap_take,
  output logic        snap_cal_en,
  output logic        snap_dither_en,
  output logic [10:0] snap_src_width,
  output logic [10:0] snap_src_height,
  output logic [9:0]  snap_dst_width,
  output logic [9:0]  snap_dst_height,
  output logic [13:0] snap_h_step,
  output logic [13:0] snap_v_step,
  output logic [1:0]  snap_base_buf,
  output logic [11:0] snap_base_row,

  // Row progress
  output logic        vin_frame,
  output logic [10:0] vin_rows,
  input  logic [11:0] release_row
);

  typedef enum logic [1:0] {
    DISABLED  = 2'd0,
    WAITING   = 2'd1,
    RECEIVING = 2'd2
  } state_t;

  typedef enum logic [1:0] {
    NORMAL = 2'd0,
    PAD    = 2'd1,
    DROP   = 2'd2
  } mode_t;

  state_t      state;
  state_t      state_next;
  mode_t       mode;
  mode_t       mode_next;
  logic        tail_end;
  logic        tail_end_next;
  logic [9:0]  column;
  logic [9:0]  column_next;
  logic [9:0]  width_m1;
  logic [10:0] height;
  logic [11:0] row;
  logic [11:0] row_next;
  logic [1:0]  buffer;
  logic [1:0]  buffer_next;
  logic [10:0] rows_next;
  logic [29:0] pad_pixel;
  logic [29:0] pad_pixel_next;

  logic        accept;
  logic        frame_take;
  logic        write;
  logic [29:0] write_data;
  logic        error;
  logic        row_done;
  logic        frame_done;
  logic [9:0]  width_use;
  logic [10:0] height_use;
  logic [10:0] rows_use;
  logic [11:0] row_gap;
  logic        row_free;
  logic        snap_valid_next;
  logic        ready_next;

  logic        push;
  logic [1:0]  entry_full;
  logic [31:0] entry_word [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [31:0] head_word;
  logic        head_valid;
  logic [29:0] head_data;
  logic        head_frame_start;
  logic        head_line_end;
  logic [71:0] entry_set [2];
  logic [71:0] head_set;
  logic        head_cal_en;
  logic        head_dither_en;
  logic [10:0] head_src_width;
  logic [10:0] head_src_height;
  logic [9:0]  head_dst_width;
  logic [9:0]  head_dst_height;
  logic [13:0] head_h_step;
  logic [13:0] head_v_step;
  logic        take_ready;
  logic [1:0]  fill_worst;
  logic        room_next;

  // Capture the port into a two-entry buffer
  assign push = vid_valid & vid_ready;

  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      entry_word[0] <= 32'd0;
      entry_word[1] <= 32'd0;
    end else begin
      if (push && !write_pointer) begin
        entry_word[0] <= {vid_line_end, vid_frame_start, vid_data};
      end
      if (push && write_pointer) begin
        entry_word[1] <= {vid_line_end, vid_frame_start, vid_data};
      end
    end
  end

  // Keep the frame fields of each word, because the snapshot belongs to the edge that takes the word
  always_ff @(posedge pclk) begin
    for (int i = 0; i < 2; i++) begin
      if (push && write_pointer == i[0]) begin
        entry_set[i] <= {cfg_cal_en, cfg_dither_en, cfg_src_width, cfg_src_height,
                         cfg_dst_width, cfg_dst_height, cfg_h_step, cfg_v_step};
      end
    end
  end

  // Read the oldest entry
  assign head_word        = read_pointer ? entry_word[1] : entry_word[0];
  assign head_valid       = entry_full[read_pointer];
  assign head_data        = head_word[29:0];
  assign head_frame_start = head_word[30];
  assign head_line_end    = head_word[31];
  assign head_set         = read_pointer ? entry_set[1] : entry_set[0];
  assign {head_cal_en, head_dither_en, head_src_width, head_src_height,
          head_dst_width, head_dst_height, head_h_step, head_v_step} = head_set;

  assign accept = head_valid & take_ready;

  // Next state
  always_comb begin
    state_next     = state;
    mode_next      = mode;
    tail_end_next  = tail_end;
    column_next    = column;
    pad_pixel_next = pad_pixel;
    frame_take     = 1'b0;
    write          = 1'b0;
    write_data     = head_data;
    error          = 1'b0;
    row_done       = 1'b0;
    frame_done     = 1'b0;
    width_use      = width_m1;
    height_use     = height;
    rows_use       = vin_rows;

    case (state)
      DISABLED: begin
        if (cfg_in_en) begin
          state_next = WAITING;
        end
      end

      WAITING: begin
        if (accept && head_frame_start) begin
          frame_take = 1'b1;
          write      = 1'b1;
          state_next = RECEIVING;
          width_use  = head_src_width[9:0] - 10'd1;
          height_use = head_src_height;
          rows_use   = 11'd0;
        end else if (!cfg_in_en) begin
          state_next = DISABLED;
        end
      end

      default: begin
        case (mode)
          PAD: begin
            write      = 1'b1;
            write_data = pad_pixel;
          end

          DROP: begin
            if (accept && head_frame_start) begin
              error = 1'b1;
            end
            if (accept && head_line_end) begin
              mode_next     = NORMAL;
              tail_end_next = 1'b0;
              frame_done    = tail_end;
            end
          end

          default: begin
            if (accept) begin
              write = 1'b1;
            end
            if (accept && head_frame_start) begin
              error = 1'b1;
            end
          end
        endcase
      end
    endcase

    // Place a taken or padded pixel
    if (write) begin
      if (column == width_use) begin
        row_done = 1'b1;
        if (mode == PAD) begin
          mode_next = NORMAL;
        end else if (!head_line_end) begin
          error     = 1'b1;
          mode_next = DROP;
        end
      end else begin
        column_next = column + 10'd1;
        if (mode != PAD && head_line_end) begin
          error          = 1'b1;
          mode_next      = PAD;
          pad_pixel_next = head_data;
        end
      end
    end

    // Close the row and maybe the frame
    rows_next = rows_use;
    if (row_done) begin
      column_next = 10'd0;
      rows_next   = rows_use + 11'd1;
      if (rows_use + 11'd1 == height_use) begin
        if (mode_next == DROP) begin
          tail_end_next = 1'b1;
        end else begin
          frame_done = 1'b1;
        end
      end
    end

    if (frame_done) begin
      mode_next  = NORMAL;
      state_next = cfg_in_en ? WAITING : DISABLED;
    end
  end

  // Advance the row and its buffer
  assign row_next    = row_done ? row + 12'd1 : row;
  assign buffer_next = !row_done ? buffer : (buffer == 2'd2) ? 2'd0 : buffer + 2'd1;

  // Check the next row's buffer against the resampler
  assign row_gap  = row_next - release_row;
  assign row_free = row_gap[11] || row_gap < 12'd3;

  assign snap_valid_next = (snap_valid && !snap_take) || frame_take;

  always_comb begin
    case (state_next)
      WAITING:   ready_next = !snap_valid_next && row_free;
      RECEIVING: ready_next = (mode_next == DROP) || (mode_next == NORMAL && row_free);
      default:   ready_next = 1'b0;
    endcase
  end

  // Keep room for a word in flight, and take one word at a time while IN_EN is low
  assign fill_worst = {1'b0, entry_full[0]} + {1'b0, entry_full[1]} + {1'b0, vid_ready} - {1'b0, accept};
  assign room_next  = cfg_in_en ? (fill_worst <= 2'd1) : (fill_worst == 2'd0);

  // Buffer pointers
  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      entry_full    <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (push && write_pointer == i[0]) begin
          entry_full[i] <= 1'b1;
        end else if (accept && read_pointer == i[0]) begin
          entry_full[i] <= 1'b0;
        end
      end
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ accept;
    end
  end

  // Input state
  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      state         <= DISABLED;
      mode          <= NORMAL;
      tail_end      <= 1'b0;
      column        <= 10'd0;
      row           <= 12'd0;
      buffer        <= 2'd0;
      vin_rows      <= 11'd0;
      pad_pixel     <= 30'd0;
      width_m1      <= 10'd0;
      height        <= 11'd1;
      take_ready    <= 1'b0;
      vid_ready     <= 1'b0;
      src_err_event <= 1'b0;
      vin_frame     <= 1'b0;
    end else begin
      state         <= state_next;
      mode          <= mode_next;
      tail_end      <= tail_end_next;
      column        <= column_next;
      row           <= row_next;
      buffer        <= buffer_next;
      vin_rows      <= rows_next;
      pad_pixel     <= pad_pixel_next;
      width_m1      <= width_use;
      height        <= height_use;
      take_ready    <= ready_next;
      vid_ready     <= ready_next & room_next;
      src_err_event <= error;
      vin_frame     <= frame_take;
    end
  end

  // Line buffer write request
  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      wr_en   <= 1'b0;
      wr_buf  <= 2'd0;
      wr_addr <= 10'd0;
      wr_data <= 30'd0;
    end else begin
      wr_en <= write;
      if (write) begin
        wr_buf  <= buffer;
        wr_addr <= column;
        wr_data <= write_data;
      end
    end
  end

  // Frame snapshot
  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      snap_valid      <= 1'b0;
      snap_cal_en     <= 1'b0;
      snap_dither_en  <= 1'b0;
      snap_src_width  <= 11'd1;
      snap_src_height <= 11'd1;
      snap_dst_width  <= 10'd1;
      snap_dst_height <= 10'd1;
      snap_h_step     <= 14'h1000;
      snap_v_step     <= 14'h1000;
      snap_base_buf   <= 2'd0;
      snap_base_row   <= 12'd0;
    end else begin
      snap_valid <= snap_valid_next;
      if (frame_take) begin
        snap_cal_en     <= head_cal_en;
        snap_dither_en  <= head_dither_en;
        snap_src_width  <= head_src_width;
        snap_src_height <= head_src_height;
        snap_dst_width  <= head_dst_width;
        snap_dst_height <= head_dst_height;
        snap_h_step     <= head_h_step;
        snap_v_step     <= head_v_step;
        snap_base_buf   <= buffer;
        snap_base_row   <= row;
      end
    end
  end

  assign vin_idle = (state == DISABLED) && !vid_ready;

endmodule
