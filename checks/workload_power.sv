// ============================================================================
// workload_power.sv -- gate-level bench wrapper and clock gate model
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Clock gate cells
// ----------------------------------------------------------------------------

// Liberty states these as a clock_gating_integrated_cell (latch_posedge_precontrol),
// which the models made from Liberty leave out.
`define WORKLOAD_POWER_ICG(name)                                                \
module name (output wire GCLK, input wire CLK, input wire ENA, input wire SE); \
  logic enable_latch;                                                          \
  always_latch if (!CLK) enable_latch = ENA | SE;                              \
  assign GCLK = CLK & enable_latch;                                            \
endmodule

/* verilator tracing_off */
`WORKLOAD_POWER_ICG(ICGx1_ASAP7_75t_R)
`WORKLOAD_POWER_ICG(ICGx1_ASAP7_75t_L)
`WORKLOAD_POWER_ICG(ICGx1_ASAP7_75t_SL)
/* verilator tracing_on */

// ----------------------------------------------------------------------------
// Bench wrapper
// ----------------------------------------------------------------------------

// The bench runs unchanged as a child. With +power_saif=FILE every traced
// net is counted from time 0 and the run stops at +power_stop_ns, so that
// two runs to the two ends of a window give the window's counts by
// difference.
module workload_power_tb;
  xrf_top_tb bench ();

  string saif;
  real   stop_ns;

  initial begin
    if ($value$plusargs("power_saif=%s", saif)) begin
      if (!$value$plusargs("power_stop_ns=%f", stop_ns)) begin
        $display("POWER FAIL: +power_saif without +power_stop_ns");
        $finish;
      end
      $dumpfile(saif);
      $dumpvars;
      #(stop_ns);
      $display("POWER STOP %0.3f", $realtime);
      $finish;
    end
  end
endmodule
