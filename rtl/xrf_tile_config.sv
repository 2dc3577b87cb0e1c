// ============================================================================
// xrf_tile_config.sv -- configuration port, flags and error counters
// ============================================================================

module xrf_tile_config #(
  parameter int ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [6:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic [31:0]           cfg_rdata,
  output logic                  write,
  output logic [6:0]            address,
  output logic [31:0]           write_data,
  input  logic [ENTRIES*48-1:0] program_bits,
  input  logic                  multi_hit,
  input  logic                  missed,
  input  logic                  overflow,
  input  logic                  word_valid,
  input  logic                  word_corrected,
  input  logic                  word_uncorrectable,
  input  logic                  live,
  input  logic                  busy
);

  // Word addresses within the tile block
  localparam logic [6:0] FLAGS_WORD     = 7'h78;
  localparam logic [6:0] CORRECTED_WORD = 7'h79;
  localparam logic [6:0] UNCORR_WORD    = 7'h7A;
  localparam logic [6:0] ENTRIES_WORD   = 7'h7B;

  localparam logic [15:0] COUNT_LAST = 16'(xrf_pkg::COUNT_MAX);

  logic        read;
  logic        access_clk;
  logic [3:0]  flags;
  logic [3:0]  flags_set;
  logic [3:0]  flags_clear;
  logic        corrected_event;
  logic        corrected_clear;
  logic        corrected_clk;
  logic [15:0] corrected_count;
  logic        uncorr_event;
  logic        uncorr_clear;
  logic        uncorr_clk;
  logic [15:0] uncorr_count;
  logic [31:0] read_word;
  logic        read_clk;

  // ----------------------------------------------------------------------------
  // Access registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
      read  <= 1'b0;
    end else begin
      write <= cfg_valid && cfg_write;
      read  <= cfg_valid && !cfg_write;
    end
  end

  xrf_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    address    <= cfg_addr;
    write_data <= cfg_wdata;
  end

  // ----------------------------------------------------------------------------
  // Flags
  // ----------------------------------------------------------------------------

  // A flag set in the edge of its clearing write stays set.
  assign flags_set   = {word_valid && word_uncorrectable, overflow, missed, multi_hit};
  assign flags_clear = (write && address == FLAGS_WORD) ? write_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= 4'd0;
    end else begin
      flags <= (flags & ~flags_clear) | flags_set;
    end
  end

  // ----------------------------------------------------------------------------
  // Error counters
  // ----------------------------------------------------------------------------

  // A word counted in the edge of a clearing write leaves the counter at one.
  assign corrected_event = word_valid && word_corrected;
  assign corrected_clear = write && address == CORRECTED_WORD;
  assign uncorr_event    = word_valid && word_uncorrectable;
  assign uncorr_clear    = write && address == UNCORR_WORD;

  xrf_clock_gate u_corrected_gate (
    .clk         (clk),
    .enable      (corrected_event || corrected_clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (corrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    if (!rst_n) begin
      corrected_count <= 16'd0;
    end else if (corrected_clear) begin
      corrected_count <= {15'd0, corrected_event};
    end else if (corrected_count != COUNT_LAST) begin
      corrected_count <= corrected_count + 16'd1;
    end
  end

  xrf_clock_gate u_uncorr_gate (
    .clk         (clk),
    .enable      (uncorr_event || uncorr_clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (uncorr_clk)
  );

  always_ff @(posedge uncorr_clk) begin
    if (!rst_n) begin
      uncorr_count <= 16'd0;
    end else if (uncorr_clear) begin
      uncorr_count <= {15'd0, uncorr_event};
    end else if (uncorr_count != COUNT_LAST) begin
      uncorr_count <= uncorr_count + 16'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Readback
  // ----------------------------------------------------------------------------

  always_comb begin
    read_word = 32'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_word = read_word | ({32{address == 7'(2 * e)}} & program_bits[48*e +: 32]);
      read_word = read_word | ({32{address == 7'(2 * e + 1)}} & {16'd0, program_bits[48*e + 32 +: 16]});
    end
    read_word = read_word | ({32{address == FLAGS_WORD}} & {22'd0, busy, live, 4'd0, flags});
    read_word = read_word | ({32{address == CORRECTED_WORD}} & {16'd0, corrected_count});
    read_word = read_word | ({32{address == UNCORR_WORD}} & {16'd0, uncorr_count});
    read_word = read_word | ({32{address == ENTRIES_WORD}} & 32'(ENTRIES));
  end

  xrf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    cfg_rdata <= read_word;
  end

endmodule
