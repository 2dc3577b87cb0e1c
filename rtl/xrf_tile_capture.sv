// ============================================================================
// xrf_tile_capture.sv -- stage S0 bus registers
// ============================================================================

module xrf_tile_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hit,
  input  logic [11:0]  landing,
  input  logic [127:0] bus_data,
  input  logic [15:0]  bus_check,
  input  logic         bus_valid,
  output logic         valid,
  output logic         missed,
  output logic [127:0] data,
  output logic [15:0]  check,
  output logic [11:0]  landing_out
);

  logic capture_clk;

  // ----------------------------------------------------------------------------
  // Bus registers
  // ----------------------------------------------------------------------------

  xrf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (hit),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    data        <= bus_data;
    check       <= bus_check;
    landing_out <= landing;
  end

  // ----------------------------------------------------------------------------
  // Word status
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid  <= 1'b0;
      missed <= 1'b0;
    end else begin
      valid  <= hit && bus_valid;
      missed <= hit && !bus_valid;
    end
  end

endmodule
