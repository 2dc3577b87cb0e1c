// ============================================================================
// xrf_landing_buffer.sv -- landing stage T0 of one tile
// ============================================================================

module xrf_landing_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         keep_valid,
  output logic         keep_ready,
  input  logic [127:0] keep_data,
  input  logic [7:0]   keep_row,
  input  logic [1:0]   keep_bank,
  input  logic [1:0]   keep_region,
  input  logic [7:0]   lower_request,
  output logic [7:0]   request,
  output logic [127:0] head_data,
  output logic [7:0]   head_row,
  output logic         occupied
);

  logic [1:0]        slot_valid;
  logic [1:0][7:0]   slot_request;
  logic [1:0][127:0] slot_data;
  logic [1:0][7:0]   slot_row;
  logic              read_pointer;
  logic              write_pointer;
  logic              other;
  logic              accept;
  logic              head_valid;
  logic [7:0]        incoming;
  logic [7:0]        remaining;
  logic [7:0]        request_next;
  logic              leave;
  logic [1:0]        valid_next;

  assign accept = keep_valid && keep_ready;

  // Bank 4g + index for each region bit g
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      incoming[b] = keep_region[b / 4] && keep_bank == 2'(b % 4);
    end
  end

  // ----------------------------------------------------------------------------
  // Head
  // ----------------------------------------------------------------------------

  assign other      = !read_pointer;
  assign head_valid = slot_valid[read_pointer];
  assign head_data  = slot_data[read_pointer];
  assign head_row   = slot_row[read_pointer];

  // ----------------------------------------------------------------------------
  // Grants
  // ----------------------------------------------------------------------------

  // Each bank takes the lowest-numbered requesting tile. The buffer works out
  // its own grants from the requests of the tiles below it, so no grant comes
  // back from the banks. A word that loses a bank keeps only that request, and
  // it leaves when no request is left.
  assign remaining = request & lower_request;
  assign leave     = head_valid && remaining == 8'd0;

  // The head's requests are held in their own register, so that the broadcast
  // starts at a flop and not behind the slot select.
  always_comb begin
    if (!head_valid) begin
      request_next = accept ? incoming : 8'd0;
    end else if (!leave) begin
      request_next = remaining;
    end else if (slot_valid[other]) begin
      request_next = slot_request[other];
    end else if (accept) begin
      request_next = incoming;
    end else begin
      request_next = 8'd0;
    end
  end

  // ----------------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------------

  always_comb begin
    valid_next = slot_valid;
    if (leave) begin
      valid_next[read_pointer] = 1'b0;
    end
    if (accept) begin
      valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid    <= 2'b00;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
      keep_ready    <= 1'b0;
      request       <= 8'd0;
    end else begin
      slot_valid <= valid_next;
      keep_ready <= valid_next != 2'b11;
      request    <= request_next;
      if (leave) begin
        read_pointer <= other;
      end
      if (accept) begin
        write_pointer <= !write_pointer;
      end
    end
  end

  assign occupied = |slot_valid;

  // ----------------------------------------------------------------------------
  // Word slots
  // ----------------------------------------------------------------------------

  for (genvar k = 0; k < 2; k++) begin : g_slot

    logic slot_clk;

    xrf_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (!rst_n || (accept && write_pointer == 1'(k))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data[k]    <= keep_data;
      slot_row[k]     <= keep_row;
      slot_request[k] <= incoming;
    end

  end

endmodule
