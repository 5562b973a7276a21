// Configuration crossing

module lsc_cfg_cdc (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        send,
  input  logic [85:0] reg_set,
  input  logic        pclk,
  input  logic        prst_n,
  output logic [85:0] stage_set,
  input  logic        scan_en
);

  localparam logic [85:0] STAGE_RESET = {12'h210, 14'h1000, 14'h1000, 10'h100, 10'h100, 11'h100, 11'h100, 4'h0};

  logic        pending;
  logic        request;
  logic        acknowledge_sync;
  logic [85:0] copy_set;
  logic        request_sync;
  logic        acknowledge;
  logic        load_copy;
  logic        load_stage;
  logic        copy_clk;
  logic        stage_clk;

  // Load the copy only between handshakes
  assign load_copy = pending & ~request & ~acknowledge_sync;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      pending <= send | (pending & ~load_copy);
      if (load_copy) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  // Hold the copy without reset so a reset never changes it mid-transfer
  lsc_clock_gate u_copy_gate (
    .clk     (hclk),
    .en      (load_copy),
    .test_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_set <= reg_set;
  end

  // Start busy so nothing loads before the pixel side is seen idle
  lsc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Take the set on the pixel side
  lsc_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_req_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign load_stage = request_sync & ~acknowledge;

  // The gate also opens while the reset is asserted. A simulator applies a
  // reset that is low from time zero only at a clock edge, so keep that edge.
  lsc_clock_gate u_stage_gate (
    .clk     (pclk),
    .en      (load_stage | ~prst_n),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge prst_n) begin
    if (!prst_n) begin
      stage_set <= STAGE_RESET;
    end else begin
      stage_set <= copy_set;
    end
  end

endmodule
