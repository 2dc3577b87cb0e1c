// ============================================================================
// xrf_tile_syndrome.sv -- stage S1 Hsiao syndromes
// ============================================================================

module xrf_tile_syndrome
  import xrf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid_in,
  input  logic [127:0] data_in,
  input  logic [15:0]  check_in,
  input  logic [11:0]  landing_in,
  output logic         valid,
  output logic [127:0] data,
  output logic [15:0]  syndrome,
  output logic [1:0]   uncorrectable,
  output logic [11:0]  landing
);

  logic [15:0] syndrome_next;
  logic [1:0]  uncorrectable_next;
  logic        stage_clk;

  // ----------------------------------------------------------------------------
  // Syndromes
  // ----------------------------------------------------------------------------

  for (genvar half = 0; half < 2; half++) begin : g_half

    logic [7:0] half_syndrome;
    logic [7:0] column;
    logic       data_column;
    logic       check_column;

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        half_syndrome[i] = check_in[8*half + i];
        for (int j = 0; j < 64; j++) begin
          column = hsiao_column(j);
          if (column[i]) begin
            half_syndrome[i] = half_syndrome[i] ^ data_in[64*half + j];
          end
        end
      end
    end

    // A half is uncorrectable when its syndrome matches no column. The
    // decision is taken here rather than in S2 to shorten the correction path.
    always_comb begin
      data_column  = 1'b0;
      check_column = 1'b0;
      for (int j = 0; j < 64; j++) begin
        data_column = data_column | (half_syndrome == hsiao_column(j));
      end
      for (int i = 0; i < 8; i++) begin
        check_column = check_column | (half_syndrome == 8'(1 << i));
      end
    end

    assign syndrome_next[8*half +: 8] = half_syndrome;
    assign uncorrectable_next[half]   = half_syndrome != 8'd0 && !data_column && !check_column;

  end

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
    data          <= data_in;
    syndrome      <= syndrome_next;
    uncorrectable <= uncorrectable_next;
    landing       <= landing_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_in;
    end
  end

endmodule
