// Isolation testbench for the final netlists

`timescale 1ns/1ps

module lsc_iso_tb;

  // Standby run of the top-level testbench, which drives the ports and compares every frame with the model
  lsc_tb bench ();

  // Every VDD flop and latch of the top's netlist
  `define NETSIM_TOP bench.dut
  `include "lsc_top_state.svh"

  // Run options
  bit power_off_early;

  // Power controller record
  int power_downs;
  int power_ups;
  bit window_open;
  int iso_edges;
  int window_edges;
  int unpowered_edges;
  int unknown_at_start;
  int unknown_states;
  int unknown_outputs;
  int error_count;
  bit state_reported [0:TOP_STATES-1];

  // Every output of the top
  wire [171:0] top_outputs = {
    bench.vid_ready, bench.coef_ready, bench.ser_valid, bench.ser_data, bench.ser_line_start,
    bench.ser_subframe_start, bench.ahb_hreadyout, bench.ahb_hrdata, bench.ahb_hresp, bench.pwr_sw_idle,
    bench.bist_dout, bench.scan_out
  };

  function automatic string output_name(input int bit_index);
    if (bit_index == 171) return "vid_ready";
    if (bit_index == 170) return "coef_ready";
    if (bit_index == 169) return "ser_valid";
    if (bit_index >= 121) return $sformatf("ser_data[%0d]", bit_index - 121);
    if (bit_index == 120) return "ser_line_start";
    if (bit_index == 119) return "ser_subframe_start";
    if (bit_index == 118) return "ahb_hreadyout";
    if (bit_index >= 86) return $sformatf("ahb_hrdata[%0d]", bit_index - 86);
    if (bit_index == 85) return "ahb_hresp";
    if (bit_index == 84) return "pwr_sw_idle";
    if (bit_index >= 20) return $sformatf("bist_dout[%0d]", bit_index - 20);
    return $sformatf("scan_out[%0d]", bit_index);
  endfunction

  initial begin
    power_off_early = $test$plusargs("power_off_early");
    power_downs = 0;
    power_ups = 0;
    window_open = 0;
    iso_edges = 0;
    window_edges = 0;
    unpowered_edges = 0;
    unknown_at_start = 0;
    unknown_states = 0;
    unknown_outputs = 0;
    error_count = 0;
    for (int index = 0; index < TOP_STATES; index++) begin
      state_reported[index] = 0;
    end
    $display("iso: one simulation of both final netlists; while VDD_SW is off a wrapper drives every partition output");
    $display("iso: unknown and sets every partition flop, latch and macro word unknown; %0d top flops and latches watched",
             TOP_STATES);
    if (power_off_early) begin
      $display("iso: bad input: VDD_SW goes off as pwr_iso_en rises, before the clamps close");
    end
  end

  // Read each table once after the BIST load. The table request registers have no reset, so this makes
  // every top flop known before isolation.
  initial begin
    #1;
    wait (bench.test_ready);
    @(posedge bench.bist_en);
    @(negedge bench.bist_en);
    for (int table_number = 0; table_number < 6; table_number++) begin
      bench.ahb_check(bench.table_address(table_number, 0), {16'h0, bench.table_value(table_number, 0)},
                      "table request path");
    end
    $display("[%t] iso: table request path loaded by one read of each table", $realtime);
  end

  // Power controller: VDD_SW off with the partition reset, on again just before its release
  task automatic switch_off();
    bench.dut.u_sw.power_down();
    power_downs++;
    $display("[%t] iso: VDD_SW off, %0d partition flops and latches and %0d macros lose their state", $realtime,
             bench.dut.u_sw.state_cells, bench.dut.u_sw.state_macros);
  endtask

  always @(posedge bench.pwr_iso_en) begin
    if (power_off_early && bench.dut.u_sw.powered) begin
      switch_off();
    end
  end

  always @(negedge bench.pwr_sw_rst_n) begin
    if (bench.pwr_iso_en === 1'b1 && bench.dut.u_sw.powered) begin
      switch_off();
    end
  end

  always @(posedge bench.pwr_sw_rst_n) begin
    if (!bench.dut.u_sw.powered) begin
      bench.dut.u_sw.power_up();
      power_ups++;
      $display("[%t] iso: VDD_SW on, pwr_sw_rst_n released", $realtime);
    end
  end

  // Open the window with the clamps' request, close it when isolation is lowered. Every top flop must be
  // known as it opens.
  always @(posedge bench.pwr_iso_en) begin
    window_open = 1;
    unknown_at_start = 0;
    for (int index = 0; index < TOP_STATES; index++) begin
      if ($isunknown(top_state[index])) begin
        unknown_at_start++;
        state_reported[index] = 1;
        if (unknown_at_start <= 400) begin
          $display("[%t] iso: %s is unknown before isolation", $realtime, top_state_name(index));
        end
      end
    end
    $display("[%t] iso: pwr_iso_en raised, %0d of %0d top flops and latches known", $realtime,
             TOP_STATES - unknown_at_start, TOP_STATES);
    if (unknown_at_start != 0) begin
      error_count++;
      $display("iso: FAIL: %0d top flops or latches were unknown before isolation", unknown_at_start);
    end
  end

  always @(negedge bench.pwr_iso_en) begin
    if (window_open) begin
      window_open = 0;
      $display("[%t] iso: pwr_iso_en lowered after %0d checked edges, %0d of them with VDD_SW off", $realtime,
               window_edges, unpowered_edges);
    end
  end

  // Count the clamps' synchronizing edges
  always @(posedge bench.pclk) begin
    iso_edges = (bench.pwr_iso_en === 1'b1) ? iso_edges + 1 : 0;
  end

  // Check every top flop, latch and output between clock edges once the clamps hold
  task automatic check_window();
    if (!window_open || iso_edges < 2) begin
      return;
    end
    window_edges++;
    if (!bench.dut.u_sw.powered) begin
      unpowered_edges++;
      if (!$isunknown(bench.dut.u_sw.vid_ready) || !$isunknown(bench.dut.u_sw.pwm_addr_r)) begin
        error_count++;
        $display("[%t] iso: FAIL: the partition outputs are known while unpowered", $realtime);
      end
    end
    if ($isunknown(top_state)) begin
      for (int index = 0; index < TOP_STATES; index++) begin
        if ($isunknown(top_state[index]) && !state_reported[index]) begin
          state_reported[index] = 1;
          unknown_states++;
          error_count++;
          if (unknown_states <= 20) begin
            $display("[%t] iso: FAIL: %s is unknown while isolated", $realtime, top_state_name(index));
          end
        end
      end
    end
    if ($isunknown(top_outputs)) begin
      for (int bit_index = 0; bit_index < 172; bit_index++) begin
        if ($isunknown(top_outputs[bit_index])) begin
          unknown_outputs++;
          error_count++;
          if (unknown_outputs <= 20) begin
            $display("[%t] iso: FAIL: output %s is unknown while isolated", $realtime, output_name(bit_index));
          end
        end
      end
    end
  endtask

  always @(negedge bench.pclk) begin
    check_window();
  end

  always @(negedge bench.hclk) begin
    check_window();
  end

  // Combined verdict after the bench's own
  final begin
    bit bench_passed;
    bench_passed = bench.error_count == 0 && $realtime < bench.watchdog_us * 1000.0;
    $display("iso: %0d power-downs, %0d power-ups, %0d checked edges with VDD_SW off", power_downs, power_ups,
             unpowered_edges);
    $display("iso: %0d top flops or latches and %0d output bits seen unknown while isolated", unknown_states,
             unknown_outputs);
    $display("iso: frames compared with the model: %0d matched, bench errors %0d", bench.frames_done, bench.error_count);
    if (power_downs == 0 || power_ups == 0 || unpowered_edges < 100) begin
      error_count++;
      $display("iso: FAIL: the partition was not held unpowered behind the clamps");
    end
    if (error_count == 0 && bench_passed) begin
      $display("ISO PASS");
    end else begin
      $display("ISO FAIL");
    end
  end

endmodule
