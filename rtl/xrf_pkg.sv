// ============================================================================
// xrf_pkg.sv -- shared constants and Hsiao check columns
// ============================================================================

package xrf_pkg;

  // --------------------------------------------------------------------------
  // Exchange timing
  // --------------------------------------------------------------------------

  localparam int SYNC_LEAD       = 8;
  localparam int LANDING_LATENCY = 8;
  localparam int COUNT_MAX       = 65535;

  // --------------------------------------------------------------------------
  // Size
  // --------------------------------------------------------------------------

  // Match entries of every tile. The top decodes program writes with it.
  localparam int ENTRIES         = 31;

  // --------------------------------------------------------------------------
  // Hsiao (72,64) columns
  // --------------------------------------------------------------------------

  // Data bit j of either half has column hsiao_column(j); check bit i has
  // column 2**i. The table lists data bit 0 first, so it sits in the top byte.
  localparam logic [511:0] HSIAO_TABLE = {
    8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1A, 8'h1C, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2A, 8'h2C,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    8'h4A, 8'h4C, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8A,
    8'h8C, 8'h91, 8'h92, 8'h94, 8'h98, 8'hA1, 8'hA2, 8'hA4,
    8'hA8, 8'hB0, 8'hC1, 8'hC2, 8'hC4, 8'hC8, 8'hD0, 8'hE0,
    8'h1F, 8'h3E, 8'h7C, 8'hF8, 8'hF1, 8'hE3, 8'hC7, 8'h8F
  };

  function automatic logic [7:0] hsiao_column(input int index);
    return HSIAO_TABLE[511 - 8 * index -: 8];
  endfunction

endpackage
