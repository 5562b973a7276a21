// Register file

module lsc_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        write_en,
  input  logic [2:0]  write_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  read_index,
  input  logic        src_event,
  input  logic        coef_event,
  input  logic        sw_idle,
  input  logic        pclk_ready,
  output logic [31:0] read_data,
  output logic        cfg_write,
  output logic [85:0] cfg_set,
  input  logic        scan_en
);

  localparam logic [31:0] BLOCK_ID = 32'h4C530001;

  logic [3:0]  ctrl;
  logic [10:0] src_width;
  logic [10:0] src_height;
  logic [9:0]  dst_width;
  logic [9:0]  dst_height;
  logic [13:0] h_step;
  logic [13:0] v_step;
  logic [11:0] line_period;
  logic        src_error;
  logic        coef_error;

  logic [3:0]  ctrl_next;
  logic [10:0] src_width_next;
  logic [10:0] src_height_next;
  logic [9:0]  dst_width_next;
  logic [9:0]  dst_height_next;
  logic [13:0] h_step_next;
  logic [13:0] v_step_next;
  logic [11:0] line_period_next;
  logic        src_error_next;
  logic        coef_error_next;

  logic [10:0] src_width_in;
  logic [10:0] src_height_in;
  logic [9:0]  dst_width_in;
  logic [9:0]  dst_height_in;
  logic [13:0] h_step_in;
  logic [13:0] v_step_in;

  logic        write_ctrl;
  logic        write_status;
  logic        write_src_size;
  logic        write_dst_size;
  logic        write_h_step;
  logic        write_v_step;
  logic        write_line_period;
  logic        config_clk;

  // Decode writes
  assign write_ctrl        = write_en & (write_index == 3'd1);
  assign write_status      = write_en & (write_index == 3'd2);
  assign write_src_size    = write_en & (write_index == 3'd3);
  assign write_dst_size    = write_en & (write_index == 3'd4);
  assign write_h_step      = write_en & (write_index == 3'd5);
  assign write_v_step      = write_en & (write_index == 3'd6);
  assign write_line_period = write_en & (write_index == 3'd7);

  assign cfg_write = write_ctrl | write_src_size | write_dst_size | write_h_step | write_v_step | write_line_period;

  // Clamp written values into range
  always_comb begin
    src_width_in = wdata[10:0];
    if (wdata[10:0] == 11'd0) begin
      src_width_in = 11'd1;
    end else if (wdata[10:0] > 11'd1024) begin
      src_width_in = 11'd1024;
    end

    src_height_in = wdata[26:16];
    if (wdata[26:16] == 11'd0) begin
      src_height_in = 11'd1;
    end

    dst_width_in = wdata[9:0];
    if (wdata[9:0] == 10'd0) begin
      dst_width_in = 10'd1;
    end else if (wdata[9:0] > 10'd512) begin
      dst_width_in = 10'd512;
    end

    dst_height_in = wdata[25:16];
    if (wdata[25:16] == 10'd0) begin
      dst_height_in = 10'd1;
    end

    h_step_in = wdata[13:0];
    if (wdata[13:0] < 14'h0800) begin
      h_step_in = 14'h0800;
    end else if (wdata[13:0] > 14'h2000) begin
      h_step_in = 14'h2000;
    end

    v_step_in = h_step_in;
  end

  // Form next values, status events winning over clears
  assign ctrl_next        = write_ctrl ? wdata[3:0] : ctrl;
  assign src_width_next   = write_src_size ? src_width_in : src_width;
  assign src_height_next  = write_src_size ? src_height_in : src_height;
  assign dst_width_next   = write_dst_size ? dst_width_in : dst_width;
  assign dst_height_next  = write_dst_size ? dst_height_in : dst_height;
  assign h_step_next      = write_h_step ? h_step_in : h_step;
  assign v_step_next      = write_v_step ? v_step_in : v_step;
  assign line_period_next = write_line_period ? wdata[11:0] : line_period;
  assign src_error_next   = src_event | (src_error & ~(write_status & wdata[0]));
  assign coef_error_next  = coef_event | (coef_error & ~(write_status & wdata[1]));

  // Clock the configuration fields only on a write to one of them
  // The gate also opens while the reset is asserted. A simulator applies a
  // reset that is low from time zero only at a clock edge, so keep that edge.
  lsc_clock_gate u_config_gate (
    .clk     (hclk),
    .en      (cfg_write | ~hresetn),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl        <= 4'h0;
      src_width   <= 11'h100;
      src_height  <= 11'h100;
      dst_width   <= 10'h100;
      dst_height  <= 10'h100;
      h_step      <= 14'h1000;
      v_step      <= 14'h1000;
      line_period <= 12'h210;
    end else begin
      ctrl        <= ctrl_next;
      src_width   <= src_width_next;
      src_height  <= src_height_next;
      dst_width   <= dst_width_next;
      dst_height  <= dst_height_next;
      h_step      <= h_step_next;
      v_step      <= v_step_next;
      line_period <= line_period_next;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      src_error  <= 1'b0;
      coef_error <= 1'b0;
    end else begin
      src_error  <= src_error_next;
      coef_error <= coef_error_next;
    end
  end

  // Read the values after this cycle's write
  always_comb begin
    case (read_index)
      3'd0: read_data = BLOCK_ID;
      3'd1: read_data = {28'd0, ctrl_next};
      3'd2: read_data = {28'd0, pclk_ready, sw_idle, coef_error_next, src_error_next};
      3'd3: read_data = {5'd0, src_height_next, 5'd0, src_width_next};
      3'd4: read_data = {6'd0, dst_height_next, 6'd0, dst_width_next};
      3'd5: read_data = {18'd0, h_step_next};
      3'd6: read_data = {18'd0, v_step_next};
      default: read_data = {20'd0, line_period_next};
    endcase
  end

  assign cfg_set = {line_period, v_step, h_step, dst_height, dst_width, src_height, src_width, ctrl};

endmodule
