// Two-flop synchronizer

module lsc_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Bits that reset to 1 are stored inverted, so every stage is a plain
  // clear flop and nothing but an inverter sits before the first stage.
  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta   <= '0;
      stored <= '0;
    end else begin
      meta   <= d ^ RESET_VALUE;
      stored <= meta;
    end
  end

  assign q = stored ^ RESET_VALUE;

endmodule
