// Coefficient input and banks

module lsc_coef_in (
  input  logic        pclk,
  input  logic        sw_rst_n,

  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [63:0] coef_data,
  input  logic        coef_frame_start,
  input  logic        coef_line_end,

  input  logic        cfg_in_en,
  input  logic [9:0]  cfg_dst_width,
  input  logic [9:0]  cfg_dst_height,
  output logic        coef_err_event,

  output logic        coef_bank_ready,
  output logic        coef_bank_next,
  input  logic        coef_bank_take,

  input  logic        rd_en,
  input  logic        rd_bank,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        bank_release,
  input  logic        release_bank,

  input  logic [1:0]  bist_sel_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_mask,
  output logic [63:0] ram_rdata0,
  output logic [63:0] ram_rdata1,

  output logic        coef_idle
);

  typedef enum logic [1:0] {
    DISABLED  = 2'd0,
    WAITING   = 2'd1,
    RECEIVING = 2'd2
  } port_state_t;

  typedef enum logic [1:0] {
    BANK_FREE  = 2'd0,
    BANK_FULL  = 2'd1,
    BANK_TAKEN = 2'd2
  } bank_state_t;

  port_state_t state;
  port_state_t state_next;
  logic        filling;
  logic        filling_next;
  logic        dropping;
  logic        dropping_next;
  logic [8:0]  position;
  logic [8:0]  position_next;
  logic [9:0]  line_count;
  logic [9:0]  line_count_next;
  logic        frame_open;
  logic [8:0]  width_m1;
  logic [8:0]  width_m1_next;
  logic [9:0]  height_m1;
  logic [9:0]  height_m1_next;
  logic        write_bank;
  logic        write_bank_next;
  logic        read_bank;
  logic        read_bank_next;
  bank_state_t bank_state [2];
  bank_state_t bank_state_next [2];
  logic        ready_next;

  logic        take;
  logic        first_word;
  logic        marker_restart;
  logic        word_is_last;
  logic        accept_word;
  logic        fill_word;
  logic        line_done;
  logic [9:0]  count_this_line;
  logic [9:0]  height_this_line;
  logic        between_lines;

  logic        error_marker;
  logic        error_missing;
  logic        error_inside;
  logic        error_short;
  logic        error_long;
  logic [2:0]  error_pending;
  logic [2:0]  error_total;

  logic [1:0]  bank_men;
  logic [1:0]  bank_wen;
  logic [1:0]  bank_ren;
  logic [8:0]  bank_addr [2];
  logic [63:0] bank_din [2];
  logic [2:0]  select_delay;

  logic        push;
  logic [1:0]  entry_full;
  logic [1:0]  entry_frame_start;
  logic [1:0]  entry_line_end;
  logic [63:0] entry_data [2];
  logic        write_pointer;
  logic        read_pointer;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_frame_start;
  logic        head_line_end;
  logic [9:0]  entry_width [2];
  logic [9:0]  entry_height [2];
  logic [9:0]  head_width;
  logic [9:0]  head_height;
  logic        take_ready;
  logic [1:0]  fill_worst;
  logic        room_next;

  // Capture the port into a two-entry buffer
  assign push = coef_valid & coef_ready;

  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      entry_frame_start <= 2'b00;
      entry_line_end    <= 2'b00;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (push && write_pointer == i[0]) begin
          entry_frame_start[i] <= coef_frame_start;
          entry_line_end[i]    <= coef_line_end;
        end
      end
    end
  end

  always_ff @(posedge pclk) begin
    for (int i = 0; i < 2; i++) begin
      if (push && write_pointer == i[0]) begin
        entry_data[i]   <= coef_data;
        entry_width[i]  <= cfg_dst_width;
        entry_height[i] <= cfg_dst_height;
      end
    end
  end

  // Read the oldest entry
  assign head_valid       = entry_full[read_pointer];
  assign head_data        = entry_data[read_pointer];
  assign head_frame_start = entry_frame_start[read_pointer];
  assign head_line_end    = entry_line_end[read_pointer];
  assign head_width       = entry_width[read_pointer];
  assign head_height      = entry_height[read_pointer];

  // Decode the word at the head
  assign take        = head_valid & take_ready;
  assign first_word  = (position == 9'd0);
  assign accept_word = take & ~dropping & ~filling
                     & ((state == RECEIVING) | ((state == WAITING) & head_frame_start));
  assign fill_word   = (state == RECEIVING) & filling;

  // Restart the frame at a marker on a first word
  assign marker_restart   = first_word & head_frame_start;
  assign count_this_line  = marker_restart ? 10'd0 : line_count;
  assign height_this_line = marker_restart ? (head_height - 10'd1) : height_m1;

  always_comb begin
    if (marker_restart) begin
      word_is_last = (head_width == 10'd1);
    end else begin
      word_is_last = (position == width_m1);
    end
  end

  // Check the word against the line and frame
  assign error_marker  = accept_word & marker_restart & (state == RECEIVING) & (line_count != 10'd0);
  assign error_missing = accept_word & first_word & ~head_frame_start & (line_count == 10'd0);
  assign error_inside  = accept_word & ~first_word & head_frame_start;
  assign error_short   = accept_word & head_line_end & ~word_is_last;
  assign error_long    = accept_word & word_is_last & ~head_line_end;

  // End a line at its width or at the last fill word
  assign line_done = (accept_word & word_is_last) | (fill_word & (position == width_m1));

  assign between_lines = (state == RECEIVING) & ~filling & (dropping | first_word);

  // Port state and line position
  always_comb begin
    state_next      = state;
    filling_next    = filling;
    dropping_next   = dropping;
    position_next   = position;
    line_count_next = line_count;
    width_m1_next   = width_m1;
    height_m1_next  = height_m1;

    case (state)
      DISABLED: begin
        if (cfg_in_en) begin
          state_next = WAITING;
        end
      end
      WAITING: begin
        if (accept_word) begin
          state_next = RECEIVING;
        end else if (!cfg_in_en) begin
          state_next = DISABLED;
        end
      end
      default: begin
        if (between_lines && !cfg_in_en && !accept_word && line_count == 10'd0) begin
          state_next    = DISABLED;
          dropping_next = 1'b0;
        end else if (dropping && take && head_line_end) begin
          dropping_next = 1'b0;
        end
      end
    endcase

    // Copy the sizes at a frame marker
    if (accept_word && marker_restart) begin
      width_m1_next   = head_width[8:0] - 9'd1;
      height_m1_next  = head_height - 10'd1;
      line_count_next = 10'd0;
    end

    if (accept_word) begin
      position_next = position + 9'd1;
      if (head_line_end && !word_is_last) begin
        filling_next = 1'b1;
      end else if (word_is_last && !head_line_end) begin
        dropping_next = 1'b1;
      end
    end

    if (fill_word) begin
      position_next = position + 9'd1;
    end

    // Count the finished line within its frame
    if (line_done) begin
      position_next = 9'd0;
      filling_next  = 1'b0;
      if (count_this_line == height_this_line) begin
        line_count_next = 10'd0;
      end else begin
        line_count_next = count_this_line + 10'd1;
      end
    end
  end

  // Bank states
  always_comb begin
    bank_state_next[0] = bank_state[0];
    bank_state_next[1] = bank_state[1];
    write_bank_next    = write_bank;
    read_bank_next     = read_bank;

    if (line_done) begin
      bank_state_next[write_bank] = BANK_FULL;
      write_bank_next             = ~write_bank;
    end

    if (coef_bank_take && bank_state[read_bank] == BANK_FULL) begin
      bank_state_next[read_bank] = BANK_TAKEN;
      read_bank_next             = ~read_bank;
    end

    if (bank_release) begin
      bank_state_next[release_bank] = BANK_FREE;
    end
  end

  // Finish the frame in progress after IN_EN falls, so its output lines get their banks
  assign frame_open = cfg_in_en | (line_count_next != 10'd0);

  // Offer the port only when the next word has a place
  always_comb begin
    case (state_next)
      WAITING: begin
        ready_next = cfg_in_en & (bank_state_next[write_bank_next] == BANK_FREE);
      end
      RECEIVING: begin
        if (filling_next) begin
          ready_next = 1'b0;
        end else if (dropping_next) begin
          ready_next = frame_open;
        end else if (position_next == 9'd0) begin
          ready_next = frame_open & (bank_state_next[write_bank_next] == BANK_FREE);
        end else begin
          ready_next = 1'b1;
        end
      end
      default: begin
        ready_next = 1'b0;
      end
    endcase
  end

  // Keep room for a word in flight, and take one word at a time while IN_EN is low
  assign fill_worst = {1'b0, entry_full[0]} + {1'b0, entry_full[1]} + {1'b0, coef_ready} - {1'b0, take};
  assign room_next  = frame_open ? (fill_worst <= 2'd1) : (fill_worst == 2'd0);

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
        end else if (take && read_pointer == i[0]) begin
          entry_full[i] <= 1'b0;
        end
      end
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ take;
    end
  end

  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      state           <= DISABLED;
      filling         <= 1'b0;
      dropping        <= 1'b0;
      position        <= 9'd0;
      line_count      <= 10'd0;
      width_m1        <= 9'd0;
      height_m1       <= 10'd0;
      write_bank      <= 1'b0;
      read_bank       <= 1'b0;
      bank_state[0]   <= BANK_FREE;
      bank_state[1]   <= BANK_FREE;
      take_ready      <= 1'b0;
      coef_ready      <= 1'b0;
      coef_bank_ready <= 1'b0;
      coef_bank_next  <= 1'b0;
    end else begin
      state           <= state_next;
      filling         <= filling_next;
      dropping        <= dropping_next;
      position        <= position_next;
      line_count      <= line_count_next;
      width_m1        <= width_m1_next;
      height_m1       <= height_m1_next;
      write_bank      <= write_bank_next;
      read_bank       <= read_bank_next;
      bank_state[0]   <= bank_state_next[0];
      bank_state[1]   <= bank_state_next[1];
      take_ready      <= ready_next;
      coef_ready      <= ready_next & room_next;
      coef_bank_ready <= (bank_state_next[read_bank_next] == BANK_FULL);
      coef_bank_next  <= read_bank_next;
    end
  end

  // Send one error pulse per error, late ones in the next cycles
  assign error_total = error_pending
                     + {2'd0, error_marker}
                     + {2'd0, error_missing}
                     + {2'd0, error_inside}
                     + {2'd0, error_short}
                     + {2'd0, error_long};

  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      coef_err_event <= 1'b0;
      error_pending  <= 3'd0;
    end else begin
      coef_err_event <= (error_total != 3'd0);
      if (error_total != 3'd0) begin
        error_pending <= error_total - 3'd1;
      end
    end
  end

  // Load the bank pins, port writes ahead of matrix reads
  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      bank_men <= 2'b00;
      bank_wen <= 2'b00;
      bank_ren <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if ((accept_word || fill_word) && write_bank == b[0]) begin
          bank_men[b] <= 1'b1;
          bank_wen[b] <= 1'b1;
          bank_ren[b] <= 1'b0;
        end else if (rd_en && rd_bank == b[0]) begin
          bank_men[b] <= 1'b1;
          bank_wen[b] <= 1'b0;
          bank_ren[b] <= 1'b1;
        end else begin
          bank_men[b] <= 1'b0;
          bank_wen[b] <= 1'b0;
          bank_ren[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge pclk) begin
    for (int b = 0; b < 2; b++) begin
      if ((accept_word || fill_word) && write_bank == b[0]) begin
        bank_addr[b] <= position;
        bank_din[b]  <= filling ? 64'd0 : head_data;
      end else if (rd_en && rd_bank == b[0]) begin
        bank_addr[b] <= rd_addr;
      end
    end
  end

  lsc_ram_512x64 u_ram0 (
    .clk       (pclk),
    .men       (bank_men[0]),
    .wen       (bank_wen[0]),
    .ren       (bank_ren[0]),
    .addr      (bank_addr[0]),
    .din       (bank_din[0]),
    .mask      ({64{1'b1}}),
    .rdata     (ram_rdata0),
    .bist_en   (bist_sel_en[0]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_mask (bist_mask)
  );

  lsc_ram_512x64 u_ram1 (
    .clk       (pclk),
    .men       (bank_men[1]),
    .wen       (bank_wen[1]),
    .ren       (bank_ren[1]),
    .addr      (bank_addr[1]),
    .din       (bank_din[1]),
    .mask      ({64{1'b1}}),
    .rdata     (ram_rdata1),
    .bist_en   (bist_sel_en[1]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_mask (bist_mask)
  );

  // Follow the read bank to the wrapper register
  always_ff @(posedge pclk) begin
    select_delay <= {select_delay[1:0], rd_bank};
  end

  assign rd_data = select_delay[2] ? ram_rdata1 : ram_rdata0;

  assign coef_idle = (state == DISABLED) & ~coef_ready & (error_pending == 3'd0);

endmodule
