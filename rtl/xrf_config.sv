// ============================================================================
// xrf_config.sv -- configuration sequencer and top registers
// ============================================================================

module xrf_config #(
  parameter int ENTRIES = xrf_pkg::ENTRIES
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [10:0]      address,
  input  logic             write,
  input  logic [7:0]       write_mask,
  output logic             done,
  output logic [31:0]      done_data,
  output logic             done_error,
  input  logic             phase_active,
  input  logic [15:0]      count,
  input  logic [7:0]       collision,
  input  logic [7:0][15:0] landed,
  output logic [7:0]       collision_clear,
  output logic [7:0]       landed_clear,
  output logic [7:0]       tile_hold,
  output logic [7:0]       tile_valid,
  input  logic [7:0][31:0] tile_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5852_4601;

  // Word addresses within the top register block
  localparam logic [9:0] ID_WORD        = 10'h000;
  localparam logic [9:0] PHASE_WORD     = 10'h001;
  localparam logic [9:0] COLLISION_WORD = 10'h002;
  localparam logic [9:0] LANDED_WORD    = 10'h004;

  // Steps of a tile access, counted from the cycle after start. tile_hold
  // rises at step 1, so the link's clk_en is high from step 2, two cycles
  // ahead of cfg_valid at step 4. cfg_rdata is taken at step 6.
  localparam logic [2:0] STEP_DECIDE = 3'd3;
  localparam logic [2:0] STEP_READ   = 3'd6;

  logic        top_access;
  logic [2:0]  tile;
  logic        entry_write;
  logic        blocked;
  logic        tile_access;
  logic [2:0]  step;
  logic [31:0] top_rdata;

  // ----------------------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------------------

  assign top_access  = address[10];
  assign tile        = address[9:7];
  assign entry_write = !top_access && write && address[6:0] < 7'(2 * ENTRIES);

  // Only the registered phase bit is read here, so that xs_sync feeds no
  // logic beyond its input register. A write decided in the sync's own cycle
  // reaches the tile before the reload and is part of the new program.
  assign blocked = entry_write && phase_active;

  // ----------------------------------------------------------------------------
  // Top registers
  // ----------------------------------------------------------------------------

  always_comb begin
    top_rdata = 32'd0;
    case (address[9:0])
      ID_WORD:        top_rdata = ID_VALUE;
      PHASE_WORD:     top_rdata = {count, 15'd0, phase_active};
      COLLISION_WORD: top_rdata = {24'd0, collision};
      default: begin
        for (int b = 0; b < 8; b++) begin
          if (address[9:0] == LANDED_WORD + 10'(b)) begin
            top_rdata = {16'd0, landed[b]};
          end
        end
      end
    endcase
  end

  always_comb begin
    collision_clear = 8'd0;
    landed_clear    = 8'd0;
    if (start && top_access && write) begin
      if (address[9:0] == COLLISION_WORD) begin
        collision_clear = write_mask;
      end
      for (int b = 0; b < 8; b++) begin
        if (address[9:0] == LANDED_WORD + 10'(b)) begin
          landed_clear[b] = 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Tile access
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_access <= 1'b0;
      step        <= 3'd0;
      tile_hold   <= 8'd0;
      tile_valid  <= 8'd0;
    end else begin
      tile_valid <= 8'd0;
      if (start && !top_access) begin
        tile_access     <= 1'b1;
        step            <= 3'd1;
        tile_hold[tile] <= 1'b1;
      end else if (tile_access) begin
        step <= step + 3'd1;
        if (step == STEP_DECIDE && !blocked) begin
          tile_valid[tile] <= 1'b1;
        end
        if ((step == STEP_DECIDE && blocked) || step == STEP_READ) begin
          tile_access <= 1'b0;
          tile_hold   <= 8'd0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------------------

  assign done       = (start && top_access) || (tile_access && ((step == STEP_DECIDE && blocked) || step == STEP_READ));
  assign done_error = tile_access && step == STEP_DECIDE && blocked;
  assign done_data  = top_access ? top_rdata : tile_rdata[tile];

endmodule
