// Port trace of the top and the partition

`timescale 1ps/1ps

module port_trace;

  // Locked testbench, unchanged
  lsc_tb bench ();

  // Open the trace before any process writes to it
  function automatic int open_trace();
    string path;
    int handle;
    if (!$value$plusargs("port_trace=%s", path)) begin
      path = "port_trace.txt";
    end
    handle = $fopen(path, "w");
    if (handle == 0) begin
      $fatal(1, "port trace: cannot open %s", path);
    end
    return handle;
  endfunction

  int trace_file = open_trace();

  // Declare a port, write its settled value at time 0 and every later change in ps. A change is written as it
  // happens, so a port that moves twice in one time step is written twice, and the comparison keeps the last.
  `define LSC_TRACE(LEVEL, SCOPE, NAME) \
    initial $fwrite(trace_file, "port %s.%s %0d\n", LEVEL, `"NAME`", $bits(SCOPE.NAME)); \
    initial $fstrobe(trace_file, "0 %s.%s b%b", LEVEL, `"NAME`", SCOPE.NAME); \
    always @(SCOPE.NAME) begin \
      if ($isunknown(SCOPE.NAME)) begin \
        $fwrite(trace_file, "%0d %s.%s b%b\n", $time, LEVEL, `"NAME`", SCOPE.NAME); \
      end else begin \
        $fwrite(trace_file, "%0d %s.%s h%h\n", $time, LEVEL, `"NAME`", SCOPE.NAME); \
      end \
    end

  `define LSC_TRACE_TOP(NAME) `LSC_TRACE("top", bench.dut, NAME)
  `define LSC_TRACE_SW(NAME) `LSC_TRACE("sw", bench.dut.u_sw, NAME)

  // Top ports
  `LSC_TRACE_TOP(pclk)
  `LSC_TRACE_TOP(hclk)
  `LSC_TRACE_TOP(prst_n)
  `LSC_TRACE_TOP(ahb_hresetn)
  `LSC_TRACE_TOP(vid_valid)
  `LSC_TRACE_TOP(vid_ready)
  `LSC_TRACE_TOP(vid_data)
  `LSC_TRACE_TOP(vid_frame_start)
  `LSC_TRACE_TOP(vid_line_end)
  `LSC_TRACE_TOP(coef_valid)
  `LSC_TRACE_TOP(coef_ready)
  `LSC_TRACE_TOP(coef_data)
  `LSC_TRACE_TOP(coef_frame_start)
  `LSC_TRACE_TOP(coef_line_end)
  `LSC_TRACE_TOP(ser_valid)
  `LSC_TRACE_TOP(ser_data)
  `LSC_TRACE_TOP(ser_line_start)
  `LSC_TRACE_TOP(ser_subframe_start)
  `LSC_TRACE_TOP(ahb_hsel)
  `LSC_TRACE_TOP(ahb_haddr)
  `LSC_TRACE_TOP(ahb_hwrite)
  `LSC_TRACE_TOP(ahb_htrans)
  `LSC_TRACE_TOP(ahb_hsize)
  `LSC_TRACE_TOP(ahb_hburst)
  `LSC_TRACE_TOP(ahb_hprot)
  `LSC_TRACE_TOP(ahb_hwdata)
  `LSC_TRACE_TOP(ahb_hready)
  `LSC_TRACE_TOP(ahb_hreadyout)
  `LSC_TRACE_TOP(ahb_hrdata)
  `LSC_TRACE_TOP(ahb_hresp)
  `LSC_TRACE_TOP(pwr_iso_en)
  `LSC_TRACE_TOP(pwr_sw_rst_n)
  `LSC_TRACE_TOP(pwr_sw_idle)
  `LSC_TRACE_TOP(scan_en)
  `LSC_TRACE_TOP(scan_mode)
  `LSC_TRACE_TOP(scan_in)
  `LSC_TRACE_TOP(scan_out)
  `LSC_TRACE_TOP(bist_en)
  `LSC_TRACE_TOP(bist_sel)
  `LSC_TRACE_TOP(bist_port_b)
  `LSC_TRACE_TOP(bist_addr)
  `LSC_TRACE_TOP(bist_din)
  `LSC_TRACE_TOP(bist_mask)
  `LSC_TRACE_TOP(bist_men)
  `LSC_TRACE_TOP(bist_wen)
  `LSC_TRACE_TOP(bist_ren)
  `LSC_TRACE_TOP(bist_dout)

  // Partition ports
  `LSC_TRACE_SW(pclk)
  `LSC_TRACE_SW(sw_rst_n)
  `LSC_TRACE_SW(vid_valid)
  `LSC_TRACE_SW(vid_ready)
  `LSC_TRACE_SW(vid_data)
  `LSC_TRACE_SW(vid_frame_start)
  `LSC_TRACE_SW(vid_line_end)
  `LSC_TRACE_SW(coef_valid)
  `LSC_TRACE_SW(coef_ready)
  `LSC_TRACE_SW(coef_data)
  `LSC_TRACE_SW(coef_frame_start)
  `LSC_TRACE_SW(coef_line_end)
  `LSC_TRACE_SW(cfg_in_en)
  `LSC_TRACE_SW(cfg_cal_en)
  `LSC_TRACE_SW(cfg_dither_en)
  `LSC_TRACE_SW(cfg_src_width)
  `LSC_TRACE_SW(cfg_src_height)
  `LSC_TRACE_SW(cfg_dst_width)
  `LSC_TRACE_SW(cfg_dst_height)
  `LSC_TRACE_SW(cfg_h_step)
  `LSC_TRACE_SW(cfg_v_step)
  `LSC_TRACE_SW(frame_index)
  `LSC_TRACE_SW(dg_valid)
  `LSC_TRACE_SW(dg_addr_r)
  `LSC_TRACE_SW(dg_addr_g)
  `LSC_TRACE_SW(dg_addr_b)
  `LSC_TRACE_SW(dg_rdata_r)
  `LSC_TRACE_SW(dg_rdata_g)
  `LSC_TRACE_SW(dg_rdata_b)
  `LSC_TRACE_SW(pwm_valid)
  `LSC_TRACE_SW(pwm_addr_r)
  `LSC_TRACE_SW(pwm_addr_g)
  `LSC_TRACE_SW(pwm_addr_b)
  `LSC_TRACE_SW(pwm_line_start)
  `LSC_TRACE_SW(pwm_frame_start)
  `LSC_TRACE_SW(src_err_event)
  `LSC_TRACE_SW(coef_err_event)
  `LSC_TRACE_SW(sw_idle)
  `LSC_TRACE_SW(bist_en)
  `LSC_TRACE_SW(bist_sel)
  `LSC_TRACE_SW(bist_port_b)
  `LSC_TRACE_SW(bist_addr)
  `LSC_TRACE_SW(bist_din)
  `LSC_TRACE_SW(bist_mask)
  `LSC_TRACE_SW(bist_men)
  `LSC_TRACE_SW(bist_wen)
  `LSC_TRACE_SW(bist_ren)
  `LSC_TRACE_SW(bist_dout)
  `LSC_TRACE_SW(scan_en)
  `LSC_TRACE_SW(scan_mode)
  `LSC_TRACE_SW(scan_in)
  `LSC_TRACE_SW(scan_out)

  // Mark a complete trace with the time of the bench's own end
  final begin
    $fwrite(trace_file, "end %0d\n", $time);
    $fclose(trace_file);
  end

endmodule
