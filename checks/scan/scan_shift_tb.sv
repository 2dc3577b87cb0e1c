// ============================================================================
// scan_shift_tb.sv -- pseudo-random stream through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int WIDTH  = 4;
  parameter int CYCLES = 64;

  localparam int  PERIOD = 10;
  localparam int  GUARD  = 32;

  logic             clk = 1'b0;
  logic [WIDTH-1:0] scan_in;
  wire  [WIDTH-1:0] scan_out;

  int   length   [WIDTH];
  bit   sent     [WIDTH*CYCLES];
  logic received [WIDTH*CYCLES];

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------

  scan_dut dut (
    .clk       (clk),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------

  // One line a chain: port bit and number of flops
  task automatic read_chains;
    string path;
    int    file;
    int    bit_index;
    int    flops;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL  setup  no +chains= file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL  setup  %s cannot be read", path);
      $finish;
    end
    foreach (length[c]) begin
      length[c] = 0;
    end
    while ($fscanf(file, "%d %d\n", bit_index, flops) == 2) begin
      length[bit_index] = flops;
    end
    $fclose(file);
  endtask

  // --------------------------------------------------------------------------
  // Stream
  // --------------------------------------------------------------------------

  // A 16-bit PRBS with its own seed in each chain, so that a chain that comes
  // out one cycle early or late, or on another chain's port, shows errors.
  function automatic logic [15:0] advance(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  task automatic shift_all;
    logic [15:0] state [WIDTH];
    foreach (state[c]) begin
      state[c] = 16'hACE1 ^ (16'(c) * 16'h2F35);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Sample just before the scan input changes, half a period after the edge
      if (cycle > 0) begin
        @(negedge clk);
        for (int c = 0; c < WIDTH; c++) begin
          received[c * CYCLES + cycle] = scan_out[c];
        end
      end
      for (int c = 0; c < WIDTH; c++) begin
        state[c] = advance(state[c]);
        sent[c * CYCLES + cycle] = state[c][0];
        scan_in[c] <= state[c][0];
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The number of wrong bits, up to limit, if chain c gives back its stream
  // after delay cycles, inverted or not
  function automatic int mismatches(int c, int delay, bit inverted, int limit);
    int count = 0;
    for (int cycle = delay; cycle < CYCLES && count < limit; cycle++) begin
      if (received[c * CYCLES + cycle] !== (sent[c * CYCLES + cycle - delay] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  // The delay and polarity that make chain c match, as 2 * delay + inverted,
  // or -1. Icarus crashes on a return from inside a loop here.
  function automatic int seen_delay(int c);
    int found = -1;
    for (int delay = 1; delay < CYCLES - GUARD && found < 0; delay++) begin
      for (int inverted = 0; inverted < 2 && found < 0; inverted++) begin
        if (mismatches(c, delay, inverted[0], 1) == 0) begin
          found = 2 * delay + inverted;
        end
      end
    end
    return found;
  endfunction

  initial begin
    int failures;
    int errors;
    int first;
    int seen;
    bit inverted;
    string found;
    scan_in = '0;
    read_chains();
    shift_all();

    failures = 0;
    for (int c = 0; c < WIDTH; c++) begin
      // Every scan flop has only QN, so an odd chain inverts.
      inverted = length[c] % 2;
      if (length[c] < 1 || CYCLES - length[c] < length[c] + GUARD) begin
        $display("FAIL  chain %-3d length %5d  too short a run of %0d cycles, or no chain", c, length[c], CYCLES);
        failures++;
        continue;
      end
      errors = mismatches(c, length[c], inverted, CYCLES);
      if (errors == 0) begin
        $display("PASS  chain %-3d length %5d  output %-8s  %5d bits compared", c, length[c],
                 inverted ? "inverted" : "true", CYCLES - length[c]);
      end else begin
        first = -1;
        for (int cycle = CYCLES - 1; cycle >= length[c]; cycle--) begin
          if (received[c * CYCLES + cycle] !== (sent[c * CYCLES + cycle - length[c]] ^ inverted)) begin
            first = cycle;
          end
        end
        seen = seen_delay(c);
        if (seen < 0) begin
          found = "no delay of the stream matches";
        end else begin
          found = $sformatf("the stream comes out after %0d cycles, %s", seen / 2, seen % 2 ? "inverted" : "true");
        end
        $display("FAIL  chain %-3d length %5d  output %-8s  %5d of %5d bits wrong, first at cycle %0d, %s",
                 c, length[c], inverted ? "inverted" : "true", errors, CYCLES - length[c], first, found);
        failures++;
      end
    end
    $display("DONE  %0d chains, %0d failed", WIDTH, failures);
    $finish;
  end

endmodule
