// Output timing generator

module lsc_timing (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic [11:0] cfg_line_period,
  input  logic [9:0]  cfg_dst_width,
  input  logic [9:0]  cfg_dst_height,
  input  logic        frame_marker,
  input  logic        line_sent,
  input  logic        blank_enter,
  input  logic        blank_start,
  input  logic        blank_abort,
  output logic        period_due,
  output logic        blank_more,
  output logic        blank_line_zero,
  output logic [1:0]  frame_index
);

  logic [11:0] period_min;
  logic [11:0] period_load;
  logic [11:0] period_left;
  logic [9:0]  pixels_left;
  logic [9:0]  line_count;
  logic [9:0]  line_current;
  logic [10:0] line_next;

  // Apply the shortest blank period
  assign period_min  = {2'b00, cfg_dst_width} + 12'd2;
  assign period_load = (cfg_line_period < period_min) ? period_min - 12'd1 : cfg_line_period - 12'd1;

  // Count cycles to the next blank line start
  // The reset value puts the first blank line one reset LINE_PERIOD after prst_n.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      period_left <= 12'h20F;
    end else if (line_sent) begin
      period_left <= period_load;
    end else if (period_left != 12'd0) begin
      period_left <= period_left - 12'd1;
    end
  end

  assign period_due = (period_left == 12'd0);

  // Count pixels of the blank line
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pixels_left <= 10'd0;
    end else if (blank_start) begin
      pixels_left <= cfg_dst_width - 10'd1;
    end else if (blank_abort) begin
      pixels_left <= 10'd0;
    end else if (pixels_left != 10'd0) begin
      pixels_left <= pixels_left - 10'd1;
    end
  end

  assign blank_more = (pixels_left != 10'd0);

  // Count blank lines modulo the height
  assign line_current    = blank_enter ? 10'd0 : line_count;
  assign line_next       = {1'b0, line_current} + 11'd1;
  assign blank_line_zero = (line_current == 10'd0);

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= 10'd0;
    end else if (blank_start) begin
      line_count <= (line_next >= {1'b0, cfg_dst_height}) ? 10'd0 : line_next[9:0];
    end else if (blank_enter) begin
      line_count <= 10'd0;
    end
  end

  // Count frame markers
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_index <= 2'd0;
    end else if (frame_marker) begin
      frame_index <= frame_index + 2'd1;
    end
  end

endmodule
