// ============================================================================
// xrf_reset_hold.sv -- exchange reset hold after release
// ============================================================================

module xrf_reset_hold #(
  parameter int HOLD = 8
) (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  input  logic rst_n_sync,
  output logic rst_n,
  output logic rst_n_next
);

  localparam int BITS = $clog2(HOLD);

  localparam logic [BITS-1:0] LAST = BITS'(HOLD - 1);

  logic [BITS-1:0] hold_count;
  logic            hold_q;

  // The hold register rises HOLD edges after the synchronized release, and the
  // logic behind it takes its first free step at the edge after that.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      hold_count <= '0;
      hold_q     <= 1'b0;
    end else begin
      if (hold_count != LAST) begin
        hold_count <= hold_count + 1'b1;
      end
      hold_q <= hold_count == LAST;
    end
  end

  assign rst_n = test_mode ? rst_n_pin : hold_q;

  // Value of rst_n after the next edge, for the registered block-root enable
  assign rst_n_next = test_mode ? rst_n_pin : rst_n_sync && hold_count == LAST;

endmodule
