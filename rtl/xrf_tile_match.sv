// ============================================================================
// xrf_tile_match.sv -- match engine and stage M registers
// ============================================================================

module xrf_tile_match #(
  parameter int ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [ENTRIES*48-1:0] program_bits,
  input  logic                  phase_start,
  input  logic [15:0]           phase_count,
  input  logic                  phase_run,
  output logic                  hit,
  output logic                  multi_hit,
  output logic [11:0]           landing,
  output logic                  live_any,
  output logic                  retired
);

  localparam int GROUPS = (ENTRIES + 7) / 8;

  logic [ENTRIES-1:0]      live;
  logic [GROUPS-1:0]       group_retired;
  logic [GROUPS-1:0]       group_hit;
  logic [GROUPS-1:0]       group_multi;
  logic [GROUPS-1:0][11:0] group_landing;
  logic [GROUPS-1:0]       group_lower;
  logic [GROUPS-1:0]       group_first;
  logic                    hit_next;
  logic                    multi_next;
  logic [11:0]             landing_next;

  // ----------------------------------------------------------------------------
  // Entry groups
  // ----------------------------------------------------------------------------

  for (genvar g = 0; g < GROUPS; g++) begin : g_group

    localparam int FIRST = 8 * g;
    localparam int SIZE  = (ENTRIES - FIRST < 8) ? ENTRIES - FIRST : 8;

    xrf_tile_entry_group #(
      .SIZE (SIZE)
    ) u_group (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .program_bits (program_bits[48*FIRST +: 48*SIZE]),
      .phase_start  (phase_start),
      .phase_count  (phase_count),
      .phase_run    (phase_run),
      .live         (live[FIRST +: SIZE]),
      .retired      (group_retired[g]),
      .hit_any      (group_hit[g]),
      .multi_hit    (group_multi[g]),
      .landing      (group_landing[g])
    );

  end

  // ----------------------------------------------------------------------------
  // Lowest hitting group
  // ----------------------------------------------------------------------------

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_lower[g] = 1'b0;
      for (int h = 0; h < GROUPS; h++) begin
        if (h < g) begin
          group_lower[g] = group_lower[g] | group_hit[h];
        end
      end
    end
  end

  assign group_first = group_hit & ~group_lower;
  assign hit_next    = |group_hit;
  assign multi_next  = |group_multi || |(group_hit & group_lower);

  always_comb begin
    landing_next = 12'd0;
    for (int g = 0; g < GROUPS; g++) begin
      landing_next = landing_next | ({12{group_first[g]}} & group_landing[g]);
    end
  end

  // ----------------------------------------------------------------------------
  // Stage M
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit       <= 1'b0;
      multi_hit <= 1'b0;
    end else begin
      hit       <= hit_next;
      multi_hit <= multi_next;
    end
  end

  always_ff @(posedge clk) begin
    landing <= landing_next;
  end

  assign live_any = |live;
  assign retired  = |group_retired;

endmodule
