// ============================================================================
// xrf_bank_write.sv -- bank write register and read arbitration
// ============================================================================

module xrf_bank_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         upper_valid,
  input  logic         upper_multiple,
  input  logic [127:0] upper_data,
  input  logic [7:0]   upper_row,
  input  logic         lower_valid,
  input  logic         lower_multiple,
  input  logic [127:0] lower_data,
  input  logic [7:0]   lower_row,
  input  logic         read_request,
  input  logic [7:0]   read_row,
  output logic         write_busy,
  output logic         bank_ce,
  output logic         bank_we,
  output logic [7:0]   bank_addr,
  output logic [127:0] bank_wdata,
  output logic         collision
);

  logic read_enter;
  logic wdata_clk;

  // ----------------------------------------------------------------------------
  // Arbitration
  // ----------------------------------------------------------------------------

  // Tiles 0 to 3 sit on the upper channel, so the upper word is always the
  // lower-numbered tile. A write takes the register ahead of a read.
  assign write_busy = upper_valid || lower_valid;
  assign read_enter = read_request && !write_busy;

  // ----------------------------------------------------------------------------
  // Bank register
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce   <= 1'b0;
      bank_we   <= 1'b0;
      collision <= 1'b0;
    end else begin
      bank_ce   <= write_busy || read_enter;
      bank_we   <= write_busy;
      collision <= upper_multiple || lower_multiple || (upper_valid && lower_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (upper_valid) begin
      bank_addr <= upper_row;
    end else if (lower_valid) begin
      bank_addr <= lower_row;
    end else if (read_request) begin
      bank_addr <= read_row;
    end
  end

  xrf_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (!rst_n || write_busy),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    bank_wdata <= upper_valid ? upper_data : lower_data;
  end

endmodule
