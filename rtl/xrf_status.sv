// ============================================================================
// xrf_status.sv -- collision flags and landed-word counters
// ============================================================================

module xrf_status (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [7:0]      collision_event,
  input  logic [7:0]      landed_event,
  input  logic [7:0]      collision_clear,
  input  logic [7:0]      landed_clear,
  output logic [7:0]      collision,
  output logic [7:0][15:0] landed
);

  localparam logic [15:0] COUNT_LAST = 16'(xrf_pkg::COUNT_MAX);

  // ----------------------------------------------------------------------------
  // Collision flags
  // ----------------------------------------------------------------------------

  // A collision in the cycle of its clearing write leaves the flag set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collision <= 8'd0;
    end else begin
      collision <= (collision & ~collision_clear) | collision_event;
    end
  end

  // ----------------------------------------------------------------------------
  // Landed-word counters
  // ----------------------------------------------------------------------------

  for (genvar b = 0; b < 8; b++) begin : g_landed

    logic count_clk;

    xrf_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (!rst_n || landed_event[b] || landed_clear[b]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    // A word landed in the cycle of a clearing write leaves the counter at one.
    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        landed[b] <= 16'd0;
      end else if (landed_clear[b]) begin
        landed[b] <= {15'd0, landed_event[b]};
      end else if (landed[b] != COUNT_LAST) begin
        landed[b] <= landed[b] + 16'd1;
      end
    end

  end

endmodule
