// Degamma and PWM tables

module lsc_tables (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        table_rst_n,
  input  logic        dg_valid,
  input  logic [9:0]  dg_addr_r,
  input  logic [9:0]  dg_addr_g,
  input  logic [9:0]  dg_addr_b,
  output logic [15:0] dg_rdata_r,
  output logic [15:0] dg_rdata_g,
  output logic [15:0] dg_rdata_b,
  input  logic        pwm_valid,
  input  logic [9:0]  pwm_addr_r,
  input  logic [9:0]  pwm_addr_g,
  input  logic [9:0]  pwm_addr_b,
  output logic [15:0] pwm_rdata_r,
  output logic [15:0] pwm_rdata_g,
  output logic [15:0] pwm_rdata_b,
  input  logic        table_request,
  input  logic [2:0]  table_select,
  input  logic [9:0]  table_address,
  input  logic        table_write,
  input  logic [15:0] table_wdata,
  output logic        table_busy,
  output logic        table_ack,
  output logic [15:0] table_rdata,
  output logic        pclk_ready,
  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [15:0] bist_din,
  input  logic [15:0] bist_mask,
  input  logic [3:0]  bist_return_sel,
  input  logic        bist_return_en,
  output logic [15:0] bist_rdata,
  input  logic        scan_en
);

  typedef enum logic [2:0] {
    IDLE,
    PEND,
    READ1,
    READ2,
    READ3,
    DONE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic [5:0]  pending;
  logic [5:0]  selected;
  logic        access_write;
  logic [9:0]  access_address;
  logic [15:0] access_wdata;
  logic [5:0]  lookup;
  logic [5:0]  issue;
  logic [5:0][9:0]  lookup_address;
  logic [5:0][15:0] rdata;
  logic [15:0] selected_rdata;
  logic [5:0]  pin_men;
  logic [5:0]  pin_wen;
  logic [5:0]  pin_ren;
  logic [5:0][9:0]  pin_addr;
  logic [5:0]  bist_pin_en;
  logic        bist_pin_men;
  logic        bist_pin_wen;
  logic        bist_pin_ren;
  logic [9:0]  bist_pin_addr;
  logic [15:0] bist_pin_din;
  logic [15:0] bist_pin_mask;
  logic [2:0]  ready_delay;
  logic [15:0] bist_selected;
  logic        access_load;
  logic        rdata_load;
  logic        access_clk;
  logic        rdata_clk;
  logic        bist_pin_clk;
  logic        bist_return_clk;

  // Synchronize the request with no reset so no reset edge reaches the pins
  lsc_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_request_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (table_request),
    .q     (request_sync)
  );

  // Take and carry out one request
  always_ff @(posedge pclk) begin
    if (!table_rst_n) begin
      state      <= IDLE;
      pending    <= 6'd0;
      selected   <= 6'd0;
      table_busy <= 1'b0;
      table_ack  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            pending    <= 6'd1 << table_select;
            selected   <= 6'd1 << table_select;
            table_busy <= 1'b1;
            state      <= PEND;
          end
        end

        PEND: begin
          pending <= pending & ~issue;
          if ((pending & ~issue) == 6'd0) begin
            state <= READ1;
          end
        end

        READ1: begin
          state <= READ2;
        end

        READ2: begin
          state <= READ3;
        end

        READ3: begin
          table_ack <= 1'b1;
          state     <= DONE;
        end

        default: begin
          if (!request_sync) begin
            table_busy <= 1'b0;
            table_ack  <= 1'b0;
            state      <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture the request fields once, when the request is seen
  assign access_load = (state == IDLE) && request_sync;

  lsc_clock_gate u_access_gate (
    .clk     (pclk),
    .en      (access_load),
    .test_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write   <= table_write;
    access_address <= table_address;
    access_wdata   <= table_wdata;
  end

  // Capture read data three edges after issue, clocking the synchronous reset too
  assign rdata_load = !table_rst_n || (state == READ3);

  lsc_clock_gate u_rdata_gate (
    .clk     (pclk),
    .en      (rdata_load),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!table_rst_n) begin
      table_rdata <= 16'd0;
    end else begin
      table_rdata <= selected_rdata;
    end
  end

  always_comb begin
    selected_rdata = 16'd0;
    for (int i = 0; i < 6; i++) begin
      if (selected[i]) begin
        selected_rdata = selected_rdata | rdata[i];
      end
    end
  end

  // Report ready a few edges after the table logic leaves reset
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      ready_delay <= 3'd0;
    end else begin
      ready_delay <= {ready_delay[1:0], table_rst_n};
    end
  end

  assign pclk_ready = ready_delay[2];

  // Give the pipeline priority, AHB takes free cycles
  assign lookup         = {pwm_valid, pwm_valid, pwm_valid, dg_valid, dg_valid, dg_valid};
  assign issue          = pending & ~lookup;
  assign lookup_address = {pwm_addr_b, pwm_addr_g, pwm_addr_r, dg_addr_b, dg_addr_g, dg_addr_r};

  // Register the pins with no reset
  always_ff @(posedge pclk) begin
    for (int i = 0; i < 6; i++) begin
      pin_men[i]  <= lookup[i] | pending[i];
      pin_ren[i]  <= lookup[i] | (pending[i] & ~access_write);
      pin_wen[i]  <= ~lookup[i] & pending[i] & access_write;
      pin_addr[i] <= lookup[i] ? lookup_address[i] : access_address;
    end
  end

  // Register the BIST pins
  always_ff @(posedge pclk) begin
    for (int i = 0; i < 6; i++) begin
      bist_pin_en[i] <= bist_en & (bist_sel == 4'(i + 6));
    end
    bist_pin_men <= bist_men;
    bist_pin_wen <= bist_wen;
    bist_pin_ren <= bist_ren;
  end

  // Hold address and data while BIST is off, when every macro ignores them
  lsc_clock_gate u_bist_pin_gate (
    .clk     (pclk),
    .en      (bist_en),
    .test_en (scan_en),
    .gclk    (bist_pin_clk)
  );

  always_ff @(posedge bist_pin_clk) begin
    bist_pin_addr <= bist_addr;
    bist_pin_din  <= bist_din;
    bist_pin_mask <= bist_mask;
  end

  // Place the six macros
  lsc_ram_1024x16 u_dg0 (
    .clk       (pclk),
    .men       (pin_men[0]),
    .wen       (pin_wen[0]),
    .ren       (pin_ren[0]),
    .addr      (pin_addr[0]),
    .din       (access_wdata),
    .mask      (16'hFFFF),
    .rdata     (rdata[0]),
    .bist_en   (bist_pin_en[0]),
    .bist_men  (bist_pin_men),
    .bist_wen  (bist_pin_wen),
    .bist_ren  (bist_pin_ren),
    .bist_addr (bist_pin_addr),
    .bist_din  (bist_pin_din),
    .bist_mask (bist_pin_mask)
  );

  lsc_ram_1024x16 u_dg1 (
    .clk       (pclk),
    .men       (pin_men[1]),
    .wen       (pin_wen[1]),
    .ren       (pin_ren[1]),
    .addr      (pin_addr[1]),
    .din       (access_wdata),
    .mask      (16'hFFFF),
    .rdata     (rdata[1]),
    .bist_en   (bist_pin_en[1]),
    .bist_men  (bist_pin_men),
    .bist_wen  (bist_pin_wen),
    .bist_ren  (bist_pin_ren),
    .bist_addr (bist_pin_addr),
    .bist_din  (bist_pin_din),
    .bist_mask (bist_pin_mask)
  );

  lsc_ram_1024x16 u_dg2 (
    .clk       (pclk),
    .men       (pin_men[2]),
    .wen       (pin_wen[2]),
    .ren       (pin_ren[2]),
    .addr      (pin_addr[2]),
    .din       (access_wdata),
    .mask      (16'hFFFF),
    .rdata     (rdata[2]),
    .bist_en   (bist_pin_en[2]),
    .bist_men  (bist_pin_men),
    .bist_wen  (bist_pin_wen),
    .bist_ren  (bist_pin_ren),
    .bist_addr (bist_pin_addr),
    .bist_din  (bist_pin_din),
    .bist_mask (bist_pin_mask)
  );

  lsc_ram_1024x16 u_pwm0 (
    .clk       (pclk),
    .men       (pin_men[3]),
    .wen       (pin_wen[3]),
    .ren       (pin_ren[3]),
    .addr      (pin_addr[3]),
    .din       (access_wdata),
    .mask      (16'hFFFF),
    .rdata     (rdata[3]),
    .bist_en   (bist_pin_en[3]),
    .bist_men  (bist_pin_men),
    .bist_wen  (bist_pin_wen),
    .bist_ren  (bist_pin_ren),
    .bist_addr (bist_pin_addr),
    .bist_din  (bist_pin_din),
    .bist_mask (bist_pin_mask)
  );

  lsc_ram_1024x16 u_pwm1 (
    .clk       (pclk),
    .men       (pin_men[4]),
    .wen       (pin_wen[4]),
    .ren       (pin_ren[4]),
    .addr      (pin_addr[4]),
    .din       (access_wdata),
    .mask      (16'hFFFF),
    .rdata     (rdata[4]),
    .bist_en   (bist_pin_en[4]),
    .bist_men  (bist_pin_men),
    .bist_wen  (bist_pin_wen),
    .bist_ren  (bist_pin_ren),
    .bist_addr (bist_pin_addr),
    .bist_din  (bist_pin_din),
    .bist_mask (bist_pin_mask)
  );

  lsc_ram_1024x16 u_pwm2 (
    .clk       (pclk),
    .men       (pin_men[5]),
    .wen       (pin_wen[5]),
    .ren       (pin_ren[5]),
    .addr      (pin_addr[5]),
    .din       (access_wdata),
    .mask      (16'hFFFF),
    .rdata     (rdata[5]),
    .bist_en   (bist_pin_en[5]),
    .bist_men  (bist_pin_men),
    .bist_wen  (bist_pin_wen),
    .bist_ren  (bist_pin_ren),
    .bist_addr (bist_pin_addr),
    .bist_din  (bist_pin_din),
    .bist_mask (bist_pin_mask)
  );

  assign dg_rdata_r  = rdata[0];
  assign dg_rdata_g  = rdata[1];
  assign dg_rdata_b  = rdata[2];
  assign pwm_rdata_r = rdata[3];
  assign pwm_rdata_g = rdata[4];
  assign pwm_rdata_b = rdata[5];

  // Return BIST read data
  always_comb begin
    case (bist_return_sel)
      4'd6:    bist_selected = rdata[0];
      4'd7:    bist_selected = rdata[1];
      4'd8:    bist_selected = rdata[2];
      4'd9:    bist_selected = rdata[3];
      4'd10:   bist_selected = rdata[4];
      default: bist_selected = rdata[5];
    endcase
  end

  // The gate also opens while the reset is asserted. A simulator applies a
  // reset that is low from time zero only at a clock edge, so keep that edge.
  lsc_clock_gate u_bist_return_gate (
    .clk     (pclk),
    .en      (bist_return_en | ~prst_n),
    .test_en (scan_en),
    .gclk    (bist_return_clk)
  );

  always_ff @(posedge bist_return_clk or negedge prst_n) begin
    if (!prst_n) begin
      bist_rdata <= 16'd0;
    end else begin
      bist_rdata <= bist_selected;
    end
  end

endmodule
