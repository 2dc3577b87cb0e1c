// ============================================================================
// xrf_channel_select.sv -- per-bank select of one crossbar channel
// ============================================================================

module xrf_channel_select (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        request,
  input  logic [3:0][127:0] data,
  input  logic [3:0][7:0]   row,
  output logic              valid,
  output logic              multiple,
  output logic [127:0]      word_data,
  output logic [7:0]        word_row
);

  logic [3:0]   first;
  logic         any;
  logic         several;
  logic [127:0] data_next;
  logic [7:0]   row_next;
  logic         word_clk;

  // ----------------------------------------------------------------------------
  // Lowest requesting tile
  // ----------------------------------------------------------------------------

  assign first[0] = request[0];
  assign first[1] = request[1] && !request[0];
  assign first[2] = request[2] && !request[1] && !request[0];
  assign first[3] = request[3] && !request[2] && !request[1] && !request[0];
  assign any      = |request;
  assign several  = |(request & ~first);

  always_comb begin
    data_next = 128'd0;
    row_next  = 8'd0;
    for (int i = 0; i < 4; i++) begin
      data_next = data_next | ({128{first[i]}} & data[i]);
      row_next  = row_next | ({8{first[i]}} & row[i]);
    end
  end

  // ----------------------------------------------------------------------------
  // Select register
  // ----------------------------------------------------------------------------

  // The lower channel's register may hold a word that an upper tile beat in
  // the same cycle. Its buffer keeps the word, and the bank register takes the
  // upper channel first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid    <= 1'b0;
      multiple <= 1'b0;
    end else begin
      valid    <= any;
      multiple <= several;
    end
  end

  xrf_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (!rst_n || any),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= data_next;
    word_row  <= row_next;
  end

endmodule
