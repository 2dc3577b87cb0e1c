// ============================================================================
// xrf_reset_sync.sv -- reset synchronizer with two settling flops
// ============================================================================

module xrf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_early,
  output logic rst_n_sync
);

  logic [1:0] release_q;
  logic [1:0] settle_q;

  // ----------------------------------------------------------------------------
  // Synchronizer
  // ----------------------------------------------------------------------------

  // These two flops are the only ones with an asynchronous reset and are kept
  // out of the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= 2'b00;
    end else begin
      release_q <= {release_q[0], 1'b1};
    end
  end

  // ----------------------------------------------------------------------------
  // Settling flops
  // ----------------------------------------------------------------------------

  // Two ordinary flops follow, so that the asynchronous assertion never reaches
  // a synchronous reset or a gate enable directly.
  always_ff @(posedge clk) begin
    settle_q <= {settle_q[0], release_q[1]};
  end

  // ----------------------------------------------------------------------------
  // Test bypass
  // ----------------------------------------------------------------------------

  assign rst_n_early = test_mode ? rst_n : release_q[1];
  assign rst_n_sync  = test_mode ? rst_n : settle_q[1];

endmodule
