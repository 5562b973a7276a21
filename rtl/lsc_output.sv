// Serializer output stage

module lsc_output (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        cfg_out_en,
  input  logic        isolated,
  input  logic        pwm_valid,
  input  logic        pwm_line_start,
  input  logic        pwm_frame_start,
  input  logic [15:0] pwm_rdata_r,
  input  logic [15:0] pwm_rdata_g,
  input  logic [15:0] pwm_rdata_b,
  input  logic        period_due,
  input  logic        blank_more,
  input  logic        blank_line_zero,
  output logic        line_sent,
  output logic        blank_enter,
  output logic        blank_start,
  output logic        blank_abort,
  output logic        ser_valid,
  output logic [47:0] ser_data,
  output logic        ser_line_start,
  output logic        ser_subframe_start
);

  logic [2:0] valid_delay;
  logic [2:0] line_delay;
  logic [2:0] frame_delay;
  logic       live_wanted;
  logic       live;
  logic       pixel;
  logic       pixel_line;
  logic       pixel_frame;
  logic       send_live;
  logic       send_blank;
  logic       go_blank;
  logic       go_live;

  // Delay markers to meet the table data
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= 3'd0;
      line_delay  <= 3'd0;
      frame_delay <= 3'd0;
    end else begin
      valid_delay <= {valid_delay[1:0], pwm_valid};
      line_delay  <= {line_delay[1:0], pwm_line_start};
      frame_delay <= {frame_delay[1:0], pwm_frame_start};
    end
  end

  assign pixel       = valid_delay[2];
  assign pixel_line  = pixel & line_delay[2];
  assign pixel_frame = pixel & frame_delay[2];

  // Register the wanted state
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      live_wanted <= 1'b0;
    end else begin
      live_wanted <= cfg_out_en & ~isolated;
    end
  end

  // Switch state only at line starts
  assign go_blank = live & ~live_wanted & (period_due | pixel_line);
  assign go_live  = ~live & live_wanted & pixel_frame;

  assign send_live   = live ? (pixel & ~go_blank) : go_live;
  assign blank_enter = go_blank;
  assign blank_start = live ? (go_blank & period_due) : (~go_live & period_due);
  assign blank_abort = go_live;
  assign send_blank  = blank_start | (~live & ~go_live & blank_more);
  assign line_sent   = (send_live & pixel_line) | blank_start;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else if (go_blank) begin
      live <= 1'b0;
    end else if (go_live) begin
      live <= 1'b1;
    end
  end

  // Load the output register
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      ser_valid          <= 1'b0;
      ser_data           <= 48'd0;
      ser_line_start     <= 1'b0;
      ser_subframe_start <= 1'b0;
    end else if (send_live) begin
      ser_valid          <= 1'b1;
      ser_data           <= {pwm_rdata_r, pwm_rdata_g, pwm_rdata_b};
      ser_line_start     <= line_delay[2];
      ser_subframe_start <= frame_delay[2];
    end else if (send_blank) begin
      ser_valid          <= 1'b1;
      ser_data           <= 48'd0;
      ser_line_start     <= blank_start;
      ser_subframe_start <= blank_start & blank_line_zero;
    end else begin
      ser_valid          <= 1'b0;
      ser_data           <= 48'd0;
      ser_line_start     <= 1'b0;
      ser_subframe_start <= 1'b0;
    end
  end

endmodule
