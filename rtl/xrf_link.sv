// ============================================================================
// xrf_link.sv -- registers at one tile's inner edge
// ============================================================================

module xrf_link (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] count,
  input  logic        run,
  input  logic        window,
  input  logic        config_hold,
  input  logic        tile_live,
  input  logic        tile_busy,
  output logic        tile_rst_n,
  output logic        clk_en,
  output logic        phase_start,
  output logic [15:0] phase_count,
  output logic        phase_run,
  output logic        live,
  output logic        busy
);

  logic active_last;
  logic copy_clk;

  // ----------------------------------------------------------------------------
  // Reset copy
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // ----------------------------------------------------------------------------
  // Status copies and root gate enable
  // ----------------------------------------------------------------------------

  // The enable stays on for one cycle after live and busy are both low, so
  // that a one-cycle gap between the tile's two flags never stops a word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live        <= 1'b0;
      busy        <= 1'b0;
      active_last <= 1'b0;
      clk_en      <= 1'b1;
    end else begin
      live        <= tile_live;
      busy        <= tile_busy;
      active_last <= live || busy;
      clk_en      <= window || config_hold || live || busy || active_last;
    end
  end

  // ----------------------------------------------------------------------------
  // Count copies
  // ----------------------------------------------------------------------------

  xrf_clock_gate u_copy_gate (
    .clk         (root_clk),
    .enable      (!rst_n || start || run || phase_start || phase_run),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      phase_start <= 1'b0;
      phase_run   <= 1'b0;
    end else begin
      phase_start <= start;
      phase_run   <= run;
    end
  end

  always_ff @(posedge copy_clk) begin
    phase_count <= count;
  end

endmodule
