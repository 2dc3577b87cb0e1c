// ============================================================================
// xrf_tile.sv -- filter tile of one exchange bus
// ============================================================================

module xrf_tile #(
  parameter int ENTRIES = xrf_pkg::ENTRIES
) (
  input  logic         exch_clk,
  input  logic         exch_rst_n,
  input  logic         clk_en,
  input  logic [127:0] bus_data,
  input  logic [15:0]  bus_check,
  input  logic         bus_valid,
  input  logic         phase_start,
  input  logic [15:0]  phase_count,
  input  logic         phase_run,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [6:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         keep_valid,
  input  logic         keep_ready,
  output logic [127:0] keep_data,
  output logic [7:0]   keep_row,
  output logic [1:0]   keep_bank,
  output logic [1:0]   keep_region,
  output logic         tile_live,
  output logic         tile_busy,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic                  clk;
  logic                  rst_n;
  logic                  config_write;
  logic [6:0]            config_address;
  logic [31:0]           config_data;
  logic [ENTRIES*48-1:0] program_bits;
  logic                  match_hit;
  logic                  match_multi;
  logic [11:0]           match_landing;
  logic                  live_any;
  logic                  retired;
  logic                  capture_valid;
  logic                  capture_missed;
  logic [127:0]          capture_data;
  logic [15:0]           capture_check;
  logic [11:0]           capture_landing;
  logic                  syndrome_valid;
  logic [127:0]          syndrome_data;
  logic [15:0]           syndrome;
  logic [1:0]            syndrome_uncorrectable;
  logic [11:0]           syndrome_landing;
  logic                  correct_valid;
  logic [127:0]          correct_data;
  logic [11:0]           correct_landing;
  logic                  corrected;
  logic                  uncorrectable;
  logic                  overflow;

  assign rst_n = exch_rst_n;

  // Scan chains are stitched by the flow.
  assign scan_out = 4'd0;

  // ----------------------------------------------------------------------------
  // Root gate
  // ----------------------------------------------------------------------------

  xrf_clock_gate u_root_gate (
    .clk         (exch_clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // ----------------------------------------------------------------------------
  // Configuration, flags and counters
  // ----------------------------------------------------------------------------

  xrf_tile_config #(
    .ENTRIES (ENTRIES)
  ) u_config (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .write              (config_write),
    .address            (config_address),
    .write_data         (config_data),
    .program_bits       (program_bits),
    .multi_hit          (match_multi),
    .missed             (capture_missed || retired),
    .overflow           (overflow),
    .word_valid         (correct_valid),
    .word_corrected     (corrected),
    .word_uncorrectable (uncorrectable),
    .live               (tile_live),
    .busy               (tile_busy)
  );

  // ----------------------------------------------------------------------------
  // Match program and engine
  // ----------------------------------------------------------------------------

  xrf_tile_program #(
    .ENTRIES (ENTRIES)
  ) u_program (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (config_write),
    .address      (config_address),
    .write_data   (config_data),
    .program_bits (program_bits)
  );

  xrf_tile_match #(
    .ENTRIES (ENTRIES)
  ) u_match (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .program_bits (program_bits),
    .phase_start  (phase_start),
    .phase_count  (phase_count),
    .phase_run    (phase_run),
    .hit          (match_hit),
    .multi_hit    (match_multi),
    .landing      (match_landing),
    .live_any     (live_any),
    .retired      (retired)
  );

  // ----------------------------------------------------------------------------
  // Word pipeline
  // ----------------------------------------------------------------------------

  xrf_tile_capture u_capture (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .hit         (match_hit),
    .landing     (match_landing),
    .bus_data    (bus_data),
    .bus_check   (bus_check),
    .bus_valid   (bus_valid),
    .valid       (capture_valid),
    .missed      (capture_missed),
    .data        (capture_data),
    .check       (capture_check),
    .landing_out (capture_landing)
  );

  xrf_tile_syndrome u_syndrome (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .valid_in      (capture_valid),
    .data_in       (capture_data),
    .check_in      (capture_check),
    .landing_in    (capture_landing),
    .valid         (syndrome_valid),
    .data          (syndrome_data),
    .syndrome      (syndrome),
    .uncorrectable (syndrome_uncorrectable),
    .landing       (syndrome_landing)
  );

  xrf_tile_correct u_correct (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .valid_in         (syndrome_valid),
    .data_in          (syndrome_data),
    .syndrome_in      (syndrome),
    .uncorrectable_in (syndrome_uncorrectable),
    .landing_in       (syndrome_landing),
    .valid            (correct_valid),
    .data             (correct_data),
    .landing          (correct_landing),
    .corrected        (corrected),
    .uncorrectable    (uncorrectable)
  );

  xrf_tile_queue #(
    .WIDTH (140)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (correct_valid),
    .write_word ({correct_data, correct_landing}),
    .keep_ready (keep_ready),
    .keep_valid (keep_valid),
    .keep_word  ({keep_data, keep_row, keep_bank, keep_region}),
    .overflow   (overflow)
  );

  // ----------------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------------

  // Busy covers every stage that still holds a word or a flag or counter
  // update, so that the top keeps the root gate open until the tile is quiet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_live <= 1'b0;
      tile_busy <= 1'b0;
    end else begin
      tile_live <= live_any;
      tile_busy <= match_hit || capture_valid || capture_missed || syndrome_valid || correct_valid || keep_valid;
    end
  end

endmodule
