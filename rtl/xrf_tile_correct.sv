// ============================================================================
// xrf_tile_correct.sv -- stage S2 single-bit correction
// ============================================================================

module xrf_tile_correct
  import xrf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid_in,
  input  logic [127:0] data_in,
  input  logic [15:0]  syndrome_in,
  input  logic [1:0]   uncorrectable_in,
  input  logic [11:0]  landing_in,
  output logic         valid,
  output logic [127:0] data,
  output logic [11:0]  landing,
  output logic         corrected,
  output logic         uncorrectable
);

  logic [127:0] data_next;
  logic         word_uncorrectable;
  logic         word_corrected;
  logic         stage_clk;

  // ----------------------------------------------------------------------------
  // Correction
  // ----------------------------------------------------------------------------

  // An uncorrectable half flips no bit of its own, so only the other half's
  // flag is needed to land the whole word as received.
  for (genvar half = 0; half < 2; half++) begin : g_half

    logic [7:0]  half_syndrome;
    logic [63:0] flip;

    assign half_syndrome = syndrome_in[8*half +: 8];

    always_comb begin
      for (int j = 0; j < 64; j++) begin
        flip[j] = half_syndrome == hsiao_column(j);
      end
    end

    assign data_next[64*half +: 64] = data_in[64*half +: 64] ^ (flip & {64{!uncorrectable_in[1 - half]}});

  end

  assign word_uncorrectable = |uncorrectable_in;
  assign word_corrected     = |syndrome_in && !word_uncorrectable;

  // ----------------------------------------------------------------------------
  // Stage registers
  // ----------------------------------------------------------------------------

  xrf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    data          <= data_next;
    landing       <= landing_in;
    corrected     <= word_corrected;
    uncorrectable <= word_uncorrectable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_in;
    end
  end

endmodule
