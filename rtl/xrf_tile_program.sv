// ============================================================================
// xrf_tile_program.sv -- match program flops written over cfg
// ============================================================================

module xrf_tile_program #(
  parameter int ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  write,
  input  logic [6:0]            address,
  input  logic [31:0]           write_data,
  output logic [ENTRIES*48-1:0] program_bits
);

  logic mask_enable;
  logic mask_clk;

  // ----------------------------------------------------------------------------
  // Region mask gate
  // ----------------------------------------------------------------------------

  // The masks of all entries share one gate, which also opens in reset. The
  // other fields keep their values through a reset.
  assign mask_enable = (write && address[0]) || !rst_n;

  xrf_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_enable),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry

    logic        low_enable;
    logic        high_enable;
    logic        low_clk;
    logic        high_clk;
    logic [31:0] low_word;
    logic [13:0] high_fields;
    logic [1:0]  region;

    // --------------------------------------------------------------------------
    // Word gates
    // --------------------------------------------------------------------------

    assign low_enable  = write && address == 7'(2 * e);
    assign high_enable = write && address == 7'(2 * e + 1);

    xrf_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_enable),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    xrf_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_enable),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    // --------------------------------------------------------------------------
    // Entry fields
    // --------------------------------------------------------------------------

    always_ff @(posedge low_clk) begin
      low_word <= write_data;
    end

    always_ff @(posedge high_clk) begin
      high_fields <= write_data[13:0];
    end

    always_ff @(posedge mask_clk) begin
      if (!rst_n) begin
        region <= 2'b00;
      end else if (high_enable) begin
        region <= write_data[15:14];
      end
    end

    assign program_bits[48*e +: 48] = {region, high_fields, low_word};

  end

endmodule
