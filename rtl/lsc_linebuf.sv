// Source line buffers

module lsc_linebuf (
  input  logic        pclk,

  // Writes from the video input
  input  logic        wr_en,
  input  logic [1:0]  wr_buf,
  input  logic [9:0]  wr_addr,
  input  logic [29:0] wr_data,

  // Reads of two rows, data four edges later
  input  logic        rd_en,
  input  logic [1:0]  rd_buf_a,
  input  logic [1:0]  rd_buf_b,
  input  logic [9:0]  rd_addr,
  output logic [29:0] rd_data_a,
  output logic [29:0] rd_data_b,

  // BIST
  input  logic [2:0]  bist_sel_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_mask,
  output logic [31:0] ram_rdata0,
  output logic [31:0] ram_rdata1,
  output logic [31:0] ram_rdata2
);

  logic [2:0]  ram_men;
  logic [2:0]  ram_wen;
  logic [2:0]  ram_ren;
  logic [9:0]  ram_addr [3];
  logic [31:0] ram_din  [3];
  logic [31:0] ram_rdata [3];

  logic [1:0]  sel_a [3];
  logic [1:0]  sel_b [3];

  // Drive macro pins from registers
  always_ff @(posedge pclk) begin
    for (int i = 0; i < 3; i++) begin
      if (wr_en && wr_buf == 2'(i)) begin
        ram_men[i]  <= 1'b1;
        ram_wen[i]  <= 1'b1;
        ram_ren[i]  <= 1'b0;
        ram_addr[i] <= wr_addr;
        ram_din[i]  <= {2'b00, wr_data};
      end else if (rd_en && (rd_buf_a == 2'(i) || rd_buf_b == 2'(i))) begin
        ram_men[i]  <= 1'b1;
        ram_wen[i]  <= 1'b0;
        ram_ren[i]  <= 1'b1;
        ram_addr[i] <= rd_addr;
      end else begin
        ram_men[i]  <= 1'b0;
        ram_wen[i]  <= 1'b0;
        ram_ren[i]  <= 1'b0;
      end
    end
  end

  lsc_ram_1024x32 u_ram0 (
    .clk       (pclk),
    .men       (ram_men[0]),
    .wen       (ram_wen[0]),
    .ren       (ram_ren[0]),
    .addr      (ram_addr[0]),
    .din       (ram_din[0]),
    .mask      (32'hFFFF_FFFF),
    .rdata     (ram_rdata[0]),
    .bist_en   (bist_sel_en[0]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_mask (bist_mask)
  );

  lsc_ram_1024x32 u_ram1 (
    .clk       (pclk),
    .men       (ram_men[1]),
    .wen       (ram_wen[1]),
    .ren       (ram_ren[1]),
    .addr      (ram_addr[1]),
    .din       (ram_din[1]),
    .mask      (32'hFFFF_FFFF),
    .rdata     (ram_rdata[1]),
    .bist_en   (bist_sel_en[1]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_mask (bist_mask)
  );

  lsc_ram_1024x32 u_ram2 (
    .clk       (pclk),
    .men       (ram_men[2]),
    .wen       (ram_wen[2]),
    .ren       (ram_ren[2]),
    .addr      (ram_addr[2]),
    .din       (ram_din[2]),
    .mask      (32'hFFFF_FFFF),
    .rdata     (ram_rdata[2]),
    .bist_en   (bist_sel_en[2]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_mask (bist_mask)
  );

  assign ram_rdata0 = ram_rdata[0];
  assign ram_rdata1 = ram_rdata[1];
  assign ram_rdata2 = ram_rdata[2];

  // Follow the read selects to the data
  always_ff @(posedge pclk) begin
    sel_a[0] <= rd_buf_a;
    sel_b[0] <= rd_buf_b;
    sel_a[1] <= sel_a[0];
    sel_b[1] <= sel_b[0];
    sel_a[2] <= sel_a[1];
    sel_b[2] <= sel_b[1];
  end

  // Select the two rows
  always_ff @(posedge pclk) begin
    case (sel_a[2])
      2'd1:    rd_data_a <= ram_rdata[1][29:0];
      2'd2:    rd_data_a <= ram_rdata[2][29:0];
      default: rd_data_a <= ram_rdata[0][29:0];
    endcase
    case (sel_b[2])
      2'd1:    rd_data_b <= ram_rdata[1][29:0];
      2'd2:    rd_data_b <= ram_rdata[2][29:0];
      default: rd_data_b <= ram_rdata[0][29:0];
    endcase
  end

endmodule
