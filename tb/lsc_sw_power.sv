// Switched partition with its supply

`timescale 1ns/1ps

module lsc_sw (
  input  logic        pclk,
  input  logic        sw_rst_n,
  input  logic        vid_valid,
  output logic        vid_ready,
  input  logic [29:0] vid_data,
  input  logic        vid_frame_start,
  input  logic        vid_line_end,
  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [63:0] coef_data,
  input  logic        coef_frame_start,
  input  logic        coef_line_end,
  input  logic        cfg_in_en,
  input  logic        cfg_cal_en,
  input  logic        cfg_dither_en,
  input  logic [10:0] cfg_src_width,
  input  logic [10:0] cfg_src_height,
  input  logic [9:0]  cfg_dst_width,
  input  logic [9:0]  cfg_dst_height,
  input  logic [13:0] cfg_h_step,
  input  logic [13:0] cfg_v_step,
  input  logic [1:0]  frame_index,
  output logic        dg_valid,
  output logic [9:0]  dg_addr_r,
  output logic [9:0]  dg_addr_g,
  output logic [9:0]  dg_addr_b,
  input  logic [15:0] dg_rdata_r,
  input  logic [15:0] dg_rdata_g,
  input  logic [15:0] dg_rdata_b,
  output logic        pwm_valid,
  output logic [9:0]  pwm_addr_r,
  output logic [9:0]  pwm_addr_g,
  output logic [9:0]  pwm_addr_b,
  output logic        pwm_line_start,
  output logic        pwm_frame_start,
  output logic        src_err_event,
  output logic        coef_err_event,
  output logic        sw_idle,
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
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // VDD_SW, set by the testbench's power controller
  logic powered = 1'b1;
  int state_cells;
  int state_macros;

  // Outputs of the powered netlist
  logic        inner_vid_ready;
  logic        inner_coef_ready;
  logic        inner_dg_valid;
  logic [9:0]  inner_dg_addr_r;
  logic [9:0]  inner_dg_addr_g;
  logic [9:0]  inner_dg_addr_b;
  logic        inner_pwm_valid;
  logic [9:0]  inner_pwm_addr_r;
  logic [9:0]  inner_pwm_addr_g;
  logic [9:0]  inner_pwm_addr_b;
  logic        inner_pwm_line_start;
  logic        inner_pwm_frame_start;
  logic        inner_src_err_event;
  logic        inner_coef_err_event;
  logic        inner_sw_idle;
  logic [63:0] inner_bist_dout;
  logic [11:0] inner_scan_out;

  // Hold the reset pin high while unpowered, so the reset that is still low at power-up acts again
  logic inner_pclk;
  logic inner_rst_n;
  assign inner_pclk = powered ? pclk : 1'b0;
  assign inner_rst_n = powered ? sw_rst_n : 1'b1;

  lsc_sw_powered u_powered (
    .pclk             (inner_pclk),
    .sw_rst_n         (inner_rst_n),
    .vid_valid        (vid_valid),
    .vid_ready        (inner_vid_ready),
    .vid_data         (vid_data),
    .vid_frame_start  (vid_frame_start),
    .vid_line_end     (vid_line_end),
    .coef_valid       (coef_valid),
    .coef_ready       (inner_coef_ready),
    .coef_data        (coef_data),
    .coef_frame_start (coef_frame_start),
    .coef_line_end    (coef_line_end),
    .cfg_in_en        (cfg_in_en),
    .cfg_cal_en       (cfg_cal_en),
    .cfg_dither_en    (cfg_dither_en),
    .cfg_src_width    (cfg_src_width),
    .cfg_src_height   (cfg_src_height),
    .cfg_dst_width    (cfg_dst_width),
    .cfg_dst_height   (cfg_dst_height),
    .cfg_h_step       (cfg_h_step),
    .cfg_v_step       (cfg_v_step),
    .frame_index      (frame_index),
    .dg_valid         (inner_dg_valid),
    .dg_addr_r        (inner_dg_addr_r),
    .dg_addr_g        (inner_dg_addr_g),
    .dg_addr_b        (inner_dg_addr_b),
    .dg_rdata_r       (dg_rdata_r),
    .dg_rdata_g       (dg_rdata_g),
    .dg_rdata_b       (dg_rdata_b),
    .pwm_valid        (inner_pwm_valid),
    .pwm_addr_r       (inner_pwm_addr_r),
    .pwm_addr_g       (inner_pwm_addr_g),
    .pwm_addr_b       (inner_pwm_addr_b),
    .pwm_line_start   (inner_pwm_line_start),
    .pwm_frame_start  (inner_pwm_frame_start),
    .src_err_event    (inner_src_err_event),
    .coef_err_event   (inner_coef_err_event),
    .sw_idle          (inner_sw_idle),
    .bist_en          (bist_en),
    .bist_sel         (bist_sel),
    .bist_port_b      (bist_port_b),
    .bist_addr        (bist_addr),
    .bist_din         (bist_din),
    .bist_mask        (bist_mask),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_dout        (inner_bist_dout),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (inner_scan_out)
  );

  // Drive every output unknown while unpowered
  assign vid_ready       = powered ? inner_vid_ready : 1'bx;
  assign coef_ready      = powered ? inner_coef_ready : 1'bx;
  assign dg_valid        = powered ? inner_dg_valid : 1'bx;
  assign dg_addr_r       = powered ? inner_dg_addr_r : 'x;
  assign dg_addr_g       = powered ? inner_dg_addr_g : 'x;
  assign dg_addr_b       = powered ? inner_dg_addr_b : 'x;
  assign pwm_valid       = powered ? inner_pwm_valid : 1'bx;
  assign pwm_addr_r      = powered ? inner_pwm_addr_r : 'x;
  assign pwm_addr_g      = powered ? inner_pwm_addr_g : 'x;
  assign pwm_addr_b      = powered ? inner_pwm_addr_b : 'x;
  assign pwm_line_start  = powered ? inner_pwm_line_start : 1'bx;
  assign pwm_frame_start = powered ? inner_pwm_frame_start : 1'bx;
  assign src_err_event   = powered ? inner_src_err_event : 1'bx;
  assign coef_err_event  = powered ? inner_coef_err_event : 1'bx;
  assign sw_idle         = powered ? inner_sw_idle : 1'bx;
  assign bist_dout       = powered ? inner_bist_dout : 'x;
  assign scan_out        = powered ? inner_scan_out : 'x;

  // Switch VDD_SW off: every flop, latch and macro word of the netlist loses its value
  task automatic power_down();
    powered = 1'b0;
    `include "lsc_sw_state.svh"
  endtask

  task automatic power_up();
    powered = 1'b1;
  endtask

endmodule
