// AHB-Lite slave

module lsc_ahb (
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic        ahb_hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  input  logic        src_err_toggle,
  input  logic        coef_err_toggle,
  input  logic        sw_idle,
  input  logic        pclk_ready,
  output logic        cfg_send,
  output logic [85:0] cfg_set,
  output logic        table_request,
  output logic [2:0]  table_select,
  output logic [9:0]  table_address,
  output logic        table_write,
  output logic [15:0] table_wdata,
  input  logic        table_busy,
  input  logic        table_ack,
  input  logic [15:0] table_rdata,
  input  logic        scan_en
);

  typedef enum logic [1:0] {
    IDLE,
    ERROR,
    ISSUE,
    WAIT
  } state_t;

  state_t      state;
  logic        accept;
  logic        bad_transfer;
  logic        is_register;
  logic        is_table;
  logic [2:0]  haddr_table;
  logic        reg_write_phase;
  logic [2:0]  reg_write_index;
  logic        cfg_write;
  logic [31:0] reg_read_data;
  logic [2:0]  phase_select;
  logic [9:0]  phase_address;
  logic        phase_write;
  logic        ready_sync;
  logic        idle_sync;
  logic        src_sync;
  logic        coef_sync;
  logic [1:0]  ready_delay;
  logic        ready_ok;
  logic [1:0]  src_delay;
  logic [1:0]  coef_delay;
  logic        src_event;
  logic        coef_event;
  logic        busy_sync;
  logic        ack_sync;
  logic        table_free;
  logic        request_load;
  logic        request_clk;

  // Decode the address phase
  assign accept       = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign bad_transfer = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'b00);
  assign is_register  = (ahb_haddr[15:5] == 11'd0);
  assign is_table     = (ahb_haddr[15:12] >= 4'd4) & (ahb_haddr[15:12] <= 4'd9);
  assign haddr_table  = ahb_haddr[14:12] - 3'd4;

  // Synchronize pixel-side status
  lsc_sync #(.WIDTH(3), .RESET_VALUE(3'b000)) u_status_sync (
    .clk   (hclk),
    .rst_n (ahb_hresetn),
    .d     ({sw_idle, src_err_toggle, coef_err_toggle}),
    .q     ({idle_sync, src_sync, coef_sync})
  );

  // Start ready so a table access right after reset waits rather than fails
  lsc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ready_sync (
    .clk   (hclk),
    .rst_n (ahb_hresetn),
    .d     (pclk_ready),
    .q     (ready_sync)
  );

  // Start busy so a request from before a reset is waited for
  lsc_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) u_table_sync (
    .clk   (hclk),
    .rst_n (ahb_hresetn),
    .d     ({table_busy, table_ack}),
    .q     ({busy_sync, ack_sync})
  );

  // Detect status events once both sides are settled
  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      ready_delay <= 2'b00;
      src_delay   <= 2'b00;
      coef_delay  <= 2'b00;
    end else begin
      ready_delay <= {ready_delay[0], ready_sync};
      src_delay   <= {src_delay[0], src_sync};
      coef_delay  <= {coef_delay[0], coef_sync};
    end
  end

  // A pixel-side reset flips a toggle and drops the ready flag together, so the delayed compare is masked
  assign ready_ok   = ready_sync & ready_delay[0] & ready_delay[1];
  assign src_event  = ready_ok & (src_delay[0] ^ src_delay[1]);
  assign coef_event = ready_ok & (coef_delay[0] ^ coef_delay[1]);

  // Resend the set when the pixel side comes out of reset
  assign cfg_send = cfg_write | (ready_sync & ~ready_delay[0]);

  lsc_ahb_regs u_regs (
    .hclk        (hclk),
    .hresetn     (ahb_hresetn),
    .write_en    (reg_write_phase),
    .write_index (reg_write_index),
    .wdata       (ahb_hwdata),
    .read_index  (ahb_haddr[4:2]),
    .src_event   (src_event),
    .coef_event  (coef_event),
    .sw_idle     (idle_sync),
    .pclk_ready  (ready_sync),
    .read_data   (reg_read_data),
    .cfg_write   (cfg_write),
    .cfg_set     (cfg_set),
    .scan_en     (scan_en)
  );

  assign table_free = ready_ok & ~busy_sync & ~ack_sync;

  // Run transfers and the table handshake
  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      state           <= IDLE;
      ahb_hreadyout   <= 1'b1;
      ahb_hresp       <= 1'b0;
      ahb_hrdata      <= 32'd0;
      reg_write_phase <= 1'b0;
      reg_write_index <= 3'd0;
      phase_select    <= 3'd0;
      phase_address   <= 10'd0;
      phase_write     <= 1'b0;
      table_request   <= 1'b0;
    end else begin
      reg_write_phase <= 1'b0;
      case (state)
        IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          if (accept) begin
            if (bad_transfer) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
              state         <= ERROR;
            end else if (is_table & ~ready_sync) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
              state         <= ERROR;
            end else if (is_table) begin
              ahb_hreadyout <= 1'b0;
              phase_select  <= haddr_table;
              phase_address <= ahb_haddr[11:2];
              phase_write   <= ahb_hwrite;
              state         <= ISSUE;
            end else if (is_register) begin
              ahb_hrdata      <= ahb_hwrite ? 32'd0 : reg_read_data;
              reg_write_phase <= ahb_hwrite;
              reg_write_index <= ahb_haddr[4:2];
            end else begin
              ahb_hrdata <= 32'd0;
            end
          end
        end

        ERROR: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b1;
          state         <= IDLE;
        end

        ISSUE: begin
          if (!ready_sync) begin
            ahb_hresp <= 1'b1;
            state     <= ERROR;
          end else if (table_free) begin
            table_request <= 1'b1;
            state         <= WAIT;
          end
        end

        default: begin
          if (ack_sync) begin
            table_request <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata    <= phase_write ? 32'd0 : {16'd0, table_rdata};
            state         <= IDLE;
          end else if (!ready_sync) begin
            table_request <= 1'b0;
            ahb_hresp     <= 1'b1;
            state         <= ERROR;
          end
        end
      endcase
    end
  end

  // Hold the request without reset so a reset never changes it mid-transfer
  assign request_load = (state == ISSUE) && ready_sync && table_free;

  lsc_clock_gate u_request_gate (
    .clk     (hclk),
    .en      (request_load),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    table_select  <= phase_select;
    table_address <= phase_address;
    table_write   <= phase_write;
    table_wdata   <= ahb_hwdata[15:0];
  end

endmodule
