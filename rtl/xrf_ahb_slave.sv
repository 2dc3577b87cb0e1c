// ============================================================================
// xrf_ahb_slave.sv -- AHB-Lite slave and fabric side of the crossing
// ============================================================================

module xrf_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_early,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        exch_ready,
  output logic        request,
  output logic [10:0] request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        ack,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    REQUEST,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  // After a fabric reset the first request waits this many cycles, longer than
  // the longest exchange access and both synchronizers, so that an old
  // acknowledge can never complete it.
  localparam logic [4:0] QUARANTINE = 5'd31;

  state_t      state;
  logic        ready_q;
  logic        resp_q;
  logic        ack_seen;
  logic        exch_seen;
  logic        transfer;
  logic        legal;
  logic        raise;
  logic        finish;
  logic [4:0]  quarantine;
  logic [10:0] phase_address;
  logic        phase_write;
  logic        phase_clk;
  logic        bundle_clk;
  logic        rdata_clk;

  // ----------------------------------------------------------------------------
  // Synchronizers
  // ----------------------------------------------------------------------------

  xrf_sync_2ff #(
    .WIDTH (2)
  ) u_sync (
    .clk (clk),
    .d   ({ack, exch_ready}),
    .q   ({ack_seen, exch_seen})
  );

  // ----------------------------------------------------------------------------
  // Address phase
  // ----------------------------------------------------------------------------

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1] && (state == IDLE || state == ERROR_SECOND);
  assign legal    = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;

  xrf_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_address <= ahb_haddr[12:2];
    phase_write   <= ahb_hwrite;
  end

  // ----------------------------------------------------------------------------
  // Transfer control
  // ----------------------------------------------------------------------------

  // The request rises only while the synchronized acknowledge is low, and
  // the bundle is loaded in the same edge and then held.
  assign raise  = state == WAIT && exch_seen && quarantine == 5'd0 && !ack_seen;
  assign finish = state == REQUEST && ack_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      ready_q    <= 1'b1;
      resp_q     <= 1'b0;
      request    <= 1'b0;
      quarantine <= QUARANTINE;
    end else begin
      if (quarantine != 5'd0) begin
        quarantine <= quarantine - 5'd1;
      end
      case (state)
        IDLE, ERROR_SECOND: begin
          ready_q <= 1'b1;
          resp_q  <= 1'b0;
          if (transfer) begin
            ready_q <= 1'b0;
            if (legal && exch_seen) begin
              state <= WAIT;
            end else begin
              state  <= ERROR_FIRST;
              resp_q <= 1'b1;
            end
          end else begin
            state <= IDLE;
          end
        end
        WAIT: begin
          if (!exch_seen) begin
            state  <= ERROR_FIRST;
            resp_q <= 1'b1;
          end else if (raise) begin
            state   <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (finish) begin
            request <= 1'b0;
            if (response_error) begin
              state  <= ERROR_FIRST;
              resp_q <= 1'b1;
            end else begin
              state   <= IDLE;
              ready_q <= 1'b1;
            end
          end else if (!exch_seen) begin
            request <= 1'b0;
            state   <= ERROR_FIRST;
            resp_q  <= 1'b1;
          end
        end
        default: begin
          state   <= ERROR_SECOND;
          ready_q <= 1'b1;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Held request bundle
  // ----------------------------------------------------------------------------

  // No reset, so that a fabric reset never changes the bundle while the
  // exchange side may still sample it.
  xrf_clock_gate u_bundle_gate (
    .clk         (clk),
    .enable      (raise),
    .test_enable (scan_en),
    .gated_clk   (bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    request_address <= phase_address;
    request_write   <= phase_write;
    request_data    <= ahb_hwdata;
  end

  // ----------------------------------------------------------------------------
  // Response
  // ----------------------------------------------------------------------------

  xrf_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    ahb_hrdata <= response_data;
  end

  // The slave is not ready from the fall of the reset pin until the internal
  // fabric reset ends, so that no transfer is taken and lost meanwhile.
  assign ahb_hreadyout = ready_q && rst_n && rst_n_early;
  assign ahb_hresp     = resp_q;

endmodule
