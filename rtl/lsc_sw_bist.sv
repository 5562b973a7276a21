// Partition BIST fan-out and return

module lsc_sw_bist (
  input  logic        pclk,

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

  // Registered controls for the macros
  output logic [2:0]  linebuf_sel_en,
  output logic [1:0]  coef_sel_en,
  output logic        error_a_en,
  output logic        error_b_en,
  output logic        macro_men,
  output logic        macro_wen,
  output logic        macro_ren,
  output logic [9:0]  macro_addr,
  output logic [63:0] macro_din,
  output logic [63:0] macro_mask,

  // Wrapper read data
  input  logic [31:0] linebuf_rdata0,
  input  logic [31:0] linebuf_rdata1,
  input  logic [31:0] linebuf_rdata2,
  input  logic [63:0] coef_rdata0,
  input  logic [63:0] coef_rdata1,
  input  logic [31:0] error_a_rdata,
  input  logic [31:0] error_b_rdata,

  input  logic        scan_en
);

  logic [2:0]  source;
  logic [2:0]  source_port;
  logic [2:0]  source_delay [2];
  logic        read;
  logic [1:0]  read_delay;
  logic [63:0] selected;
  logic        access_clk;
  logic        return_clk;

  // Name the macro that a read returns from, 7 for none
  always_comb begin
    case (bist_sel)
      4'd0:    source = 3'd0;
      4'd1:    source = 3'd1;
      4'd2:    source = 3'd2;
      4'd3:    source = 3'd3;
      4'd4:    source = 3'd4;
      4'd5:    source = bist_port_b ? 3'd6 : 3'd5;
      default: source = 3'd7;
    endcase
  end

  // Register the port and decode the macro enables, no reset
  always_ff @(posedge pclk) begin
    linebuf_sel_en[0] <= bist_en & (source == 3'd0);
    linebuf_sel_en[1] <= bist_en & (source == 3'd1);
    linebuf_sel_en[2] <= bist_en & (source == 3'd2);
    coef_sel_en[0]    <= bist_en & (source == 3'd3);
    coef_sel_en[1]    <= bist_en & (source == 3'd4);
    error_a_en        <= bist_en & (source == 3'd5);
    error_b_en        <= bist_en & (source == 3'd6);
    macro_men         <= bist_men;
    macro_wen         <= bist_wen;
    macro_ren         <= bist_ren;
    read              <= bist_en & bist_men & bist_ren;
  end

  // Hold address and data while BIST is off, when every macro ignores them.
  // The enables and controls above still load every cycle, so they take
  // defined levels at the first edge as before.
  lsc_clock_gate u_access_gate (
    .clk     (pclk),
    .en      (bist_en),
    .test_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    macro_addr  <= bist_addr;
    macro_din   <= bist_din;
    macro_mask  <= bist_mask;
    source_port <= source;
  end

  // Follow the read through the macro and its wrapper register
  always_ff @(posedge pclk) begin
    read_delay      <= {read_delay[0], read};
    source_delay[0] <= source_port;
    source_delay[1] <= source_delay[0];
  end

  always_comb begin
    case (source_delay[1])
      3'd0:    selected = {32'd0, linebuf_rdata0};
      3'd1:    selected = {32'd0, linebuf_rdata1};
      3'd2:    selected = {32'd0, linebuf_rdata2};
      3'd3:    selected = coef_rdata0;
      3'd4:    selected = coef_rdata1;
      3'd5:    selected = {32'd0, error_a_rdata};
      3'd6:    selected = {32'd0, error_b_rdata};
      default: selected = 64'd0;
    endcase
  end

  // Hold the last read's data
  lsc_clock_gate u_return_gate (
    .clk     (pclk),
    .en      (read_delay[1]),
    .test_en (scan_en),
    .gclk    (return_clk)
  );

  always_ff @(posedge return_clk) begin
    bist_dout <= selected;
  end

endmodule
