// Standby window of the VDD domain

`timescale 1ns/1ps

module standby_window (
  input wire pclk,
  input wire hclk,
  input wire pwr_iso_en,
  input wire pwr_sw_rst_n
);

  string dump_file;
  bit dumping;
  bit off;
  int windows;
  real start_ns;
  longint pclk_edges;
  longint hclk_edges;

  initial begin
    dumping = $value$plusargs("standby_vcd=%s", dump_file);
    off = 0;
    windows = 0;
  end

  // Switch VDD_SW as the testbench's power model does: off when pwr_sw_rst_n falls behind the clamps, on
  // when it rises
  always @(negedge pwr_sw_rst_n) begin
    if (pwr_iso_en === 1'b1 && !off) begin
      off = 1;
      windows++;
      start_ns = $realtime;
      pclk_edges = 0;
      hclk_edges = 0;
      $display("STANDBY off %0d at %.3f ns", windows, start_ns);
      if (dumping && windows == 1) begin
        $dumpfile(dump_file);
        $dumpvars(1, lsc_top);
      end
    end
  end

  always @(posedge pclk) begin
    if (off) pclk_edges++;
  end

  always @(posedge hclk) begin
    if (off) hclk_edges++;
  end

  // Stop at the end of the first window, so that the dump holds that window alone
  always @(posedge pwr_sw_rst_n) begin
    if (off) begin
      off = 0;
      $display("STANDBY window %0d from %.3f to %.3f ns, %0d pclk and %0d hclk edges", windows, start_ns, $realtime,
               pclk_edges, hclk_edges);
      if (dumping && windows == 1) begin
        $dumpflush;
        $display("STANDBY dump %s ends", dump_file);
        $finish;
      end
    end
  end

endmodule

bind lsc_top standby_window standby_window (pclk, hclk, pwr_iso_en, pwr_sw_rst_n);
