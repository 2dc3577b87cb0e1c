// ============================================================================
// xrf_tile_entry_group.sv -- running state and compare of eight entries
// ============================================================================

module xrf_tile_entry_group #(
  parameter int SIZE = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [SIZE*48-1:0] program_bits,
  input  logic               phase_start,
  input  logic [15:0]        phase_count,
  input  logic               phase_run,
  output logic [SIZE-1:0]    live,
  output logic               retired,
  output logic               hit_any,
  output logic               multi_hit,
  output logic [11:0]        landing
);

  logic [SIZE-1:0]       hit;
  logic [SIZE-1:0]       entry_reload;
  logic [SIZE-1:0]       lower;
  logic [SIZE-1:0]       first;
  logic [SIZE-1:0][11:0] entry_landing;
  logic                  any_live;
  logic                  reload;
  logic                  phase_enable;
  logic                  phase_clk;
  logic [15:0]           count;
  logic                  run;
  logic                  retire;
  logic                  state_enable;
  logic                  state_clk;

  // ----------------------------------------------------------------------------
  // Phase inputs
  // ----------------------------------------------------------------------------

  // Each group keeps its own copy of the phase inputs, loaded only while it
  // has live entries or a reload. This limits the count's fanout to eight
  // entries and keeps the compares of idle groups still.
  assign any_live = |live;
  assign reload   = |entry_reload;

  assign phase_enable = reload || any_live;

  xrf_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (phase_enable),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    count <= phase_count;
    run   <= phase_run;
  end

  // Entries reload while phase_run is high, so a live entry seen with
  // phase_run low follows its fall and is retired.
  assign retire  = !run && any_live;
  assign retired = retire;

  // ----------------------------------------------------------------------------
  // Group gate
  // ----------------------------------------------------------------------------

  assign state_enable = hit_any || reload || retire || !rst_n;

  xrf_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // ----------------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------------

  for (genvar i = 0; i < SIZE; i++) begin : g_entry

    logic [15:0] start;
    logic [11:0] words;
    logic [7:0]  stride;
    logic [7:0]  first_row;
    logic [1:0]  bank;
    logic [1:0]  region;
    logic        reload_here;
    logic        alive;
    logic [16:0] next_hit;
    logic [16:0] next_after;
    logic [11:0] remaining;
    logic [7:0]  row;
    logic [16:0] step_base;
    logic [16:0] step_sum;

    assign start     = program_bits[48*i      +: 16];
    assign words     = program_bits[48*i + 16 +: 12];
    assign stride    = program_bits[48*i + 28 +: 8];
    assign first_row = program_bits[48*i + 36 +: 8];
    assign bank      = program_bits[48*i + 44 +: 2];
    assign region    = program_bits[48*i + 46 +: 2];

    // Reload, registered per entry to keep its fanout local. An entry without
    // a region mask is never live, so it has nothing to reload.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reload_here <= 1'b0;
      end else begin
        reload_here <= phase_start && region != 2'b00;
      end
    end

    // Compare
    assign hit[i] = alive && run && next_hit == {1'b0, count};

    // The count after the next hit is kept ready, so that an advance is a
    // compare and a select. Bit 16 holds counts past COUNT_MAX, which never hit.
    assign step_base = reload_here ? {1'b0, start} : next_after;
    assign step_sum  = step_base + {9'd0, stride} + 17'd1;

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        alive <= 1'b0;
      end else if (reload_here) begin
        alive <= words != 12'd0;
      end else if (retire) begin
        alive <= 1'b0;
      end else if (hit[i]) begin
        alive <= remaining != 12'd1;
      end
    end

    always_ff @(posedge state_clk) begin
      if (reload_here) begin
        next_hit   <= {1'b0, start};
        next_after <= step_sum;
        remaining  <= words;
        row        <= first_row;
      end else if (hit[i]) begin
        next_hit   <= next_after;
        next_after <= step_sum;
        remaining  <= remaining - 12'd1;
        row        <= row + 8'd1;
      end
    end

    assign entry_reload[i]  = reload_here;
    assign live[i]          = alive;
    assign entry_landing[i] = {row, bank, region};

  end

  // ----------------------------------------------------------------------------
  // Lowest hitting entry
  // ----------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      lower[i] = 1'b0;
      for (int j = 0; j < SIZE; j++) begin
        if (j < i) begin
          lower[i] = lower[i] | hit[j];
        end
      end
    end
  end

  assign first     = hit & ~lower;
  assign hit_any   = |hit;
  assign multi_hit = |(hit & lower);

  always_comb begin
    landing = 12'd0;
    for (int i = 0; i < SIZE; i++) begin
      landing = landing | ({12{first[i]}} & entry_landing[i]);
    end
  end

endmodule
