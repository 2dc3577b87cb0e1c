// ============================================================================
// xrf_phase.sv -- sync, exchange cycle counter and phase end
// ============================================================================

module xrf_phase (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sync_in,
  input  logic        idle,
  output logic        phase_active,
  output logic        start,
  output logic [15:0] count,
  output logic        run,
  output logic        window,
  output logic        busy_next
);

  // The tile copy adds one cycle, and a tile sees count 0 three cycles after
  // its phase_start, so the central start follows the sync by SYNC_LEAD - 4.
  localparam int LEAD = xrf_pkg::SYNC_LEAD - 4;

  // The end check waits until the tiles' status after the reload is back in
  // the link copies (reload at sync + 7, tile_live at + 8, copy at + 9), and then
  // asks for QUIET idle cycles in a row, which covers a short gap between a
  // tile's live and busy flags.
  localparam logic [3:0] BLANK  = 4'd11;
  localparam logic [3:0] QUIET  = 4'd8;
  localparam logic [2:0] WINDOW = 3'd7;

  localparam logic [15:0] COUNT_LAST = 16'(xrf_pkg::COUNT_MAX);

  logic            sync_now;
  logic [LEAD-1:0] lead_q;
  logic            run_last;
  logic            run_fall;
  logic            saturate;
  logic            phase_end;
  logic            idle_q;
  logic [3:0]      blank_count;
  logic [3:0]      quiet_count;
  logic [2:0]      window_count;
  logic            count_clk;

  // ----------------------------------------------------------------------------
  // Sync and start
  // ----------------------------------------------------------------------------

  assign sync_now = sync_in && rst_n;
  assign start    = lead_q[LEAD-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_q <= '0;
    end else begin
      lead_q <= {lead_q[LEAD-2:0], sync_now};
    end
  end

  // ----------------------------------------------------------------------------
  // Phase bit and run
  // ----------------------------------------------------------------------------

  assign saturate  = run && count == COUNT_LAST;
  assign phase_end = phase_active && quiet_count == QUIET;
  assign run_fall  = run_last && !run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_active <= 1'b0;
      run          <= 1'b0;
      run_last     <= 1'b0;
    end else begin
      if (sync_now) begin
        phase_active <= 1'b1;
      end else if (phase_end) begin
        phase_active <= 1'b0;
      end
      if (start) begin
        run <= 1'b1;
      end else if (saturate || phase_end) begin
        run <= 1'b0;
      end
      run_last <= run;
    end
  end

  // ----------------------------------------------------------------------------
  // Counter
  // ----------------------------------------------------------------------------

  xrf_clock_gate u_count_gate (
    .clk         (root_clk),
    .enable      (!rst_n || start || run),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || start) begin
      count <= 16'd0;
    end else if (!saturate) begin
      count <= count + 16'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Phase end
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q      <= 1'b0;
      blank_count <= 4'd0;
      quiet_count <= 4'd0;
    end else begin
      idle_q <= idle;
      if (sync_now) begin
        blank_count <= BLANK;
      end else if (blank_count != 4'd0) begin
        blank_count <= blank_count - 4'd1;
      end
      if (sync_now || blank_count != 4'd0 || !idle_q || !phase_active) begin
        quiet_count <= 4'd0;
      end else if (quiet_count != QUIET) begin
        quiet_count <= quiet_count + 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Tile clock window
  // ----------------------------------------------------------------------------

  // Every tile is clocked for a few cycles from the start, so that it takes the
  // reload, and after run falls, so that it sees the fall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= 3'd0;
    end else if (start || run_fall) begin
      window_count <= WINDOW;
    end else if (window_count != 3'd0) begin
      window_count <= window_count - 3'd1;
    end
  end

  assign window = start || run_fall || window_count != 3'd0;

  // ----------------------------------------------------------------------------
  // Root enable term
  // ----------------------------------------------------------------------------

  // Value of phase_active, lead_q, run or run_last after the next edge. The
  // next run_last is run, and the next run is set by start, which is the last
  // bit of lead_q.
  assign busy_next = rst_n && (sync_now || (phase_active && !phase_end) || |lead_q || run);

endmodule
