// ============================================================================
// xrf_cfg_receive.sv -- exchange side of the configuration crossing
// ============================================================================

module xrf_cfg_receive (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic [10:0] request_address,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        ack,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        start,
  output logic [10:0] address,
  output logic        write,
  output logic [31:0] write_data,
  input  logic        done,
  input  logic [31:0] done_data,
  input  logic        done_error,
  output logic        busy_next
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    RETURN
  } state_t;

  state_t state;
  logic   request_seen;
  logic   armed;
  logic   take;
  logic   bundle_clk;
  logic   response_clk;

  // ----------------------------------------------------------------------------
  // Request synchronizer
  // ----------------------------------------------------------------------------

  xrf_sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // ----------------------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------------------

  // After its own reset the receiver waits until it has seen the request low,
  // because a request that was high across the reset may already have been
  // answered with ERROR on the fabric side.
  assign take = state == IDLE && armed && request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      ack   <= 1'b0;
      start <= 1'b0;
    end else begin
      armed <= armed || !request_seen;
      start <= take;
      case (state)
        IDLE: begin
          if (take) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (done) begin
            state <= RETURN;
            ack   <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // The state leaves IDLE on take, and leaves RETURN once the request is seen low.
  assign busy_next = rst_n && (take || state == ACCESS || (state != IDLE && request_seen));

  // ----------------------------------------------------------------------------
  // Held bundles
  // ----------------------------------------------------------------------------

  // The fabric bundle is stable while the synchronized request is high, and
  // the response bundle is loaded with the acknowledge and held until the next
  // access. Neither has a reset, and neither gate is forced on by the reset,
  // because the bundle may only be sampled under the synchronized request.
  xrf_clock_gate u_bundle_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    address    <= request_address;
    write      <= request_write;
    write_data <= request_data;
  end

  xrf_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (state == ACCESS && done),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data  <= done_data;
    response_error <= done_error;
  end

endmodule
