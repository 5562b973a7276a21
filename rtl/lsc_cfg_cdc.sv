// Configuration crossing

module lsc_cfg_cdc (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        send,
  input  logic [85:0] reg_set,
  input  logic        pclk,
  input  logic        prst_n,
  output logic [85:0] stage_set
);

  localparam logic [85:0] STAGE_RESET = {12'h210, 14'h1000, 14'h1000, 10'h100, 10'h100, 11'h100, 11'h100, 4'h0};

  logic        pending;
  logic        request;
  logic        acknowledge_sync;
  logic [85:0] copy_set;
  logic        request_sync;
  logic        acknowledge;
  logic        load_copy;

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
  always_ff @(posedge hclk) begin
    if (load_copy) begin
      copy_set <= reg_set;
    end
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
      stage_set   <= STAGE_RESET;
    end else begin
      acknowledge <= request_sync;
      if (request_sync & ~acknowledge) begin
        stage_set <= copy_set;
      end
    end
  end

endmodule
