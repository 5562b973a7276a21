// Per-LED color matrix

module lsc_calib (
  input  logic        pclk,
  input  logic        sw_rst_n,

  // Coefficient request, one edge after the degamma lookup
  input  logic        request_valid,
  input  logic        request_cal_en,
  input  logic        request_bank,
  input  logic [8:0]  request_x,
  input  logic        request_last,
  output logic        rd_en,
  output logic        rd_bank,
  output logic [8:0]  rd_addr,
  output logic        bank_release,
  output logic        release_bank,

  // Pixel, three edges after the degamma lookup
  input  logic        pixel_cal_en,
  input  logic [15:0] dg_rdata_r,
  input  logic [15:0] dg_rdata_g,
  input  logic [15:0] dg_rdata_b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Result, seven edges after the degamma lookup
  output logic [15:0] cal_r,
  output logic [15:0] cal_g,
  output logic [15:0] cal_b,

  input  logic        scan_en
);

  logic [15:0]        color_in [3];
  logic               enable_in;

  logic [10:0]        gain [3];
  logic signed [4:0]  cross_first [3];
  logic signed [4:0]  cross_second [3];
  logic [15:0]        first_other [3];
  logic [15:0]        second_other [3];

  logic [18:0]        product_low [3];
  logic [18:0]        product_high [3];
  logic signed [21:0] product_first [3];
  logic signed [21:0] product_second [3];
  logic [15:0]        color_product [3];
  logic               enable_product;

  logic signed [28:0] sum [3];
  logic [15:0]        color_sum [3];
  logic               enable_sum;

  logic signed [17:0] scaled [3];
  logic [15:0]        matrix [3];

  logic               matrix_product_clk;
  logic               matrix_sum_clk;
  logic               bypass_product_clk;
  logic               bypass_sum_clk;

  // Read the LED's word from its line's bank
  assign rd_en        = request_valid & request_cal_en;
  assign rd_bank      = request_bank;
  assign rd_addr      = request_x;
  assign bank_release = request_valid & request_cal_en & request_last;
  assign release_bank = request_bank;

  // Register the degamma data
  always_ff @(posedge pclk) begin
    color_in[0] <= dg_rdata_r;
    color_in[1] <= dg_rdata_g;
    color_in[2] <= dg_rdata_b;
  end

  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      enable_in      <= 1'b0;
      enable_product <= 1'b0;
      enable_sum     <= 1'b0;
    end else begin
      enable_in      <= pixel_cal_en;
      enable_product <= enable_in;
      enable_sum     <= enable_product;
    end
  end

  // Unpack the coefficient word
  assign gain[0]         = rd_data[10:0];
  assign gain[1]         = rd_data[21:11];
  assign gain[2]         = rd_data[32:22];
  assign cross_first[0]  = rd_data[37:33];
  assign cross_second[0] = rd_data[42:38];
  assign cross_first[1]  = rd_data[47:43];
  assign cross_second[1] = rd_data[52:48];
  assign cross_first[2]  = rd_data[57:53];
  assign cross_second[2] = rd_data[62:58];

  assign first_other[0]  = color_in[1];
  assign second_other[0] = color_in[2];
  assign first_other[1]  = color_in[0];
  assign second_other[1] = color_in[2];
  assign first_other[2]  = color_in[0];
  assign second_other[2] = color_in[1];

  // Clock only the branch that the pixel uses. The matrix result is taken
  // only with its enable and the bypass only without, so both stay exact.
  lsc_clock_gate u_matrix_product_gate (
    .clk     (pclk),
    .en      (enable_in),
    .test_en (scan_en),
    .gclk    (matrix_product_clk)
  );

  lsc_clock_gate u_matrix_sum_gate (
    .clk     (pclk),
    .en      (enable_product),
    .test_en (scan_en),
    .gclk    (matrix_sum_clk)
  );

  lsc_clock_gate u_bypass_product_gate (
    .clk     (pclk),
    .en      (~enable_in),
    .test_en (scan_en),
    .gclk    (bypass_product_clk)
  );

  lsc_clock_gate u_bypass_sum_gate (
    .clk     (pclk),
    .en      (~enable_product),
    .test_en (scan_en),
    .gclk    (bypass_sum_clk)
  );

  // Multiply, the gain split in two 8-bit halves of the color
  always_ff @(posedge matrix_product_clk) begin
    for (int c = 0; c < 3; c++) begin
      product_low[c]    <= gain[c] * color_in[c][7:0];
      product_high[c]   <= gain[c] * color_in[c][15:8];
      product_first[c]  <= cross_first[c] * $signed({1'b0, first_other[c]});
      product_second[c] <= cross_second[c] * $signed({1'b0, second_other[c]});
    end
  end

  always_ff @(posedge bypass_product_clk) begin
    for (int c = 0; c < 3; c++) begin
      color_product[c] <= color_in[c];
    end
  end

  // Add the terms and the rounding constant
  always_ff @(posedge matrix_sum_clk) begin
    for (int c = 0; c < 3; c++) begin
      sum[c] <= $signed({10'd0, product_low[c]})
              + $signed({2'd0, product_high[c], 8'd0})
              + ($signed({{3{product_first[c][21]}}, product_first[c], 4'd0}))
              + ($signed({{3{product_second[c][21]}}, product_second[c], 4'd0}))
              + 29'sd1024;
    end
  end

  always_ff @(posedge bypass_sum_clk) begin
    for (int c = 0; c < 3; c++) begin
      color_sum[c] <= color_product[c];
    end
  end

  // Scale, clamp and bypass
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      scaled[c] = sum[c][28:11];
      if (scaled[c] < 0) begin
        matrix[c] = 16'd0;
      end else if (scaled[c] > 18'sd65535) begin
        matrix[c] = 16'hFFFF;
      end else begin
        matrix[c] = scaled[c][15:0];
      end
    end
  end

  always_ff @(posedge pclk) begin
    cal_r <= enable_sum ? matrix[0] : color_sum[0];
    cal_g <= enable_sum ? matrix[1] : color_sum[1];
    cal_b <= enable_sum ? matrix[2] : color_sum[2];
  end

endmodule
