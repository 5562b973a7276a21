// SRAM access count

`timescale 1ns/1ps

// Edges of one macro port, by the states of its own and its BIST enables
module macro_access_port #(parameter string CELL = "", parameter string PORT = "A") (
  input wire clock,
  input wire men,
  input wire wen,
  input wire ren,
  input wire bist_clock,
  input wire bist_en,
  input wire bist_men,
  input wire bist_wen,
  input wire bist_ren
);

  real from_ns;
  real to_ns;
  longint edges [0:127];
  longint unknown_edges;
  longint bist_edges;

  initial begin
    if (!$value$plusargs("access_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("access_to_ns=%f", to_ns)) to_ns = 1.0e18;
    for (int state = 0; state < 128; state++) edges[state] = 0;
    unknown_edges = 0;
    bist_edges = 0;
  end

  function automatic bit in_window();
    return $realtime > from_ns && $realtime <= to_ns;
  endfunction

  // Count one edge by the selection, the port's enables and the BIST enables
  always @(posedge clock) begin
    if (in_window()) begin
      if ($isunknown({bist_en, men, wen, ren, bist_men, bist_wen, bist_ren})) begin
        unknown_edges++;
      end else begin
        edges[{bist_en, men, wen, ren, bist_men, bist_wen, bist_ren}]++;
      end
    end
  end

  // Count the BIST clock's edges, which must equal the port clock's
  always @(posedge bist_clock) begin
    if (in_window()) bist_edges++;
  end

  final begin
    longint total;
    total = unknown_edges;
    for (int state = 0; state < 128; state++) total += edges[state];
    $display("ACCESS port %m %s cell %s edges %0d unknown %0d bist_clock_edges %0d", PORT, CELL, total, unknown_edges,
             bist_edges);
    for (int state = 0; state < 128; state++) begin
      if (edges[state] != 0) begin
        $display("ACCESS state %m %s sel %0d men %0d wen %0d ren %0d bist_men %0d bist_wen %0d bist_ren %0d edges %0d",
                 PORT, state[6], state[5], state[4], state[3], state[2], state[1], state[0], edges[state]);
      end
    end
  end

endmodule

// Clock edges and pixels of the block in the window
module macro_access_block (
  input wire pclk,
  input wire vid_valid,
  input wire vid_ready,
  input wire coef_valid,
  input wire coef_ready,
  input wire ser_valid
);

  real from_ns;
  real to_ns;
  real last_ns;
  longint clock_edges;
  longint video_words;
  longint coefficient_words;
  longint output_words;

  initial begin
    if (!$value$plusargs("access_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("access_to_ns=%f", to_ns)) to_ns = 1.0e18;
    clock_edges = 0;
    video_words = 0;
    coefficient_words = 0;
    output_words = 0;
  end

  always @(posedge pclk) begin
    if ($realtime > from_ns && $realtime <= to_ns) begin
      clock_edges++;
      if (vid_valid === 1'b1 && vid_ready === 1'b1) video_words++;
      if (coef_valid === 1'b1 && coef_ready === 1'b1) coefficient_words++;
      if (ser_valid === 1'b1) output_words++;
    end
  end

  final begin
    $display("ACCESS window from_ns %.3f to_ns %.3f end_ns %.3f", from_ns, to_ns, $realtime);
    $display("ACCESS block %m pclk_edges %0d video_words %0d coefficient_words %0d output_words %0d",
             clock_edges, video_words, coefficient_words, output_words);
  end

endmodule

// Attach to every kit macro of the design and to the top
bind RM_IHPSG13_1P_1024x32_c2_bm_bist macro_access_port #("RM_IHPSG13_1P_1024x32_c2_bm_bist", "A") access_a (
  A_CLK, A_MEN, A_WEN, A_REN, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN);
`ifdef MACRO_ACCESS_1K
bind RM_IHPSG13_1P_1024x64_c2_bm_bist macro_access_port #("RM_IHPSG13_1P_1024x64_c2_bm_bist", "A") access_a (
  A_CLK, A_MEN, A_WEN, A_REN, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN);
`else
bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_access_port #("RM_IHPSG13_1P_512x64_c2_bm_bist", "A") access_a (
  A_CLK, A_MEN, A_WEN, A_REN, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN);
`endif
bind RM_IHPSG13_1P_1024x16_c2_bm_bist macro_access_port #("RM_IHPSG13_1P_1024x16_c2_bm_bist", "A") access_a (
  A_CLK, A_MEN, A_WEN, A_REN, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN);
`ifdef MACRO_ACCESS_1K
bind RM_IHPSG13_2P_1024x32_c2_bm_bist macro_access_port #("RM_IHPSG13_2P_1024x32_c2_bm_bist", "A") access_a (
  A_CLK, A_MEN, A_WEN, A_REN, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN);
bind RM_IHPSG13_2P_1024x32_c2_bm_bist macro_access_port #("RM_IHPSG13_2P_1024x32_c2_bm_bist", "B") access_b (
  B_CLK, B_MEN, B_WEN, B_REN, B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN);
`else
bind RM_IHPSG13_2P_512x32_c2_bm_bist macro_access_port #("RM_IHPSG13_2P_512x32_c2_bm_bist", "A") access_a (
  A_CLK, A_MEN, A_WEN, A_REN, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN);
bind RM_IHPSG13_2P_512x32_c2_bm_bist macro_access_port #("RM_IHPSG13_2P_512x32_c2_bm_bist", "B") access_b (
  B_CLK, B_MEN, B_WEN, B_REN, B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN);
`endif
bind lsc_top macro_access_block access_block (pclk, vid_valid, vid_ready, coef_valid, coef_ready, ser_valid);
